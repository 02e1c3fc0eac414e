.. ============================================================================
.. c15_request_entries.rst  Run C15, reqresp with request entries
.. ============================================================================

==================================================
Run C15: reqresp with request entries
==================================================

1 Cause and change
==================

Runs C13 and C14 left the mended reqresp about 105 ps short in S1. The
worst paths started at the S0 data registers and the replay head entries
and ran through the pair compares, the grouping and the slot choice to the
lookup\_ flops, and through the issue decision back to the enables of the
732 replay entries. S1 compared every pair of ports four times (S0 or head
on either side, picked by the pending flags), so each S0 bit drove ten
compares and two entry inputs. In C13 the first wire on the worst path,
from a BUFx10 on an S0 register to its compare, took 156 ps. The miss
queue's mends had added 3,536 cells and 11.7% of core area, which spread
these nets further.

Commit b900282 writes each accepted request straight from the req\_ pins
into one of its port's two request entries, on every cycle with req_ready
high, so the write enables come from flops. The entry at the port's read
pointer is its S1 candidate, and the arbiter compares the 15 candidate
pairs once. The issue decision now moves only the read pointers and the
occupancy flags. The S0 data registers and dtlb_request_stage are gone. The
ports behave as before (bench 16 of 16, four-state reset run, mutants 30 of
30 and 20 of 20 with the merge sweep of commit ad9bc2e).

2 Set-up
========

reqresp alone, in a fresh clone under /var/cache at 8 threads, with the
targets that make signoff uses: reqresp-place, reqresp-cts and reqresp-grt
at commit b900282, then reqresp-droute and reqresp-final with the clone
brought to commit e2ffbc9. The later commits change comments in the flow's
files and wire the arbiter's bank bits through a generate loop for Icarus,
so the netlist of b900282 was not synthesized again; sign-off's
equivalence check compares it with the RTL of the commit it runs on. The
bank is C12's, whose inputs are unchanged, copied into the clone and
signed off there again (SIGNOFF PASS, setup +17.9 ps, hold +7.0 ps).

3 Results
=========

Synthesis gives 23,511 cells and 3,285 um2, against 30,402 and 4,148 um2
in C13 and 26,866 cells before the mends. Placement repaired the calibrated
estimate from -159.4 ps to -31.5 ps, and with ideal clocks the placed S1
paths kept +0.9 ps. The tree stage took 4 minutes, against 54 in C13:

.. code-block:: text

   FIGURE tree   slow  setup_wns    -54.5 ps  setup_tns    -5644.2 ps  hold_wns   -28.4 ps  hold_tns  -10515.8 ps
   FIGURE cts    slow  setup_wns    -14.7 ps  setup_tns     -125.1 ps  hold_wns    14.7 ps  hold_tns       0.0 ps
   FIGURE grt    slow  setup_wns     13.4 ps  setup_tns        0.0 ps  hold_wns    13.4 ps  hold_tns       0.0 ps
   FIGURE grt    fast  setup_wns     87.8 ps  setup_tns        0.0 ps  hold_wns     9.8 ps  hold_tns       0.0 ps
   FIGURE final  slow  setup_wns      8.5 ps  setup_tns        0.0 ps  hold_wns     6.7 ps  hold_tns       0.0 ps
   FIGURE final  fast  setup_wns     98.6 ps  setup_tns        0.0 ps  hold_wns     3.0 ps  hold_tns       0.0 ps
   FIGURE final  cells 29885  cell_area 4361.5 um2  macro_area 0.0 um2  hold_buffers 1091  hold_area 104.1 um2 (2.39% of cell area)

The global route's repair started at -15.1 ps and its stage report read
+13.4 ps, with no overflow (M2 69.1%, M3 69.7% used) and 333,118 um of
wire. Detailed routing took 18 minutes and ended with 0 violations. The
extracted database keeps +8.5 ps, and its worst path is a lookup\_ output,
no longer S1. The following table compares the runs.

=============================== ============= ============= =============
reqresp                         C12           C13           C15
=============================== ============= ============= =============
RTL                             before mends  mended        request entries
Synthesized cells               26,866        30,402        23,511
Global route, stage report      -60.5 ps      -110.0 ps     +13.4 ps
Global route TNS                -9,906 ps     -81,670 ps    0
Global route wirelength         404,750 um    471,721 um    333,118 um
Routed and extracted            -67.2 ps      \-            +8.5 ps
Hold at FF, routed              +2.7 ps       \-            +3.0 ps
After the ECO rounds            +3.4 ps       \-            not needed
=============================== ============= ============= =============

Sign-off of this reqresp at commit b3934a0 (with the pending row of its
slack removed) passed every check but mutants, whose control draw caught 12
of 20 mutants of the miss queue's claim logic. With the bench of commits
86cea2c and 860e242 (run admission) added to the same clone, the second
sign-off gave SIGNOFF PASS:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 204 s
   PASS  mutants      2 of 2 items passed, 918 s
   figures: ... synth_cells=23511 ... cell_area_um2=4361.5 wire_length_um=2.7979e+05 power_mw=12.043 period_ns=1.067 setup_slack_ns=0.007462 hold_slack_ns=0.003039 ...
   SIGNOFF PASS dtlb_reqresp: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The bank, signed off again in the same clone, gave SIGNOFF PASS with setup
+17.9 ps and hold +7.0 ps.

4 Consequence
=============

The routed database met setup and hold at both corners in the flow's
report without the three timing ECO rounds, so commit 6275962 took them out
of the build. The release run that followed (section 5) routed reqresp
from the synthesis of the later RTL, whose netlist differs slightly, and
its sign-off failed by a small margin without the rounds:

.. code-block:: text

   FIGURE final  slow  setup_wns      1.1 ps  setup_tns        0.0 ps  hold_wns     1.1 ps  hold_tns       0.0 ps
   fail slew/func/SS: 4 pins over; worst lookup_vpn[187]$_DFF_P_/SE 0.3264 ns (at most 0.32)
   fail output_setup/func/SS: -0.000377 ns (at least 0), lookup_vpn[207]$_DFF_P_/QN to lookup_vpn[207]

The routed database has no margin for the difference between the flow's
estimates and sign-off, which is what the rounds repair (slew first, then
setup and hold on the extraction). The build therefore runs them again,
and the views come from their final database (make reqresp-eco-views).

5 The release run
=================

make signoff was started from an empty build folder at commit ada0dc7 and
brought to b3934a0 before its top stage began (both only change documents
and the top's GDS path). Its bank signed off as in C15, and its reqresp,
synthesized from the RTL with the arbiter's generate loop, gave 23,592
cells and routed at +1.1 ps setup and +1.1 ps hold in the flow's report.
Its sign-off failed as section 4 shows, so commit e26f549 put the three
ECO rounds back, keeping the partitions' stage keys, and make signoff was
started again there. It kept both partitions up to their final stage, and
reqresp's first ECO round stopped in detailed routing:

.. code-block:: text

   ECO: 16 nets to route again
   [ERROR DRT-1231] Pin u_miss_queue.g_entry\[3\].entry\[30\]$_DFF_P_/SE does not have access point

Commit 6d4928d catches the stop and routes every signal net again on its
guide. The round then ended with 0 violations, but 17,089 nets had new
wires and the flow's report read -27.3 ps (TNS -145.2 ps). The run was
stopped there. The release run is therefore not complete, and no release
figure comes from it.

6 The top
=========

The top was built in C15's clone on C15's partitions, at 4 threads with the
targets of make signoff (top-place to top-eco), first at commit b3934a0
(C15) and again with the scan stitching of commit 5e98611 (C15b, branch
state b3934a0 with that commit and the bench commits 86cea2c and 860e242,
which touch no flow input). It synthesizes to 4,257 cells with the mended
slave, bridge and refill notices, and routes with 0 violations (218,350 um
of wire in C15b's global route, no overflow).

.. code-block:: text

   C15   FIGURE final  slow  setup_wns     30.8 ps  setup_tns        0.0 ps  hold_wns    23.6 ps
   C15   FIGURE final  fast  setup_wns    239.9 ps  setup_tns        0.0 ps  hold_wns     7.0 ps
   C15b  FIGURE final  slow  setup_wns     86.7 ps  setup_tns        0.0 ps  hold_wns    21.1 ps
   C15b  FIGURE final  fast  setup_wns    262.0 ps  setup_tns        0.0 ps  hold_wns     7.6 ps
   C15b  FIGURE final  cells 6193  cell_area 902.6 um2  macro_area 28752.5 um2  hold_buffers 524  hold_area 53.2 um2 (5.90% of cell area)

C15's sign-off passed slack, electrical, clocks, equivalence and the rest
that ended, but failed crossings, and its scan shift simulation failed the
fabric_clk chain:

.. code-block:: text

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_cdc_bridge.core_command_vpn[25] (core_clk) to scan_out[1] (fabric_clk)
   FAIL chain_1      fabric_clk length unknown (traced 388), true (traced inverted), 0 of 2240 bits wrong

The bridge now loads its core_clk command registers straight from the
fabric_clk held fields, and the stitcher kept such a register behind its
held field as a functional shift pair, so the fabric_clk chain ended on a
core_clk flop. Commit 5e98611 keeps shift pairs within one clock domain.
C15b's chains are 818 core_clk and 308 fabric_clk flops instead of 738 and
388, and its crossings check passes. Its sign-off fails electrical on one
pin:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst wire2518/Y 0.3719 ns (at most 0.32)

wire2518 is a BUFx2 repeater that the repair placed on maint_vmid[3], a
net from the top's maintenance logic to all four banks and to reqresp's
refill_vmid[3]. Neither ECO round of the top saw this slew in its own
timing, which left it as it was. With that pin listed in signoff/pending
and the partitions' sign-offs of section 3 in place, the top's sign-off in
the same clone gave SIGNOFF OPEN:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 24 s
   PASS  drc          3 of 3 items passed, 1054 s
   PASS  levels       2 of 2 items passed, 0 s
   figures: ... synth_cells=4252 ... power_mw=52.792 period_ns=1.067 setup_slack_ns=0.085865 hold_slack_ns=0.008657 ...
   SIGNOFF OPEN dtlb_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

make scan-shift-top, check-cells-top and four-state pass on C15b, and
make four-state-command fails as listed. make handoff rebuilt the hand-off
views from C15's and C15b's final databases, and make handoff-check found
every slack of the delivered netlists, SPEF and SDC within 0.0 ps of flat
timing on the flow's own files.

7 Flat timing
=============

make flat-timing and make clock-tree ran on the final databases of C15
(F9) and C15b (F10). The following table gives the results.

=============================== ============= =============
Flat, final databases           F9 (C15)      F10 (C15b)
=============================== ============= =============
func SS setup                   -8.3 ps       +37.7 ps
func FF hold                    +1.2 ps       +0.6 ps
shift SS and FF                 pass          pass
Port budgets missed             13            13
Tap spread at SS                12.8 ps       8.4 ps
Insertion at SS                 441.1 ps      447.0 ps
Skew across the hierarchy       74.2 ps       74.2 ps
=============================== ============= =============

F9's setup miss ran from the top's miss_ready input into its own miss
registers. In F10 every setup and hold check passes in both modes, and the
request path that failed release 1.0 by 46.9 ps keeps its slack. What fails
are port budgets that the partitions were laid out against, by up to 12 ps
(signoff/pending), so flat timing still fails.

8 Not done in this record
=========================

The release run, and with it the sign-off of the levels from one build of
the final commit, is not done.
