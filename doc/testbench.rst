.. ============================================================================
.. testbench.rst  Top-level testbench of dtlb_top
.. ============================================================================

===========================
Timbales-DTLB testbench
===========================

The testbench dtlb_tb drives dtlb_top through its ports alone and checks
every transfer against a reference model written from the interface
specification. It is built by Verilator with ``--binary --timing`` and runs
once for each entry of its run list, selected by ``+test=NAME`` (and
``+seed=N`` where a run draws random numbers). Several names separated by
commas run one after the other in one simulation, with a reset of both
domains between them. A run ends with the line
BENCH PASS, or with BENCH FAIL and the reason when any check has failed.
Section numbers in the tables refer to the interface specification
(doc/interface.rst).

1 Structure
===========

The testbench holds one instance of the design, named dut. The core clock
period comes from ``+period_ns`` (1.067 ns by default). The fabric clock
period comes from ``+fabric_period_ns`` (4.0 ns by default) and its offset
from ``+fabric_phase_ns`` (0.37 ns), so the two domains stay asynchronous,
and a run may change the fabric period while it runs. Inputs
change on the falling edge of their clock and outputs are sampled on the
rising edge. The following table lists the files of the testbench and the
parts that they contain.

===================== =======================================================
File                  Contents
===================== =======================================================
dtlb_tb.sv            Clocks, the design, the parts below and the watchdog
dtlb_tests.sv         The runs, resets and AHB-Lite command sequences
dtlb_lsu_driver.sv    Six request ports, each with its own request queue
dtlb_l2_model.sv      L2 TLB with a page table that the runs control
dtlb_fabric_master.sv AHB-Lite master with the slave response checks
dtlb_scoreboard.sv    Port monitors, order, latency and protocol checks
dtlb_reference_model  Entries, pseudo-LRU trees, walks and the parity log
dtlb_bench_pkg.sv     Constants, types and page helpers
fakeram_32x46.sv      Simulation model of the payload SRAM macro
===================== =======================================================

The L2 TLB model answers each walk with exactly one refill that repeats its
VPN, ASID and VMID, after a delay drawn from a range that the run sets, and
in random order when several are due. The translation is taken from the page
table when the walk is transferred, so a remap after that point leaves the
walk with the old translation. Pages that no region covers are 4 KB pages
with a hashed PPN. Regions give 2 MB, 1 GB and global pages, and the
unused low PPN bits of a large page carry random values, or a fixed PPN that
the run sets. miss_ready can be always high, random or held low, and single
refills can be held back.
miss_ready stays low until the first core reset has been released, because
the miss\_ outputs show power-up values until that reset has acted and the
scoreboard judges no transfer before it.

The AHB-Lite master is normally reset together with the slave, so it drops a
transfer whose data phase fabric_rst_n cuts. A run can have it hold its data
phase through the reset instead, as a master outside the fabric reset domain
does, and wait for the slave's response afterwards.

2 Reference model
=================

The model keeps, for each bank and entry, a short history of versions. A
version holds the tag fields, the PPN, the attributes, a valid bit and the
parity state, and the window of S3 cycles in which it was written. A lookup
whose S3 falls inside a window may see either side, and outside every window
it must see exactly one outcome. Lookups follow multi-hit priority (lowest
index), and the permission check is made per port from the returned
attributes.

Seen from the ports, the cycle in which a maintenance operation is
performed is known only within a window. The following table gives the
window of each operation.

================== =============================================================
Operation          Window of its S3 cycle
================== =============================================================
Refill             2 to 24 cycles after the transfer at the refill port
Invalidation       From the INV_CMD address phase to the end of its data phase
Entry read         From the ENTRY_CMD address phase to the end of its data phase
================== =============================================================

A refill is placed as the design must place it. It goes over its own tag,
else into the lowest invalid entry, else into the pseudo-LRU victim, and a
2 MB or 1 GB page is written to all four banks. The model keeps each bank's tree of 31 nodes with
a known flag per node. A hit updates the tree one cycle after its S3, and a
node that a hit and a refill write both set in an uncertain order becomes
unknown.

A missed lookup may raise a walk unless an accepted refill covers its page.
The refill covers it when the lookup's S3 comes 3 or more cycles after the
refill's transfer at the refill port and before its write, wherever the
refill waits in the meantime. The one exception is an invalidation begun by
then, which may be performed first and make the refill stale, so that it is
dropped. A walk that only covered misses can have raised is an error.

Refills are matched to the walks that the testbench saw on the miss port. A walk
is stale for an invalidation when it was offered on the miss port before the
invalidation started, and fresh when every miss that may have raised it came
after the invalidation ended. A stale walk's refill is never installed. Where
the order of a refill and an invalidation is open, the entry is held as
maybe present, so a lookup may hit with that translation or miss, and any
other translation is an error. A bank whose placement has become uncertain
(a maybe entry below the lowest invalid one, or an unknown tree node on the
victim path) accepts any entry that matches and skips its entry read checks
until every entry of the bank is known to be invalid.

The parity log is rebuilt from the lookups that missed on a matched entry
with a bad parity bit. It counts one for each S4 cycle with such a miss and
keeps the bank and index of the first one after a clear (lowest bank
first).

3 Checks
========

The scoreboard checks every core_clk cycle against the rules in the
following table.

============================ ====================================================================
Check                        Rule
============================ ====================================================================
Answers                      Every accepted request answered once, per port in order, within 200 cycles
Latency                      6 cycles; one more for each cycle in which the request lost its bank
Lost arbitration             Only to two other pages of its bank, to higher priority, or to maintenance
Merging                      Never loses to a lookup of its own page; merged ports answered alike
Waiting requests             At most two per port at the end of any cycle
req_ready                    Follows the rule of section 3.3 exactly, low during core reset
Response content             Hit, PPN (low bits from the VPN for large pages), attributes as the model
Faults                       From each port's access type and req_user, only with resp_hit
Idle outputs                 resp\_ fields 0 outside resp_valid and on a miss
Miss port                    Held while miss_ready is low, one walk per page, at most eight outstanding
Miss order                   Walks leave in the order in which their misses entered the queue (directed runs)
Walk origin                  A walk follows a miss of its page that no accepted refill covered
                             (section 2)
Stale walks                  A walk offered before an invalidation never installs
Core reset                   req_ready, refill_ready, resp_valid and miss_valid low on the sixth edge
                             after core_rst_n falls, for pulses of any length from four cycles.
                             resp_valid and miss_valid stay low until the core domain leaves reset.
                             State cleared also by a short pulse
Ready after core reset       All of req_ready and refill_ready rise on one edge, at the latest the
                             sixth after core_rst_n rises. The first requests accepted then are
                             answered exactly six cycles later, except one that loses its bank
AHB-Lite                     Exactly one OKAY wait state before the response of every transfer that
                             carries no core command, ERROR responses included. ERROR in two cycles,
                             HREADY low and then high with HRESP ERROR in both. OKAY when idle and
                             while another slave holds HREADY low. A core command that lies wholly
                             inside a core reset (core_rst_n low for more than six cycles) never ends
                             OKAY. The largest wait of a core command is printed with the statistics
Registers                    INFO, STATUS, read-back masks, WO reads 0 (also during a core reset),
                             entry and parity results, PARITY_LOG 0 after a clear or a core reset
Large-page entries           A read of an entry that holds a 2 MB or 1 GB page gives its size, G,
                             ASID, VMID, attributes and parity, the refill's whole VPN and the PPN
                             bits above the page size, as the model holds them. It fails where the
                             model cannot tell the entry's content. Every other entry read also
                             returns the whole VPN
Fabric reset                 hreadyout low during reset and two cycles after, transfer then served
============================ ====================================================================

4 Runs
======

The following table lists the runs.

================ ===================================================================================
Run              Contents
================ ===================================================================================
workload         32 pages warmed by refills, then 2,500 cycles of six requests per cycle with no
                 bank seeing more than two pages; prints the figures below
conflict         Six-wide random traffic over many pages per bank and four 2 MB regions refilled
                 back to back, six pages of bank 0 every cycle while a 4 KB refill is written,
                 and 40 pages of bank 0 from every port, so that its refills keep taking its slots
order            Case C5 first, where ports 1 and 5 share one replayed lookup while port 3 holds the
                 same page in S0 behind its own waiting request, and every answer must come in the
                 cycle that sections 3.2 and 3.3 give. Then case R2 (six pages of bank 0 from all
                 ports, then new requests to banks 1 and 2), repeated 24 times, and case R5 (latency
                 after a conflict returns to 6)
merge            Case R3: loads, stores, user and supervisor accesses to one page in one cycle
                 for all eight R, W, U combinations, the merge slot sweep (every pair of ports
                 merged in both slots of every bank, with exact answer cycles), a global page
                 from two ASIDs, and the global page sweep
walks            Case R4: four 4 KB pages of one 2 MB page (one entry per bank, read back), a page
                 looked up every cycle during its walk, twelve misses with miss_ready held low,
                 random miss_ready, a refill of reserved size, multi-hits of a 2 MB page over
                 the 4 KB pages of its range at seven entries of every bank on both compare
                 ports, and the order of walks from single and paired misses with their own
                 VMIDs, with a pair placed in every two of the eight queue entries.
                 A page that is the second miss of every cycle during its walk is walked once.
                 Misses in every two of the eight bank slots in one cycle are both walked.
                 Unsent misses in every ordered pair of queue entries leave oldest first.
ahb              Register map, ERROR responses, wait states of another slave, a 2 MB page and a
                 global 1 GB page read back from every bank, entry reads of all page kinds,
                 invalidation of each kind, parity injection and log, a pseudo-LRU eviction,
                 every bank filled and then 32 pages evicted from each with hits in between,
                 and case R6
stale            Case R7 with invalidation by VA, by ASID and of all, and with the held refill
                 arriving while the invalidation is in flight
traffic          Case R8: six-wide random traffic with remaps and invalidations of every kind
reset            Core reset alone and fabric reset alone in mid-traffic, with the accesses of
                 section 5 in the first cycle after each, WO reads, illegal accesses and a command
                 during a core reset, a logged parity error that the core reset clears, and requests
                 on all six ports (two pages per bank at most) that wait through a 12-cycle and a
                 4-cycle core reset. A 12-cycle core reset then falls while six pages of bank 0
                 arrive on every port, so ports are waiting, and the six requests that replace that
                 traffic must be the only answers after it, six cycles after req_ready rises on all
                 ports
parity           Injected tag errors, the miss and log they cause, two banks in one cycle,
                 the count stopping at 255, and the overwriting refill, then every entry of
                 every bank filled with its own ASID and VMID, hit on both compare ports, read
                 and injected in turn under slot 1 traffic, with the log read back for each
random           A seeded mix of the above, with both resets, stalled ports that change their
                 request and random miss_ready. The run list plays seeds 1 to 5 in one simulation
                 (``+seed=1 +last_seed=5``), each after a reset of both domains
cases            The scenario files of tests/cases
bridge           An entry read cut by a four-cycle fabric reset, followed at once by an entry read
                 of bank 0 index 0, which must return its own entry. The reset falls at three
                 points of each of the first seven core cycles of the first read's data phase with
                 fabric_clk at 0.85 ns, where the first read carries the command tag of the second,
                 and at two points of each with fabric_clk at 0.13 ns, where it carries the other
                 tag (``+fast_fabric_period_ns``). At 0.13 ns the first read is also cut twice
                 before the core domain performs it, by 12-cycle resets around a second cut read,
                 so that a third read of bank 0 index 0 carries its tag again and must return its
                 own entry
refill_cover     A 2 MB refill accepted in the cycle after a 4 KB refill, behind which it waits,
                 while port 2 looks up another page of the 2 MB page from its acceptance on.
                 That page must not be walked. Then the same with the 2 MB refill released 0 to
                 12 cycles into an entry read, and released behind a 4 KB refill 0 to 10 cycles
                 into an invalidation, where the page may be walked once at most
repeated_miss    A new missed 4 KB page of bank 0 on port 0 and of bank 1 on port 1 in every
                 cycle, L2 TLB latency 4. Port 5 repeats a page of bank 3 after every miss, which
                 must be walked within 204 cycles of its first miss and then hit. Before that,
                 ports 2, 3 and 5 lose one miss together behind held duplicate misses of ports 0
                 and 4, and port 3's next miss enters in the second place just as the claim passes
                 from port 2 to port 3, so port 5 must be walked within CLAIM_TURN_BOUND (20)
                 cycles of that miss
command_cut      INV_CMD for a page that nobody holds and ENTRY_CMD with injection for bank 2
                 entry 5, each cut by a fabric reset 1 to 5.5 fabric cycles into its data phase
                 for 4 to 6 cycles, while the master holds the data phase. Six ports look up two
                 pages in each of banks 0 to 2, so an invalidation shows as a cycle in which each
                 of these banks loses a lookup
operand_cut      ENTRY_CMD with injection for bank 2 entry 5, cut by a fabric reset in the first
                 cycle of its data phase for 4 to 6 cycles, while refills of port 3's misses keep
                 the maintenance path busy. The master is reset with the slave. Port 3 starts 0
                 to 5 core cycles after a fabric_clk edge, so the command meets the refills at
                 every point of a refill's six cycles
admission        Fair miss admission with every queue entry held by a walk, so that each released
                 refill frees one entry. Twelve claim handovers to a lone waiting port, which
                 cover every distance from the last holder towards even and odd port numbers.
                 Six and then four waiting ports, where each freed entry must go to the next
                 of them in port order after the last holder, across port 5 to port 0. An entry
                 kept for a silent claiming port against another port's misses, which the
                 claiming port must take with a miss 30 cycles after the freeing refill and
                 must have lost at 86 cycles. Then three 2 MB refills and one 1 GB refill, each
                 accepted behind two listed refills, so that every place of the list is used,
                 over an unsent queued 4 KB page inside the large page, which is never walked
================ ===================================================================================

The stale and traffic runs share one entry of the run list
(``+test=stale,traffic``), because signoff takes twelve runs at most. For the
same reason the cases run and the five directed runs refill_cover,
repeated_miss, command_cut, operand_cut and admission share one entry, and a
line ``run NAME from cycle C`` places a failure among them. Each sweep of
these runs stops at its first failing step. The bench of the request/response
partition (designs/dtlb_reqresp.json) runs cases and admission in one entry.

At 0.13 ns the fabric reset keeps the bridge's request low for less than one
core_clk cycle, so the core half can miss the fall and answer the first read.
The fabric half must then drop that answer, because its tag differs, and raise
the request again. At 0.85 ns the core half sees the request fall and rise
while it still holds the first read, and must drop it.

The bridge run then sweeps a one-cycle core reset against the same cut. The
first read is cut at 0.13 ns, so the core half answers it while the fabric
half waits for the second read, and fabric_clk returns to 4.0 ns with that
answer still in the fabric half's synchronizer. The core reset falls 1 to 7
cycles after the fabric reset, for fabric resets 4 to 6 cycles into the first
read's data phase (21 cases). The second read must end with ERROR or return
its own entry. The sweep catches a core half that loads its answer's tag when
it takes a command instead of when the command ends.

In command_cut and operand_cut a cut command may act once or not at all, and
must never act on operands that the fabric reset cleared. An invalidation
must take the slots of banks 0 to 2 in one cycle at most, and the page with
VPN, ASID and VMID 0 in bank 0 must still hit. After an entry read, the
ENTRY\_ registers must read 0 or bank 2 entry 5, the page at bank 0 entry 0
must hit, and PARITY_LOG must record no error in bank 0. Either response
ends a cut transfer that the master holds.

The merge slot sweep of the merge run places a merged pair of ports in each
slot of each bank, for all 15 pairs of ports, so that every port is merged
into a lookup led by each lower port in all eight slots (120 cases). The pair
looks up a resident page of the bank from an idle design. For slot 0 the
pair arrives alone, and both ports must answer six cycles after acceptance.
For slot 1, the two lowest and the highest of the other four ports bring
three more pages of the bank in the cycle before. The highest of these loses
and takes slot 0 as a replay in the cycle in which the pair is issued, so it
answers seven cycles after its acceptance, in the same cycle as the pair,
which answers six cycles after its own. A member left out of its lookup
answers one cycle late. The sweep then reports the answer cycles of every
port, and the scoreboard's merging check reports the request as not merged
with the lookup of its own page. The sweep stops at its first failing case.

The global page sweep at the end of the merge run reaches the G bit and the
valid bit of every entry. After an invalidation of all entries, every entry
of every bank is read and must return valid 0. Every entry then receives a
global 4 KB page with its own ASID and VMID, and each page is looked up on
both compare ports with an ASID that differs from the one of its walk, so a
hit needs the entry's G bit. Each entry is then read back and must return
valid 1, G 1 and the ASID and VMID of its walk. The sweep checks these reads
itself and also through the model, because the model does not compare the
reads of an uncertain bank.

In the scenario replay_lost_twice.txt of the cases run, every port loses a
request in two consecutive cycles while its next request arrives, first to
the replays of two other ports and then to a held refill of the same bank.
The replay buffer then takes a second entry while its head waits. The held
refill is needed because a replay of port 0 loses only to maintenance. The
sequence runs twice, the second time after one lone loss on every port.

5 Figures
=========

Every run prints ``FIGURE cycles`` with its length in core cycles. The
workload run also prints the figures in the following table.

========================== ===================================================
Figure                     Meaning
========================== ===================================================
translations_per_cycle     Responses per cycle from first to last measured response
lookup_latency_cycles      Longest request-to-response time of the measured requests
========================== ===================================================

6 Debugging
===========

Three plusargs print more without changing any check. ``+trace_from=A``
and ``+trace_to=B`` list every transfer of the request, response, miss and
refill ports from core cycle A to B. ``+trace_vpn=V`` follows every model
event of the pages with VPN V (hexadecimal), and ``+trace_ahb`` lists every
AHB-Lite transfer with its window in core cycles.

7 Limitations
=============

The testbench leaves the points in the following table unchecked, or checks
them more loosely than the interface allows, and its model is simpler than
the design in places.

========================== ============================================================================
Area                       Loose spot
========================== ============================================================================
Refill window              The write window of 2 to 24 cycles takes its upper bound from section 4.1. The
                           lower bound of 2 is the bench's own
Reset bounds               Outputs may follow core_rst_n earlier than the sixth edge, which "within
                           six cycles" allows, and answers due before the sixth edge are then not
                           required. The model and the request queues are cleared at the sixth edge
                           for every pulse length
STATUS                     Read only well inside or well outside a core reset. Its delay after
                           core_rst_n (at most five fabric_clk cycles, section 5) is not checked
Core command wait states   Any number up to the bench's limit of 400 fabric_clk cycles, also before an
                           ERROR, because the interface gives only a typical figure (8 fabric_clk
                           cycles). The largest is printed, not judged. A command that overlaps only
                           part of a core reset may end OKAY or ERROR
After a fabric reset       The wait states of a transfer whose address phase falls within four
                           fabric_clk cycles after fabric_rst_n rises are not counted
AHB-Lite traffic           Single NONSEQ transfers with idle cycles between them, and idle during an
                           ERROR. SEQ, BUSY and an address phase in the last data phase are not used
Clock phase                Every run but bridge keeps fabric_clk at 4.0 ns with one offset, so the
                           bridge's synchronizers see one fixed sequence of relative edges. The bridge
                           run uses two fixed periods and chosen reset points, and has no core reset
Large-page entry reads     The PPN bits below the page size are accepted as written or as 0, because
                           section 2.6 has the refill ignore them (the design returns them as written)
Walks during a refill      A miss covered by an accepted refill is not judged once an invalidation may
                           have been performed before the lookup, because the refill may then be dropped
                           as stale. refill_cover checks that case only by the number of walks
Repeated misses            Section 3.4 bounds the walk at 204 cycles in which the miss queue has a free
                           entry, which the ports do not show. REPEATED_MISS_BOUND applies 204 to every
                           cycle from the first miss, which is stricter. The hit that follows is
                           only required within 400 cycles, because the L2 model's refill order sets it.
                           The claim handover case relies on its own request timing to meet the
                           claim's start, and with other timing it prints a note and passes
Claim timing               The admission run requires the claiming port's page to be walked within
                           ADMISSION_BOUND (32) cycles of the transfer of the refill that frees its
                           entry, or of the silent port's return, from the 24 cycles of section 4.1
                           and a claiming port that misses in every cycle. The freed cycle itself is
                           not seen at the ports, so the end of a kept entry's 32 cycles is checked
                           only at 30 and 86 cycles after that transfer. The unsent page of the large refill cases stays in the queue
                           because four misses ahead of it fill the top's miss buffer while miss_ready
                           is low
Cut commands               An injection performed twice on the selected entry reads like none. How a cut
                           transfer ends is not judged. operand_cut relies on the refill rhythm of its
                           traffic to place the command behind a refill, and with other timing it still
                           passes but misses its case
Walk order                 Checked only in the directed sequences of the walks run, where no refill or
                           invalidation can remove a queued miss
Scenario files             AHB-Lite commands block until they end, so a scenario cannot place a reset
                           inside a command. The ahb, reset, bridge, command_cut and operand_cut runs do
                           that
Replay timing              replay_lost_twice.txt relies on a released refill taking its bank five cycles
                           after the release. With other timing it still passes but misses its case
Merged lookups             A merged lookup takes the replay class of any of its requests and the lowest
                           of their port numbers, and the first lookup of a bank in that order is taken
                           to use compare port 0 for the pseudo-LRU update
Uncertain banks            Checked loosely until emptied, and their entry reads are not compared (the
                           runs print a note). The large-page reads of the ahb run fail instead
Parity log                 The count is checked only while every logged error is certain. An injected
                           error on a lower entry of a multi-hit is not exercised
L2 model and core reset    The L2 model answers walks that it accepted before a core reset, which the
                           interface forbids an L2 TLB. The reference model then accepts the page as
                           installed or not, so the drop of such a refill is checked only loosely
Scan                       Held off (scan_en 0). The chains are checked by the project's own scan
                           shift simulation
Bridge clocks              The bridge run uses fabric_clk periods of 0.85 and 0.13 ns, outside the
                           rated clocks of section 2.1, on which the bridge's held command fields rely.
                           It is kept as a stress run. Its same-tag reset points no longer give equal
                           tags, because the tag keeps its value through a fabric reset alone. Only
                           the double cut at 0.13 ns reaches the core half's drop of a command whose
                           request fell, because at the rated clocks a fabric reset keeps the request
                           low for longer than a command is in flight
Returned tag               No run reaches a difference in the load enable of acknowledge_tag, which
                           only a capture between an answer and its sampling by the fabric half shows
Random seeds               Seeds 2 to 5 follow seed 1 in one simulation, so each starts from the model
                           and L2 page table that the one before left. The line ``random seed N from
                           cycle C`` places a failure
========================== ============================================================================
