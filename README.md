# lamoni-encap

lamoni-encap is the tunnel encapsulation recirculation unit of a carrier switch ASIC. Each pass
pushes one encapsulation layer onto a packet's header stack, at one pass per core clock. A packet
enters as a 128-bit descriptor from the parser, takes one pass for each layer of its tunnel chain,
waits between passes in a recirculation buffer, and leaves for the deparser as 1,024 stack bits and
128 descriptor bits. The block is one flat level on ASAP7 at 1.0 GHz, built from a yield-approved
cell list, with 22 SRAM macros. The switch holds four copies, one per packet pipeline.

![Routed layout of run 020 with ECO 1](doc/images/routed_eco1.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports, formats and
registers in [doc/interface.rst](doc/interface.rst), and the testbench plan in
[doc/verification.rst](doc/verification.rst). [doc/design_review.rst](doc/design_review.rst)
lists the review findings and the test or run that covers each, and
[doc/integration.rst](doc/integration.rst) has the notes for chip integration.
[runs/runs.rst](runs/runs.rst) is the table of flow runs.

## Status

**The block is not signed off.** The current design, commit ca5b0c5 (RTL with the ring reset
mend, constraints with the specification's SRAM derates), was laid out from a fresh clone in
run 020 with one `make signoff PNR_THREADS=12 PNR_THREADS_route=14 ECO_THREADS=8 JOBS=12` (3 h
36 min). Both `signoff` runs, `lamoni_encap` and `lamoni_encap_eco1`, give **SIGNOFF FAIL** on
one item: setup in func mode at SS misses by 23.6 ps at `u_ring_cdc.ack_data[0]`, the ring
read-back register, behind the template SRAM `u_template.g_pair[1].u_high`. The ECO's goal of
setup at 0 fails on the same path. Every other sign-off check passes at both levels (27 of 28
and 27 of 29), and so do the project's own checks and the hand-off views. The three missed
items stand in `signoff/pending`. Later commits change documents and comments, and add the
`sram-derate` target with its script, none of them an input of the flow. The record
is [runs/020-ring-reset-sram-derate.rst](runs/020-ring-reset-sram-derate.rst).

The SRAM views are typical-only (0.7 V, 25 C). The constraints scale them by 1.75 on late paths
and 0.61 on early paths, derived from the kit's own flip-flops (the specification, SRAM
derates; `make sram-derate`). Every timing figure of a path that starts or ends at an SRAM is
therefore an estimate, and the figures of releases 1.0 and 1.1 rested on a 10% derate with no
basis.

The RTL was frozen at commit c1ba496: from then on an RTL change needs a reason from a report, a
review or a failing test. Two have been made since: commit 7e092e4, for the clock report of
run 006, and commit 96520af, for the testbench's `ring_reset` run, which failed when a header
was sampled in the last cycle of a ring reset. The ring node now clears its frame state while
`ring_rst` is high.

ECO 1 raises hold inside the block for flat timing at the top, with no new cell and no new
wire: two passes of threshold swaps on the routed database (`make eco`). The first
(`flow/scripts/eco1_swap.tcl`) reads the functional constraints and moves cells of the hold
paths below +9 ps, the launching flip-flops included, one threshold slower. The second
(`flow/scripts/eco1_shift.tcl`) does the same in the `scan_en` tree for the SE pins below +12 ps
in shift mode. In run 020 the first pass made 6 swaps (five flip-flops and an inverter) and took hold at FF from +7.4 to +9.1 ps in
both modes in sign-off. The second found every SE pin above its target (`scan_en` to SE +37.5 ps
in the flow's figures) and made none.

Releases 1.0 (commit 1ecdd56, run 017) and 1.1 (commit 22c2470, run 019) gave SIGNOFF PASS, with
setup +7.1 and +5.5 ps at SS, but on the ring node before the mend and with the SRAMs scaled by
10% only. Run 020 replaces them. Their records are in [runs/](runs/runs.rst).

Closed:

* Specification, interface, review table and testbench plan (doc/).
* RTL at full size (`LAYER_BYTES` 40), reference model and self-checking testbench: all twelve runs
  pass, mutants and coverage pass (`make verify`; sign-off of run 020).
* Approved cell view and its netlist check, constraints for `func` and `shift` with the SRAM
  derates, synthesis.
* Floorplan, pins, macros, power grid, scan flop swap and placement; `signoff run --early` and
  the floorplan check pass on the placed database of run 020.
* Every sign-off check of run 020 but setup at SS: hold in both modes at SS, TT and FF (+7.4 ps
  at FF, +9.1 ps after ECO 1), setup at TT and FF and in shift mode, slew (worst 0.306 ns, limit
  0.32), clock pin slew (52.6 ps at TT, limit 60), port register skew (39.5 ps at SS, limit 50),
  crossings in both modes, routing (0 markers), drc, lvs, port buffers, grid, IR drop (0.67% VDD,
  2.41% VSS, limit 3%), power (135.3 mW at TT), parasitics, equivalence, gate-level simulation,
  placement, macros, constraints, exceptions, lock, `frozen` for the ECO and the outline goal.
* Run 020's own checks on both final views: scan shift (24 chains), four-state reset, the clock
  report, the shift-mode timing report and the cell check of every netlist; the hand-off views
  (`HANDOFF PASS` at SS, TT and FF).

Open and weak points:

* Setup at SS: -23.6 ps (an estimate, under the SRAM derates) at `u_ring_cdc.ack_data[0]`. The
  path runs from the template SRAM's `rd_out[0]` (381.5 ps of clock to output at the late
  derate) through ten SLVT gates of the read-back select across the die to the west edge. The
  flow's threshold swaps could not close it. A fix needs a change of RTL (a register stage in the
  read-back select) or of the clock tree, and a new layout.
* The SRAM derates are an envelope of the kit's rising-edge flip-flops with the 5% variation on
  top, not a characterization of the SRAMs, and the SRAM hold check keeps the view's 50 ps.
* Hold at FF is +9.1 ps inside the block after ECO 1 (+7.4 ps before it), against the 4 to 6 ps
  by which flat timing at the top can read a block's internal hold worse than the block alone.
  [doc/integration.rst](doc/integration.rst) says so.
* The clock report's skew at SS is 144.8 ps against the specification's budget of 135 ps (run 019:
  137.5 ps). No sign-off check bounds it.
* The shift pass's target (12 ps) allows 4.1 ps for the flow's and sign-off's different port
  budget registers, measured on one path in run 018.
* The flow does not repeat byte for byte on this machine: a repeat of floorplan to tree at the
  same thread count turned three clock buffers, and the rebuild of run 018 parted from run 017 at
  global route.
* `scan_en` is held by case analysis at the ring node's 353 SE pins and the `scan_out[23]` gate
  in shift mode (net `scan_en_ring`). Its paths there would be crossings, which the limits bound
  by 1 ns, while every shift input has at least 4.5 ns of input delay.
* An ECO with new cells (`ECO_METHOD=insert`) needs a detailed route that sweeps the whole die
  three times at about 38 GB (run 018), which does not fit a session beside sign-off. The stage
  therefore swaps thresholds only, and a path whose cells are all SLVT or all RVT already cannot
  gain.
* The instance count (72,273 placed cells in sign-off's count, besides taps and 22 macros) is well
  above the planned 50,000; the specification gives its make-up (run 017).
* The design is one flat level, so flat timing across a hierarchy does not apply.

## Targets and results

Figures of run 020 (commit ca5b0c5, sign-off of `lamoni_encap_eco1` with signoff 1.6d), unless
the row names another; [runs/runs.rst](runs/runs.rst) lists every run. Timing figures rest on the
typical-only SRAM views with the specification's derates and are estimates.

| Target | Required | Measured | From |
| --- | --- | --- | --- |
| Core clock at SS (0.63 V, 100 C) | 1.0 GHz | **missed** (estimate): setup -23.6 ps at SS on one endpoint (setup +118.0 ps at TT, +180.7 ps at FF); hold +9.1 ps at FF, both modes (+7.4 ps before ECO 1) | run 020, sign-off |
| Throughput | 1 pass per cycle | 1.0 (`bench_passes_per_cycle`) | run 020, sign-off |
| Single-layer latency | at most 12 cycles | 8 (`bench_single_layer_latency_cycles`) | run 020, sign-off |
| Admission and port-count update | one cycle | one cycle (ADMIT) | RTL, testbench `port_limits` |
| Placed instances | about 50,000 | 72,273 placed cells in sign-off's count (54,607 synthesized); make-up in the specification (run 017) | run 020, sign-off |
| SLVT share | at most 32% | 11.70% synthesized, 9.85% placed, 9.79% final | run 020, cell check |
| Removed cells in any netlist | none | none (synthesized, placed and final netlists) | run 020, cell check |
| Starting utilization | 48% | 48.0% at the floorplan, 51.7% routed | run 020 |
| Core shape and outline | about 1.6:1, long side north; die 85,000 to 86,700 um2 | 365.4 x 227.6 um core (1.61:1); die 85,753 um2 | run 020, sign-off `goals` |
| Signal layers | M1 to M7, M8 and M9 power only | as set; 0 markers in the router and in sign-off's routing check | run 020, sign-off |
| Scan chains | 24 of at most 500 | 23 of 396 or 397 core flip-flops, one of 353 ring flip-flops; every chain shifts its pattern on the final netlist | run 020 |
| Static IR drop, SRAMs at 2.5 mW | at most 3% per rail | 0.67% VDD, 2.41% VSS (supplies ideal at the M9 pins; SRAM power an estimate) | run 020, sign-off |
| Mutants | 85% of 30, 70% of 20 | 96.7% and 80.0% | run 020, sign-off |
| Coverage | 90% lines and branches | 99.7% lines, 99.3% branches | run 020, sign-off |
| Power at TT | (reported) | 135.3 mW | run 020, sign-off |
| Clock pin slew at TT | at most 60 ps | 52.6 ps | run 020, sign-off |
| Port register skew | within 50 ps of the mean | 39.5 ps at SS (estimate) | run 020, sign-off |
| Slew | at most 0.32 ns | 0.306 ns at SS, no pin over | run 020, sign-off |
| ECO 1 hold margin | at least +6 ps at every endpoint at FF, both modes, setup kept | hold met (estimate): +9.1 ps at FF in func and shift mode; setup -23.6 ps at SS, as before the ECO | run 020, sign-off of `lamoni_encap_eco1` |
| Sign-off | SIGNOFF PASS | **SIGNOFF FAIL** for `lamoni_encap` (27 passed, `slack` failed) and `lamoni_encap_eco1` (27 passed, `slack` and `goals` failed), on the setup miss above only; listed in `signoff/pending` | run 020, `make signoff` |

## Tools

The project needs the installed tools and kit only:

| Tool | Used for |
| --- | --- |
| `signoff` | Sign-off of the design: testbench, mutants, coverage, equivalence, crossings, timing, layout, DRC and LVS. Only its SIGNOFF PASS signs the design off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with Yosys | Synthesis |
| OpenROAD | Floorplan, placement and the later stages, as the project's own Tcl scripts |
| Verilator, Icarus Verilog | Testbench (through `signoff`), four-state reset simulation |
| KLayout (`$PYTHON_EXE` with the klayout module) | GDS streaming |
| ImageMagick (`convert`) | Scaling the layout pictures |
| ASAP7 platform of ORFS | Cells, SRAM macros, technology |

## Running

Build `build/` as a link to a folder outside the checkout, then run from the repository root:

| Command | Does |
| --- | --- |
| `make ci` | The test command; CI runs its steps one by one and counts them: lock, design, testbench and mutants through `signoff`, the four-state simulation, synthesis, the flow through global placement, `signoff run --early` on the placed database, the floorplan check and the cell-list check |
| `make bench` | Testbench only (`signoff run --only lock,design,bench`) |
| `make synth` | Approved cell view and synthesis |
| `make place` | Floorplan, pins, macros, taps, power grid, scan flops, placement and repair |
| `make final` | From placement on: scan stitching, clock tree, global route with repair, detailed route, threshold-voltage swaps on the routed database (`vt_eco`), final views and GDS |
| `make eco` | ECO 1 on the routed database of `build/pnr/`: threshold swaps on the functional hold paths below +9 ps (`ECO_METHOD=insert` puts in delay cells and routes them instead), then swaps in the `scan_en` tree for the SE pins below +12 ps in shift mode, then its final views and GDS in `build/eco1/` |
| `make signoff` | Every stage from a clean checkout and ECO 1, then the hand-off views of the ECO (`make handoff`), the project's own checks on both final views (scan shift, four-state reset simulation, clock report, shift-mode timing report, cell check of every netlist) and the two `signoff` runs, `lamoni_encap` and `lamoni_encap_eco1`, side by side (hours). Every step runs, and the target fails if any failed |
| `make picture-eco` | The layout picture of the ECO's database, `doc/images/routed_eco1.png` (`make picture-routed`: `build/pnr/`'s, `doc/images/routed.png`) |
| `make instance-count` | Instances of the final database by origin (synthesized, tie copies, hold, repair, port, clock, scan, taps, macros), the make-up that the specification gives |
| `make handoff` | GDS, LEF, Liberty and SPEF for SS, TT and FF, netlist, SDCs, pin order, cell-list script and runs table in `build/handoff/`, from the ECO's database, each read back and checked (`HANDOFF_SOURCE=build/pnr` takes the main flow's database before the ECO); `make handoff-cases` shows the check failing on damaged views |

Run one `make` at a time in a build folder: two at once race on the stage stamps. A full
`make signoff` from a fresh clone took 3 h 36 min in run 020 and 3 h 28 min in run 017 on a
machine with 15 cores and 48 GB; the time varies with the machine and its load (run 018's
detailed route alone took 2 h 23 min on the same kind of machine, run 020's 70 min).
`make sram-derate` prints the kit's corner ratios from which the SRAM derates of the constraints
are taken.
