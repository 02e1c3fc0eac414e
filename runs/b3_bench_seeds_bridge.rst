.. ============================================================================
.. b3_bench_seeds_bridge.rst  Run B3, random seeds, stricter checks, bridge run
.. ============================================================================

======================================================
Run B3: random seeds, stricter checks and the bridge
======================================================

1 What was run
==============

The random run was simulated on the RTL with Verilator for seeds 1 to 60,
outside signoff. Then the bench and the mutants of the top were run once on
two threads, with the changes below in place:

.. code-block:: text

   signoff run signoff/dtlb_top.toml --only lock,design,bench,mutants -j 2

2 Random seeds
==============

Every seed from 1 to 60 passes on the bench as it stood, and seeds 1 to 5
pass again after the changes below. The following table gives the first
five.

====== ======= ==============================================================
Seed   Cycles  Result
====== ======= ==============================================================
1      3,491   BENCH PASS, 5,864 requests, 333 walks, 68 AHB-Lite transfers
2      3,077   BENCH PASS, 4,255 requests, 197 walks, 103 transfers
3      3,199   BENCH PASS, 4,886 requests, 189 walks, 66 transfers
4      3,738   BENCH PASS, 5,050 requests, 184 walks, 85 transfers
5      2,814   BENCH PASS, 4,558 requests, 186 walks, 72 transfers (1 ERROR)
====== ======= ==============================================================

Signoff takes twelve runs at most, and the list already held twelve. The
random entry therefore plays seeds 1 to 5 one after another in one
simulation (``+test=random +seed=1 +last_seed=5``, 16,403 cycles), each
after a reset of both domains. The stale and traffic runs now share one
entry (``+test=stale,traffic``), which frees the place of the bridge run.

3 Stricter checks
=================

The reset check judged the outputs only while core_rst_n had been low for
six edges, so a pulse of four or five cycles was never judged at the
outputs, and resp_valid and miss_valid were not judged between the rise of
core_rst_n and the edge that leaves reset. Now req_ready, refill_ready,
resp_valid and miss_valid must be 0 on the sixth edge after every fall, and
resp_valid and miss_valid must stay 0 until req_ready and refill_ready rise.
Outputs that follow earlier are still accepted, because section 2.1 of the
interface says "within six core_clk cycles".

The AHB-Lite checks already held every ERROR to two cycles and every
transfer without a core command to one OKAY wait state. Section 6.2 gives
the wait of a core command only as "typically within 8 fabric_clk cycles",
so it stays unjudged, and the largest one is now printed with the
statistics. A core command that lies wholly inside a core reset must now
end with ERROR (section 5).

Entry reads accepted the VPN bits below the size of a large page as written
or as 0. An entry holds the VPN of its refill (sections 3.1 and 4.2), so
every entry read must now return it whole. The PPN bits below the page size
still read as written or as 0, because section 2.6 has the refill ignore
them.

Each check was shown to fail on a copy of the RTL with one line changed,
kept in the build folder:

.. code-block:: text

   reqresp reset from core_reset_n, one flop late:
   BENCH FAIL cycle 557: core domain not in reset on the sixth edge after core_rst_n falls (low for 6 cycles, section 2.1): req_ready 111111 refill_ready 0 resp_valid 111111 miss_valid 0
   command_error tied to 0 in the bridge:
   BENCH FAIL cycle 680: write of 0x1c completes OKAY while the core domain is in reset (section 5)
   tag CAM read with VPN[8:0] masked for large pages:
   BENCH FAIL cycle 244: entry read bank 0 index 0 returned valid 1 vpn 000200a00 asid 0005 vmid 01 size 1 G 0 parity 0 ppn 93b30695e attr 38f; expected [84..106 valid vpn 000200a01 ...

The late reqresp reset also fails the older checks of req_ready after the
rise. The masked VPN fails the walks, ahb and random runs. Neither copy was
run on the bench as it stood before.

4 Bridge run
============

The bridge's late-answer logic matters only when the core half answers a
command whose request the fabric half has already dropped and raised again.
At 4.0 ns the request stays low far longer than the core half needs to see
it. The new bridge run cuts an entry read with a four-cycle fabric reset
and starts an entry read of bank 0 index 0 in the first cycle after it. The
reset falls at three points of each of the first seven core cycles of the
first read's data phase with fabric_clk at 0.85 ns, where both reads carry
tag 1, and at two points of each with fabric_clk at 0.13 ns, where the
first read carries tag 0. At 0.13 ns the request is low for less than one
core_clk cycle, so the core half can miss the fall and answer the first
read. The run takes 1,785 cycles.

Four of the five survivors of run B2 are caught, all by the bridge run.
With stale_acknowledge stuck at 0, the second read waits for ever. With the
idle term of the capture stuck at 1, or cancelled never set or never held,
the second read returns the first read's entry:

.. code-block:: text

   BENCH FAIL cycle 1496: AHB-Lite transfer to 0x24 never completes
   BENCH FAIL cycle 566: entry read bank 0 index 0 returned valid 1 vpn 00010000a asid 0005 vmid 01 size 0 G 0 parity 0 ppn 6baf71051 attr 36b; expected [56..78 valid vpn 000100008 ...

The load enable of acknowledge_tag stuck at 1 survives. acknowledge_tag
then follows core_tag one cycle late, and the two differ only after a new
command is captured and before it is answered. A capture needs the
acknowledge low in the core half, and the fabric half raises a new request
only after it has seen that acknowledge low, so it never samples the
acknowledge while acknowledge_tag and core_tag differ. No sequence of
fabric resets found here reaches it. A core reset that the fabric half
misses, at a fabric clock much slower than core_clk, might, and was not
tried.

The mutant check reports:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 396 s
         note: survivor 90 (control): rtl/dtlb_cdc_bridge.sv:150: u_cdc_bridge.core_command_done stuck at 1 in 'in_flight & core_command_done', in the logic of u_cdc_bridge.acknowledge_tag

5 Bridge tag after a fabric reset
=================================

With both reads on tag 1 and a fabric clock of about 1 ns or faster, the
RTL itself fails at some reset points. The core half answers the first
read before its synchronizer shows the request's fall, the fabric half has
already raised the request for the second read, and the tags match, so the
second read ends OKAY with the first read's entry. The comment on held_tag
in rtl/dtlb_cdc_bridge.sv assumes that a fabric reset holds the request low
far longer than the core half takes to drop a command, which four
fabric_clk cycles do not give at these ratios. The bridge run of the list
passes at 0.85 ns only because none of its reset points falls in that
window. The same run at 0.93 ns fails:

.. code-block:: text

   +test=bridge +fabric_period_ns=0.93
   BENCH FAIL cycle 1298: entry read bank 0 index 0 returned valid 1 vpn 00010000a asid 0005 vmid 01 size 0 G 0 parity 0 ppn 6baf71051 attr 36b; expected [57..79 valid vpn 000100008 asid 0005 vmid 01 size 0 G 0 ppn 01c371835 attr 02f]

The RTL was not changed. At the 250 MHz fabric clock of the specification
this window does not occur.

6 Results
=========

The following table compares the figures before and after this run. The
before column is that of run B2 after the global page sweep.

=============================== ===================== ======================
Figure                          Before                After
=============================== ===================== ======================
Bench, top                      pass                  pass
Mutants, all-modules draw       29 of 30 (96.7%)      30 of 30 (100%)
Mutants, control draw           16 of 20 (80%)        19 of 20 (95%)
Random run                      seed 1, 3,491 cycles  seeds 1 to 5, 16,403
Bridge run                      none                  1,785 cycles
Cycles of all runs              161,891               176,673
Simulation of all runs          8.3 s                 3.6 s
Bench check, two threads        175 s                 143 s
Mutant check, two threads       1,236 s               396 s
=============================== ===================== ======================

The simulation and check times depend on the load of the machine, which
ran a layout flow on its other cores during both runs of this record.

7 Not checked
=============

Coverage and gate-level simulation were not run, nor the benches of the
partitions. The bench check and the mutant check ran once, in one signoff
command. The acknowledge_tag survivor and the bridge tag window of section
5 stay open, and so does a core reset during a bridge run at another clock
ratio. Outputs that follow a core reset earlier than the sixth edge are
still accepted.
