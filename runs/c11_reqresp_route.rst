.. ============================================================================
.. c11_reqresp_route.rst  Run C11, reqresp routed with the bounded global-route repair
.. ============================================================================

==================================================================
Run C11: reqresp routed with the bounded global-route repair
==================================================================

1 Changes and set-up
====================

Run C10 was stopped in reqresp's global-route repair. C11 continues it from
C10's clock tree database, in a copy of C10's clone, with two changes:

* The global-route repair works on the worst endpoint alone
  (GRT_REPAIR_TNS_END_PERCENT = 0, commit 51e417e), so that its 250-move
  bound is its whole length. This OpenROAD ends only the current endpoint
  at -max_iterations and then gives each further endpoint of its TNS share
  one more move; in C10 that ran past 500 moves.
* The ECO rounds lay every global-route guide again and time the nets that
  they change from their global route (commit c1ae1b1, run E1). The clone
  took commit 0c496ba after reqresp's final report, before its first ECO
  round.

The stages before the global route are C10's (same RTL, constraints and
flow inputs). The stages were run one by one with the targets that make
signoff uses (reqresp-grt, reqresp-droute, reqresp-final, reqresp-eco1 and
on), at 8 threads, not by make signoff itself, so C11 is not a release
run. The bank is C10's and its sign-off stands (SIGNOFF PASS in C10).

A correction to C10 came out of this run. The repair's table gives the
worst slack itself, not the slack less the repair's 40 ps margin, so C10's
global route reached -4.8 ps and not +35.2 ps (runs/c10_pin_order.rst).

2 Global route
==============

The first 250 moves repeated C10's exactly (the same worst slack at every
tenth move), and the repair then stopped. A critical-path threshold-voltage
phase followed (462 cells), then hold repair (125 buffers, mostly on scan
inputs).

.. code-block:: text

   repair_timing -setup_margin 40 -hold_margin 10 -repair_tns 30 -max_iterations 250 -repair_tns 0 -verbose
   [INFO RSZ-0099] Repairing 1 out of 1640 (0.00%) violating endpoints...
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -51.890 |    -5664.9 |   -14894.7 |   1640 | lookup_vpn\[210\]$_DFF_P_/D
        250* |       0 |     179 |       77 |      0 |    21 |    +0.2% |   -4.774 |     -183.3 |     -269.8 |   1640 | lookup_asid[9]
       final |       0 |     511 |       77 |      0 |    21 |    +0.2% |   -4.886 |      -75.0 |      -93.7 |   1295 | u_replay_buffer.g_port\[4\].h
   Took 5825 seconds: repair_timing ...
   FIGURE grt    slow  setup_wns     -8.5 ps  setup_tns     -334.8 ps  hold_wns    14.8 ps  hold_tns       0.0 ps
   FIGURE grt    fast  setup_wns     90.1 ps  setup_tns        0.0 ps  hold_wns    10.0 ps  hold_tns       0.0 ps

The stage took 1 hour 49 minutes, 97 minutes of it in the repair, on a
machine that ran the ECO tests of run E1 beside it. Overflow was 0, and M2
and M3 were 73% used.

3 Detailed route and final report
=================================

Detailed routing ended with 0 violations in 44 minutes (336,006 um of
wire). The flow's final report, with its extraction:

.. code-block:: text

   FIGURE final  slow  setup_wns   -105.4 ps  setup_tns   -31093.1 ps  hold_wns    12.7 ps  hold_tns       0.0 ps
   FIGURE final  fast  setup_wns     81.2 ps  setup_tns        0.0 ps  hold_wns     3.7 ps  hold_tns       0.0 ps
   FIGURE final  cells 31644  cell_area 4629.9 um2  macro_area 0.0 um2  hold_buffers 1175  hold_area 116.3 um2 (2.51% of cell area)

Setup fell 97 ps from the global route's -8.5 ps, against 27 ps in C6 and
48 ps in C9. The worst path, read in both databases:

.. code-block:: text

   routed (extracted)                                         global route (estimate)
   s0_vpn[50]/QN              73.7  356.9                     head_entry[13]/QN (other start)
   place7532/Y  BUFx6f  11 loads 43.5 fF  37.2  394.1
   place7531/Y  BUFx6f               133.7  527.8
   ...
   place6114/Y  BUFx2   17 loads 20.1 fF  63.6 1102.4         17.6 fF  59.8
   place6113/Y  BUFx5   43 loads 49.5 fF  77.3 1179.7         41.4 fF  72.8
   _38343_/Y    AO221x1          175.2 1354.9                          117.9
   lookup_asid[54]/D                     slack -105.4                  slack +8.9

The path runs from an S0 register on the west edge across the block to a
lookup\_ flop, through two long nets: the S0 register's buffered output
(net7531, 159 um routed, mostly on M4 and M5, 133.7 ps to the next buffer)
and the slot choice's select tree (net6112, 43 loads, 139 um routed). Their
wire capacitance is 24% and 36% above the global route's estimate
(34.5 fF against 27.9 fF, 30.6 fF against 22.5 fF), and the wire delay into
the last gate grew from 117.9 to 175.2 ps.

Over the whole block (32,213 nets), the extracted wire capacitance of nets
that the global route estimated above 2 fF is 10 to 15% higher in sum and
12 to 18% higher in median; nets under 2 fF read lower. The estimate uses
the platform's layer values. This is the cause to work on next: the repairs
before routing see the long nets of the crossbar 15 to 35% lighter than
they route, and the route then loses 97 ps on them.

A check of that cause on the same netlist: the global-route database was
timed again with the platform's layer capacitances of M2 to M5 scaled by
1.15 (the measured ratio on nets above 2 fF), and then with their
resistances scaled by 1.2 and by 1.3 as well (trial figures, not
measured). Nothing else changed.

========================== =========== ============ ======================
Estimate                   Worst slack TNS          lookup_asid[54] path
========================== =========== ============ ======================
Platform values            -8.5 ps     -335 ps      +8.9 ps
Capacitance x 1.15         -45.2 ps    -12,383 ps   -30.6 ps
Also resistance x 1.2      -71.0 ps    -30,390 ps   -53.0 ps
Also resistance x 1.3      -85.6 ps    -42,334 ps   -65.8 ps
Extracted, routed          -105.4 ps   -31,093 ps   -105.4 ps
========================== =========== ============ ======================

The capacitance alone accounts for about 37 ps of the 97 ps. With the
resistance scaled by 1.2 as well, the TNS comes within 2% of the
extraction's, while the worst path still reads 34 ps better than routed,
which points at that path's own routing as well. The next attempt
is to time the repairs before routing with layer values calibrated against
this extraction (capacitance measured, resistance still to be measured per
layer), so that placement, the tree and the global route repair the
crossbar's long nets for the delay that they route with.

runs/pictures/dtlb_reqresp_route_c11.png shows the routed reqresp (made
with scripts/dump_layout.tcl and scripts/layout_picture.py). Registers are
orange and logic blue. The S0 registers line the west edge, the lookup\_
and replay registers lie along the other edges, and the compare and slot
logic fills the centre, so the worst paths cross the block.

4 First ECO round
=================

The first round (eco1) ran the new script (commit 0c496ba) on the routed
database. The guide session routed 32,213 nets with no overflow in about
a minute. In the ECO session:

.. code-block:: text

   worst slack max -105.36
   ECO swap: round 1, 1133 endpoints within the margin, 629 cells swapped to SLVT, 0 hold buffers removed, setup -57.6 ps, hold 3.7 ps
   ECO swap: round 25, 259 endpoints within the margin, 0 cells swapped to SLVT, 0 hold buffers removed, setup -50.7 ps, hold 3.7 ps
   ECO swap: 941 cells swapped to SLVT, 0 hold buffers removed
   ECO: 366004 guides of 32213 nets laid again from .../eco1/5_route.guides, 0 nets joined to another by a removed buffer
   worst slack max -50.68
   [INFO RSZ-0038] Inserted 7 buffers in 7 nets.
   [INFO RSZ-0099] Repairing 235 out of 235 (100.00%) violating endpoints...
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -27.413 |    -1007.3 |    -1277.0 |    235 | u_replay_buffer.g_port\[3\].head_entry\[31\]$_DFFE_PP
        final |       0 |     215 |        5 |      1 |    14 |    +0.0% |    0.192 |        0.0 |        0.0 |     11 | u_replay_buffer.g_port\[4\].head_entry\[30\]$_DFFE_PP
   [INFO RSZ-0032] Inserted 2 hold buffers.
   worst slack max 0.19
   worst slack min 6.55
   ECO: 150 nets to route again
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The threshold-voltage swaps took setup from -105.4 to -50.7 ps in 25 swap
rounds (25 minutes). The seven slew buffers of repair_design moved it to
-27.4 ps at the start of the resizer, which was not examined further. The
resizer then reached +0.19 ps in its own timing after 1 hour 28 minutes,
with 215 cells resized (181 of them to another threshold voltage), five
buffers and one clone. The round then stopped: the incremental global
route of the 150 changed nets ended with overflow (GRT-0116), so no
database was written, and the run ended there after 1 hour 55 minutes.

The ECO script now routes the changed nets globally with -allow_congestion
and leaves the overflow to the detailed router, whose violations still
stop the round (commit 3b00381). It was not run again on reqresp in
this run: the first round alone takes about two hours on reqresp.

5 Not run
=========

reqresp's ECO rounds two and three, its views and sign-off, the top, flat
timing and the project checks were not reached in C11. The resizer's
+0.19 ps is its own estimate, with changed nets timed from their global
route; no extraction of an ECO result of reqresp exists yet.
