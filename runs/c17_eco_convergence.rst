.. ============================================================================
.. c17_eco_convergence.rst  Run C17, repair margins and ECO routing
.. ============================================================================

==================================================
Run C17: repair margins and ECO routing
==================================================

1 Cause and change
==================

The release run C16 built reqresp from the final RTL (commit e2ffbc9) and
routed it at +1.1 ps in the flow's report. Sign-off then failed on four
scan-enable pins at 326 ps against the 320 ps slew limit, and by 0.4 ps on
the lookup_vpn[207] output. The first ECO round stopped in detailed
routing with DRT-1231, and the fallback that routes every signal net again
left it at -27.3 ps. At the top, run C15b left one repeater, wire2518 on
the maint_vmid[3] broadcast, at 371.9 ps of slew, which neither ECO round
reported.

Three causes were found, each in its own trial:

* Slew. Repair at global routing works 10% below the limit, and the routed
  scan-enable nets of reqresp came out about 13% above the global route's
  estimate. reqresp now repairs 20% below the limit (SLEW_MARGIN 20).
* New nets. The resizer times a net that it creates by its own estimate,
  and sees the net's global route only in a later pass. wire2518 was made in
  the top's last ECO round, at the driver, and one pass of repair_design
  left it at 323.9 ps by the global route of its output net. A second pass
  sized it up to BUFx3 at 253.1 ps. The ECO now repeats repair_design until
  a pass leaves no violation (at least twice), and once more after hold
  repair. Repair at global routing runs twice as well.
* DRT-1231. The router stopped on the SE pin of
  u_miss_queue.g_entry[3].entry[30], a flop that the round did not touch.
  Its master, place, nets and row neighbours were unchanged, and its SE pin
  still held one stored access point. The router of an ECO session runs no
  pin-access step and uses the stored points, and it rejected this one. The
  reason inside the router was not found. A first attempt also routed the
  nets of every cell within four sites of a changed cell, and the stop came
  back on the same pin, so that attempt was taken out again. The ECO now
  reads the router's messages, frees the nets of the named cell alone and
  routes again, at most three times.

2 Set-up
========

Each trial ran in a fresh clone under /var/cache at the pinned thread count
of its level (reqresp 8, top 4 for the flow stages), except the ECO
trials of C17a, which ran at 4 threads beside other work.

* C17a: reqresp at commit 2eef23e (the flow of C16), place to final, then
  its first ECO round three times: with the ECO script of C16
  (eco1old), with the neighbour rule (eco1new) and with the final script
  (eco1fix, commit 48b7ee3).
* C17b: reqresp at commit 2eef23e with SLEW_MARGIN 20 and the two repair
  passes at global routing (commits 6407be8 and e4477cc), place to final
  and its three ECO rounds with the ECO script of commit 67e16d0, then
  sign-off's parasitics, slack, electrical and clocks checks.
* C15c: the second ECO round of the top of C15b, run again on C15b's
  eco1 database with the repeated repair (commit 67e16d0, with the
  neighbour rule).

3 Results
=========

C17a repeats C16 figure for figure, and its first ECO round repeats C16a:

.. code-block:: text

   FIGURE final  slow  setup_wns      1.1 ps  setup_tns        0.0 ps  hold_wns     1.1 ps  hold_tns       0.0 ps
   [ERROR DRT-1231] Pin u_miss_queue.g_entry\[3\].entry\[30\]$_DFF_P_/SE does not have access point
   ECO: 17089 untouched nets have new wires
   FIGURE final  slow  setup_wns    -27.3 ps  setup_tns     -145.2 ps  hold_wns    25.3 ps  hold_tns       0.0 ps

With the final script the same stop freed the five nets of that flop, the
second route ended with 0 violations in 674 s, and the round kept its
slack:

.. code-block:: text

   ECO: detailed routing stopped on a pin of u_miss_queue.g_entry\[3\].entry\[30\]$_DFF_P_, so its nets (...) are routed again
   ECO: 0 detailed routing violations
   ECO: 93 untouched nets have new wires
   FIGURE final  slow  setup_wns      5.6 ps  setup_tns        0.0 ps  hold_wns    16.5 ps  hold_tns       0.0 ps

C17b's second repair pass at global routing found nothing to repair in
reqresp. Its first ECO round routed 2 nets again, the second none, and the
third, with its 10 ps margin, reached +7.2 ps. Sign-off's checks on the
final database:

.. code-block:: text

   figures: period_ns=1.067 setup_slack_ns=0.01088 hold_slack_ns=0.005504
   SIGNOFF PARTIAL dtlb_reqresp (not signed off): 4 passed
   _32320_/A2        0.320000    0.253062    0.066938 (MET)

In C15c the first repair pass left one violation and the second none. The
round routed 136 nets again with 0 violations, and its final report read
+86.7 ps at SS and +7.5 ps of hold at FF, as C15b did, with no pin over the
slew limit in the flow's extraction (which gave wire2518 the same 371.9 ps
as sign-off in C15b). The following table compares the runs.

=============================== ============= =============
reqresp                         C16, C17a     C17b
=============================== ============= =============
SLEW_MARGIN                     10            20
Global route, stage report      +2.1 ps       +2.0 ps
Routed and extracted            +1.1 ps       +3.0 ps
Sign-off slew, worst            326 ps        253.1 ps
First ECO round                 -27.3 ps      +3.0 ps
Last ECO round                  \-            +7.2 ps
Sign-off setup, hold            \-            +10.9, +5.5 ps
=============================== ============= =============

4 Not checked
=============

C17b ran only four of sign-off's checks, and C15c only the flow's own
report. Neither was laid out again above its level. The cause of the
router's rejection of a stored access point was not found, and the ECO
frees the nets of the named cell without knowing it.
