# lamoni-encap

lamoni-encap is the tunnel encapsulation recirculation unit of a carrier switch ASIC. Each pass
pushes one encapsulation layer onto a packet's header stack, at one pass per core clock. A packet
enters as a 128-bit descriptor from the parser, takes one pass for each layer of its tunnel chain,
waits between passes in a recirculation buffer, and leaves for the deparser as 1,024 stack bits and
128 descriptor bits. The block is one flat level on ASAP7 at 1.0 GHz, built from a yield-approved
cell list, with 22 SRAM macros. The switch holds four copies, one per packet pipeline.

![Routed layout of run 016](doc/images/routed.png)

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
sign-off is run 016 (RTL of commit 7e092e4, flow of commit 92f78af, signoff 1.6d): SIGNOFF OPEN,
26 checks passed, with slew (two pins) and crossings (nine bits in shift mode) open on the
pending list. It restarted run 015 (a fresh clone of commit 09a91a7) from the `vt_eco` stage, so
it is not one command from a clean checkout. Commits f45e669 and 0beaf3f carry the fixes for
the two open items; no full run has taken them yet. The records are
[runs/015-vt-eco.rst](runs/015-vt-eco.rst) and [runs/016-patches-kept.rst](runs/016-patches-kept.rst);
the figures below are run 016's unless named otherwise. Run 013 (commit ab29314) is the last
`make signoff` that ran in one command from a clean checkout.

Closed:

* Specification, interface, review table and testbench plan (doc/).
* RTL at full size (`LAYER_BYTES` 40), reference model and self-checking testbench: all twelve
  runs pass, mutants and coverage pass (`make verify`).
* Approved cell view and its netlist check, constraints for `func` and `shift`, synthesis.
* Floorplan, pins, macros, power grid, scan flop swap and placement; `signoff run --early` and
  the floorplan check pass on the placed database.
* Run 016, in the full sign-off run: setup and hold met in both modes at SS, TT and FF (setup
  +5.1 ps at SS, hold +1.8 ps at FF), clock pin slew (55.8 ps at TT, limit 60), routing (0
  markers), drc, lvs, port buffers, grid, IR drop (2.07% on VSS, 0.91% on VDD, limit 3%), power
  (135.1 mW at TT), port register skew (27.2 ps, limit 50), parasitics, equivalence, gate-level
  simulation, placement, macros, constraints, exceptions, lock and the outline goal.
* Run 016's own checks: scan shift (24 chains), four-state reset of the final netlist, and the
  cell check of every netlist pass. `scan_en` is timed in shift mode in the `clk` domain.
* Hand-off views (`make handoff`) built from run 016's routed database and read back at SS, TT
  and FF (`HANDOFF PASS` at each); the pin order is in [doc/pin_order.rst](doc/pin_order.rst).

Open (run 016):

* Slew: 2 pins over 0.32 ns at SS, TT and FF (0.357 ns at SS at `wire8675/A`), repair buffers'
  nets that the last incremental global route took round a detour after the stage's last slew
  repair, with drivers already SLVT. Commit f45e669 repairs slew twice more on the final routes;
  not yet taken by a full run.
* Crossings: in shift mode, nine bits of `u_ring_cdc.ack_data` and `cmd_index` have no select or
  enable that sign-off traces to the listed synchroniser; `func` passes. The ring node's SE pins,
  held at 1 in shift, share `scan_en` buffer nets with core flops' SE pins, since the repairs
  built one tree for both domains. Commit 0beaf3f gives the ring node a `scan_en` buffer and net
  of its own; not yet taken by a full run.
* `scan_en` is held by case analysis at the ring node's 353 SE pins and the `scan_out[23]` gate
  in shift mode. Its paths there would be crossings, which the limits bound by 1 ns, while every
  shift input has at least 4.5 ns of input delay.
* The repair stage with new cells on the routed wires (`flow/scripts/eco.tcl`) is not used: its
  detailed route needed over 25 GB at four threads in run 013, and 43.6 GB at six threads when
  it was tried again on run 015 (stopped by the kernel's out-of-memory killer in iteration 0).
  Only threshold swaps (`vt_eco`), which route nothing, follow detailed routing.
* The clock tree holds 130.7 ps of skew and 455.2 ps of mean insertion at SS (placement
  wires), against the plan's 40 and 300 ps; the specification derives the budget that the tree
  meets.
* The instance count (73,566 placed cells in sign-off's count, 7,994 taps besides) is well above
  the planned 50,000; the specification gives its make-up.
* Release 1.0 needs one `make signoff` from a fresh clone, with the hand-off views, and SIGNOFF
  PASS.
* The design is one flat level, so flat timing across a hierarchy does not apply.

## Targets and results

Figures from run 016 (RTL of commit 7e092e4, flow of commit 92f78af, signoff 1.6d; stages up to
detailed routing from run 015, a fresh clone of commit 09a91a7), unless the row names another; [runs/runs.rst](runs/runs.rst) lists every
run. Mutants and coverage are from signoff 1.6d on the RTL of commit 7e092e4.

| Target | Required | Measured | From |
| --- | --- | --- | --- |
| Core clock at SS (0.63 V, 100 C) | 1.0 GHz | setup +5.1 ps at SS, hold +1.8 ps at FF, both modes; not signed off (slew and crossings open) | run 016, sign-off |
| Throughput | 1 pass per cycle | 1.0 (`bench_passes_per_cycle`) | run 016, sign-off |
| Single-layer latency | at most 12 cycles | 8 (`bench_single_layer_latency_cycles`) | run 016, sign-off |
| Admission and port-count update | one cycle | one cycle (ADMIT) | RTL, testbench `port_limits` |
| Placed instances | about 50,000 | 73,566 placed cells (54,879 synthesized cells with repair, hold and clock buffers), 7,994 taps and 22 macros; 73,588 leaf instances in the final netlist | run 016 (make-up in the specification from run 014) |
| SLVT share | at most 32% | 12.37% synthesized, 10.18% placed, 9.72% final | run 016, cell check |
| Removed cells in any netlist | none | none (synthesized, placed and final netlists) | run 016, cell check |
| Starting utilization | 48% | 48.0% at the floorplan, 51.8% routed | runs 005, 016 |
| Core shape and outline | about 1.6:1, long side north; die 85,000 to 86,700 um2 | 365.4 x 227.9 um core (1.60:1); die 85,853 um2 | run 016, sign-off `goals` |
| Signal layers | M1 to M7, M8 and M9 power only | as set; 0 markers in the router and in sign-off's routing check | run 016, sign-off |
| Scan chains | 24 of at most 500 | 23 of 396 or 397 core flip-flops, one of 353 ring flip-flops; every chain shifts its pattern on the final netlist | run 016 |
| Static IR drop, SRAMs at 2.5 mW | at most 3% per rail | 0.91% VDD, 2.07% VSS (supplies ideal at the M9 pins; SRAM power an estimate) | run 016, sign-off |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 16 of 20 | `make verify`, signoff 1.6d |
| Coverage | 90% lines and branches | 99.7% lines, 99.3% branches | `make verify`, signoff 1.6d |
| Power at TT | (reported) | 135.1 mW | run 016, sign-off |
| Clock pin slew at TT | at most 60 ps | 55.8 ps | run 016, sign-off |
| Port register skew | within 50 ps of the mean | 27.2 ps at SS | run 016, sign-off |
| Slew | at most 0.32 ns | 0.357 ns, 2 pins over at SS (TT and FF over too) | run 016, sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; crossings and electrical (slew) open on the pending list | run 016, sign-off |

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
| `make signoff` | Every stage from a clean checkout, then the hand-off views (`make handoff`), the project's own checks on the final views (scan shift, four-state reset simulation, clock report, shift-mode timing report, cell check of every netlist) and the full `signoff` run (hours). Every step runs, and the target fails if any failed |
| `make instance-count` | Instances of the final database by origin (synthesized, tie copies, hold, repair, port, clock, scan, taps, macros), the make-up that the specification gives |
| `make handoff` | GDS, LEF, Liberty and SPEF for SS, TT and FF, netlist, SDCs, pin order, cell-list script and runs table in `build/handoff/`, each read back and checked; `make handoff-cases` shows the check failing on damaged views |
