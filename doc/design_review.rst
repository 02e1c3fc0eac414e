.. ============================================================================
.. design_review.rst  Design review findings and their coverage
.. ============================================================================

===========================
Timbales-DTLB design review
===========================

1 Findings
==========

The specification was reviewed before design work, from the requirements
and the specification alone, and a second set of cases was raised from the
specification later. Each finding was checked against the design as given in
the interface specification. The change of the request stage, in which S0
holds only registers and the same-page compare of S0 pairs moves to S1, was
reviewed in the same way from the requirements, the specification and the
RTL (C5 to C11). The following table gives each failing case, its severity,
the fix, and the testbench run (tb/dtlb_tb.sv, +test=NAME) or flow run that
covers it.

==== ======================================================================================= ======== ======================================================================================= ==============================================
#    Failing case                                                                            Severity Fix, or reason for none                                                                 Covered by
==== ======================================================================================= ======== ======================================================================================= ==============================================
R1   Registered req_ready leaves batches past the ready decision. Six requests in S0 and six  high     Each port's req_ready falls as soon as the port has a waiting request or its S0        test=conflict (back-to-back 2 MB refills under
     accepted next cycle all lose to back-to-back 2 MB refills, overflowing an 8-entry                 request lost, computed from the cycle's own arbitration. A port can then hold at most  six-wide traffic, no port over two waiting
     buffer.                                                                                           two waiting requests, and the buffer has two entries per port (twelve).                requests); pipeline model
R2   Two requests of one port issue in one cycle: six pages on bank 0 from all ports, then    high     At most one issue per port per cycle, always the port's oldest. A merged lookup counts test=order (the case as stated, one response per
     new requests on ports 4 and 5 to banks 1 and 2, so two results meet at one port.                  once for each of its ports.                                                            port per cycle); pipeline model
R3   A load on port 0 and a store on port 4 to one read-only page merge into one lookup      high     The bank returns attributes only. The fault is computed for each port in S5 from the    test=merge
     and share one fault.                                                                              attributes, the port's access type and its req_user.
R4   Lookups of P in S3 just before its refill is written miss after the write and start a   medium   Misses covered by an accepted refill from two cycles after its acceptance, or by one     test=walks (one walk per page, no page held twice,
     second walk; four 4 KB pages of one 2 MB page leave four copies in every bank.                    written while they were in flight, are dropped. A refill first looks up its own page    checked by entry reads); pipeline model
                                                                                                       and overwrites a match (M2 in section 3).
R5   After one conflict on port 2, its later requests queue behind the replayed one and are  medium   req_ready[p] is low while port p has a waiting request, so the port stalls once and     test=order
     answered at t+7 for good.                                                                         then returns to six cycles.
R6   A fabric reset during an entry read, then an invalidation: the old read's acknowledge    high     The core half starts only on a rising request seen with its acknowledge low, and       test=ahb (fabric reset during an entry read, then an
     completes the invalidation, which never runs.                                                     finishes an abandoned command without acknowledging.                                   invalidation in the first cycle after it); message model
R7   A walk for P started before an invalidation by VA returns after it and installs the     high     An invalidation marks every sent miss stale and removes unsent ones. A refill is        test=stale; message model
     old PPN.                                                                                          installed only when a sent, non-stale miss of the same VPN, ASID and VMID is queued.
R8   A refill one cycle after its reservation writes the single-port SRAMs while a lookup    medium   A reserved marker travels down the slot and the bank performs the held operation when   test=traffic (refills and invalidations under full
     is in S3.                                                                                         the marker reaches S3.                                                                 traffic, every PPN checked); pipeline model
R9   Banks 2 and 3 do not fit under the spine with H of 200 um.                              high     H/2 at least 114 um, so H is about 228 um.                                              Floorplan script of the top and the CI floorplan
                                                                                                                                                                                              check
R10  One bank budget taken at the farthest bank hides hold at the near banks by about 35 ps  medium   Bank max delays at bank 3 and min delays at the nearest bank, and reqresp's result\_    Flat timing at FF, hold on every bank's lookup\_ and
     on some 134 lookup\_ bits.                                                                        inputs alike.                                                                          reqresp's result\_ inputs
R11  A register on reqresp's result\_ inputs adds a seventh cycle.                            medium   The result\_ inputs feed the crossbar directly, and all other partition inputs are     test=workload (FIGURE lookup_latency_cycles 6); flat
                                                                                                       registered.                                                                            timing of the bank 3 result path
R12  Adding 3.5 mW to the Liberty's 2.5 mW counts each SRAM at 6 mW, and a 1% partition      medium   1.0 mW is added to each SRAM, the IR limit is split 2.5% top and 0.5% each partition,   signoff ir at each level, bump pitch in
     share leaves the top only 2%.                                                                     and the bump pitch is stated.                                                          section 9 of the specification
C1   VPNs 0x200 and 0x201 lie in one 2 MB page and both walks are sent. The first refill is  high     A covering refill removes only unsent misses. A sent miss keeps its entry, with its     test=stale (the case as stated)
     2 MB and clears the queue entry of 0x201. An invalidation then finds nothing to mark,             stale mark, until its own refill returns, and refill_vpn must repeat miss_vpn.
     and 0x201's refill installs the old PPN.
C2   Six requests per cycle to different pages of bank 0 with a 4 KB refill taking both      high     Held by the R1 rule: in cycle 0 all six S0 requests lose, so req_ready falls for cycle  test=conflict (the case as stated, no port over two
     slots. With ready computed from the buffer's free entries only, batch C is accepted               1 on every port and C is never accepted. The buffer needs no more than twelve entries. waiting requests); pipeline model
     in cycle 1 and overflows a 12-entry buffer.
C3   The slave stays in reset two cycles after fabric_rst_n rises while ahb_hreadyout is     high     ahb_hreadyout is low while the internal fabric reset is active, and the address phase   test=reset (a write in the first cycle after
     high, so a write in the first cycle after reset completes with OKAY and is lost.                  is captured also during reset, so the transfer waits and is then performed.            fabric_rst_n rises)
C4   A tag bit flips so that an entry matches another page. The parity error is only         high     A parity error on the matched entry forces resp_hit low and raises a normal miss, and   test=parity
     logged, and the wrong PPN is returned as a hit.                                                   is logged. The refill that follows overwrites the entry through its own-tag lookup.
C5   Case worked and found sound. Port 1 waits on page A, port 3 waits on page B with a new  none     None needed. same_page[1][5] compares port 1's head entry A with port 5's A (1), and    test=order (the case as stated, every answer
     request for A in S0, and port 5 has a new request for A, with A and B in one bank. Port          same_page[3][5] port 3's head entry B with A (0), because a port's candidate is its     in the cycle that sections 3.2 and 3.3 give),
     3's S0 request equals port 5's but must wait for B.                                              oldest entry. Ports 1 and 5 take slot 0 as a replayed group led by port 1, port 3's B   test=conflict, test=traffic, test=reset and
                                                                                                      takes slot 1, and port 3's read pointer moves to its A, which issues in the next cycle. test=random (a replay head merged with a new
                                                                                                                                                                                              request in 7 to 40 cycles a run)
C6   Case worked and found sound. Port 2 waits on page P and has a new request for Q in S0,  none     None needed. same_page[2][4] compares port 2's candidate, its head entry P, with Q (0), test=conflict, test=traffic, test=reset and
     and port 4 has a new request for Q. Port 4 must not merge with port 2's Q, which may             so port 4 leads its own lookup and is answered at t+6. Port 2 issues P, its read        test=random (6 to 12 cycles a run, with the
     issue only after P.                                                                              pointer moves to Q, and Q issues in the next cycle, in order.                           scoreboard's merge and order checks)

C7   Case worked and found sound. A 2 MB refill takes both slots of all four banks while six none     None needed. In these cycles every port either waits, so its candidate is its oldest    test=conflict and test=traffic (all slots
     requests are in S0 and six more are accepted. The six wait, the next six queue behind            entry, or has no new request.                                                           reserved with six candidates in 5 and 19
     them, req_ready is low for three cycles, no port holds more than two requests, and both                                                                                                  cycles). Consecutive markers cannot occur and
     batches are answered in order at t+7. The next refill's marker comes at least six                                                                                                        are in no run
     cycles later, because the top starts an operation only after the acknowledge from S3
     and an idle cycle. Markers forced into two consecutive cycles give two waiting requests
     per port and t+8.
C8   Case worked and found sound. The core reset reaches reqresp while six requests are in   none     None needed. s0_valid and pending are 0 after reset, so stale or unknown request        test=reset (six requests in S0 at the reset,
     S0, and six more are accepted in that cycle because req_ready is registered and falls            entries reach no leader, member or slot. Requests accepted                              and answers at t+6 after resets of 12 and 4
     one cycle later. All of them, every waiting request and the slots in S2 to S5 are                in the reset cycle are cleared, as section 2.1 of the interface specification states.   cycles, and after a 12-cycle reset that falls
     cleared. The request entries have no reset and keep stale values.                                                                                                                        while ports wait on bank 0)
     req_ready rises one cycle after reqresp leaves reset, and requests accepted then are
     answered at t+6.
C9   Case worked and found sound. s0_equal of ports p < q against the old                    none     None needed. The old flag and the S0 fields were loaded from the same pins in the same  Yosys equiv_induct of both reqresp versions,
     s0_same_page[p][q], the registered compare of the pins, for the same S0 values, with             cycle, with no reset and no enable, so s0_equal equals the old flag in every cycle      run once and not kept, test=workload (6.000
     s0_valid low, and with unknown or stale S0 fields after reset.                                   after the first clock edge, also with unknown bits. An induction check in Yosys proved  per cycle, latency 6) and the four-state reset
                                                                                                      every reqresp output equal before and after the change. Latency, throughput and the     run
                                                                                                      order on each port are unchanged.
C10  Section 9.2 of the interface specification gives reqresp's req\_ ports as the top's     low      The table of section 9.2 lists req_vpn (in, 216, VA[47:12] of port p in bits            None, a document. The bench drives dtlb_top
     ports of section 2.2, which carry req_va of 288 bits. reqresp now has req_vpn of 216             [36p+35:36p]), and the other req\_ and resp\_ ports stay as at the top.
     bits, so its request port is specified wrongly.
C11  Two cases above are in no run. No run merges a replay head with a new request while a   low      test=order gains the sequence of C5, and test=reset starts one core reset while six     test=order, test=reset. Both cases are
     port between them waits with the same page in S0 (C5). At every core reset in                    pages of bank 0 arrive every cycle, as in test=conflict.                                reached, as a probe of the arbiter's pending,
     test=reset and test=random +seed=1 no port was waiting, so the replay buffer is never                                                                                                    s0_valid and slot choice showed in one run
     cleared with an entry in it (C8).                                                                                                                                                        (not kept)
==== ======================================================================================= ======== ======================================================================================= ==============================================

The review found the following points sound:

- Six stages give exactly t+6.
- Copying 2 MB and 1 GB entries into every bank matches the VPN[1:0] hash.
- Two SRAM copies give two reads per bank per cycle.
- Installing no-access refills prevents a repeat loop.
- Scan flops without reset force synchronous resets.
- The pin counts fit the edges at two-track spacing.
- The clock insertion sum (about 478 ps) and skew (about 55 ps) meet 595 and
  100 ps.
- The SLVT and hold buffer shares are plausible.
- The S3 match is tight but feasible in LVT.

2 Inner corner and far banks
============================

The floorplan of the L and the bus plan of section 7.4 of the specification
were reviewed in the same way when they were written. The review used the
requirements, the specification, the port widths of the interface
specification, and the picture and the M4 and M6 demand map of the globally
routed top of run T4b. Each cut line of the corner was recounted from the
port widths. Section numbers below are those of the specification. The
following table gives the failing cases.

==== ======================================================================================= ======== ======================================================================================= ==============================================
#    Failing case                                                                            Severity Fix, or reason for none                                                                 Covered by
==== ======================================================================================= ======== ======================================================================================= ==============================================
R13  Run T4b places top cells in the spine on both sides of the corner (x 87 to 115 um, and  medium   Hard placement blockages over the three areas, created after the H-tree script has      Run T5: the spine is hard (11 cells left, the
     x 118 to 146 um under the port 4 and 5 pins) and in the channel between reqresp and              placed and fixed its own cells, because the heads and bank 2's tap (about x 144 um)     H-tree's and the local tree's). The channel
     bank 2 (x 112 to 120 um, y 1 to 105 um), which section 7.4 keeps free, and along the             stand inside them. The resp\_ outputs need no top cells there. Their wires are under    stays soft (86 cells) and the strip open (220
     port 0 to 3 pins in the strip beside bank 1 (x 113 to 115 um, y 117 to 154 um), which            150 um, and an unrepeated 152 um wire on M2 from a BUFx4 stays under the 320 ps slew    cells): hard, both stopped the detailed placer
     no blockage covers. The soft blockage did not keep them out, and the strip's count of            limit (250 ps).                                                                         (DPL-0036). Open for those two areas
     79% assumes it empty.
R14  A bank's maint\_ inputs are 118 wires (2 + 2 + 36 + 16 + 8 + 2 + 36 + 10 + 5 + 1), not  low      The table of section 7.4 is corrected. The ratios stay far below the supply, so the     Run T4b global route (no overflow)
     117. The cut lines leave out the scan_in, scan_out, scan_en and core_rst_n wires of              bus plan stands.
     banks 2 and 3 (10 to 12), and count an H-tree net as two tracks, although a
     double-width, double-spaced net on the 0.064 um pitch blocks its own track and one on
     each side. The line at x = 170 um lies over bank 2, which ends at 172.5 um. Recounted,
     x = W/2 needs about 905 of 1,993 tracks (45%), and the channel between banks 2 and 3
     (x = 174.8 um) about 463 (23%).
R15  Section 7.4 takes a cut line under 80% of its supply as routable, but run T3b           low      The margin must be shown by each top run's global and detailed route, not by the ratio. Runs T5 to T10, global and detailed
     overflowed at the corner with its first line at 901 of 1,293 tracks (70%). The strip             The strip's count must add the H-tree branches and the M7 over bank 1, which the table  routes with no overflow or violation
     beside bank 1 stands at 79% (196 of 248), and the H-tree branches to banks 0 and 1               names but does not add.
     climb along its west side (x about 110 and 112 um in T4b) without being counted.
R16  Section 7.2 puts reqresp's request pins on its west edge on M3 and M5. Both are         low      The 450 request pins fit on M4 alone at two-track spacing along the 92.2 um edge of     Section 7.2 names M4 and M2. Runs T5 to
     vertical layers, so a req\_ wire that arrives from the west cannot enter such a pin on           section 11.2 (about 960 places), so the text must name M4, or M2 and M4.                T10 route with no violation
     its own layer.
==== ======================================================================================= ======== ======================================================================================= ==============================================

The far-bank paths were timed in OpenSTA at SS with the LVT libraries, 5% late
derate and the 32 ps setup uncertainty. Each path runs from a scan flop
(64 ps clock to output) through a BUFx4 at the sender's pin, the top's wire
with BUFx12f repeaters, and a BUFx2 at the receiver's pin to a scan flop. The
wires are distributed RC lines with the ASAP7 platform's per-layer figures,
which match its extraction rules (46, 20, 12 and 13 ohm/um on M2, M4, M6 and
M7, and 0.15 to 0.19 fF/um). The following table gives the results, with the
smaller of each path's transport shares and the slack of the whole
flop-to-flop path with ideal clocks.

=========================== ========================================== ========= ========= ====== ======
Path                        Route                                      Repeaters Transport Share  Slack
=========================== ========================================== ========= ========= ====== ======
lookup\_, result\_, bank 3  152 um along the spine on M6               1         49 ps     300 ps 815 ps
lookup\_, result\_, bank 3  152 um along the spine on M2               1         84 ps     300 ps 773 ps
lookup\_, result\_, bank 3  238 um, 43 um deep over bank 2 on M6, M7   1         81 ps     300 ps 779 ps
entry\_, bank 3             288 um, 43 um deep over bank 2 on M6, M7   1         104 ps    400 ps 753 ps
maint\_, all banks          322 um of M2, broadcast                    2         265 ps    400 ps 597 ps
=========================== ========================================== ========= ========= ====== ======

Every path meets its share. The slack exceeds the 55 ps of skew that section 8
allows between two partitions and about 35 ps of derate on the clock below the
heads. With the wire resistance doubled and the capacitance raised by half,
the detoured lookup\_ takes 156 ps. reqresp does not register result\_, but
bank 3's result reaches its pin about 200 ps after the clock, against the
450 ps that its input budget assumes. No register stage is needed for the far
banks. The maint\_ broadcast needs its second repeater for the 320 ps slew
limit, not for delay, and its repeaters can stand in the spine outside the
corner areas.

The review also found these points sound. A bus on M6 over bank 2 reaches the
banks' M5 pins through M7 and the openings in the top's M5 blockage, and their
M3 pins through a via stack at the spine's lower edge. The resp\_ pins lie on
M4 on the notch's west edge and on M5 on its south edge, the layers that enter
those edges. With the heads at the corner, every tap in T4b lies within about
90 um of them, and three BUFx12f stages over 215 um of double-width wire take
about 100 ps at SS against the 200 ps budget. The 28 um chessboard is an 8 by 8
grid less the 4 by 4 notch, so each quarter of the L holds 8 bumps of each
rail, and the two arms, which are mirror images about the diagonal, are covered
alike by both rails. The review did not check the vertical layers in the
channel and the strip, which the M4 and M6 demand map does not show, the top's
detailed route, or extracted parasitics, which the flat timing run after the
routed top will give.

3 Miss cover, miss admission and cut transfers
==============================================

The mends of the miss queue (sections 3.4 and 9.2 of the interface
specification, section 5.3 of the specification) and of the AHB-Lite slave
and the bridge (interface section 5, specification section 6) change the
plan, so they were reviewed in the same way, from the requirements, the
specification and the interface specification, with the RTL read to confirm
each case. The following table gives the failing cases.

==== ======================================================================================= ======== ======================================================================================= ==============================================
#    Failing case                                                                            Severity Fix, or reason for none                                                                 Covered by
==== ======================================================================================= ======== ======================================================================================= ==============================================
M1   The mends add reqresp inputs (refill_accepted\_), and the routed reqresp of run C11 has high     The RTL is opened a fourth time (specification, section 11), and every level is laid    Run C13 on; make signoff
     no such pins. An ECO on a routed partition cannot add ports, so the top could not be             out again from it.
     built from it.
M2   The protocol models allowed one accepted refill that was not yet decided, so the case   medium   Open. The models still check the earlier miss rules, with one accepted refill and no    test=cases (refill_cover, repeated_miss) in
     that the mends address, a refill that waits behind another, could not arise in them,             claim.                                                                                  place of the models
     and neither model held the claim of the miss admission.
M3   STATUS[0] was specified to follow core_rst_n within three fabric_clk cycles. The fabric low      Section 5 of the interface specification gives five fabric_clk cycles.                  Not checked by a run (doc/testbench.rst,
     side sees the core domain's registered reset, four or five core_clk flops behind the                                                                                                     STATUS)
     pin, through a two-flop synchronizer: core_rst_n falling just after a core_clk edge
     shows on STATUS[0] about 17.3 ns later, 4.3 fabric_clk cycles.
M4   The bridge's command tag has no reset, so in four-state simulation a core command after low      The tag is cleared while both domains are in reset and keeps its value through a fabric make four-state-command (fails on the RTL as
     reset leaves ahb_hreadyout and ahb_hresp unknown.                                                reset alone. A second power-on unknown remains: at the shortest resets the core half    it stands)
                                                                                                      takes the fabric side's request before the fabric reset has cleared it
                                                                                                      (signoff/pending, four_state_command).
M5   Section 3.4 said that a sent miss entry is freed when its refill is accepted. The       low      Section 3.4 says decided.                                                               test=cases (repeated_miss)
     design frees it when the refill is decided, 3 to 21 cycles later, and the admission
     bound counts on that.
M6   The bench judged the cover of an accepted refill only for lookups whose S3 came 3       low      The reference model judges the cover from S3 one cycle before the acceptance, the       Every run under the reference model;
     cycles after its acceptance, so a list written up to four cycles late would pass. The            earliest that section 3.4 gives, repeated_miss takes the 204 cycles of section 3.4, and test=cases (refill_cover, repeated_miss)
     repeated-miss bound was the bench's own 64 cycles, and the bridge run's fabric_clk               the bridge run is kept as a stress run (doc/testbench.rst).
     periods lie outside section 2.1.
M7   Case worked and found sound. The top holds at most three accepted refills, and reqresp  none     None needed.                                                                            test=cases (refill_cover, repeated_miss,
     lists each from t+2 until its decision, the earliest of which is t+4, in the same                                                                                                        command_cut, operand_cut)
     order. The claim lasts at most 33 cycles with a free entry, 6 x 33 = 198 within the
     stated 204. A cut transfer is served at most once in every phase of the reset, and the
     held fields are stable for three core cycles after the request falls at the rated
     clocks.
==== ======================================================================================= ======== ======================================================================================= ==============================================


4 Request entries
=================

The request entries of reqresp (specification, section 11) replace the S0
data registers and the replay FIFOs, and are meant to leave every port as it
was. They were reviewed from the requirements, the specification and sections
2.1, 3.2 and 3.3 of the interface specification, with the RTL worked cycle by
cycle at the smallest sizes at which requests collide, and were checked by
simulation and proof against the RTL before the change. The following table
gives the failing cases.

==== ======================================================================================= ======== ======================================================================================= ==============================================
#    Failing case                                                                            Severity Fix, or reason for none                                                                 Covered by
==== ======================================================================================= ======== ======================================================================================= ==============================================
E1   make four-state, a step of the CI run, no longer elaborates. Icarus Verilog 13.0        medium   A generate loop wires each candidate's bank bits out once (bank[p] = head_vpn[p][1:0]), make four-state and make four-state-case (CI
     rejects head_vpn[l][1:0] on lines 82 and 83 of dtlb_bank_arbiter.sv, a variable index            and the slot choice reads bank[l]. make four-state and make four-state-case pass.       step four_state)
     into the packed 2-D port followed by a part-select (four errors), so the reset check of
     section 2.1 of the interface specification is not run, and make four-state-case fails
     with it. The arbiter before the change read candidate_vpn[l][1:0] from an unpacked
     array, and the same check passes on it.
E2   Section 2 of the specification still lists replay writes in S1. A request that loses in low      The S1 row names the read pointers in place of the replay writes.                       None, a document
     S1 is written nowhere. It stays in the entry that took it in S0, and the issue decision
     only moves the read pointer and sets pending and backlog, as section 11 states.
E3   Section 3.3 of the interface specification raises req_ready[p] for cycle t+1 when the   low      Section 3.3 now names a request waiting for a slot (one that lost in an earlier cycle)  None, a document. test=workload accepts six
     port had no replay buffer entry at the start of cycle t and its request in S0 during             and the request accepted in cycle t-1, which is what dtlb_replay_buffer.sv computes,    requests in every cycle
     cycle t was issued in cycle t. An accepted request now occupies one of the port's two            and the entries hold requests from acceptance to issue.
     entries from the cycle of acceptance, and section 2 of the specification makes S0 the
     cycle that writes the entry. Port 0 accepts in cycles 10, 11 and 12, and each request
     issues in the cycle after its acceptance. Read in the new terms, the request of cycle
     10 holds an entry at the start of cycle 11, and the request in S0 during cycle 11 is
     not issued in cycle 11, so req_ready would be low in cycle 12. The RTL keeps it high,
     as before the change.
E4   Section 11 of the specification gives reqresp of this RTL as 23,511 cells and 3,285 um2 low      runs/c15_request_entries.rst records C15 (synthesis to the extracted database), with    None, a record
     from run C15. The runs folder holds no record of C15 and its table no row, although              its rows in the runs table.
     every run that decided something has a record there.
E5   Case worked and found sound. Port 2 accepts A in cycle 10 and B in cycle 11, and A      none     None needed. A is written to entry 0 in cycle 10 and the write pointer moves to 1. In   test=conflict, test=order (R5) and test=random
     loses its bank in cycle 11.                                                                      cycle 11 A is the candidate at read pointer 0, and B is written to entry 1, which is
                                                                                                      free because req_ready is high only while pending and backlog are clear. After the loss
                                                                                                      pending is set with s0_valid, req_ready is low in cycles 12 to 14, A issues in cycle 12
                                                                                                      (read pointer to 1) and B in cycle 13, and they are answered in cycles 17 and 18, as
                                                                                                      before the change.
E6   Case worked and found sound. Port 2 holds A and B waiting (pending and backlog set),    none     None needed. With two requests held the write pointer equals the read pointer, and      test=conflict and test=traffic (no port over
     and both lose for several cycles.                                                                req_ready stays low while pending is set, so neither entry is written. When A issues    two waiting requests)
                                                                                                      only the read pointer moves, backlog clears, and B is the candidate in the next cycle.
E7   Case worked and found sound. Port 2 holds A and B when the core reset reaches reqresp,  none     None needed. The registered reset clears s0_valid, pending, backlog, req_ready and both test=reset (a 12-cycle reset while ports wait
     and its first request C after the reset is accepted in the first cycle with req_ready            pointers at one edge, so A and B stay in the entries as stale data but are no           on bank 0) and the four-state compare of E11
     high.                                                                                            candidate. A request accepted in the cycle in which the registered reset falls may
                                                                                                      still write an entry, and is dropped with the flags. C is written to entry 0, is the
                                                                                                      candidate at read pointer 0 in the next cycle and is answered at t+6.
E8   Case worked and found sound. Port 2 has A in S1 with req_ready high and req_valid low,  none     None needed. With req_ready high only A is held, at the read pointer, and the write     Every run with idle cycles on a ready port,
     with unrelated or unknown data on its req\_ pins, and A loses.                                   pointer names the other entry. The pin data are written there, the write pointer stays, and the four-state compare of E11
                                                                                                      and the next accepted request overwrites them. The loss sets pending and lowers
                                                                                                      req_ready, so that entry is not written again until A has issued.
E9   Case worked and found sound. Port 2 issues its S1 request A in the cycle in which it    none     None needed. Both pointers toggle, so the read pointer reaches B's entry as B becomes   test=workload (six requests a cycle) and the
     accepts B.                                                                                       the candidate. In every transition of the reachable flag states the write pointer       induction check of E12
                                                                                                      equals the read pointer XOR the parity of the requests held (s0_valid, pending and
                                                                                                      backlog), and a written entry is never one that holds a request.
E10  Case worked and found sound. Port 1 waits on page A while port 4 has a new request for  none     None needed. The compare takes each port's entry at its read pointer, so ports 1 and 4  test=order (C5), test=merge and test=random
     A in S1. Port 2 waits on P with Q behind it while port 5 has a new request for Q.                merge into one replayed lookup led by port 1, each checked with the req_user of its own
                                                                                                      entry. Port 5 is compared with P only and leads its own lookup, and port 2's Q issues
                                                                                                      after P.
E11  Case worked and found sound. After the first reset the entries hold unknown values, and none     None needed. The compare of a port without a candidate may be unknown, but the leader   Four-state compare of both reqresp versions,
     the four-state bench drives unknown request data while req_valid is low.                         and replay terms mask it with candidate, the slot multiplexers take leaders only, and   run once and not kept. make four-state sends
                                                                                                      the unknown req_user of a port without an issued request reaches the crossbar only      no request
                                                                                                      behind a port_hit of 0. With E1 mended in a copy, 20,000 cycles of random requests with
                                                                                                      unknown data whenever req_valid was low, first requests after reset and random core
                                                                                                      resets gave no unknown on req_ready, resp\_, lookup_valid, the fields of valid lookups
                                                                                                      or miss_valid, and the same responses, lookups and misses as reqresp before the change.
E12  Case worked and found sound. The claim that every port behaves as before, taken as a    none     None needed. Over 200,000 random cycles, with three VPN bits, one ASID bit and one VMID Random compare and induction check, run once
     whole: the S0 registers, replay buffer and arbiter before the change against the                 bit per port so that pages meet in every bank, req_ready, every slot field, issued and  and not kept. Bench 16 of 16 on this RTL
     entries and arbiter after it, with the same pins, free marker inputs and a core reset            the req_user of every issued port were equal. A proof in Yosys (SBY, full widths)
     in any cycle.                                                                                    confirms it in two parts. k-induction shows that the S0 registers and replay buffer
                                                                                                      before the change and the entries after it, given the same issue vector, keep
                                                                                                      req_ready, candidate, pending and each candidate's request equal from the first reset
                                                                                                      on, and the two arbiters give equal outputs for equal candidates, so the ports agree in
                                                                                                      every cycle. Both parts fail when the read pointer moves on replays only or a group's
                                                                                                      replay flag is taken from its leader alone.
==== ======================================================================================= ======== ======================================================================================= ==============================================
