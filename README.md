# Timbales-DTLB

Timbales-DTLB is the banked six-port L1 data TLB of one core of a wide
out-of-order processor, in ASAP7 at 937.5 MHz (1,067 ps at SS, 0.63 V,
100 C). It translates four loads and two stores per cycle through four
banks of 32 fully associative entries, and answers each request six cycles
later with the PPN, the attributes and a permission fault. Misses go to the
L2 TLB over valid/ready, and an AHB-Lite slave on its own 250 MHz clock reads
entries, logs tag parity errors and starts invalidations. The design is a
two-level hierarchy: dtlb_top with its own logic, four copies of the
hardened bank partition dtlb_bank (two 32x46 SRAMs each) and one hardened
request/response partition dtlb_reqresp.

![dtlb_top routed](runs/pictures/dtlb_top_route_t9.png)

The picture shows the routed top of run T9 after its ECO: the four banks (blue) and
reqresp (green) around the inner corner of the L, the top's own cells
(orange) and the core_clk H-tree (purple and pink) from the port on the
south edge to the five partition taps. The notch for the neighbouring tag
array is the empty quarter at the top right.

**Status: the bank is signed off; reqresp and the top are not.** The bank
of run R6 gives SIGNOFF PASS (runs/r6_reqresp_replay_clock.rst). reqresp
now has a post-route timing ECO (`make reqresp-eco`, run R7,
runs/r7_reqresp_eco.rst): threshold-voltage swaps and hold-buffer removal
along the failing paths, then a bounded resizer, in rounds that each route
only the changed nets again. Its second round took reqresp from -49.4 ps
(TNS -4.66 ns) to -0.1 ps (TNS -0.1 ps) in the flow's final report. Its
sign-off passes every register path, slew, hold, IR drop, DRC, LVS and the
function checks, and misses output setup by 2.1 ps on seven lookup\_ ports;
its constraint audit (exceptions, clocks, constrained, sdc) timed out after
60 minutes on a loaded machine and gave no result, so the tools' time-outs
are now tripled for reqresp. A third ECO round with a 10 ps margin is part
of the flow and not run yet.
The top routes with no overflow and no router violation on the bank's
final views and reqresp's views after its first ECO round (run T9), and
after its own ECO on the final views of both partitions reads -35.9 ps
setup and +4.0 ps hold at FF in the flow's final report. Its worst paths run from the req\_
ports into reqresp (-35.9 ps at req_va[270]): the top times the port's
587 ps input delay from a register clocked at the mean arrival of its own
registers (451.6 ps at SS with the late derate, in
the flow's port constraints), adds its input buffer (16.6 ps), and reaches
reqresp, whose registers the tree clocks earlier, while reqresp's own
constraints give the same pins the full 587 ps from its own mean arrival.
reqresp's request budget has to take in the top's path and clock offset, as
its hold budget already does; that is open. The RTL is
frozen (doc/spec.rst, section 11). The last full sign-off report of the top
(run T3b) and each open item are listed with their figures in
`signoff/pending`.

## Targets and results

The following table compares the specification's targets with the measured
results. Each figure names the run that made it (runs/README.rst). Figures
of R4, R6, R7, T3b, T9 and F3 rest on extracted parasitics, T9's on the
partitions' final views; the SRAM figures rest on its typical-only view and
are estimates.

| Target | Specified | Measured | Run |
|---|---|---|---|
| core_clk period at SS | 1,067 ps | bank +17.9 ps in sign-off (R6, signed off); reqresp: every register path passes in sign-off, output setup -2.1 ps on seven lookup\_ ports (R7; R6 before its ECO: -49.4 ps); top -35.9 ps in the flow's final report after its ECO, on the req\_ ports into reqresp (T9), -46.1 ps in its last sign-off (T3b); flat -30.8 ps, all from req\_ ports into reqresp (F3) | R6, R7, T9, T3b, F3 |
| Flat timing, SS and FF, both modes | clean | func SS setup -30.8 ps (req\_ ports into reqresp), func FF hold -15.6 ps (reqresp's miss\_ outputs into the top's miss entries), shift FF hold -10.8 ps (scan_in[0] into the top's first chain flop); shift setup passes | F3 |
| Lookup latency | at most 6 cycles | 6 cycles (bench, workload run) | B2 |
| Throughput, conflict-free | 6 translations per cycle | 6.0 (bench, workload run) | B2 |
| Mutants caught | 85% of the all-modules draw | top 30 of 30 (control draw 19 of 20), bank 30 of 30 (control draw 20 of 20 after the global page sweep), reqresp 30 of 30 | B2, B3 |
| Coverage | 90% of lines and branches | 100% at every level | B2 |
| Bank cells (estimate) | about 21,000 | 14,648 synthesized, 16,197 routed (ENTRIES 32) | R6 |
| reqresp cells (estimate) | about 19,000 | 26,160 synthesized, 31,700 final | R7 |
| Top's own cells (estimate) | about 9,000 | 3,904 synthesized (T3b), 5,823 final (T9) | T3b, T9 |
| Start utilization | bank 54%, reqresp 50% | 55.3%, 54.1% placed | R6 |
| SLVT share | at most 28% of cells | bank 17.9%, reqresp 16.5%, top 10.7% (final databases) | R6, R7, T9 |
| Hold buffers | under 8% of cell area | bank 1.58% (signed off), reqresp 3.49% (reqresp pads its request inputs), top 5.87% after its ECO (final databases) | R6, R7, T9 |
| H-tree tap spread | at most 15 ps at SS | 8.4 ps flat on the final databases (F3) | F3 |
| Insertion | at most 595 ps | 462.1 ps | F3 |
| Skew across the hierarchy | at most 100 ps | 68.6 ps | F3 |
| Static IR drop | 2.5% top, 0.5% per partition | top VDD 2.19%, VSS 2.95% (fail); bank 0.443% VDD, 0.416% VSS; reqresp 0.41% VDD and VSS | T3b, R6, R7 |

## Closed and open

Closed: the specification, interface and review table; both protocol
models; the reference model and the bench, whose twelve runs pass on RTL
(and on the synthesized and final netlists of the bank of R6 and of
reqresp of R7 in their sign-off runs); coverage and mutants, which
run in CI; the RTL of every level, frozen again after the replay-buffer
change; constraints of both
modes at every level; the H-tree script; the project's own checks (flat
timing, clock-tree measurements, scan shift through every chain, four-state
reset simulation, cell shares and utilization), each seen failing on its
case in tests/cases; `make signoff`; a routed database, a GDS and a full
sign-off report at every level.

Open, each with its figure in `signoff/pending`: reqresp's output setup
on seven lookup\_ ports (-2.1 ps, run R7), which the third ECO round
(`make reqresp-eco3`) takes up; the top's sign-off on the final views,
whose req\_ ports into reqresp miss by 35.9 ps because reqresp's request
budget does not take in the top's input path and clock offset; flat timing
(F3: setup -30.8 ps on those ports, hold -15.6 ps at FF from reqresp's
miss\_ outputs into the top, -10.8 ps in shift from scan_in[0]); the top's
IR drop (VSS), slew and hold-buffer share, last signed off in T3b. The
H-tree meets its spread, insertion and skew limits flat on the final
databases (F3). The bank is signed off (run R6). The design as a whole is
not.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Self-checking testbench and reference model |
| model/ | Murphi models of the replay, miss and bridge protocols |
| constraints/ | SDC by level and mode (func, shift) |
| flow/ | OpenROAD-flow-scripts configuration and Tcl hooks by level |
| signoff/ | Sign-off configurations, locked limits and the pending list |
| scripts/ | The project's own checks and helpers |
| doc/ | Specification, interface, review table, testbench, integration notes (doc/integration.rst) |
| runs/ | Table of runs, run records and layout pictures |
| tests/cases/ | Test inputs written for this project |

## Tools

The project needs the machine's OpenROAD-flow-scripts (ASAP7 platform),
Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 and the `signoff` command, which is the project's sign-off: only
its SIGNOFF PASS counts as signed off. `make model` also needs the Debian
package rumur.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants, the four-state reset simulation, the bank flow through detailed placement with its constraint, floorplan, cell-share and scan shift checks and their failing cases, reqresp through global placement, and the early sign-off of every level |
| `make bank-place`, `bank-cts`, `bank-route`, `bank-final`, `bank-views` | Bank partition flow stages and its views for the top (the same with `reqresp-`) |
| `make top-place`, `top-cts`, `top-route`, `top-final`, `top-handoff-views` | Top flow stages on the partition views, and the routed top's abstract LEF and Liberty views |
| `make top-eco` | Timing ECO on the routed top in the eco variant: repair, legalization of the new cells, routing of the changed nets, the flow's final report and the GDS. The eco variant holds the top's final results for sign-off, flat timing and hand-off |
| `make reqresp-eco` | reqresp's timing ECO on its routed database in three rounds (`reqresp-eco1`, `-eco2`, `-eco3`; variants eco1, eco2 and eco): threshold-voltage swaps and hold-buffer removal along failing paths, a bounded resizer, legalization and routing of the changed nets, the final report and the GDS. The eco variant holds reqresp's final results; `make reqresp-views` writes the views from it |
| `make four-state`, `scan-shift-bank` (`-reqresp`, `-top`), `check-cells-bank` (`-reqresp`, `-top`) | The project's own checks on each level's latest database |
| `make flat-timing`, `make clock-tree` | Flat timing of every mode and corner, and the H-tree and skew measurements, on the final databases |
| `make handoff`, `make handoff-check` | Every level's hand-off views from its final database (abstract LEF, Liberty and SPEF at SS and FF, netlist, SDC of both modes, GDS) with a manifest in build/handoff. The check times the delivered netlists, SPEF and SDC flat and fails where a worst slack differs from flat timing on the flow's own files by more than 1 ps |
| `make model` | Both protocol models with rumur (outside CI) |
| `make signoff` (or `make`) | Every level from the checkout to GDS, then sign-off of every level and the project's checks (about 4 hours on 15 cores). Each flow stage that ends stamps the content key of its level's inputs (scripts/stage_key.sh) in build/stamps, and a later run keeps every stage whose stamp matches, so a build that was stopped resumes at its first unfinished stage |
