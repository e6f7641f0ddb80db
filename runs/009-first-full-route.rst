Run 009: global route repair and the first complete detailed route
==================================================================

Flow of commit bd69e1a, RTL of commit 7e092e4, ``make final`` at eight threads, from the
floorplan on (the settings changed).

Cause and fixes
---------------

A detailed route of an earlier tree (a trial of a changed gate-balancing loop in ``cts.tcl``,
not committed) finished with 4 markers after 2 h 14 min::

    violation type: Metal Spacing
        srcs: inst:u_chain.g_bank\[2\].u_sram.u_macro net:u_chain.g_bank\[3\].u_sram.read_data\[0\]
        bbox = (121.3950, 97.4400) - (121.4190, 97.4880) on Layer M4

The upper chain macro's ``rd_out[0]`` pin lies 0.048 um above its lower edge, which abutted the
lower macro. ``macros.tcl`` now leaves 1.08 um between stacked chain macros.

On the same trial, global-route parasitics put setup at -411.0 ps against -90.1 ps after the
tree. Read on the run-008 tree, the worst path ran from ``u_template.low_select[1]`` through an
AOI22x1 (524 ps, 360 ps slew) and an INVx1 (254 ps) driving long nets towards the ring read
register at the west edge. A new stage, ``grt.tcl``, repairs slew and capacitance and then setup
and hold on the global-route parasitics, with incremental legalization and routing. On the
run-008 tree it took setup from -503.6 ps to -80.3 ps.

Figures
-------

Clock tree (``logs/cts.log``)::

    Gate balance round 4: ungated mean 462.5 ps, worst group 37.4 ps off, 0 buffers added, 4 bypassed
    After repair: setup WNS -56.8 ps, TNS -639.6 ps; hold WNS 8.9 ps, TNS 0.0 ps

Global route (``logs/grt.log``)::

    Global route: usage 30.57%, overflow 0 (worst H 0, worst V 0)
    Global route before repair: setup WNS -283.1 ps, TNS -16816.9 ps; hold WNS -28.8 ps, TNS -275.8 ps
    [INFO RSZ-0032] Inserted 582 hold buffers.
    Global route: usage 30.80%, overflow 0 (worst H 0, worst V 0)
    Global route after repair: setup WNS -37.4 ps, TNS -182.4 ps; hold WNS 9.8 ps, TNS 0.0 ps

Worst setup endpoints after repair: ``u_fixup.old_length[3]`` -37.4 ps, ``u_admit.port_full[22]``
-34.7 ps, ``u_fixup.old_length[12]`` -32.8 ps.

Detailed route (``logs/route.log``): the last iteration reports ``Number of violations = 0``,
in 1 h 35 min of elapsed time (11 h 49 min of CPU time); check_antennas finds 0 nets (the
technology LEF has no antenna rules).

Final stage, OpenROAD's own extraction and timing at SS and FF (``logs/final.log``)::

    Extracted timing: setup WNS -87.7 ps, TNS -6894.2 ps; hold WNS -11.6 ps, TNS -99.6 ps

So the extracted wires cost about 50 ps against the global-route estimate, and repair on the
routed database (an ECO stage) has not been written yet.

The GDS was streamed with the kit's layer map after a fix to the output file name
(KLayout cannot tell the format of ``final.gds.new``).

What was not done
-----------------

* The first final netlist of this run declared ``clock_gate_delay_4`` both as a net and as an
  instance, and the scan shift and four-state simulations stopped at compile. ``final.tcl``
  (commit bd69e1a) renames such nets; run again on the same ``11_route.odb`` it printed
  ``Renamed 1 nets that shared an instance's name``. On that netlist ``make``'s scripts gave
  ``SCAN PASS: 24 chains``, and ``FOURSTATE FAIL: 300 cycles with an unknown control output``,
  with ``scan_out`` unknown: the chains' last flops have no reset, and the check counts
  ``scan_out`` as a control output. This is a listed miss until the check and the specification
  agree on ``scan_out``.
* ``signoff run`` in full has not been run on this database.

Sign-off of the trial database
------------------------------

``signoff run --only layout,decks,timing,logic`` on the trial database named above (tree from
the uncommitted ``cts.tcl``, no global-route repair, 4 routing markers), with ``-D pnr=`` pointing
at its folder. These are figures of that database, not of run 009:

* PASS: size, placement, grid, macros, lvs (7 of 7), drc (3 of 3), corners, exceptions,
  constrained, sdc. N/A: antenna (no rules in the kit), frozen.
* ERROR: equiv, rtl, structure, crossings, power, ir: Yosys refused the final netlist
  (``Cannot add cell `\clock_gate_delay_1' because a signal with the same name was already
  created``).
* FAIL parasitics: the net ``clock_gate_delay_1`` had no parasitics, for the same reason.
* FAIL routing: the 4 M4 spacing markers above.
* FAIL slack: setup func SS -432.4 ps (654 endpoints), TT -147.6 ps; hold -22.5 ps SS, -56.8 ps
  TT, -77.9 ps FF, worst at ``u_recirc_buf.g_bank[0].u_stack2.u_macro/wd_in[154]``.
* FAIL clocks: sink slew 360 ps at TT (49 of 9,466 pins over 60 ps).
* FAIL electrical: 692 pins over the 320 ps slew limit at SS (worst 1.345 ns on ``wire9198/A``),
  3 over capacitance.

Run 009 removes the routing markers and repairs slew and timing on global-route wires; whether
these failures remain on its database is not known until the full run.
