.. ============================================================================
.. c2_top_closure.rst  Runs C2a to C2c and C3, the top's open items of C1
.. ============================================================================

=========================================================
Runs C2a to C2c and C3: the top's open items of run C1
=========================================================

1 Starting point
================

Run C1 left the top on seven failing sign-off items (c1_clean_build.rst,
section 5). Both partitions were signed off and stayed as they were: their
stage keys did not change in any run of this record, so ``make signoff``
kept their databases and sign-off passes from C1. Every run below rebuilt
the top from an empty top folder on four threads.

The causes were read from C1's databases before any run:

==================== ============================================================================
C1 item              Cause read from the database
==================== ============================================================================
Setup -7.2 ps        The ECO's hold repair put an HB4xp67 (83.8 ps at SS) after the miss_ready
                     port's input buffer. Hold repair takes one delay cell for all its buffers,
                     and all 477 hold buffers of the routed top were HB4xp67. The ECO times the
                     nets that it changes without wire (EST-0027), so it saw +11.1 ps where the
                     flow's report then read -1.6 ps and sign-off -7.2 ps.
16 slew pins         All on maint\_ nets from the top's strips to three or four banks, up to
                     173 um, driven by INVx2 and BUFx3 that placement had sized against its
                     estimate; after routing they came out up to 10% over 0.32 ns at SS.
Clock slew at TT     The tree builder's buffers for the refill and response clock gates were
                     legalized into the channels west and east of reqresp, up to 108 um from
                     their registers (clkbuf_2_2_0_u_maintenance.refill_clk at (6.4, 43.7) um
                     driving eight registers at y 106 um).
Wells                The six H-tree heads stood 1.2 um apart in the corner channel, where the
                     keep-out's hard segments between them leave no room for filler, so each
                     head's n-well was a well of its own without a tap.
M5.S.2 (2 markers)   The top's M5 obstructions over reqresp left a window around each M5 pin
                     one clearance deeper than the pin. A top wire of another net ran down into
                     that window to 103.952 um on x 72.396 um and ended within 40 nm of a
                     reqresp wire that ends just below the pins' row.
Levels               reqresp's own sign-off had not ended when the top's ran.
Macros               The top reads the partitions' route views without their M5 obstruction
                     (left open, section 5).
==================== ============================================================================

2 Fixes
=======

All went into one run (C2a), each aimed at one cause above:

- ``flow/dtlb_top/clock_relocate.tcl``, sourced first in post_cts.tcl:
  every buffer of the tree builder that another of its buffers drives goes
  to the median of its loads, leaves first, and out of the partitions by
  their row halo. A register more than 30 um from its leaf gets a copy of
  the leaf beside it, on the leaf's input net. A placement estimate on C1's
  tree gave 0 of 1,001 clock pins over 60 ps at SS against 57 before.
- ``htree.tcl``: the heads abut in their row with a well tap at the east end.
- ``partition_obstructions.tcl``: a pin window reaches no deeper than the
  pins.
- ``config.mk``: SLEW_MARGIN 20, so that placement and the ECO repair
  against 80% of the slew limit.
- ``Makefile.top``: the ECO's setup margin from 5 to 20 ps, and its hold
  repair limited to HB1xp67.

Two tries of the relocation did not reach routing and are not runs of their
own: a buffer in series ahead of a far register, and ahead of a clock gate,
put the response group 66 ps late at the tree stage (skew 136.2 ps), so a
far register now gets a copy of its leaf and clock gates are left alone.

3 Run C2a
=========

Commit b6e12bb, ``make signoff`` with the partitions kept. The flow:

.. code-block:: text

   clock_relocate: 24 of 114 tree buffers moved, 7 registers split off
   FIGURE cts    slow  setup_wns     -0.1 ps  setup_tns       -0.1 ps  hold_wns    24.6 ps
   FIGURE grt    slow  setup_wns     -1.6 ps  setup_tns       -1.6 ps  hold_wns    14.0 ps
   Total          3405855        358116           10.51%             0 /  0 /  0
   FIGURE final  slow  setup_wns     -8.2 ps  setup_tns      -45.8 ps  hold_wns   -36.9 ps
   FIGURE final  fast  setup_wns    168.4 ps  setup_tns        0.0 ps  hold_wns   -20.9 ps
   ECO: 745 nets to route again
   ECO: 203 untouched nets have new wires
   FIGURE final  slow  setup_wns      5.9 ps  setup_tns        0.0 ps  hold_wns     6.2 ps
   FIGURE final  fast  setup_wns    173.7 ps  setup_tns        0.0 ps  hold_wns     5.3 ps
   FIGURE final  cells 6035  cell_area 842.8 um2  hold_buffers 703 (7.04% of cell area)
   FIGURE final  slow  hierarchy first 367.5 last 466.6 skew 99.1 ps

The top's sign-off passes setup (+3.5 ps), hold (+5.3 ps), DRC, the wells
and the levels check, and clock slew at TT, for the first time. Its pending
rows for these items no longer failed, so the run ends on FAIL with "remove
the row" for them:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst u_maintenance.response_ppn[35]$_DFF_P_/SI 0.3348 ns
         (at most 0.32), hold2644/Y 0.3251 ns (at most 0.32)
   FAIL  slack        30 of 31 items passed
   OPEN  clocks       15 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.06718 ns (at most 0.05335),
         u_maintenance.response_vmid[6]$_DFF_P_/CLK at 0.4602, mean 0.393; 1 of 291 port registers over
   OPEN  macros       9 of 11 items passed
   PASS  ir           2 of 2 items passed
   FAIL  lvs          7 of 8 items passed
         fail pending/*: nothing fails under the pending row dtlb_top:lvs: remove the row
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row dtlb_top:drc: remove the row
   FAIL  levels       2 of 3 items passed
         fail pending/*: nothing fails under the pending row dtlb_top:levels: remove the row

Power on the workload run at TT is 52.3 mW. C1 gave 40.8 mW because
reqresp's sign-off had not yet judged its GDS, and its 11.45 mW were missing
from the partitions' 39.5 mW then; the top's own share hardly moved (1.32 mW
in C1, 1.34 mW in C2a).

The two slew pins are new: the first ECO round's hold buffers (HB1xp67,
timed without wire) drive a scan input and a long net. The port-skew miss
and the project's clock-tree check (skew 104.7 ps across the hierarchy
against 100 ps, 53.2 ps in C1) come from the response group, which arrives
about 40 ps after the other groups. Its clock gate, an ICGx1, drives a 45 um
wire to the root of its subtree, which the tree builder put at the group's
registers: 228 ps of slew and 125 ps of delay at the gate's output.

Flat timing on these databases (run F5): setup at SS -22.3 ps (TNS
-297.4 ps, from -44.6 ps in F4), every hold check and shift mode pass; the
budgets missed are listed in signoff/pending.

4 Run C2b: the root beside the clock gate
=========================================

Commit e02b95e moved the root below each clock gate beside the gate, in a
second build folder beside C2a's sign-off. The tree came out as aimed:

.. code-block:: text

   post_cts: group u_maintenance.u_response_gate.u_gate   111 registers, 0 x BUFx2, 342.2 ps at the slow corner
   FIGURE grt    slow  setup_wns     31.9 ps  setup_tns        0.0 ps  hold_wns    22.8 ps
   FIGURE grt    slow  hierarchy first 314.1 last 399.5 skew 85.4 ps
   FIGURE final  slow  setup_wns     17.5 ps  setup_tns        0.0 ps  hold_wns    21.7 ps
   FIGURE final  fast  setup_wns    177.8 ps  setup_tns        0.0 ps  hold_wns   -20.7 ps

The ECO then repaired hold at FF with 366 hold buffers, rerouted 804 nets,
and the router gave 259 nets that it had not been asked to route new wires.
One of them, from _3934_ (OR2, x 147 um) to _3935_ (OA21, x 70 um) across
the channel north of reqresp, came out with 73.8 fF, and the path through it
to u_maintenance.response_ppn[7] missed setup by 278.9 ps (643.6 ps at
_3935_). Two more ECO rounds, each on the routed result of the one before,
upsized the driver but could not rebuffer the net, because the ECO times the
nets that it changes without wire:

==================== ========== ========== ===============
ECO round            Setup (ps) Hold (ps)  Skew (ps)
==================== ========== ========== ===============
1                    -278.9     +6.5 (FF)  84.3
2                    -30.0      +6.2 (FF)  83.9
3                    -10.9      +6.2 (FF)  83.9
==================== ========== ========== ===============

The root move therefore stays out of the flow (it is reverted in 23b4a6f).
It is the second attempt at the late response group, after C2a's
relocation, and it shows that the group closes skew once its gate drives no
long wire; what stops it is the ECO's rerouting at the corner.

5 Run C2c: a second ECO round
=============================

``Makefile.top`` now runs the ECO in two rounds, eco1 on the routed
database and eco on eco1's (commit 366a887). The second round on C2a's
result:

.. code-block:: text

   [INFO RSZ-0034] Found 42 slew violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   ECO: 20 nets to route again
   ECO: 4 untouched nets have new wires
   FIGURE final  slow  setup_wns      4.8 ps  setup_tns        0.0 ps  hold_wns     6.2 ps
   FIGURE final  fast  setup_wns    173.1 ps  setup_tns        0.0 ps  hold_wns     5.3 ps
   FIGURE final  cells 6040  cell_area 843.2 um2  hold_buffers 705 (7.06% of cell area)

A sign-off of electrical, slack and clocks alone on it (``--only``, its own
folder) passes slew and slack; only the port skew of
u_maintenance.response_vmid[6] stays open (67.2 ps against 53.35 ps).

The top's abstract item stays open. Using the partitions' full LEF would
halve the global router's M6 over the partitions, which overflowed the
corner in T3b; adding the M5 obstruction to the masters after routing would
make the database say what the router did not see. Neither was run here.

6 Run C3: make signoff
======================

Commit 18e8a42 sets the clock gate's root move aside and keeps the second
ECO round, and ``make signoff`` ran on the build folder of C2a. The
partitions' stamps and sign-off passes were kept, as their keys had not
changed since C1, and the top was rebuilt from an empty folder through both
ECO rounds (34 minutes on four threads). It repeats C2a up to eco1 and C2c
in eco, figure for figure:

.. code-block:: text

   dtlb_top eco1: started 2026-12-22T21:34:02Z
   dtlb_top eco: started 2026-12-22T21:44:40Z
   FIGURE final  slow  setup_wns      4.8 ps  setup_tns        0.0 ps  hold_wns     6.2 ps
   FIGURE final  fast  setup_wns    173.1 ps  setup_tns        0.0 ps  hold_wns     5.3 ps
   FIGURE final  cells 6040  cell_area 843.2 um2  hold_buffers 705 (7.06% of cell area)

   dtlb_bank: SIGNOFF PASS
   dtlb_reqresp: SIGNOFF PASS
   dtlb_top: SIGNOFF OPEN
   signoff: 12 passed, 3 failed

The top's sign-off passes 27 checks and leaves two open, both on the
pending list:

.. code-block:: text

   slack pass setup/func/SS 0.002438 ns (at least 0), req_va[239] to u_reqresp/req_va[239]
   slack pass hold/func/FF 0.00527 ns (at least 0)
   clocks pass slew/func/TT 23.915 ps (at most 60), u_maintenance.response_ppn[3]$_DFF_P_/CLK; 0 of 989 pins over
   clocks fail port_skew/func/SS/core_clk 0.067186 ns (at most 0.05335),
          u_maintenance.response_vmid[6]$_DFF_P_/CLK at 0.4602, mean 0.393; 1 of 291 port registers over
   electrical pass slew/func/SS 0 pins over; worst _4772_/Y 0.2934 ns (at most 0.32)
   ir pass drop/VDD 2.1581 % (at most 2.5), 15.1 mV at u_bank3 (204.907, 53.6)
   ir pass drop/VSS 2.308 % (at most 2.5), 16.2 mV at u_bank3 (204.715, 53.588)
   power pass total 52.3 mW on the run test=workload, mode func, corner TT
   SIGNOFF OPEN dtlb_top (not signed off): 27 passed; open: macros, clocks

The project's checks: cell shares pass at every level (top SLVT 7.80%,
hold buffers 7.06%), scan shift passes through every chain, the four-state
simulation passes. ``make clock-tree`` gives tap spread 7.5 ps, insertion
499.2 ps at u_maintenance.response_vmid[4] and skew 104.7 ps against
100 ps. Flat timing on C3's databases (run F6):

.. code-block:: text

   FAIL setup func_slow                    WNS -20.8 ps, TNS -274.6 ps
   PASS hold func_slow                     WNS 6.2 ps, TNS 0.0 ps
   PASS hold func_fast                     WNS 1.8 ps, TNS 0.0 ps
   PASS hold shift_fast                    WNS 5.4 ps, TNS 0.0 ps
   FAIL budget u_reqresp req_ in           max 630.4 <= 587, min 13.6 >= -30 ps, 372 of 444 pins timed

``make handoff`` with the runs named (C1 for the partitions, C3 for the
top) and ``make handoff-check`` pass, the delivered views timing flat
within 0.0 ps of the flow's own files.

The picture shows the routed top of C3. Against C1's, the top's cells and
the tree buffers sit in the strips beside their registers rather than in
the west and east channels.

.. image:: pictures/dtlb_top_route_c3.png

7 Release runs
==============

``signoff run --release`` (the release bars: nothing may be open) was run on
each level's final database, each in a folder of its own. The partitions'
runs started at commit 76ae016, whose partition inputs are those of C1 and
C3; the top's ran on C3's database beside C3's own sign-off.

.. code-block:: text

   SIGNOFF PASS dtlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dtlb_reqresp: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL dtlb_top (not signed off): 28 passed; failed: macros, clocks; not applicable: frozen, antenna, rebuilt, faults

No release is made from them: C3 kept the partitions from C1 rather than
rebuilding from an empty build folder, and the top is not signed off.

8 Run C4: a stronger clock gate
===============================

The third attempt at the late response group keeps the tree as in C3 and
swaps a clock gate whose subtree root stands more than 20 um away for the
ICGx4 of its threshold voltage (clock_relocate.tcl). It ran in a second
build folder on the partitions of C1, through both ECO rounds:

.. code-block:: text

   clock_relocate: u_maintenance.u_response_gate.u_gate to ICGx4_ASAP7_75t_L, 70.3 um from its root
   post_cts: group u_maintenance.u_response_gate.u_gate   111 registers, 0 x BUFx2, 344.0 ps at the slow corner
   FIGURE cts    slow  hierarchy first 335.6 last 388.4 skew 52.8 ps
   FIGURE final  slow  setup_wns     26.0 ps  setup_tns        0.0 ps  hold_wns    16.4 ps
   FIGURE final  fast  setup_wns    186.3 ps  setup_tns        0.0 ps  hold_wns    -4.0 ps
   ECO: 12 untouched nets have new wires
   FIGURE final  slow  setup_wns     21.3 ps  setup_tns        0.0 ps  hold_wns    21.6 ps
   FIGURE final  fast  setup_wns    186.0 ps  setup_tns        0.0 ps  hold_wns     2.1 ps
   FIGURE final  cells 5739  cell_area 823.7 um2  hold_buffers 415 (5.13% of cell area)
   FIGURE final  slow  hierarchy first 343.9 last 396.9 skew 53.0 ps

The response group now arrives with the others (344.0 ps against 407.2 ps
in C2a), the flow's skew is 53.0 ps against 99.1 ps, and the ECO had little
to repair (hold at FF -4.0 ps before it against -20.9 ps), so setup keeps
21.3 ps. The change is in the flow from commit 35df0df on; no ``make
signoff`` has run at it yet, so C3 stays the run of record.

The top's sign-off of C4's database (its own folder, without ``--record``,
under the pending list of C3) and the project's clock-tree and flat timing
checks on it:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row dtlb_top:clocks: remove the row
   OPEN  macros       9 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       2 of 2 items passed
   SIGNOFF FAIL dtlb_top (not signed off): 26 passed; failed: clocks, record; open: macros
   PASS tap_spread                         11.6 ps (at most 15), arrivals 134.0 to 145.6 ps at the partition pins
   PASS insertion                          438.7 ps late at u_reqresp/s3_vpn[24]$_DFF_P_/CLK (at most 595)
   PASS skew                               62.5 ps over 15951 register clock pins of every level (at most 100)
   FAIL setup func_slow                    WNS -44.9 ps, TNS -503.1 ps
   PASS hold func_fast                     WNS 5.0 ps, TNS 0.0 ps
   FAIL budget u_reqresp req_ in           max 642.4 <= 587, min 21.2 >= -30 ps, 372 of 444 pins timed

The record check fails because this run was not recorded and its figures
differ from C3's in runs/signoff.csv; clocks fails only on C3's pending row.
So C4 closes the top's clock items, port skew and clock slew alike, and the
skew across the hierarchy, and leaves the top with only the route views
open. Flat setup on the req\_ ports comes back to -44.9 ps (F7), from
-20.8 ps in F6: the request path's reference register and reqresp's
capturing registers move with the top's tree, which the flat budget does
not yet take in. From the commit of this paragraph on, the pending list
drops the rows for the top's clocks and the project's skew and carries
F7's flat figures, as these hold for the flow as committed.

.. image:: pictures/dtlb_top_route_c4.png
