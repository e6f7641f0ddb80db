# lamoni-encap

lamoni-encap is the tunnel encapsulation recirculation unit of a carrier switch ASIC. Each pass
pushes one encapsulation layer onto a packet's header stack, at one pass per core clock. A packet
enters as a 128-bit descriptor from the parser, takes one pass for each layer of its tunnel chain,
waits between passes in a recirculation buffer, and leaves for the deparser as 1,024 stack bits and
128 descriptor bits. The block is one flat level on ASAP7 at 1.0 GHz, built from a yield-approved
cell list, with 22 SRAM macros. The switch holds four copies, one per packet pipeline.

![Routed layout of run 012](doc/images/routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports, formats and
registers in [doc/interface.rst](doc/interface.rst), and the testbench plan in
[doc/verification.rst](doc/verification.rst). [doc/design_review.rst](doc/design_review.rst)
lists the review findings and the test or run that covers each, and
[doc/integration.rst](doc/integration.rst) has the notes for chip integration.
[runs/runs.rst](runs/runs.rst) is the table of flow runs.

## Status

The RTL was frozen at commit c1ba496: from then on an RTL change needs a reason from a report, a
review or a failing test. One has been made since, in commit 7e092e4, for the clock report of
run 006. The design is **not signed off**: the first full `signoff run` on a routed database
(run 012, flow of commit c593104, files of commit bda97bd) ended in SIGNOFF FAIL, with 25 checks
passed and slack, clocks and electrical failed. Each failing item stands in
[signoff/pending](signoff/pending) with its figure.

Closed:

* Specification, interface, review table and testbench plan (doc/).
* RTL at full size (`LAYER_BYTES` 40), reference model and self-checking testbench: all twelve
  runs pass, mutants and coverage pass (`make verify`).
* Approved cell view and its netlist check, constraints for `func` and `shift`, synthesis.
* Floorplan, pins, macros, power grid, scan flop swap and placement: setup met at SS with ideal
  clocks. `signoff run --early` passes on the placed database, and the floorplan check passes.
* On run 012's routed database, in the full sign-off run: routing (0 markers, 0 opens, 0 shorts,
  signals on M2 to M7), drc, lvs, grid, IR drop (1.89% on VSS, 0.80% on VDD, limit 3%), power
  (135 mW at TT), parasitics, equivalence of RTL and netlists, gate-level simulation, crossings,
  placement, macros, constraints and exceptions pass; so do the project's scan shift simulation
  (24 chains) and the cell check of the synthesized, placed and final netlists.

Open:

* Slack (run 012, extracted wires): setup -1.4 ps at SS on one endpoint of 22,995, from the
  pipeline hold register `u_exit.hold` to the ring read data register; hold -15.7 ps at FF on 10
  endpoints, in both modes. The repair stage on extracted wires (`flow/scripts/eco.tcl`) found
  the same and would add 234 hold buffers and 79 slew buffers, but its detailed route does not
  work on this design yet: the first run was stopped by the kernel for memory, and the second,
  alone, reported two million markers at 30% of its first iteration and filled the memory, so it
  was stopped. `make final` does not call it (runs/012-channel-rows.rst).
* Electrical: 371 pins over the 0.32 ns slew limit at SS (95 at TT, 14 at FF), worst 0.693 ns.
  89 of them are SE pins behind a hold buffer that the tree stage's hold repair put on
  `scan_en`, which the later slew repairs skip while `scan_en` is held constant; most of the
  rest are under 0.06 ns over.
* Clocks: 9 of 9,466 clock pins over the 60 ps slew limit at TT, worst 91.3 ps at
  `u_pass_ctrl.template_pass[59]`. Port registers pass (25.8 ps from the mean at SS, limit 50).
* On global-route wires the output buffer's clock-gate enables, fed from `out_ready`, missed by up
  to 71.7 ps; on extracted wires they pass, as every setup endpoint but one does
  (runs/012-channel-rows.rst gives the cause).
* Routing takes long: the router's first iteration leaves about 36,000 markers on this design
  with either floorplan; run 012 converged in eight iterations, 2 h 42 min at 14 threads, the
  later markers in the densest part of the north band (55% to 65% of the row area, y 140 to
  180 um).
* On the run-012 final netlist the four-state simulation fails, as `scan_out` (a chain's last
  flop, not reset) is unknown after reset while the check counts it as a control output;
  `in_ready`, `out_valid` and `ring_out_valid` are known. It stands as a listed miss
  (`fourstate-final` in signoff/pending) until the check and the specification agree on
  `scan_out`.
* `make signoff` has not yet been run from a clean checkout to its end; the stages have run one
  by one (runs 009 to 012), and run 012's final views were made by hand with the committed
  scripts (runs/012-channel-rows.rst says why).
* The instance count at global route (80,531, of which 7,994 taps and 15,821 repair buffers) is
  well above the planned 50,000, at the narrowest allowed layer width.
* The design is one flat level, so flat timing across a hierarchy does not apply.

## Targets and results

Figures from the runs named in [runs/runs.rst](runs/runs.rst): runs 005 to 007 on the RTL of
commit c1ba496, run 008 on the RTL of commit 7e092e4 and the flow of commit 25c33d8, run 009 on
the same RTL and the flow of commit bd69e1a, run 010 on the same RTL and the flow of commit
68ccf9b, run 012 on the same RTL and the flow of commit c593104, and its sign-off run (signoff
1.6d, files of commit bda97bd). Mutants and coverage are from signoff 1.6d on the RTL of commit
7e092e4, the same in that run.

| Target | Required | Measured | From |
| --- | --- | --- | --- |
| Core clock at SS (0.63 V, 100 C) | 1.0 GHz | setup -1.4 ps on 1 of 22,995 endpoints, hold -15.7 ps at FF on 10, in sign-off on extracted wires; not signed off | run 012, sign-off |
| Throughput | 1 pass per cycle | 1.0 (`bench_passes_per_cycle`) | `make verify`, commit 7e092e4 |
| Single-layer latency | at most 12 cycles | 8 (`bench_single_layer_latency_cycles`) | `make verify` |
| Admission and port-count update | one cycle | one cycle (ADMIT) | RTL, testbench `port_limits` |
| Placed instances | about 50,000 | 66,954 cells placed and 7,994 taps; 80,531 instances at global route with the tree and repair buffers; 22 macros | run 012 |
| SLVT share | at most 32% | 12.37% synthesized, 10.18% placed, 9.88% final | run 012, cell check |
| Removed cells in any netlist | none | none (synthesized, placed and final netlists) | run 012, cell check |
| Starting utilization | 48% | 48.0% at the floorplan, 50.8% placed | run 005 |
| Core shape | about 1.6:1, long side north | 365.4 x 227.6 um (1.61:1) | run 005 |
| Signal layers | M1 to M7, M8 and M9 power only | as set, checked by the floorplan check | `make check-floorplan` |
| Scan chains | 24 of at most 500 | 23 chains of 396 or 397 core flip-flops, one of 353 ring flip-flops; every chain shifts its pattern on the final netlist | runs 006, 012 |
| Static IR drop, SRAMs at 2.5 mW | at most 3% per rail | 0.80% VDD, 1.89% VSS (supplies ideal at the M9 pins; SRAM power an estimate) | run 012, sign-off |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 16 of 20 | `make verify`, signoff 1.6d |
| Coverage | 90% lines and branches | 99.7% lines, 99.3% branches | `make verify`, signoff 1.6d |
| Power at TT | (reported) | 135 mW, 117 mW of it the SRAMs (estimate) | run 012, sign-off |
| Clock pin slew at TT | at most 60 ps | 91.3 ps, 9 of 9,466 pins over | run 012, sign-off |
| Port register skew | within 50 ps of the mean | 25.8 ps at SS | run 012, sign-off |
| Slew | at most 0.32 ns | 0.693 ns, 371 pins over at SS | run 012, sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; slack, clocks, electrical fail | run 012, sign-off |

## Tools

The project needs the installed tools and kit only:

| Tool | Used for |
| --- | --- |
| `signoff` | Sign-off of the design: testbench, mutants, coverage, equivalence, crossings, timing, layout, DRC and LVS. Only its SIGNOFF PASS signs the design off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with Yosys | Synthesis |
| OpenROAD | Floorplan, placement and the later stages, as the project's own Tcl scripts |
| Verilator, Icarus Verilog | Testbench (through `signoff`), four-state reset simulation |
| KLayout (`$PYTHON_EXE` with the klayout module) | Layout pictures |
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
| `make signoff` | Every stage from a clean checkout, then the project's own checks on the final views (scan shift, four-state reset simulation, clock report, cell check of every netlist) and the full `signoff` run (hours). Every step runs, and the target fails if any failed |
