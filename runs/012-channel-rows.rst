Run 012: rows in the middle row's pin-side channels
===================================================

RTL of commit 7e092e4, flow of commit c593104. Every stage from the floorplan to global route
ran in one ``make grt`` at six threads (``PNR_THREADS=6``), the detailed route at 14
(``PNR_THREADS_route=14``).

Cause and fix
-------------

The plan puts the logic that talks only to a middle-row SRAM (its muxes and hold buffers) in the
pin-side channel that its pins face. Those channels are 15 um wide; less the two 2 um halos they
leave 11 um of row, and ``taps.tcl`` dropped every row under ``row_min_width`` (14 um). Read on
run 010's database, no row crossed the chain channel (x 160.84 to 175.84 um) between y 52.92 and
142.56 um, the height of the whole middle row. So:

* the lower chain SRAMs' clock pins lie at their top edge (y 97.12 um), and their pin drivers were
  legalized 44 um away, at the nearest row below the middle row (84 to 86 ps of clock slew at TT,
  run 010);
* every hold buffer and driver of a middle-row SRAM pin stood at a channel mouth, where run 010's
  first global route pass overflowed (run 011).

``row_min_width`` is now 10 um, so those rows are kept. Each row ends in a tap cell at both ends,
so no cell on an 11 um row is more than 5.5 um from a tap; the 6 um gaps between back-to-back
macros (2 um of row) stay without rows. The taps grew from 4,982 to 7,994.

Figures
-------

Same netlist as run 010, before and after the change:

=========================================  ===============  ===============
Stage                                      Run 010          Run 012
=========================================  ===============  ===============
Placed setup WNS, ideal clocks (ps)        -28.9            +2.2
Placement's global route: overflow         145 (H 12, V 8)  119 (H 5, V 2)
Placement's global route: usage           29.13%           24.69%
Tree, after repair: setup WNS (ps)         -61.4            -6.8
Tree, after repair: setup TNS (ns)         -1.24            -0.007
Clock pins over 60 ps at TT (placement)    7                2
Global route usage after repair            30.91%           26.54%
Hold buffers at global route               702              258
Global route, after repair: WNS (ps)       -46.5            -71.7
Global route, after repair: TNS (ns)       -0.68            -0.36
Global route, after repair: hold (ps)      +10.0            +9.6
Instances at global route                  79,334           80,531
=========================================  ===============  ===============

Tree (``logs/cts.log``)::

    Gate balance round 4: ungated mean 442.8 ps, worst group 55.9 ps off, 1 buffers added, 2 bypassed
    Before repair: setup WNS -130.4 ps, hold WNS -70.2 ps
    After repair: setup WNS -6.8 ps, TNS -6.8 ps; hold WNS 8.9 ps, TNS 0.0 ps

Clock report (``scripts/clock_report.tcl`` on ``10_cts.odb``, placement wires):

.. code-block:: text

   slow corner
   clock      sinks   count    min ps   mean ps    max ps   skew ps
   clk        flops    9113     402.3     455.4     532.9     130.6
   clk        ports    1412     428.6     474.5     498.7      70.2
   clk        srams      22     351.9     435.3     558.9     207.0
   ring_clk   flops     353     252.1     262.2     271.1      19.0
   clk: 1412 flops on port paths, worst 43.3 ps from the mean of all its flops
   ring_clk: 353 flops on port paths, worst 10.0 ps from the mean of all its flops

   fast corner
   clk        flops    9113     236.2     273.7     328.5      92.4
   clk: 1412 flops on port paths, worst 22.6 ps from the mean of all its flops

   Core utilization: 51.6% (cells 10608 um2, macros 32351 um2, core 83271 um2)

Run 010 read 52.1 ps for the port registers and 129.7 ps of ring_clk skew at the slow corner.
The two clock pins still over 60 ps at TT (79.7 and 82.7 ps) are two flops of
``u_shifter.g_column[3].fine_select`` behind a BUFx4f that ``repair_clock_nets`` put on a long
leaf wire.

Global route (``logs/grt.log``)::

    Global route: usage 26.20%, overflow 0 (worst H 0, worst V 0)
    Global route before repair: setup WNS -633.6 ps, TNS -28844.7 ps; hold WNS -49.9 ps, TNS -1589.0 ps
    After design repair: setup WNS -177.8 ps, TNS -5338.2 ps; hold WNS -36.2 ps, TNS -1368.3 ps
    [INFO RSZ-0051] Resized 413 instances: 118 up, 0 up match, 0 down, 295 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 258 hold buffers.
    Global route after repair: setup WNS -71.7 ps, TNS -363.9 ps; hold WNS 9.6 ps, TNS 0.0 ps

Only seven endpoints fail, all clock gate enables in ``u_exit`` (-29.3 to -71.8 ps); the next
endpoint has +35.3 ps. Read on placement wires, the worst runs from the input ``out_ready``:

.. code-block:: text

   400.00  966.69 v input external delay
    23.67  996.05 v input406/Y (BUFx12f_ASAP7_75t_SL)
   109.93 1105.97 v wire11634/Y (BUFx12f_ASAP7_75t_SL)
    72.25 1178.22 v _91619_/Y (OR3x2_ASAP7_75t_SL)
    17.59 1195.81 ^ _91620_/Y (INVx4_ASAP7_75t_SL)
    27.16 1222.97 ^ wire1686/Y (BUFx12f_ASAP7_75t_SL)
    16.85 1239.82 ^ u_exit.g_column[3].u_second_gate.u_cell/ENA (ICGx2_ASAP7_75t_R)
          1246.17 ^ u_exit.g_column[3].u_second_gate.u_cell/CLK (clock edge)
   -71.07 1145.10   library setup time
          -94.72   slack (VIOLATED)

``out_ready`` arrives 400 ps after the register clock that its port budget counts from (566.7 ps
here), and the output buffer's clock gates take their clock at 246.2 ps, above their own subtrees,
so the enable has 320 ps less than a register input would. Layout can
shorten the 110 ps wire from the pin; the rest needs the gates' clock later or the enable
registered, which is an RTL change with this report as its reason.

Detailed route
--------------

``make route`` at 14 threads ended clean after 2 h 42 min (``logs/route.log``; peak memory
36.1 GB)::

    [INFO DRT-0199]   Number of violations = 36073.     (first iteration, 42 min)
    [INFO DRT-0199]   Number of violations = 7819.      (second, 54 min)
    [INFO DRT-0199]   Number of violations = 6365.      (third, 34 min)
    [INFO DRT-0199]   Number of violations = 326.       (fourth, 19 min)
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    Detailed route: 0 DRC markers
    Antenna check: 0 nets in violation

Wire length 1,408,895 um (run 010's first iteration: 1,648,698 um), 1,037,517 vias. The first
iteration left as many markers as run 010's (36,073 against 35,650), so the channel rows did not
make the route easier to start; it ended because the later iterations converged. The report
after the second iteration (``reports/route_drc.rpt-1.rpt``) puts the markers in the lower north
band, y 140 to 180 um and x 60 to 240 um, where the cells stand densest: 55% to 65% of the row
area in 20 um tiles, against about 30% for the band as planned. The most frequent kinds there
were end-of-line keep-out on M2 (1,944), spacing on M3 (810) and M1 (791) and shorts on M2 (655).

Final views
-----------

``final.tcl`` on the routed database, run by hand with the committed script at six threads
(``logs/final.log``), with OpenROAD's extraction read for SS and FF one SPEF a corner::

    Extracted timing: setup WNS -1.4 ps, TNS -1.4 ps; hold WNS -15.7 ps, TNS -38.4 ps

Setup on the extracted wires is 70 ps better than the global-route estimate. The GDS was streamed
with the kit's layer map, without warnings. The final views were made by hand, not by ``make
final``, because a ``make clock-report`` at one thread in this build folder rewrote the stages
up to global placement and their stamps while the route ran (the stamps count the threads), so
``make`` would have rebuilt every stage. The route and the stages after it read only databases of
the six-thread run.


Repair stage on the extracted wires
-----------------------------------

``eco.tcl`` (commit 8511808) ran on this routed database for the first time, at eight threads,
beside the sign-off run (``build/pnr_eco/logs/eco.out``)::

    Routed, before ECO: setup WNS -1.4 ps, TNS -1.4 ps; hold WNS -15.7 ps, TNS -38.4 ps
    [INFO RSZ-0034] Found 108 slew violations.
    [INFO RSZ-0038] Inserted 79 buffers in 108 nets.
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0046] Found 232 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 234 hold buffers.
    ECO: 325 new or resized cells legalized, 72503 cells held
    ECO: 642 nets to route again
    ECO incremental global route: usage 0.30%, overflow 0

Legalization with every unchanged cell held succeeded here. The kernel then stopped the stage in
its detailed route, at 10% of the first iteration, for want of memory (36.1 GB resident beside
the sign-off run's own jobs). The stage needs the machine to itself, and was not run again
before the sign-off run ended.

Full sign-off run
-----------------

``signoff run signoff/lamoni_encap.toml -D pnr=<run 012 folder> -j 6 --record`` (signoff 1.6d,
files of commit bda97bd; 1 h 23 min), in both modes at SS, TT and FF on the approved view with
OpenROAD's extraction::

    SIGNOFF FAIL lamoni_encap (not signed off): 25 passed; failed: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, design, size, structure, bench, coverage, equiv, gatesim, crossings, placement,
mutants, rtl, power, lvs, grid, parasitics, corners, drc, ir, macros, exceptions, constrained,
sdc, routing, goals. The figures went to ``runs/signoff.csv``. Every failing item stands in
``signoff/pending``.

Worst slack, ns (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

========  ======  ==========  =========
Mode      Corner  Setup       Hold
========  ======  ==========  =========
func      SS      -0.001391   +0.011277
func      TT      +0.159079   +0.007022
func      FF      +0.227627   -0.015682
shift     SS      +0.284765   +0.011277
shift     TT      +0.460009   +0.007022
shift     FF      +0.553718   -0.015682
========  ======  ==========  =========

::

    fail setup/func/SS: -0.001391 ns (at least 0), u_exit.hold$_SDFF_PP0_/QN to u_ring_cdc.ack_data[13]$_DFFE_PP_/D; 1 of 22995 endpoints miss
    fail hold/func/FF: -0.015682 ns (at least 0), u_shifter.g_column[3].shift2_q[25]$_DFF_P_/QN to u_recirc_buf.g_bank[1].u_stack3.u_macro/wd_in[25]; 10 of 22993 endpoints miss, by 0.03904 ns in all
    fail slew/func/TT: 91.327 ps (at most 60), u_pass_ctrl.template_pass[59]$_DFF_P_/CLK; 9 of 9466 pins over
    fail slew/func/SS: 371 pins over; worst _71964_/B 0.6928 ns (at most 0.32), u_recirc_ctrl.free_map[62]$_SDFF_PP1_/SE 0.6691 ns (at most 0.32)
    pass port_skew/func/SS/clk 0.025759 ns (at most 0.05), u_exit.g_column[3].head_column[70]$_DFF_P_/CLK at 0.3819, mean 0.4077
    pass drop/VDD 0.80429 % (at most 3), 5.63 mV
    pass drop/VSS 1.8883 % (at most 3), 13.2 mV
    pass total 135 mW on the run test=workload,seed=1, mode func, corner TT

The seven clock-gate enables of the global-route estimate (-71.7 ps) pass on the extracted
wires. The one setup miss runs inside ``clk`` from the pipeline hold register ``u_exit.hold``
through its fan-out buffers and a NOR2x1 (218 ps, 12.5 fF) to the ring read data register
``u_ring_cdc.ack_data[13]``. Of the 371 slew misses at SS,
89 are SE pins behind a hold buffer (``hold15654``) on ``scan_en``: the tree stage frees
``scan_en`` for hold repair without leaving out its own paths to SE (the global-route stage does
leave them out), and the slew repairs after it run with ``scan_en`` held constant, so they never
see that net. Most of the other misses are under 0.06 ns over the limit on extracted wires, which
the repair stage on extracted wires found as 108 nets. Power is 135 mW at TT, 117 mW of it the
SRAMs at the 2.5 mW each that the specification counts plus their Liberty power; IR drop is read
with the supplies ideal at the block's M9 pins. The drc check ran its deck on 178 of 888 windows
and counts 0 markers in the rules that it judges; lvs traces the metal to the cells' pins, as the
kit has no LVS deck. Figures that touch the SRAMs rest on their typical-only timing views and are
estimates.

Project checks on the final netlist (``final.v`` of run 012):

* ``scripts/scan_shift.sh``: ``SCAN PASS: 24 chains``.
* ``scripts/fourstate.sh``: ``FOURSTATE FAIL: 300 cycles with an unknown control output``, with
  only ``scan_out`` unknown (listed miss, ``signoff/pending``).
* ``scripts/celllist/check_netlist.py`` on the synthesized, placed and final netlists: PASS, SLVT
  12.37%, 10.18% and 9.88%; 72,537 leaf instances in the final netlist.
* ``scripts/clock_report.tcl`` on the final database with its extraction: register skew 135.0 ps
  at SS and 80.3 ps at FF; port registers within 48.1 ps and 29.3 ps of the mean; core
  utilization 51.7%.

Second run of the repair stage
------------------------------

Run again alone at 14 threads after the sign-off run, the stage repeated the same repairs and the
same 642 nets to route again. Its detailed route then reported::

    Completing 10% with 0 violations.
    Completing 20% with 1707872 violations.
    Completing 30% with 2009306 violations.

and the machine's memory was full (44 of 47 GB), so the stage was stopped after 30 minutes of
routing. A first iteration with two million markers, where a route of all nets gave 36,073, says
that the router does not see the existing wires as routed in this stage on this database; the
cause is not yet read. The stage also reads its own SPEF with ``pin clock_gate_delay_4:8 not
found`` warnings, as the net and instance of that name clash until ``final.tcl`` renames the net,
so one net is timed there without parasitics. ``eco.tcl`` stays out of ``make final``.
