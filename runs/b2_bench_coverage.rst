.. ============================================================================
.. b2_bench_coverage.rst  Run B2, bench sweeps, mutants and coverage
.. ============================================================================

==============================================
Run B2: bench sweeps, mutants and coverage
==============================================

1 What was run
==============

``signoff run CONFIG --only lock,design,bench`` ran the twelve runs of the
bench for dtlb_top, dtlb_bank and dtlb_reqresp on one thread,
``--only mutants`` drew the mutants of the top on two threads, and
``--only coverage`` measured each level on one thread.

2 Reset latency and the cases run
=================================

The reset check now uses the bound of doc/interface.rst section 2.1. The
outputs must show the reset at the sixth core_clk edge after core_rst_n
falls, and req_ready must be high at the sixth edge after it rises. The RTL
meets both at exactly six: two synchronizer flops, the top's distribution
flop, the partition's input flop and the output flop. With the bound of
five, the reset, random and cases runs had failed on this.

The cases run had played only the lines that give every argument.
Verilator's ``$sscanf`` returns no fields when the text ends before the
format, so ``drain``, ``walks``, ``invalidate``, ``entry_read``,
``core_reset`` and every other short line were skipped without a failure
(the run made no AHB-Lite transfer at all). The arguments are now padded
with zeros. Once played, two scenarios failed on their own input:

.. code-block:: text

   BENCH FAIL cycle 903: vpn 000000100 asid 0005 vmid 01 misses, expected a hit
   BENCH FAIL cycle 1796: hreadyout high within two fabric_clk cycles after fabric_rst_n rises

stale_refill_across_core_reset.txt released its refill and repeated its
request at cycle 60 of the scenario, which the blocking invalidation had
moved into the tail of the core reset, so the request was cleared. Both now
follow at cycle 150. bridge_rise_lost_while_busy.txt held fabric_rst_n low
for two cycles, under the four that section 2.1 requires, and now holds it
for four. The scoreboard now clears the model at the fifth edge and the
request queues at the sixth edge after any fall of core_rst_n, because a
four-cycle pulse resets the core domain as a long one does.

3 New tests
===========

The following table lists the tests added for the surviving mutants.

=========================== ======== ==============================================================
Test                        Run      Purpose
=========================== ======== ==============================================================
Fill and hit, every entry   parity   Every entry of every bank with its own ASID and VMID (VMID bit
                                     7 set) and alternating tag parity, each page hit once on
                                     compare port 0 and once on compare port 1
Parity error, every entry   parity   Entry read, injection under slot 1 traffic of other entries,
                                     the miss, PARITY_LOG bank and index, then the refill
PARITY_LOG after reset      parity,  Reads 0 after reset, and after a core reset that follows a
                            reset    logged error
Multi-hit over the prefix   walks    A 2 MB page at entries 31, 28, 20, 16, 12, 7 and 0 of every
                                     bank over 4 KB pages of its range, on both compare ports
Miss order                  walks    Single and paired misses with miss_ready low, then a pair in
                                     every two of the eight queue entries, walks oldest first
Replacement order           ahb      Every bank filled, then 32 evictions per bank with hits in
                                     between, against the pseudo-LRU trees of the model
Crowded bank                conflict 40 pages of bank 0 from every port, so its refills take its
                                     slots while port 0 waits with a request behind
Another slave's wait states ahb      HREADY held low while the slave is idle
=========================== ======== ==============================================================

4 Results
=========

The following table compares the figures before and after this run.

=============================== ===================== ======================
Figure                          Before                After
=============================== ===================== ======================
Bench, top / bank / reqresp     pass / pass / pass    pass / pass / pass
Mutants, all-modules draw       17 of 30 (56.7%)      29 of 30 (96.7%)
Mutants, control draw           14 of 20 (70%)        16 of 20 (80%)
Coverage, top lines             786 of 789 (99.62%)   789 of 789 (100%)
Coverage, top branches          212 of 213 (99.53%)   213 of 213 (100%)
Coverage, bank lines            not measured          123 of 123 (100%)
Coverage, bank branches         not measured          26 of 26 (100%)
Coverage, reqresp lines         not measured          364 of 364 (100%)
Coverage, reqresp branches      not measured          79 of 79 (100%)
Simulation of all runs          1.5 s                 5.8 s
Longest run                     10,631 cycles (ahb)   48,754 cycles (parity)
Bench check, one thread (top)   not measured          293 s
Coverage check, one thread      not measured          352 to 373 s per level
Mutant check, two threads       517 s (8 threads)     897 s
=============================== ===================== ======================

The mutant check reports:

.. code-block:: text

   all      pass 96.667 % (at least 85), 29 of 30 caught
   control  pass 80 % (at least 70), 16 of 20 caught
   fail pending/*: nothing fails under the pending row dtlb_top:mutants: remove the row

The draw is the same as in B1. Of its thirteen survivors, the walks run now
catches the ASID compare of bank 2 entry 25, the three priority-select
prefixes, the parity error of bank 2 entry 30 and the miss-stage VMID
select. The parity run catches the tag_bad compare, the parity log index and
the entry parity read, the conflict run the pseudo-LRU leaf and the replay
buffer's second entry, and the reset run the reset value of the log's bank.
The pair test of the walks run catches both age-matrix mutants of the
control draw. The before column of the bench and coverage is the bench with
the reset fix and without the new tests.

The entry parity read survived the first mutant run of this record,
because a read with injection takes the stored bit after its inversion, and
for that entry the inverted bit equals the stuck value. The sweep now also
reads each entry before its injection, so both values of the bit are read.

The five survivors are all in dtlb_cdc_bridge: stale_acknowledge stuck at
0, the load enable of acknowledge_tag stuck at 1, both ways of setting
cancelled, and the idle term of the command capture. Each only matters when
the core half answers a command whose request the fabric half has already
dropped and raised again. The fabric half toggles the tag only with a new
command, two or more fabric cycles after the old request fell, and the core
half sees every fall of the request, because the request is a fabric flop
held for at least one fabric cycle (3.75 core cycles) and its synchronizer
has no reset. No sequence at the ports was found that raises a stale
acknowledge with the clocks of the specification. The logic covers the
message orders of the bridge model in model/, whose delays are unbounded.

Coverage reaches every line and branch at each level, so no exclusion is
needed. The one branch missed before was the idle arm of the slave's
HREADYOUT logic (rtl/dtlb_ahb_slave.sv:246), which only another slave's wait
states reach. Each coverage run, like the mutant run, ends with a failed
pending/* item, because signoff/pending still holds the rows
dtlb_top:mutants and dtlb_*:coverage for checks that now pass.

CI's function checks now run the top on two threads and the partitions
one after the other beside it on one thread. Measured this way, the top's
bench and coverage took 441 s together and the bank's 740 s, so with the
mutants (897 s) the top needs about 22 minutes and the partitions about 25,
over the 20 minutes of the flows. Most of each check is the C++ compile of
the bench, which every level and check repeats.

5 Global page sweep
===================

Three mutants of the bank's control draw had survived in dtlb_tag_cam, in
the G bit of an entry and in the valid bit of the entry read. The merge run
now ends with a sweep that reads every entry of every bank after an
invalidation of all entries, then fills every entry with a global 4 KB page,
looks each one up on both compare ports from an ASID other than that of its
walk, and reads it back. The bench, then the bank's mutants and then the
top's were run on two threads, each into its own folder:

.. code-block:: text

   signoff run signoff/dtlb_bank.toml --only lock,design,bench -j 2
   signoff run signoff/dtlb_top.toml --only lock,design,bench -j 2
   signoff run signoff/dtlb_bank.toml --only lock,design,bench,mutants -j 2
   signoff run signoff/dtlb_top.toml --only lock,design,bench,mutants -j 2

The following table compares the figures before and after the sweep.

=============================== ===================== ======================
Figure                          Before                After
=============================== ===================== ======================
Bench, top / bank               pass / pass           pass / pass
Bank mutants, all-modules draw  30 of 30 (100%)       30 of 30 (100%)
Bank mutants, control draw      17 of 20 (85%)        20 of 20 (100%)
Top mutants, all-modules draw   29 of 30 (96.7%)      29 of 30 (96.7%)
Top mutants, control draw       16 of 20 (80%)        16 of 20 (80%)
Merge run                       451 cycles, 0.05 s    36,048 cycles, 1.7 s
Simulation of all runs          5.8 s                 8.3 s
Bench check, two threads        not measured          182 s (bank), 175 s (top)
Mutant check, two threads       897 s (top)           459 s (bank), 1,236 s (top)
=============================== ===================== ======================

The three survivors are now caught by the merge run and by no other run.
With the G bit of entry 19 stuck at 0, the entry's tag parity fails, so
its global page misses already on the lookups of the fill. With the read's
valid bit stuck at 1 for the selected entry, an invalid entry reads as
valid. With the OR of the G bits into the read stuck at 0, the read-back
returns G 0:

.. code-block:: text

   BENCH FAIL cycle 18608: port 0 (accepted in cycle 18602): miss for vpn 00033004c asid 814c vmid cc where the page must hit
   BENCH FAIL cycle 3214: entry read of bank 0 index 21 returns valid after INV_CMD all
   BENCH FAIL cycle 22094: entry read of bank 0 index 15 returns valid 1 G 0 ASID 013c VMID bc for global vpn 00033003c asid 013c vmid bc

The merge run is also the first run to catch eight other mutants of the
bank's draws, which the parity run catches as well. The top's draw is
unchanged, and its five survivors are the bridge mutants of section 4. The
sweep adds about 35,600 cycles to the merge run, most of them in the 256
entry reads over AHB-Lite, and the top's mutant check took 339 s more than
in section 4.

6 Not checked
=============

Gate-level simulation needs the final netlists. The whole bench now takes
5.8 s of RTL simulation, four times more than before, and gatesim repeats
it on the netlists. The fabric reset check still allows one cycle more than
the third fabric_clk edge of section 2.1. The bridge survivors have no test
that reaches them from the ports.
