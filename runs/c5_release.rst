.. ============================================================================
.. c5_release.rst  Runs C5, C6 and F8, and release 1.0
.. ============================================================================

=====================================================
Runs C5, C6 and F8: delivered abstracts and release
=====================================================

1 Run C5: the delivered abstracts from detailed routing on
==========================================================

After run C4 the top's only open sign-off item was its macros check. The
top was laid out on the partitions' route views, which leave out the M5
obstruction of each abstract, so the masters in the final database
differed on M5 from the LEF that each partition delivers:

.. code-block:: text

   OPEN  macros       9 of 11 items passed
   SIGNOFF FAIL dtlb_top (not signed off): 26 passed; failed: clocks, record; open: macros

The route views exist for the global router alone. It treats M6 as a
transition layer and halves its capacity above every M5 obstruction of a
macro, which cut the top's M6 supply from 1.11 to 0.67 million tracks and
overflowed the inner corner in run T3b (t4_top_corner.rst). The detailed
router does not derate M6 this way, and the top's own M5 obstructions
(partition_obstructions.tcl) already keep its wires off M5 over the
partitions except at their pins and supply straps.

The fix keeps the route views up to global routing and hands the detailed
router the delivered abstracts. A new hook, flow/dtlb_top/pre_detail_route.tcl,
reads the OBS section of each partition's LEF and adds to its master the
obstructions that the route view left out, one M5 rectangle a partition. It
stops the stage on any line of the OBS section that it can't read and on a
master whose obstructions then differ from the LEF. It was seen to stop on
a copy of the bank's LEF with a three-number RECT line:

.. code-block:: text

   Error: t2.tcl, 2 pre_detail_route: unparsed line in .../dtlb_bank.lef:      RECT  0.457 1.057 50.49 ;

The masters are stored in the database, so the timing ECO rounds and the
final database carry the delivered abstracts too. The ECO's incremental
global routing sees the halved M6 over the partitions, but it routes only
the nets that the ECO changed.

C5 ran in a second build folder on the partitions of C1, from C4's global
route on, through both ECO rounds on four threads:

.. code-block:: text

   pre_detail_route: dtlb_bank takes 1 obstructions of its delivered abstract
   pre_detail_route: dtlb_reqresp takes 1 obstructions of its delivered abstract
   [INFO DRT-0199]   Number of violations = 0.
   ECO: 140 nets to route again
   ECO: 0 detailed routing violations
   ECO: 13 untouched nets have new wires
   FIGURE final  slow  setup_wns     21.1 ps  setup_tns        0.0 ps  hold_wns    21.6 ps
   FIGURE final  fast  setup_wns    185.9 ps  setup_tns        0.0 ps  hold_wns     2.3 ps
   FIGURE final  cells 5739  cell_area 823.7 um2  hold_buffers 415 (5.13% of cell area)

The following table compares C5 with C4, which differs from it only in the
masters that the detailed router saw.

============================== ============ ============
Figure                         C4           C5
============================== ============ ============
Detailed route, 4 threads      9 min 14 s   9 min 6 s
Wire length after routing      205,526 um   205,550 um
Vias after routing             78,537       78,768
Setup at SS after both ECOs    +21.3 ps     +21.1 ps
Hold at FF after both ECOs     +2.1 ps      +2.3 ps
Hold buffers                   5.13%        5.13%
Macros check                   open         pass
============================== ============ ============

The top's sign-off of C5's database, in a folder of its own and not
recorded, under the pending list without the macros row:

.. code-block:: text

   PASS  macros       11 of 11 items passed, 353 s
   PASS  slack        30 of 30 items passed, 502 s
   PASS  clocks       16 of 16 items passed, 716 s
   PASS  drc          3 of 3 items passed, 3393 s
   FAIL  record       17 of 18 items passed, 0 s
         fail cell_area_um2: 823.74, recorded as 843.25 (within 16.9)
   SIGNOFF FAIL dtlb_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

Only the record check fails, because this run was not recorded and its
cell area (823.7 um2) differs by more than 2% from C3's in
runs/signoff.csv. The lock check was not applicable in that folder. The project's clock-tree check on C5 gives tap spread
11.8 ps, insertion 438.6 ps and skew 62.3 ps, and flat timing gives setup
-46.9 ps on the req\_ ports into reqresp, as in F7 within 2 ps. The change
went into the flow at commit 16633d2, which also dropped the macros row
from signoff/pending, and ``make signoff`` was started at that commit
(section 2).

2 Run C6: make signoff on an empty build folder
===============================================

``make signoff`` was started at commit 16633d2 in a fresh clone of the
repository with an empty build folder, on 15 cores (bank six threads,
reqresp eight, top four). A first start at the commit before, d42cdc4,
was stopped after 37 minutes, when C5 had shown that the top's macros item
closes, so that the release run would carry the fix. Since d42cdc4 each
partition's sign-off starts as soon as its own flow ends, and the
project's checks run beside the top's sign-off (scripts/signoff.sh).

The following table gives the time of each stage.

=========================== ========= =======================================================
Stage                       Minutes   Note
=========================== ========= =======================================================
Bank, synthesis to views    18        00:56 to 01:14, six threads
Bank sign-off               11        beside reqresp's flow
reqresp, to the tree        15        eight threads
reqresp, routing            77        global route with its repair, detailed route
reqresp, final report       4
reqresp, ECO rounds 1 to 3  84        28, 28 and 24 minutes
reqresp, views              1
Top, synthesis to views     35        03:52 to 04:28, four threads; routing 12 minutes
reqresp sign-off            50        beside the top's flow; constraint audit 50 minutes
Top sign-off                34        DRC 34 minutes
Project checks              16        beside the top's sign-off
Whole run                   260       00:56 to 05:16
=========================== ========= =======================================================

The partitions repeat C1 exactly, stage for stage, because their inputs
are those of C1 (the same stage keys) and each flow runs at its pinned
thread count. reqresp's third ECO round ends as in C1:

.. code-block:: text

   FIGURE final  slow  setup_wns      3.9 ps  setup_tns        0.0 ps  hold_wns    19.7 ps
   FIGURE final  fast  setup_wns     79.4 ps  setup_tns        0.0 ps  hold_wns     5.8 ps
   FIGURE final  cells 31700  cell_area 4604.2 um2  hold_buffers 2206 (3.49% of cell area)

Both partitions' sign-offs give SIGNOFF PASS with the figures of C1, so
runs/signoff.csv did not change for them:

.. code-block:: text

   figures: ... cell_area_um2=2818.1 ... power_mw=9.8781 period_ns=1.067 setup_slack_ns=0.017857 hold_slack_ns=0.006975
   SIGNOFF PASS dtlb_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  sdc          20 of 20 items passed, 2984 s
   figures: ... cell_area_um2=4604.2 ... power_mw=11.452 period_ns=1.067 setup_slack_ns=0.002185 hold_slack_ns=0.005265
   SIGNOFF PASS dtlb_reqresp: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The top repeats C5 figure for figure, from the hook's two added
obstructions to the second ECO round:

.. code-block:: text

   pre_detail_route: dtlb_bank takes 1 obstructions of its delivered abstract
   pre_detail_route: dtlb_reqresp takes 1 obstructions of its delivered abstract
   FIGURE final  slow  setup_wns     25.9 ps  setup_tns        0.0 ps  hold_wns    16.4 ps
   FIGURE final  fast  setup_wns    186.2 ps  setup_tns        0.0 ps  hold_wns    -4.0 ps
   ECO: 140 nets to route again
   ECO: 0 detailed routing violations
   FIGURE final  slow  setup_wns     21.1 ps  setup_tns        0.0 ps  hold_wns    21.6 ps
   FIGURE final  fast  setup_wns    185.9 ps  setup_tns        0.0 ps  hold_wns     2.3 ps
   FIGURE final  cells 5739  cell_area 823.7 um2  hold_buffers 415 (5.13% of cell area)

The top's sign-off gives SIGNOFF PASS, the top's first, with the
delivered abstracts in its final database:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 100 s
   PASS  clocks       16 of 16 items passed, 206 s
   PASS  macros       11 of 11 items passed, 223 s
   PASS  drc          3 of 3 items passed, 2052 s
   PASS  levels       2 of 2 items passed, 0 s
   slack pass setup/func/SS 0.016056 ns (at least 0), miss_ready to u_l2_interface.miss_asid[1]$_DFFE_PP_/D
   slack pass hold/func/FF 0.005447 ns (at least 0), u_maintenance.response_ppn[17]$_DFF_P_/QN to u_maintenance.response_vpn[5]$_DFF_P_/SI
   clocks pass port_skew/func/SS/core_clk 0.018893 ns (at most 0.05335); 0 of 291 port registers over
   clocks pass slew/func/TT 22.88 ps (at most 60), u_maintenance.response_ppn[3]$_DFF_P_/CLK; 0 of 989 pins over
   ir pass drop/VDD 2.1581 % (at most 2.5), 15.1 mV at u_bank3 (204.907, 53.6)
   ir pass drop/VSS 2.308 % (at most 2.5), 16.2 mV at u_bank3 (204.715, 53.588)
   power pass total 52.28 mW on the run test=workload, mode func, corner TT
   SIGNOFF PASS dtlb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The control draw of the top's mutants leaves one survivor, as in B3: the
bridge's core_command_done held at 1 in the logic of its acknowledge tag.

``make signoff`` ends on the project's flat timing check, the one check
that fails (run F8):

.. code-block:: text

   flat-timing          FAILED in 269 s
   flow_bank            passed in 1093 s
   flow_reqresp         passed in 10570 s
   flow_top             passed in 2127 s
   signoff_top          passed in 2058 s
   dtlb_bank: SIGNOFF PASS
   dtlb_reqresp: SIGNOFF PASS
   dtlb_top: SIGNOFF PASS
   signoff: 14 passed, 1 failed

The other project checks pass: the cell shares (top SLVT 7.06%, hold
buffers 5.13%), scan shift through every chain, the four-state simulation,
and the clock tree:

.. code-block:: text

   PASS tap_spread                         11.8 ps (at most 15), arrivals 133.8 to 145.6 ps at the partition pins
   PASS insertion                          438.6 ps late at u_reqresp/s3_vpn[24]$_DFF_P_/CLK (at most 595)
   PASS skew                               62.3 ps over 15951 register clock pins of every level (at most 100)

Flat timing on C6's final databases (F8) gives the figures of C5 exactly:

.. code-block:: text

   FAIL setup func_slow                    WNS -46.9 ps, TNS -546.8 ps
   PASS hold func_fast                     WNS 5.4 ps, TNS 0.0 ps
   PASS hold shift_fast                    WNS 5.9 ps, TNS 0.0 ps
   FAIL budget u_reqresp req_ in           max 644.4 <= 587, min 19.1 >= -30 ps, 372 of 444 pins timed
   FAIL budget u_reqresp refill_ in        max 81.9 <= 500, min 29.9 >= 30 ps, 63 of 63 pins timed
   FAIL budget u_bank3 scan_ in            max 638.1 <= 600, min 41.5 >= 0 ps, 2 of 3 pins timed

The following table compares the top of C6 with that of C3, the last run
of record.

============================== ============ ============
Figure (top's sign-off)        C3           C6
============================== ============ ============
Setup at SS                    +2.4 ps      +16.1 ps
Hold at FF                     +5.3 ps      +5.4 ps
Port skew, worst register      67.2 ps      18.9 ps
Clock slew at TT               23.9 ps      22.9 ps
Cell area                      843.2 um2    823.7 um2
Hold buffers                   7.06%        5.13%
Power with the partitions      52.3 mW      52.3 mW
Skew across the hierarchy      104.7 ps     62.3 ps
Flat setup at SS               -20.8 ps     -46.9 ps
Verdict                        OPEN         PASS
============================== ============ ============

.. image:: pictures/dtlb_top_route_c6.png

3 Run C7: request ports without their port buffer
==================================================

Flat timing was the last open item. On F8's worst path the input delay of
req_vmid[11] counts from a register in bank 0, clocked at 416.0 ps with the
late derate, while reqresp's capturing register is clocked at 352.9 ps with
the early one. The path then spends 56.4 ps in the top's port buffer and
its wire before reqresp's pin, and reqresp's own hold buffer and input
buffer add 112.5 ps:

.. code-block:: text

               587.0 1003.0 ^ input external delay
   0.7   11.6    1.3 1004.4 ^ req_vmid[11] (in)
  11.7   78.9   45.2 1049.5 ^ input560/Y (BUFx2_ASAP7_75t_L)
         84.0   11.2 1060.7 ^ u_reqresp/hold9160/A (BUFx2_ASAP7_75t_L)
   7.5   53.2   51.2 1111.9 ^ u_reqresp/hold9160/Y (BUFx2_ASAP7_75t_L)
  14.1   93.6   61.3 1177.8 ^ u_reqresp/input394/Y (BUFx2_ASAP7_75t_L)
                      -46.9   slack (VIOLATED)

The budgets give the whole 587 ps before reqresp's pin to the core, so the
top's port path has no share of its own. The fourth attempt took the port
buffer out: a hook after global placement removed the 444 buffers between
a req\_ input and reqresp's pin, leaving reqresp's own input buffers as the
first cells. C7 rebuilt the top in a third build folder on C1's partitions
through both ECO rounds. Flat timing on its databases:

.. code-block:: text

   post_global_place: 444 request port buffers removed
   FIGURE final  slow  setup_wns     24.8 ps  setup_tns        0.0 ps  hold_wns     7.2 ps
   FIGURE final  fast  setup_wns    177.4 ps  setup_tns        0.0 ps  hold_wns     6.4 ps
   FIGURE final  cells 5466  cell_area 802.9 um2  hold_buffers 587 (6.78% of cell area)
   FAIL setup func_slow                    WNS -12.4 ps, TNS -111.3 ps
   PASS hold func_fast                     WNS 2.5 ps, TNS 0.0 ps
   FAIL budget u_reqresp req_ in           max 612.8 <= 587, min -2.1 >= -30 ps, 372 of 444 pins timed
   FAIL budget u_bank1 entry_ out          max 257.9 <= 885, min -5.2 >= 0 ps, 118 of 118 pins timed

Flat setup came to -12.4 ps, all of it inside reqresp now, but the top's
sign-off rejects a port that meets logic without a buffer:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 202 s
         fail port_buffers: 444 ports meet logic with no buffer or pad between: req_asid[0], ...

That rule stands, so the change was not taken into the flow, and C7's
sign-off was stopped after its electrical check. The remaining path lies
in reqresp: its request budget must take in the top's port buffer and wire
(about 56 ps at SS), which asks reqresp to close its req\_ paths about
60 ps earlier. Run R8a showed that a 650 ps budget leaves reqresp about
17 ps short on its same-page compare, so this is a change of reqresp's
request stage rather than of its constraints alone, and it is left for a
later run.

4 Hand-off
==========

``make handoff HANDOFF_RUN=C6`` wrote every level's views from C6's final
databases in 2 minutes 22 seconds, and ``make handoff-check`` timed the
delivered netlists, SPEF and SDC flat against the flow's own files in
9 minutes:

.. code-block:: text

   PASS setup func_slow      reference     -46.9 ps, candidate     -46.9 ps, difference +0.0 ps (at most 1.0 ps)
   PASS hold func_fast       reference       5.4 ps, candidate       5.4 ps, difference +0.0 ps (at most 1.0 ps)
   PASS setup shift_fast     reference    5666.8 ps, candidate    5666.8 ps, difference +0.0 ps (at most 1.0 ps)
   PASS hold shift_fast      reference       5.9 ps, candidate       5.9 ps, difference +0.0 ps (at most 1.0 ps)
   compare_flat: 0 failed

The manifest names C6 for every level and commit 16633d2.

5 Release runs
==============

``signoff run --release`` was run on each level's final database of C6,
each in a folder of its own, after the level's recorded sign-off had
written runs/signoff.csv (the top's five minutes into its recorded run,
whose record check it reads at its end). The bank's recorded sign-off
reports the lock check as not applicable, because the lock that it
compares against could not be found from the clone at that time. Every
later run, the bank's release run among them, checked it.

Every level gives SIGNOFF PASS under the release bars:

.. code-block:: text

   SIGNOFF PASS dtlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dtlb_reqresp: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dtlb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 is made from these runs. Its README names commit 16633d2, the
commit that C6 built, and the verdict at every level. The design as a
whole is not signed off, because the project's flat timing check fails
(F8), and the README says so.
