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

![dtlb_top routed](runs/pictures/dtlb_top_route_c18.png)

The picture shows the routed top of run C18 after its timing ECO: the four
banks (blue) and reqresp (green) around the inner corner of the L, with the
top's own cells (orange) in the channels and along the south edge, and the
pins (red) along its edges. The notch for the
neighbouring tag array is the empty quarter at the top right.

**Status.** Run C18 (runs/c18_release.rst) built every level with `make
signoff` from an empty build folder and gave SIGNOFF PASS at dtlb_bank,
dtlb_reqresp and dtlb_top. The project's own checks pass, flat timing with
every partition port budget included (F11), except the four-state command
run, which `signoff/pending` lists. The hand-off views (`make handoff`,
checked by `make handoff-check`) and the integration notes
(doc/integration.rst) come from this build. The run started at commit
e4477cc and stopped in the top's first ECO round on one routing violation.
It was resumed in the same build folder at commit 8cc5ce2, which changes
only the top's flow, and once more at commit 02c134c, which removes two
pending rows that no longer failed. Both kept the bank's and reqresp's
stages and sign-offs by their content keys.

Release 1.0 (commit 16633d2, run C6) is the last release.

## Targets and results

The following table compares the specification's targets with the measured
results. Each figure names the run that made it (runs/README.rst). Figures
of C18 rest on extracted parasitics, and the top's on the partitions' final
views. The SRAM figures rest on its typical-only view and are estimates.

| Target | Specified | Measured | Run |
|---|---|---|---|
| core_clk period at SS | 1,067 ps | bank +17.9 ps, reqresp +11.0 ps, top +39.9 ps in sign-off; flat +17.5 ps | C18, F11 |
| Flat timing, SS and FF, both modes | clean | every setup, hold and port-budget check passes (func SS setup +17.5 ps, func FF hold +5.5 ps, shift FF hold +7.3 ps) | F11 |
| Lookup latency | at most 6 cycles | 6 cycles (bench, workload run) | C18 |
| Throughput, conflict-free | 6 translations per cycle | 6.0 (bench, workload run) | C18 |
| Mutants caught | 85% of the all-modules draw | 30 of 30 at every level, control draws 20 of 20 | C18 |
| Coverage | 90% of lines and branches | 100% at every level | C18 |
| Bank cells (estimate) | about 21,000 | 14,648 synthesized, 16,197 routed (ENTRIES 32) | C18 |
| reqresp cells (estimate) | about 19,000 | 23,592 synthesized, 29,865 final | C18 |
| Top's own cells (estimate) | about 9,000 | 4,252 synthesized, 6,205 final (without the five partitions) | C18 |
| Start utilization | bank 54%, reqresp 50% | 55.3%, 57.0% placed | C18 |
| SLVT share | at most 28% of cells | bank 17.9%, reqresp 17.1%, top 8.49% (final databases) | C18 |
| Hold buffers | under 8% of cell area | bank 1.58%, reqresp 2.45%, top 5.99% after its ECO (final databases) | C18 |
| H-tree tap spread | at most 15 ps at SS | 9.0 ps flat on the final databases | F11 |
| Insertion | at most 595 ps | 439.6 ps | F11 |
| Skew across the hierarchy | at most 100 ps | 52.6 ps over 15,905 registers | F11 |
| Static IR drop, worst rail | 2.5% top, 0.5% per partition | top 2.31%; bank 0.443%; reqresp 0.381% | C18 |
| Power, workload run at TT | reported | top 52.8 mW with the partitions, bank 9.88 mW each (SRAMs at the 3.5 mW estimate), reqresp 12.07 mW | C18 |

## Closed and open

Closed: the specification, interface and review table, with the review of
the request entries (doc/design_review.rst, section 4); both protocol
models; the reference model and the bench, whose runs pass on RTL and on
the synthesized and final netlists of every level; coverage and the top's
and bank's mutants, which run in CI; constraints of both modes at every
level; the H-tree script; the project's own checks (flat timing, clock-tree
measurements, scan shift through every chain, four-state reset simulation,
cell shares and utilization), each seen failing on its case in tests/cases;
the sign-off of every level and flat timing across them (C18, F11); tap
spread, insertion and skew across the hierarchy; the hand-off views and
the integration notes.

Open, with its figure and cause in `signoff/pending`: a core command after
both resets in the four-state simulation (`make four-state-command`), whose
answer stays unknown because the bridge's core half can leave reset before
the fabric side has cleared its request. The protocol models still check
the earlier miss rules (one accepted refill, no claim), so the bench's
refill_cover and repeated_miss runs alone cover the new ones. The router's
DRT-1231 stops in ECO rounds, on pins of unchanged flops, and the spacing
violation at reqresp's abstract in the top's first round were mended by
rerouting the nets concerned, but their cause inside the router was not
found (runs/c17_eco_convergence.rst, runs/c18_release.rst).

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
| `make top-eco1`, `make top-eco` | Timing ECO on the routed top in two rounds (variants eco1 and eco, the second on the first's routed result): a global route of its own that lays every guide again (flow/scripts/eco_guides.tcl), slew repair repeated until a pass leaves no violation, repair with a 20 ps setup margin and the smallest hold cell with changed nets timed from their global route, legalization of the new cells, routing of the changed nets (the nets of a cell whose pin the router finds without access point, and after the route any net in violation, are routed again), the flow's final report and the GDS. The eco variant holds the top's final results for sign-off, flat timing and hand-off |
| `make reqresp-eco` | reqresp's timing ECO on its routed database in three rounds (`reqresp-eco1`, `-eco2`, `-eco3`; variants eco1, eco2 and eco): threshold-voltage swaps and hold-buffer removal along failing paths, every guide laid again by a global route of its own, a bounded resizer that times changed nets from their global route, legalization and routing of the changed nets, the final report and the GDS. The eco variant holds reqresp's final results; `make reqresp-views` writes the views from it |
| `make eco-guides-case` | After a full build: the ECO script must stop on a damaged guide file (tests/cases/eco_bad.guides) |
| `make four-state`, `four-state-command`, `scan-shift-bank` (`-reqresp`, `-top`), `check-cells-bank` (`-reqresp`, `-top`) | The project's own checks on each level's latest database |
| `make flat-timing`, `make clock-tree` | Flat timing of every mode and corner, and the H-tree and skew measurements, on the final databases |
| `make handoff`, `make handoff-check` | Every level's hand-off views from its final database (abstract LEF, Liberty and SPEF at SS and FF, netlist, SDC of both modes, GDS) with a manifest in build/handoff. The check times the delivered netlists, SPEF and SDC flat and fails where a worst slack differs from flat timing on the flow's own files by more than 1 ps |
| `make model` | Both protocol models with rumur (outside CI) |
| `make signoff` (or `make`) | Every level from the checkout to GDS, then sign-off of every level and the project's checks (about 3 hours on 15 cores in run C18: bank 15 minutes, reqresp with its ECO rounds 50, the top 64, the top's sign-off about 40). Each partition's sign-off starts when its own flow ends, and the project's checks run beside the top's sign-off. Each flow stage that ends stamps the content key of its level's inputs (scripts/stage_key.sh) in build/stamps, and a later run keeps every stage whose stamp matches, so a build that was stopped resumes at its first unfinished stage |
