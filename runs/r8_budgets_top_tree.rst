.. ============================================================================
.. r8_budgets_top_tree.rst  Runs R8a, R8 and T10: budgets between the top
.. and reqresp, the top's local clock tree, reqresp's third ECO round
.. ============================================================================

=================================================================
Runs R8a, R8 and T10: budgets, the top's local tree, reqresp's ECO
=================================================================

1 Starting point
================

Run F3 timed every level flat on the final databases of R6, R7 and T9
after its ECO. Every miss lay between the top and reqresp:

.. code-block:: text

   FAIL setup func_slow          WNS -30.8 ps, TNS -362.3 ps   (req_ ports into s0_same_page)
   FAIL hold func_fast           WNS -15.6 ps                  (reqresp miss_ outputs into the top's miss entries)
   FAIL hold shift_fast          WNS -10.8 ps                  (scan_in[0])
   FAIL budget u_reqresp req_ in       max 627.5 <= 587
   FAIL budget u_reqresp resp_ out     max 476.1 <= 373
   FAIL budget u_reqresp reserve_ in   max 605.9 <= 500
   FAIL budget u_reqresp scan_ in      max 615.2 <= 500
   FAIL budget u_reqresp miss_ out     min -44.9 >= 0 (SS), -29.0 (FF)
   FAIL budget u_bank0/1/3 scan_ in    max up to 625.4 <= 600

The flat report and the top's own reports, read side by side, give three
causes.

1. **The top's registers were clocked late.** The flow's final report of
   T9 put the top's registers at a mean of 418.7 ps at SS against a target
   of 390.2 ps (the partitions' pins plus 250 ps); flat timing measured
   418.9 ps against 384.8 ps for reqresp's registers. post_cts.tcl delayed
   every clock group at its root to the latest group, and the latest,
   the 111 registers behind u_maintenance.u_response_gate, stood at
   390.8 ps already before routing:

   .. code-block:: text

      post_cts: group ungated                      126 registers, 7 x BUFx2, 387.2 ps
      post_cts: group u_maintenance.u_response_gate 111 registers, 0 x BUFx2, 390.8 ps
      post_cts: partition pins 136.1 ps, top registers 393.9 ps, target 386.1 ps

   Routing then added another 25 ps to the local tree (393.9 ps at the tree
   stage, 418.9 ps routed). The top counts its port budgets from its own
   registers' mean arrival, so in the top's sign-off every req\_ port
   arrived 34 ps later at reqresp than in reqresp's budget, and every
   top register captured partition outputs 34 ps late for hold.
2. **reqresp's budgets left out the top's own path.** req\_ and resp\_ took
   the top's port budgets unchanged, and reserve\_ and scan_in the 500 ps
   between levels, although the top's port buffers, wires and registers lie
   on those paths. On req_va[270] the top's port buffer and wire took
   23.9 ps.
3. **The partitions' Liberty views are late for hold.** write_timing_model
   gives each output pin one clock-to-output arc, taken from its latest
   path. A probe on T9 after its ECO at FF:

   .. code-block:: text

      top's view:  u_reqresp/core_clk 89.5  ->  u_reqresp/miss_vpn[12] 303.7   (arc 214.3 ps)
      flat:        u_reqresp/clock_pad8430/A 89.5 -> output1348/Y 283.2        (193.7 ps)

   The top's hold repair therefore saw about 18 ps of hold slack on
   partition outputs that flat timing does not.

A probe (OpenSTA on R7's database with reqresp's SDC) gave the room that
reqresp's own paths have on each group at SS: req_va and req_vmid +5.0 ps
(s0_same_page), req_asid +11.7 ps, resp\_ +482.5 ps, reserve\_ +288.2 ps,
scan_in +406.2 ps, miss\_ outputs +343.4 ps or more.

2 Fixes
=======

- constraints/dtlb_reqresp.sdc: resp\_ 500 ps (was 373), reserve\_ inputs
  and scan_in 650 ps (was 500), from F3's figures. reqresp keeps 138 ps or
  more on each. req\_ should go to about 630 ps; see R8a for why it has not.
- flow/dtlb_top/post_cts.tcl: each clock group is delayed up to the latest
  group or to the target, whichever is earlier, and the target is the
  partitions' pin plus 250 ps less TOP_LOCAL_ROUTE_ALLOWANCE (25 ps, the
  difference between T9's tree stage and its routed database).
- flow/scripts/eco.tcl: ECO_VIEW_EARLY_DERATE sets the early derate on the
  partitions' view arcs. The top's ECO uses 0.87 (0.95 x 193.7 / 214.3 is
  0.86; a probe on T10 moved the arc on miss_vpn[12] from 214 to 196.9 ps).
- signoff/dtlb_reqresp.toml: patience 6 (R7's constraint audit ran out of
  its 60 minutes at patience 3 on a loaded machine).

3 Run R8a: request budget 650 ps (stopped)
==========================================

The third ECO round ran on R7's database with req\_ at 650 ps. The swap
stage took the view from -58.0 ps to -54.5 ps (166 cells to SLVT) and then
found no more candidate: the remaining stages of the same-page paths are
hold buffers and the input buffers. The resizer's 30 passes upsized those
input buffers (BUFx2 driving 28.5 fF with a 189 ps slew on req_va[270]):

.. code-block:: text

   Iter | Resized |    WNS   |   Viol
      0 |       0 |  -54.531 |     39
    505 |     480 |  -29.514 |     39
  final |    1203 |  -16.921 |     11
   [INFO RSZ-0051] Resized 1203 instances: 271 up, 0 up match, 0 down, 932 VT
   ECO: 437 nets to route again

The 271 larger cells moved their neighbours at legalization, and the
router's ECO on the 437 nets converged slowly:

.. code-block:: text

   Number of violations = 11748, 4140, 3215, 2927, 2537, 2435, 2297
   elapsed time = 00:08:10 per iteration, shorts on M3 (530) and M2 (171)

It was stopped after seven iterations (about 50 minutes): at that rate it
would not have finished within the session, and even a finished route
would have left the 11 same-page endpoints at about -17 ps. The logs are in
the build's eco3a variant.

4 Run R8: third ECO round under the committed budgets
=====================================================

The same round ran in parallel with the request budget at 587 ps (the
SDC of run R7). reqresp's SDC as committed differs from it only on
resp\_, reserve\_ and scan_in, where R8's database keeps 138 ps or more;
the round was not run again under the committed file.

.. code-block:: text

   ECO swap: 38 cells swapped to SLVT, 0 hold buffers removed (setup 3.2 ps)
   [INFO RSZ-0051] Resized 104 instances: 15 up, 0 up match, 0 down, 89 VT
   worst slack max 9.95, min 5.91
   ECO: 36 nets to route again; detailed routing took 840 s; 0 violations;
        261 untouched nets have new wires
   FIGURE final slow setup_wns 3.9 ps  setup_tns 0.0 ps  hold_wns 19.7 ps
   FIGURE final fast setup_wns 79.4 ps                   hold_wns  5.8 ps
   FIGURE final cells 31700  cell_area 4604.2 um2  hold_buffers 2206 (3.49% of cell area)

make check-cells-reqresp: SLVT 16.85% (5,342 of 31,700 cells), hold buffers
3.49%. make scan-shift-reqresp: both chains (2,169 and 2,168 flops) at 0
wrong bits.

.. image:: pictures/dtlb_reqresp_eco_r8.png
   :width: 45%

*reqresp after run R8 (final database of the eco variant).*

reqresp's sign-off of R8 (``signoff run signoff/dtlb_reqresp.toml -j 4
--record``) had passed lock, structure, design and lvs when the machine that
ran it was shut down; its other checks gave no result, and runs/signoff.csv
has no row for it. R8's databases were lost with that machine's build
folder, so R8 stands only as the flow's figures above.

5 Run T10: the top from the clock tree with the new local tree
==============================================================

T10 starts from T9's placement and runs the tree, routing and the final
report on R7's views.

.. code-block:: text

   post_cts: groups balanced to 361.1 ps at the slow corner (target 361.1 ps)
   post_cts: group ungated                       126 registers, 6 x BUFx2, 369.8 ps
   post_cts: group u_maintenance.u_response_gate 111 registers, 0 x BUFx2, 390.8 ps
   post_cts: partition pins 136.1 ps, top registers 367.1 ps, target 361.1 ps

=================================== ================== ==================
Figure (flow's reports)             T9                 T10
=================================== ================== ==================
Global route, setup at SS           -27.1 ps, -2.54 ns -6.4 ps, -10.5 ps
Global route, overflow              0                  0
Final, setup at SS                  -34.9 ps, -4.28 ns -5.9 ps, -9.0 ps
Final, hold at SS                   n/r                -29.0 ps (1 scan link)
Final, hold at FF                   -9.9 ps            -12.3 ps
Top registers, mean at SS           418.7 ps           390.0 ps
Target (partition pins + 250 ps)    390.2 ps           398.4 ps
H-tree tap spread at SS             10.5 ps            13.2 ps
Hold buffers                        5.45%              5.25%
Router violations                   0                  0
=================================== ================== ==================

The two setup misses left are req_vmid[11] and req_vmid[15] into reqresp
(-5.9 and -3.1 ps). The hold miss is one scan link into
u_maintenance.response_vpn[20]/SI; that group, still 30 ps later than the
others, reaches 447.7 ps at SS once routed. The tap spread grew by 2.7 ps
with the new routing around the taps.

``make top-views`` then wrote the views of R8, and ``make top-eco`` ran on
T10 with them and the view derate of 0.87. Its repair reached setup
+5.00 ps and hold +5.06 ps in the ECO's own timing with 188 nets to route,
and the machine was shut down during that detailed route. T10's ECO has no
routed result, and the top of T10 was not signed off.

6 Flat timing
=============

Flat timing and the clock-tree measurements on R8 and T10 were not run
before the machine was shut down. F3 remains the latest flat timing.

7 Open
======

- reqresp's request budget: 587 ps leaves the top -5.9 ps on req_vmid[11]
  and [15] (T10), and 650 ps leaves reqresp about -17 ps on 11 same-page
  endpoints after its resizer (R8a). The first attempt (R8a) shows that
  the same-page path has no more room for gate sizing: its remaining stages
  are the input buffers and the hold buffers that pad the S0 flops.
- The response-gate clock group of the top (111 registers) arrives about
  30 ps after the others (447.7 ps routed at SS) and carries the one SS
  hold miss of T10.
- The views give one clock-to-output arc per output pin, taken from its
  latest path, so the top reads partition outputs late for hold; only the
  top's ECO (view derate 0.87) allows for it.
- All databases of R8, R8a and T10 were lost with the machine. The next
  results come from a clean ``make signoff`` on the committed files, in
  which reqresp's three ECO rounds all run under the budgets of section 2.
