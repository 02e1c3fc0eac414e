.. ============================================================================
.. README.rst  Table of runs
.. ============================================================================

=============
Flow runs
=============

Each run that decided something has a record of its own in this folder. The
following table lists them. Slack is setup slack at SS (slow corner, 5% OCV,
32 ps uncertainty) unless a record says otherwise. A dash means that the run
did not reach the stage that gives the figure.

===== ============== =============== ========= ========= ========= ========== ===== ============== =========================
Run   Level          Stage reached   WNS (ps)  TNS (ps)  Hold (ps) Overflow   DRC   Cell area um2  Record
===== ============== =============== ========= ========= ========= ========== ===== ============== =========================
P1    dtlb_bank      detailed place  +3.5      0         +2.4 (FF) \-         \-    2,592          p1_partitions_place.rst
P1    dtlb_reqresp   detailed place  +5.2      0         -0.4 (FF) \-         \-    3,428          p1_partitions_place.rst
T1    dtlb_top       detailed place  +27.8     0         \-        \-         \-    865            t1_top_place.rst
R1    dtlb_bank      global route    +0.2      0         +10.0     0          \-    2,820          r1_partitions_route.rst
R1    dtlb_reqresp   clock tree      -36.2     -180.6    +10.1     no conv.   \-    3,856          r1_partitions_route.rst
R2    dtlb_bank      GDS             -12.4     -49.4     +3.6      0          0     2,820          r2_partitions_route.rst
R2    dtlb_reqresp   global route    -45.8     -400.8    +1.7      0          \-    4,350          r2_partitions_route.rst
R3    dtlb_reqresp   global route    -60.7     -16,978   +1.8      0          \-    4,661          r2_partitions_route.rst
T2    dtlb_top       detailed route  \-        \-        \-        116        15    768            t2_top_route.rst
F1    flat, all      clock tree      -62.4     -1,283    -451.3    \-         \-    \-             f1_flat_estimate.rst
R4    dtlb_reqresp   GDS             -101.3    -43,830   +0.9      0          0     4,661          r4_reqresp_route.rst
T3a   dtlb_top       global route    -211.2    -27,217   -30.1     4,294      \-    899            t3_top_routed_views.rst
T3b   dtlb_top       GDS             -153.0    -40,756   +2.2      4,447      4     865            t3_top_routed_views.rst
F2    flat, all      final           -249.1    -44,001   -8.5      \-         \-    \-             f2_flat_timing.rst
T4a   dtlb_top       global route    -103.8    n/r       -124.0    5,014      \-    n/r            t4_top_corner.rst
T4b   dtlb_top       detailed route  -10.2     n/r       -2.6      0          423   n/r            t4_top_corner.rst
T4c   dtlb_top       detailed route  -3.8      n/r       n/r       0          n/r   n/r            t4_top_corner.rst
R5    dtlb_bank      global route    +18.0     0         +10.0     0          \-    2,821          r5_partitions_margin.rst
T5    dtlb_top       final report    +0.6      0         -17.4     0          0     851            t5_top_keep_out.rst
T6    dtlb_top       final report    -6.2      -19.6     -1.6      0          0     828            t5_top_keep_out.rst
R6    dtlb_bank      GDS, sign-off   +17.9     0         +7.0      0          0     2,818          r6_reqresp_replay_clock.rst
R6    dtlb_reqresp   final report    -49.4     -4,661    +5.9      0          0     4,603          r6_reqresp_replay_clock.rst
T7    dtlb_top       final report    -6.8      -10.3     -2.2      0          0     831            r6_reqresp_replay_clock.rst
T8    dtlb_top       final report    -89.9     -5,352    -5.4      0          0     828            r7_reqresp_eco.rst
R7a   dtlb_reqresp   final report    -23.9     -901      +5.9      \-         0     4,602          r7_reqresp_eco.rst
R7    dtlb_reqresp   final report    -0.1      -0.1      +5.9      \-         0     4,604          r7_reqresp_eco.rst
T9    dtlb_top       final report    -34.9     -4,280    -9.9      0          0     828            r7_reqresp_eco.rst
T9    dtlb_top       ECO, report     -35.9     -3,505    +4.0      \-         0     843            r7_reqresp_eco.rst
F3    flat, all      final           -30.8     -362      -15.6     \-         \-    \-             r7_reqresp_eco.rst
R8a   dtlb_reqresp   ECO route       -16.9     n/r       n/r       \-         2,297 n/r            r8_budgets_top_tree.rst
R8    dtlb_reqresp   final report    +3.9      0         +5.8      \-         0     4,604          r8_budgets_top_tree.rst
T10   dtlb_top       final report    -5.9      -9.0      -29.0     0          0     n/r            r8_budgets_top_tree.rst
C1    dtlb_bank      GDS, sign-off   +17.9     0         +7.0      0          0     2,818          c1_clean_build.rst
C1    dtlb_reqresp   GDS, sign-off   +2.2      0         +5.3      0          0     4,604          c1_clean_build.rst
C1a   dtlb_top       detailed route  -35.6     -3,522    -7.3      0          0     843            c1_clean_build.rst
C1b   dtlb_top       GDS, sign-off   -7.2      -32.7     +6.9      0          0     828            c1_clean_build.rst
F4    flat, all      final           -44.6     -554      +2.1      \-         \-    \-             c1_clean_build.rst
C2a   dtlb_top       GDS, sign-off   +3.5      0         +5.3      0          0     843            c2_top_closure.rst
F5    flat, all      final           -22.3     -297      +2.0      \-         \-    \-             c2_top_closure.rst
C2b   dtlb_top       ECO, report     -10.9     -10.9     +6.2      0          0     849            c2_top_closure.rst
C2c   dtlb_top       ECO, report     +4.8      0         +5.3      \-         0     843            c2_top_closure.rst
C3    dtlb_top       GDS, sign-off   +2.4      0         +5.3      0          0     843            c2_top_closure.rst
F6    flat, all      final           -20.8     -275      +1.8      \-         \-    \-             c2_top_closure.rst
C4    dtlb_top       GDS, sign-off   +21.3     0         +2.1      0          0     824            c2_top_closure.rst
F7    flat, all      final           -44.9     -503      +5.0      \-         \-    \-             c2_top_closure.rst
C5    dtlb_top       GDS, sign-off   +16.1     0         +5.4      0          0     824            c5_release.rst
C6    dtlb_bank      GDS, sign-off   +17.9     0         +7.0      0          0     2,818          c5_release.rst
C6    dtlb_reqresp   GDS, sign-off   +2.2      0         +5.3      0          0     4,604          c5_release.rst
C6    dtlb_top       GDS, sign-off   +16.1     0         +5.4      0          0     824            c5_release.rst
F8    flat, all      final           -46.9     -547      +5.4      \-         \-    \-             c5_release.rst
C7    dtlb_top       ECO, report     +24.8     0         +6.4      0          0     803            c5_release.rst
C8    dtlb_bank      GDS, sign-off   +17.9     0         +7.0      0          0     2,818          c8_request_stage.rst
C8    dtlb_reqresp   global route    +0.1      0         +10.2     791        \-    4,747          c8_request_stage.rst
C9    dtlb_bank      GDS, sign-off   +17.9     0         +7.0      0          0     2,818          c8_request_stage.rst
C9    dtlb_reqresp   ECO round 1     -90.5     -13,304   +5.6      0          0     4,669          c8_request_stage.rst
C10   dtlb_bank      GDS, sign-off   +17.9     0         +7.0      0          0     2,818          c10_pin_order.rst
C10   dtlb_reqresp   GRT repair      -4.8      \-        +10.0     0          \-    4,610          c10_pin_order.rst
C11   dtlb_reqresp   global route    -8.5      -334.8    +10.0     0          \-    4,630          c11_reqresp_route.rst
C11   dtlb_reqresp   final report    -105.4    -31,093   +3.7      \-         0     4,630          c11_reqresp_route.rst
C11   dtlb_reqresp   ECO round 1     +0.2 est  \-        +6.6 est  \-         \-    n/r            c11_reqresp_route.rst
E1a   dtlb_bank      ECO, report     -5.2      -93.3     +2.1      \-         0     n/r            e1_eco_guides.rst
E1b   dtlb_bank      ECO, report     -1.1      -1.1      +4.4      \-         0     n/r            e1_eco_guides.rst
E1c   dtlb_bank      ECO, report     -0.5      -0.4      +5.0      \-         0     n/r            e1_eco_guides.rst
E1d   dtlb_bank      ECO, report     -0.5      -0.5      +4.9      \-         0     n/r            e1_eco_guides.rst
C12   dtlb_bank      GDS, sign-off   +17.9     0         +7.0      0          0     2,818          c12_reqresp_calibrated.rst
C12   dtlb_reqresp   global route    -60.5     -9,906    +8.8      0          \-    4,767          c12_reqresp_calibrated.rst
C12   dtlb_reqresp   final report    -67.2     -2,901    +2.7      \-         0     4,767          c12_reqresp_calibrated.rst
C12a  dtlb_reqresp   ECO round 1     -7.8      -108      +2.2      \-         0     4,769          c12_reqresp_calibrated.rst
C12b  dtlb_reqresp   ECO round 2     -4.9      -27.5     +2.5      \-         0     4,769          c12_reqresp_calibrated.rst
C12c  dtlb_reqresp   ECO round 3     +3.4      0         +2.5      \-         0     4,770          c12_reqresp_calibrated.rst
C13   dtlb_reqresp   global route    -110.0    -81,670   -2.5      0          \-    5,416          c12_reqresp_calibrated.rst
C14   dtlb_reqresp   clock tree      -104.6    -77,627   +10.1     \-         \-    5,533          c12_reqresp_calibrated.rst
C15   dtlb_bank      GDS, sign-off   +17.9     0         +7.0      0          0     2,818          c15_request_entries.rst
C15   dtlb_reqresp   global route    +13.4     0         +13.4     0          \-    4,362          c15_request_entries.rst
C15   dtlb_reqresp   final report    +8.5      0         +3.0 (FF) \-         0     4,362          c15_request_entries.rst
C15   dtlb_reqresp   sign-off        +7.5      0         +3.0      0          0     4,362          c15_request_entries.rst
C15   dtlb_top       final report    +30.8     0         +7.0 (FF) 0          0     906            c15_request_entries.rst
C15b  dtlb_top       final report    +86.7     0         +7.6 (FF) 0          0     903            c15_request_entries.rst
C15b  dtlb_top       GDS, sign-off   +85.9     0         +8.7      0          0     903            c15_request_entries.rst
F9    flat, all      final           -8.3      -103.5    +1.2      \-         \-    \-             c15_request_entries.rst
F10   flat, all      final           +37.7     0         +0.6      \-         \-    \-             c15_request_entries.rst
C16   dtlb_bank      GDS, sign-off   +17.9     0         +7.0      0          0     2,818          c15_request_entries.rst
C16   dtlb_reqresp   final report    +1.1      0         +1.1      \-         0     n/r            c15_request_entries.rst
C16a  dtlb_reqresp   ECO round 1     -27.3     -145.2    +25.3     \-         0     n/r            c15_request_entries.rst
C17a  dtlb_reqresp   final report    +1.1      0         +1.1      \-         0     4,364          c17_eco_convergence.rst
C17a  dtlb_reqresp   ECO round 1     -27.3     -145.2    +25.3     \-         0     n/r            c17_eco_convergence.rst
C17a  dtlb_reqresp   ECO round 1     +5.6      0         +16.5     \-         0     n/r            c17_eco_convergence.rst
C17b  dtlb_reqresp   final report    +3.0      0         +4.0      \-         0     4,376          c17_eco_convergence.rst
C17b  dtlb_reqresp   ECO round 3     +7.2      0         +4.0      \-         0     n/r            c17_eco_convergence.rst
C17b  dtlb_reqresp   sign-off, part  +10.9     0         +5.5      \-         \-    n/r            c17_eco_convergence.rst
C15c  dtlb_top       ECO round 2     +86.7     0         +7.5 (FF) \-         0     n/r            c17_eco_convergence.rst
C18   dtlb_bank      GDS, sign-off   +17.9     0         +7.0      0          0     2,818          c18_release.rst
C18   dtlb_reqresp   ECO round 3     +7.2      0         +4.0      \-         0     4,376          c18_release.rst
C18   dtlb_reqresp   GDS, sign-off   +11.0     0         +5.5      0          0     4,376          c18_release.rst
C18   dtlb_top       final report    -1.6      -1.6      +6.7      \-         0     894            c18_release.rst
C18   dtlb_top       ECO round 2     +38.1     0         +7.1 (FF) \-         0     904            c18_release.rst
C18   dtlb_top       GDS, sign-off   +39.9     0         +7.1      0          0     904            c18_release.rst
F11   flat, all      final           +17.5     0         +5.5      \-         \-    \-             c18_release.rst
===== ============== =============== ========= ========= ========= ========== ===== ============== =========================

Hold is the worst of SS and FF. In P1 and T1 it is read before clock tree
synthesis with ideal clocks, so it is not repaired yet and is given only as
read. The bank of R2 gives slack on the final database with the flow's
extraction, reqresp of R2 and R3 at global routing with its parasitics. The
DRC column gives the detailed router's count after its last pass. R3 is reqresp on the
frozen RTL, whose global route ran without repair; a route with repair was
started after it. T2 routed the top on the placed partitions' views, whose
clock loads make its slack meaningless (timing repair was off); its
overflow is global routing's, all at the inner corner. F1 timed all levels
flat on pre-route databases with estimated parasitics. R4 is reqresp of R3
routed from its unrepaired global route. T3a and T3b are the top on routed
partition views; T3b balances the top's clock groups and repairs hold with
the HB delay cells, and its figures are the flow's final report with the
views. Its overflow is given as total overflowed track units, all at the
inner corner. F2 timed every level flat on the final databases with their
extracted parasitics. T4a to T4c are the top on the views of R2 and R4
with the corner keep-out, and T4b and T4c with the route views of the
partitions. Their slack and hold are read at global routing, and n/r marks
a figure that was not recorded. T4b's detailed route was stopped at 423
violations and T4c's was lost with its machine before it ended. T5 and
T6 are the top on the partitions' clock tree views of run R5, with the
flow's final report on extracted parasitics. R6's bank figures are its
sign-off's. T7 is the top on the bank's final views of R6 and reqresp's
clock tree views of R6. T8 is the top on the final views of both
partitions of R6, before reqresp's ECO. R7a and R7 are the two rounds of
reqresp's timing ECO on its routed database (variants eco1 and eco), each
read in the flow's final report after its changed nets were routed again;
an ECO has no global route of its own. T9 is the top on R7a's views; its
second row is the flow's final report after make top-eco with the final
views of R6 and R7. F3 timed every level flat on the final databases of
R6, R7 and T9 after its ECO. R8a and R8 are third ECO rounds of reqresp
on R7's database, R8a with a 650 ps request budget and R8 with 587 ps. R8a's
slack is its resizer's estimate before routing, and its router was stopped
at 2,297 violations. T10 is the top from T9's placement with the new
local clock tree on R7's views; its hold figure is one scan link at SS
(-12.3 ps at FF). Their databases were lost with the machine that ran them,
before the sign-off of R8 and the ECO of T10 ended.
C1 rebuilt every level with make signoff from an empty build folder. Its
figures are their sign-offs' (reqresp's after its third ECO round and
the top's after its ECO). C1a's
slack and hold are read at global routing, where the stage was judged;
its top registers were clocked 52 ps late by one pad, and it was stopped
in its final report. F4 timed every level flat on C1's final databases.
C2a to C2c are the top alone, with both partitions kept from C1. C2a's
figures are its sign-off's. C2b is the top with the root move of its clock
gates in a second build folder, after three ECO rounds; C2c is C2a's
database after a second ECO round, read in the flow's report. F5 timed
every level flat on C2a's final databases. C3 is make signoff at the
final commit of that session, with the partitions kept from C1 and the top
rebuilt; its figures are the top's sign-off's. F6 timed every level flat on
C3's final databases. C4 is the top with the stronger clock gate, in a
second build folder after both ECO rounds, signed off in a folder of its
own (its slack row gives the flow's report, +21.3 ps at SS). F7 timed every
level flat on C4's final databases.
C5 is C4's top with the partitions' delivered abstracts from detailed
routing on, in a second build folder, signed off in a folder of its own.
C6 is make signoff from an empty build folder at commit 16633d2, the run
of release 1.0; its figures are the sign-offs' of each level. F8 timed
every level flat on C6's final databases. C7 is the top without the
request ports' buffers, in a third build folder on C1's partitions, read
in the flow's report after both ECO rounds; its sign-off failed the
port-buffer rule and was stopped.
C8 and C9 are make signoff from empty build folders at commits 9a090b0
and 1c8ce2b, with the request stage reduced to its S0 registers. C8's
reqresp row gives the tree stage, after which global routing stopped on its
overflow. C9's reqresp row gives the flow's report after the first ECO
round. Its second round stopped with an error, so the top was not built.
C10 is make signoff in a fresh clone at commits 0ebda90 and 9d53415, with
the request pins interleaved and reqresp's request minimum at -10 ps. Its
bank kept C9's stage key and figures. Its reqresp row gives the slack of
the global route's repair, as its table gives it (first misread as
+35.2 ps, 40 ps too good), when the run was
stopped in it, with the hold and cell area of the tree stage.
C11 is reqresp continued from C10's tree database with the bounded
global-route repair and the new ECO script, stage by stage in a copy of
C10's clone; its rows give the flow's report after global routing and
after detailed routing, before the ECO rounds, and the resizer's own
estimate in the first ECO round, which stopped before it wrote a database.
C12 to C14 are reqresp alone, stage by stage in fresh clones, with its wire
estimates calibrated to the extraction (C12, the RTL of C11) and then with
the miss queue's mends (C13, C14); C12's bank row is its sign-off, and its
ECO rows give the flow's report after each round.
C15 is reqresp with the request entries, stage by stage in a fresh clone
at 8 threads, with C12's bank copied in and signed off again; its reqresp
rows give the flow's report after global routing and on the extracted
database, which needed no ECO round, and its sign-off. C15 and C15b are the
top on C15's partitions, before and after the scan-stitching mend, read in
the flow's report after both ECO rounds. F9 and F10 timed every level flat
on their final databases. C16 is make signoff at commits ada0dc7 and
e26f549, stopped in reqresp's first ECO round (C16a); its bank row is its
sign-off, and its reqresp row the flow's report before the ECO rounds.
C17a repeats C16's reqresp stage by stage, then its first ECO round with
the ECO script of C16 (first C17a ECO row) and with the final one (second).
C17b is reqresp with a 20% slew margin, to its third ECO round and four of
sign-off's checks (part). C15c is the top's second ECO round of C15b run
again with the repeated slew repair.
C18 is make signoff from an empty build folder at commit e4477cc, which
stopped in the top's first ECO round on one routing violation, resumed in
the same folder at commit 8cc5ce2 with the bank's and reqresp's stages and
sign-offs kept by their content keys. F11 timed every level flat on C18's
final databases.
E1a to E1d are ECO rounds on the bank at a shortened 1,020 ps clock, a
test of the ECO script's renewed global-route guides, read in a session
that loaded each final database with its extraction and the shortened
SDC; hold is read at FF.

A repair stage on the bank's routed database (setup -10.3 ps and two slew
pins in the flow's timing) was tried in the same session: the detailed
router routed the whole bank again (725, 318, 284 and 0 violations in
2 hours 20 minutes on 4 threads), and the stage stopped on its fill step
before it wrote a database. It was taken out again, and the bank is read
from its R2 database.

The bench and its checks have records of their own: b1_bench_mutants.rst
(run B1), b2_bench_coverage.rst (run B2: mutants 29 of 30 and 16 of 20,
complete line and branch coverage at every level) and
b3_bench_seeds_bridge.rst (run B3: seeds 1 to 5, stricter reset and entry
read checks, the bridge run, mutants 30 of 30 and 19 of 20).
