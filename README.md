# lamoni-encap

lamoni-encap is the tunnel encapsulation recirculation unit of a carrier switch ASIC. Each pass
pushes one encapsulation layer onto a packet's header stack, at one pass per core clock. A packet
enters as a 128-bit descriptor from the parser, takes one pass for each layer of its tunnel chain,
waits between passes in a recirculation buffer, and leaves for the deparser as 1,024 stack bits and
128 descriptor bits. The block is one flat level on ASAP7 at 1.0 GHz, built from a yield-approved
cell list, with 22 SRAM macros. The switch holds four copies, one per packet pipeline.

![Routed layout of run 017](doc/images/routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports, formats and
registers in [doc/interface.rst](doc/interface.rst), and the testbench plan in
[doc/verification.rst](doc/verification.rst). [doc/design_review.rst](doc/design_review.rst)
lists the review findings and the test or run that covers each, and
[doc/integration.rst](doc/integration.rst) has the notes for chip integration.
[runs/runs.rst](runs/runs.rst) is the table of flow runs.

## Status

The RTL was frozen at commit c1ba496: from then on an RTL change needs a reason from a report, a
review or a failing test. One has been made since, in commit 7e092e4, for the clock report of
run 006.

Release 1.0 is commit 1ecdd56, signed off on run 017: one `make signoff
PNR_THREADS=12 PNR_THREADS_route=14 JOBS=12` from a fresh clone of commit c2f551d (3 h 28 min),
then `signoff run signoff/lamoni_encap.toml --release` at commit 1ecdd56, which gave
**SIGNOFF PASS** (29 checks passed; frozen, antenna, rebuilt, levels and faults not applicable;
nothing pending). The record is [runs/017-release.rst](runs/017-release.rst).

ECO 1 (run 018, [runs/018-eco1.rst](runs/018-eco1.rst)) raises hold inside the block for flat
timing at the top. It ran on a rebuild of release 1.0's commit (a fresh clone of 9ff462b, `make
final` at the same thread counts), because run 017's build was gone. That rebuild is not run
017's database: global route parted from run 017 (setup -260.3 against -378.0 ps before repair),
and the rebuilt routed database ends at +5.5 ps of setup and +3.2 ps of hold in the flow's own
extraction. The ECO swaps the 18 launching flip-flops of the hold paths below +9 ps from LVT to
RVT (`flow/scripts/eco1_swap.tcl`), with no new cell and no new wire. The first method, delay
cells with an incremental route (`ECO_METHOD=insert`), was stopped in the detailed router, whose
first three iterations sweep the whole die at the memory of a full route (about 38 GB, two hours
or more at eight threads).

The rebuild itself gave **SIGNOFF PASS** in run 018 (`lamoni_encap`, 28 checks passed; setup +5.5 ps at SS, hold +2.5 ps at FF). In the same run's sign-off, ECO 1 holds +9.1 ps of hold at FF in func mode (the rebuild: +3.2 ps), but
shift mode reads +2.5 ps at FF on a path that the swaps did not take: `scan_en` to the SE pin of
`u_recirc_ctrl.free_map[29]`. The goal of +6 ps is therefore not met, `signoff/pending` lists
it, and **ECO 1 is not signed off; release 1.0 stays the hand-off**. Its sign-off ended `SIGNOFF FAIL lamoni_encap_eco1: 28 passed; failed: goals`, and `goals` failed
only on `hold_slack_ns` (0.002537 ns); `frozen` passed among the rest (no port, pin, outline,
clock tree cell, logic function or placement changed). The project's own checks
pass on the ECO's views: scan shift through all 24 chains, four-state reset, the clock report,
the shift-mode report and the cell check, and `make handoff` from the ECO's database
(`HANDOFF PASS` at SS, TT and FF). The next step is a swap pass in shift mode for the `scan_en`
tree, as the third attempt.

Closed:

* Specification, interface, review table and testbench plan (doc/).
* RTL at full size (`LAYER_BYTES` 40), reference model and self-checking testbench: all twelve
  runs pass, mutants and coverage pass (`make verify`).
* Approved cell view and its netlist check, constraints for `func` and `shift`, synthesis.
* Floorplan, pins, macros, power grid, scan flop swap and placement; `signoff run --early` and
  the floorplan check pass on the placed database.
* Every sign-off check in run 017: setup and hold in both modes at SS, TT and FF (setup +7.1 ps
  at SS, hold +0.4 ps at FF), slew (worst 0.3015 ns, limit 0.32), clock pin slew (55.979 ps at
  TT, limit 60), port register skew (28.4 ps at SS, limit 50), crossings in both modes, routing
  (0 markers), drc, lvs, port buffers, grid, IR drop (0.91% VDD, 2.11% VSS, limit 3%), power
  (135.1 mW at TT), parasitics, equivalence, gate-level simulation, placement, macros,
  constraints, exceptions, lock and the outline goal.
* Run 017's own checks: scan shift (24 chains), four-state reset of the final netlist, the clock
  report, the shift-mode timing report and the cell check of every netlist pass. `scan_en` is
  timed in shift mode in the `clk` domain.
* Hand-off views (`make handoff`) built inside run 017 and read back at SS, TT and FF
  (`HANDOFF PASS` at each); the pin order is in [doc/pin_order.rst](doc/pin_order.rst).

Open and weak points:

* Hold at FF is met by 0.4 ps inside the block in release 1.0 (`u_pass_ctrl.control_write_data[94]`
  to `template_pass[111]`), and by 2.5 ps in shift mode after ECO 1. Flat timing at the top can
  read a block's internal hold 4 to 6 ps worse than the block alone;
  [doc/integration.rst](doc/integration.rst) says so.
* The flow does not repeat byte for byte on this machine: a repeat of floorplan to tree at the
  same thread count turned three clock buffers, and the rebuild of run 018 parted from run 017 at
  global route. A rebuild of release 1.0's commit is therefore not release 1.0's database.
* Run 018 is not one `make signoff` from a fresh clone: its stages ran as `make final`, then
  `make eco`, the own checks and the two `signoff run` commands, as `make signoff` would run them.
* `scan_en` is held by case analysis at the ring node's 353 SE pins and the `scan_out[23]` gate
  in shift mode (net `scan_en_ring`). Its paths there would be crossings, which the limits bound
  by 1 ns, while every shift input has at least 4.5 ns of input delay.
* An ECO with new cells (`ECO_METHOD=insert`) needs a detailed route that sweeps the whole die
  three times at about 38 GB (run 018), which does not fit a session beside sign-off. The stage
  therefore swaps thresholds only. Runs 013 and 015 failed for another reason: they extracted the
  wires in the routing session, which drops the router's patches.
* The clock tree holds 130.7 ps of skew and 455.2 ps of mean insertion at SS (placement
  wires), against the plan's 40 and 300 ps; the specification derives the budget that the tree
  meets.
* The instance count (73,553 placed cells in sign-off's count, 7,994 taps and 22 macros
  besides) is well above the planned 50,000; the specification gives its make-up.
* The design is one flat level, so flat timing across a hierarchy does not apply.

## Targets and results

Figures from run 017 (RTL of commit 7e092e4, flow of commit c2f551d, signoff 1.6d), unless the
row names another; [runs/runs.rst](runs/runs.rst) lists every run.

| Target | Required | Measured | From |
| --- | --- | --- | --- |
| Core clock at SS (0.63 V, 100 C) | 1.0 GHz | met: setup +7.1 ps at SS, hold +0.4 ps at FF, both modes | run 017, sign-off |
| Throughput | 1 pass per cycle | 1.0 (`bench_passes_per_cycle`) | run 017, sign-off |
| Single-layer latency | at most 12 cycles | 8 (`bench_single_layer_latency_cycles`) | run 017, sign-off |
| Admission and port-count update | one cycle | one cycle (ADMIT) | RTL, testbench `port_limits` |
| Placed instances | about 50,000 | 73,553 placed cells (54,853 synthesized cells with tie, repair, port, hold, clock and scan cells), 7,994 taps and 22 macros; 73,575 leaf instances in the final netlist | run 017, sign-off and `make instance-count` (make-up in the specification) |
| SLVT share | at most 32% | 12.37% synthesized, 10.18% placed, 9.69% final | run 017, cell check |
| Removed cells in any netlist | none | none (synthesized, placed and final netlists) | run 017, cell check |
| Starting utilization | 48% | 48.0% at the floorplan, 51.8% routed | runs 005, 017 |
| Core shape and outline | about 1.6:1, long side north; die 85,000 to 86,700 um2 | 365.4 x 227.9 um core (1.60:1); die 85,853 um2 | run 017, sign-off `goals` |
| Signal layers | M1 to M7, M8 and M9 power only | as set; 0 markers in the router and in sign-off's routing check | run 017, sign-off |
| Scan chains | 24 of at most 500 | 23 of 396 or 397 core flip-flops, one of 353 ring flip-flops; every chain shifts its pattern on the final netlist | run 017 |
| Static IR drop, SRAMs at 2.5 mW | at most 3% per rail | 0.91% VDD, 2.11% VSS (supplies ideal at the M9 pins; SRAM power an estimate) | run 017, sign-off |
| Mutants | 85% of 30, 70% of 20 | 96.7% and 80.0% | run 017, sign-off |
| Coverage | 90% lines and branches | 99.7% lines, 99.3% branches | run 017, sign-off |
| Power at TT | (reported) | 135.1 mW | run 017, sign-off |
| Clock pin slew at TT | at most 60 ps | 55.979 ps | run 017, sign-off |
| Port register skew | within 50 ps of the mean | 28.4 ps at SS | run 017, sign-off |
| Slew | at most 0.32 ns | 0.3015 ns at SS, no pin over | run 017, sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars: 29 checks pass, nothing pending (inside `make signoff`: every check passed, verdict FAIL only from the previous run's stale pending rows, removed in commit 1ecdd56) | run 017, `signoff run --release` at commit 1ecdd56 |
| ECO 1 hold margin (run 018) | at least +6 ps at every endpoint, both modes, setup kept | func: hold +9.1 ps at FF (rebuild before it: +3.2); shift: +2.5 ps at FF, **not met**; setup +5.5 ps at SS, as before the ECO | run 018, sign-off of `lamoni_encap_eco1` |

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
| `make eco` | ECO 1 on the routed database of `build/pnr/`: threshold swaps on the hold paths below +9 ps (`ECO_METHOD=insert` puts in delay cells and routes them instead), then its final views and GDS in `build/eco1/` |
| `make signoff` | Every stage from a clean checkout and ECO 1, then the hand-off views of the ECO (`make handoff`), the project's own checks on both final views (scan shift, four-state reset simulation, clock report, shift-mode timing report, cell check of every netlist) and the two `signoff` runs, `lamoni_encap` and `lamoni_encap_eco1`, side by side (hours). Every step runs, and the target fails if any failed |
| `make instance-count` | Instances of the final database by origin (synthesized, tie copies, hold, repair, port, clock, scan, taps, macros), the make-up that the specification gives |
| `make handoff` | GDS, LEF, Liberty and SPEF for SS, TT and FF, netlist, SDCs, pin order, cell-list script and runs table in `build/handoff/`, from the ECO's database, each read back and checked (`HANDOFF_SOURCE=build/pnr` takes release 1.0's); `make handoff-cases` shows the check failing on damaged views |

Run one `make` at a time in a build folder: two at once race on the stage stamps. A full
`make signoff` took 3 h 28 min in run 017 on a machine with 15 cores and 48 GB; the time varies
with the machine and its load (run 018's detailed route alone took 2 h 23 min on the same kind
of machine).
