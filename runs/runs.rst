Runs
====

The RTL is frozen at commit c1ba496. From then on an RTL change needs a reason from a report, a
review or a failing test, and the record of the run that gave the reason names it.

Each row is one run of the flow. Slack figures are at SS in func mode unless the record says
otherwise. A dash means the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - 2c396ca
     - Synthesis, LAYER_BYTES 64
     - +98
     - 0
     - \-
     - \-
     - \-
     - 7,872
     - :doc:`001-trial-synthesis`
   * - 001
     - 2c396ca
     - Synthesis, LAYER_BYTES 40
     - +143.5
     - 0
     - \-
     - \-
     - \-
     - 7,330
     - :doc:`001-trial-synthesis`
   * - 002
     - de882df
     - Placement and setup repair
     - -258.6
     - -171.7
     - \-
     - \-
     - \-
     - \-
     - :doc:`002-first-placement`
   * - 004
     - c1ba496, flow 47619cb
     - Placement (timing-driven)
     - -812.7
     - -1,287.8
     - \-
     - 2,381,080 (estimate)
     - \-
     - \-
     - :doc:`004-placement-spread`
   * - 005
     - c1ba496, flow 2ce13ed
     - Placement and setup repair
     - 0.0
     - 0
     - \-
     - 320 (estimate)
     - \-
     - 9,876
     - :doc:`005-placement`
   * - 006
     - c1ba496, flow 5cd1017
     - Clock tree, setup and hold repair
     - -122.6
     - -1.0
     - +5.2
     - \-
     - \-
     - \-
     - :doc:`006-clock-tree`
   * - 007
     - c1ba496, flow 5cd1017
     - Global route; detailed route stopped
     - -341.0 (global route)
     - -22.0
     - -14.6
     - 0
     - \-
     - \-
     - :doc:`007-first-route`
   * - 008
     - 7e092e4, flow 25c33d8
     - Placement, clock tree, setup and hold repair
     - -37.3
     - -0.63
     - +7.7
     - 252 (estimate)
     - \-
     - \-
     - :doc:`008-clock-tree-balanced`
   * - 009
     - 7e092e4, flow bd69e1a
     - Tree, global route with repair, detailed route, final, GDS
     - -87.7 (extracted)
     - -6.89
     - -11.6
     - 0
     - 0
     - \-
     - :doc:`009-first-full-route`
   * - 010
     - 7e092e4, flow 68ccf9b
     - Tree with clock wire repair, global route with repair; detailed route stopped (run 011)
     - -46.5 (global route)
     - -0.68
     - +10.0
     - 0
     - 13,729 (stopped)
     - \-
     - :doc:`010-clock-slew-and-eco`
   * - 011
     - 7e092e4, flow 33d6db0
     - Detailed route of run 010 stopped in iteration 2; global-route layer trial stopped
     - -204.9 (trial, after setup repair)
     - \-
     - \-
     - 0
     - 13,729 (stopped)
     - \-
     - :doc:`011-route-slowdown`
   * - 012
     - 7e092e4, flow c593104
     - Rows in the pin-side channels; tree, global route with repair, detailed route, final, GDS
     - -1.4 (extracted; global route -71.7)
     - -0.0014
     - -15.7 (extracted)
     - 0
     - 0
     - \-
     - :doc:`012-channel-rows`
   * - 013
     - 7e092e4, flow ab29314
     - ``make signoff`` from a clean checkout; global route with slew margins and SRAM hold margin
     - +9.7 (sign-off; global route -56.7)
     - 0 (global route -0.25)
     - -0.7 (sign-off, FF)
     - 0
     - 0
     - 10,549
     - :doc:`013-clean-rebuild`
   * - 014
     - 7e092e4, flow 5bfd352
     - Restart from stitching on run 013's placement; chains by clock group, gated scan_out, split clock leaves, scan_en timed in shift
     - -13.0 (sign-off; global route -50.3)
     - -0.014 (sign-off)
     - -2.3 (sign-off, FF)
     - 0
     - 1
     - 10,556
     - :doc:`014-clock-groups`
   * - 015
     - 7e092e4, flow 09a91a7 (vt_eco 9abfa9e, GDS 9b5e5fb)
     - Fresh clone; input hold margin, threshold-voltage ECO after routing, buffered scan_out gates
     - +5.1 (sign-off; global route -31.2)
     - 0 (sign-off)
     - +1.8 (sign-off, FF)
     - 0
     - 0 in the router; 48,252 in sign-off's check (patches lost in vt_eco)
     - 10,565
     - :doc:`015-vt-eco`
   * - 016
     - 7e092e4, flow 92f78af
     - Run 015 again from ``vt_eco``, which now keeps the router's patches
     - +5.1 (sign-off)
     - 0 (sign-off)
     - +1.8 (sign-off, FF)
     - 0
     - 0
     - 10,565
     - :doc:`016-patches-kept`
   * - 017
     - 7e092e4, flow c2f551d
     - Fresh clone, ``make signoff`` in one command (3 h 28 min); own scan_en net for the ring node, two more slew rounds at global route; every check passes (stale pending rows only); ``signoff run --release`` at commit 1ecdd56: SIGNOFF PASS (release 1.0)
     - +7.1 (sign-off; global route -30.7)
     - 0 (sign-off)
     - +0.4 (sign-off, FF)
     - 0
     - 0
     - 10,569
     - :doc:`017-release`
   * - 018
     - 7e092e4, flow 9ff462b, ECO c0405e3
     - Fresh clone, ``make final`` (rebuild of release 1.0's flow, parts from run 017 at global route), ``make eco``: delay cells with an incremental route stopped in the router (whole-die sweeps, 38 GB); 18 flop threshold swaps; rebuild SIGNOFF PASS; ECO SIGNOFF FAIL on its goal only (shift hold +2.5 ps at FF against +6 ps)
     - +5.5 (sign-off, both)
     - 0 (sign-off)
     - +3.2 before, +9.1 after (sign-off, func FF); +2.5 shift FF
     - 0
     - 0
     - 10,571
     - :doc:`018-eco1`
   * - 019
     - 7e092e4, flow 9ff462b (run 018's build), ECO 3c5103f
     - ECO 1's shift pass (one ``scan_en`` delay cell LVT to RVT), then ``make signoff`` in one command (flow and first pass up to date, 2 h 18 min): SIGNOFF PASS for ``lamoni_encap`` and ``lamoni_encap_eco1``; ``signoff run --release`` at commit 22c2470: SIGNOFF PASS (release 1.1)
     - +5.5 (sign-off, both)
     - 0 (sign-off)
     - +9.1 (sign-off, FF, func and shift)
     - 0
     - 0
     - 10,571
     - :doc:`019-eco1-shift`
   * - 020
     - ca5b0c5 (RTL 96520af)
     - Fresh clone, ``make signoff`` in one command (3 h 36 min) with the ring reset mend and the SRAM derates of 1.75 and 0.61: SIGNOFF FAIL for ``lamoni_encap`` and ``lamoni_encap_eco1`` on setup at SS only (``u_ring_cdc.ack_data[0]`` behind a template SRAM); every other check and the own checks pass
     - -23.6 (sign-off, estimate; global route -30.6)
     - -0.024 (sign-off)
     - +7.4 before ECO 1, +9.1 after (sign-off, FF, both modes)
     - 0
     - 0
     - 10,452
     - :doc:`020-ring-reset-sram-derate`
