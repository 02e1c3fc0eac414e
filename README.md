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

![dtlb_top routed](runs/pictures/dtlb_top_route_c1.png)

The picture shows the routed top of run C1 after its ECO: the four banks
(blue) and reqresp (green) around the inner corner of the L, the top's own
cells (orange) and the core_clk H-tree (purple and pink) from the port on
the south edge to the five partition taps. The notch for the neighbouring
tag array is the empty quarter at the top right.

**Status: both partitions are signed off; the top is not.** Run C1
(runs/c1_clean_build.rst) rebuilt every level with `make signoff` from an
empty build folder. The bank repeats run R6 and gives SIGNOFF PASS.
reqresp, after the three rounds of its post-route timing ECO
(`make reqresp-eco`), repeats run R8 (+3.9 ps in the flow's final report)
and gives SIGNOFF PASS (setup +2.2 ps, hold +5.3 ps), its first. That
sign-off was started by hand beside the top's flow on the same database,
and the one inside `make signoff` stopped because the first still held its
folder. The top routes with no overflow and no router violation, and after
its ECO reads -1.6 ps setup and +6.9 ps hold at FF in the flow's final
report. Its sign-off fails on seven items, each listed with its figure and
cause in `signoff/pending`: setup -7.2 ps on 16 endpoints from the
miss_ready port, 16 signal pins over the slew limit, clock slew at TT
(115.5 ps against 60 ps, where the tree builder's buffers for two gated
subtrees were legalized far from their registers), the partitions' route
views that the top is laid out with, six H-tree head buffers without a
well tap, two M5 spacing markers on reqresp's north edge, and the levels
check, which ran before reqresp's sign-off had ended. Flat timing misses
setup by 44.6 ps on the req\_ ports into reqresp and passes hold
everywhere (run F4). The RTL is frozen (doc/spec.rst, section 11).

## Targets and results

The following table compares the specification's targets with the measured
results. Each figure names the run that made it (runs/README.rst). Figures
of C1 and F4 rest on extracted parasitics, and the top's sign-off on the
partitions' final views. The SRAM figures rest on its typical-only view and
are estimates.

| Target | Specified | Measured | Run |
|---|---|---|---|
| core_clk period at SS | 1,067 ps | bank +17.9 ps in sign-off (signed off); reqresp +2.2 ps in sign-off after its third ECO round (signed off); top -7.2 ps in sign-off on 16 endpoints from the miss_ready port (TNS -32.7 ps); flat -44.6 ps, from req\_ ports into reqresp (F4) | C1, F4 |
| Flat timing, SS and FF, both modes | clean | func SS setup -44.6 ps (req\_ ports into reqresp); every hold check passes (func FF +2.1 ps, shift FF +5.9 ps); shift setup passes | F4 |
| Lookup latency | at most 6 cycles | 6 cycles (bench, workload run) | C1 |
| Throughput, conflict-free | 6 translations per cycle | 6.0 (bench, workload run) | C1 |
| Mutants caught | 85% of the all-modules draw | top 30 of 30 (control draw 19 of 20), bank 30 of 30 (control draw 20 of 20), reqresp 30 of 30 | B3, C1 |
| Coverage | 90% of lines and branches | 100% at every level | C1 |
| Bank cells (estimate) | about 21,000 | 14,648 synthesized, 16,197 routed (ENTRIES 32) | C1 |
| reqresp cells (estimate) | about 19,000 | 26,160 synthesized, 31,700 final | C1 |
| Top's own cells (estimate) | about 9,000 | 3,898 synthesized, 5,832 final | C1 |
| Start utilization | bank 54%, reqresp 50% | 55.3%, 54.1% placed | C1 |
| SLVT share | at most 28% of cells | bank 17.9%, reqresp 16.9%, top 6.9% (final databases) | C1 |
| Hold buffers | under 8% of cell area | bank 1.58%, reqresp 3.49% (reqresp pads its request inputs), top 6.20% after its ECO (final databases) | C1 |
| H-tree tap spread | at most 15 ps at SS | 9.7 ps flat on the final databases | C1 |
| Insertion | at most 595 ps | 442.1 ps | C1 |
| Skew across the hierarchy | at most 100 ps | 53.2 ps | C1 |
| Static IR drop | 2.5% top, 0.5% per partition | top VDD 2.16%, VSS 2.31%; bank 0.443% VDD, 0.416% VSS; reqresp 0.41% VDD and VSS | C1 |
| Power, workload run at TT | reported | top 40.8 mW with the partitions, bank 9.88 mW each (SRAMs at the 3.5 mW estimate), reqresp 11.45 mW | C1 |

## Closed and open

Closed: the specification, interface and review table; both protocol
models; the reference model and the bench, whose twelve runs pass on RTL
and on the synthesized and final netlists of every level in run C1;
coverage and mutants, which run in CI; the RTL of every level, frozen
again after the replay-buffer change; constraints of both modes at every
level; the H-tree script; the project's own checks (flat timing,
clock-tree measurements, scan shift through every chain, four-state reset
simulation, cell shares and utilization), each seen failing on its case in
tests/cases; `make signoff`, which rebuilt every level from an empty build
folder in run C1 and resumes at its first unfinished stage; the sign-off
of the bank and of reqresp (SIGNOFF PASS in C1); the top's IR drop, hold-buffer share and
clock-tree limits.

Open, each with its figure and cause in `signoff/pending`: the top's
sign-off, which fails on setup (-7.2 ps from the miss_ready port), signal
and clock slew, the partitions' route views, six H-tree head buffers
without a well tap, two M5 spacing markers on reqresp's north edge and the
levels check; flat timing (F4), whose req\_ ports into reqresp miss
setup by 44.6 ps because the request budget is not yet split between the
top and reqresp. The design as a whole is not signed off.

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
| `make top-eco1`, `make top-eco` | Timing ECO on the routed top in two rounds (variants eco1 and eco, the second on the first's routed result): repair with a 20 ps setup margin and the smallest hold cell, legalization of the new cells, routing of the changed nets, the flow's final report and the GDS. The eco variant holds the top's final results for sign-off, flat timing and hand-off |
| `make reqresp-eco` | reqresp's timing ECO on its routed database in three rounds (`reqresp-eco1`, `-eco2`, `-eco3`; variants eco1, eco2 and eco): threshold-voltage swaps and hold-buffer removal along failing paths, a bounded resizer, legalization and routing of the changed nets, the final report and the GDS. The eco variant holds reqresp's final results; `make reqresp-views` writes the views from it |
| `make four-state`, `scan-shift-bank` (`-reqresp`, `-top`), `check-cells-bank` (`-reqresp`, `-top`) | The project's own checks on each level's latest database |
| `make flat-timing`, `make clock-tree` | Flat timing of every mode and corner, and the H-tree and skew measurements, on the final databases |
| `make handoff`, `make handoff-check` | Every level's hand-off views from its final database (abstract LEF, Liberty and SPEF at SS and FF, netlist, SDC of both modes, GDS) with a manifest in build/handoff. The check times the delivered netlists, SPEF and SDC flat and fails where a worst slack differs from flat timing on the flow's own files by more than 1 ps |
| `make model` | Both protocol models with rumur (outside CI) |
| `make signoff` (or `make`) | Every level from the checkout to GDS, then sign-off of every level and the project's checks (about 4 hours on 15 cores). Each flow stage that ends stamps the content key of its level's inputs (scripts/stage_key.sh) in build/stamps, and a later run keeps every stage whose stamp matches, so a build that was stopped resumes at its first unfinished stage |
