.. ============================================================================
.. spec.rst  Timbales-DTLB design specification
.. ============================================================================

===============================
Timbales-DTLB specification
===============================

1 Design
========

Timbales-DTLB is the L1 data TLB of one core of an eight-core automotive
application processor. It translates up to six virtual addresses per cycle,
four from load ports and two from store ports, and answers each six cycles
later with the physical page number, the attributes and a permission fault.
It runs on core_clk at 937.5 MHz (1,067 ps), the LPDDR5X-7500 command clock,
in ASAP7 at the slow corner (SS, 0.63 V, 100 C). An AHB-Lite slave on
fabric_clk (250 MHz, asynchronous) reads entries, injects and logs tag
parity errors and starts invalidations. Ports, registers and ordering rules
are given in the interface specification.

The design is a two-level hierarchy. The following table gives the levels
and their planned sizes.

============== ========================= ========= ================== ======== ===========
Level          Module                    Instances Cells (estimate)   SRAMs    Start util.
============== ========================= ========= ================== ======== ===========
Bank           dtlb_bank                 4         21,000 each        2 each   54%
Request/resp.  dtlb_reqresp              1         19,000             none     50%
Top            dtlb_top (own logic)      1         9,000              none     from the outline
============== ========================= ========= ================== ======== ===========

The total is about 112,000 placed cells and eight SRAMs. The bank parameter
ENTRIES (24 to 32) is the sizing parameter. Section 11 records the counts of
the first synthesis and the value chosen.

2 Pipeline
==========

A request passes six register stages. Every stage boundary is a flop, so the
only paths that cross a partition boundary run from a flop to a flop. The
following table lists the stages.

===== ========= ===================================================================
Stage Level     Work done in the cycle that ends at the stage's flops
===== ========= ===================================================================
S0    reqresp   Request written into the port's request entry next to the west edge
S1    reqresp   Bank hash of VPN[1:0], merge, choice of two slots per bank, read pointers
S2    bank      Transport from the reqresp slot flops to the bank input flops
S3    bank      Tag match, multi-hit priority select, SRAM address, maintenance writes
S4    bank      SRAM read, hit, tag parity check, bank result flops
S5    reqresp   Transport back, response crossbar, permission check, output flops
===== ========= ===================================================================

A request accepted in cycle t and issued in the next cycle is answered in
cycle t+6, which is the specified maximum, so no stage can be added. S3 is
the critical stage. It holds a 32-entry masked compare on two compare ports,
the priority select, the index encode and the SRAM address setup. Its operand
mux for maintenance operations is placed in front of the S2 flops, where the
transport cycle has slack.

Misses leave S5 into a miss stage (S6) in reqresp, where they are checked
against the miss queue and the accepted refills, and then wait in the queue
for the L2 TLB.

3 Units
=======

Each module is in a separate file. SRAMs, clock gates and synchronizers are
used only through the wrappers dtlb_sram, dtlb_clock_gate and dtlb_sync. The
following table lists the units.

======== ======================== ========================================================
Level    Unit                     Function
======== ======================== ========================================================
reqresp  dtlb_bank_arbiter        Same-page compare, merge, two slots per bank, markers
reqresp  dtlb_replay_buffer       Two request entries per port, read pointer, registered req_ready
reqresp  dtlb_response_crossbar   Eight bank slots to six ports, permission check
reqresp  dtlb_miss_queue          Miss stage, eight entries, drop and admission rules, credits, refill decision
bank     dtlb_tag_cam             Entries in flops, two compare ports, invalidation compare, parity
bank     dtlb_priority_select     Lowest-index select and encode, one per compare port
bank     dtlb_plru                Tree pseudo-LRU and write index
bank     dtlb_bank_datapath       SRAM access, maintenance operations, result flops
top      dtlb_ahb_slave           AHB-Lite slave and registers on fabric_clk
top      dtlb_cdc_bridge          Four-phase handshake with held command and response
top      dtlb_maintenance         Refill, invalidation and entry read operations, parity log
top      dtlb_l2_interface        Miss and refill bus flops next to the south edge, refill notices
======== ======================== ========================================================

4 Memories
==========

Each bank holds two fakeram_32x46 macros (6.08 x 11.20 um, single port,
218 ps clock to output, 50 ps setup and hold, typical view only). Copy A
serves compare port 0 and copy B compare port 1. Both hold the same payload
(36-bit PPN and 10 attribute bits), so a refill writes both at the victim
index in one cycle, and the bank serves no lookup in that cycle. Because only
a typical view exists, every SRAM timing and power figure is an estimate and
carries a 10% derate in timing.

The kit's simulation model of the macro ORs write data into the old word.
The macro is therefore simulated with a project model (tb/fakeram_32x46.sv),
in which a write replaces the word. Read data are unknown after a cycle
without a read, so no result may depend on them.

5 Operation
===========

5.1 Replay
----------

In each cycle a port offers its oldest pending request. At most one request
per port issues per cycle, and requests to one page merge. Replayed requests
go before new ones. A port that has a waiting request stops accepting until
it has none left, which bounds each port to two waiting requests. Section 3
of the interface specification gives the exact rules. They follow the
bank-conflict replay of the banked L1 data array in the XiangShan DCache
(DCache wrapper, banked data array and load pipe bank-conflict signals).

5.2 Duplicate misses and stale walks
------------------------------------

A miss is sent once for each 4 KB page while its walk is outstanding. Misses
that meet an accepted refill of the same page are dropped, and the requester
repeats the request. This holds while the refill waits in the top's refill
buffer or behind another maintenance operation, while it is installed, and
for two cycles after its write. The L2 interface tells reqresp of each
refill in the cycle after its acceptance (refill_accepted with the page,
from the buffer entry just written), because the 480 ps refill\_ budget
leaves no time to pass the port on to reqresp within the cycle. reqresp
keeps the pages in the order of acceptance and removes each when the reserve
handshake decides it. Three places suffice, because the top holds at most
three refills that are not yet decided (two in its buffer and one in the
maintenance unit), decides them one at a time in that order, and clears
them in the same cycle as reqresp on a core reset. An unsent queue entry
that an accepted refill covers is marked in the cycle after the notice, is
not sent while marked, and is removed when the refill is written.

Each sent miss keeps its queue entry until its own refill returns, and an
invalidation marks every sent entry stale, so a walk that started before an
invalidation never installs its result. The rechecking of in-flight refills
follows the refill bypass of the XiangShan L2 TLB page-table cache (the
change "avoid duplicate memory access", PtwCache refill_bypass), where every
request still in the cache pipeline is compared with an arriving refill and
marked.

5.3 Miss admission
------------------

The miss stage takes two misses per cycle, and a full queue frees its
entries as refills are decided, about one every six cycles when refills
follow each other. Under a steady stream of new misses a freed entry goes to
whichever miss reaches the stage next, so an order of slots alone, fixed or
rotating, cannot bound the wait of a repeated miss, whose repeats and the
freed entries can keep missing each other. The miss queue therefore marks
every port that loses a miss for want of room, and the marked ports take a
claim in turn. The claiming port's miss is taken first, and one free entry
is kept for its next miss. The core repeats a missed request at the earliest
seven cycles after the miss, and an entry is kept for at most 32 cycles, so
a port that no longer misses holds an entry back for no longer than that.
Interface section 3.4 gives the rule and its bound.

5.4 Protocol models
-------------------

The replay, ordering and duplicate-miss rules, and the bridge handshake with
each reset, are checked by two Murphi models in model/ (make model). Their
scope, their omissions and their findings are described in the document
Timbales-DTLB protocol models. The models check the duplicate-miss rule of
the earlier design, in which only the refill being installed covered a miss,
and have no claim of section 5.3, held operands or cut transfers, so the
rules of sections 5.2, 5.3 and 6 that replaced them are covered by the
testbench alone. The findings settled four rules of this
specification:

- The L2 TLB is reset with the core and sends no refill for a miss taken
  before the reset, because a core reset clears the stale marks.
- The bridge's commands carry a tag bit, so a late answer to a command that
  ended with ERROR is discarded instead of ending the next command.
- The bridge's core half remembers a request that rises while it is busy,
  and starts it when the current command ends.
- The miss port skips an unsent entry that the refill being installed
  covers.

Each counterexample is kept as a directed case for the testbench in
tests/cases.

6 Clocks, resets and modes
==========================

The following table lists the clocks.

=========== ========================== ======================================================
Clock       Period                     Domain
=========== ========================== ======================================================
core_clk    1,067 ps (937.5 MHz)       Everything except the AHB-Lite slave
fabric_clk  4,000 ps (250 MHz)         dtlb_ahb_slave and the fabric half of dtlb_cdc_bridge
=========== ========================== ======================================================

The two clocks are asynchronous. The only crossings are the bridge's request
and acknowledge (two-flop synchronizers), its held command and response data
(qualified by them), and the core domain's reset state seen by the fabric
side (two-flop synchronizer).

The bridge holds the opcode, argument, tag and operands of a command in
fabric_clk flops that are loaded when the command starts and that the
fabric reset does not clear. The operands are the VPN, ASID and VMID of an
invalidation and the bank and index of an entry read. The core half loads
all of these fields in one cycle when it takes the request, and
dtlb_maintenance reads them from there. A new command starts only after the
acknowledge, or after a reset has lowered the request. After a fabric reset
it starts at least four fabric_clk cycles after the request fell, and after
a core reset at least three (the ERROR response and the next transfer),
while the core half loads no fields later than three core_clk cycles after
the fall. The held fields therefore never change while the core half loads
them, as long as the fabric_clk period exceeds the core_clk period (4,000
against 1,067 ps). The AHB-Lite slave never serves a transfer again once
the fabric reset has cut its data phase, and ends it with ERROR after the
reset (interface specification, section 5).

The modes are func and shift. In shift, core_clk and fabric_clk run at 10 ns
(100 MHz), scan_en is 1, and every clock gate is open through its test
enable. Every flop is a scan flop with a synchronous reset or none, because
no ASAP7 scan flop has an asynchronous reset. Chains never mix clock
domains, and no chain ends on a synchronizer's first stage.

core_rst_n and fabric_rst_n are synchronized by two flops each in the top.
The core reset is registered once more and sent to the partitions, which
register it on arrival, and the top's own core logic uses a copy delayed
alike, so every core flop leaves reset in the same cycle. Section 5 of the
interface specification states what each reset alone does at the ports.

7 Floorplan
===========

7.1 Outline
-----------

The die is an L whose bounding box is W by H. Its north-east quarter
(x above W/2 and y above H/2) is the notch that holds the neighbouring L1D
tag array. A 12 um spine channel runs the full width just below y = H/2. The
partitions are arranged around the inner corner of the L as drawn below.

.. code-block:: text

     H +----------+----------+
       |  bank0   |  bank1   |
       |   (MX)   |   (MX)   |        notch
   H/2 +---- spine channel --+- - - - - - - - - - - - -+
       | reqresp             |  bank2   |  bank3   |
       |---------------------|   (R0)   |   (R0)   |
       | top logic, L2 and   |          |          |
       | AHB-Lite bus flops  |          |          |
     0 +---------------------+----------+----------+
       0                    W/2                    W

reqresp is placed in the south-west quarter against the spine, with its
north-east corner at the inner corner, where both notch edges begin. The
strip between reqresp and the west edge carries the request ports to the
west pins of reqresp with their input buffers. The request pins are
interleaved by bit: bit b of each field is pinned for ports 0 to 5 side by
side, then bit b + 1. The S1 logic of one bit (the candidate multiplexers,
the pair compares and the slot multiplexers) takes that bit of every port, so
it sits beside its twelve request entries. The top's request ports follow the same
order. Banks 0 and 1 are placed
above the spine mirrored (MX) and banks 2 and 3 below it (R0), so the signal
and clock pins of every bank lie on the edge that faces the spine. The
lookup, result and maintenance buses run along the spine and over the banks
on M6 and M7. The bus to the farthest bank (bank 3, about 170 um from
reqresp) runs straight along the spine. Result ports leave within about
40 um of the inner corner on both notch edges, ports 0 to 3 on the west edge
of the notch and ports 4 and 5 on its south edge. The L2 TLB and AHB-Lite
pins are on the south edge below reqresp, next to the top logic.

7.2 Sizes
---------

The first estimate, which section 11 replaces with the figures of the first
synthesis, is as follows. A bank holds about 2,700 cell um2 of logic and flops
and 136 um2 of SRAM. At 54% it needs about 5,000 um2 and is drawn about 49 um
wide by 100 um tall. reqresp needs about 4,800 um2 at 50% and is drawn about
110 um by 44 um. The south half must hold the spine and a bank below it, so
H/2 is at least 100 + 12 + 2 um, which gives H of about 228 um and W of about
220 um. Plain channels between partitions are at most 12 um.

In each bank the two SRAMs are stacked flush with one side edge, with their
pins (all on the macro's west edge, M4) facing the logic, next to the entry
index logic and the result flops near the spine edge.

reqresp has about 450 request pins on its west edge. The partition carries
them on its horizontal layers M4 and M2 within its M1 to M5 stack, at two
tracks' spacing, and the top brings them in on M4 and M6 from its west edge
(checked at the first pin placement).

7.3 Routing layers
------------------

Partitions route on M1 to M5 with their power pins on M5. The top routes
on M1 to M7, with the H-tree on M6 and M7, and carries the power mesh on M8
and M9.

7.4 Bus plan
------------

Every partition pin of a bus lies on the partition edge that faces the
spine, spread along that edge in bus order (bank 0 at the west end of
reqresp's north edge). Over the partitions only M6 (horizontal) and M7
(vertical) are free, so a bus leaves its pins into the spine on M3 and M5,
runs along the spine on M2, M4 and M6 or over the partitions on M6, and
drops to the pins of the receiving partition. The following table gives the
buses that reach banks 2 and 3 or the notch, and so pass the inner corner.

=================== ======= ====================================== ===============
Bus                 Wires   Path                                   Layers
=================== ======= ====================================== ===============
lookup\_, result\_  436     reqresp north edge (x 66 to 112 um)    M3/M5 up, M2/M4
to banks 2 and 3            east along the spine, to the banks'    and M6 east,
                            north edges (x 121 to 219 um)          M6 over bank 2
maint\_             118     top maintenance registers west of the  as above
                            corner, to all four banks
entry\_ from banks  236     north edges of banks 2 and 3 west to   as above
2 and 3                     the maintenance registers
resp\_ ports 0 to 3 196     reqresp east edge, north through the   M3/M5/M7 north,
                            channel to bank 2 and the strip beside M4 into the
                            bank 1, to the notch's west edge       pins
resp\_ ports 4 and  98      reqresp east edge, north through the   M3/M5/M7, then
5                           channel, east to the notch's south     M4/M6 east, M5
                            edge                                   into the pins
H-tree              7 nets  port on the south edge, up the channel M6/M7, double
                            to the heads at the corner, out to     spacing
                            the five taps
=================== ======= ====================================== ===============

The supply of each layer is counted as the global router sees it. It is the
layer's tracks (M2 0.039 um, M3 0.036 um, M4 and M5 0.048 um, M6 and M7
0.064 um) less the reserve that the top leaves (25% on M2 and M3, 15% on M4
and M5, 5% on M6 and M7). That gives 19, 21, 18, 18, 15 and 15 tracks per um on M2
to M7. Over a partition the grid's via stacks from M8 down to the M5 supply
straps stand every 5.4 um on the rows of the M8 straps and interrupt about
8% of the M6 tracks, which leaves 13.6 per um. An H-tree net at double
spacing takes three tracks. The scan and reset wires of banks 2 and 3 add
12 wires to every cut line that their buses cross.

The global router halves M6 above any macro M5 obstruction, for the fat
vias of a transition layer. Over the partitions no via lands, so placement
and global routing read the partitions without their M5 obstruction and
block M5 over them with the top's own obstructions, open only at their M5
pins and supply straps, which keeps the full M6. The detailed router does
not derate M6, and from detailed routing on the partitions carry their
abstracts as delivered, M5 obstruction included.

The following table gives the tracks needed against the tracks supplied at
each cut line of the corner.

========================================= ====== ====== ============================
Cut line                                  Needed Supply Supply counted
========================================= ====== ====== ============================
x = W/2 from y = 0 to H/2 (east-west)     905    1,993  spine 11.5 um on M2, M4, M6
                                                        (593), M6 over bank 2,
                                                        103 um (1,400)
y = 105.2 um across the channel between   300    474    8.9 um on M3, M5, M7
reqresp and bank 2 (north-south)
y = H/2 across the strip between bank 1   202    248    4.6 um on M3, M5, M7, plus
and the notch (north-south), with the                   M7 over bank 1
H-tree branches to banks 0 and 1
x = 174.8 um, between banks 2 and 3       463    1,993  as the first line
(east-west)
========================================= ====== ====== ============================

The ratios alone do not show that a line routes. The first line needed
905 tracks against 1,293 (70%) while the router halved M6 over bank 2, and
global routing then overflowed at the corner (run T3b). The margin is
therefore taken from each global and detailed route of the top, and run T4b
showed no overflow at global routing. Top cells are kept out of
the spine within 30 um of the corner and out of the channel between reqresp
and bank 2 (a soft placement blockage), so that these tracks are not taken
by local wiring.

The far bank is bank 3. Its lookup\_ pins lie 70 to 130 um from reqresp's
slot 6 and 7 pins, and its maint\_ pins up to 190 um from the maintenance
registers. Along a straight route on M6 with one repeater that is about
150 ps, within the 400 ps transport share of section 10.2, so no register
stage is added for the far banks.

8 Clock distribution
====================

A Tcl script builds an H-tree for core_clk on M7 (vertical) and M6
(horizontal) at double width and spacing. It runs from the core_clk pin on
the south edge (x about W/2) to a root near the spine and on to five tap
buffers, one beside each partition's core_clk pin. The tap positions are read
from the placed partition instances, so the tree is rebuilt whenever the
floorplan changes. The branches are matched in length and buffer count, and
reqresp's short branch is padded. Each partition builds its own tree below
its pin. The top's own core_clk registers hang on a local tree from the trunk
whose arrival is matched to the partitions' registers. The tree builder does
not balance the subtrees behind the top's clock gates against the ungated
registers, so each group is first delayed at its root, and the local tree
is then padded as a whole. Both aim at the partitions' register arrival
(their pin plus 250 ps) less 25 ps, by which the routed local tree comes
out later than the estimate at the tree stage (run T9). A group that is
already later keeps its arrival. Up to T9 each group was delayed to the
latest one, which left the top's registers 34 ps after the partitions'
once routed, and every path between the top and a partition paid for it.
fabric_clk has an ordinary tree in the top only.

The tree builder puts its buffers at the branch points of its own geometric
tree. For a gated group that lies in both channels beside reqresp these
points lie over reqresp, and legalization took the buffers into the channels
west and east of it, up to 108 um from their registers, with clock slew at
TT up to 115.5 ps against 60 ps (run C1). Before the groups are balanced,
every buffer of the builder that another of its buffers drives is therefore
moved to the median of its loads, leaves first, and out of the partitions by
their row halo. A register that the builder clustered more than 30 um from
its leaf gets a copy of the leaf beside it, driven from the leaf's input.
The roots stay where the builder put them. The six branch heads abut in
their row with a well tap at the east end, because the corner's keep-out
leaves no filler to join their wells to a tap.

The following table gives the insertion budget from the core_clk pin at SS.

=================================== ===================================
Segment                             Budget
=================================== ===================================
Pin to tap (H-tree)                 200 ps, spread at most 15 ps
Partition pin to registers          250 ps +/- 20 ps, both partition types
Total to any flop                   at most 595 ps (target 470 ps)
Skew across the hierarchy           at most 100 ps
=================================== ===================================

The banks' SRAM clock pins would give the bank a longer tree than reqresp,
so both partition types build to the same target latency and reqresp is
padded to it.

The tolerance applies to the mean arrival of a partition's registers, from
which every partition budget counts (section 10.2). The following table gives
the insertion below the partition pin that the clock tree check measured at
SS with extracted parasitics in run C6.

========== ========== ============= ===================
Partition  Registers  Mean          Range
========== ========== ============= ===================
dtlb_bank  2,716      243.3 ps      225.1 to 257.8 ps
reqresp    4,337      245.2 ps      223.0 to 265.2 ps
========== ========== ============= ===================

Both means lie within 2 ps of each other and inside 250 ps +/- 20 ps. Single
registers spread about 21 ps either side of the mean, and reqresp's earliest
lie 7 ps outside the tolerance. A path between the levels sees the spread of
its two registers on top of its budget. Each partition's own sign-off times
its registers on its real tree against budgets counted from its mean, so the
spread on reqresp's side of the req\_, resp\_, lookup\_ and result\_ paths is
covered there. The spread on the far side, and the derate on the part of the
tree that the two registers do not share, are seen only by flat timing. In
run F8 they cost the request path 63 ps, because the bank 0 register from
which the request budget is counted was clocked 25 ps (nominal) after the
capturing S0 register. Every lookup\_ and result\_ pin arrives at least
209 ps inside its budget in F8, so the spread costs those paths nothing. On
the request path S0 holds only the request entries, so the loss is covered
by the cycle (section 10.2).

9 Power
=======

The top carries the power mesh on M8 and M9, fed from bumps given to sign-off
as power sources, and drops through via stacks to each partition's M5 power
pins and to the top's rails. The bumps stand on a 28 um grid over the
whole L, VDD and VSS alternating as on a chessboard, so that each rail's
bumps are 40 um apart on the diagonal. The L holds 24 bumps of each rail,
and each 16 um pad spans two M9 straps of its own net.

The static IR drop limit of 3% is shared between the levels, because their
drops add. The top is given 2.5% and each partition 0.5%. A partition fed over
its M5 pins drops far less than the mesh above it. Each SRAM counts at
the specified 3.5 mW (an estimate). Its Liberty view gives about 2.5 mW at
937.5 MHz with the clock running every cycle, so 1.0 mW is added to each
instance.

10 Timing budgets
=================

10.1 Top ports
--------------

The top's port budgets are the specification's. The following table gives
them. They count from the mean clock arrival at the registers.

========= ============= =======================================
Group     Budget        Direction
========= ============= =======================================
req\_     587 ps        in, and req_ready out
resp\_    373 ps        out, to the adjacent L1D tags
miss\_    533 ps        out, and miss_ready in
refill\_  480 ps        in, and refill_ready out
ahb\_     2.0 ns        both ways, on fabric_clk
========= ============= =======================================

10.2 Partition budgets
----------------------

Each boundary path runs from a flop in one level, across the top, to a flop
in the other. Its 1,035 ps (the period less the 32 ps setup uncertainty) is
split into the sender's share, the transport across the top and the
receiver's share. The first split is given in the following table. The
transport share allows for the 170 um run to bank 3 with repeaters on M6 and
M7.

====================== ========= ========= ========= ==================================
Path                   Sender    Transport Receiver  Note
====================== ========= ========= ========= ==================================
S2 lookup\_            200 ps    400 ps    435 ps    reqresp flops to bank input flops
maint\_ (top to bank)  200 ps    400 ps    435 ps    held operands, same budget
S5 result\_            150 ps    300 ps    585 ps    bank flops to reqresp crossbar
entry\_ (bank to top)  150 ps    400 ps    485 ps    to the top's capture flops
====================== ========= ========= ========= ==================================

From this split the budgets of each partition follow. A partition's input
delay is the sender's share plus the transport, and its output delay is the
transport plus the receiver's share. All four banks share one set. Its max
delays are taken at the farthest bank (bank 3) and its min delays at the
nearest one, and reqresp's result\_ inputs likewise. The constraint files in
constraints/ hold the numbers, and flat timing across both levels with
extracted parasitics confirms them at SS and FF in both modes.

reqresp's req\_ and resp\_ pins face the top's ports across a short run of
the top's wiring, with the top's port buffers on it. Their maxima are the
top's port budgets plus that run, as flat timing measures it. For resp\_
this gives 500 ps (373 ps, and up to 103 ps in run F3). For req\_ the
request reaches reqresp's pin at up to 644.4 ps at SS (run F8), which is the
top's 587 ps, its port buffer (45.2 ps on the worst bit) and its wire
(11.2 ps). reqresp's req\_ maximum is therefore 650 ps, which leaves 5.6 ps
for a rebuilt top. S0 holds only the request entries, so the path from a
req\_ pin to an entry is an input buffer, the entry's write multiplexer and
hold padding, within the 385 ps that remain of the cycle. The hold padding
sits on each entry's own input, and no net that it delays feeds other logic. Its size sets this
path. For the minimum of -30 ps it took three HB4xp67 and 287 ps at SS in
run C9, which left +0.8 ps at 650 ps, and flat timing adds the clock
spread of section 8 to this path. The minimum is therefore taken from
flat timing as well. The top's minimum is 0 ps, and the earliest request
reached reqresp's pin at -2.1 ps at FF (run F8), after the H-tree's derate
and the top's port buffer and wire. reqresp's req\_ minimum is -10 ps,
which leaves 7.9 ps for a rebuilt top and takes 20 ps off the padding at
every corner.

reserve\_ and reqresp's scan_in come from the top's registers across the top
and get 650 ps. This needs the top's registers to be clocked with the
partitions' registers, because the top counts its port budgets from their
mean arrival (section 8). The refill bus flops hang on the top's local tree,
whose earliest branch reaches reqresp's refill\_ pins 29.9 ps after
reqresp's mean clock at FF (run F8). reqresp's refill\_ minimum is
therefore 20 ps, and its own hold repair covers the remaining 10 ps.

The banks' scan_in pins are fed by the last register of one of the top's
chains. The top stitches its chains by location, so that register can lie
anywhere in the top logic south of reqresp. From there to the far bank's pin
the wire runs up to about 220 um, against the 170 um of the lookup\_ buses,
so the transport share grows from 400 ps to about 500 ps, and the banks'
scan_in maximum in func is 700 ps. Flat timing measured up to 638.1 ps
(bank 3, run F8). In shift the same pins have 4,500 ps (section 10.3).

10.3 Shift budgets
------------------

In shift, both clocks run at 10,000 ps, so a boundary path has 9,968 ps
after the 32 ps setup uncertainty. The top's shift constraints give the
world outside each top port 4,000 ps in both directions, with a minimum of
0 ps. The top's route gets 500 ps on every path, which covers the largest
share that the top took in run F2 (427 ps on reqresp's resp\_ outputs,
which are detoured around the inner corner). Between two levels, which
includes the top's registers at the maint\_, entry\_, core_rst_n,
miss\_, refill\_ and reserve\_ pins, the sender and the receiver share the
rest evenly. The following table gives the split and the maximum delay that
follows for the partition pin.

====================== ========= ========= ========= ==================
Path                   Sender    Transport Receiver  Partition budget
====================== ========= ========= ========= ==================
Top port to partition  4,000 ps  500 ps    5,468 ps  4,500 ps in
Partition to top port  5,468 ps  500 ps    4,000 ps  4,500 ps out
Between levels         4,734 ps  500 ps    4,734 ps  5,234 ps in and out
====================== ========= ========= ========= ==================

Hold does not depend on the period, and the top's minimum is 0 ps in both
modes, so each minimum keeps its functional value. Two are lowered because
the top's wiring gives less at FF in run F2. The banks' scan_in reaches
bank 2, whose tap is the latest, 4.4 ps after its mean clock, so no credit
is given for the route (0 ps). The results from the nearest bank reach
reqresp 22.1 ps after its mean clock, so 10 ps of the route is credited.
The partitions' hold repair works to the functional constraints and does
not cover these two lower minimums.

The following table gives each partition's shift budgets.

=================================================== ======= ============== ======== ======
Ports                                               Level   Path           Max      Min
=================================================== ======= ============== ======== ======
scan_en, scan_in                                    bank    top port       4,500 ps 0 ps
scan_out                                            bank    top port       4,500 ps 0 ps
lookup\_, maint\_, core_rst_n                       bank    between levels 5,234 ps 30 ps
result\_, entry\_                                   bank    between levels 5,234 ps 0 ps
scan_en, scan_in                                    reqresp top port       4,500 ps 30 ps
scan_out                                            reqresp top port       4,500 ps 0 ps
req\_ inputs                                        reqresp top port       4,500 ps -10 ps
req_ready, resp\_                                   reqresp top port       4,500 ps 0 ps
result\_                                            reqresp between levels 5,234 ps 10 ps
miss_credit, refill\_, reserve\_ inputs, core_rst_n reqresp between levels 5,234 ps 30 ps
lookup\_, miss\_, reserve\_ outputs                 reqresp between levels 5,234 ps 0 ps
=================================================== ======= ============== ======== ======

10.4 Cells and derates
----------------------

Cells are LVT, and SLVT is used only where a path needs it, at most 28% of
the cells at each level. Hold buffers stay under 8% of the cell area at each
level. Timing is checked with 5% OCV derates on cells and nets and 10% on the
SRAMs, with 32 ps setup and 8 ps hold uncertainty.

11 RTL freeze and sizing
========================

The RTL is frozen at commit e2ffbc9. Later changes to rtl/ are made as ECOs
on the frozen design's database, so that make rebuilds that database
unchanged.

Three choices on reqresp's request side set its timing, and a change to the
RTL must keep them:

* Each port's two request entries are written from the req\_ pins in every
  cycle in which req_ready is high, at the port's write pointer, so their
  write enables come from flops. The entry at the read pointer is the
  port's S1 candidate, and the issue decision moves only the read pointers
  and the occupancy flags.
* The req\_ pins reach only the request entries. The same-page compares of
  the merge are made in S1, once for each of the 15 pairs of the six
  candidates, so nothing in S0 adds delay behind the top's port buffer and
  wire.
* The request entries and the occupancy flags are clocked every cycle and
  not through clock gates. The tree builder puts gated registers on a
  branch of their own from the root, so a path between a gated and an
  ungated flop keeps almost none of its common clock path and loses most
  of the derate credit.

11.1 Cell counts
----------------

Synthesis (ORFS with the LVT and SLVT libraries at the slow corner, scan
flops swapped in) of the frozen RTL gives the counts in the following table.
Cells exclude taps and fill.

============== ============ ============ ===================== =======================
Level          Estimate     Synthesized  Synthesized area um2  Note
============== ============ ============ ===================== =======================
dtlb_bank      21,000       14,650       2,490                 ENTRIES 32
dtlb_reqresp   19,000       23,592       3,297
dtlb_top own   9,000        4,252        904 (final, C18)      AHB-Lite, bridge, L2 bus
============== ============ ============ ===================== =======================

A bank of 24, 28 and 32 entries gave about 10,800, 12,300 and 14,000 cells in
trial syntheses of the bank alone, so 32 entries, the largest value that
section 1 allows, brings the bank nearest its estimate. The bank stays about
30% under the estimate, and the top logic under half of it. Neither is
padded, because the estimates were made before the design and every cell
serves the function. reqresp is about 24% over its estimate, mostly in the
response crossbar, the request entries and the miss queue.

11.2 Die outline
----------------

The outline follows from the specified start utilizations and the
floorplan rules of section 7, and is derived by flow/dtlb_top/outline.tcl
from the partition masters.

* A bank holds 2,490 um2 of cells and 136 um2 of SRAM. At 54% and an aspect
  of 2.04 its core is about 49.5 by 101.0 um, and with 1.0 um core margins
  the bank is drawn 51.512 by 103.004 um.
* reqresp holds 3,605 um2 of cells after scan insertion. At 50% its core
  is 7,192 um2. It is drawn square, 86.912 um on a side with its margins,
  because its crossbars run mostly east to west. In a 117 by 69 um outline
  the horizontal layers M2 and M4 were 97% and 91% used at placement, and
  global routing overflowed (run R2).
* H/2 is the south margin (2.16 um), a bank (103.004 um) and the spine
  (11.476 um), rounded down to a row, which gives 116.64 um.
* W/2 is the larger of the west half (west margin 4.32 um, the bank pair
  51.512 + 4.648 + 51.512 um, inner channel 4.32 um) and the east half
  (inner channel, the pair, the east margin), rounded up to the 0.432 um
  grid, which gives 116.64 um. reqresp (86.912 um) stands with its
  north-east corner near the inner corner, 8.992 um from bank 2, and leaves
  a strip of 25.056 um between its west side and the west edge.

The die is therefore an L of 233.28 by 233.28 um with the notch above
(116.64, 116.64), 40,814 um2 in all. The plain channels are the spine
(11.476 um), the bank pair (4.648 um) and reqresp to bank 2 (8.992 um),
all within the 12 um of section 7.

12 Verification
===============

The reference model (tb/dtlb_reference_model.sv) and the self-checking
top-level testbench are written from the interface specification. The runs
of the testbench are described in the testbench document.
The sustained conflict-free workload prints FIGURE translations_per_cycle and
FIGURE lookup_latency_cycles and gives the activity for power.

Sign-off is the installed signoff command, configured in signoff/ for each
level. Project scripts measure what sign-off does not:

- flat timing across levels,
- H-tree tap spread and insertion,
- skew across the hierarchy,
- hold buffer area, SLVT share and utilization,
- scan shift through every chain.
