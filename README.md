# lamoni-encap

lamoni-encap is the tunnel encapsulation recirculation unit of a carrier switch ASIC. Each pass
pushes one encapsulation layer onto a packet's header stack, at one pass per core clock. A packet
enters as a 128-bit descriptor from the parser, takes one pass for each layer of its tunnel chain,
waits between passes in a recirculation buffer, and leaves for the deparser as 1,024 stack bits and
128 descriptor bits. The block is one flat level on ASAP7 at 1.0 GHz, built from a yield-approved
cell list, with 22 SRAM macros. The switch holds four copies, one per packet pipeline.

![Routed layout of release 1.1: the rebuild of run 018 with ECO 1 of run 019](doc/images/routed_eco1.png)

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

Release 1.1 is commit 22c2470: ECO 1 on a rebuild of release 1.0's flow, signed off on run 019.
`make signoff PNR_THREADS=12 PNR_THREADS_route=14 ECO_THREADS=8 JOBS=12` in the build of run 018
(flow and ECO up to date, 2 h 18 min) gave **SIGNOFF PASS** for both `lamoni_encap` (the
rebuild, 28 checks) and `lamoni_encap_eco1` (29 checks, `frozen` among them), with nothing
pending. Then `signoff run signoff/lamoni_encap_eco1.toml --release` at commit 22c2470 gave
**SIGNOFF PASS** with the release bars (30 checks passed, `record` among them; antenna, rebuilt,
levels and faults not applicable; nothing pending; 1 h 39 min at 14 jobs). Later commits change
documents only. The records are [runs/018-eco1.rst](runs/018-eco1.rst) and
[runs/019-eco1-shift.rst](runs/019-eco1-shift.rst).

ECO 1 raises hold inside the block for flat timing at the top, with no new cell and no new
wire: two passes of threshold swaps on the routed database (`make eco`). The first
(`flow/scripts/eco1_swap.tcl`) reads the functional constraints and moves the 18 launching
flip-flops of the hold paths below +9 ps from LVT to RVT. The second
(`flow/scripts/eco1_shift.tcl`) reads the shift-mode constraints and moves one delay cell at the
root of the `scan_en` tree, `hold17162`, from LVT to RVT; func mode holds `scan_en` at 0, so that
swap changes no functional path. In sign-off, hold at FF goes from +3.2 to +9.1 ps in func mode
and from +2.5 to +9.1 ps in shift mode (`scan_en` to the SE pin of `u_recirc_ctrl.free_map[29]`:
+10.3 ps), and setup stays at +5.5 ps at SS. The ECO ran on a rebuild of release 1.0's commit,
because run 017's build was gone, and that rebuild is not run 017's database: global route parted
from run 017 (setup -260.3 against -378.0 ps before repair).

Release 1.0 is commit 1ecdd56, signed off on run 017 ([runs/017-release.rst](runs/017-release.rst);
`signoff run signoff/lamoni_encap.toml --release`: **SIGNOFF PASS**, 29 checks), with hold at
FF met by +0.4 ps. It stays available as `make handoff HANDOFF_SOURCE=build/pnr` on a build of
its commit.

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
* ECO 1 (runs 018 and 019): hold of at least +6 ps at every endpoint at FF in both modes in
  sign-off (+9.1 ps), setup unchanged (+5.5 ps at SS), `frozen` passes against the rebuild's
  database; the own checks pass on the ECO's views (scan shift through 24 chains, four-state
  reset, clock report, shift-mode report, cell check), and so do its hand-off views (`HANDOFF
  PASS` at SS, TT and FF).
* Hand-off views (`make handoff`) built inside runs 017 (release 1.0) and 019 (release 1.1, from
  the ECO's database) and read back at SS, TT and FF (`HANDOFF PASS` at each); the pin order is in [doc/pin_order.rst](doc/pin_order.rst).

Open and weak points:

* Hold at FF is met by +9.1 ps inside the block in release 1.1, against the 4 to 6 ps by which
  flat timing at the top can read a block's internal hold worse than the block alone; release
  1.0 has only +0.4 ps. [doc/integration.rst](doc/integration.rst) says so.
* The shift pass's target (12 ps) allows 4.1 ps for the flow's and sign-off's different port
  budget registers (`at_mean_arrival` on each one's own parasitics), measured on one path in
  run 018; another database could need more.
* The flow does not repeat byte for byte on this machine: a repeat of floorplan to tree at the
  same thread count turned three clock buffers, and the rebuild of run 018 parted from run 017 at
  global route. A rebuild of release 1.0's commit is therefore not release 1.0's database.
* Release 1.1 was not rebuilt from a fresh clone: run 019's `make signoff` found the flow and
  the ECO's first pass up to date in run 018's build (a fresh clone's `make final` took 3 to 5
  hours in runs 017 and 018), and a rebuild would differ in detail, as run 018's did from run 017.
* `scan_en` is held by case analysis at the ring node's 353 SE pins and the `scan_out[23]` gate
  in shift mode (net `scan_en_ring`). Its paths there would be crossings, which the limits bound
  by 1 ns, while every shift input has at least 4.5 ns of input delay.
* An ECO with new cells (`ECO_METHOD=insert`) needs a detailed route that sweeps the whole die
  three times at about 38 GB (run 018), which does not fit a session beside sign-off. The stage
  therefore swaps thresholds only, and a path whose cells are all RVT already cannot gain. Runs
  013 and 015 failed for another reason: they extracted the wires in the routing session, which
  drops the router's patches.
* The shift pass's swap slows the `scan_en` tree's first cell, and the largest transition of the
  design at SS is now at an SE pin behind it: 0.3104 ns against the limit of 0.32 ns (the
  rebuild: 0.3091 ns). The pass refuses a swap that breaks a limit, but keeps no margin to it.
* The clock tree holds 130.7 ps of skew and 455.2 ps of mean insertion at SS (placement
  wires), against the plan's 40 and 300 ps; the specification derives the budget that the tree
  meets.
* The instance count (73,553 placed cells in sign-off's count, 7,994 taps and 22 macros
  besides) is well above the planned 50,000; the specification gives its make-up.
* The design is one flat level, so flat timing across a hierarchy does not apply.

## Targets and results

Figures of release 1.1 from run 019 (RTL of commit 7e092e4, flow of commit 9ff462b as rebuilt in
run 018, ECO of commit 3c5103f, sign-off of `lamoni_encap_eco1` with signoff 1.6d), unless the
row names another; [runs/runs.rst](runs/runs.rst) lists every run. Release 1.0's figures are in
[runs/017-release.rst](runs/017-release.rst).

| Target | Required | Measured | From |
| --- | --- | --- | --- |
| Core clock at SS (0.63 V, 100 C) | 1.0 GHz | met: setup +5.5 ps at SS, hold +9.1 ps at FF, both modes | run 019, sign-off |
| Throughput | 1 pass per cycle | 1.0 (`bench_passes_per_cycle`) | run 019, sign-off |
| Single-layer latency | at most 12 cycles | 8 (`bench_single_layer_latency_cycles`) | run 019, sign-off |
| Admission and port-count update | one cycle | one cycle (ADMIT) | RTL, testbench `port_limits` |
| Placed instances | about 50,000 | 73,564 placed cells in sign-off's count (run 017: 73,553; make-up there: 54,853 synthesized cells with tie, repair, port, hold, clock and scan cells, 7,994 taps and 22 macros besides) | run 019, sign-off; run 017, `make instance-count` (make-up in the specification) |
| SLVT share | at most 32% | 12.37% synthesized, 10.18% placed, 9.73% final | run 019, cell check |
| Removed cells in any netlist | none | none (synthesized, placed and final netlists) | run 019, cell check |
| Starting utilization | 48% | 48.0% at the floorplan, 51.8% routed | runs 005, 019 |
| Core shape and outline | about 1.6:1, long side north; die 85,000 to 86,700 um2 | 365.4 x 227.9 um core (1.60:1); die 85,853 um2 | run 019, sign-off `goals` |
| Signal layers | M1 to M7, M8 and M9 power only | as set; 0 markers in the router (run 018) and in sign-off's routing check | run 019, sign-off |
| Scan chains | 24 of at most 500 | 23 of 396 or 397 core flip-flops, one of 353 ring flip-flops; every chain shifts its pattern on the final netlist | run 019 |
| Static IR drop, SRAMs at 2.5 mW | at most 3% per rail | 0.89% VDD, 1.87% VSS (supplies ideal at the M9 pins; SRAM power an estimate) | run 019, sign-off |
| Mutants | 85% of 30, 70% of 20 | 96.7% and 80.0% | run 019, sign-off |
| Coverage | 90% lines and branches | 99.7% lines, 99.3% branches | run 019, sign-off |
| Power at TT | (reported) | 135.1 mW | run 019, sign-off |
| Clock pin slew at TT | at most 60 ps | 56.911 ps | run 019, sign-off |
| Port register skew | within 50 ps of the mean | 30.9 ps at SS | run 019, sign-off |
| Slew | at most 0.32 ns | 0.3104 ns at SS (SE of `u_recirc_ctrl.free_map[29]`, behind the shift pass's swap; the rebuild: 0.3091 ns elsewhere), no pin over | run 019, sign-off |
| ECO 1 hold margin | at least +6 ps at every endpoint at FF, both modes, setup kept | met: hold +9.1 ps at FF in func and shift mode (the rebuild before it: +3.2 and +2.5); setup +5.5 ps at SS, as before the ECO | run 019, sign-off of `lamoni_encap_eco1` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars for `lamoni_encap_eco1`: 30 checks pass, nothing pending (inside `make signoff`: SIGNOFF PASS for `lamoni_encap_eco1`, 29 checks, and `lamoni_encap`, 28 checks) | run 019, `signoff run --release` at commit 22c2470 |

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
| `make handoff` | GDS, LEF, Liberty and SPEF for SS, TT and FF, netlist, SDCs, pin order, cell-list script and runs table in `build/handoff/`, from the ECO's database, each read back and checked (`HANDOFF_SOURCE=build/pnr` takes release 1.0's); `make handoff-cases` shows the check failing on damaged views |

Run one `make` at a time in a build folder: two at once race on the stage stamps. A full
`make signoff` took 3 h 28 min in run 017 on a machine with 15 cores and 48 GB (run 019, with
the flow and the ECO's first pass up to date: 2 h 18 min); the time varies
with the machine and its load (run 018's detailed route alone took 2 h 23 min on the same kind
of machine).
