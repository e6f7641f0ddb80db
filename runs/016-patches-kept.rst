Run 016: run 015 again from the threshold-voltage ECO, with the router's patches kept
====================================================================================

The clone of run 015 (:doc:`015-vt-eco`), moved to commit 92f78af: ``vt_eco`` of commit be6fc6b
and the pending file of run 015's misses. ``make signoff PNR_THREADS=12 PNR_THREADS_route=14
JOBS=12`` in the same ``build/`` restarted at ``vt_eco``, as its inputs had changed; every stage
before it is run 015's (same stamps). It ran from 06:45 to 08:02 and ended with exit status 0 (SIGNOFF OPEN).

Change against run 015
----------------------

``vt_eco`` saves nothing after its extraction. It writes each changed cell's masters to
``reports/vt_eco_swaps.txt``, and ``vt_eco_apply.tcl``, a session of its own, applies them to
``11_route.odb`` and saves ``11_vt_eco.odb``::

    Vt ECO: 26 swaps ({10 L to SL}, {16 R to L}), wrote build/pnr/reports/vt_eco.rpt
    Vt ECO: 24 cells change their master
    Vt ECO: applied 24 swaps to the routed database

The swaps are run 015's (two cells were swapped twice). The final DEF now holds the router's
157,175 patch rectangles (run 015: none), and GDS streaming printed
``KLayout joined 0 routed paths with short end segments`` (run 015: six).

Final stage: ``Extracted timing: setup WNS 5.1 ps, TNS 0.0 ps; hold WNS 1.8 ps, TNS 0.0 ps``, as in
run 015.

The project's checks
--------------------

The hand-off views pass at SS, TT and FF with run 015's figures (block minus view at SS: setup
20.8 to 50.4 ps, hold 18.3 to 31.9 ps, clock-to-output 27.5 to 40.0 ps; output spread 109.6 ps),
585 s at three threads. Scan shift (24 chains), four-state reset and the cell check pass; the
shift report reads setup +254.5 ps and hold +18.2 ps at SS, setup +544.3 ps and hold +1.8 ps at
FF.

Sign-off
--------

``signoff run`` (signoff 1.6d, twelve jobs, about 45 min, ``--record``) with run 015's misses
in ``signoff/pending``::

    SIGNOFF OPEN lamoni_encap (not signed off): 26 passed; open: crossings, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that is not pending passes: routing (sign-off's own check of the routed database:
0 markers), drc and lvs (run 015: fail), slack in both modes at SS, TT and FF (setup +5.1 ps at
SS, hold +1.8 ps at FF), clocks (pin slew 55.8 ps at TT, port register skew 27.2 ps at SS),
IR drop (0.91% VDD, 2.07% VSS), power (135.1 mW at TT), goals and lock. What stays open is
listed in ``signoff/pending``:

* Slew: ``wire8675/A`` 0.357 ns and ``wire11084/A`` 0.332 ns at SS (both over at TT, the first
  at FF too). Commit f45e669 repairs slew twice more on global route's final routes.
* Crossings in shift mode, nine bits of the ring crossing, from the ring node's SE pins sharing
  ``scan_en`` buffer nets with core flops. Commit 0beaf3f gives the ring node its own
  ``scan_en`` buffer and net.

Neither fix has been taken by a full run. The design is not signed off.

Trial of the global-route change
--------------------------------

After this run, ``grt.tcl`` of commit f45e669 ran on run 015's ``10_cts.odb`` at twelve threads
(run 015's thread count), outside the flow, in 2,363 s. Up to its new rounds it repeated run
015's stage line for line (``Global route after repair`` there and here: setup -31.2 ps, hold
+10.0 ps). The two new rounds then found what the earlier repairs had left on the final routes::

    [INFO RSZ-0038] Inserted 10 buffers in 9 nets.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    Slew on the final routes at SS: 0 pins over the limit

Both of run 016's slew nets are among them: ``net8675`` now drives ``wire17187`` and
``net11084`` drives ``wire17191``, new buffers in place of the long wires. Whether the routed
wires then meet the limit at sign-off needs a full route, which this session did not run.
