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
