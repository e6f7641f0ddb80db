Run 018: ECO 1, hold margin on the routed database
==================================================

A fresh clone of commit 9ff462b (release 1.0's flow; later commits to 1ecdd56 change documents
only) rebuilt the routed database with ``make final PNR_THREADS=12 PNR_THREADS_route=14``, and
ECO 1 ran on its ``build/pnr/final.odb``. Three attempts were made on that database: delay cells
with an incremental route, stopped in the router; threshold swaps on the hold paths, which became
the stage; and, before them, the same scripts on the kit flow's routed ``gcd`` example. The clone
was moved to commits ca3c150, c47704c and c0405e3 for the ECO; none of them changes an input of
the main flow's stages, and none of those stages ran again (no ``inputs changed`` line in the ECO
runs).

The rebuild is not run 017
--------------------------

The rebuild took the same synthesized netlist (54,879 cells) and a tree with the same figures
(``Split 7 clock leaves``, 2,482 hold buffers), but global route parted from run 017 at its first
timing report, so the final database differs from release 1.0's:

=================================================  ======================  ======================
Figure                                             Run 017                 Run 018
=================================================  ======================  ======================
Global route before repair, setup WNS at SS        -378.0 ps               -260.3 ps
Slew and cap buffers, first repair                 1,131 in 561 nets       1,236 in 612 nets
Slew pins over the limit on the final routes       0                       11
Detailed route markers by iteration                36,913 ... 0 (8)        36,448 ... 0 (10)
Time in the detailed router, peak memory           65.6 min, 36.3 GB       143.1 min, 36.6 GB
``vt_eco``: setup and hold after (flow)            +7.1 ps, +0.4 ps        +5.5 ps, +3.2 ps
=================================================  ======================  ======================

The stages do not repeat byte for byte here. While the route ran, a ``make clock-report`` given
``PNR_THREADS=2`` by mistake re-ran floorplan to tree at two threads (the thread count is part of
each stamp). Those stages were then run again at twelve threads. The tree database of that repeat
has the same cells, masters and connections as the first, but three clock buffers
(``wire3530``, ``wire3618``, ``wire4189``) have another orientation at the same place. The first
tree database, which global route had read, was put back, so the routed database derives from
it; ``chains.txt`` and ``8_place.v`` come from the repeat, whose connections are the same. Small
differences such as these are the likely reason why global route parted from run 017. Runs
therefore repeat on this machine only to within such differences, and a rebuild of release 1.0
is not release 1.0's database.

Attempt 1: delay cells and an incremental route
-----------------------------------------------

``flow/scripts/eco1_hold.tcl`` (``ECO_METHOD=insert``) read ``final.odb`` with the final stage's
SPEF at SS and FF, and no ``extract_parasitics`` in the session. It put one HB cell in front of
each data pin below +9 ps of hold at FF or SS, in the nearest run of fillers, removed only those
fillers, legalized with every start cell locked, and destroyed the wires of the two nets at each
new cell::

    Before the ECO: setup WNS 5.5 ps at SS, hold WNS 3.2 ps at FF, 17.9 ps at SS
    Endpoints below 9.0 ps at FF or SS: 19
    ECO: 19 delay cells inserted, 39 fillers removed
    After the insertions, new nets without parasitics: setup WNS 5.5 ps at SS, hold WNS 9.1 ps at FF, 17.9 ps at SS
    ECO: 38 nets to route again
    [INFO GRT-0009] rerouting 37 nets.
    ECO global route: usage 0.01%, overflow 0

The detailed router at eight threads then took the whole die again::

    [INFO DRT-0267] cpu time = 00:54:54, elapsed time = 00:06:58, memory = 6670.78 (MB), peak = 6699.62 (MB)
    [INFO DRT-0184] Done with 407605 vertical wires in 13 frboxes and 302390 horizontal wires in 9 frboxes.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:03:52, memory = 23285.62 (MB).
        Completing 60% with 159 violations.
        elapsed time = 00:23:42, memory = 38008.96 (MB).

It was stopped 39 min into the stage, at 39.9 GB. The router keeps every net that still has its
wires (they are fixed shapes in its first three iterations, ``RipUpMode::INCR``), but each of those
iterations visits every region of the die with its full rule check, so each costs about what a
full iteration of the first route cost, in the same memory. Three such sweeps would take about
two hours at eight threads, with no room in memory for anything else, which does not fit the
session beside the two sign-off runs. The method stays in the flow as ``ECO_METHOD=insert``.

The cause of the failures in runs 013 and 015
---------------------------------------------

Both earlier trials (``eco.tcl``, now removed) extracted the routed wires in the session that
then routed. ``extract_parasitics`` drops the detailed router's patches from the database in
memory (run 015 counted 157,175 patch rectangles in the routed DEF and none after extraction), so
the router found the missing patches all over the die: 1,707,872 markers at 20% of its first
iteration in run 013 (45.7 GB at 60%), and the out-of-memory stop at 43.6 GB in run 015. In
attempt 1, with the patches kept, the same point of the first iteration held 0 to 159 markers.
The memory is the router's own: about 38 GB for the sweep, as for a full route.

On the kit flow's ``gcd`` (asap7, 441 signal nets), the same script with a 40 ps target put in
21 cells, rerouted 42 nets and finished in 43 s with 0 markers. Against the start database, 414
of the 441 nets kept identical wires; of the 27 that changed, 21 were the nets at the new cells
and six were neighbours, three of them clock nets.

Attempt 2: threshold swaps on the hold paths
--------------------------------------------

``flow/scripts/eco1_swap.tcl`` (the stage's default) takes the same 19 endpoints, worst first,
and moves each cell of the worst hold path, the launching flip-flop included, one threshold
slower (SLVT to LVT, LVT to RVT), keeping a swap only where the setup slack at the cell's output
stays at +10 ps or more and the endpoint gains. RVT, LVT and SLVT twins share footprint and pins,
so no cell moves and no wire changes. Every kept swap is a launching ``SDFHx2`` from LVT to RVT;
the paths read start at a flip-flop and pass at most an inverter that is already RVT::

    Endpoints below 9.0 ps at FF or SS: 19
    ECO: 18 threshold swaps
    After the swaps: setup WNS 5.5 ps at SS, hold WNS 9.1 ps at FF, 17.9 ps at SS

The stage took 3 min at 2.99 GB (``/usr/bin/time``), the final views 2 min. One endpoint
(``control_write_data[106]/SI``) needed no swap of its own: a swap made for another endpoint
raised it from +6.8 to +15.2 ps.

Before and after, the flow's extraction at FF (hold) and SS (setup), ``reports/eco1_plan.rpt``
and ``reports/eco1_endpoints.rpt``; the first two endpoints were under +6 ps:

===============================================  =========  =========  ========  ========
Endpoint                                          Hold       Hold       Setup     Setup
                                                  before     after      before    after
===============================================  =========  =========  ========  ========
``u_pass_ctrl.template_pass[127]/D``              +3.2       +10.3      +786.5    +753.8
``u_pass_ctrl.template_pass[128]/D``              +5.0       +12.1      +781.8    +748.9
``u_pass_ctrl.template_pass[69]/D``               +6.1       +13.3      +787.6    +754.4
``u_pass_ctrl.template_pass[111]/D``              +6.6       +13.8      +773.8    +741.1
``u_ring_node.req_data[140]/SI``                  +7.0       +16.1      +9866.6   +9834.5
``u_pass_ctrl.stack_read_slot[2]/D``              +8.9       +15.4      +745.8    +715.4
Worst of the design                               +3.2       +9.1       +5.5      +5.5
===============================================  =========  =========  ========  ========

==========================  =====================  =====================
Change                      Attempt 1 (stopped)    Attempt 2
==========================  =====================  =====================
Cells added                 19 HB cells            0
Cells swapped               0                      18 flip-flops
Fillers removed             39                     0
Nets rerouted               38                     0
Stage time                  stopped at 39 min      3 min
Peak memory                 39.9 GB (stopped)      2.99 GB
Markers                     159 at 60% of iter. 0  none (no routing)
==========================  =====================  =====================

The project's checks
--------------------

On the rebuild (``build/pnr/``): scan shift ``SCAN PASS: 24 chains``, four-state reset of the
final netlist, clock report (clk skew 130.7 ps at SS and 91.2 ps at FF on the tree database, as in
run 017), shift report (hold +17.9 ps at SS and +3.2 ps at FF) and the cell check pass.

On the ECO's views (``build/eco1/``, ``make eco-scan-shift eco-fourstate eco-clock-report
eco-shift-report eco-check-cells``): ``SCAN PASS: 24 chains``, ``fourstate: PASS
build/eco1/final.v``, the clock report on the routed and extracted wires (clk skew 137.5 ps at SS,
81.1 ps at FF), the shift report (``Shift mode at fast: ... hold WNS 6.6 ps``, at the SE pin of
``u_recirc_ctrl.free_map[29]``) and ``check-cells: PASS`` (no removed cell; the swapped flops are
RVT). ``make handoff`` built the views from the ECO's database and read them back: ``HANDOFF
PASS`` at SS, TT and FF.

The first try at the rebuild's ``scan-shift`` and ``handoff`` stopped at once with ``mv: cannot
stat 'build/pnr/stamps/floorplan.hash.new'``: they had been started beside another ``make`` in
the same build, and the two raced on the stage stamps. Run one at a time, both passed, and no
stage ran again.

Sign-off
--------

``signoff run signoff/lamoni_encap.toml -j 6 --record`` and
``signoff run signoff/lamoni_encap_eco1.toml -j 6 --record`` ran side by side on this build
(signoff 1.6d), from 03:50. Worst slack from each check's reports, in ps:

==================  =====================  =====================
Mode and corner     Rebuild (lamoni_encap)  ECO 1 (lamoni_encap_eco1)
==================  =====================  =====================
func SS setup       +5.5                   +5.5
func FF hold        +3.2                   +9.1
shift FF hold       +2.5                   +2.5
func TT hold        +10.2                  +14.5
==================  =====================  =====================

Shift mode at FF reads +2.5 ps in both, on a path that the functional constraints do not time:
``scan_en`` (minimum input delay 0 from the clock's mean arrival) through its buffer tree to the
SE pin of ``u_recirc_ctrl.free_map[29]``. The flow's own shift report read +6.6 ps on the same
path, 4.1 ps above sign-off, where the functional paths agreed (+9.1 ps in both). The swaps read only
the functional constraints, so the ECO did not see it, and the goal of +6 ps is missed.
``signoff/pending`` lists it. The next attempt is a swap pass with the shift constraints on the
``scan_en`` tree's cells. They drive only SE pins and the clock gates' test enables, with about
3.5 ns of setup room in shift, and func mode holds ``scan_en`` at 0, so it times none of them.

The rebuild's run ended ``SIGNOFF PASS lamoni_encap: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` (setup +5.5 ps, hold +2.5 ps, power 135.08 mW, cell area
10,571 um2; ``--record`` wrote its figures to ``runs/signoff.csv``).

The ECO's run ended::

    FAIL  goals        5 of 6 items passed, 0 s
            fail hold_slack_ns: 0.002537 (at least 0.006)
    SIGNOFF FAIL lamoni_encap_eco1 (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

It ran before ``signoff/pending`` held the goal's row, which would have made the verdict OPEN.
Every other check passed, ``frozen`` among them (7 of 7 items: ports, pins, pin order, outline,
clock tree, logic, placement), with setup +5.5 ps, power 135.08 mW and cell area 10,571 um2 as
in the rebuild (``--record`` wrote its figures to ``runs/signoff.csv``).
