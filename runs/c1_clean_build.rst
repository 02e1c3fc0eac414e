.. ============================================================================
.. c1_clean_build.rst  Run C1, make signoff on an empty build folder
.. ============================================================================

===============================================
Run C1: make signoff on an empty build folder
===============================================

1 The build
===========

The machine that held R8 and T10 was replaced, and its build folder was
lost. ``make signoff`` was started on an empty build folder at commit
2303927 on 15 cores (bank six threads, reqresp eight, top four). This
machine runs the flow about 2.8 times faster than the one of R6 to R8:
reqresp's global route with repair took 49 minutes against 137.

While it ran, ``make signoff`` was given stage stamps (scripts/stage_key.sh,
scripts/signoff.sh). Each stage that ends writes the content key of its
level's inputs, and a later ``make signoff`` keeps the stages whose stamp
matches. Whole-line comments and blank lines are left out of the key, so
a change of wording keeps the build. The stages that the first script had
finished (the bank to its views, reqresp to its first ECO round) were
stamped with the same key when they ended, and the build was then resumed
twice by ``make signoff`` itself: once at 1597728 with the stamps, and once
at 54739c2 after the top's local-tree fix of section 4. Each resumed run
kept every stamped stage and ran the rest. Only comments and documents
changed between these commits on the partitions' inputs, so their keys
stayed the same.

The following table gives the time of each level's flow on this machine.

=========================== ========= ==================================================
Stage                       Minutes   Note
=========================== ========= ==================================================
Bank, synthesis to views    16        detailed route 7.6 minutes on six threads
reqresp, to the tree        12
reqresp, global route       49        repair from -105.9 ps, as in R6
reqresp, detailed route     22        eight threads
reqresp, final report       14
reqresp, ECO rounds 1 to 3  27 each   swap, resizer, routing of the changed nets, GDS
Top, synthesis to route     15        detailed route 9.2 minutes on four threads
=========================== ========= ==================================================

2 Partitions
============

The bank repeats R6 exactly (16,197 cells, 2,818.1 um2, hold buffers
1.58%, flow's final report -3.8 ps at SS). Its sign-off on the rebuilt
database gives SIGNOFF PASS with setup +17.9 ps and hold +7.0 ps, the same
figures as R6, and runs/signoff.csv is unchanged by it.

reqresp repeats R6 up to its final report (-49.4 ps, TNS -4.66 ns), and its
first two ECO rounds repeat R7a (-23.9 ps) and R7 (-0.1 ps). These ran under
the committed SDC, whose resp\_, reserve\_ and scan_in budgets are looser
than R7's (section 2 of r8_budgets_top_tree.rst), and the figures did not
move, so those budgets bind no path that the repair works on. The third
round repeats R8:

.. code-block:: text

   ECO swap: 38 cells swapped to SLVT, 0 hold buffers removed
   [INFO RSZ-0051] Resized 104 instances: 15 up, 0 up match, 0 down, 89 VT
   ECO: 36 nets to route again
   FIGURE final  slow  setup_wns      3.9 ps  setup_tns        0.0 ps  hold_wns    19.7 ps
   FIGURE final  fast  setup_wns     79.4 ps  setup_tns        0.0 ps  hold_wns     5.8 ps
   FIGURE final  cells 31700  cell_area 4604.2 um2  hold_buffers 2206 (3.49% of cell area)

reqresp's sign-off in make signoff stopped at once, because a sign-off of
the same database started by hand beside the top's flow still held its
folder, and that one ran under the pending list of R7, whose row for
reqresp's slack no longer failed:

.. code-block:: text

   FAIL  slack        30 of 31 items passed
         fail pending/*: nothing fails under the pending row dtlb_reqresp:slack: remove the row

The row was removed and reqresp's sign-off run again with ``--record``
beside the top's, and gives SIGNOFF PASS, reqresp's first:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 451 s
   PASS  drc          3 of 3 items passed, 1092 s
   PASS  sdc          20 of 20 items passed, 2919 s
   figures: ... power_mw=11.452 period_ns=1.067 setup_slack_ns=0.002185 hold_slack_ns=0.005265
   SIGNOFF PASS dtlb_reqresp: 26 passed

Its constraint audit (clocks, exceptions, constrained and sdc, one
OpenROAD session of one thread for each mode and corner) took 49 minutes,
which the sixfold patience of its configuration allows.

3 Top, first attempt (C1a)
==========================

The top was placed anew from the committed flow on R8's views. After the
tree the flow's post_cts.tcl balanced the clock groups to 361.1 ps and
then padded the local tree:

.. code-block:: text

   post_cts: groups balanced to 361.1 ps at the slow corner (target 361.1 ps)
   post_cts: partition pins 136.1 ps, top registers 360.0 ps, target 361.1 ps at the slow corner
   post_cts: 1 x BUFx4_ASAP7_75t_L, top registers 412.3 ps at the slow corner
   FIGURE grt    slow  setup_wns    -35.6 ps  setup_tns    -3521.8 ps  hold_wns    15.8 ps
   u_reqresp/req_va[239] (dtlb_reqresp) 1028.03 1063.67  -35.65 (VIOLATED)

The registers stood 1.1 ps short of the target, and the padding loop,
which took a pad's delay as zero until it had measured one, added a BUFx4
at the head of the local tree. That pad drives every load of the local
net and cost 52.3 ps, so the top's registers came out 52 ps late and every
req\_ port into reqresp lost that much setup. Global routing had no
overflow, and the detailed route ended with no violation (2,499, 482, 248,
9, 1, 1 and 0 in its passes). The run was stopped in its final report.

The padding loop now takes a pad as 50 ps until one is measured, so it
pads only where the shortfall is over 25 ps (commit 54739c2). The top was
then built again from its placement.

4 Top (C1b)
===========

With the fix the padding loop adds no pad, and the top's registers stay at
the target:

.. code-block:: text

   post_cts: partition pins 136.1 ps, top registers 360.0 ps, target 361.1 ps at the slow corner
   post_cts: 0 x BUFx4_ASAP7_75t_L, top registers 360.0 ps at the slow corner
   FIGURE grt    slow  setup_wns      6.4 ps  setup_tns        0.0 ps  hold_wns    25.6 ps
   FIGURE grt    fast  setup_wns    175.6 ps  setup_tns        0.0 ps  hold_wns    -7.2 ps

The following table compares the two attempts with T10 (SS unless noted).

=================================== ================ ================ ================
Figure (flow's reports)             T10              C1a              C1b
=================================== ================ ================ ================
Top registers after the tree        367.1 ps         412.3 ps         360.0 ps
Global route, setup                 -6.4 ps          -35.6 ps         +6.4 ps
Global route, overflow              0                0                0
Global route, hold at FF            n/r              -7.3 ps          -7.2 ps
Detailed route, violations          0                0                0
Final, setup                        -5.9 ps          \-               +3.2 ps
Final, hold at FF                   -12.3 ps         \-               -0.7 ps
After the ECO, setup                \-               \-               -1.6 ps (TNS -2.4 ps)
After the ECO, hold at SS and FF    \-               \-               +30.6 ps, +6.9 ps
Hold buffers after the ECO          \-               \-               503 (6.20%)
H-tree tap spread, final            13.2 ps          \-               11.2 ps
=================================== ================ ================ ================

The ECO repaired hold on 86 nets and routed them in 449 s with no
violation. Its worst setup path after routing runs from the miss_ready
port into the top's miss entries.

.. image:: pictures/dtlb_top_route_c1.png
   :width: 45%

*The routed top of C1b after its ECO.*

The top's sign-off in make signoff gives SIGNOFF FAIL. Its IR drop now
passes (VDD 2.16%, VSS 2.31% against 2.5%, at u_bank3), with the bumps as
a chessboard of the same count for each rail. Power is 40.8 mW on the
workload run. Seven checks fail:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 16 pins over; worst place1722/Y 0.3517 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.007198 ns, miss_ready to u_l2_interface.miss_vpn[20]$_DFFE_PP_/D;
                           16 of 3790 endpoints miss, by 0.03267 ns in all
   FAIL  clocks       fail slew/func/TT: 115.51 ps (at most 60), u_maintenance.maint_ppn[34]$_DFF_P_/CLK; 66 of 989 pins over
   FAIL  macros       fail lef/dtlb_bank: 1 differences from the LEF that the layout was made with: the obstructions on M5
   FAIL  lvs          fail wells: 6 n-wells reach no tap (fill every row): 116.532,110.9025 um, 110.538,110.9025 um, ...
   FAIL  drc          fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (72.40, 103.91) in dtlb_top
   FAIL  levels       fail dtlb_reqresp: no run of its own has judged this GDS
   SIGNOFF FAIL dtlb_top (not signed off): 22 passed

Each has a cause that a probe on the final database or the logs shows:

- Clock slew. The tree builder clusters each clock gate's registers as one
  H-tree. The 48 registers behind u_maintenance.u_refill_gate lie in two
  strips, below reqresp (y 4 to 11 um) and above it (y 99 to 107 um), so
  the tree's buffer points fell inside reqresp and were legalized into the
  channels (up to 41.9 um of displacement). The tree reports an average sink
  wire of 134.0 um for that net and 99.9 um for the response gate's 111
  registers. clkbuf_2_2_0_u_maintenance.refill_clk stands at (6.4, 43.7) um,
  108 um from its nine registers.
- Setup. The worst path runs from the miss_ready port through its input
  buffer and an HB4xp67 hold buffer (83.8 ps) that the top's ECO inserted,
  into the miss entries. The ECO's own timing gave +11.1 ps before its
  nets were routed.
- Wells. The six H-tree head buffers at x 110.1 to 116.5 um, y 110.7 um
  sit in the corner channel with no filler between them and the nearest
  tap at x 100.9 um.
- Macros. The top is laid out on the partitions' route views, which leave
  out the M5 obstruction because the top blocks M5 over the partitions
  itself (partition_obstructions.tcl), so the layout's abstract differs
  from each partition's LEF on M5. The two M5.S.2 markers lie on
  reqresp's north edge, where the top's M5 meets the partition; their
  cause is not traced yet.
- Levels. reqresp's own sign-off had not ended when the top's did.

The project's checks in the same make signoff run gave the following. The
flat timing among them is run F4.

=============================== ======================================================== ========
Check                           Result                                                   Verdict
=============================== ======================================================== ========
check-cells (final databases)   SLVT bank 17.94%, reqresp 16.85%, top 6.86%; hold        pass
                                buffers bank 1.58%, reqresp 3.49%, top 6.20%
check-cells (placed, start)     utilization bank 55.27%, reqresp 54.09%                  pass
four-state                      RESET PASS                                               pass
scan-shift                      bank 2, reqresp 2 and top 12 chains, 0 wrong bits        pass
clock-tree (flat, SS)           tap spread 9.7 ps, insertion 442.1 ps, skew 53.2 ps      pass
flat-timing, func SS            setup -44.6 ps (TNS -554.2 ps), hold +27.0 ps            fail
flat-timing, func FF            setup +146.5 ps, hold +2.1 ps                            pass
flat-timing, shift SS and FF    setup +5,459.8 ps, hold +27.0 ps and +5.9 ps             pass
=============================== ======================================================== ========

Flat timing's worst setup paths run from the req\_ ports into reqresp's
s0_same_page flops, as in F3. The top's SDC takes the ports' 587 ps from
a bank register near the mean arrival (415.6 ps at SS); the top's input
buffer (43.2 ps with its wire) and reqresp's hold buffer and input buffer
follow, and reqresp's own SDC gives the same pins 587 ps from its own
registers. Its budget lines give reqresp's req\_ inputs a maximum of
643.2 ps against 587 ps, and a few other budgets miss by a few ps:

.. code-block:: text

   FAIL budget u_reqresp req_ in           max 643.2 <= 587, min 19.8 >= -30 ps, 372 of 444 pins timed
   FAIL budget u_bank3 scan_ in            max 626.0 <= 600, min 45.2 >= 0 ps, 2 of 3 pins timed
   FAIL budget u_bank1 entry_ out          max 259.3 <= 885, min -3.7 >= 0 ps, 118 of 118 pins timed
   FAIL budget u_reqresp miss_ out         max 169.1 <= 500, min -1.8 >= 0 ps, 61 of 61 pins timed

Every hold check passes flat at both corners and in both modes, where F3
missed by 15.6 ps (func FF) and 10.8 ps (shift FF).

``make handoff`` then wrote every level's views from C1's final databases,
and ``make handoff-check`` timed the delivered netlists, SPEF and SDC
flat. Each worst slack equals flat timing's on the flow's own files:

.. code-block:: text

   PASS setup func_slow      reference     -44.6 ps, candidate     -44.6 ps, difference +0.0 ps (at most 1.0 ps)
   PASS hold func_fast       reference       2.1 ps, candidate       2.1 ps, difference +0.0 ps (at most 1.0 ps)
   PASS hold shift_fast      reference       5.9 ps, candidate       5.9 ps, difference +0.0 ps (at most 1.0 ps)

The manifest names no run for the databases, since HANDOFF_RUN was not
given.

5 Open
======

Every item of the top's sign-off above stays in signoff/pending with its
figure. Each needs a new top run, and a top sign-off takes 35 minutes of
DRC on this machine, so none was tried again in this session. The fixes
that the causes point to are to keep each clock gate's registers on one
side of reqresp (or build those subtrees from their registers' strips), to
hold the ECO's hold repair to cells that keep the setup margin on input
ports, to fill or tap the corner channel around the H-tree heads, and to
restore the partitions' M5 obstruction in the final database, whose
obstructions the top already carries.
