# lamoni-encap

lamoni-encap is the tunnel encapsulation recirculation unit of a carrier switch ASIC. Each pass
pushes one encapsulation layer onto a packet's header stack, at one pass per core clock. A packet
enters as a 128-bit descriptor from the parser, takes one pass for each layer of its tunnel chain,
waits between passes in a recirculation buffer, and leaves for the deparser as 1,024 stack bits and
128 descriptor bits. The block is one flat level on ASAP7 at 1.0 GHz, built from a yield-approved
cell list, with 22 SRAM macros. The switch holds four copies, one per packet pipeline.

![Routed layout of run 013](doc/images/routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports, formats and
registers in [doc/interface.rst](doc/interface.rst), and the testbench plan in
[doc/verification.rst](doc/verification.rst). [doc/design_review.rst](doc/design_review.rst)
lists the review findings and the test or run that covers each, and
[doc/integration.rst](doc/integration.rst) has the notes for chip integration.
[runs/runs.rst](runs/runs.rst) is the table of flow runs.

## Status

The RTL was frozen at commit c1ba496: from then on an RTL change needs a reason from a report, a
review or a failing test. One has been made since, in commit 7e092e4, for the clock report of
run 006. The design is **not signed off**. `make signoff` has run from a clean checkout to its
end (run 013, commit ab29314): synthesis, every stage to GDS, the project's checks and the full
`signoff run` in both modes, which ended in SIGNOFF FAIL with 24 checks passed, slack and
electrical failed and clocks open. Each remaining miss stands in [signoff/pending](signoff/pending)
with its figure; the figures below are run 013's unless named otherwise.

Closed:

* Specification, interface, review table and testbench plan (doc/).
* RTL at full size (`LAYER_BYTES` 40), reference model and self-checking testbench: all twelve
  runs pass, mutants and coverage pass (`make verify`).
* Approved cell view and its netlist check, constraints for `func` and `shift`, synthesis.
* Floorplan, pins, macros, power grid, scan flop swap and placement; `signoff run --early` and
  the floorplan check pass on the placed database.
* Run 013, in the full sign-off run: setup met in every mode and corner (+9.7 ps at SS), routing
  (0 markers, 0 antenna nets, signals on M2 to M7), drc, lvs, grid, IR drop (2.06% on VSS, 0.91%
  on VDD, limit 3%), power (135.1 mW at TT), port register skew (29.4 ps, limit 50), slew at TT
  and FF, parasitics, equivalence, gate-level simulation, crossings, placement, macros,
  constraints and exceptions; the scan shift simulation (24 chains) and the cell check of every
  netlist pass.

Open:

* Hold at FF: -0.7 ps on 3 of 22,993 endpoints (1.7 ps in all), shift paths into SI pins of
  `u_ring_cdc.ack_data`, in both modes.
* Slew at SS: 10 pins over 0.32 ns, worst 0.344 ns.
* Clock pin slew at TT: 8 of 9,466 pins over 60 ps, worst 82.5 ps, on one leaf of the
  `u_pass_ctrl` template clock gate.
* The four-state simulation of run 013's final netlist fails, as `scan_out` (a chain's last flop,
  not reset) is unknown after reset; it stands as a listed miss (`fourstate-final` in
  signoff/pending).
* `scan_en` is timed in shift mode only in the `clk` domain. Its paths into the ring node
  (353 SE pins and the `scan_out[23]` gate) would be crossings, which the limits bound by 1 ns,
  while every shift input has at least 4.5 ns of input delay, so they are held by case analysis.
* The repair stage on the routed wires (`flow/scripts/eco.tcl`) is not in `make final`: on this
  block the detailed router's first iterations sweep the whole die after any edit and needed over
  25 GB at four threads (runs/013-clean-rebuild.rst). The repairs stay in the pre-route stages.
* The clock tree holds 130.6 ps of skew and 455.4 ps of mean insertion at SS (run 013, placement
  wires), against the plan's 40 and 300 ps; the specification derives the budget that the tree
  meets.
* Detailed routing takes about 2.5 hours at 14 threads.
* The instance count (81,450 at global route, of which 7,994 taps) is well above the planned
  50,000.
* Release 1.0 has not been built: it needs one `make signoff` from a fresh clone, with the
  hand-off views, and SIGNOFF PASS.
* The design is one flat level, so flat timing across a hierarchy does not apply.

Run 014 is in progress: run 013's placement with scan chains ordered by clock group and
`scan_out` gated by `scan_en`, wide clock leaves split, a 35% slew margin and a hold margin on
scan hops between clock groups at global route, and `scan_en` timed in shift. The figures above
are still run 013's.

## Targets and results

Figures from run 013 (RTL of commit 7e092e4, flow of commit ab29314, signoff 1.6d), unless the
row names another; [runs/runs.rst](runs/runs.rst) lists every run. Mutants and coverage are from
signoff 1.6d on the RTL of commit 7e092e4.

| Target | Required | Measured | From |
| --- | --- | --- | --- |
| Core clock at SS (0.63 V, 100 C) | 1.0 GHz | setup +9.7 ps; hold -0.7 ps at FF on 3 endpoints; not signed off | run 013, sign-off |
| Throughput | 1 pass per cycle | 1.0 (`bench_passes_per_cycle`) | run 013, sign-off |
| Single-layer latency | at most 12 cycles | 8 (`bench_single_layer_latency_cycles`) | run 013, sign-off |
| Admission and port-count update | one cycle | one cycle (ADMIT) | RTL, testbench `port_limits` |
| Placed instances | about 50,000 | 7,994 taps and 81,450 instances at global route; 73,456 leaf instances in the final netlist; 22 macros | run 013 |
| SLVT share | at most 32% | 12.37% synthesized, 10.18% placed, 9.85% final | run 013, cell check |
| Removed cells in any netlist | none | none (synthesized, placed and final netlists) | run 013, cell check |
| Starting utilization | 48% | 48.0% at the floorplan, 51.6% after the tree | runs 005, 013 |
| Core shape | about 1.6:1, long side north | 365.4 x 227.6 um (1.61:1) | run 005 |
| Signal layers | M1 to M7, M8 and M9 power only | as set; routing check passes | run 013, sign-off |
| Scan chains | 24 of at most 500 | 23 of 396 or 397 core flip-flops, one of 353 ring flip-flops; every chain shifts its pattern on the final netlist | run 013 |
| Static IR drop, SRAMs at 2.5 mW | at most 3% per rail | 0.91% VDD, 2.06% VSS (supplies ideal at the M9 pins; SRAM power an estimate) | run 013, sign-off |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 16 of 20 | `make verify`, signoff 1.6d |
| Coverage | 90% lines and branches | 99.7% lines, 99.3% branches | `make verify`, signoff 1.6d |
| Power at TT | (reported) | 135.1 mW | run 013, sign-off |
| Clock pin slew at TT | at most 60 ps | 82.5 ps, 8 of 9,466 pins over | run 013, sign-off |
| Port register skew | within 50 ps of the mean | 29.4 ps at SS | run 013, sign-off |
| Slew | at most 0.32 ns | 0.344 ns, 10 pins over at SS; TT and FF pass | run 013, sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; slack, electrical fail; clocks open | run 013, sign-off |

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
| `make final` | From placement on: scan stitching, clock tree, global route with repair, detailed route, final views and GDS |
| `make signoff` | Every stage from a clean checkout, then the hand-off views (`make handoff`), the project's own checks on the final views (scan shift, four-state reset simulation, clock report, shift-mode timing report, cell check of every netlist) and the full `signoff` run (hours). Every step runs, and the target fails if any failed |
| `make handoff` | GDS, LEF, Liberty and SPEF for SS, TT and FF, netlist, SDCs, pin order, cell-list script and runs table in `build/handoff/`, each read back and checked; `make handoff-cases` shows the check failing on damaged views |
