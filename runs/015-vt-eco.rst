Run 015: threshold-voltage ECO and input hold margin, from a fresh clone
=======================================================================

RTL of commit 7e092e4. A fresh clone of commit 09a91a7 with an empty ``build/`` ran
``make signoff PNR_THREADS=12 PNR_THREADS_route=14 JOBS=10`` from 02:49. Before its
``vt_eco`` stage started, the clone was moved to commit 9abfa9e, which changed only
``flow/scripts/vt_eco.tcl`` (the stage's input hash shows it; no stage before it read that file).
The command stopped at 05:16, after the final views, when GDS streaming met a KLayout warning
that the stream step did not accept (below). Commit 9b5e5fb let the stream go on; the same
command in the same clone then restarted at the GDS and ran the hand-off views, the project's
checks and the full ``signoff`` run (from 05:29). So this is not the one-command release run
that release 1.0 asks for.

Changes against run 014
-----------------------

* Stitching buffers ``scan_en`` ahead of the ``scan_out`` gates and each ``scan_out`` after its
  gate (commit 461d70c), for run 014's ``port_buffers`` miss.
* Global route repairs hold with the input ports' minimum delay 15 ps below the constraints'
  0 ps (commit 09a91a7), for run 014's four ``in_desc`` hold misses at FF.
* A new stage, ``vt_eco``, between detailed route and the final views (commits 09a91a7 and
  9abfa9e). It extracts the routed wires and swaps cells between RVT, LVT and SLVT, which share
  layout and pins, so no cell moves and no wire changes: clock drivers over 57 ps at TT and
  data drivers over 310 ps at SS one step faster, the logic cells of setup paths below +3 ps at
  SS faster, and those of hold paths below +6 ps at FF slower where setup has room. A round is
  kept only when it raises its endpoint's slack and lowers neither worst slack below its target.

Placement and the tree are run 014's: the same netlist and the same tree figures (``Split 7
clock leaves``, mean clk arrival 457.2 ps, 2,482 hold buffers, after repair -9.0/+8.7 ps).

Figures up to the final views
-----------------------------

Stage times from each stage's ``Wrote ... after`` line: global placement 166 s, placement
122 s, tree 287 s, global route 2,825 s, detailed route 4,772 s, ``vt_eco`` 219 s.

Global route with repair (``logs/grt.log``)::

    Global route before repair: setup WNS -270.3 ps, TNS -10252.6 ps; hold WNS -34.3 ps, TNS -439.5 ps
    [INFO RSZ-0038] Inserted 1124 buffers in 551 nets.
    Scan hops between clock groups: 1291
    Input hold margin on 154 clk and 37 ring_clk inputs
    [INFO RSZ-0032] Inserted 1206 hold buffers.
    [INFO RSZ-0038] Inserted 213 buffers in 129 nets.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    Global route after repair: setup WNS -31.2 ps, TNS -119.5 ps; hold WNS 10.0 ps, TNS 0.0 ps

Detailed route (``logs/route.log``, 14 threads, 1 h 20 min, peak 36.3 GB): 36,850, 8,230,
6,798, 368, 37, 5, 5 and 0 markers in eight iterations; 0 antenna nets; wire length
1,417,725 um, 1,058,988 vias (run 014: 64 iterations, one marker left, 2 h 34 min).

Threshold-voltage ECO (``logs/vt_eco.log``, ``reports/vt_eco.rpt``)::

    Before the ECO: setup WNS -24.9 ps at SS, hold WNS 1.8 ps at FF
    Slew at typical (clock pins), round 0: 5 drivers swapped, 7 pins left without a faster driver
    Slew at slow (signal pins), round 0: 4 drivers swapped, 0 pins left without a faster driver
    Slew at slow (signal pins), round 1: 2 drivers swapped, 0 pins left without a faster driver
    Slew at slow (signal pins), round 2: 0 drivers swapped, 2 pins left without a faster driver
    Setup swaps: 8 rounds
    After the setup swaps: setup WNS 5.1 ps at SS, hold WNS 1.8 ps at FF
    Hold swaps: 2 rounds
    After the ECO: setup WNS 5.1 ps at SS, hold WNS 1.8 ps at FF
    Vt ECO: 26 swaps ({10 L to SL}, {16 R to L})

The setup swaps were on paths into ``u_ring_cdc.ack_data`` (run 014's miss), an SRAM's
``ce_in`` and ``addr_in``, and ``u_fixup``. The two hold endpoints it left (+1.8 and +3.5 ps at
``u_pass_ctrl.template_pass``) had no cell with setup room; sign-off meets hold there. The two
data pins it left are the slew misses below: their drivers are already SLVT. The clock pins it
left over 57 ps at TT are inside the tree (gate outputs and buffer inputs), which sign-off's
clock pin slew does not count.

Final stage: ``Extracted timing: setup WNS 5.1 ps, TNS 0.0 ps; hold WNS 1.8 ps, TNS 0.0 ps``.

GDS streaming stopped on six KLayout warnings::

    Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer M2 (20/0), first point 435348,595980) (line=1728233, cell=, file=final.def)

Each is a routed M2 path that ends in a 3 nm segment with no end extension after a via (for
example ``VIA23 ( 108870 * ) ( 108873 * 0 )``). Commit 9b5e5fb let the stream go on. Sign-off
then found those six wires missing from the GDS (``gds/wires`` below): KLayout does not draw
them, so the warning does mark lost shapes.

The project's checks
--------------------

================================  ===============================================================
Check                             Result
================================  ===============================================================
Hand-off views                    ``HANDOFF PASS`` at SS, TT and FF (block minus view: setup
                                  20.8 to 50.4 ps, hold 18.3 to 31.9 ps, clock-to-output 27.5 to
                                  40.0 ps at SS)
Scan shift (``final.v``)          ``SCAN PASS: 24 chains``
Four-state reset (``final.v``)    PASS
Clock report (``10_cts``)         the same as run 014 (130.7 ps of skew, 455.2 ps mean at SS)
Shift report (``final.spef``)     slow: setup +254.5 ps, hold +18.2 ps; fast: setup +544.3 ps,
                                  hold +1.8 ps
Cell check                        PASS on the synthesized, placed and final netlists (SLVT 12.37%,
                                  10.18%, 9.72%; 73,588 leaf instances in ``final.v``)
================================  ===============================================================

Sign-off
--------

``signoff run`` (signoff 1.6d, ten jobs, about 55 min, ``--record``) with run 014's pending file ended
in SIGNOFF FAIL: 21 checks pass; crossings, routing, drc, lvs, slack, clocks and electrical
fail. ``lock`` and ``goals`` pass (die area 85,853 um2). Slack and clocks fail only on pending
rows that nothing fails under any more::

    fail pending/setup/func/SS: nothing fails under the pending row lamoni_encap:slack:setup/func/SS: remove the row
    fail pending/hold/func/FF: nothing fails under the pending row lamoni_encap:slack:hold/func/FF: remove the row
    fail pending/slew/func/TT: nothing fails under the pending row lamoni_encap:clocks:slew/func/TT: remove the row
    fail pending/port_buffers: nothing fails under the pending row lamoni_encap:electrical:port_buffers: remove the row
    fail slew/func/SS: 2 pins over; worst wire8675/A 0.3573 ns (at most 0.32), wire11084/A 0.3317 ns (at most 0.32)
    fail qualified/u_ring_node.req_seq: in mode shift, u_ring_cdc.ack_data[1] takes u_ring_node.req_data with no select, enable or clock gate that follows from a listed synchroniser out of ring_clk (...) and 6 more
    fail rules/Min_Area/M2: 26910 in .../routing/violations.txt: _00002_ at 104.049 163.161 um, ...
        note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    fail rule/V1.M2.EN.2: 39706 of 'enclosure of V1 by M2 on one side : 5nm' at (71.69, 149.97) ...
    fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS: on M2 at 108.876 148.995 um, ...

==========================================  ===========================  ===========================
Figure                                      Run 014                      Run 015
==========================================  ===========================  ===========================
Setup at SS                                 -13.0 ps, 2 endpoints        +5.1 ps
Hold at FF                                  -2.3 ps, 4 endpoints         +1.8 ps (both modes)
Setup at TT                                 +164.1 ps                    +167.4 ps
Clock pin slew at TT                        65.0 ps, 2 pins over         55.8 ps
Slew at SS                                  0.331 ns, 1 pin              0.357 ns, 2 pins (TT and
                                                                         FF over too)
Port buffers                                25 ports fail                pass
Port register skew at SS                    33.0 ps                      27.2 ps
Router markers (sign-off's own check)       1                            48,252 (patches lost)
drc, lvs                                    pass                         fail (patches lost; 6 wires
                                                                         missing from the GDS)
crossings                                   pass                         fail in shift, 9 bits
Power at TT                                 135.1 mW                     135.1 mW
IR drop VDD / VSS                           0.93% / 2.13%                0.91% / 2.07%
Cell area                                   10,556 um2                   10,565 um2
==========================================  ===========================  ===========================

Causes, read from the reports, and what follows:

* The threshold swaps closed setup and clock pin slew, and the input hold margin closed hold;
  the ``scan_out`` buffers closed ``port_buffers``.
* ``vt_eco`` saved the database that it had extracted. ``extract_parasitics`` drops the detailed
  router's patches: ``11_route.odb`` written as DEF holds 157,175 patch rectangles in its nets,
  the final DEF none. The pads of stacked vias then miss M2's minimum area and V1's enclosure,
  and corners come closer than the rules allow; six M2 ends became 3 nm stubs that KLayout
  leaves out of the GDS. Commit be6fc6b applies the swaps to the routed database in a session
  of its own. The same deck found none of these on the kit flow's own routed gcd.
* The two slew pins are repair buffers' inputs on nets that the router took 2.3 times their
  Manhattan length: net ``net8675`` runs from (220.3, 141.8) up to y = 172 and west to
  x = 195 on M2 to M5 before it comes down on M7 to (220.8, 51.0). Their drivers are already
  SLVT. A fix has to come before detailed routing.
* The nine shift-mode crossings: in ``func`` the same bits pass, and run 014 passed in both
  modes. In shift mode sign-off finds only 9 of the 271 ring-to-core crossings that it finds in
  ``func``, and none of the synchronisers. The shift constraints hold the ring node's 353 SE
  pins at 1 by case analysis on the pins, but global route's repair buffered ``scan_en`` as one
  tree for both domains: read from ``final.odb``, the ring node's SE pins share their nets with
  4,662 other loads, among them the SE pins of core flops such as ``u_ring_cdc.cmd_index[10]``
  and ``u_ring_cdc.cmd_space[1]``. Read as holding those nets, the case analysis also puts core
  flops of the crossing into shift, and their qualifying paths disappear. That the failing bits
  are exactly those is not yet shown. The fix that follows: stitching gives the ring node's SE
  pins a ``scan_en`` buffer and net of their own, kept out of repair, and the shift constraints
  hold that buffer's output.

Repair with new cells on the routed database, tried again
---------------------------------------------------------

``flow/scripts/eco.tcl`` (repair of slew and of hold below +5 ps on the extracted wires, new
cells legalized with every other cell locked, touched nets routed again) ran on a copy of this
run's ``11_vt_eco.odb`` at six threads, outside the flow, for the two slew pins and the two
hold endpoints under +5 ps::

    Routed, before ECO: setup WNS 5.1 ps, TNS 0.0 ps; hold WNS 1.8 ps, TNS 0.0 ps
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 3 nets.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    ECO: 3 new or resized cells legalized, 73566 cells held
    ECO: 6 nets to route again

Its detailed route reached 10% of its first iteration after 4 min at 23.7 GB, and the kernel
stopped it at 43.6 GB (``Out of memory: Killed process ... anon-rss:43576068kB``). As in run
013, the router takes up the whole die again after an edit of six nets, and on this machine
that does not fit beside anything else. So the slew fix has to come before detailed routing.
