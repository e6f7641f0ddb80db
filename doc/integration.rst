Integration notes
=================

lamoni_encap is delivered as one flat hardened block. The switch places four copies, one per
packet pipeline, each with its own ``ring_node_id`` strap. This page lists what you need to place
and connect a copy at the top level.

Hand-off views
--------------

``make handoff`` builds every view from the repository and the installed ASAP7 kit into
``build/handoff/``, from the final routed database. Until that database exists the target stops
at its first step, and the README says which views have been built.

============================  ==============================================================
View                          Contents
============================  ==============================================================
``lamoni_encap.gds``          Layout, streamed with the kit's layer map
``lamoni_encap.lef``          Abstract: outline, pins, and obstructions on M1 to M7
``lamoni_encap_SS.lib`` etc.  Timing views for SS, TT and FF, one corner per session, written
                              without the constraints' driving cell, so the top's own drivers
                              and clock tree count once
``lamoni_encap.v``            Final netlist, scan inserted
``lamoni_encap_CORNER.spef``  Extracted parasitics for each corner
``lamoni_encap_func.sdc``     Constraints of functional mode (also ``_shift``)
``pins.tcl``                  Pin order of the north and west edges
``build_celllist.py``         Script that builds the approved cell view
``runs.rst``                  Runs table
============================  ==============================================================

Pins
----

All packet pins are on the north edge, from west to east: ``in_desc`` bits 0 to 127 with
``in_valid`` and ``in_ready``, then ``out_stack`` bytes 0 to 127, then ``out_desc``, then
``out_valid`` and ``out_ready``. This is the order of the parser's and deparser's pins, so the
wires between the blocks do not cross. Clocks, resets, the ring, ``ring_node_id`` and scan are on
the west edge beside the north band. ``flow/scripts/pins.tcl`` gives the exact order and layers.

Clocks and resets
-----------------

``clk`` (1.0 ns) and ``ring_clk`` (10 ns) are asynchronous. Both resets are synchronous to their
own clocks, active high, and must be held for at least two cycles of their clock. Each can be
applied alone. The outcome at the ports is given in :doc:`interface` (Resets).

The block's own clock tree starts at its ``clk`` pin. At the slow corner its registers take the
clock 402 to 533 ps after the pin, 455 ps on the mean, and at the fast corner 236 to 329 ps, 274
ps on the mean (run 012, clock report on placement wires; the routed figures are in the runs).
The port budgets count from that mean: inputs may arrive 400 ps after it, and outputs are valid
within 550 ps of it, leaving 450 ps to the receiver. The ring ports have 4.5 ns each way. These
are the budgets that the block is built to; the README says which of them it meets.

Power
-----

The block has one supply (VDD, VSS) with its pins on M9. M8 and M9 inside the block carry power
only, so the top can route over the block on M8 and M9 only where it keeps the block's straps.
The static IR drop limit of 3% of the supply is the block's own share. The top grid's drop to the
block's pins adds to it, and the chip's budget must allow for both.

Test
----

There are 24 scan chains of at most 500 flip-flops. Chains 0 to 22 hold ``clk`` flip-flops and
chain 23 the ``ring_clk`` flip-flops, and every chain shifts on the clock of its flip-flops, at
10 ns in shift mode. Scan flip-flops have a QN output only, so each chain inverts an odd or even
number of times, as the chain report says. ``scan_en`` is also the clock gates' test enable, and
there is no separate test mode pin.

Register ring
-------------

The ring node forwards every frame that is not a command for its own ``ring_node_id`` one
``ring_clk`` cycle later, so four copies in a chain add four cycles to a frame's trip. The ring
master must keep one command outstanding at a time and resend a command that is answered with
done = 0 or gets no answer.
