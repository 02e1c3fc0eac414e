.. ============================================================================
.. t5_top_keep_out.rst  Runs T5 and T6, hard keep-out and hold share
.. ============================================================================

=============================================================
Runs T5 and T6: top with hard keep-out and plain port buffers
=============================================================

1 What was run
==============

dtlb_top was built from synthesis on 4 threads with the partitions of run
R5, whose routing had not finished. Its views were written from the
partitions' clock tree databases (4_cts.odb), one corner per session, so
that the top could be placed and routed beside them. The top's floorplan,
route views and partition obstructions are those of run T4c. Two changes
were judged at global routing:

- The spine's keep-out at the inner corner (x 86.6 to 128.6 um) is cut into
  hard row segments around the tap cells after placement buffering, and
  again around the H-tree's cells after the tree (keep_out_hard.tcl).
- The port buffers are BUFx2. With the HB delay cells freed for hold
  repair, buffer_ports had taken HB3xp67 for 943 of the 959 port buffers.

2 Keep-outs (review finding R13)
================================

A hard blockage over the channel between reqresp and bank 2 and over the
strip between bank 1 and the notch stopped the detailed placer:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 64 instances:
   [INFO DPL-0035]  output974
   ...
   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire2057
   [ERROR DPL-0036] Detailed placement failed.

Both areas are dead ends. The strip holds the output buffers of the resp\_
pins of ports 0 to 3, which have no legal site within the placer's reach
of 27 um once the strip is closed, and wire2057, a repair buffer over
reqresp at (79.1, 61.1) um, had its nearest legal site beyond the channel.
The channel therefore keeps its soft blockage and the strip none. The
following table gives the standard cells (taps excluded) whose centre lies
in each area.

======================================= ============ ============ ============
Area                                    T3b          T5 placed    T5 global route
======================================= ============ ============ ============
Spine, x 86.6 to 128.6 um (hard)        432          5            11
Channel reqresp to bank 2 (soft)        1,246        49           86
Strip beside bank 1 (open)              not counted  218          220
======================================= ============ ============ ============

The spine's eleven cells at global routing are the H-tree's heads and
clock buffers of the local tree, placed by the tree builder on the rows
that the segments leave open around fixed cells.

3 Port buffers
==============

======================================== ============ ============
Figure                                   HB3xp67      BUFx2
======================================== ============ ============
Setup WNS after placement (ps)           +23.4        +77.8
Setup WNS after the tree (ps)            -1.6         +0.2
Hold buffers after the tree              607 (7.31%)  748 (8.97%)
Setup WNS at global routing (ps)         -25.4        -1.2
Setup TNS at global routing (ps)         -5,784       -5.3
Hold WNS at FF at global routing (ps)    -17.2        -13.3
H-tree tap spread at global routing (ps) 13.3         14.4
Overflow                                 0            0
======================================== ============ ============

The delay cells had hidden about 60 ps of hold padding on every port, at
the cost of setup on every req\_ path into reqresp (-25.4 ps at
req_va[262], behind an HB1xp67 port buffer of 45 ps). With plain buffers
the hold repair inserts its own cells instead, and the share rises to
8.97%, against 8%. The hold buffers were traced back to their loads:

=============================================== =============
Place of the hold buffer chain                  Buffers
=============================================== =============
scan links, ahead of the SI pins                389
input ports, ahead of their port buffers        130
input port buffers to D pins of top registers   109
other data paths into top registers             120
=============================================== =============

Half of them pad the top's own scan links, where the local tree's spread
(40 ps at SS, 25 ps at FF at global routing) exceeds a flop's clock to
output delay on a short link. The input ports are the refill\_, ahb\_
and reset ports into the top's own registers, budgeted at a minimum of
0 ps. The req\_ ports take none: reqresp now pads their hold at its S0
registers (run R5).

4 Detailed routing and final report
===================================

Detailed routing took 28 minutes on 4 threads and ended clean in its
seventh pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2264.    (pass 0)
   [INFO DRT-0199]   Number of violations = 22.      (pass 3)
   [INFO DRT-0199]   Number of violations = 0.       (pass 7)

The flow's final report on the extracted parasitics, still with the
partitions' clock tree views, gives the following figures.

========================================= =========== ===========
Figure (final report)                     T3b         T5
========================================= =========== ===========
Setup WNS at SS (ps)                      -153.0      +0.6
Setup TNS at SS (ps)                      -40,756     0
Hold WNS, SS and FF (ps)                  +2.2        -13.5, -17.4
Router violations after the last pass     4           0
H-tree tap spread at SS (ps)              37.6 (F2)   14.0
Hold buffers (share of cell area)         10.22%      8.97%
========================================= =========== ===========

The only hold miss is the scan enable pin of one maintenance register
(u_maintenance.response_ppn[34]), which the flow times at the functional
period with its own scan_en budget. The partitions' final views replace
the clock tree views in the top's sign-off, and their clock to output and
latency differ, so these figures are not sign-off figures.

The routed top of T5 looked as the picture of section 5 shows for T6, with
the H-tree in purple and pink:
the spine at the corner holds only the tree's heads, and the top's cells
stand along the west and south edges, in the spine west of the corner, in
the channel between reqresp and bank 2 and in the strip beside bank 1.

.. image:: pictures/dtlb_top_corner_t5.png
   :width: 45%

M4 and M6 demand at the corner at global routing, as in run T4, with no
overflowed gcell.

5 Run T6: scan links grouped by clock gate
==========================================

The hold buffers of T5 were traced along each scan link to the flop that
launches it. Of the 392 links that needed padding, 337 joined flops under
different clock gates, most of them between the refill and miss entries
of the L2 interface, which stand side by side along the south edge and
were stitched in the order of their places. The gates' branches arrive up
to 40 ps apart. The stitcher now keeps each gate's flops together within a
strip (SCAN_GROUP_BY_GATE, set for the top only), and T6 repeated T5 with
that alone.

========================================= =========== ===========
Figure                                    T5          T6
========================================= =========== ===========
Hold-padded scan links (of 987)           392         188
of them across clock gates                337         138
Hold buffers (share of cell area)         748 (8.97%) 508 (6.26%)
Setup WNS after the tree (ps)             +0.2        +0.7
Setup WNS at global routing (ps)          -1.2        -22.7
Overflow                                  0           0
Detailed routing (minutes, violations)    28, 0       30, 0
Final setup WNS at SS (ps)                +0.6        -6.2
Final setup TNS at SS (ps)                0           -19.6
Final hold WNS, SS and FF (ps)            -13.5,      +17.6,
                                          -17.4       -1.6
H-tree tap spread at SS, final (ps)       14.0        14.4
Skew across the hierarchy at SS (ps)      36.9        32.5
========================================= =========== ===========

T6's setup misses are the L2 interface's miss_vpn registers (-6.2 ps at
miss_vpn[28]), fed by reqresp's miss\_ outputs, and its hold misses are
two scan links into the maintenance unit's response registers (-1.6 ps at
FF). Neither was repaired after the tree, because the top's repair runs
only there and in an ECO on the routed database.

.. image:: pictures/dtlb_top_route.png
   :width: 60%

The picture shows the routed top of T6 in the same colours.

6 Timing ECO on the routed top
==============================

make top-eco runs flow/scripts/eco.tcl on a copy of T6's final database in
the eco variant, with its extracted parasitics read for each corner. It
repairs slew, setup with a 5 ps margin and hold with a 5 ps margin, keeps
every earlier cell locked while the new ones are legalized, and takes the
wires off only the nets whose pins changed before the incremental global
and detailed routes. The variant then gets the flow's own final report.

The first ECO fixed the slew of a clock gate's enable wire with two
HB1xp67 delay cells, which the top frees for hold repair, and its final
report missed setup by 15.6 ps at u_maintenance.u_response_gate. The delay
cells are now barred until the setup repair is done.

========================================= =========== =========== ===========
Figure (final report)                     T6          First ECO   ECO
========================================= =========== =========== ===========
Setup WNS at SS (ps)                      -6.2        -15.6       +6.4
Setup TNS at SS (ps)                      -19.6       -15.6       0
Hold WNS at FF (ps)                       -1.6        +5.0        +5.0
Nets routed again                         \-          54          54
Other nets whose wires changed            \-          14          10
Detailed routing (minutes, violations)    30, 0       19, 0       18, 0
Hold buffers (share of cell area)         6.26%       6.38%       6.38%
========================================= =========== =========== ===========

The detailed router visits every region in every pass, whatever few nets
changed, because the database keeps every net's route guides, so an ECO's
route takes about 60% of a full one. It rerouted only the 54 changed nets
and 10 of their neighbours. A trial that cleared the guides of the
unchanged nets did not gain: its first pass had reached 721 violations at
80%, against 190 in all with the guides kept, and it was stopped. This
answers the bank's earlier repair stage, whose route took as long as a
full one: the time is the regions' count, not a reroute of every net.

7 Open
======

- The channel between reqresp and bank 2 and the strip beside bank 1 hold
  top cells (R13).
- 138 scan links still cross clock gates at the ends of strips.
- The top's ECO runs again on the partitions' final views before its
  sign-off.
- At FF the top's registers arrive about 90 ps before the partitions'
  registers, so the flow's skew across the hierarchy is 107.4 ps there
  (T6), against 32.5 ps at SS, where the specification sets its 100 ps
  limit. The partitions' views of the clock tree stage carry their own FF
  latency, so this is read again on the final views.
- Sign-off of the top waits for the partitions' final views.
