Run 017: one ``make signoff`` from a fresh clone, and the release bars
=====================================================================

RTL of commit 7e092e4. A fresh clone of commit c2f551d with an empty ``build/`` (a link to a
folder outside the checkout) ran ``make signoff PNR_THREADS=12 PNR_THREADS_route=14 JOBS=12``
as one command, from 09:26 to 12:54 (3 h 28 min). Nothing was restarted or edited in the
clone while it ran. It ended ``SIGNOFF FAIL`` only because the pending rows of run 016 had
nothing left under them; every check of the design passed. Commit 1ecdd56 emptied
``signoff/pending`` and took this run's ``runs/signoff.csv``; the clone was moved to that
commit (no stage input changed, and no stage ran again) and
``signoff run signoff/lamoni_encap.toml --release -j 13 --out build/signoff_release`` ran on the
same build.

Changes against run 016
-----------------------

* Stitching gives the ring node's 353 SE pins and chain 23's ``scan_out`` gate a ``scan_en``
  buffer and net of their own, ``scan_en_ring`` (commit 0beaf3f), for run 016's shift-mode
  crossing misses. The stage printed
  ``Ring node: 353 SE pins on scan_en_ring; removed 0 scan_en buffers left without loads``.
* Global route repairs slew and hold twice more on its final routes and prints the slew misses
  left on its estimate (commit f45e669), for run 016's two slew pins.

Stage times
-----------

From the end time of each stage's log: synthesis 116 s, floorplan to power grid 2 min,
global placement 194 s, placement 133 s, stitching 11 s, tree 315 s, global route 2,960 s,
detailed route 4,127 s (8 iterations, 65.6 min in the router, peak 36.3 GB), ``vt_eco`` 210 s,
final views 140 s, GDS 18 s, hand-off views and their check 10 min, the project's checks
about 7 min, ``signoff run`` 55 min (twelve jobs).

Figures up to the final views
-----------------------------

Tree (``logs/cts.log``): ``Split 7 clock leaves wider than 55.0 um``, 2,482 hold buffers.

Global route (``logs/grt.log``)::

    Global route before repair: setup WNS -378.0 ps, TNS -15113.1 ps; hold WNS -20.4 ps, TNS -268.9 ps
    [INFO RSZ-0038] Inserted 1131 buffers in 561 nets.
    [INFO RSZ-0032] Inserted 685 hold buffers.
    [INFO RSZ-0038] Inserted 224 buffers in 126 nets.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    [INFO RSZ-0032] Inserted 15 hold buffers.
    Global route: usage 26.80%, overflow 0 (worst H 0, worst V 0)
    Slew on the final routes at SS: 0 pins over the limit
    Global route after repair: setup WNS -30.7 ps, TNS -117.3 ps; hold WNS 10.0 ps, TNS 0.0 ps

Detailed route: 36,913 violations after iteration 0, then 8,323, 6,953, 352, 13, 2, 2 and 0
after iteration 7.

``vt_eco`` (``reports/vt_eco.rpt``)::

    Before: setup WNS -8.1 ps at SS, hold WNS 1.9 ps at FF
    After:  setup WNS 7.1 ps at SS, hold WNS 0.4 ps at FF
    Swaps: 12 ({5 L to SL}, {2 R to L}, {4 SL to L}, {1 L to R})
    Left: slew 23, setup 0, hold 5

"Left" counts the stage's own targets, which are tighter than the limits: 23 clock pins over
its 57 ps at TT (sign-off's limit is 60 ps; sign-off read 55.979 ps at the worst) and five hold
endpoints under its +6 ps at FF (all above 0). Final stage:
``Extracted timing: setup WNS 7.1 ps, TNS 0.0 ps; hold WNS 0.4 ps, TNS 0.0 ps``.

The project's checks
--------------------

* Hand-off views: ``HANDOFF PASS`` at SS, TT and FF (block minus view at SS: setup 21.0 to
  51.3 ps, hold 19.1 to 31.7 ps, clock-to-output 27.8 to 40.6 ps; output spread 110.9 ps).
* Scan shift: ``SCAN PASS: 24 chains`` (longest 397 flip-flops, 525 cycles).
* Four-state reset of the final netlist: ``fourstate: PASS build/pnr/final.v``.
* Shift report: setup +251.3 ps and hold +16.4 ps at SS, setup +534.8 ps and hold +0.4 ps at FF.
* Clock report (``10_cts.odb``, placement wires): clk skew 130.7 ps at SS and 91.2 ps at FF, as
  in runs 013 to 016.
* Cell check of the synthesized, placed and final netlists: ``check-cells: PASS``.

Sign-off
--------

``signoff run`` inside ``make signoff`` (signoff 1.6d, twelve jobs, ``--record``)::

    SIGNOFF FAIL lamoni_encap (not signed off): 26 passed; failed: crossings, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two failing checks failed only on their pending items:

* crossings: ``qualified/u_ring_node.req_seq`` 271 crossings, pass in both modes;
  ``pending/qualified/u_ring_node.req_seq``: "nothing fails under the pending row ...: remove
  the row".
* electrical: slew passes at every mode and corner (worst 0.3015 ns at SS, ``_56771_/A1``);
  the six ``pending/slew/...`` items: "nothing fails under the pending row ...: remove the row".

Figures (sign-off): setup +7.1 ps at SS (``u_exit.hold`` to ``u_ring_cdc.ack_data[13]``), hold
+0.4 ps at FF (``u_pass_ctrl.control_write_data[94]`` to ``template_pass[111]``), clock pin
slew 55.979 ps at TT, port register skew 28.4 ps at SS, IR drop 0.91% VDD and 2.11% VSS, power
135.1 mW at TT, 0 routing markers, drc and lvs pass, 73,553 placed cells, die 85,853 um2.

Against run 016: slew 0.357 ns (2 pins over) to 0.3015 ns (none over); crossings in shift 9
bits failing to none; setup +5.1 to +7.1 ps; hold at FF +1.8 to +0.4 ps.

Release bars
------------

``signoff run signoff/lamoni_encap.toml --release -j 13 --out build/signoff_release`` at commit
1ecdd56 (empty ``signoff/pending``), from 14:16 to 15:11 on the same build::

    SIGNOFF PASS lamoni_encap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals the run above (setup +7.1 ps at SS, hold +0.4 ps at FF, slew, clock slew
55.979 ps, IR 2.109%, power 135.1 mW), and ``record`` passes against run 017's
``runs/signoff.csv`` (17 of 17 items). Release 1.0 is commit 1ecdd56.

The hand-off folder holds a copy of ``runs/runs.rst`` as it stood at commit c2f551d, without
this run's row.

Weaknesses left
---------------

* Hold at FF is met by 0.4 ps inside the block. The hand-off views are written from the same
  parasitics, but flat timing at the top can read a block's internal hold a few ps worse than
  the block alone; doc/integration.rst says so.
* The clock tree keeps 130.7 ps of skew and 455.2 ps of mean insertion at SS on placement wires
  (the specification's derived budget, not the plan's 40 and 300 ps).
