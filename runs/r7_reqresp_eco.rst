.. ============================================================================
.. r7_reqresp_eco.rst  Run R7, timing ECO on reqresp's routed database
.. ============================================================================

=====================================================
Run R7: timing ECO on reqresp's routed database
=====================================================

1 Starting point
================

Run R6 left reqresp routed with no router violation. Its sign-off on that
database (signoff 1.6d, build/signoff/reqresp_r6base, not recorded) failed
on slack, slew and the record only:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 28 pins over; worst _36600_/A2 0.3556 ns (at most 0.32)
         fail slew/func/FF: 23 pins over; worst _36600_/A2 0.3443 ns (at most 0.32)
   OPEN  slack        28 of 30 items passed
         fail setup/func/SS: -0.049373 ns (at least 0),
              u_replay_buffer.g_port[2].head_entry[52]$_DFFE_PP_/QN to lookup_vpn[207]$_DFF_P_/D;
              331 of 8684 endpoints miss, by 4.618 ns in all
         fail output_setup/func/SS: -0.004786 ns (at least 0), lookup_vpn[30]$_DFF_P_/QN to lookup_vpn[30]
   SIGNOFF FAIL dtlb_reqresp (not signed off): 24 passed; failed: record; open: slack, electrical

The other items passed, among them lvs, equiv, drc, routing, ir, power,
bench, gatesim, coverage and mutants. The record item failed only because
the synthesized cell count and the wire length differ from R4's recorded
figures (26,160 against 27,268 cells after R6's RTL change). The run took
61 minutes on four threads, most of it in the constraint checks.

Of the 28 slew pins at SS, 25 are A2 inputs of cells _36446_ to _36609_
and three are A inputs. The worst setup path shows what the repair after
the tree and at global routing left behind:

.. code-block:: text

   272.5 ^ u_replay_buffer.g_port[2].head_entry[52]/CLK
   382.0 v place7723/Y (BUFx6f_ASAP7_75t_L)
   475.1 v place7722/Y (BUFx2_ASAP7_75t_L)       93 ps
   ...
  1073.9 ^ place5360/Y (BUFx5_ASAP7_75t_SL)       fanout 43
  1234.8 ^ _35919_/Y (AO221x1_ASAP7_75t_SL)       161 ps
  1292.4 ^ lookup_vpn[207]/D
    -49.4   slack (VIOLATED)

   req_vmid[26] (in)                               861 ps
   hold10438, hold9144, hold10439 (BUFx2_ASAP7_75t_L)   72 ps, 47 ps of hold slack left
   input410/Y (BUFx2_ASAP7_75t_L)                  fanout 6, 36 fF
   u_request_stage.s0_same_page[9]/D
    -44.3   slack (VIOLATED)

Eight of the combinational cells on the first path are LVT. The second path carries three
hold buffers that the hold repair after the clock tree put on a request
input, and that input now keeps 47 ps of hold slack at FF: the buffers
cost 72 ps of setup and are no longer needed for hold.

2 The resizer alone
===================

The top's ECO script (flow/scripts/eco.tcl: slew repair, setup repair,
hold repair, legalization of the new and resized cells, routing of the
changed nets) was run on reqresp with its own SDC (make reqresp-eco). Its
setup repair found 455 endpoints within the 5 ps margin and printed no
progress line in 42 minutes:

.. code-block:: text

   [INFO RSZ-0094] Found 455 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 455 out of 455 (100.00%) violating endpoints...
          0* | ... |  -49.373 |   -66709.1 |    -4418.8 |    455 | lookup_vpn\[207\]$_DFF_P_/D

A stack sample showed it in the legacy repair loop, recomputing arrival and
required times of the whole design. A probe on the same database read a
full timing update at 36 s and an update after one cell swap at 0.5 to
0.7 s, so the cost lies in the resizer's loop over hundreds of endpoints,
not in the incremental timing. The run was stopped.

3 Fix: swaps first, then a bounded resizer
==========================================

A swap stage (flow/scripts/eco_swap.tcl) now runs ahead of the resizer,
when the level sets ECO_SWAP_ROUNDS. Each round takes the worst path to each
endpoint within the margin and, along it, removes one hold buffer whose
output keeps at least 15 ps more hold slack than the hold margin, and swaps
LVT cells to their SLVT twins, largest stage delay first, until the
estimated gain covers the miss one and a half times. A cell is swapped only
where its output keeps 5 ps more hold slack than the hold margin, and only
to a twin with the same size and pin shapes, so that its wires stay as
routed. The ECO script's net signatures now name a master without its
threshold-voltage suffix, so that a swapped cell neither moves in
legalization nor loses its wires. The swap stage runs before the
incremental global route, which stopped on a removed buffer in a probe
(GRT-0703: no segment connects to the pin position).

The resizer then runs with at most 30 passes (ECO_SETUP_PASSES). Hold is
repaired with a 5 ps margin as before. reqresp's ECO settings are in
flow/Makefile.flow; the top's ECO sets none of them and runs as before.

4 Round one
===========

Round one (variant eco1) started from R6's final database:

.. code-block:: text

   worst slack max -52.28
   ECO swap: round 1, 457 endpoints within the margin, 204 cells swapped to SLVT, 8 hold buffers removed, setup -33.0 ps, hold 5.9 ps
   ECO swap: round 3, 108 endpoints within the margin, 18 cells swapped to SLVT, 5 hold buffers removed, setup -15.3 ps, hold 5.9 ps
   ECO swap: round 5, 61 endpoints within the margin, 7 cells swapped to SLVT, 1 hold buffers removed, setup -11.9 ps, hold 5.9 ps
   ECO swap: round 11, 52 endpoints within the margin, 0 cells swapped to SLVT, 0 hold buffers removed, setup -11.9 ps, hold 5.9 ps
   ECO swap: 282 cells swapped to SLVT, 28 hold buffers removed
   [INFO RSZ-0038] Inserted 5 buffers in 10 nets.                       (slew)
         111* | ... |    3.187 |   -61994.8 |        0.0 |     52 | ...
   [INFO RSZ-0051] Resized 93 instances: 16 up, 0 up match, 0 down, 77 VT
   [INFO RSZ-0043] Swapped pins on 17 instances.
   [INFO RSZ-0033] No hold violations found.
   ECO: 115 nets to route again
   ECO: detailed routing took 2006 s
   ECO: 0 detailed routing violations
   ECO: 697 untouched nets have new wires

The swap stage took about six minutes on eight threads and the resizer
about twenty. The left-over paths after the swaps were the replay loop,
already all SLVT, where the launching entries are clocked about 50 ps after
the capturing ones (281.9 against 229.3 ps). The detailed router went from
4,250 violations after its first pass to none in 33 minutes, and rewired
697 nets beside the 115 that it was given.

The flow's final report of eco1 reads -23.9 ps (TNS -0.90 ns), not the
+3.2 ps that the ECO ended at, on the replay loop
(g_port[0].head_entry[49] to g_port[5].head_entry[59], with an XOR2x2 of
96 ps). The ECO timed every net that it changed without parasitics
(EST-0027: no estimated parasitics, using wire load models): the nets
joined where hold buffers were removed, and those that the resizer's pin
swaps and buffer moves changed. That is the likely cause of the gap, and
the rewiring of 697 other nets can add to it; the two were not measured
apart. Hold stayed at +5.9 ps at FF and no pin exceeds the slew limit in
the report.

5 Round two
===========

Round two (variant eco, flow/Makefile.flow) started from eco1's final
database and its new parasitics. Its view agreed with eco1's final report
(-23.92 ps). It removes no hold buffer, and its resizer only resizes and
swaps threshold voltage (-skip_pin_swap -skip_buffering -skip_gate_cloning
-skip_buffer_removal):

.. code-block:: text

   worst slack max -23.92
   ECO swap: round 1, 107 endpoints within the margin, 9 cells swapped to SLVT, 0 hold buffers removed, setup -24.0 ps, hold 5.9 ps
   ECO swap: 9 cells swapped to SLVT, 0 hold buffers removed
   [INFO RSZ-0038] Inserted 1 buffers in 6 nets.                        (slew)
   [INFO RSZ-0051] Resized 124 instances: 31 up, 0 up match, 0 down, 93 VT
   [INFO RSZ-0033] No hold violations found.
   worst slack max 2.34
   ECO: 78 nets to route again
   ECO: detailed routing took 1464 s
   ECO: 0 detailed routing violations
   ECO: 361 untouched nets have new wires

The router's counts by pass were 2,921, 240, 153, 26, 19, 19, 1, 1 and 0.
The flow's final report of the eco variant:

.. code-block:: text

   FIGURE final  slow  setup_wns     -0.1 ps  setup_tns       -0.1 ps  hold_wns    19.9 ps  hold_tns       0.0 ps
   FIGURE final  fast  setup_wns     79.6 ps  setup_tns        0.0 ps  hold_wns     5.9 ps  hold_tns       0.0 ps
   FIGURE final  cells 31700  cell_area 4603.8 um2  macro_area 0.0 um2  hold_buffers 2206  hold_area 160.8 um2 (3.49% of cell area)
   lookup_vpn[138] (output)              467.93  467.99   -0.06 (VIOLATED)
   lookup_vpn[104] (output)              467.93  467.81    0.12 (MET)

The last endpoint is an output port: its flop drives an INVx1 whose 13.4 fF
wire to the output buffer has a 148 ps slew (65 ps for the inverter). That
is under the repair's slew bound, so neither round sized it. Every replay
path now passes.

6 Figures
=========

=============================== ============== ============== ==============
Figure                          R6 final       eco1 final     eco final
=============================== ============== ============== ==============
Setup at SS (ps)                -49.4          -23.9          -0.1
TNS at SS (ps)                  -4,661         -901           -0.1
Hold at FF (ps)                 +5.9           +5.9           +5.9
Slew pins over 0.32 ns (SS)     28 (sign-off)  0              0
Cells                           31,722         31,699         31,700
Cell area (um2)                 4,602.9        4,602.0        4,603.8
SLVT share                      15.05%         16.18%         16.48%
Hold buffers (share of area)    2,234 (3.54%)  2,206 (3.49%)  2,206 (3.49%)
Router violations               0              0              0
=============================== ============== ============== ==============

The cell shares come from check_cells.tcl on each final database. Round
one took 75 minutes on eight threads and round two 63, of which 33 and 24
minutes were detailed routing.

7 Sign-off of R7
================

``signoff run signoff/dtlb_reqresp.toml -j 4 --record`` on the eco
variant (build/signoff/dtlb_reqresp):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 194 s
   PASS  parasitics   3 of 3 items passed, 725 s
   FAIL  electrical   13 of 14 items passed, 725 s
         fail pending/*: nothing fails under the pending row dtlb_reqresp:electrical: remove the row
   OPEN  slack        29 of 30 items passed, 726 s
         fail output_setup/func/SS: -0.002095 ns (at least 0), lookup_vpn[138]$_DFF_P_/QN to lookup_vpn[138];
              7 of 861 endpoints miss, by 0.007097 ns in all
   PASS  equiv, routing, crossings, coverage, power, rtl, ir, bench, gatesim, drc, mutants
   ERROR exceptions   0 of 1 items passed, 4847 s
         error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   ERROR clocks, constrained, sdc (the same audit run)
   figures: ... cell_area_um2=4603.8 wire_length_um=3.3461e+05 power_mw=11.442 period_ns=1.067
            setup_slack_ns=-0.002095 hold_slack_ns=0.005907
   SIGNOFF FAIL dtlb_reqresp (not signed off): 20 passed; failed: clocks, electrical, sdc,
            constrained, exceptions; open: slack

Every register path meets setup at SS (the setup item passes), and every
pin meets the slew and capacitance limits; the electrical group failed only
on its stale pending row, which is now removed. IR drop is 0.41% on both
rails against 0.5%, and power 11.44 mW at the workload's activity. The
constraint audit (one OpenROAD session per mode at SS) had not finished
after its 60-minute time-out, so exceptions, clocks, constrained and sdc
failed without a result. In R6's sign-off the same audit took about 50
minutes, with no other run beside it; during R7's, the CI trial, the top's
ECO and flat timing shared the machine. signoff/dtlb_reqresp.toml now
triples every time-out (patience = 3). The figures were written to
runs/signoff.csv. The run took 80 minutes on four threads.

8 The third round
=================

The ECO's detailed route rewires neighbouring nets as well (697 in round
one, 361 in round two), and their slack moves by a few ps: lookup_vpn[138]
stood at +2.3 ps or better in round two's view, at -0.1 ps in its final
report and at -2.1 ps in sign-off. make reqresp-eco now runs a third round
(variant eco, with round two moved to eco2) with a 10 ps margin. It was not
run in this session: round two's database is still in the eco variant, and
it has to be moved to eco2 before ``make reqresp-eco3``.

9 The top on reqresp's routed views (T8, T9)
============================================

T8 placed and routed the top on the final views of R6, before reqresp's
ECO, and T9 on the views of round one. Both routed with no overflow and no
router violation (T9: 0 overflow, 220,968 um of wire, 13 then 0 router
violations). make top-eco then ran on T9 with the final views of both
partitions (the bank of R6 and reqresp of R7). The flow's final reports:

.. code-block:: text

   T8       FIGURE final  slow  setup_wns    -89.9 ps  setup_tns    -5351.5 ps  hold_wns    10.2 ps
            FIGURE final  fast  hold_wns    -5.4 ps
   T9       FIGURE final  slow  setup_wns    -34.9 ps  setup_tns    -4279.9 ps  hold_wns     6.8 ps
            FIGURE final  fast  hold_wns    -9.9 ps  hold_tns    -169.4 ps
   T9, ECO  FIGURE final  slow  setup_wns    -35.9 ps  setup_tns    -3505.4 ps  hold_wns     6.9 ps  hold_tns       0.0 ps
            FIGURE final  fast  setup_wns    148.4 ps  setup_tns        0.0 ps  hold_wns     4.0 ps  hold_tns       0.0 ps
            FIGURE final  cells 5823  cell_area 843.4 um2  macro_area 29535.7 um2  hold_buffers 485  hold_area 49.5 um2 (5.87% of cell area)
            FIGURE final  slow  htree pin_to_tap min 115.2 max 125.8 spread 10.5 ps
            ECO: 358 nets to route again, detailed routing took 1032 s, 0 violations

In all three the worst setup paths end at reqresp's req\_ pins. T9's worst,
read again on the ECO's database:

.. code-block:: text

   451.6  451.6   clock network delay (propagated)
   587.0 1038.6 ^ input external delay
     6.8 1045.4 ^ req_va[270] (in)
    16.6 1062.1 ^ input453/Y (BUFx6f_ASAP7_75t_SL)
         1062.2 ^ u_reqresp/req_va[270] (dtlb_reqresp)
   128.1 1195.1   clock network delay (propagated)        to reqresp's clock pin
  -136.9 1026.2   library setup time                      reqresp's view
   -35.9   slack (VIOLATED)

The top times the port's 587 ps input delay from a register clocked at
the mean arrival of its own registers, and these arrive later than the
partitions' (flat, section 10: top 418.9 ps on average, reqresp 384.8 ps).
reqresp's own constraints give its req\_ pins the same 587 ps from its own
mean arrival, and its S0 compares now use nearly all of it. The request
budget therefore has to take in the top's input path and the clock offset
between the levels, as its hold budget already does. That is a change to
both levels' constraints and is left for the next run.

10 Flat timing and the clock tree (F3)
======================================

make flat-timing and make clock-tree on the final databases (top: T9 after
its ECO, bank: R6, reqresp: R7), with extracted parasitics:

.. code-block:: text

   FAIL setup func_slow                    WNS -30.8 ps, TNS -362.3 ps
   PASS hold func_slow                     WNS 6.0 ps, TNS 0.0 ps
   PASS setup func_fast                    WNS 152.4 ps, TNS 0.0 ps
   FAIL hold func_fast                     WNS -15.6 ps, TNS -756.1 ps
   PASS setup shift_slow                   WNS 5494.2 ps, TNS 0.0 ps
   PASS hold shift_slow                    WNS 10.0 ps, TNS 0.0 ps
   PASS setup shift_fast                   WNS 5672.3 ps, TNS 0.0 ps
   FAIL hold shift_fast                    WNS -10.8 ps, TNS -12.2 ps
   FAIL budget u_reqresp req_ in           max 627.5 <= 587, min 15.4 >= -30 ps, 372 of 444 pins timed
   FAIL budget u_reqresp resp_ out         max 476.1 <= 373, min 98.8 >= 0 ps, 294 of 294 pins timed
   FAIL budget u_reqresp miss_ out         max 298.6 <= 500, min -44.9 >= 0 ps, 61 of 61 pins timed
   PASS tap_spread                         8.4 ps (at most 15), arrivals 134.7 to 143.1 ps at the partition pins
   PASS insertion                          462.1 ps late at u_l2_interface.g_refill_entry[1].stored[101]$_DFF_P_/CLK (at most 595)
   PASS skew                               68.6 ps over 15951 register clock pins of every level (at most 100)

All 15 setup misses run from req\_ ports into reqresp's s0_same_page flops
(section 9). The FF hold misses run from reqresp's miss\_ outputs into the
top's l2_interface miss entries, whose registers the tree clocks about
34 ps after reqresp's (mean 418.9 against 384.8 ps at SS), and the shift
miss from scan_in[0] into the top's first chain flop. The budget lines
also fail for reqresp's reserve\_ and scan\_ inputs and the banks' scan\_
inputs (up to 625.4 against 600 ps). Against run F2 (setup -249.1 ps,
tap spread 37.6 ps) the inner corner no longer limits anything. The full
logs are ``build/flat/timing/*.log`` and ``build/flat/clock_tree/clock_tree.log``.

11 Own checks
=============

On the final databases: check-cells-reqresp (SLVT 16.48%, hold buffers
3.49%, start utilization 54.09%), check-cells-top (SLVT 10.66%, hold
buffers 5.87%) and scan-shift-reqresp (two chains of 2,169 and 2,168
flops, 0 wrong bits) pass, and scan-shift-top shifts all 12 chains of the
top with the partitions' final netlists (16,182 flops) with no wrong bit.

12 Pictures
===========

runs/pictures/dtlb_reqresp_eco.png shows reqresp's final database after
round two (flops orange, other cells blue, M5 supply pins red), made with
scripts/dump_layout.tcl and scripts/layout_picture.py.
runs/pictures/dtlb_top_route_t9.png shows T9's top after its ECO, made
with flow/dtlb_top/image.tcl.
