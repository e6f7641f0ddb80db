Integration notes
=================

lamoni_encap is delivered as one flat hardened block. The switch places four copies, one per
packet pipeline, each with its own ``ring_node_id`` strap. This page lists what you need to place
and connect a copy at the top level.

Hand-off views
--------------

The block is handed to chip integration as a set of views written from its final routed database.
``make handoff`` builds them into ``build/handoff/``, reads each one back and fails if a view is
missing or disagrees with the netlist, the die or the block's own timing. Its logs, the derived
constraints and the block's timing figures go to ``build/handoff_work/``. ``make signoff`` runs it
after the final views.

By default the target reads ``final.odb``, ``final.gds``, ``final.v`` and ``final.def`` from
``build/eco1/``, the result of ECO 1 on the routed database of ``build/pnr/``, and runs the flow
and the ECO up to them if needed. The views of the main flow's database before the ECO come from
``build/pnr/`` itself (``make handoff HANDOFF_SOURCE=build/pnr``). To build the views from a routed database in another
folder, you name that folder and the cell view that it was built with::

    make handoff HANDOFF_SOURCE=/path/to/pnr CELLLIST_DIR=/path/to/celllist

``HANDOFF_DIR`` moves the output, and ``HANDOFF_THREADS`` (3 by default) sets OpenROAD's threads.
Each OpenROAD session takes about 2 GB.

==============================  ===========================================================
View                            Contents
==============================  ===========================================================
``lamoni_encap.gds``            Layout, streamed with the kit's layer map (SRAMs empty)
``lamoni_encap.lef``            Abstract: die outline, pins, supply straps and obstructions
``lamoni_encap_SS.lib``         Timing view at SS, also ``_TT`` and ``_FF``
``lamoni_encap_SS.spef``        Extracted parasitics for the SS view, also ``_TT`` and ``_FF``
``lamoni_encap.v``              Final netlist, scan inserted
``lamoni_encap_func.sdc``       Constraints of functional mode
``lamoni_encap_shift.sdc``      Constraints of scan shift mode
``lamoni_encap_pins.csv``       Pin order, also in :doc:`pin_order`
``build_celllist.py``           Script that builds the approved cell view
``runs.rst``                    Runs table
==============================  ===========================================================

``runs.rst`` is copied from the checkout that builds the views, before the run that builds them
gets its row. The table in a hand-off folder therefore ends with the run before it, and the row
of the run that made the views is in the repository's ``runs/runs.rst``.

Abstract
~~~~~~~~

The abstract is 369.738 um by 231.930 um, the die of the routed block. Signal pins are on M5 at the
north edge and on M4 at the west edge, each at the edge of the die. M1 to M7 are obstructed over
the whole die, so the top routes no signal across the block.

VDD and VSS are ports on both M8 and M9. Their shapes are the block's own straps (1.6 um wide,
10.8 um pitch), and M8 and M9 are obstructed everywhere else, kept clear of the straps by each
layer's minimum spacing. The top can therefore put its grid on M8 and M9 over the block only where
it lies on the block's straps of the same net.

OpenROAD's ``write_abstract_lef -bloat_occupied_layers`` alone does not give this. It covers the
bounding box of the block's shapes on every layer, M8 and M9 included, and leaves a strip of about
2 um along the south and east edges open on M1 to M7. The build therefore keeps its signal pins and
writes the supply ports and obstructions from the database itself (``scripts/handoff_views.tcl``).
Cut layers and implant layers carry no obstruction.

Timing views
~~~~~~~~~~~~

Each corner's view is written by ``write_timing_model`` in an OpenROAD session of its own, with that
corner's approved cells, the SRAMs' views and the parasitics extracted in the same session. With
several corners loaded, the fast view would get the slow corner's clock-to-output and hide hold
misses at the top.

The views are written from a copy of ``lamoni_encap_func.sdc`` that the build makes without its
``set_driving_cell`` and ``set_load`` lines. ``write_timing_model`` counts an input's driving cell
into every arc from that input, the clock's too, which would make hold at the top read better than
it is. It also builds each clock-to-output table on an arrival that already drives the constraints'
5 fF, so a top that applies its own load would count the load twice (20 ps at FF). Your own
constraints give the drivers and loads at the top.

Each view holds, for every input that reaches a register, one setup and one hold value against
``clk`` or ``ring_clk``, measured from the port with the block's clock tree inside. Each output has a
clock-to-output table over its load. ``clk`` and ``ring_clk`` also carry the tree's shortest and
longest insertion (``min_clock_tree_path`` and ``max_clock_tree_path``). Note the following before
you time the top with these views:

* The views hold no derates. ``write_timing_model`` sets the constraints' derates aside, so you must
  apply your own on-chip variation to the block's arcs (5% on the cells and wires, as the block is
  timed). The SRAMs inside the block have typical-only views, which the block's constraints scale
  by 1.75 on late paths (arcs and setup checks) and 0.61 on early paths (the specification's SRAM
  derates). Use the same factors for SRAMs at the top, and treat every figure of an SRAM path, the
  block's included, as an estimate.
* Each output has one clock-to-output arc, the latest arrival. Hold at the top against an output is
  therefore optimistic by the spread between the latest and the earliest arrival, which the check
  reports for each corner (up to 110.4 ps at SS and 70.8 ps at FF on run 020). Keep that margin at the
  receiver, or time hold flat with the netlist and parasitics.
* Setup and hold are single values, taken with an ideal transition at the port. A slow driver at the
  top slows the first gate inside the block, which the view does not see.
* The views describe functional mode only. Scan shift at the top is timed flat from the netlist,
  the parasitics and ``lamoni_encap_shift.sdc``.
* VDD and VSS appear in the views as input pins without timing. Leave them unconnected in a timing
  netlist.
* 18 bits of ``in_desc`` (30 to 47) drive nothing inside the block, so they have no arcs.

Parasitics
~~~~~~~~~~

Each corner's session extracts the routed block with the platform's OpenRCX rules
(``rcx_patterns.rules``). These rules hold one process corner, so the three files hold the same
parasitics, as sign-off also uses one set for ASAP7. The files are written once per corner so
that each view and its parasitics come from the same session. The extracted nets annotate every
driver except those that drive nothing (unused ``in_desc`` bits and SRAM read bits).

Pin order
~~~~~~~~~

``scripts/pin_order.tcl`` writes the pin order from the routed database: every signal pin with its
direction, edge, layer and centre. The north edge is listed from west to east, which is the order
of the parser's and deparser's pins, and then the west edge from north to south. The script fails
unless each edge holds its ports in the order given under Pins below, every bus from bit 0
upwards. It writes ``lamoni_encap_pins.csv`` and the page :doc:`pin_order`, which is committed
with its note that it is generated.

Checks
~~~~~~

``make handoff`` ends with these checks, at every corner. A view that is missing or empty fails,
and so does a missing section of the block's figures.

* The LEF and each Liberty file load in OpenROAD. Their pin names, directions and bus widths match
  the ports of the final netlist.
* The LEF's size equals the die in the routed DEF. Every signal pin is on one layer of M1 to M7 and
  reaches the edge, the supplies are on M8 and M9 only, M1 to M7 are obstructed over the die, and
  M8 and M9 are obstructed everywhere but on the straps, without covering them.
* The abstract and the timing view are linked into a wrapper, as the top will link them. Each
  setup and hold value and each clock-to-output at a 5 fF load is then compared with the block's
  own figure at the same corner.

The block's figures come from a separate session that reads the routed database, the handed-off
parasitics and the functional constraints without ``set_driving_cell``, so that its outputs drive
the same 5 fF. For every input, setup is the data delay from the port minus the capture clock
latency plus the register's setup time, and hold is the latency minus the data delay plus the hold
time, at the register that gives the largest value. For every output, clock-to-output is the
latest arrival from any register. Uncertainty and reconvergence credit are left out on both sides,
since the view has neither.

Because the view holds no derates while the block's figures carry them, each block figure must be
no better than the view's and worse by at most 6% of the delays along its path (data delay plus
clock latency, or the whole arrival) plus 2 ps. The derates change each delay by 5%, which is at
most 5.3% of the derated delay, and the 2 ps cover rounding and the interpolation of the output
load. A figure outside that band fails.

On the routed database of run 020 (after ECO 1) every corner passed inside ``make signoff``
(views 111, 95 and 99 s, block timing about 80 s a corner, at three threads). Each corner
compared 1,532 figures (161 setup, 161 hold and 1,210 clock-to-output values), and the block was
worse than its view by the amounts below, in picoseconds. The last column is the largest spread
between the latest and the earliest arrival at an output, which the views do not carry.

======  ============  ============  ===============  =================
Corner  Setup         Hold          Clock to output  Output spread
======  ============  ============  ===============  =================
SS      19.6 to 52.6  17.4 to 31.9  25.2 to 39.7     110.4
TT      14.3 to 37.1  13.5 to 23.6  18.3 to 30.0     85.0
FF      11.4 to 28.6  11.3 to 19.3  14.6 to 24.3     70.8
======  ============  ============  ===============  =================

``make handoff-cases`` shows that the check fails on damaged views. Each case links a copy of the
hand-off folder, damages one file and runs the check at SS, which must end with ``HANDOFF FAIL``.

=============================  ==============================================================
Case                           Damage
=============================  ==============================================================
``lef_pin_renamed``            ``out_valid`` renamed in the LEF
``liberty_missing``            TT timing view removed
``liberty_setup_shifted``      Setup of ``in_desc[0]`` lowered by 60 ps in the SS view
``block_hold_missing``         Hold section removed from the block's figures
=============================  ==============================================================

Pins
----

All packet pins are on the north edge, from west to east: ``in_desc`` bits 0 to 127 with
``in_valid`` and ``in_ready``, then ``out_stack`` bytes 0 to 127, then ``out_desc``, then
``out_valid`` and ``out_ready``. This is the order of the parser's and deparser's pins, so the
wires between the blocks do not cross. Clocks, resets, the ring, ``ring_node_id`` and scan are on
the west edge beside the north band. :doc:`pin_order` gives every pin's edge, layer and position.

Clocks and resets
-----------------

``clk`` (1.0 ns) and ``ring_clk`` (10 ns) are asynchronous. Both resets are synchronous to their
own clocks, active high, and must be held for at least two cycles of their clock. Each can be
applied alone. The outcome at the ports is given in :doc:`interface` (Resets).

The block's own clock tree starts at its ``clk`` pin, and the ring node's at ``ring_clk``. On
the routed and extracted block of run 020 (after ECO 1) the registers take the clock as below, in
picoseconds after the pin: the shortest and longest insertion are the timing views'
``min_clock_tree_path`` and ``max_clock_tree_path`` (rising and falling edge), and the mean and
the spread at the port registers are sign-off's ``clocks`` check (latest register against the
mean of all).

=========  ======  =============  ======  =================================
Clock      Corner  Insertion      Mean    Port registers, worst from mean
=========  ======  =============  ======  =================================
clk        SS      337.2 - 524.9  424.6   39.5 (1,391 registers)
clk        FF      210.7 - 334.6  258.6   26.6
ring_clk   SS      210.2 - 253.2  235.2   11.6 (353 registers)
ring_clk   FF      131.7 - 170.2  149.7   12.3
=========  ======  =============  ======  =================================

The port budgets count from the mean: inputs may arrive 400 ps after it, and outputs are valid
within 550 ps of it, leaving 450 ps to the receiver. The ring ports have 4.5 ns each way. These
are the constraints' input and output delays, and sign-off's port checks pass in both modes at
SS, TT and FF in run 020 (worst output setup +133.7 ps at SS, worst output hold +47.4 ps at FF).

Inside the block, setup at SS misses by 23.6 ps on one endpoint in run 020, so the block is not
signed off at 1.0 GHz. The path runs from the template SRAM ``u_template.g_pair[1].u_high`` to
the ring read-back register ``u_ring_cdc.ack_data[0]``. Like every setup and hold figure of an SRAM
path, this one is an estimate, because the SRAM views are typical-only and scaled by the
specification's derates.

Hold inside the block is met by +9.1 ps at FF in func and shift mode after ECO 1 (sign-off of run
020; +7.4 ps before it). ECO 1 moves cells of the functional hold paths below +9 ps, the
launching flip-flops included, one threshold slower, and does the same in the ``scan_en`` tree for SE pins below +12 ps in
shift mode, with no new cell and no new wire. Flat timing of a top that reads the block's netlist
and parasitics can show internal hold 4 to 6 ps worse than the block alone, which +9.1 ps leaves
room for; time the top with the timing views, or expect such paths in a flat run. The views of
``build/handoff/`` are built from the ECO's database (``build/eco1/``).

Power
-----

The block has one supply (VDD, VSS) with its pins on M9. M8 and M9 inside the block carry power
only, so the top can route over the block on M8 and M9 only where it keeps the block's straps.

On the workload run of the testbench (``test=workload``, 13.6 us, func mode, TT) the block takes
135.3 mW, of which the 22 SRAMs' estimated power is 117.2 mW (sign-off ``power``, run 020). The
static IR drop with the supplies ideal at the M9 pins is 0.67% on VDD and 2.41% on VSS (16.9 mV,
sign-off ``ir``, run 020), against the block's share of 3% of the supply. The top grid's drop to
the block's pins adds to it, and the chip's budget must allow for both.

Test
----

There are 24 scan chains of at most 500 flip-flops. Chains 0 to 22 hold ``clk`` flip-flops and
chain 23 the ``ring_clk`` flip-flops, and every chain shifts on the clock of its flip-flops, at
10 ns in shift mode. Scan flip-flops have a QN output only, so each chain inverts an odd or even
number of times, as the chain report says. ``scan_en`` is also the clock gates' test enable, and
there is no separate test mode pin. Each ``scan_out`` bit leaves the block through an AND gate with
``scan_en``, so in functional mode every ``scan_out`` bit is 0.

Register ring
-------------

The ring node forwards every frame that is not a command for its own ``ring_node_id`` one
``ring_clk`` cycle later, so four copies in a chain add four cycles to a frame's trip. The ring
master must keep one command outstanding at a time and resend a command that is answered with
done = 0 or gets no answer.
