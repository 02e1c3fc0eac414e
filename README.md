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

![dtlb_top routed](runs/pictures/dtlb_top_route_c6.png)

The picture shows the routed top of run C6 after its timing ECO: the four
banks (blue) and reqresp (green) around the inner corner of the L, the
top's own cells (orange) and the core_clk H-tree (purple and pink) from the
port on the south edge to the five partition taps. The notch for the
neighbouring tag array is the empty quarter at the top right.

**Release 1.0**, from commit 16633d2 and run C6 (runs/c5_release.rst):
dtlb_bank SIGNOFF PASS, dtlb_reqresp SIGNOFF PASS, dtlb_top SIGNOFF PASS,
each also under `signoff run --release`. The design as a whole is **not
signed off**, because the project's flat timing across the levels misses
setup by 46.9 ps on the request ports into reqresp (run F8). Every other
project check passes.

Since release 1.0 the request stage has been reduced to its S0 registers,
with the same-page compare of S0 pairs moved to S1, to close the flat
timing miss at its cause (doc/spec.rst, section 11), and the RTL has been
mended where a covered miss was still sent while its refill waited, where
a repeated miss could be kept out of the miss queue for ever, and where a
fabric reset could make a core command act twice or on cleared operands
(doc/interface.rst, sections 3.4 and 5). The mends add reqresp inputs, so
every level must be laid out again, and this version has not been signed
off. reqresp's routed setup has been the limit since the request stage
change (C9 -77.1 ps, C11 -105.4 ps). With its wire estimates calibrated to
the extraction, reqresp of the earlier RTL routed at -67.2 ps, 6.7 ps from
its global route, and its three ECO rounds closed it at +3.4 ps in the
flow's report (run C12, not signed off). The
mended RTL adds 3,536 cells to reqresp and read -110.0 ps at global route
(run C13), where its placement estimate had shown -16.4 ps. With that
estimate calibrated to the global route, the repairs before routing left
these paths at -104.6 ps (run C14). They hold about 900 ps of logic in S1,
so the next attempt is in the RTL (runs/c12_reqresp_calibrated.rst). The figures below are those of release
1.0.

Run C6 is `make signoff` on an empty build folder at commit 16633d2. It
rebuilt every level from the checkout in 4 hours 20 minutes on 15 cores
and signed off each one. The bank gives setup +17.9 ps and hold +7.0 ps,
reqresp setup +2.2 ps and hold +5.3 ps after its three ECO rounds, and the
top setup +16.1 ps and hold +5.4 ps after its two ECO rounds, with the
partitions' delivered abstracts in its final database. The RTL is frozen
(doc/spec.rst, section 11).

## Targets and results

The following table compares the specification's targets with the measured
results of the release run. Each figure names the run that made it
(runs/README.rst). Figures of C6 and F8 rest on extracted parasitics, and
the top's sign-off on the partitions' final views. The SRAM figures rest on
its typical-only view and are estimates.

| Target | Specified | Measured | Run |
|---|---|---|---|
| core_clk period at SS | 1,067 ps | bank +17.9 ps, reqresp +2.2 ps, top +16.1 ps in sign-off (each signed off); flat -46.9 ps from req\_ ports into reqresp | C6, F8 |
| Flat timing, SS and FF, both modes | clean | func SS setup -46.9 ps (req\_ ports into reqresp); every hold check passes (func FF +5.4 ps, shift FF +5.9 ps); shift setup passes | F8 |
| Lookup latency | at most 6 cycles | 6 cycles (bench, workload run) | C6 |
| Throughput, conflict-free | 6 translations per cycle | 6.0 (bench, workload run) | C6 |
| Mutants caught | 85% of the all-modules draw | 30 of 30 at every level (control draws: partitions 20 of 20, top 19 of 20) | C6 |
| Coverage | 90% of lines and branches | 100% at every level | C6 |
| Bank cells (estimate) | about 21,000 | 14,648 synthesized, 16,197 routed (ENTRIES 32) | C6 |
| reqresp cells (estimate) | about 19,000 | 26,160 synthesized, 31,700 final | C6 |
| Top's own cells (estimate) | about 9,000 | 3,898 synthesized, 5,739 final | C6 |
| Start utilization | bank 54%, reqresp 50% | 55.3%, 54.1% placed | C6 |
| SLVT share | at most 28% of cells | bank 17.9%, reqresp 16.9%, top 7.06% (final databases) | C6 |
| Hold buffers | under 8% of cell area | bank 1.58%, reqresp 3.49% (reqresp pads its request inputs), top 5.13% after its ECO (final databases) | C6 |
| H-tree tap spread | at most 15 ps at SS | 11.8 ps flat on the final databases | C6 |
| Insertion | at most 595 ps | 438.6 ps | C6 |
| Skew across the hierarchy | at most 100 ps | 62.3 ps over 15,951 registers | C6 |
| Static IR drop | 2.5% top, 0.5% per partition | top VDD 2.16%, VSS 2.31%; bank 0.443% VDD, 0.416% VSS; reqresp 0.407% VDD, 0.408% VSS | C6 |
| Power, workload run at TT | reported | top 52.3 mW with the partitions, bank 9.88 mW each (SRAMs at the 3.5 mW estimate), reqresp 11.45 mW | C6 |

## Closed and open

Closed: the specification, interface and review table; both protocol
models; the reference model and the bench, whose twelve runs pass on RTL
and on the synthesized and final netlists of every level; coverage and
mutants, which run in CI; the RTL of every level; constraints of both
modes at every level; the H-tree script; the project's own checks (flat
timing, clock-tree measurements, scan shift through every chain,
four-state reset simulation, cell shares and utilization), each seen
failing on its case in tests/cases; `make signoff`, which rebuilt every
level from an empty build folder in run C6; the sign-off of every level
(SIGNOFF PASS in C6 and under `--release`); tap spread, insertion and skew
across the hierarchy; the hand-off views (`make handoff`, checked by
`make handoff-check`) and the integration notes (doc/integration.rst).

Open, with its figure and cause in `signoff/pending`: the layout and
sign-off of every level from the mended RTL; the protocol models, which
still check the earlier miss rules (one accepted refill, no claim), so the
bench's refill_cover and repeated_miss runs alone cover the new ones; reqresp's setup
after the request stage change (C9 routed at -77.1 ps on the paths from the
S0 registers through the pair compare; C11, with interleaved request pins,
routed at -105.4 ps before its ECO rounds; C13, with the mended miss queue,
-110.0 ps at global route); a core command after both resets in the
four-state simulation (`make four-state-command`), whose answer stays
unknown because the bridge's core half can leave reset before the fabric
side has cleared its request; and flat timing (F8),
whose req\_ ports into reqresp miss setup by 46.9 ps. The budgets give the
whole request path to the core (587 ps) and to reqresp, while the top's
port buffer and wire take about 56 ps of it, reqresp pads hold on the same
inputs, and the register that the input delay refers to, in a bank, is
clocked about 63 ps after reqresp's capturing registers once derated. The
attempts are listed in `signoff/pending`. The last, run C7, took out the
request ports' buffers and reached -12.4 ps, but the top's sign-off does
not allow a port that meets logic without a buffer, so it was not taken
into the flow. The sixth, the request stage reduced to its S0 registers
(C8, C9), takes the compare off the request path, but its hold padding of
three HB4xp67 costs 287 ps at SS and leaves reqresp's own request path
+0.8 ps, and its S1 paths miss. The seventh (C10) interleaves the request
pins and lowers reqresp's request minimum to the -10 ps that flat timing
allows, which cuts that padding, and was not yet built to the top. The
design as a whole is not signed off.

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
| `make top-eco1`, `make top-eco` | Timing ECO on the routed top in two rounds (variants eco1 and eco, the second on the first's routed result): a global route of its own that lays every guide again (flow/scripts/eco_guides.tcl), repair with a 20 ps setup margin and the smallest hold cell with changed nets timed from their global route, legalization of the new cells, routing of the changed nets, the flow's final report and the GDS. The eco variant holds the top's final results for sign-off, flat timing and hand-off |
| `make reqresp-eco` | reqresp's timing ECO on its routed database in three rounds (`reqresp-eco1`, `-eco2`, `-eco3`; variants eco1, eco2 and eco): threshold-voltage swaps and hold-buffer removal along failing paths, every guide laid again by a global route of its own, a bounded resizer that times changed nets from their global route, legalization and routing of the changed nets, the final report and the GDS. The eco variant holds reqresp's final results; `make reqresp-views` writes the views from it |
| `make eco-guides-case` | After a full build: the ECO script must stop on a damaged guide file (tests/cases/eco_bad.guides) |
| `make four-state`, `four-state-command`, `scan-shift-bank` (`-reqresp`, `-top`), `check-cells-bank` (`-reqresp`, `-top`) | The project's own checks on each level's latest database |
| `make flat-timing`, `make clock-tree` | Flat timing of every mode and corner, and the H-tree and skew measurements, on the final databases |
| `make handoff`, `make handoff-check` | Every level's hand-off views from its final database (abstract LEF, Liberty and SPEF at SS and FF, netlist, SDC of both modes, GDS) with a manifest in build/handoff. The check times the delivered netlists, SPEF and SDC flat and fails where a worst slack differs from flat timing on the flow's own files by more than 1 ps |
| `make model` | Both protocol models with rumur (outside CI) |
| `make signoff` (or `make`) | Every level from the checkout to GDS, then sign-off of every level and the project's checks (4 hours 20 minutes on 15 cores in run C6). Each partition's sign-off starts when its own flow ends, and the project's checks run beside the top's sign-off. Each flow stage that ends stamps the content key of its level's inputs (scripts/stage_key.sh) in build/stamps, and a later run keeps every stage whose stamp matches, so a build that was stopped resumes at its first unfinished stage |
