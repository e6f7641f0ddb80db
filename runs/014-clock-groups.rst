Run 014: scan chains by clock group, gated scan_out, split clock leaves, scan_en timed in shift
================================================================================================

RTL of commit 7e092e4, flow of commit 5bfd352 up to the route stage, with the shift constraints
of commit ff546d1. The run restarted from scan stitching on run 013's placement (the same netlist,
files and thread count, so its database is run 013's), in a worktree with
``make signoff PNR_THREADS=6 PNR_THREADS_route=14 JOBS=8``.

Changes against run 013
-----------------------

Each is taken from run 013's sign-off figures (:doc:`013-clean-rebuild`):

* Stitching orders each half strip by 20 um windows and, within a window, by clock group. On
  this placement the hops between clock groups fell from 3,162 to 1,291, for 0.8% more placed
  wire length. Run 013's three hold misses were such hops: the launch flop behind a shifter
  gate at 226.2 ps, the capture flop on the ungated tree at 273.2 ps.
* Stitching drives each ``scan_out`` through an AND2x4 of the last QN and ``scan_en`` in place
  of the tie-off buffer, so ``scan_out`` is 0 in functional mode.
* The tree stage splits each clock leaf whose flops span more than 55 um with a twin of its
  buffer on the same input net (7 leaves). A 55 um limit for ``repair_clock_nets`` was tried
  first and stopped: it buffered 41 trunk nets and raised the ungated mean insertion from 442.8
  to 513.4 ps.
* Global route repairs slew with a 35% margin (was 20%), gives scan hops that still join two
  clock groups 12 ps more hold margin at the capture clock pin, and repairs hold on
  ``scan_en``'s own paths to the SE pins (its setup is left out there).
* The shift constraints time ``scan_en`` in the ``clk`` domain and hold it at the ring node's SE
  pins and at the ``scan_out[23]`` gate. A first version with ``ring_clk`` input delays and false
  paths between the clocks failed ``constrained`` in ``signoff run --early`` (no bound on the
  crossings); the case analysis passes it.

The worktree was moved to later commits while the run went on. Those commits changed only the
shift constraints, the project's reports and checks, the documents and the pending file, none of
them an input of a stage that had still to run when they landed. The synthesis stamp, which
listed run 013's absolute source paths, was rewritten for the worktree's paths with the same
contents, so synthesis was not run again (commit 8ba4c65 now lists the sources relative to the
checkout).

Figures up to the final views
-----------------------------

Stitching (``logs/scan_stitch.log``)::

    Scan hops between clock groups: 1291

Tree (``logs/cts.log``, 11 min)::

    Split 7 clock leaves wider than 55.0 um
    Gate balance round 4: ungated mean 442.8 ps, worst group 55.9 ps off, 1 buffers added, 2 bypassed
    Mean clk arrival at the flops: 457.2 ps
    [INFO RSZ-0032] Inserted 2482 hold buffers.
    After repair: setup WNS -9.0 ps, TNS -9.1 ps; hold WNS 8.7 ps, TNS 0.0 ps

Global route with repair (``logs/grt.log``, 60 min)::

    Global route before repair: setup WNS -354.7 ps, TNS -14023.7 ps; hold WNS -42.2 ps, TNS -316.8 ps
    [INFO RSZ-0038] Inserted 1174 buffers in 579 nets.
    Scan hops between clock groups: 1291
    [INFO RSZ-0032] Inserted 1116 hold buffers.
    [INFO RSZ-0038] Inserted 182 buffers in 109 nets.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    Global route after repair: setup WNS -50.3 ps, TNS -224.8 ps; hold WNS 10.0 ps, TNS 0.0 ps

Detailed route (``logs/route.log``, 14 threads, 2 h 34 min, peak 36.5 GB): 36,537, 8,284,
6,834, 369, 15 markers, then one marker through every later iteration to the 64th::

    violation type: Metal Spacing
        srcs: net:_37137_ inst:u_template.g_pair\[0\].u_high.u_macro
        bbox = (246.8030, 134.7660) - (246.8200, 134.7840) on Layer M2

0 antenna nets; wire length 1,422,069 um (run 013: 1,411,086), 1,058,967 vias. Extracted in the
final stage (one session with both corners)::

    Extracted timing: setup WNS -13.0 ps, TNS -13.8 ps; hold WNS 0.8 ps, TNS 0.0 ps

The worst setup path ends at ``u_ring_cdc.ack_data[0]`` (run 013: -1.6 ps in the same report).

The project's checks on the final views:

================================  ===============================================================
Check                             Result
================================  ===============================================================
Scan shift (``final.v``)          ``SCAN PASS: 24 chains``
Four-state reset (``final.v``)    PASS: ``scan_out``, ``in_ready``, ``out_valid`` and
                                  ``ring_out_valid`` known after reset (run 013: FAIL on
                                  ``scan_out``)
Cell check                        PASS on the synthesized, placed and final netlists (SLVT 12.37%,
                                  10.18%, 9.72%; 73,489 leaf instances in ``final.v``)
Clock report (``10_cts``)         clk flops 130.7 ps of skew and 455.2 ps of mean at SS (ungated
                                  111.4, group means 0.0, inside groups 19.3); 91.2 ps and 273.6 ps
                                  at FF; port registers 43.7 ps from the mean at SS
Shift report (``final.spef``)     slow: setup +251.4 ps, hold +14.8 ps; fast: setup +533.6 ps,
                                  hold -0.1 ps at ``u_input.second_desc[15]/D``
================================  ===============================================================

Sign-off
--------

``signoff run`` (signoff 1.6d, eight jobs, 1 h 24 min, ``--record``) with an empty pending file
ended in SIGNOFF FAIL: 24 checks pass, routing, slack, clocks and electrical fail. ``lock`` and
``goals`` pass (die area 85,853 um2)::

    fail setup/func/SS: -0.013046 ns (at least 0), u_exit.hold$_SDFF_PP0_/QN to u_ring_cdc.ack_data[0]$_DFFE_PP_/D; 2 of 22995 endpoints miss, by 0.01377 ns in all
    fail hold/func/FF: -0.002341 ns (at least 0), in_desc[15] to u_input.second_desc[15]$_DFF_P_/D; 4 of 22993 endpoints miss, by 0.004396 ns in all
    fail hold/shift/FF: -0.002341 ns (at least 0), in_desc[15] to u_input.second_desc[15]$_DFF_P_/D; 4 of 32142 endpoints miss, by 0.004396 ns in all
    fail slew/func/SS: 1 pins over; worst u_shifter.g_column[3].shift1_q[241]$_DFF_P_/D 0.331 ns (at most 0.32)
    fail port_buffers: 25 ports meet logic with no buffer or pad between: scan_en, scan_out[0], scan_out[10], scan_out[11], scan_out[12] and 20 more
    fail slew/func/TT: 65.032 ps (at most 60), u_fixup.g_column[0].column_q[2]$_DFF_P_/CLK; 2 of 9466 pins over
    fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: _37137_ and inst:u_template.g_pair[0].u_high.u_macro at 246.811 134.775 um

The three classes that this run aimed at moved as planned, and none is closed:

==========================================  ===========================  ===========================
Figure                                      Run 013                      Run 014
==========================================  ===========================  ===========================
Hold at FF, scan hops into SI               -0.7 ps, 3 endpoints         met
Hold at FF, worst                           -0.7 ps                      -2.3 ps, 4 endpoints
                                                                         (``in_desc[15]`` input)
Setup at SS                                 +9.7 ps                      -13.0 ps, 2 endpoints
Slew at SS                                  10 pins, worst 0.344 ns      1 pin, 0.331 ns
Clock pin slew at TT                        8 pins, worst 82.5 ps        2 pins, worst 65.0 ps
Four-state reset of ``final.v``             FAIL (``scan_out``)          PASS
Timed endpoints in shift, hold at FF        22,993                       32,142
Port buffers                                pass                         25 ports fail
Router markers                              0                            1
Port register skew at SS                    29.4 ps                      33.0 ps
Power at TT                                 135.1 mW                     135.1 mW
IR drop VDD / VSS                           0.91% / 2.06%                0.93% / 2.13%
Cell area                                   10,549 um2                   10,556 um2
==========================================  ===========================  ===========================

Setup at TT and FF and in shift mode is met (+164.1 ps at TT in func, +251.4 ps at SS in shift).
With ``scan_en`` free in shift, every one of its clk-domain SE pins meets setup and hold; the
shift mode's only hold misses are the four functional input paths above.

Causes, read from the reports, and what follows:

* The scan_out gates are new logic at the ports. Stitching now buffers both sides (commit
  461d70c); no full run has taken that yet.
* The hold misses are input paths from ``in_desc`` with 0 ps of minimum input delay, repaired
  to +10.0 ps on the global-route estimate. The setup miss at ``u_ring_cdc.ack_data[0]`` is on the
  net that run 013's slew report showed as a 124 um wire from an SDFHx2; the 35% slew margin
  rebuffered it. Global route ended at -50.3 ps there, so setup needs a larger margin than the
  50 ps over the tree stage's.
* The remaining clock slew leaf (``u_fixup.g_column[0]``) spans less than the 55 um at which the
  tree now splits a leaf.
* The router's marker stood from its 6th to its 64th iteration beside the template SRAM's edge.

The ``make signoff`` of this run predates ``make handoff`` in that target, so the hand-off views
were built by hand from the same database afterwards (``make handoff`` with ``HANDOFF_SOURCE``
on this run's ``build/pnr``): all three corners pass, 16 min at three threads (figures in
``doc/integration.rst``, Hand-off views).
