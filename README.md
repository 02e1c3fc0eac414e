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

![dtlb_top routed](runs/pictures/dtlb_top_route_c3.png)

The picture shows the routed top of run C3 after its ECO: the four banks
(blue) and reqresp (green) around the inner corner of the L, the top's own
cells (orange) and the core_clk H-tree (purple and pink) from the port on
the south edge to the five partition taps. The notch for the neighbouring
tag array is the empty quarter at the top right.

**Release: none yet.** Release 1.0 waits for `make signoff` from an empty
build folder with every level judged (runs/c2_top_closure.rst, section 7,
gives the `signoff run --release` of each level at this commit's figures).

**Status: both partitions are signed off; the top is not.** Run C3
(runs/c2_top_closure.rst) is `make signoff` at commit 18e8a42. It kept both
partitions from run C1 (runs/c1_clean_build.rst), which rebuilt every level
from an empty build folder, because their inputs have not changed since,
and rebuilt the top. The bank gives SIGNOFF PASS (setup +17.9 ps, hold
+7.0 ps) and reqresp SIGNOFF PASS (setup +2.2 ps, hold +5.3 ps). The top
routes with no overflow and no router violation, and after its two ECO
rounds its sign-off passes 27 checks, setup (+2.4 ps), hold (+5.3 ps),
slew, clock slew at TT, DRC, wells and IR drop among them. It ends on
SIGNOFF OPEN with two items on the pending list: the partitions' route
views that the top is laid out with differ from their LEF on M5, and one
register of the response group is 67.2 ps from the mean of the port
registers against 53.35 ps. The project's clock-tree check reads skew
104.7 ps against 100 ps from the same late group, and flat timing misses
setup by 20.8 ps on the req\_ ports into reqresp and passes hold
everywhere (run F6). The RTL is frozen (doc/spec.rst, section 11).

## Targets and results

The following table compares the specification's targets with the measured
results. Each figure names the run that made it (runs/README.rst). Figures
of C1, C3 and F6 rest on extracted parasitics, and the top's sign-off on the
partitions' final views. The SRAM figures rest on its typical-only view and
are estimates.

| Target | Specified | Measured | Run |
|---|---|---|---|
| core_clk period at SS | 1,067 ps | bank +17.9 ps in sign-off (signed off); reqresp +2.2 ps in sign-off after its third ECO round (signed off); top +2.4 ps in sign-off after its two ECO rounds; flat -20.8 ps, from req\_ ports into reqresp (F6) | C1, C3, F6 |
| Flat timing, SS and FF, both modes | clean | func SS setup -20.8 ps (req\_ ports into reqresp); every hold check passes (func FF +1.8 ps, shift FF +5.4 ps); shift setup passes | F6 |
| Lookup latency | at most 6 cycles | 6 cycles (bench, workload run) | C1 |
| Throughput, conflict-free | 6 translations per cycle | 6.0 (bench, workload run) | C1 |
| Mutants caught | 85% of the all-modules draw | top 30 of 30 (control draw 19 of 20), bank 30 of 30 (control draw 20 of 20), reqresp 30 of 30 | B3, C1 |
| Coverage | 90% of lines and branches | 100% at every level | C1 |
| Bank cells (estimate) | about 21,000 | 14,648 synthesized, 16,197 routed (ENTRIES 32) | C1 |
| reqresp cells (estimate) | about 19,000 | 26,160 synthesized, 31,700 final | C1 |
| Top's own cells (estimate) | about 9,000 | 3,898 synthesized, 6,040 final | C3 |
| Start utilization | bank 54%, reqresp 50% | 55.3%, 54.1% placed | C1 |
| SLVT share | at most 28% of cells | bank 17.9%, reqresp 16.9% (C1), top 7.8% (C3), final databases | C1, C3 |
| Hold buffers | under 8% of cell area | bank 1.58%, reqresp 3.49% (reqresp pads its request inputs), top 7.06% after its ECO (final databases) | C1, C3 |
| H-tree tap spread | at most 15 ps at SS | 7.5 ps flat on the final databases | C3 |
| Insertion | at most 595 ps | 499.2 ps | C3 |
| Skew across the hierarchy | at most 100 ps | 104.7 ps (missed; 53.2 ps in C1, when 66 clock pins were over the slew limit at TT) | C3 |
| Static IR drop | 2.5% top, 0.5% per partition | top VDD 2.16%, VSS 2.31% (C3); bank 0.443% VDD, 0.416% VSS; reqresp 0.41% VDD and VSS (C1) | C1, C3 |
| Power, workload run at TT | reported | top 52.3 mW with the partitions (C3), bank 9.88 mW each (SRAMs at the 3.5 mW estimate), reqresp 11.45 mW (C1) | C1, C3 |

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
of the bank and of reqresp (SIGNOFF PASS in C1, kept in C3); the top's
setup, hold, slew, clock slew, DRC, wells, IR drop and hold-buffer share
(C3); tap spread and insertion.

Open, each with its figure and cause in `signoff/pending`: the top's
sign-off, open on the partitions' route views (M5 obstruction) and on the
port skew of one response register (67.2 ps against 53.35 ps); the
project's clock-tree skew (104.7 ps against 100 ps) from the same late
response group; flat timing (F6), whose req\_ ports into reqresp miss setup
by 20.8 ps because the request budget is not yet split between the top
and reqresp. The design as a whole is not signed off.

Since commit 35df0df the flow gives the response group's clock gate an
ICGx4 (run C4, built and signed off in a second build folder, not yet
through `make signoff`). On C4's database the top's clock checks pass, and
the project's skew across the hierarchy is 62.5 ps; the top is then open
on the route views alone, while flat setup on the req\_ ports comes back
to -44.9 ps (F7). `signoff/pending` carries the items as they stand for
the committed flow.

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
