Run 020: the ring reset mend and the SRAM derates, laid out from a fresh clone
==============================================================================

Run 020 is one ``make signoff PNR_THREADS=12 PNR_THREADS_route=14 ECO_THREADS=8 JOBS=12`` in a
fresh clone of commit ca5b0c5, with an empty build folder. It changes two inputs of the design
that releases 1.0 and 1.1 were signed off with, and lays the block out again from synthesis.

Cause
-----

The testbench's ``ring_reset`` run ends with a header of each of three kinds (a write for another
node with eight data words, a one-word write for this node and a passing response) in the last
cycle of a two-cycle ring reset, followed at once by a chain read. On the frozen RTL (commit
7e092e4) the run failed three times::

    ERROR at cycle 10655: command after a header in the last ring reset cycle: answered 0, done 0

``lamoni_ring_node`` updated its frame state (``in_frame``, ``frame_mode``, ``words_left``) from
``ring_in`` also while ``ring_rst`` was high. A header sampled at the last reset edge opened a
frame in discard mode, so the words after the reset were taken as its data words and the word
after them was parsed as a header. Commit 96520af clears ``in_frame`` while ``ring_rst`` is high,
and ``make bench`` then passed (all twelve runs, 16 items). This failing run is the reason for the
change to the frozen RTL.

The SRAM views are characterized at 0.7 V and 25 C only. Both mode constraints scaled them by
1.10 late and 0.90 early, a figure with no basis. Commit ca5b0c5 takes the derates from the kit's
own sequential cells instead (the specification, SRAM derates; ``make sram-derate``): 1.75 on the
SRAMs' arcs and setup checks on late paths, 0.61 on their arcs on early paths, and the view's
50 ps for the hold check. At SS the SRAM clock to output is timed at 381.5 ps instead of 240 ps,
and the setup check at 87.5 ps instead of 50 ps.

The flow
--------

Nothing else changed in the flow's scripts or settings. Synthesis gives 54,629 cells (run 017:
54,879), and the floorplan, which sizes the core from them, comes out one row lower than in
runs 017 to 019: core 365.418 x 227.610 um, die 369.738 x 231.930 um (85,753 um2).

========================================  ==========================  ==========================
Stage (``build/pnr/logs``)                Setup WNS at SS (ps)        Notes
========================================  ==========================  ==========================
Placement, after repair                   +0.2 (ideal clocks)         -249.7 before repair
Clock tree, after repair                  -1.8                        hold +7.7 ps
Global route, before repair               -317.9                      overflow 0
Global route, after repair                -30.6 (1 endpoint)          hold +10.0 ps
Detailed route                            -56.9                       0 markers, 0 antenna nets
Threshold swaps on the routed database    -23.6 (1 endpoint)          10 swaps
ECO 1                                     -23.6                       hold +9.1 ps at FF
========================================  ==========================  ==========================

Global route took 42 min and detailed route 70 min, the whole flow about 2 h 15 min. The one
endpoint that stays short is ``u_ring_cdc.ack_data[0]``, the ring read-back register for
template and chain words. Its path in the flow's final timing (``build/eco1/final.spef``, SS)::

    418.7  ^ u_template.g_pair[1].u_high.u_macro/clk (fakeram7_256x256)
    381.5  800.2 ^ u_template.g_pair[1].u_high.u_macro/rd_out[0] (fakeram7_256x256)
     ...   ten gates and four wire buffers of the read-back select, across the die to the west
          1371.9 ^ u_ring_cdc.ack_data[0]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_L)
           -23.6   slack (VIOLATED)

The SRAM's clock to output alone is 381.5 ps of the path, 141.7 ps more than under the 10%
derate. The cells on the path are SLVT already, so the threshold swaps could not take the rest.

ECO 1 made 6 threshold swaps (hold at FF from +7.4 to +9.1 ps in func mode). Its shift pass
found every SE pin above its 12 ps target (``scan_en`` to SE: 37.5 ps at FF) and made no swap.

Own checks
----------

* ``make handoff`` from ``build/eco1/``: ``HANDOFF PASS`` at SS, TT and FF (block minus view at
  SS: setup 19.6 to 52.6 ps, hold 17.4 to 31.9 ps, clock-to-output 25.2 to 39.7 ps).
* On both final views: ``SCAN PASS: 24 chains`` (23 of 396 or 397 core flip-flops, one of 353
  ring flip-flops), ``fourstate: PASS`` and ``check-cells: PASS`` (SLVT 11.70% synthesized, 9.85%
  placed, 9.79% final).
* The clock report of the ECO's database: clk at SS 215.3 to 360.1 ps, mean 312.3 ps, skew
  144.8 ps (ungated spread 38.4 ps, group means beyond it 65.1 ps, spread inside groups 41.3 ps);
  at FF skew 85.2 ps. The skew at SS is over the specification's budget of 135 ps, as run 019's
  was (137.5 ps); the budget was set from run 013's tree with placement wires.
* The shift report: hold at FF +9.1 ps in shift mode, setup +626.6 ps.

Sign-off
--------

``signoff run signoff/lamoni_encap.toml -j 6 --record`` and
``signoff run signoff/lamoni_encap_eco1.toml -j 6 --record`` ran side by side inside ``make
signoff`` (signoff 1.6d, 02:10 to 03:01). ``make signoff`` took 3 h 36 min in all and failed on
the two sign-off runs only. Worst slack in ps, from each run's ``report.json``:

==================  ======================  ======================
Mode and corner     ``lamoni_encap``        ``lamoni_encap_eco1``
==================  ======================  ======================
func SS setup       -23.6                   -23.6
func TT setup       +118.0                  +118.0
func FF setup       +180.7                  +180.7
func SS hold        +21.1                   +21.1
func FF hold        +7.4                    +9.1
shift SS setup      +393.4                  +393.4
shift FF hold       +7.4                    +9.1
==================  ======================  ======================

Both runs fail the same item and nothing else::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.023576 ns (at least 0), u_template.g_pair[1].u_high.u_macro/rd_out[0] to u_ring_cdc.ack_data[0]$_DFFE_PP_/D; 1 of 22995 endpoints miss, by 0.02358 ns in all
    SIGNOFF FAIL lamoni_encap (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL lamoni_encap_eco1 (not signed off): 27 passed; failed: slack, goals; not applicable: antenna, rebuilt, levels, faults, record

The ECO's ``goals`` fails on ``setup_slack_ns`` for the same path, and its hold goal passes
(+9.1 ps against +6 ps). Sign-off's figure equals the flow's. Every other check passes, among
them ``frozen`` (7 of 7), ``drc``, ``lvs``, ``routing``, ``electrical`` (worst slew 0.306 ns at
SS, limit 0.32), ``clocks`` (clock pin slew 52.6 ps at TT; port registers within 39.5 ps of the
mean at SS), ``ir`` (0.67% VDD, 2.41% VSS), ``power`` (135.3 mW at TT), ``mutants`` (96.7% and
80.0%) and ``coverage`` (99.7% of lines, 99.3% of branches). The placed block holds 72,273 cells
at 51.7% utilization. ``--record`` wrote the figures to ``runs/signoff.csv``, and the three
missed items stand in ``signoff/pending``.

Every setup figure of an SRAM path, the failing one included, is an estimate: it rests on the
typical-only SRAM views and the derates of the specification.

What stays open
---------------

* The block is not signed off at 1.0 GHz under the SRAM derates: one ring read-back endpoint
  misses setup at SS by 23.6 ps. This is the first layout at these derates. Closing it needs a
  change to the path, such as a register stage in the read-back select or a later clock at
  ``u_ring_cdc``, which is a change of RTL or of the clock tree and was not made in this run.
* The clock report's skew at SS (144.8 ps) is over the specification's budget of 135 ps, which
  was set from run 013's tree with placement wires. No sign-off check bounds it, and sign-off's port-register and
  clock-pin checks pass.
* The SRAM derates are an envelope of the kit's flip-flops, not a characterization of the SRAMs.
  The hold check of the SRAMs keeps its typical 50 ps at every corner.
