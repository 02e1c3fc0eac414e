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

5 Not done in this record
=========================

The sign-off of this reqresp, the top and flat timing are recorded in the
sections that follow once they ended.
