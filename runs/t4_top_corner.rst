.. ============================================================================
.. t4_top_corner.rst  Run T4, congestion at the top's inner corner
.. ============================================================================

=================================================
Run T4: congestion at the top's inner corner
=================================================

1 What was run
==============

dtlb_top was built from synthesis to global routing twice on 4 threads
with the partition views of runs R2 (bank) and R4 (reqresp), the same views
as run T3b, so that only the top's floorplan and flow changed. T4a added a
soft placement blockage at the inner corner. T4b added the route views and
partition obstructions of section 3, the scan_en budget and the bump
chessboard, and was taken on through detailed routing.

2 Diagnosis
===========

Global routing of T3b left 4,447 overflowed track units on M4 and M6 at
the corner. The router's own resource table showed why M6 ran short:

.. code-block:: text

   T3b, GRT-0053 (resources before congestion)
   Layer     Direction    Original      Derated
   M6        Horizontal     666636       542691
   M7        Vertical      1113426       988170

M6 and M7 have the same pitch on a square die, so M6 had lost 40% of its
tracks before any net was routed. With the five partitions removed from the
database M6 came back to 1,107,994 tracks, and with only their M5
obstruction removed from the abstracts it did too. The global router treats
M6 as a transition layer (the default M5-M6 via is wider than 0.8 of the M6
pitch) and halves its capacity above every macro's M5 obstruction, to leave
room for fat vias. Over the partitions no via lands, yet every bus to banks 2
and 3 was counted against half of M6 over bank 2, and the rest went into
the spine's M2 and M4. Cutting the M5 obstruction into strips a gcell wide
changed nothing, because the router merges a macro's obstructions per layer
first.

The top's own logic made it worse: 1,246 of its cells stood in the channel
between reqresp and bank 2 and 432 in the spine at the corner, among them
the AHB slave, the bridge and part of the maintenance unit.

The worst setup paths after the tree ended at scan enable pins (bank 3's
scan_en at -100 ps), which the flow leaves free and timed at the
functional period. Sign-off times them in shift mode at 10 ns.

3 Fixes
=======

- The top reads route views of the partitions: their abstracts without the
  M5 obstruction (make top-views). partition_obstructions.tcl blocks M5
  over every partition with top-level obstructions, open only at the M5
  supply straps, where the grid's vias land, and around the M5 signal pins.
  It runs before the grid, so that the top's own M5 straps stop at the
  partitions. The grid was checked against T3b: 84 M5 shapes, none over a
  partition, and 1,763 M5-M6 vias on the partitions' supply straps, as in
  T3b.
- keep_out.tcl puts a soft placement blockage over the spine within 30 um
  of the corner and over the channel between reqresp and bank 2. A hard
  one failed the placement check on the tap cells inside it (DPL-0033).
- Fences for the top's blocks were tried and dropped: global placement
  diverged on their regions (GPL-0304).
- In the flow, scan_en's input budget starts earlier by the difference of
  the shift and functional periods (constraints/dtlb_top.sdc).
- The bumps form a chessboard of 24 bumps a rail (section 9 of doc/spec.rst).

4 Global routing
================

The following table compares the three attempts at global routing (slow
corner unless noted, placement and global route parasitics).

========================================= =========== =========== ===========
Figure                                    T3b         T4a         T4b
========================================= =========== =========== ===========
M6 resource, original (tracks)            666,636     666,636     1,108,003
Overflow, total track units               4,447       5,014       0
Setup WNS after the tree (ps)             -101.1      -106.9      -7.5
Setup WNS at global routing (ps)          -205.4      -103.8      -10.2
Hold WNS at FF at global routing (ps)     -36.6       -124.0      -2.6
Hold buffers (share of cell area)         866 (10.2%) 606 (7.2%)  621 (7.4%)
H-tree tap spread at global routing (ps)  24.2        42.2        12.4
Global routing time                       13 min 50 s 11 min      3 min 45 s
========================================= =========== =========== ===========

The blockage alone (T4a) moved the overflow but did not remove it. With the
full M6 (T4b) the router finished without overflow after five of its
congestion iterations. The worst setup paths at global routing are now the
request ports into reqresp (-10.2 ps at req_asid[42]), behind the top's
hold buffers on those ports, which the next views remove (section 5).

The following pictures show the global route demand on M4 and M6 in the
window x 80 to 160 um, y 60 to 140 um, with the gcells that the router
reported over capacity outlined (scripts/congestion_picture.py).

.. image:: pictures/dtlb_top_corner_t3b.png
   :width: 45%

.. image:: pictures/dtlb_top_corner_t4b.png
   :width: 45%

Run T3b (left) and run T4b (right).

5 Detailed routing
==================

T4b went on to detailed routing and was stopped in its later passes at 423
violations, 421 of them M5 spacing violations between signal wires and the
partition obstructions at the edges of the pin windows. The router takes a
top-level obstruction for wide metal, which M5 must clear by 0.072 um, and
the windows had left only the 0.048 um of the narrow rule. Each window now
leaves 0.072 um and one M5 pitch on each side of a pin
(flow/dtlb_top/partition_obstructions.tcl). Run T4c, the same top with that
clearance, reached the detailed route with zero overflow, -3.8 ps of setup
at global routing and a tap spread of 12.6 ps; its detailed route was lost
with the machine that ran it, before it finished, so T4c has no routed
figures.

6 Open
======

- T4b uses the views of R2 and R4. The top is built again on the views of
  run R5, whose reqresp pads the request ports' hold itself.
- Review finding R13: the soft blockage keeps global placement out of the
  corner, but repair buffers and legalization still place some cells
  there and along the resp\_ pins beside bank 1.
