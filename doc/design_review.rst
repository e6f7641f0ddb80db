Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete
cases through it. A second set of cases was found later by reading the plan, and the change from
parking to a pipeline hold was reviewed in the same way. Each row gives the failing case, its
severity, the fix, and the test or run that covers it. Run names are those of the testbench
(``+test=NAME``), described in :doc:`verification`.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the output held for five cycles, parked packets are read back and a later packet that
       finds nothing parked overtakes them. If drains count as parked, three packets park each
       other every eight cycles and nothing is admitted.
     - Serious
     - Parking is removed. A finished pass that meets a full output buffer holds the whole
       pipeline, so packets leave in the order in which they finish and nothing is drained.
     - ``backpressure`` (five-cycle stall with three packets finishing around it, order and
       full-rate resumption)
   * - R2
     - With one output register, one cycle of ``out_ready`` low parks the pass at EXIT and the six
       behind it, and ``out_ready`` reached the stack macros' write enables.
     - Serious
     - Two-entry output buffer. The hold is a register computed from registered state, so
       ``out_ready`` reaches only the output buffer's enables and the hold register.
     - ``backpressure`` (random ``out_ready`` at 90%, output rate measured and bounded); the
       placed timing report, where the inputs to the output buffer and hold register have
       +90.9 ps of slack (run 005)
   * - R3
     - With ``rst`` high the node cannot tell a reset core from a busy one. A ``ring_rst`` pulse
       during a command lets the core run cleared command bits, or a stale acknowledge completes
       a new command.
     - Serious
     - Each domain's reset state crosses through ``lamoni_sync``. The core copies the command at
       the synchronized request's rise and drops it if the request falls first. A sequence bit
       rides with request and acknowledge, and the node raises a request only while the
       acknowledge is low. The ring carries one outstanding command.
     - ``core_reset`` and ``ring_reset`` (each reset alone, in mid-traffic and mid-command, and
       an access in the first cycle after it)
   * - R4
     - One port at its limit blocks the single input for all 32 ports. Counting only chained
       packets lets two descriptors past a limit of 1.
     - Serious
     - Every admitted packet counts from admission until it enters the output buffer. A
       descriptor at or over its limit leaves at once, dropped with cause ``port_limit``.
     - ``port_limits``
   * - R5
     - A layer longer than ``LAYER_BYTES`` or a budget above 128 loses stack bytes unmarked.
     - Minor
     - Parity errors, bad lengths and offsets are dropped with their causes, and the stack check
       uses the smaller of the budget and 128.
     - ``bad_entries``
   * - R6
     - With one bank full every cycle must write to the other, so the head is never read.
     - Minor
     - A head that was read always wins ADMIT, and a head is left unread only when the opposite
       bank is full.
     - ``buffer`` (fourteen-pass chains at full offer). With the pipeline hold, a read head always
       wins and heads are read every cycle but for ring commands, so the buffer never fills from
       the ports: the run peaks at 12 packets in flight. The full-bank path is reached by no run.
   * - R7
     - The fix-up register is overwritten before SHIFT2 merges the layer.
     - Minor
     - SHIFT1 carries the layer.
     - ``workload`` and ``chains`` (back-to-back multi-layer traffic)
   * - R8
     - A late free of the old slot could leave a TEMPLATE write with no slot.
     - Minor
     - The old slot is freed at ADMIT. Credits cover every pass in flight that may continue.
     - ``buffer`` (no loss or duplication under fourteen-pass chains). As for R6, the buffer
       cannot be held full from the ports, so credit exhaustion is reached by no run.
   * - R9
     - Wire stages on the 1,152-bit paths do not fit the scan budget.
     - Minor
     - No wire stage on those paths. Flip-flops are counted per clock at every synthesis.
     - Synthesis report in the runs table; the stitched chains of run 006 (23 of 396 or 397
       core flip-flops, one of 353 ring flip-flops) and their shift simulation
   * - R10
     - A stage on the write side only moves the stack write onto another head's read.
     - Minor
     - Any stage between the control and stack accesses moves both.
     - Assertion in ``lamoni_recirc_buf``: no macro is asked for a read and a write in one cycle,
       checked in every run
   * - R11
     - The middle band left no room for logic, and the input logic covered stack pins.
     - Minor
     - Middle band holds macros and channels only, logic in the north band, byte columns east
       of the input logic.
     - Floorplan check in CI; layout picture of the placed design (run 005)

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With parking, one cycle of ``out_ready`` low parks the pass at EXIT and the eight behind
       it to keep order, so a stall one cycle in 18 halves the output rate.
     - Serious
     - Pipeline hold in place of parking (R1). A one-cycle stall costs one pass slot.
     - ``backpressure`` (one-cycle stall costs at most one slot)
   * - S2
     - Rejected descriptors added to the port count, which then settled above the limit and
       locked the port out.
     - Serious
     - Only admitted packets are counted. A counted bit travels with the pass, and the count is
       released once, when a counted packet enters the output buffer.
     - ``port_limits`` (limit 4 at one descriptor per cycle)
   * - S3
     - ``in_ready`` comes from a register, so a transfer completes at the edge where ``rst`` is
       first sampled, into logic that is reset at that edge.
     - Serious
     - ``in_ready`` is cleared by ``rst`` itself, and the logic behind it is reset by a copy of
       ``rst`` registered once. That transfer is discarded as a packet in flight.
     - ``core_reset`` (reset in mid-handshake, access in the first cycle after reset)
   * - S4
     - A ring read acknowledged just before a core reset returns cleared data as done, and a
       short core reset is never seen by the node.
     - Serious
     - The core's reset flag is stretched to 32 core cycles. The node checks the acknowledge and
       the reset flag one ring cycle after it copies the data, and reports done = 0 otherwise.
     - ``core_reset`` (ring read overlapping a core reset)

Review of the pipeline hold
---------------------------

The change from parking to a pipeline hold was reviewed against the requirements and the revised
specification. No fault was shown in the hold and the SRAM read replay themselves (consecutive
holds, a hold during a ring table write, a hold after a head read, the bank rule and the credits).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A chain read is admitted, then held by the deparser until the node times out and sends the
       next command. The late acknowledge of the first command completes the second with the wrong
       data, or reports a write done that never happened.
     - Serious
     - The core takes a command only when idle, completes without an acknowledge a command whose
       request fell in flight, and the node accepts only an acknowledge with its own sequence bit.
     - ``ring`` (time-out under a long deparser stall, then the next command)
   * - H2
     - A one-cycle core reset while an acknowledged request is still high makes the core see the
       request rise again and run the command twice.
     - Serious
     - After its reset the core takes a command only after it has seen the request low. The read
       data register is not reset.
     - ``core_reset`` (core reset in each phase of the handshake)
   * - H3
     - The scan margin text contradicted its own figures.
     - Minor
     - Margin derived again in the specification (11,500 core places for about 9,900 flip-flops).
     - Synthesis flip-flop counts in the runs table
   * - H4
     - The middle band's chain macros were miscounted.
     - Minor
     - Described as two groups of four, two columns of two stacked macros.
     - Floorplan check in CI
   * - H5
     - The cell family rule did not parse the ICG cells with a two-letter suffix (DC).
     - Minor
     - The rule takes a letter group, and the script fails on any name that it cannot parse.
     - Cell-list script's own failing case in ``tests/cases``
   * - H6
     - The port-limit check did not say whether a same-cycle release makes room.
     - Minor
     - The count from the start of the cycle is compared, so it does not.
     - ``port_limits``
   * - H7
     - The order of fragment-needed and the pass-limit drop was undefined.
     - Minor
     - An MTU miss with the drop bit clear marks fragment-needed with cause 0 and skips the
       pass-limit check.
     - ``bad_entries``
   * - H8
     - Template word byte order, register aliasing, writes to read-only registers and the value
       of ``LAYER_BYTES`` were not stated.
     - Minor
     - All four stated in the interface.
     - ``ring``
   * - H9
     - The two documents disagreed on when ``in_ready`` rises after reset.
     - Minor
     - ``in_ready`` is held low by the registered reset too, and rises at edge R1 + 1.
     - ``core_reset``
   * - H10
     - ``out_ready`` had no stated budget although it drives 2,304 enables.
     - Minor
     - Budget stated (400 ps input delay), enables placed under the output pins, the hold net
       buffered across the die.
     - Timing report of the ``out_ready`` paths at placement
   * - H11
     - The latency figure was off by one against the edge count.
     - Minor
     - The measure is defined: from the taking edge to the first edge with ``out_valid`` high,
       8 cycles.
     - ``workload`` (figure ``single_layer_latency_cycles``)

Closure of the routed block
---------------------------

These cases come from sign-off of the routed block (runs 012 and 013) and from reading the flow
against it. Sign-off items are named as ``signoff`` reports them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Scan hops from a flop under one clock gate to a flop under another (or the ungated tree)
       see the skew between the two subtrees. In run 013 three such hops into
       ``u_ring_cdc.ack_data`` SI pins missed hold by up to 0.7 ps at FF after global route had
       repaired them to +10.0 ps on its estimate. The launch flop was clocked at 226.2 ps behind a
       shifter gate, the capture flop at 273.2 ps on the ungated tree.
     - Serious
     - Stitching orders each half strip by 20 um windows and by clock group within a window
       (3,162 hops between groups fall to 1,291), and global route gives the remaining hops
       12 ps more hold margin at the capture clock pin.
     - Sign-off ``slack`` hold/func/FF and hold/shift/FF (run 014)
   * - C2
     - Long nets from small drivers (an OR4x2 over 133 um, an SDFHx2 over 124 um) met slew on
       the global-route estimate after a 20% margin and reached 0.344 ns at SS on the routed
       wires, against 0.32 ns.
     - Serious
     - Global route repairs slew with a 35% margin, the estimate's measured miss.
     - Sign-off ``electrical`` slew/func/SS and slew/shift/SS (run 014)
   * - C3
     - A leaf of ``u_pass_ctrl``'s template clock gate drove seven flops over 42 by 24 um from one
       BUFx12f, and its routed wire (3.2 kohm) gave 82.5 ps of clock pin slew at TT, against
       60 ps. A shorter wire limit for ``repair_clock_nets`` buffered the trunks instead and put
       60 ps on the mean insertion.
     - Serious
     - The tree stage splits each leaf whose flops span more than 55 um with a twin of its buffer
       on the same net (seven leaves in run 014), so insertion stays where it was.
     - Sign-off ``clocks`` slew/func/TT and slew/shift/TT (run 014)
   * - C4
     - ``scan_out`` is the last flop of a chain, which has no reset, so it was unknown for 300
       cycles after reset in functional mode.
     - Minor
     - Stitching drives each ``scan_out`` through an AND gate with ``scan_en``, so it is 0 in
       functional mode, as the RTL's tie.
     - ``make fourstate-final`` (run 014); equivalence with ``scan_en`` at 0
   * - C5
     - Both modes held ``scan_en`` by case analysis, so its net to about 9,500 SE pins and the
       clock gates' test enables was never timed. Freed in shift on run 013's layout, 26 SE pins
       missed hold by up to 27.8 ps at FF, and its paths into the ring node are crossings that
       cannot meet the 1 ns bound with the 4.5 ns shift input budget.
     - Serious
     - The shift constraints time ``scan_en`` in the ``clk`` domain and hold it at the ring node's
       SE pins and the ``scan_out[23]`` gate. Global route repairs hold on its paths.
       ``make shift-report`` shows its setup and hold at the SE pins.
     - Sign-off ``slack`` in shift mode and ``make shift-report`` (run 014); the ring node's SE
       pins stay untimed
   * - C6
     - A post-route repair stage costs a full detailed route: the router sweeps the whole die in
       its first iterations, and on this block it needed over 25 GB at four threads with no edit
       at all.
     - Minor
     - Repairs that add cells stay in the pre-route stages, with margins measured against
       extraction. The last few misses go to the ``vt_eco`` stage (row C10), which swaps
       thresholds only and routes nothing.
     - Run 013 record (repair stage on the routed wires)
   * - C7
     - The tree stage gives a gate's delay buffer and its output net the same name, so a SPEF
       reader drops the driver-to-gate wire of three nets.
     - Minor
     - The final stage renames such nets before it writes the views.
     - Final stage log (``Renamed 3 nets that shared an instance's name``)
   * - C8
     - The clock tree misses the plan's 40 ps of skew and 300 ps of insertion (130.6 ps and
       455.4 ps at SS in run 013).
     - Minor
     - The clock report splits the skew into its parts, and the specification derives the budget
       that the tree meets (135 ps and 460 ps at SS).
     - ``make clock-report``; specification (Clock tree budget)
   * - C9
     - The hand-off views had never been built from a routed database, and a damaged view would not
       have been noticed.
     - Minor
     - ``make handoff`` writes the views one corner per session and reads each back against the
       netlist, the die and the block's own timing.
     - ``make handoff`` and ``make handoff-cases`` on run 013's database
   * - C10
     - After routing, a few endpoints and pins stay a few ps over their limits, which the
       pre-route margins cannot reach without adding buffers everywhere. In run 014: setup
       -13.0 ps at SS on 2 endpoints into ``u_ring_cdc.ack_data`` (global route had left
       -50.3 ps on its estimate), 1 data pin at 0.331 ns at SS, 2 clock pins at 65.0 ps at TT.
     - Serious
     - The ``vt_eco`` stage, between detailed route and the final views, extracts the routed
       wires and swaps cells between RVT, LVT and SLVT, which share layout and pins: no cell
       moves and no wire changes. It keeps a round only when the endpoint gains and neither
       worst slack falls below its target, and lists every swap and every miss left in
       ``reports/vt_eco.rpt``.
     - Sign-off of run 015: setup +5.1 ps at SS and clock pin slew 55.8 ps at TT pass. Two data
       pins stay over the slew limit (0.357 ns), on nets that the global route took 2.3 times
       their length after its last slew repair, and whose drivers are already SLVT: listed in
       ``signoff/pending``. Global route now repairs slew twice more on its final routes and
       prints the pins left over the limit: tried on run 015's tree database, it buffered both
       nets and left 0 pins over the limit on its estimate (run 016 record). Sign-off of run 017
       (fresh clone, one ``make signoff``): slew passes at every mode and corner (worst 0.3015
       ns at SS), setup +7.1 ps at SS, clock pin slew 55.979 ps at TT
   * - C11
     - Input ports have 0 ps of minimum input delay. In run 014 four paths from ``in_desc`` met
       hold by +10.0 ps on the global-route estimate and missed it by 2.3 ps at FF on the routed
       wires.
     - Serious
     - Global route repairs hold with the input ports' minimum delay 15 ps below the
       constraints' value, and restores it before its reports.
     - Sign-off ``slack`` of run 015: hold +1.8 ps at FF in both modes; run 017: +0.4 ps at FF
       (worst endpoint between two core registers, into ``template_pass[111]``)
   * - C12
     - The ``scan_out`` gates of row C4 put logic straight on ``scan_en`` and on the 24
       ``scan_out`` ports, which sign-off's ``port_buffers`` check fails (25 ports in run 014).
     - Minor
     - Stitching buffers ``scan_en`` ahead of the gates and each ``scan_out`` after its gate.
     - Sign-off ``electrical`` port_buffers of run 015 (pass)
   * - C13
     - A stage that extracts the routed wires and then saves its database loses the detailed
       router's patches: ``extract_parasitics`` drops them. Run 015's first ``vt_eco`` did so,
       and sign-off's routing check counted 48,252 markers (26,910 of M2 minimum area at stacked
       vias), drc failed enclosure and corner rules, and six M2 ends were left out of the GDS.
     - Critical
     - ``vt_eco`` saves nothing after extraction: it writes its swaps, and a session of its own
       applies them to the routed database. The final stage already writes its database and DEF
       before it extracts.
     - Run 015 record; sign-off ``routing``, ``drc`` and ``lvs`` of run 016 (the rerun from
       ``vt_eco``): all pass, 0 markers
   * - C14
     - In shift mode sign-off's crossings check finds nine bits of ``u_ring_cdc.ack_data`` and
       ``u_ring_cdc.cmd_index`` with no select or enable that follows the listed synchroniser;
       the same bits pass in ``func``, and run 014 passed in both modes.
     - Serious
     - Placement's repair buffered ``scan_en`` as one tree for both domains, so the ring node's
       SE pins, which the shift constraints hold at 1, shared nets with core flops' SE pins
       (4,662 other loads in run 015). Stitching now moves the ring node's 353 SE pins and the
       ring chain's ``scan_out`` gate to a ``scan_en`` buffer and net of their own, and the
       shift constraints hold that buffer's output (the SE pins themselves before stitching).
       Tried on run 015's placement: 354 loads on ``scan_en_ring``, all of the ring node; ring
       SE pins read 1 and core SE pins stay free in shift.
     - Sign-off ``crossings`` of run 017: ``qualified/u_ring_node.req_seq`` passes in both
       modes (271 crossings); stitching printed ``Ring node: 353 SE pins on scan_en_ring``.
       The misses themselves: sign-off ``crossings`` of run 015
