.. ============================================================================
.. c12_reqresp_calibrated.rst  Runs C12 to C14, reqresp with calibrated wires
.. ============================================================================

==================================================================
Runs C12 to C14: reqresp with wire estimates calibrated
==================================================================

1 Changes and set-up
====================

Run C11 routed reqresp 97 ps worse than its global route had shown
(-105.4 ps against -8.5 ps), because the crossbar's long nets extract with
more wire capacitance than the layer values of the platform give. Commit
d6c2d8e gives reqresp its own wire values (flow/dtlb_reqresp/layer_rc.tcl,
through the flow's LAYER_PARASITICS_FILE). The values of M2 to M5 are those
of the platform with the capacitance x1.15, as measured in C11, and the
resistance x1.2, which timed C11's global route within 2% of its extracted
TNS. The placement estimate took the same factors.

Each run is reqresp alone, stage by stage, in a fresh clone under
/var/cache at 8 threads, with the targets that make signoff uses
(reqresp-place, reqresp-cts, reqresp-grt, reqresp-droute, reqresp-final,
reqresp-eco1 and on). None is a release run.

* C12: commit d6c2d8e, the RTL of C11 (before the miss and bridge mends).
  The bank was built in the same clone at 6 threads and signed off
  (SIGNOFF PASS, setup +17.9 ps and hold +7.0 ps, as in C10).
* C13: commit 86be2d4, with the mends of the miss queue (refill_accepted\_
  inputs, the list of accepted refills and the claim of section 5.3 of the
  specification). reqresp synthesizes to 30,402 cells, against 26,866.
* C14: commit 7a840b2, as C13 with the placement estimate calibrated to the
  global route (section 4).

2 Run C12: the estimate against the extraction
==============================================

With the calibrated values every repair before routing works on worse
paths. Placement was repaired from -69.4 ps to -13.0 ps, the tree stage from
-43.9 ps to -2.5 ps, and the global route's repair started at -106.2 ps:

.. code-block:: text

   repair_timing -setup_margin 40 -hold_margin 10 -repair_tns 30 -max_iterations 250 -repair_tns 0 -verbose
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -106.163 |   -13650.5 |   -30660.8 |   1727 | u_miss_queue.stage_vpn\[29\]$_DFF_P_/D
       final |       0 |     686 |       60 |      0 |    35 |    +0.2% |  -31.639 |    -5577.1 |    -5922.3 |   1609 | u_replay_buffer.g_port\[3\].head_entry\[39\]$_DFFE_PP_/D
   FIGURE grt    slow  setup_wns    -60.5 ps  setup_tns    -9905.5 ps  hold_wns    10.1 ps  hold_tns       0.0 ps
   FIGURE final  slow  setup_wns    -67.2 ps  setup_tns    -2900.8 ps  hold_wns     4.2 ps  hold_tns       0.0 ps
   FIGURE final  fast  setup_wns     43.5 ps  setup_tns        0.0 ps  hold_wns     2.7 ps  hold_tns       0.0 ps

The routed worst slack now lies 6.7 ps from the global route's, where C11
lost 97 ps, and the routed TNS is a tenth of C11's. Between the end of the
repair (-31.6 ps in its own table) and the stage's report (-60.5 ps), hold
repair added 254 buffers and the changed nets were routed again. Detailed
routing took 26 minutes with 0 violations.

The first ECO round (commit d6c2d8e, routing its changed nets with
-allow_congestion) routed through where C11's stopped with GRT-0116. Its
swaps did not move the worst path, which already used SLVT cells, and the
resizer took it from -60.8 ps to -3.4 ps in its own estimate (141 cells
resized, 6 buffers). 88 nets were routed again, with 0 violations:

.. code-block:: text

   FIGURE final  slow  setup_wns     -7.8 ps  setup_tns     -107.6 ps  hold_wns     4.3 ps  hold_tns       0.0 ps
   FIGURE final  fast  setup_wns     73.8 ps  setup_tns        0.0 ps  hold_wns     2.2 ps  hold_tns       0.0 ps
   FIGURE final  cells 32829  cell_area 4768.9 um2  macro_area 0.0 um2  hold_buffers 1300  hold_area 125.2 um2 (2.63% of cell area)

The second round swapped 17 cells to SLVT and resized 34, and its resizer
reached +1.7 ps in its own estimate:

.. code-block:: text

   FIGURE final  slow  setup_wns     -4.9 ps  setup_tns      -27.5 ps  hold_wns     4.4 ps  hold_tns       0.0 ps
   FIGURE final  fast  setup_wns     73.7 ps  setup_tns        0.0 ps  hold_wns     2.5 ps  hold_tns       0.0 ps

The third round (35 SLVT swaps, 128 cells resized, 0 routing violations)
closed setup in the flow's report:

.. code-block:: text

   FIGURE final  slow  setup_wns      3.4 ps  setup_tns        0.0 ps  hold_wns     4.4 ps  hold_tns       0.0 ps
   FIGURE final  fast  setup_wns     76.3 ps  setup_tns        0.0 ps  hold_wns     2.5 ps  hold_tns       0.0 ps
   FIGURE final  cells 32830  cell_area 4769.7 um2  macro_area 0.0 um2  hold_buffers 1300  hold_area 125.2 um2 (2.63% of cell area)

So the earlier RTL closes reqresp with the calibrated estimates and the
three ECO rounds that make signoff runs. signoff run on this database (at
commit d6c2d8e, in C12's clone, not a release run) timed func SS setup at
+4.1 ps, SS hold at +9.8 ps and FF hold at +5.7 ps. Its slack check passed
all 31 items and failed only on that commit's pending row for reqresp's
slack, which then had nothing left to hold. lock, placement, size, grid,
structure, design, lvs, crossings, equiv, parasitics, electrical, corners,
power, routing, coverage, bench, ir, rtl, gatesim, drc and mutants passed.
The remaining checks had not ended when this record was written, so this
is not a sign-off.

The picture runs/pictures/dtlb_reqresp_route_c12.png shows C12's routed
reqresp before its ECO rounds.

=============================== ============= =============
reqresp                         C11           C12
=============================== ============= =============
Global route, start of repair   -51.9 ps      -106.2 ps
Global route, stage report      -8.5 ps       -60.5 ps
Global route TNS                -335 ps       -9,906 ps
Routed, before ECO              -105.4 ps     -67.2 ps
Routed TNS, before ECO          -31,093 ps    -2,901 ps
After ECO round 1               not written   -7.8 ps
After ECO round 2               \-            -4.9 ps
After ECO round 3               \-            +3.4 ps
Global route wirelength         n/r           404,750 um
Cells, routed                   31,644        32,819
=============================== ============= =============

3 Run C13: the mended RTL
=========================

The mended miss queue adds 3,536 cells in synthesis and, at the specified
50% start utilization, 11.7% of core area. Placement and the tree stage
were repaired to +0.1 ps and -3.4 ps, but the global route read far worse
than C12's:

.. code-block:: text

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -169.124 |   -21822.7 |  -130640.0 |   1930 | lookup_vpn\[230\]$_DFF_P_/D
       final |       0 |     432 |       19 |      1 |    69 |    +0.1% |  -72.899 |   -12544.4 |   -40848.6 |   1878 | u_replay_buffer.g_port\[5\].next_entry\[27\]$_DFFE_PP_/D
   FIGURE grt    slow  setup_wns   -110.0 ps  setup_tns   -81669.6 ps  hold_wns    12.0 ps  hold_tns       0.0 ps

Wirelength rose by 16.5% (471,721 um) and M2 and M3 were 75% used, with no
overflow. The worst paths are C12's, from the S0 and replay registers
through the merge compares and the slot choice to the replay entries and
the lookup\_ flops, and none passes through the miss queue. Timed from
placement (the Steiner estimate) with the calibrated signal values, the same
database read -16.4 ps and TNS -1.8 ns, so the repairs of placement and the
tree had not seen these paths. The run was stopped after global routing,
because its timing was far from met.

4 Run C14: the placement estimate calibrated to the global route
================================================================

The placement estimate was timed on C13's global-routed database with the
platform's signal values scaled:

=============================== ============= =============
Signal R and C scale            WNS           TNS
=============================== ============= =============
x1.2, x1.15 (C12, C13)          -16.4 ps      -1,834 ps
x1.5, x1.3                      -64.9 ps      -31,337 ps
x1.75, x1.4                     -107.0 ps     -78,402 ps
x2.0, x1.5                      -155.0 ps     -142,963 ps
Global route (C13)              -110.0 ps     -81,670 ps
=============================== ============= =============

Commit 7a840b2 takes x1.75 and x1.4 for the placement and tree estimate,
and keeps the layer values of section 1 for the global route. The repairs
before routing then saw the paths, but did not mend them:

.. code-block:: text

   worst slack max -50.31                                            (placement, after repair)
   FIGURE tree   slow  setup_wns   -110.4 ps  setup_tns   -63308.3 ps (tree, before repair)
   FIGURE cts    slow  setup_wns   -104.6 ps  setup_tns   -77627.1 ps (tree, after repair)
   FIGURE cts    cells 38803  cell_area 5533.2 um2  hold_buffers 1086 (2.00% of cell area)

The worst paths hold about 900 ps of logic between the S0 and replay
registers and the replay entries (about 30 cells, most of them already
SLVT), so sizing and buffering cannot recover 100 ps. This is the S1 of the
request stage change (specification, section 11), in which the merge
compares of the S0 pairs feed the slot choice, now spread over a core 11.7%
larger. The next attempt is in the RTL, not in the flow.

5 Not done
==========

C14 was stopped in its global route, because the tree stage had shown that
the flow cannot recover its paths. C12's reqresp has no complete sign-off
in this record. No run in this record
reached the top, flat timing or sign-off of reqresp.
