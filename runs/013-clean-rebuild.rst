Run 013: ``make signoff`` from a clean checkout
===============================================

RTL of commit 7e092e4, flow of commit ab29314. A fresh clone of commit ab29314 with an empty
``build/`` ran ``make signoff PNR_THREADS=6 PNR_THREADS_route=14 JOBS=8``: synthesis, every
physical stage, the final views and GDS, the project's own checks and the full ``signoff`` run,
in one command. It ran 5 h 20 min and ended with exit status 2, as the target fails when any
check fails: ``signoff: FAIL in: fourstate-final signoff``.

Changes against run 012
-----------------------

Each is taken from run 012's sign-off figures (:doc:`012-channel-rows`):

* The tree stage leaves ``scan_en``'s own paths to SE out of its hold repair (commit b095c19).
  In run 012 a hold buffer there drove 89 SE pins at 0.67 ns of slew at SS.
* The global-route stage repairs slew and capacitance with 20% margins (inverters that met the
  limit there on 75 to 90 um of wire reached 0.54 ns at SS on the routed wires), and again after
  hold repair while ``scan_en`` is still free, so the hold buffers' nets and ``scan_en``'s own
  nets are repaired too.
* Hold repair at global route sees the 22 SRAM clock pins with 25 ps more clock uncertainty than
  the constraints give (33 ps against 8), set in that stage only and reset before its reports.
  In run 012 the stack SRAMs' data inputs met hold there by +9.6 ps and missed it by up to
  15.7 ps at FF on the routed wires; the late-clocked stack SRAMs' long clock and data wires were
  both estimated wrong.

Trial on run 012's tree database
--------------------------------

The new ``grt.tcl`` ran first on run 012's ``10_cts.odb`` (six threads, 50 min), before this
run's own tree existed::

    Global route before repair: setup WNS -633.6 ps, TNS -28844.7 ps; hold WNS -49.9 ps, TNS -1589.0 ps
    [INFO RSZ-0034] Found 343 slew violations.
    [INFO RSZ-0038] Inserted 596 buffers in 311 nets.
    After design repair: setup WNS -172.0 ps, TNS -5600.8 ps; hold WNS -36.2 ps, TNS -1618.2 ps
    [INFO RSZ-0046] Found 993 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 795 hold buffers.
    [INFO RSZ-0034] Found 87 slew violations.
    [INFO RSZ-0038] Inserted 163 buffers in 83 nets.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    Global route after repair: setup WNS -56.7 ps, TNS -258.0 ps; hold WNS 10.0 ps, TNS 0.0 ps

Run 012's own stage had given -71.7 ps, TNS -0.36 ns and 258 hold buffers on the same database.
Read on the placement estimate of that database, the SRAM uncertainty puts 520 more SRAM inputs
of 4,318 under the hold margin, which is about the 537 more hold buffers seen.

Figures
-------

Placement is that of run 012 (same netlist, files and thread count): placed setup WNS +2.19 ps
and the same scan chains (``chains.txt`` identical).

Tree (``logs/cts.log``)::

    Tap delay: 56.3 ps + 0.371 ps/um
    Before repair: setup WNS -130.4 ps, hold WNS -70.2 ps
    [INFO RSZ-0032] Inserted 3480 hold buffers.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    After repair: setup WNS -6.8 ps, TNS -6.8 ps; hold WNS 8.9 ps, TNS 0.0 ps

Global route (``logs/grt.log``, 47 min)::

    Global route: usage 26.34%, overflow 0 (worst H 0, worst V 0)
    Global route before repair: setup WNS -419.0 ps, TNS -16944.5 ps; hold WNS -28.8 ps, TNS -716.1 ps
    [INFO RSZ-0034] Found 381 slew violations.
    [INFO RSZ-0038] Inserted 665 buffers in 353 nets.
    After design repair: setup WNS -234.1 ps, TNS -7638.7 ps; hold WNS -26.1 ps, TNS -527.5 ps
    [INFO RSZ-0051] Resized 492 instances: 131 up, 0 up match, 0 down, 361 VT
    [INFO RSZ-0046] Found 871 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 672 hold buffers.
    [INFO RSZ-0034] Found 67 slew violations.
    [INFO RSZ-0038] Inserted 103 buffers in 62 nets.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    Global route: usage 26.58%, overflow 0 (worst H 0, worst V 0)
    Global route after repair: setup WNS -56.7 ps, TNS -250.0 ps; hold WNS 10.0 ps, TNS 0.0 ps

=========================================  ===============  ===============
Global route, after repair                 Run 012          Run 013
=========================================  ===============  ===============
Setup WNS (ps)                             -71.7            -56.7
Setup TNS (ns)                             -0.36            -0.25
Hold WNS (ps)                              +9.6             +10.0
Hold buffers in the stage                  258              677
Usage                                      26.54%           26.58%
Instances                                  80,531           81,450
=========================================  ===============  ===============

The seven endpoints still failing (-14.0 to -56.7 ps; they sum to the TNS) are again the output
buffer's clock-gate enables in ``u_exit``, fed from ``out_ready`` (:doc:`012-channel-rows` gives the path); the worst is
``u_exit.g_column[3].u_second_gate.u_cell/ENA``. In run 012 the same enables passed on the
extracted wires.
Detailed route and final views
------------------------------

Detailed route at 14 threads, 2 h 33 min, peak memory 36.6 GB (``logs/route.log``); markers
after each iteration::

    35182, 8098, 6564, 365, 43, 7, 7, 2 (thirteen times), 5, 0
    Detailed route: 0 DRC markers
    Antenna check: 0 nets in violation

Wire length 1,411,086 um, 1,046,776 vias. ``final.tcl`` (``logs/final.log``), one SPEF a corner::

    Extracted timing: setup WNS -1.6 ps, TNS -1.6 ps; hold WNS -0.7 ps, TNS -1.4 ps

The GDS streamed without warnings. Layout picture: ``doc/images/routed.png`` (this run).

Full sign-off run
-----------------

``signoff run signoff/lamoni_encap.toml -j 8 --record`` inside ``make signoff`` (signoff 1.6d,
files of commit ab29314, with run 012's ``signoff/pending``)::

    SIGNOFF FAIL lamoni_encap (not signed off): 24 passed; failed: slack, electrical; open: clocks

=========================================  ===============  ===============
Sign-off, extracted wires                  Run 012          Run 013
=========================================  ===============  ===============
Setup, func SS (ps)                        -1.4             +9.7
Hold, func FF (ps)                         -15.7 (10)       -0.7 (3)
Slew over 0.32 ns at SS / TT / FF (pins)   371 / 95 / 14    10 / 0 / 0
Worst slew at SS (ns)                      0.693            0.344
Clock pins over 60 ps at TT                9 (91.3 ps)      8 (82.5 ps)
Port register skew, SS (ps)                25.8             29.4
IR drop VDD / VSS                          0.80% / 1.89%    0.91% / 2.06%
Power at TT (mW)                           135.0            135.1
=========================================  ===============  ===============

Worst slack in the other views: setup +148.6 ps at TT and +218.9 ps at FF in func (both from
``out_ready`` to the clock-gate enable of ``u_exit.g_column[3]``), and over +263 ps in shift;
hold +11.1 ps at SS and +6.8 ps at TT in both modes. The three hold misses at FF are shift paths
into SI pins of ``u_ring_cdc.ack_data`` (-0.7 ps worst, 1.7 ps in all). The remaining slack and
electrical failures of this run are, beside those misses, pending rows of run 012 that no longer
fail (setup at SS, slew at TT and FF), which the tool asks to remove; ``signoff/pending`` now holds
this run's misses only.

Project checks in the same command: ``SCAN PASS: 24 chains`` on the final netlist; cell check
PASS on the synthesized, placed and final netlists (SLVT 12.37%, 10.18%, 9.85%; 73,456 leaf
instances in the final netlist); clock report on ``10_cts.odb`` (placement wires): port registers
43.3 ps from the mean at the slow corner and 22.6 ps at the fast, core utilization 51.6%; four-state
simulation FAIL with only ``scan_out`` unknown (listed miss ``fourstate-final``).

Why the repair stage's detailed route diverged
----------------------------------------------

The router was tried on ORFS's small ``gcd`` example for ASAP7 (its routed and global-route
databases, two threads): hold buffers added by ``repair_timing -hold``, legalized, the changed
nets' wires destroyed, an incremental global route, then ``detailed_route``. Loaded from the
routed database, and also in the session that had just routed it, the router ran track assignment
over every net again (1,513 and 1,516 vertical wires, against 1,464 in the first route) and its
first iteration reported 39 and 58 markers, against 63 in the first route; both runs took as long
as the first route (1 min 8 s against 1 min 14 s). So this OpenROAD routes every net again after
an ECO, whatever was kept, and on this design an ECO costs a full detailed route (2 h 42 min at
14 threads in run 012). The two million markers of run 012's repair stage are not reproduced at
that size, so their cause is still not known. The slack and slew repairs therefore stay in the
global-route stage, with margins taken from run 012's extracted figures.

The gcd trial above is corrected by a later one on the same example: with one net's wires
destroyed, track assignment again gave the first route's 1,464 and 917 wires, yet 435 of the 440
untouched nets kept identical wires. The router does keep existing wires; what it repeats is the
sweep of its first iterations over the whole die.

The repair stage on the routed wires
------------------------------------

Run 012's repair stage (``logs/eco.out`` of that trial) legalized 325 new or resized cells with
72,503 held, and the global router rerouted 594 of the 642 touched nets. The detailed router then
loaded every net and guide, as in a full route::

    ECO: 325 new or resized cells legalized, 72503 cells held
    ECO: 642 nets to route again
    Number of nets: 77118
    Number of guides: 896527
    Done with 401405 vertical wires ... and 297042 horizontal wires

Its first iteration reached 1,707,872 markers at 20% and 3,264,198 at 60% (45.7 GB), where the
full route's whole first iteration ended at 36,073, and it was stopped there. No DRT-1231 (pin
without access point) appears in its log. The same log holds 46 STA-1652 warnings such as
``pin clock_gate_delay_4:8 not found``: the tree stage gives a gate's delay buffer and its output
net the same name (``clock_gate_delay_1``, ``_4`` and ``_8``), so the SPEF reader takes the net's
only internal node for a pin of the instance and drops the driver-to-gate wire of those three
nets. The final stage renames such nets (``Renamed 3 nets that shared an instance's name``), so
sign-off and the later views read every net.

The stage was tried again on this run's ``12_final.odb`` with four threads (sign-off's SPEF per
corner, 16 slew buffers, 390 hold buffers at a 12 ps margin, 407 cells legalized with 73,433 held,
813 nets' wires destroyed, 766 nets rerouted globally without overflow). Pin access took 13 min
with no pin lacking an access point, and track assignment again covered every guide (405,695 and
300,301 wires). The first iteration reached 10% after 10 min at 20.3 GB and passed the 25 GB
limit set for the trial, so it was stopped after 34 min. A control run on the same database with
no edits and one net's wires destroyed behaved the same (10% after 10 min, 26.8 GB when stopped).
The cost is the router's on this database, not the edits': an ECO here needs the memory and
about the time of a full detailed route. ``eco.tcl`` therefore stays out of ``make final``, and
the repairs stay in the pre-route stages.

Sign-off again with the pending file
------------------------------------

``signoff run`` on this run's final views with the pending file as this run left it (signoff
1.6d, seven jobs, 1 h 29 min) gave SIGNOFF OPEN: 25 checks pass, and slack, clocks and electrical
are open. Each of the six pending timing rows matched a failure, and no row was left without
one, so none was removed. ``goals`` passes on the outline goal (die area 85,853 um2, between
85,000 and 86,700).
