# lamoni-encap

lamoni-encap is the tunnel encapsulation recirculation unit of a carrier switch ASIC. Each pass
pushes one encapsulation layer onto a packet's header stack, at one pass per core clock. A packet
enters as a 128-bit descriptor from the parser, takes one pass for each layer of its tunnel chain,
waits between passes in a recirculation buffer, and leaves for the deparser as 1,024 stack bits and
128 descriptor bits. The block is one flat level on ASAP7 at 1.0 GHz, built from a yield-approved
cell list, with 22 SRAM macros. The switch holds four copies, one per packet pipeline.

![Routed layout of run 014](doc/images/routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports, formats and
registers in [doc/interface.rst](doc/interface.rst), and the testbench plan in
[doc/verification.rst](doc/verification.rst). [doc/design_review.rst](doc/design_review.rst)
lists the review findings and the test or run that covers each, and
[doc/integration.rst](doc/integration.rst) has the notes for chip integration.
[runs/runs.rst](runs/runs.rst) is the table of flow runs.

## Status

The RTL was frozen at commit c1ba496: from then on an RTL change needs a reason from a report, a
review or a failing test. One has been made since, in commit 7e092e4, for the clock report of
run 006. The design is **not signed off**, and release 1.0 has not been built. The latest full
sign-off is run 014 (RTL of commit 7e092e4, flow of commit 5bfd352 with the shift constraints of
commit ff546d1, signoff 1.6d): a restart from scan stitching on run 013's placement, which ended
in SIGNOFF FAIL with 24 checks passed and routing, slack, clocks and electrical failed. Its misses
stand in [signoff/pending](signoff/pending) with their figures; the figures below are run 014's
unless named otherwise. Run 013 (commit ab29314) is the last `make signoff` from a clean checkout.

Closed:

* Specification, interface, review table and testbench plan (doc/).
* RTL at full size (`LAYER_BYTES` 40), reference model and self-checking testbench: all twelve
  runs pass, mutants and coverage pass (`make verify`).
* Approved cell view and its netlist check, constraints for `func` and `shift`, synthesis.
* Floorplan, pins, macros, power grid, scan flop swap and placement; `signoff run --early` and
  the floorplan check pass on the placed database.
* Run 014, in the full sign-off run: setup met at TT and FF and in shift mode, hold met at SS and
  TT, drc, lvs, grid, IR drop (2.13% on VSS, 0.93% on VDD, limit 3%), power (135.1 mW at TT),
  port register skew (33.0 ps, limit 50), slew at TT and FF, parasitics, equivalence, gate-level
  simulation, crossings, placement, macros, constraints, exceptions, lock and the outline goal.
* Run 014's own checks: scan shift (24 chains), four-state reset of the final netlist, and the
  cell check of every netlist pass. `scan_en` is timed in shift mode in the `clk` domain, and its
  9,113 SE pins and 36 clock-gate enables meet setup and hold there.
* Hand-off views (`make handoff`) built from run 014's routed database and read back at SS, TT
  and FF; the pin order is in [doc/pin_order.rst](doc/pin_order.rst).

Open (run 014):

* Setup at SS: -13.0 ps on 2 endpoints (`u_exit.hold` to `u_ring_cdc.ack_data[0]`).
* Hold at FF: -2.3 ps on 4 endpoints, `in_desc[15]` into `u_input.second_desc[15]` and three
  more input paths, in both modes. The scan hops into SI that missed in run 013 are met.
* Slew at SS: 1 pin at 0.331 ns, against 0.32 (run 013: 10 pins).
* Clock pin slew at TT: 2 of 9,466 pins at 65.0 ps, against 60 (run 013: 8 pins at 82.5).
* Port buffers: the `scan_out` gates meet `scan_en` and the 24 `scan_out` ports without a
  buffer. Stitching buffers both from commit 461d70c, which no full run has taken yet.
* One router marker (M2 spacing beside `u_template.g_pair[0].u_high.u_macro`), which sign-off's
  routing check counts.
* `scan_en` is held by case analysis at the ring node's 353 SE pins and the `scan_out[23]` gate
  in shift mode. Its paths there would be crossings, which the limits bound by 1 ns, while every
  shift input has at least 4.5 ns of input delay.
* The repair stage on the routed wires (`flow/scripts/eco.tcl`) is not in `make final`: on this
  block the detailed router's first iterations sweep the whole die after any edit and needed over
  25 GB at four threads (runs/013-clean-rebuild.rst). The repairs stay in the pre-route stages.
* The clock tree holds 130.7 ps of skew and 455.2 ps of mean insertion at SS (run 014, placement
  wires), against the plan's 40 and 300 ps; the specification derives the budget that the tree
  meets.
* Detailed routing takes about 2.5 hours at 14 threads, so `make signoff` from a clean checkout
  takes about 5.5 hours.
* The instance count (81,483 placed in run 014, of which 7,994 taps) is well above the planned
  50,000; the specification gives its make-up.
* Release 1.0 needs one `make signoff` from a fresh clone, with the hand-off views, and SIGNOFF
  PASS.
* The design is one flat level, so flat timing across a hierarchy does not apply.

## Targets and results

Figures from run 014 (RTL of commit 7e092e4, flow of commit 5bfd352, shift constraints of commit
ff546d1, signoff 1.6d), unless the row names another; [runs/runs.rst](runs/runs.rst) lists every
run. Mutants and coverage are from signoff 1.6d on the RTL of commit 7e092e4.

| Target | Required | Measured | From |
| --- | --- | --- | --- |
| Core clock at SS (0.63 V, 100 C) | 1.0 GHz | setup -13.0 ps on 2 endpoints; hold -2.3 ps at FF on 4 endpoints; not signed off | run 014, sign-off |
| Throughput | 1 pass per cycle | 1.0 (`bench_passes_per_cycle`) | run 014, sign-off |
| Single-layer latency | at most 12 cycles | 8 (`bench_single_layer_latency_cycles`) | run 014, sign-off |
| Admission and port-count update | one cycle | one cycle (ADMIT) | RTL, testbench `port_limits` |
| Placed instances | about 50,000 | 81,483 placed (54,879 synthesized cells, 7,994 taps, repair, hold and clock buffers); 73,489 leaf instances in the final netlist; 22 macros | run 014 |
| SLVT share | at most 32% | 12.37% synthesized, 10.18% placed, 9.72% final | run 014, cell check |
| Removed cells in any netlist | none | none (synthesized, placed and final netlists) | run 014, cell check |
| Starting utilization | 48% | 48.0% at the floorplan, 51.6% after the tree | runs 005, 013 |
| Core shape and outline | about 1.6:1, long side north; die 85,000 to 86,700 um2 | 365.4 x 227.6 um core (1.61:1); die 85,853 um2 | run 014, sign-off `goals` |
| Signal layers | M1 to M7, M8 and M9 power only | as set; one router marker on M2 | run 014, sign-off |
| Scan chains | 24 of at most 500 | 23 of 396 or 397 core flip-flops, one of 353 ring flip-flops; every chain shifts its pattern on the final netlist | run 014 |
| Static IR drop, SRAMs at 2.5 mW | at most 3% per rail | 0.93% VDD, 2.13% VSS (supplies ideal at the M9 pins; SRAM power an estimate) | run 014, sign-off |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 16 of 20 | `make verify`, signoff 1.6d |
| Coverage | 90% lines and branches | 99.7% lines, 99.3% branches | `make verify`, signoff 1.6d |
| Power at TT | (reported) | 135.1 mW | run 014, sign-off |
| Clock pin slew at TT | at most 60 ps | 65.0 ps, 2 of 9,466 pins over | run 014, sign-off |
| Port register skew | within 50 ps of the mean | 33.0 ps at SS | run 014, sign-off |
| Slew | at most 0.32 ns | 0.331 ns, 1 pin over at SS; TT and FF pass | run 014, sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; routing, slack, clocks, electrical fail | run 014, sign-off |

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
