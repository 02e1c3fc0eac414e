.. ============================================================================
.. e1_eco_guides.rst  Run E1, ECO rounds timed from renewed global-route guides
.. ============================================================================

=================================================================
Run E1: ECO rounds timed from renewed global-route guides (bank)
=================================================================

1 Purpose
=========

The ECO script (flow/scripts/eco.tcl) timed the nets that it changed
without wire parasitics (EST-0027). On the bank's routed database of run
C10, with core_clk shortened to 1,020 ps so that the bank has paths to
repair, one round read -9.9 ps where its extraction read -98.8 ps. Timing
the changed nets from their global route (est::set_parasitics_src
detailed_routing) made one round accurate, but round two then stopped in
repair_design with RSZ-0074 ("found route to 3 pins, expected 4"): the
guides stored in the database no longer reached a pin of the net (run C10,
section 4 of its record).

E1 tests the change of commit c1ae1b1:

* Each round first runs flow/scripts/eco_guides.tcl in a session of its
  own. It takes every signal wire out in memory, routes the design globally
  with the level's own global-route settings (PRE_GLOBAL_ROUTE_TCL,
  GLOBAL_ROUTE_ARGS), and writes every net's guides to 5_route.guides. The
  database is not written.
* eco.tcl reads that file at its start, and after the threshold-voltage
  swaps lays those guides in the routed database in place of the stored
  ones. The wires stay. A net that a removed hold buffer joined to another
  takes the guides of both. Nets that the resizer changes are then timed
  from their global route, and every other net keeps the extraction.
* The resizer's own buffer removal stays off under this source (GRT-0013),
  as in commit 08911be. The hold-buffer removal of the swap stage is kept.

A global route inside the ECO session itself was tried first: the router
routed no net (GRT-0014, "Routed nets: 0"), because every net has wires,
and repair_design stopped with RSZ-0074. Laying the file's guides without
the call grt::have_routes also stopped with RSZ-0074 on the first net that
repair_design walked (the router then had no routes); the script now makes
that call and fails if it finds none.

2 Set-up
========

All rounds ran on the bank (dtlb_bank) with the bank's flow configuration,
4 threads, ECO_SETUP_MARGIN 5 ps (10 ps in a third round), ECO_HOLD_MARGIN
5 ps, ECO_SWAP_ROUNDS 30, ECO_SETUP_PASSES 30, and the bank's constraints
with core_clk at 1,020 ps. Round one ran with hold-buffer removal on and no
extra resizer flags, later rounds with ECO_UNBUFFER 0 and
``-skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal``,
as reqresp's rounds do. Each round was followed by the flow's final-report
stages (6_1_fill.sdc, 6_final.sdc, 6_report). The extracted figures below
come from a measuring session outside the project that read each final
database, its SPEF for each corner, then the same SDC.

Inputs:

* Round one (E1a) started from C10's routed bank.
* Round two (E1b) started from E1a's final database.
* A second chain began with the round-one result of the earlier script of
  commit 08911be, the database on which round two had stopped with
  RSZ-0074. Its round two (E1c) and round three (E1d) ran the new script.

3 Results
=========

"Script" is the last report_worst_slack of eco.tcl. "Extracted" is the
measuring session on the round's final database. Setup is read at SS, hold
at FF.

=================================== ========= ========= ========= =========
Round                               E1a       E1b       E1c       E1d
=================================== ========= ========= ========= =========
Input                               C10       E1a       08911be   E1c
Setup at the script's start         -45.1 ps  -4.5 ps   -21.3 ps  -0.4 ps
Cells swapped to SLVT               347       4         10        3
Setup endpoints for the resizer     296       57        120       16
Cells resized (of them VT)          862 (406) 30 (6)    25 (2)    15 (2)
Buffers inserted, setup             15        0         0         0
Hold buffers inserted               3         8         25        0
Nets routed again                   565       61        78        30
Untouched nets given new wires      312       20        9         8
Detailed-routing violations         0         0         0         0
Setup, script                       -6.52 ps  -1.14 ps  -0.43 ps  -0.45 ps
Setup, extracted                    -5.20 ps  -1.09 ps  -0.45 ps  -0.47 ps
Hold, script                        +5.16 ps  +5.00 ps  +5.02 ps  +5.03 ps
Hold, extracted                     +2.10 ps  +4.35 ps  +5.03 ps  +4.92 ps
Guide route, session (s)            36        32        37        27
ECO session (s)                     854       785       756       746
=================================== ========= ========= ========= =========

No round gave EST-0027, RSZ-0074 or a global-route error. Setup read in the
script lay within 1.4 ps of the extraction in every round, against 88.9 ps
with the nets timed without wire. Hold read up to 3.1 ps better in the
script than extracted (E1a, where 565 nets were routed again), so a round
can leave a few hold endpoints between 0 and the 5 ps margin; the next
round repairs them (E1b). The remaining setup miss of E1c and E1d is the
output port scan_out[1] under the shortened clock, which sizing does not
reach.

Detailed routing took about 11 minutes in each round however few nets were
routed again (694 s for 61 nets in E1b), which sets the length of a round.

Two of E1a's and E1d's sessions ran on against a script file that was
edited during the run, after their 6_1_fill.odb had been written; E1a's
then crashed in a second incremental global route, and E1d's stopped on an
unparsed line. Their written databases and the figures above come from the
complete first pass. Later test rounds ran on frozen copies of the scripts.

4 Joined nets
=============

No round removed a hold buffer, so a test (not part of the flow) replaced
the swap stage of round one on C10's bank by the removal of two hold
buffers in series, hold3404 and hold2961. Net _00239_ took the guides of
net3403 and net2960. repair_design and hold repair then ran without
RSZ-0074, hold repair put one buffer back (the removal had broken that
hold path), the 14 changed nets routed with 0 violations, and the final
database's extraction connects _00239_ to its driver and both loads.

5 Bad input
===========

eco.tcl was run on the bank with tests/cases/eco_bad.guides, whose second
line is cut short, and without ECO_GUIDES. It stopped at once in both:

.. code-block:: text

   Error: eco.tcl, 27 ECO: line 2 of .../tests/cases/eco_bad.guides not understood: _07592_ M2 M2 39900 46740 41040
   Error: eco.tcl, 16 ECO: no guide file (ECO_GUIDES, written by eco_guides.tcl)

``make eco-guides-case`` repeats the first on the bank's final database. In
run C11's clone it printed the same error and then "eco.tcl rejected the
damaged guide file" (19 s).

6 Not run
=========

* The top's ECO rounds (flow/Makefile.top) now run eco_guides.tcl too, with
  the top's PRE_GLOBAL_ROUTE_TCL. This was not run on a top in E1; the next
  full build is its first test.
* reqresp's rounds with the new script run in run C11. Its first round
  spent 25 minutes in 25 swap rounds (941 cells to SLVT, setup from
  -105.4 to -50.7 ps) and then over 90 minutes in the resizer on 235
  endpoints, far longer than the bank's rounds here.
* No E1 database was signed off; the clock was shortened for the test.
