Run 019: ECO 1 with its shift pass, and one ``make signoff``
============================================================

Run 019 continues in the build of run 018 (the rebuild of release 1.0's flow, ``build/pnr/``),
at commit 3c5103f for the ECO and ec65d14 for the sign-off. Neither commit changes an input of
the main flow's stages, and none of them ran again (``synth: inputs unchanged``, no ``inputs
changed`` line for a ``pnr`` stage). The ECO's first pass (``eco1_swap.tcl``, 18 flip-flop
threshold swaps) was not run again either: its stamp, which holds its inputs and settings, was
unchanged.

The shift pass
--------------

Run 018's sign-off read +2.5 ps of hold at FF in shift mode, from ``scan_en`` to the SE pin of
``u_recirc_ctrl.free_map[29]``: a path that the functional constraints do not time, since they
hold ``scan_en`` at 0. ``flow/scripts/eco1_shift.tcl`` is a second stage (``2_eco.odb``) after
the first pass. It reads the shift-mode constraints and the start database's SPEF at SS and FF,
with no extraction in the session, and:

* walks the ``scan_en`` tree from the port through buffers and delay cells only (434 cells);
  these carry a constant in func mode, so a swap among them changes no functional path;
* lists the SE pins whose hold from ``scan_en`` is below the target at FF or SS;
* moves each tree cell of the worst hold path to such a pin one threshold slower, keeping the
  swap only where the endpoint gains, the setup slack at the cell's output stays at +10 ps or more,
  and no pin newly breaks a slew or capacitance limit;
* fails if any listed SE pin is still below the target.

The target is ``ECO_SHIFT_HOLD_TARGET`` = 12 ps: the goal of 6 ps, plus the 4.1 ps by which the
flow's shift report read this path above sign-off in run 018, plus about 2 ps. The two place the
port budget on different registers: the SDCs' ``at_mean_arrival`` picks the register at the
clock's mean arrival on each one's own parasitics (the flow's
``u_shifter.g_column[3].shift2_q[107]`` at 236.0 ps at FF, sign-off's
``u_template.g_column[0].column_layer[159]`` at 232.0 ps).

A first try with a target of 14 ps stopped the stage as it should: the one cell on the path
reached 13.5 ps, and the stage ended with ``1 SE pin and corner pairs stay below 14.0 ps`` and
wrote no database. At 12 ps (``build/eco1/logs/eco1_shift.log``)::

    9502 SE pins
    scan_en tree: 434 buffers
    Before the shift pass: shift mode, scan_en to SE hold 5.7 ps at FF, 52.3 ps at SS, setup 2229.3 ps at SS; whole mode hold 5.7 ps at FF, setup 278.0 ps at SS; max slew violations 0
    SE pins below 12.0 ps from scan_en at FF or SS: 3
    ECO shift pass: 1 threshold swaps
    After the shift pass: shift mode, scan_en to SE hold 13.5 ps at FF, 74.4 ps at SS, setup 2194.2 ps at SS; whole mode hold 9.1 ps at FF, setup 278.0 ps at SS; max slew violations 0

The one swap is ``hold17162`` (``HB1xp67``, LVT to RVT), the delay cell that ``scan_en`` drives
first. Its ten loads are SE pins, among them ``free_map[29]``, ``[26]`` and ``[25]``, and the
buffers of the rest of the tree, so every ``scan_en`` path gains. No cell
was added and no wire changed. The stage took 3 min 35 s at 3.7 GB (``/usr/bin/time``), the
final views and extraction 5 min 21 s.

On the final extraction (``make eco-shift-report``, ``build/eco1/reports/shift_fast.rpt``), the
worst ``scan_en`` to SE hold at FF went from +6.6 ps (run 018) to +14.4 ps at ``free_map[29]``
(``free_map[26]`` +19.8 ps); the transition at that pin rose from 96 to 107 ps at FF, and the
longest ``scan_en`` path keeps 2.19 ns of setup slack at SS (3.46 ns at FF). The
functional figures of the final stage are unchanged: setup +5.5 ps at SS, hold +9.1 ps at FF.

One command
-----------

``make signoff PNR_THREADS=12 PNR_THREADS_route=14 ECO_THREADS=8 JOBS=12`` then ran in this build
from 06:26: the flow and the ECO were up to date, so it ran the hand-off views of the ECO, the
own checks on both final views and the two sign-off runs, six jobs each, from 07:12.

* ``make handoff`` from ``build/eco1/``: ``HANDOFF PASS`` at SS, TT and FF (views 255, 246 and
  230 s; block minus view at SS: setup 20.7 to 50.8 ps, hold 18.1 to 31.7 ps, clock-to-output
  27.7 to 40.8 ps, as in run 018).
* On ``build/pnr/``: ``SCAN PASS: 24 chains``, ``fourstate: PASS``, the clock report, the shift
  report (hold +3.2 ps at FF, as in run 018) and ``check-cells: PASS``.
* On ``build/eco1/``: ``SCAN PASS: 24 chains``, ``fourstate: PASS``, the clock report (clk skew
  137.5 ps at SS, 81.1 ps at FF), the shift report (``Shift mode at fast: ... hold WNS 9.1 ps``;
  ``scan_en`` to SE +14.4 ps) and ``check-cells: PASS``.

Sign-off
--------

``signoff run signoff/lamoni_encap.toml -j 6 --record`` and
``signoff run signoff/lamoni_encap_eco1.toml -j 6 --record`` ran side by side inside ``make
signoff`` (signoff 1.6d, 07:12 to 08:44; ``make signoff`` took 2 h 18 min in all). Worst slack in
ps, from each run's ``timing/MODE/CORNER/sta.tsv``:

==================  ======================  ======================  ======================
Mode and corner     Rebuild (lamoni_encap)  ECO 1, run 018          ECO 1, run 019
==================  ======================  ======================  ======================
func SS setup       +5.5                    +5.5                    +5.5
func FF hold        +3.2                    +9.1                    +9.1
func TT hold        +10.2                   +14.5                   +14.5
shift FF hold       +2.5                    +2.5                    +9.1
shift SS hold       +17.9                   +17.9                   +17.9
==================  ======================  ======================  ======================

In shift mode at FF, ``scan_en`` to the SE pin of ``u_recirc_ctrl.free_map[29]`` now reads
+10.3 ps in sign-off (run 018: +2.5 ps), 4.1 ps under the flow's +14.4 ps, as the target
allowed for. The worst hold of the design at FF is +9.1 ps in both modes, on the ring node's
scan paths (``req_data[194]`` to the SI pin of ``req_data[226]``, ``ring_clk``), which were above
the first pass's 9 ps target in the flow's figures. The largest transition of the design at SS
is now at the SE pin of ``free_map[29]``, behind the swapped cell: 0.3104 ns against the limit of
0.32 ns (the rebuild: 0.3091 ns at another pin). The pass checks that no pin newly breaks the
limit, not how near it comes.

Both runs ended in a pass. The rebuild's::

    SIGNOFF PASS lamoni_encap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the ECO's::

    PASS  frozen       7 of 7 items passed, 771 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... cell_area_um2=10571 ... power_mw=135.08 period_ns=1 setup_slack_ns=0.005462 hold_slack_ns=0.009054 ...
    SIGNOFF PASS lamoni_encap_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` compares the ECO's database with ``build/pnr/final.odb``: ports, pins, pin order,
outline, clock tree, logic function and placement are unchanged. ``signoff/pending`` was empty
for the run. ``--record`` wrote the figures of both to ``runs/signoff.csv`` (commit 22c2470);
only ``lamoni_encap_eco1``'s hold figure changed from run 018.

Release 1.1
-----------

``signoff run signoff/lamoni_encap_eco1.toml --release -j 14 --out build/signoff/release_1_1``
ran from 08:44 to 10:23 on commit 22c2470 (the sign-off files as in run 019, ``runs/signoff.csv``
with its figures)::

    PASS  frozen       7 of 7 items passed, 542 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=10571 ... power_mw=135.08 period_ns=1 setup_slack_ns=0.005462 hold_slack_ns=0.009054 ...
    SIGNOFF PASS lamoni_encap_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Commit 22c2470 is release 1.1. Its hand-off views are those that ``make signoff`` built from
``build/eco1/`` in this run (``HANDOFF PASS`` at SS, TT and FF).

What stays open
---------------

* Run 019 is one ``make signoff`` in an existing build whose flow and ECO stages were up to date;
  it is not a rebuild from a fresh clone. A fresh clone runs ``make final`` first, about 3 to 5
  hours at these thread counts here (runs 017 and 018), and its routed database would differ in
  detail from this one (run 018), so its ECO would choose its own swaps.
* The margin that the shift pass adds for the flow's port budget (4.1 ps) was measured on one
  path in one run; a database whose ``at_mean_arrival`` registers lie further apart would need
  more.
