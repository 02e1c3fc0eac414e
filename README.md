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

![dtlb_top routed](runs/pictures/dtlb_top_route_c15.png)

The picture shows the routed top of run C15b after its timing ECO: the four
banks and reqresp (green) around the inner corner of the L, with the top's
own cells (blue, flops orange) in the channels and along the south edge.
The notch for the neighbouring tag array is the blocked quarter at the top
right.

**Release 1.0**, from commit 16633d2 and run C6 (runs/c5_release.rst), is
the last release: dtlb_bank, dtlb_reqresp and dtlb_top each gave SIGNOFF
PASS, also under `signoff run --release`, while flat timing missed setup by
46.9 ps on the request ports into reqresp (run F8).

Since then the RTL has been mended where a covered miss was still sent while
its refill waited, where a repeated miss could be kept out of the miss queue
for ever, and where a fabric reset could make a core command act twice or on
cleared operands (doc/interface.rst, sections 3.4 and 5). Those mends added
reqresp inputs, so every level was laid out again, and the mended reqresp
first missed the cycle by about 105 ps in S1 (runs C13 and C14). Its
request entries (doc/spec.rst, section 11) take each accepted request
straight from the req\_ pins into one of its port's two entries, and S1
compares 15 candidate pairs once instead of four variants of each pair.
reqresp then synthesizes to 23,511 cells instead of 30,402, and run C15
laid out every level from this RTL, stage by stage in a clone
(runs/c15_request_entries.rst). Its sign-offs ran in that clone at commit
b3934a0 with the later scan-stitching and bench commits applied, where
reqresp's build ends at its routed database; the netlist of reqresp is
that of commit b900282, which sign-off's equivalence check matched to the
RTL. `make handoff` and `make handoff-check` rebuilt and checked the
hand-off views from these databases. This version is **not signed off** and
no release has been made from it. The figures below are those of run C15,
with the top of C15b.

* dtlb_bank: SIGNOFF PASS, setup +17.9 ps, hold +7.0 ps.
* dtlb_reqresp: SIGNOFF PASS, routed without its ECO rounds, setup
  +7.5 ps and hold +3.0 ps, with the bench of commit 860e242, whose
  admission run catches the miss-queue claim mutants that survived the
  earlier bench (control draw 12 of 20 before, 20 of 20 now).
* dtlb_top (C15b): SIGNOFF OPEN, setup +85.9 ps and hold +8.7 ps, every
  check passes but electrical, on one slew listed in `signoff/pending`. The
  first top of C15 failed crossings and the scan shift simulation on a
  chain that the stitcher had run across the two clock domains, which
  commit 5e98611 mends.
* Flat timing (F10): every setup and hold check passes in both modes
  (func SS setup +37.7 ps, func FF hold +0.6 ps), including the request
  path that failed release 1.0, but 13 port-budget items are missed by up
  to 12 ps, so the check fails.

The release run (`make signoff` at commits ada0dc7 and e26f549) was
stopped, so no build of the final commit is signed off.
Its reqresp, synthesized from the final RTL, missed sign-off without the
ECO rounds by 2% of slew on four scan-enable pins and 0.4 ps on one
lookup\_ output, so the build runs the three rounds again. Their first
round then stopped in detailed routing on a pin without access point
(DRT-1231), and the fallback of commit 6d4928d, which routes every signal
net again, left it at -27.3 ps. `make reqresp-eco` ran last in full at
commit d6c2d8e (run C12).

## Targets and results

The following table compares the specification's targets with the measured
results. Each figure names the run that made it (runs/README.rst). Figures
of C15 rest on extracted parasitics, and the top's on the partitions' final
views. The SRAM figures rest on its typical-only view and are estimates.

| Target | Specified | Measured | Run |
|---|---|---|---|
| core_clk period at SS | 1,067 ps | bank +17.9 ps, reqresp +7.5 ps, top +85.9 ps in sign-off; flat +37.7 ps | C15, C15b, F10 |
| Flat timing, SS and FF, both modes | clean | every setup and hold check passes (func SS setup +37.7 ps, func FF hold +0.6 ps, shift FF hold +6.2 ps); 13 port-budget items missed by up to 12 ps (signoff/pending) | F10 |
| Lookup latency | at most 6 cycles | 6 cycles (bench, workload run) | C15 |
| Throughput, conflict-free | 6 translations per cycle | 6.0 (bench, workload run) | C15 |
| Mutants caught | 85% of the all-modules draw | 30 of 30 at every level, control draws 20 of 20 | C15 |
| Coverage | 90% of lines and branches | 100% at every level | C15 |
| Bank cells (estimate) | about 21,000 | 14,648 synthesized, 16,197 routed (ENTRIES 32) | C15 |
| reqresp cells (estimate) | about 19,000 | 23,511 synthesized, 29,885 final | C15 |
| Top's own cells (estimate) | about 9,000 | 4,252 synthesized, 6,188 final (without the five partitions) | C15b |
| Start utilization | bank 54%, reqresp 50% | 55.3%, 57.2% placed | C15 |
| SLVT share | at most 28% of cells | bank 17.9%, reqresp 20.1%, top 8.41% (final databases) | C15, C15b |
| Hold buffers | under 8% of cell area | bank 1.58%, reqresp 2.39%, top 5.90% after its ECO (final databases) | C15, C15b |
| H-tree tap spread | at most 15 ps at SS | 8.4 ps flat on the final databases | F10 |
| Insertion | at most 595 ps | 447.0 ps | F10 |
| Skew across the hierarchy | at most 100 ps | 74.2 ps over 15,905 registers | F10 |
| Static IR drop | 2.5% top, 0.5% per partition | top VDD 2.16%, VSS 2.31%; bank 0.443% VDD, 0.416% VSS; reqresp 0.328% VDD, 0.353% VSS | C15, C15b |
| Power, workload run at TT | reported | top 52.8 mW with the partitions, bank 9.88 mW each (SRAMs at the 3.5 mW estimate), reqresp 12.04 mW | C15, C15b |

## Closed and open

Closed: the specification, interface and review table, with the review of
the request entries (doc/design_review.rst, section 4); both protocol
models; the reference model and the bench, whose runs pass on RTL and on
the synthesized and final netlists of every level; coverage and the top's
and bank's mutants, which run in CI; constraints of both modes at every
level; the H-tree script; the project's own checks (flat timing, clock-tree
measurements, scan shift through every chain, four-state reset simulation,
cell shares and utilization), each seen failing on its case in tests/cases;
the layout of every level from the mended RTL (C15); reqresp's sign-off
timing, which passes; tap spread, insertion and skew across the hierarchy;
the hand-off views (`make handoff`, checked by `make handoff-check`) and the
integration notes (doc/integration.rst), whose register counts and chain
lengths are still those of run C6.

Open, with its figure and cause in `signoff/pending`: one slew at the top
(a repeater on the maint_vmid[3] broadcast, 371.9 ps against 320 ps);
flat timing, whose port budgets are missed by up to 12 ps where the top's
wires and H-tree arrivals in front of reqresp's req\_ and scan\_ outputs
and of the partitions' slow-changing control inputs differ from what the
partitions were laid out against; a core command after both resets in
the four-state simulation (`make four-state-command`), whose answer stays
unknown because the bridge's core half can leave reset before the fabric
side has cleared its request; the protocol models, which still check the
earlier miss rules (one accepted refill, no claim), so the bench's
refill_cover and repeated_miss runs alone cover the new ones. The release
run, a clean make signoff of the final commit, is open as well, because
reqresp built from the final RTL has not yet reached sign-off (see above).
The design as a whole is not signed off.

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
