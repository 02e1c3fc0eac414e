.. ============================================================================
.. integration.rst  Placement, timing, clock, power and test of dtlb_top
.. ============================================================================

================================
Timbales-DTLB integration notes
================================

1 Design
========

Timbales-DTLB is delivered as one hard block, dtlb_top, on an L-shaped die
whose missing north-east quarter holds the neighbouring L1D tag array. The
block contains four copies of the bank partition dtlb_bank, one
request/response partition dtlb_reqresp and the top's own logic (AHB-Lite
slave, clock domain bridge, maintenance and L2 TLB interface). It runs on
core_clk at 1,067 ps and fabric_clk at 4,000 ps, is fed from a bump array
over the whole L, and has twelve scan chains. Ports and protocols are
specified in the interface specification (doc/interface.rst), and sizes and
budgets are derived in the design specification (doc/spec.rst).

Coordinates are in um from the lower-left corner of the bounding box, with
the block in R0. Every figure names the run that made it (runs/README.rst).
The hand-off views were written by ``make handoff`` from the final
databases of run C18, which built dtlb_bank, dtlb_reqresp and dtlb_top, and
whose reqresp database is the final database of reqresp's timing ECO. Flat
timing and the clock-tree measurements of run F11 were made on the same
databases. dtlb_bank, dtlb_reqresp and dtlb_top give SIGNOFF PASS, and flat
timing passes every check, the partition port budgets included. One
project check of the RTL remains open (section 9).

2 Outline and placement
=======================

2.1 Die outline
---------------

The die is an L in a 233.28 by 233.28 um bounding box, derived from the
partition sizes by flow/dtlb_top/outline.tcl as set out in section 11.2 of
the design specification. The following table gives its vertices, counter-clockwise
from the origin.

======== ========== ==========
Vertex   x (um)     y (um)
======== ========== ==========
1        0.000      0.000
2        233.280    0.000
3        233.280    116.640
4        116.640    116.640
5        116.640    233.280
6        0.000      233.280
======== ========== ==========

The notch is the square from (116.640, 116.640) to (233.280, 233.280). Its
two inner edges are called the notch's west edge (x = 116.640) and the
notch's south edge (y = 116.640), and they meet at the inner corner. The
core is the same L inset by 1.080 um, and its rows stop at the notch. In
the final database of C18 the notch holds no cell and no wire, and it is
obstructed on M1 to M9 and Pad.

2.2 Partitions
--------------

Every partition is placed and locked by flow/dtlb_top/partitions.tcl at the
origin that outline.tcl computes. The following table gives their boxes in
the final database of C18 and the x of each core_clk pin, which lies on the
edge that faces the spine.

=========== ============ ====== ===================== ===================== ============
Instance    Master       Orient Lower left (um)       Upper right (um)      core_clk x
=========== ============ ====== ===================== ===================== ============
u_bank0     dtlb_bank    MX     (4.320, 116.640)      (55.832, 219.644)     27.117
u_bank1     dtlb_bank    MX     (60.480, 116.640)     (111.992, 219.644)    83.277
u_bank2     dtlb_bank    R0     (120.960, 2.160)      (172.472, 105.164)    143.757
u_bank3     dtlb_bank    R0     (177.120, 2.160)      (228.632, 105.164)    199.917
u_reqresp   dtlb_reqresp R0     (25.056, 17.280)      (111.968, 104.192)    68.517
=========== ============ ====== ===================== ===================== ============

Banks 0 and 1 hang above the spine mirrored and banks 2 and 3 stand below
it, so the pins of every bank face the spine. The spine runs the full width
from y = 105.164 to 116.640 um (11.476 um). The other channels are 4.648 um
between the banks of a pair and 8.992 um between reqresp and bank 2. The
top's own cells stand along the south edge, west of reqresp, in the spine
and in the channel between reqresp and bank 2, and the resp\_ port buffers
of ports 0 to 3 stand between bank 1 and the notch's west edge. Two
repeaters of the top stand in the channel between banks 2 and 3.

2.3 Pins
--------

flow/dtlb_top/pins.tcl places every signal port with place_pin, because
the stock pin placer does not handle the rectilinear die. Ports that reach
a partition pin are ordered along the edge like those pins, so their wires
do not cross, and ports that reach none follow them in bit order. The
following table gives the pins of C18 by edge. From and to are pin
centres along the edge.

============ ============= =========================================== ====================== ===== =====
Edge         Edge at       Ports                                       From, to (um)          Layer Count
============ ============= =========================================== ====================== ===== =====
West         x = 0         req\_, all six ports                        y 18.444, 104.172      M4    272
West         x = 0         req\_, all six ports                        y 18.704, 104.080      M6    178
Notch west   x = 116.640   resp\_ of ports 0 to 3                      y 120.684, 156.588     M4    196
Notch south  y = 116.640   resp\_ of ports 4 and 5                     x 120.684, 156.588     M5    98
South        y = 0         ahb\_                                       x 27.084, 51.756       M5    82
South        y = 0         refill\_                                    x 52.044, 85.260       M5    110
South        y = 0         miss\_                                      x 85.548, 104.076      M5    62
South        y = 0         fabric_clk, fabric_rst_n, core_rst_n,       x 104.364, 105.324     M5    4
                           scan_en, in this order
South        y = 0         scan_in[0] to scan_in[11]                   x 105.612, 108.972     M5    12
South        y = 0         scan_out[0] to scan_out[11]                 x 109.260, 112.620     M5    12
South        y = 0         core_clk                                    x 116.604              M5    1
============ ============= =========================================== ====================== ===== =====

The north and east edges of the L carry no pins. The request ports lie
beside reqresp's west edge, and the result ports within 40 um of the inner
corner, with the first 4 um of each notch edge left free. core_clk sits
alone at the middle of the south edge, at the foot of the channel that
takes the clock trunk up to the spine.

The west edge carries 444 request inputs and the six req_ready outputs.
The page offset VA[11:0] of each port (req_va[48p+11:48p], 72 inputs) ends
at the top's ports with no port buffer and no partition pin, and the other
372 request inputs reach reqresp through port buffers. The request ports
are ordered by bit from south to north: bit b of each field for ports 0 to
5 side by side, then bit b + 1, the fields in the order req_valid,
req_ready, req_user, req_vmid, req_asid and req_vpn (bits 12 and up of
req_va). The 72 page-offset inputs follow at the north end in bit order.

Pins use every second routing track and reach 0.192 um in from the edge.
The following table gives their shapes.

===== ================ =============== ===========
Layer Direction        Pin (um)        Slot pitch
===== ================ =============== ===========
M4    horizontal       0.192 by 0.024  0.096 um
M5    vertical         0.024 by 0.192  0.096 um
M6    horizontal       0.192 by 0.032  0.128 um
===== ================ =============== ===========

The partitions route on M2 to M5. The top routes signals on M2 to M7 and
the core_clk H-tree on M6 and M7, and carries its power mesh on M8 and M9.

3 Views
=======

3.1 Corners
-----------

Timing is closed at SS and checked for hold at FF, with 5% OCV derates on
cells and nets, 10% on the SRAM (whose kit view is typical only), and 32 ps
setup and 8 ps hold uncertainty. The following table gives the corners of
the kit's Liberty files.

====== ============ ========= ============= =========================================
Corner View suffix  Supply    Temperature   Used for
====== ============ ========= ============= =========================================
SS     \_slow       0.63 V    100 C         Setup, port budgets, clock latency targets
TT     \_typ        0.70 V    25 C          Power and clock slew in sign-off
FF     \_fast       0.77 V    0 C           Hold
====== ============ ========= ============= =========================================

3.2 Partition views
-------------------

Each partition is handed to the top as an abstract LEF and one Liberty
timing model per corner. flow/scripts/write_views.tcl writes them from the
partition's final database with the flow's extracted SPEF, one corner per
session, so that a fast view never takes the slow clock-to-output. The
clock is propagated through the partition's own tree, so every arc
includes its insertion, and the SDC is read without set_driving_cell and
with a source latency of 0. The abstract blocks M1 to M5 over the
partition. The following table gives the partition abstracts of C18, as
``make handoff`` delivers them.

============ ================ ================================================= ==============================
Master       Size (um)        Signal pins                                       Power pins
============ ================ ================================================= ==============================
dtlb_bank    51.512 x 103.004 North edge (the spine edge in R0) on M3 and M5    11 VDD and 11 VSS straps on M5
dtlb_reqresp 86.912 x 86.912  req\_ on the west and resp\_ on the east edge on  16 VDD and 16 VSS straps on M5
                              M2 and M4, lookup\_, result\_ and core_clk on the
                              north edge on M3 and M5, the top's buses, reset
                              and scan on the south edge on M5
============ ================ ================================================= ==============================

The views are built by make targets and are not kept in the repository.
``make handoff`` builds the views of every level for integration from the
final databases in build/flow. ``make bank-views``, ``make reqresp-views``
and ``make top-handoff-views`` write one level's flow views next to its
results (LEF and the slow, typical and fast Liberty). When reqresp's
post-route timing ECO runs (``make reqresp-eco``, variant eco), the views
are written from the ECO's final database (``make reqresp-eco-views``). In
C18 reqresp ran its three ECO rounds, and its delivered views come from
the final database of the last round (eco variant). Both partitions
repair setup with a margin (bank 20 ps, reqresp 40 ps), and reqresp pads
request hold itself (section 4.2).

In C18 the top was placed, routed and signed off on the final views of
the partitions of the same run. Placement and global routing read the views
without their M5 obstruction (section 7.4 of the design specification
gives the reason), and from detailed routing on the top carries the
abstracts as delivered, so its final database names the same LEF as ``make
handoff`` delivers.

reqresp's request address port is req_vpn[215:0], which carries VA[47:12]
of each port, 36 bits a port (port p at req_vpn[36p+35:36p]). reqresp
therefore has 372 request inputs (req_valid, req_vpn, req_asid, req_vmid
and req_user).

3.3 Top views
-------------

The top's abstract and Liberty views are written the same way, each corner
with the partitions' views of that corner. The following table lists the
files of the top that ``make handoff`` delivers.

================== ============================================================
File               Contents
================== ============================================================
dtlb_top.lef       Abstract, 233.28 x 233.28 um, VDD and VSS up to the M9 straps
dtlb_top_slow.lib  Timing model at SS (also \_fast at FF)
dtlb_top.v         Netlist of the top's own logic and the partition instances
dtlb_top_slow.spef Extracted parasitics of the top (also \_fast)
dtlb_top_func.sdc  Constraints of functional mode (also \_shift)
dtlb_top.gds       Layout with the delivered partition GDS merged in
================== ============================================================

The abstract LEF obstructs the L on every layer it uses and leaves the
notch free, because flow/scripts/write_views.tcl cuts each obstruction to
the die polygon. Its SIZE is still the bounding box, so a placer that reads
only the SIZE must be given the notch as free space. The kit has no
layout of the SRAM macro fakeram_32x46, so its eight instances are carried
in the GDS as the macro's LEF abstract (outline and pins, no devices), and
the macro's layout must be supplied by the chip. The core_clk
clock-tree-path attributes of the top's slow Liberty view are 144.3 to
153.6 ps (max_clock_tree_path) and 335.5 to 361.0 ps (min_clock_tree_path)
in run C18. The first lie near the partition pin arrivals and the second
below the mean register arrival of 366.1 ps, so chip clock balancing should
use the register arrivals of section 5.2.

``make handoff-check`` times the delivered netlists, SPEF and SDC flat. For
the hand-off of C18 its worst setup and hold slacks equal those of flat
timing on the flow's own files in every mode and corner.

4 Timing budgets
================

4.1 Top ports
-------------

The top's port budgets are the specification's, locked in
signoff/dtlb_top.limits.toml and applied by constraints/dtlb_top.sdc. Every
delay counts from the mean arrival of its clock at the block's own
registers (at_mean_arrival). For core_clk this is 366.1 ps after the pin
at SS and 243.7 ps at FF, and for fabric_clk 169.1 ps and 102.1 ps (run
C18). The chip's clock tree must treat each clock pin as a sink with that
insertion. The following table gives the budgets of functional mode.

================================ ========== ======== ======== =================================
Ports                            Clock      Max (ps) Min (ps) Drive and load
================================ ========== ======== ======== =================================
req\_ in, req_ready out          core_clk   587      0        BUFx4 on inputs, 10 fF on outputs
resp\_ out                       core_clk   373      0        5 fF
miss\_ out, miss_ready in        core_clk   533      0        BUFx4, 10 fF
refill\_ in, refill_ready out    core_clk   480      0        BUFx4, 10 fF
ahb\_ both ways                  fabric_clk 2,000    0        BUFx4, 10 fF
core_rst_n in                    core_clk   500      0        BUFx4
fabric_rst_n in                  fabric_clk 500      0        BUFx4
scan_en and the other scan ports core_clk   500      0        BUFx4, 10 fF
scan_in[1], scan_out[1]          fabric_clk 500      0        BUFx4, 10 fF
================================ ========== ======== ======== =================================

The 72 page-offset inputs of req_va (section 2.3) are unloaded at the
top's ports, so they have no load and no timing, but integration must still
drive them.

In functional mode scan_en is held at 0 by case analysis. In shift mode
(constraints/dtlb_top_shift.sdc) both clocks run at 10,000 ps, scan_en is
held at 1, and every port has a maximum of 4,000 ps and a minimum of 0 ps.
The crossings between core_clk and fabric_clk are bounded to one core
period (1,067 ps in func, 10,000 ps in shift) with clock latency ignored,
and are not checked for hold.

4.2 Partition budgets
---------------------

The split of each boundary path between sender, transport and receiver is
derived in section 10.2 of the design specification. Each partition's SDC counts
from the mean arrival at its own registers. Bank max delays are taken at
bank 3 and min delays at the nearest bank. The following table gives the
functional budgets of constraints/dtlb_bank.sdc and dtlb_reqresp.sdc.

============ ================================================= ==== ======== ======== ==========================
Level        Ports                                             Dir  Max (ps) Min (ps) Note
============ ================================================= ==== ======== ======== ==========================
dtlb_bank    lookup\_                                          in   600      30       From reqresp
dtlb_bank    maint\_                                           in   600      30       Held by the top
dtlb_bank    core_rst_n, scan_en                               in   600      30
dtlb_bank    scan_in                                           in   700      0        From the top's chains
dtlb_bank    result\_                                          out  885      0        To reqresp's crossbar
dtlb_bank    entry\_                                           out  885      0        To the top
dtlb_bank    scan_out                                          out  885      0
dtlb_reqresp req_valid, req_vpn, req_asid, req_vmid, req_user  in   650      -10      Hold padded at S0
dtlb_reqresp req_ready                                         out  587      0
dtlb_reqresp resp\_                                            out  500      0
dtlb_reqresp lookup\_                                          out  835      0        To bank 3
dtlb_reqresp result\_                                          in   450      30       Not registered
dtlb_reqresp miss\_ (not miss_credit), reserve_ack,             out  500      0
             reserve_dropped
dtlb_reqresp miss_credit                                       in   500      30
dtlb_reqresp refill\_                                           in   500      20       From the top's local tree
dtlb_reqresp reserve_valid, reserve_op, reserve_bank           in   650      30       From the top's registers
dtlb_reqresp core_rst_n, scan_en                               in   500      30
dtlb_reqresp scan_in                                           in   650      30       From the top's chains
dtlb_reqresp scan_out                                          out  500      0
============ ================================================= ==== ======== ======== ==========================

reqresp's req\_ minimum takes in the top's capture clock through the
H-tree, so that hold is padded at reqresp's request entries and the top keeps
plain wires on those ports. The maxima of reqresp's req\_ and resp\_
ports, reserve\_ inputs and scan_in take in the top's own path to or from
the pin: its port buffers and wires, and the top's registers where they
launch. Flat timing measures them against these budgets (section 4.3).

The req\_ maximum of 650 ps is the top's 587 ps plus the top's port buffer
and wire in front of the pin (design specification, section 10.2). F11
gives no figure for the top's port path on its own, because flat timing
reports only the arrival at reqresp's pin (section 4.3). reqresp writes each
accepted request from the req\_ pins straight into one of its port's two
request entries, so the path from a req\_ pin to an entry is an input
buffer, the entry's write multiplexer and hold padding.

In the shift SDCs (dtlb_bank_shift.sdc and dtlb_reqresp_shift.sdc) core_clk
runs at 10,000 ps. scan_en, scan_in and scan_out, and reqresp's req\_ and
resp\_ ports, have a maximum of 4,500 ps (the top's 4,000 ps and 500 ps
for its route), and the other ports between the levels 5,234 ps. The
minima are the functional ones, except that the banks' scan_en has 0 ps
and reqresp's result\_ 10 ps, so reqresp's req\_ minimum is -10 ps in both
modes.

4.3 Checks
----------

Each level's sign-off (``signoff run signoff/<level>.toml``) times that
level alone against its own SDC in both modes at SS, TT and FF, with the
top reading the partitions through their views. Flat timing
(``make flat-timing``, scripts/flat_timing.tcl) reads every level's final
netlist and SPEF together in four sessions (func and shift, SS and FF),
and compares the flat arrival at each partition pin with the budget in that
partition's SDC. ``make clock-tree`` measures the H-tree and the skew
across the hierarchy. The following table gives the results.

================================== ============================================================ =========
Check                              Result                                                       Run
================================== ============================================================ =========
Bank sign-off, setup and hold      Setup +17.9 ps at SS (output scan_out[1]), hold +7.0 ps at   C18
                                   FF, SIGNOFF PASS
reqresp sign-off, setup and hold   Setup +11.0 ps at SS (output lookup_vmid[19]), hold +5.5 ps  C18
                                   at FF, SIGNOFF PASS
Top sign-off on the views          Setup +39.9 ps at SS (from the input miss_ready to           C18
                                   u_l2_interface.miss_asid[2]), hold +7.1 ps at FF, SIGNOFF
                                   PASS
Top, flow's report after its ECO   Setup +38.1 ps at SS, hold +7.1 ps at FF                     C18
Flat, func SS                      Setup +17.5 ps, TNS 0 (from the input miss_ready to          F11
                                   u_l2_interface.miss_asid[2]), hold +8.2 ps
Flat, func FF                      Setup +229.5 ps, hold +5.5 ps (within reqresp, from          F11
                                   u_replay_buffer.req_ready[2] to
                                   u_miss_queue.g_entry[0].entry[40])
Flat, shift SS and FF              Setup passes, hold +30.1 ps at SS and +7.3 ps at FF          F11
req\_ into reqresp                 At most 629.7 ps at SS against 650 ps                        F11
req_ready out of reqresp           At most 585.8 ps at SS against 587 ps                        F11
resp\_ out of reqresp              At most 455.2 ps at SS against 500 ps                        F11
reserve\_ into reqresp             At most 322.7 ps at SS against 650 ps                        F11
miss\_ out of reqresp, minimum     31.9 ps at SS and 14.3 ps at FF against 0 ps                 F11
Scan inputs of the partitions      Up to 624.1 ps against 700 ps (banks), 616.0 ps against      F11
                                   650 ps (reqresp)
Partition port budgets             All met, 41 port groups in each of the four sessions         F11
================================== ============================================================ =========

5 Clocks
========

5.1 core_clk H-tree
-------------------

core_clk runs from its pin on the south edge through a foot buffer and a
109.5 um trunk (C18) up the channel between reqresp and bank 2 to six
branch heads in the spine. Five heads each drive one branch through a mid buffer to a tap
2.5 um into the spine beside a partition's core_clk pin, and the sixth feeds
the top's own registers. Every branch is about 90 um long from head to tap,
and short branches reach that length by a detour through their mid buffer.
The tree buffers are BUFx12f and the wires are on M6 and M7 at minimum
width. The nets that stay clear of the inner corner have double spacing. The
following table gives the buffer centres of C18.

================== ==================== ====================== ======================
Branch             Head (um)            Mid (um)               Tap (um)
================== ==================== ====================== ======================
u_bank0            (110.54, 110.84)     (67.01, 108.95)        (27.11, 114.35)
u_bank1            (111.51, 110.84)     (55.03, 110.03)        (83.27, 114.35)
u_bank2            (112.48, 110.84)     (119.02, 80.06)        (143.75, 107.60)
u_bank3            (113.45, 110.84)     (158.00, 111.11)       (199.91, 107.60)
u_reqresp          (114.43, 110.84)     (48.98, 111.11)        (68.53, 106.52)
Top registers      (115.40, 110.84)     \-                     \-
================== ==================== ====================== ======================

The six heads abut in their row from x 110.05 um, with a well tap
(htree_head_tap) at the east end. The foot buffer htree_foot stands at
(116.59, 2.57). The top's registers hang on a local tree below their head,
balanced between its clock gate groups by 35 BUFx2 at the group roots and
not padded further (no BUFx4).

5.2 Arrival and latency
-----------------------

Each partition builds its own tree below its core_clk pin, padded ahead of
its root by flow/scripts/post_cts.tcl until the mean register latency
reaches 250 ps at SS on placement parasitics. After routing it is 245.4 ps
in the bank and 247.8 ps in reqresp at SS (run C18). The following table
gives, for each partition, the arrival at its tap input and pin (the top's
final report of C18, htree_final.rpt), its mean latency below the pin
(``make clock-tree`` of F11 at SS, the partition's own sign-off of C18 at
FF) and its registers' arrival from the core_clk pin (``make clock-tree``
of F11). Times are in ps.

============ ========== ======== ======== ============ ============ ==================
Partition    Tap SS     Pin SS   Pin FF   Below SS     Below FF     Registers SS
============ ========== ======== ======== ============ ============ ==================
u_bank0      127.9      145.9    102.3    243.3        150.5        371.0 to 403.8
u_bank1      124.4      141.6    99.6     243.3        150.5        366.7 to 399.5
u_bank2      120.8      140.1    98.0     243.4        150.5        365.3 to 398.1
u_bank3      130.3      149.1    104.0    243.3        150.5        374.2 to 407.0
u_reqresp    125.4      141.9    99.5     245.7        155.6        370.1 to 402.4
============ ========== ======== ======== ============ ============ ==================

The top's own 818 core_clk registers arrive at 354.4 to 379.0 ps at SS
(mean 366.1 ps) and 235.1 to 252.0 ps at FF (mean 243.7 ps) in run C18.
The following table compares the tree with section 8 of the design
specification.

============================= ============= =========================================== =======
Figure                        Limit         Measured                                    Run
============================= ============= =========================================== =======
Spread of the partition pins  15 ps         9.0 ps at SS (140.1 to 149.1 ps)            F11
Insertion to any register     595 ps        439.6 ps at u_bank3                         F11
                                            u_tag_cam.g_entry[24].vpn[5]
Skew across the hierarchy     100 ps        52.6 ps over 15,905 registers               F11
Latency below a partition pin 250 +/- 20 ps 243.3 to 245.7 ps (mean)                    F11
============================= ============= =========================================== =======

5.3 Rebuilding the tree
-----------------------

The tree is built from the placed database by query, so it follows any
change of the floorplan. flow/dtlb_top/pre_cts.tcl sources htree.tcl at the
start of ``make top-cts``. htree.tcl reads the core_clk pin, the five
partition clock pins, the spine and the notch, places the foot, heads, taps
and mid buffers, connects them, and hands the flow's tree builder only the
top's local net, fabric_clk and the gated nets below them. After a change
of the outline, partitions or pins, ``make top-place`` and ``make top-cts``
are run again.

flow/dtlb_top/post_cts.tcl then delays each clock gate group of the top at
its root to within half a buffer of the latest group, and pads the local
tree until the top's registers arrive at the partition pins' mean plus
TOP_PARTITION_LATENCY (250 ps, flow/dtlb_top/config.mk). This value must
equal the partitions' own padding target. flow/dtlb_top/htree_report.tcl
writes the tap, pin and register arrivals at SS and FF to
htree_tree.rpt, htree_cts.rpt, htree_grt.rpt and htree_final.rpt in the
top's reports.

5.4 fabric_clk and the bridge
-----------------------------

fabric_clk enters on the south edge at x = 104.364 um and drives an
ordinary tree built by the flow in the top only. Its 308 registers are the
AHB-Lite slave and the fabric half of the bridge, and their mean arrival is
169.1 ps at SS, 126.2 ps at TT and 102.1 ps at FF (C18 sign-off). The two
clocks are asynchronous. The following table gives the synchronizers, each
two flops of dtlb_sync in the receiving domain.

======================= ============== ==================================================
Synchronizer            Clock          Carries
======================= ============== ==================================================
u_core_reset_sync       core_clk       core_rst_n
u_fabric_reset_sync     fabric_clk     fabric_rst_n
u_request_sync          core_clk       Bridge request, fabric to core
u_acknowledge_sync      fabric_clk     Bridge acknowledge, core to fabric
u_core_ready_sync       fabric_clk     Core domain out of reset (STATUS[0])
======================= ============== ==================================================

The bridge's held command and response fields are qualified by the
handshake, and sign-off lists them in signoff/dtlb_top.toml (241 crossings
in C18). A core command typically completes within 8 fabric_clk cycles
(interface specification, section 6.2).

6 Power
=======

6.1 Grids
---------

The block has one supply pair, VDD and VSS, with no switches. The top's
mesh on M8 and M9 drops through via stacks onto each partition's M5 power
pins, wherever an M8 strap crosses a pin of its net, and onto the top's own
rows. The following table gives the grid of each level
(flow/scripts/pdn.tcl for the partitions, flow/dtlb_top/pdn.tcl for the
top).

========== ====== ============================================ ========== =============
Level      Layer  Use                                          Width (um) Pitch (um)
========== ====== ============================================ ========== =============
Partitions M1, M2 Cell rails                                   0.018      0.54
Partitions M5     Vertical straps, the power pins              0.120      5.4 a pair
dtlb_bank  M4     SRAM supply bars, joined to the M5 straps    \-         \-
dtlb_top   M1, M2 Cell rails of the top's rows                 0.018      0.54
dtlb_top   M5     Vertical straps over the top's rows          0.120      10.8 a pair
dtlb_top   M6, M7 Via stacks only                              \-         \-
dtlb_top   M8     Horizontal straps, VSS 4 um from VDD         1.600      8.0 a net
dtlb_top   M9     Vertical straps, VSS 4 um from VDD           1.600      8.0 a net
========== ====== ============================================ ========== =============

The M5 to M8 stacks hold three rows of cuts, because a stack as tall as
the 1.6 um M8 strap would draw M6 wider than the deck allows.

6.2 Bumps
---------

flow/dtlb_top/bumps.tcl places 16 um bump pads on a 28 um grid over the
whole L, VDD and VSS alternating as on a chessboard, wholly inside the L and
clear of the notch. It writes the bumps to bumps.txt and their feed points
to power_sources.toml in the top's results. The feed points of a bump lie
on the M9 straps of its net under its pad, 4 um apart. The following table
gives the bumps of run C18.

==== ========================== ========================== ===== ===========
Rail Columns x (um)             Rows y (um)                Bumps Feed points
==== ========================== ========================== ===== ===========
VDD  9.08 to 205.08, 28 um      8 to 204, 28 um            24    176
VSS  9.08 to 205.08, 28 um      8 to 204, 28 um            24    184
==== ========================== ========================== ===== ===========

Each grid point carries one rail, and the points above the notch carry
none, so each rail's bumps are 40 um apart on the diagonal.

Sign-off takes the feed points as its power sources. They are copied into
signoff/dtlb_top.toml after each new floorplan, and must match the bumps of
the database being signed off.

6.3 IR drop and power
---------------------

The static drop limit of 3% is shared between the levels, because their
drops add. The top is given 2.5% and each partition 0.5% (design
specification, section 9). The following table gives the shares and the
measured drops.
Percentages are of 0.70 V.

============ ====== ======================================== ======================================== =====
Level        Share  VDD drop                                 VSS drop                                 Run
============ ====== ======================================== ======================================== =====
dtlb_top     2.5%   2.16% (15.1 mV) over u_bank3             2.31% (16.2 mV) over u_bank3             C18
dtlb_bank    0.5%   0.443% (3.10 mV) at a clock buffer       0.416% (2.91 mV) at a clock buffer       C18
dtlb_reqresp 0.5%   0.376% (2.63 mV) at a clock buffer       0.381% (2.67 mV) at a clock inverter     C18
============ ====== ======================================== ======================================== =====

Added up, VDD drops 2.60% and VSS 2.72% at a bank, within the 3% of the
whole. Both worst points of the top lie over bank 3 near (204.8, 53.6).
Sign-off gives 52.8 mW for the whole block at the workload's activity
(C18), of which 51.6 mW is in the partitions and 1.23 mW in the top's own
logic. A bank takes 9.88 mW and reqresp 12.07 mW in their own sign-offs of
C18, and 7.33 mW of a bank's 9.88 mW is in its two SRAMs, each counted with
1.0 mW added. The SRAM figure is an estimate of 3.5 mW per copy.

7 Scan
======

Every flop is a scan flop with a synchronous reset, and the chains are
stitched after placement by flow/scripts/scan_stitch.tcl. Within a level,
each chain runs up and back through strips about 6 um wide at right angles
to the edge that holds the scan pins, so both of its ends lie on that edge,
and functional shift pairs such as synchronizer stages stay together in
order. Chains never mix clock domains. The following table gives the
chains at the top's ports in run C18, from the stitch reports
(scan_chains.txt in each level's reports) and the polarity traced by the
scan shift check. Register names are given without their synthesis
suffix.

====== ========= ========== ===== ========================================= =================================== ========
Chain  Level     Clock      Flops First flop                                Last flop                           Out
====== ========= ========== ===== ========================================= =================================== ========
0      dtlb_top  core_clk   818   u_l2_interface.g_miss_entry[0].stored[47] partition_rst_n                     true
1      dtlb_top  fabric_clk 308   u_ahb_slave.transfer_size[1]              u_cdc_bridge.held_opcode[1]         inverted
2      u_reqresp core_clk   2,112 reset_n                                   u_miss_queue.g_accepted[0].page[57] inverted
3      u_reqresp core_clk   2,111 u_miss_queue.g_accepted[2].page[24]       u_response_crossbar.resp_hit[5]     true
4      u_bank0   core_clk   1,357 held_asid[8]                              rst_n                               inverted
5      u_bank0   core_clk   1,357 u_datapath.result_ppn[28]                 u_tag_cam.g_entry[24].vpn[21]       inverted
6, 7   u_bank1   core_clk   1,357 as chains 4 and 5                         as chains 4 and 5                   inverted
8, 9   u_bank2   core_clk   1,357 as chains 4 and 5                         as chains 4 and 5                   inverted
10, 11 u_bank3   core_clk   1,357 as chains 4 and 5                         as chains 4 and 5                   inverted
====== ========= ========== ===== ========================================= =================================== ========

Chain c runs from scan_in[c] to scan_out[c]. Chains 2b+4 and 2b+5 are
chains 0 and 1 of bank b, and chains 2 and 3 those of reqresp, each
connected straight to the partition's pins without inversion. Out tells
whether scan_out gives the complement of the data shifted in, which
follows from the number of flops (each shifts through its QN output) and
of inverters on the links. The chains hold 16,205 flops in all, and the
longest takes 2,112 shift cycles, 21.1 us at the 100 MHz shift clock.

In shift mode scan_en is 1, which also opens every clock gate through its
test enable, and both clocks run at 10 ns. Chain 1 is shifted by
fabric_clk and every other chain by core_clk. ``make scan-shift-top``
(scripts/scan_shift.py) traces every chain back from its scan_out in the
routed top with the partitions' netlists in place and simulates the shift.
It passed on all twelve chains with no bit wrong on the final databases
of C18, as did ``make scan-shift-reqresp`` and ``make scan-shift-bank`` on
the partitions' own two chains. The stitching of the top and of reqresp
follows each placement, so their first and last flops can change with
every new placement.

8 Resets
========

core_rst_n and fabric_rst_n are asynchronous, active low, and must be held
low for at least four cycles of their own clock (interface specification,
section 2.1). Each enters a two-flop synchronizer and is timed there
like a synchronous input (500 ps input budget). Every flop has a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. The
following table gives the reset stages (rtl/dtlb_top.sv, rtl/dtlb_sync.sv).

=================== ========== ============================== =================================================
Stage               Clock      Register                       Drives
=================== ========== ============================== =================================================
1 and 2             core_clk   u_core_reset_sync              partition_rst_n
3                   core_clk   partition_rst_n                core_rst_n of the five partitions, and core_reset_n
4                   core_clk   core_reset_n in the top        The top's core logic and the bridge's core half
4                   core_clk   rst_n (bank), reset_n          Every flop of the partition
                               (reqresp), on arrival
1 and 2             fabric_clk u_fabric_reset_sync            AHB-Lite slave and the bridge's fabric half
=================== ========== ============================== =================================================

Every core flop therefore enters and leaves reset in the same cycle, and
the core domain's outputs follow core_rst_n within six core_clk cycles,
both when it falls and when it rises. The fabric domain follows
fabric_rst_n on the third fabric_clk edge, and ahb_hreadyout stays low until
then. Either reset may be asserted alone. What each does at the ports is
given in sections 5 and 8 of the interface specification, and the rule that
the L2 TLB is reset with core_rst_n in its section 2.5. ``make four-state`` simulates the RTL
from an unknown state with resets of four cycles, and checks that the
control outputs are known from the sixth core_clk cycle and the third
fabric_clk edge on. Once both resets have ended, it reads STATUS over
AHB-Lite until STATUS[0] reads 1. ``make four-state-command`` then also
reads PARITY_LOG, a core command, and fails if ahb_hreadyout or ahb_hresp is
unknown before that read completes, if ahb_hrdata is unknown when it
completes, or if it ends with ERROR or takes more than 64 wait states. It
fails on the RTL as it stands. At resets of four cycles the bridge's core
half leaves reset before the fabric side has cleared its request, so the
core half takes the unknown request into its state and the answer stays
unknown. In silicon the request is 0 or 1 there, and a 1 starts a command
on the unknown held fields before any entry is valid.

9 Open items
============

dtlb_bank, dtlb_reqresp and dtlb_top give SIGNOFF PASS in run C18, and
every level has a routed database and a GDS from that run. Flat timing of
F11 passes every setup and hold check in both modes at SS and FF, and meets
every partition port budget of section 4.2. signoff/pending holds each open
item with its figure and cause. The following table gives the one item
that remains open.

=========================== ================================================================== ========
Item                        Figure                                                             Run
=========================== ================================================================== ========
Four-state command          ``make four-state-command`` leaves ahb_hreadyout and ahb_hresp     C18
                            unknown at fabric_clk edge 13 (section 8)
=========================== ================================================================== ========

The chip's own port budgets of section 4.1 hold, because flat timing
applies them at the top's ports and passes every setup and hold check, the
request ports with their 587 ps included.
