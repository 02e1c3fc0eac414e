.. ============================================================================
.. interface.rst  Ports, registers and ordering rules
.. ============================================================================

=====================================
Timbales-DTLB interface specification
=====================================

1 Overview
==========

Timbales-DTLB translates up to six virtual addresses per core_clk cycle.
Ports 0 to 3 carry loads and ports 4 and 5 carry stores. A request that is
accepted in cycle t is answered on the same port in cycle t+6 with the
physical page number (PPN), the page attributes, a hit flag and a permission
fault flag. A miss is answered at the same latency with resp_hit low, and the
missed page is sent to the L2 TLB, which answers with a refill. An AHB-Lite
slave on fabric_clk reads entries, injects and logs tag parity errors and
starts invalidations.

The behaviour at the ports of dtlb_top and at the ports of its two partition
types is specified here. Cycle numbers count core_clk rising edges, and a signal "in cycle t" is the value
sampled at the end of cycle t.

2 Top-level ports
=================

2.1 Clocks, resets and test
---------------------------

The following table lists the clock, reset and scan ports of dtlb_top.

============== ===== ====== ===============================================
Port           Dir   Width  Description
============== ===== ====== ===============================================
core_clk       in    1      Core clock, 937.5 MHz (1,067 ps)
core_rst_n     in    1      Core domain reset, active low, asynchronous
fabric_clk     in    1      AHB-Lite clock, 250 MHz, asynchronous to core_clk
fabric_rst_n   in    1      Fabric domain reset, active low, asynchronous
scan_en        in    1      Scan shift enable, 0 in functional mode
scan_in        in    12     Scan chain inputs
scan_out       out   12     Scan chain outputs
============== ===== ====== ===============================================

Both clocks run at their rated frequencies, at any phase to each other.
fabric_clk may stop while no AHB-Lite transfer is in progress.

Each reset pin must be held low for at least four cycles of its own clock.
Both are synchronized inside the block. The core domain's outputs follow
core_rst_n within six core_clk cycles, both when it falls and when it rises,
because the synchronized reset is registered again at the top and at each
partition so that every core flop enters and leaves reset in the same cycle.
A request or refill accepted before then is cleared by the reset like every
other core state.
The fabric domain follows fabric_rst_n on the third fabric_clk edge. The
scan chains are listed in section 7.

2.2 Request port (req\_)
------------------------

Port p (0 to 5) uses bit p of each one-bit field and bits [48p+47:48p] of
req_va, [16p+15:16p] of req_asid and [8p+7:8p] of req_vmid. A transfer takes
place in a cycle in which req_valid[p] and req_ready[p] are both high. The
following table lists the request ports.

============== ===== ====== ===============================================
Port           Dir   Width  Description
============== ===== ====== ===============================================
req_valid      in    6      Request valid, one bit per port
req_ready      out   6      Request accepted in this cycle, registered
req_va         in    288    Virtual address, 48 bits per port
req_asid       in    96     Address space ID, 16 bits per port
req_vmid       in    48     Virtual machine ID, 8 bits per port
req_user       in    6      1 for a user-mode access, 0 for supervisor
============== ===== ====== ===============================================

Only the virtual page number VPN = VA[47:12] is used. VA[11:0] of each
port (72 inputs) ends at the port, with no load and no timing, and must
still be driven to a valid level.
Ports 0 to 3 are loads and ports 4 and 5 are stores. req_ready[p] does not
depend on req_valid in the same cycle. A request may be withdrawn or changed
while req_ready[p] is low.

2.3 Response port (resp\_)
--------------------------

Port p uses bit p, bits [36p+35:36p] of resp_ppn and [10p+9:10p] of
resp_attr. Responses are not back-pressured. The following table lists the
response ports.

============== ===== ====== ===============================================
Port           Dir   Width  Description
============== ===== ====== ===============================================
resp_valid     out   6      Response valid, one cycle, one bit per port
resp_hit       out   6      1 when the translation was found
resp_ppn       out   216    Physical page number of the 4 KB page, 36 bits per port
resp_attr      out   60     Page attributes, 10 bits per port
resp_fault     out   6      Permission fault, only with resp_hit high
============== ===== ====== ===============================================

resp_ppn is the 4 KB PPN of the requested page. For a 2 MB page its bits
[8:0] are copied from the request's VPN[8:0], and for a 1 GB page its bits
[17:0] from VPN[17:0]. When resp_hit is low, resp_ppn, resp_attr and
resp_fault are 0. Outside resp_valid every resp\_ output is 0.

2.4 Attributes and permission check
-----------------------------------

The ten attribute bits are stored with each entry and returned unchanged. The
following table gives their meaning.

===== ===== ===============================================================
Bit   Name  Meaning
===== ===== ===============================================================
0     R     Loads are allowed
1     W     Stores are allowed
2     X     Instruction fetch allowed (not used by this TLB)
3     U     User-mode accesses are allowed
4     G     Global page, matched for every ASID
5     A     Accessed (not used by this TLB)
6     D     Dirty (not used by this TLB)
9:7   MT    Memory type (not used by this TLB)
===== ===== ===============================================================

A hit on a load port faults when R is 0, and a hit on a store port faults
when W is 0. A user access (req_user high) also faults when U is 0. A
supervisor access to a user page does not fault. The check is made for each
port from that port's own access type and req_user, also when several ports
are merged into one lookup.

2.5 Miss port (miss\_)
----------------------

The miss port sends page walk requests to the L2 TLB. The following table
lists its signals.

============== ===== ====== ===============================================
Port           Dir   Width  Description
============== ===== ====== ===============================================
miss_valid     out   1      A page walk is requested
miss_ready     in    1      The L2 TLB accepts the request
miss_vpn       out   36     VPN of the missed 4 KB page
miss_asid      out   16     ASID of the missed access
miss_vmid      out   8      VMID of the missed access
============== ===== ====== ===============================================

A transfer takes place in a cycle with miss_valid and miss_ready both high.
While miss_valid is high and miss_ready low, the miss\_ outputs hold. The L2
TLB must answer every miss with exactly one refill that repeats miss_vpn,
miss_asid and miss_vmid exactly. Refills may return in any order. The L2 TLB
sends no refill that answers no miss, because a refill is taken as the answer
to any sent miss with the same VPN, ASID and VMID, also one that the L2 TLB
has not yet accepted. The L2 TLB must be reset together with core_rst_n, and
must send no refill for a miss that it accepted before that reset, because
the reset clears the stale marks that would otherwise drop such a refill.

2.6 Refill port (refill\_)
--------------------------

The refill port receives the results of page walks from the L2 TLB. The
following table lists its signals.

============== ===== ====== ===============================================
Port           Dir   Width  Description
============== ===== ====== ===============================================
refill_valid   in    1      A page walk result is offered
refill_ready   out   1      The refill is accepted in this cycle, registered
refill_vpn     in    36     VPN of the miss that this refill answers
refill_asid    in    16     ASID of that miss
refill_vmid    in    8      VMID of that miss
refill_size    in    2      0: 4 KB, 1: 2 MB, 2: 1 GB, 3: reserved
refill_ppn     in    36     PPN of the page (low bits of a large page ignored)
refill_attr    in    10     Attributes (section 2.4), G taken from bit 4
============== ===== ====== ===============================================

A transfer takes place in a cycle with refill_valid and refill_ready both
high. refill_ready does not depend on refill_valid in the same cycle. A
refill whose attributes grant no access is installed like any other, so that
the repeated request returns a fault instead of missing again. A refill with
refill_size 3 is accepted and dropped, and frees the miss that it answers.

2.7 AHB-Lite port (ahb\_)
-------------------------

The slave follows AHB-Lite on fabric_clk. It decodes ahb_haddr[7:0] and
accepts single 32-bit transfers. Bursts are served as sequences of single
transfers. The following table lists the AHB-Lite ports.

============== ===== ====== ===============================================
Port           Dir   Width  Description
============== ===== ====== ===============================================
ahb_hsel       in    1      Slave select
ahb_haddr      in    8      Byte address within the register block
ahb_htrans     in    2      Transfer type (NONSEQ and SEQ start a transfer)
ahb_hwrite     in    1      1 for a write
ahb_hsize      in    3      Transfer size, must be 2 (32 bits)
ahb_hwdata     in    32     Write data, in the data phase
ahb_hready     in    1      Bus ready, from the interconnect
ahb_hreadyout  out   1      Slave ready, registered
ahb_hresp      out   1      0: OKAY, 1: ERROR, registered
ahb_hrdata     out   32     Read data, registered
============== ===== ====== ===============================================

3 Translation
=============

3.1 Entries and lookup
----------------------

Each of the four banks holds ENTRIES entries (32 in this build). An entry
holds a VPN, an ASID, a VMID, a page size, the G bit, a valid bit and a
parity bit in flops, and the PPN and attributes in two identical SRAM copies.
A request with VPN v, ASID a and VMID m goes to bank v[1:0] and matches an
entry when the entry is valid, its VMID equals m, its ASID equals a or its G
bit is set, and its VPN equals v in the bits that its page size compares:
all 36 bits for 4 KB, bits [35:9] for 2 MB and bits [35:18] for 1 GB. When
several entries match, the lowest index is used (multi-hit priority).

The tag parity bit is the even parity of the entry's VPN, ASID, VMID, size
and G bits, written with the entry. A matched entry whose parity check fails
is treated as a miss. The response has resp_hit low, a miss is raised for the
page as for any other miss, and the error is logged (section 6.4). The
refill that follows overwrites the entry, because a refill first looks up its
own page (section 4.2).

3.2 Merging and bank slots
--------------------------

In each cycle every port offers at most one candidate, its oldest pending
request. Candidates with equal VPN, ASID and VMID are merged into one lookup
and answered together, each with its own permission check. Each bank serves
two distinct lookups per cycle. Six requests per cycle are served without
stall whenever no bank sees more than two distinct pages.

A bank's slots go first to a maintenance operation that reserved them, then
to lookups that contain a replayed request, lower port number first, and then
to new lookups, lower port number first. A merged lookup counts as replayed
when any of its requests is replayed, and ranks by its lowest port. A lookup
that gets no slot is replayed from its port's entries in a later cycle.

3.3 Replay and req_ready
------------------------

Each port holds its accepted requests in two entries (twelve in all) until
they are issued. A port's requests are issued in the order in which they
were accepted, and at most one request per port is issued per cycle, so
responses on a port return in request order and at most one response per
port appears in a cycle.

req_ready[p] for cycle t+1 is high when the core domain is out of reset, port
p had no request waiting for a slot at the start of cycle t (one that lost
in an earlier cycle), and port p's request accepted in cycle t-1 (if any)
was issued in cycle t. A conflict therefore stalls only the ports that lost,
for a few cycles. This rule admits at most two requests per port between
acceptance and issue, so the twelve entries never overflow.

A request is answered five cycles after it is issued. A request accepted in
cycle t is issued in cycle t+1 and answered in cycle t+6, unless it or an
older request of its port waits for a slot. Each cycle of such waiting adds
one cycle.

3.4 Misses
----------

A lookup that misses is answered with resp_hit low, and the core repeats the
request later. The miss stage judges each miss in the cycle of its response
and takes at most two misses per cycle, as given below. A taken miss enters
the eight-entry miss queue unless one of these holds:

- the queue holds an entry with the same VPN, ASID and VMID,
- an accepted refill covers the page (masked by its size, ASID ignored for a
  global page) and has been neither written nor dropped. A refill accepted
  in cycle t covers from cycle t+2, also while it waits behind other
  refills, invalidations or entry reads. A refill of reserved size covers
  no page,
- a refill that covers the page was written while the lookup was in flight
  (between issue and the miss queue),
- no free entry is left for it.

In each of these cases no miss is sent, and the core's repeated request will
hit or miss again later. The queue sends at most one miss per cycle on the
miss\_ port, oldest first. From cycle t+2 it skips an unsent entry that the
refill accepted in cycle t covers, and the refill removes that entry when
written or releases it when dropped. A miss of a covered page whose response
comes in cycle t+1 or later is therefore walked only if the refill is
dropped. A sent entry stays in the queue until its own refill is decided
(written or dropped).

The misses of a cycle are ordered by bank and slot, lower first, except that
a miss of the port that holds the claim (below) comes first, and the first
two are taken. The others are dropped. Misses are taken before the checks
above, so a miss that is then dropped as a duplicate or as covered still
uses one of the two. The claiming port's miss takes a free entry first.
While a port holds the claim and none of its misses is in the miss stage,
one free entry is kept for it, and other misses may take only the rest.

A port whose miss is dropped for want of room (not taken, or no free entry
left) waits. The waiting ports receive the claim one at a time, in port
order starting after the port that held it last, so a waiting port receives
it after at most five other claims. A claim ends when a taken miss of its
port passes the checks (it enters the queue, or is dropped as a duplicate or
as covered), or after 32 cycles in which an entry was kept for it. Counting
only cycles in which the queue has a free entry, a claim and its handover
last at most 34 cycles. A page that misses on one port at least once in
every 32 cycles, as the only missed page of that port, therefore enters the
queue, or is found in it or covered, within 6 x 34 = 204 such cycles. A port
with several missed pages gets one of them in per claim.

4 Maintenance operations
========================

4.1 Ordering
------------

Refills, invalidations and entry reads are performed one at a time in the
core domain. When a refill and an AHB-Lite operation both wait, they are
taken in turn. Each operation reserves bank slots for one cycle and is
performed in that cycle's S3 stage, so a maintenance operation and a lookup
never meet in a bank. A lookup in the same bank and cycle as an invalidation
or entry read (slot 1) sees the entries as they were before the operation.

An accepted refill is written within 24 core_clk cycles. The bound is
reached by a refill accepted in the cycle after another refill was taken,
which waits 5 cycles for the rest of that refill, 8 for an entry read taken
in turn and 6 for the refill accepted ahead of it, and is written 5 cycles
after it is taken.

4.2 Refill
----------

An accepted refill is installed when a sent miss queue entry has the same
VPN, ASID and VMID and is not stale. The entry is then freed. Otherwise the
refill is dropped, and a matching stale entry is freed.

A 4 KB page is written into bank VPN[1:0]. A 2 MB or 1 GB page is written
into all four banks. A 4 KB refill takes both slots of its own bank, a 2 MB
or 1 GB refill both slots of every bank, and a dropped refill none. In the
refill cycle a bank serves no lookup. It looks up the refill's own VPN, ASID
and VMID, and overwrites the matching entry if there is one. Otherwise it
writes the lowest-numbered invalid entry, and if every entry is valid, the
pseudo-LRU victim.

When the refill is written, every unsent miss queue entry that the page
covers is removed, and every lookup of a covered page that is still in
flight is marked so that its miss is dropped. Sent entries that the page
covers are kept until their own refills return.

4.3 Pseudo-LRU
--------------

Each bank keeps a binary tree of ENTRIES-1 bits over its entries. With fewer
than 32 entries, the tree is the 32-entry tree without the nodes whose upper
half holds no entry. A hit or a write of entry i sets every node on the path
to i to point away from i. Both compare ports of a cycle update the tree,
port 0 first. A hit updates the tree in the cycle after its match, so a
refill in the next cycle chooses its victim without that hit. A refill's
write updates the tree in the cycle after the refill cycle. A lookup whose
matched entry fails its parity check updates the tree as a hit does. The
victim is found by following the nodes from the root.

4.4 Invalidation
----------------

An invalidation takes slot 0 of every bank for one cycle and clears every
matching entry. The following table gives the four kinds.

=========== ================================================================
Kind        Entries cleared
=========== ================================================================
0 by VA     Those that a lookup of the given VPN, ASID and VMID would match
1 by ASID   Non-global entries with the given ASID and VMID
2 by VMID   Entries with the given VMID
3 all       Every entry
=========== ================================================================

At the same time every sent miss queue entry is marked stale and every unsent
entry is removed, so a page walk that started before the invalidation never
installs its result. The AHB-Lite write that starts an invalidation completes
only after this.

4.5 Entry read and parity injection
-----------------------------------

An entry read takes slot 0 of the addressed bank for one cycle and returns
the tag fields, the valid and parity bits, and the PPN and attributes of copy
A. With parity injection requested, the stored parity bit of the entry is
inverted in the same cycle, after it has been read. A lookup on slot 1 in
that cycle is checked against the parity bit as it was before the
inversion.

5 Resets
========

While the core domain is in reset, req_ready, refill_ready, resp_valid and
miss_valid are low, and every core domain state is cleared: replay buffers,
miss queue, pending maintenance operations and all entries. A refill that
arrives after a core reset matches no miss queue entry and is dropped. The
first request presented while req_ready is high after reset is accepted.

While the fabric domain is in reset, and for the two fabric_clk cycles of its
synchronizer after fabric_rst_n rises, ahb_hreadyout is low and ahb_hresp is
OKAY. The address phase of a transfer is captured whenever ahb_hready is
high, also during reset, so a transfer started in the first cycle after
fabric_rst_n rises waits and is then performed.

A transfer whose data phase has begun but not ended when the fabric domain
enters reset is cut, and nothing of it is performed after the reset. If the
master holds the data phase through the reset (ahb_hready low), the transfer
ends with an ERROR response that begins on the third fabric_clk edge after
fabric_rst_n rises. If ahb_hready is high during the reset, the address
phase then on the bus is captured in place of the cut transfer, which gets
no response. The outcome of a cut transfer depends on the register, as the
following table gives.

=============================== ================================================
Register                        Outcome of a cut transfer
=============================== ================================================
Not marked core, write          Not written, so the register keeps its reset
                                value of 0
Not marked core, read           No data
Core                            The command is performed at most once. A
                                command that the core domain had already taken
                                is completed there and its result is dropped.
                                Otherwise it is not performed.
=============================== ================================================

A core command acts on the values that INV_VPN_LO, INV_VPN_HI, INV_ID and
ENTRY_SEL held when its data phase began, also when a fabric reset clears
these registers before the core domain takes the command.

STATUS[0] follows core_rst_n within five fabric_clk cycles, because the
fabric side sees the core domain's own registered reset through a two-flop
synchronizer. A transfer that needs the core domain (section 6) while the
core domain is in reset ends with an ERROR response. So does such a transfer
during which the core domain enters reset, unless the core domain had
already performed its command and its answer reached the fabric side no
later than the reset. The transfer then ends OKAY with the command's result.
Otherwise the command may have taken effect or not. Every such command can
be repeated without harm. Each command carries a tag bit that the fabric
side toggles for every new command and that the core side returns with its
answer. The tag keeps its value through a fabric reset alone. An answer that
arrives late for a command already ended, with ERROR or by a fabric reset,
is therefore never taken as the answer to the next command.

6 AHB-Lite registers
====================

6.1 Register map
----------------

Registers are 32 bits wide at word addresses. The following table lists
them. Core marks a register whose access is a command to the core domain,
which inserts wait states until the command has been performed.

====== ============= ===== ==== ===============================================
Offset Name          Type  Core Fields
====== ============= ===== ==== ===============================================
0x00   INFO          RO    no   [7:0] ENTRIES, [11:8] number of banks (4)
0x04   STATUS        RO    no   [0] core domain out of reset
0x10   INV_VPN_LO    RW    no   [31:0] VPN[31:0] for invalidation by VA
0x14   INV_VPN_HI    RW    no   [3:0] VPN[35:32]
0x18   INV_ID        RW    no   [15:0] ASID, [23:16] VMID
0x1C   INV_CMD       WO    yes  [1:0] kind (section 4.4), starts an invalidation
0x20   ENTRY_SEL     RW    no   [4:0] entry index, [9:8] bank
0x24   ENTRY_CMD     WO    yes  [0] inject parity error, any write reads the entry
0x30   ENTRY_TAG_LO  RO    no   [31:0] VPN[31:0]
0x34   ENTRY_TAG_HI  RO    no   [3:0] VPN[35:32], [5:4] size, [6] G, [7] valid, [8] parity
0x38   ENTRY_ID      RO    no   [15:0] ASID, [23:16] VMID
0x3C   ENTRY_PPN_LO  RO    no   [31:0] PPN[31:0]
0x40   ENTRY_PPN_HI  RO    no   [3:0] PPN[35:32], [13:4] attributes
0x50   PARITY_LOG    RO    yes  [31] error seen, [23:16] count, [6:5] bank, [4:0] index
0x54   PARITY_CLEAR  WO    yes  Any write clears PARITY_LOG
====== ============= ===== ==== ===============================================

Unused bits read as 0, and unused write data bits are ignored. The RW
registers are 0 after fabric reset. ENTRY_TAG_LO to ENTRY_PPN_HI hold the
result of the last entry read, and are 0 after fabric reset. An entry read
returns the VPN and PPN as the refill gave them, also the bits below the size
of a large page. Every field of an invalid entry other than its valid bit is
undefined. A read of a WO register returns 0. A write to an RO register, an
access to an offset that is not listed, and a transfer with ahb_hsize other
than 2 end with an ERROR response.

6.2 Transfer timing
-------------------

A register that is not marked core completes with one wait state. A WO
register that is read needs no core domain and returns 0 also while the core
domain is in reset. A core register completes when the core domain has
performed the command, typically within 8 fabric_clk cycles. An ERROR
response takes two cycles, as AHB-Lite requires. A decode error (section 6.1)
ends with ERROR after one wait state. ahb_hrdata is valid in the cycle in
which ahb_hreadyout is high for a read.

6.3 Invalidation and entry read
-------------------------------

A write to INV_CMD starts an invalidation with the operands in INV_VPN_LO,
INV_VPN_HI and INV_ID. A write to ENTRY_CMD reads the entry at ENTRY_SEL
into the ENTRY\_ registers, and with bit 0 set also inverts its stored parity
bit (section 4.5). Both writes complete after the operation.

6.4 Parity log
--------------

Each bank reports a parity error of a matched entry in S4, at most one per
bank per cycle (compare port 0 first). PARITY_LOG[31] is set by the first
error after a clear, and bits [6:5] and [4:0] then keep that error's bank and
index. Bits [23:16] count the cycles with at least one error and stop at 255.
When several banks report in one cycle, the lowest bank is kept.

7 Scan
======

Every flop is on a scan chain. The following table gives the chains of each
level. scan_in and scan_out are unconnected in the RTL and are connected when
the chains are stitched.

=============== ========= ==========================================
Level           Chains    Clock domain
=============== ========= ==========================================
dtlb_bank       2         core_clk
dtlb_reqresp    2         core_clk
dtlb_top (own)  2         chain 0 core_clk, chain 1 fabric_clk
=============== ========= ==========================================

At the top, scan_in[1:0] and scan_out[1:0] are the top's own chains,
[3:2] reqresp's, and [4+2b+1:4+2b] those of bank b.

8 Requests that meet
====================

The following table gives the outcome wherever requests can meet on one
address or resource.

============================================ ==================================================================
Case                                         Outcome
============================================ ==================================================================
Two ports to one page in one cycle           Merged into one lookup and answered in the same cycle, each port with its own fault
Three pages in one bank in one cycle         Two are served (replayed ones first, then lower port), and the third port is replayed in a later cycle
A lookup and a refill of the same page       A lookup that reaches S3 after the write hits. One before it misses, and its miss is dropped
A refill and an invalidation                 Performed in the order taken. A refill taken after the invalidation is dropped when its miss was sent before it
An entry read and a refill of that entry     Performed in the order taken, so the read returns the entry before or after the write accordingly
A miss and an arriving refill                The miss is dropped if the accepted refill covers it, and the core retries and hits after the write
Two misses to one page                       One walk, because the later miss is dropped while the first is queued
A refill for a page that is already held     The bank overwrites the matching entry, so no page is held twice
A core reset alone                           Core state cleared, no req or refill transfer accepted until reset ends, and AHB core commands end with ERROR unless already performed and answered before the reset (section 5)
A fabric reset alone                         AHB-Lite waits until reset ends, a cut transfer is performed at most once, and a core command already taken completes with its result dropped (section 5)
============================================ ==================================================================

9 Partition ports
=================

9.1 dtlb_bank
-------------

All outputs come from flops, and all inputs except scan_in are registered
on arrival. Slot s of a bus uses the s-th field. The following table lists
the bank's ports.

==================== ===== ====== ===========================================
Port                 Dir   Width  Description
==================== ===== ====== ===========================================
core_clk             in    1      Core clock
core_rst_n           in    1      Synchronous reset, active low
lookup_valid         in    2      Slot carries a lookup or a maintenance marker
lookup_maint         in    2      Slot is reserved for the held maintenance operation
lookup_vpn           in    72     VPN per slot
lookup_asid          in    32     ASID per slot
lookup_vmid          in    16     VMID per slot
result_hit           out   2      Lookup hit (S4), parity checked
result_ppn           out   72     4 KB PPN per slot, 0 without a hit
result_attr          out   20     Attributes per slot, 0 without a hit
maint_op             in    2      0: none, 1: refill, 2: invalidate, 3: entry read
maint_kind           in    2      Invalidation kind (section 4.4)
maint_vpn            in    36     Refill or invalidation VPN
maint_asid           in    16     Refill or invalidation ASID
maint_vmid           in    8      Refill or invalidation VMID
maint_size           in    2      Refill page size
maint_ppn            in    36     Refill PPN
maint_attr           in    10     Refill attributes
maint_index          in    5      Entry read index
maint_inject         in    1      Entry read also inverts the parity bit
entry_valid          out   1      Entry read data valid, one cycle
entry_tag_valid      out   1      Entry valid bit
entry_vpn            out   36     Entry VPN
entry_asid           out   16     Entry ASID
entry_vmid           out   8      Entry VMID
entry_size           out   2      Entry page size
entry_global         out   1      Entry G bit
entry_parity         out   1      Stored parity bit
entry_ppn            out   36     PPN from copy A
entry_attr           out   10     Attributes from copy A
entry_error          out   1      Parity error of a matched entry, one cycle
entry_error_index    out   5      Index of that entry
scan_en              in    1      Scan shift enable
scan_in              in    2      Scan chain inputs
scan_out             out   2      Scan chain outputs
==================== ===== ====== ===========================================

The maint\_ inputs are held stable by the top from before the operation's
marker is issued until the operation is acknowledged. A marker on slot 0
alone performs an invalidation or an entry read, and markers on both slots
perform a refill. In S3 the bank performs the operation that maint_op
names. Entry read data are registered at the end of S4, with the result
flops.

Counted from the cycle in which core_rst_n changes (cycle 0), result_hit,
entry_valid and entry_error are low from cycle 3 of a reset, and the inputs
of cycle 1 after core_rst_n rises are the first that the bank uses. The
registered reset clears the S3 flops at the end of cycle 1, and the outputs
are registered from them at the end of cycle 2.

9.2 dtlb_reqresp
----------------

All outputs come from flops. All inputs except result\_ and scan_in are
registered on arrival. The result\_ inputs feed the response crossbar
directly, because a register there would add a seventh cycle of latency.
Bank b's slot s uses index 2b+s of the lookup\_ and result\_ buses. The
following table lists the ports of reqresp.

==================== ===== ====== ===========================================
Port                 Dir   Width  Description
==================== ===== ====== ===========================================
core_clk             in    1      Core clock
core_rst_n           in    1      Synchronous reset, active low
req_vpn              in    216    VA[47:12] of each port, port p at [36p+35:36p]
req\_, resp\_        ...   ...    Other fields as the top ports (sections 2.2, 2.3)
lookup_valid         out   8      Per bank and slot
lookup_maint         out   8      Per bank and slot
lookup_vpn           out   288    Per bank and slot
lookup_asid          out   128    Per bank and slot
lookup_vmid          out   64     Per bank and slot
result_hit           in    8      Per bank and slot
result_ppn           in    288    Per bank and slot
result_attr          in    80     Per bank and slot
miss_valid           out   1      One cycle: a queue entry is handed to the top
miss_vpn             out   36     Its VPN
miss_asid            out   16     Its ASID
miss_vmid            out   8      Its VMID
miss_credit          in    1      One cycle: the top has freed one miss buffer place
reserve_valid        in    1      A maintenance operation waits, held until acknowledged
reserve_op           in    2      1: refill, 2: invalidate, 3: entry read
reserve_bank         in    2      Bank of an entry read
refill_vpn           in    36     Refill VPN, held with reserve_valid
refill_asid          in    16     Refill ASID
refill_vmid          in    8      Refill VMID
refill_size          in    2      Refill page size
refill_global        in    1      Refill G bit
refill_accepted      in    1      One cycle: the top accepted a refill in the cycle before
refill_accepted_vpn  in    36     Its VPN
refill_accepted_asid in    16     Its ASID
refill_accepted_vmid in    8      Its VMID
refill_accepted_size in    2      Its page size
refill_accepted_glo\ in    1      Its G bit (refill_accepted_global)
reserve_ack          out   1      One cycle: the operation was performed or dropped
reserve_dropped      out   1      With reserve_ack: the refill was dropped
scan_en              in    1      Scan shift enable
scan_in              in    2      Scan chain inputs
scan_out             out   2      Scan chain outputs
==================== ===== ====== ===========================================

The top's miss buffer has four places, and reqresp starts with four credits.
reserve_ack is given in the cycle in which the marker is in S3, or for a
dropped refill when the decision is made. The top lowers reserve_valid in the
cycle after reserve_ack and may raise it for the next operation one cycle
later.
