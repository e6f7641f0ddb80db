Verification
============

lamoni_encap is verified at its ports by one self-checking testbench, ``lamoni_encap_tb`` in
``tb/lamoni_encap_tb.sv``, against a reference model, the package ``lamoni_model`` in
``model/lamoni_model.sv``. Both are written from :doc:`interface` and :doc:`specification`. The
testbench instantiates the design once as ``dut`` with its default parameters, so it runs at the
``LAYER_BYTES`` that ``lamoni_pkg`` sets, and it never looks inside the design.

Reference model
---------------

The model holds the chain table, the template table and the registers. Its function ``process``
takes an input descriptor and returns the output stack and descriptor, with every check in the
order of the drop cause table, the length fields and RFC 1624 checksum update of the fix-up, and
the stack push. Whether the packet passed its port limit is an argument of ``process``, because the
port counts depend on pipeline timing. The testbench advances the model's drop and fragment
counters for every packet that leaves.

Testbench
---------

``clk`` runs at the period given by ``+period_ns`` and ``ring_clk`` at 10 ns, offset by a fraction
of a nanosecond so that the two clocks keep no fixed phase relation to the sampling. Every input
changes at a falling edge of its clock, and every output is sampled at the rising edge. The bench
draws its stimulus from its own generator, seeded by ``+seed``, so a run repeats exactly whatever
seed the simulator is given.

The tables are written only through the ring, in the frames that :doc:`interface` describes.
One process sends every ring frame and waits for the response, so commands never overlap. The
standard templates are written in pairs that share a row, template ``t`` of pair 0 first and
then template ``t + 256`` of pair 1, so a write that reaches the wrong pair corrupts a template
that the traffic uses.

Each packet carries a serial number in ``meta[31:0]``, by which its output is matched to its input.
The testbench checks the following at the ports:

* Every output matches the model bit for bit, stack and descriptor. A packet that was never taken
  or leaves twice fails the run, and every packet taken must have left by the end of the run
  unless a core reset discarded it.
* A ring write is applied to the model when it is sent. A packet that left no more than 7 cycles
  after the write was sent must match the old table, and one taken after the response must match
  the new one. A packet in between may match either.
* A port-limit decision must agree with the packets that were possibly or certainly counted
  against the port. The bench counts an admitted packet from one edge after its input transfer at
  the earliest, until a release at least seven edges after its input transfer and at least one
  edge before its output transfer. In a burst of descriptors on one port that are all decided
  before any of them is released, exactly the first ``PORT_LIMIT`` of them must be admitted.
* A packet must not leave after a packet that was taken later and took at least as many passes.
  This follows from in-order admission and the first-in first-out recirculation queue. Other
  orders are left unchecked.
* Every IPv4 header that a template holds with a valid checksum is recomputed in the output
  stack, unless a table write overlapped the packet. Its one's complement sum must be 0xFFFF, and
  its total length and any UDP length must equal the number of bytes from that header to the end
  of the packet.
* ``out_stack`` and ``out_desc`` stay stable while a packet waits, and keep the last packet taken
  while ``out_valid`` is low. ``in_ready`` and ``out_valid`` follow the core reset timing of
  :doc:`interface`.
* A forwarded ring word appears exactly one ring cycle after it arrived. A response echoes its
  command's header, carries the right number of data words in consecutive cycles, and never
  answers a command for spaces 4 to 7 with done = 1.
* A command sent while an earlier one is held in the pipeline past its time-out must be answered
  with done = 1 and the right data when the stall ends well within its own time-out.
* Counters and port counts read at idle match exactly. A counter read during traffic must lie
  between the drops of packets that left before the command was sent and the drops of packets
  taken before the response. A port count read during traffic is bounded the same way.

A run stops with ``BENCH FAIL`` after 20 errors, or when its cycle limit (the watchdog) is
reached. A run also fails when a case that it sets out to cover never happens, for example a
drop cause that no packet reached.

Figures
-------

The workload run prints two figures for sign-off.

=================================  ==========================================================  ======
Figure                             Measured as                                                 Goal
=================================  ==========================================================  ======
``passes_per_cycle``               Passes of the packets that leave in a 2,000-cycle window    >= 1.0
                                   of single-layer traffic, with the parser always offering
                                   and the deparser always ready, divided by 2,000 and cut
                                   to four decimals
``single_layer_latency_cycles``    Largest number of edges from a packet's input transfer      <= 12
                                   to the first edge at which ``out_valid`` is high with it,
                                   over the same window
=================================  ==========================================================  ======

The specification gives a single-layer latency of 8 cycles, so the workload run also fails when
the latency differs from 8.

Runs
----

The last column names the rows of :doc:`design_review` that each run covers.

===================================  ===================================================================  ===================
Run                                  Checks                                                               Rows
===================================  ===================================================================  ===================
``+test=workload +seed=1``           Single-layer traffic at full rate for the figures, then mixed one-   R7, H11
                                     to four-layer chains back to back
``+test=chains +seed=1``             Every layer length from 0 to ``LAYER_BYTES`` in chains of one to     R7
                                     four layers, IPv4 and UDP fields at many offsets, packet lengths up
                                     to 16,383, deparser ready 85% in the second half
``+test=backpressure +seed=1``       Five-cycle stalls while packets of one to three passes finish        R1, R2, S1
                                     around them, full rate after a stall, a one-cycle stall costing one
                                     pass slot at most, ``out_ready`` random at 90% with the output rate
                                     bounded by the ready cycles, a ring command answered with done = 0
                                     during a 3,500-cycle stall
``+test=port_limits +seed=1``        Ports at limit 0 and 1 among full-rate traffic with no loss of       R4, S2, H6
                                     output rate, port counts read during traffic, a port at limit 4
                                     sending every cycle, a limit lowered from 4 to 2 with four packets
                                     counted, admissions and releases on one port at once, a different
                                     limit on every port read back, then limits of 0 to 7 with each port
                                     admitting exactly its limit out of a burst of eight
``+test=bad_entries +seed=1``        Parity errors on each parity bit and on a second pass, layer         R5, H7
                                     lengths over ``LAYER_BYTES``, IPv4 and UDP fields beyond the layer,
                                     a stack budget of 200 and of 60, MTU drop and fragment-needed, an
                                     MTU miss on the pass that reaches the pass limit, a looping chain
                                     at the pass limit, every counter read back, counters written and
                                     wrapping
``+test=buffer +seed=1``             Fourteen-pass chains offered at full rate with ring reads between,   R6, R8 (see Limits)
                                     then the deparser ready 60%, no loss or duplication, every packet
                                     leaves, no more packets in flight than the 128 credits, the skid
                                     buffer and the output buffer allow
``+test=ring +seed=1``               Register map after reset, unlisted and read-only addresses, index    H1, H8
                                     bits above the table size and register addresses taken from
                                     ``index[7:0]``, templates of both pairs on one row read back,
                                     spaces 4 to 7, one command of each space in mid-traffic taking one
                                     pass slot each, chain, template and register writes under the
                                     traffic that uses them, ten writes held by a 2,800-cycle deparser
                                     stall at stepped offsets, each followed by a counter read sent
                                     during the stall and held by a second stall right after it, and by
                                     a read of another entry, frames for other nodes and responses
                                     forwarded, a command sent while the node answers, a frame cut short
``+test=core_reset +seed=1``         Core reset in mid-traffic at an edge that also takes a descriptor,   R3, S3, S4, H2, H9
                                     a descriptor offered as the reset ends taken when ``in_ready``
                                     rises, registers back to their reset values, 32 reads of two
                                     entries in turn overlapping resets (half of them one cycle long) at
                                     stepped offsets, each answered with done = 0 or correct data,
                                     commands during and right after a reset answered with done = 0, a
                                     one-cycle reset in mid-traffic
``+test=ring_reset +seed=1``         Ring reset in mid-traffic with the core at full rate, in mid-frame,  R3
                                     during a command and at six points after a write, each followed by
                                     a command in the first ring cycle after the reset, and a header of
                                     each of three kinds in the last cycle of a two-cycle reset,
                                     followed at once by a chain read that must be answered
``+test=random +seed=1`` to ``3``    Six phases each of random chains, bad entries, ports, limits, gaps
                                     and ``out_ready``, with ring reads and writes during traffic
===================================  ===================================================================  ===================

R10 is covered by the bank-rule assertion in ``lamoni_recirc_buf``, which every run executes,
because Verilator checks immediate assertions without further options. Every run also fails when
``LAYER_BYTES`` lies outside 40 to 64.

Running the testbench
---------------------

Sign-off runs every entry of ``bench.plusargs`` in ``design.json``:

.. code-block:: console

   signoff run signoff/lamoni_encap.toml --only design,bench

To run one case by hand, build the bench with Verilator and pass the run's arguments. The ICG
model comes from the kit's sequential cell file, which sign-off supplies by itself.

.. code-block:: console

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -j 2 --top-module lamoni_encap_tb -Mdir build/tb/obj rtl/lamoni_pkg.sv rtl/lamoni_*.sv macros/*.sv \
     $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
     model/lamoni_model.sv tb/lamoni_encap_tb.sv
   build/tb/obj/Vlamoni_encap_tb +test=ring +seed=1 +period_ns=1.0

Every run prints its progress, a line of outcomes (how many packets were pushed, dropped for each
cause or marked fragment-needed, and how many IPv4 headers were recomputed), a summary, and
``BENCH PASS`` or ``BENCH FAIL`` last.

Mutants and coverage
--------------------

Sign-off also draws mutants of the RTL and runs them against the twelve runs, and measures line and
branch coverage over all the runs together. You run them as follows:

.. code-block:: console

   signoff run signoff/lamoni_encap.toml --only design,bench,mutants -j 4
   signoff run signoff/lamoni_encap.toml --only coverage -j 4

The current RTL gives these results.

======================  =========================  =====
Check                   Result                     Bar
======================  =========================  =====
Mutants, all modules    29 of 30 caught (96.7%)    85%
Mutants, control logic  16 of 20 caught (80%)      70%
Lines                   642 of 644 (99.7%)         90%
Branches                267 of 269 (99.3%)         90%
======================  =========================  =====

The survivors are listed below by their number in ``mutants/mutants.csv``. No stimulus that the
ports allow makes any of them visible at the ports, and the uncovered lines cannot be reached, for
the reasons given under Limits. These reasons come from reading the RTL, not from a proof.

======  =======  ===============================================================  ======================
Mutant  Draw     Change                                                           Reason under Limits
======  =======  ===============================================================  ======================
17      All      ``last_enable`` of a chain wrapper stuck at 1                    Reads during a hold
99      Control  Bit 5 of the free count of bank 1 in ``lamoni_recirc_ctrl``      Buffer never fills
                 stuck at 1
104     Control  Bit 7 of a port count in ``lamoni_admit`` stuck at 0             Buffer never fills
105     Control  Reset of ``last_enable`` inverted in a stack wrapper             Reads during a hold
109     Control  ``last_enable`` of a template wrapper inverted                   Reads during a hold
======  =======  ===============================================================  ======================

Limits
------

The recirculation buffer cannot be filled from the ports. A new descriptor is admitted only in a
cycle for which no head was read, and a head goes unread only when the recirculation queue is
empty, a ring command takes the cycle or a bank is full. When the queue is empty, every packet in
the loop is in one of the seven stages from ADMIT to EXIT, so only about eight passes hold or wait
for a slot at any time. The buffer run peaks at about a dozen packets in flight, counting those in
the skid and output buffers. The full-bank cases of R6 and R8 are therefore not reached by any run.
The buffer run covers their outcome (every recirculating packet leaves, no slot is lost) under the
heaviest recirculating load that the ports allow.

For the same reason no port count comes near 128, the only count with bit 7 set, which would need
every credit on one port. A ring command lets one more descriptor in while the queue is not empty,
but commands are carried out one at a time and, by the handshake, tens of core cycles apart, and no packet takes more
than 15 passes, so the loop drains faster than commands can add to it. The mutants that hold bit 7
of a port count at 0 and set bit 5 of the free count of bank 1 survive for this reason, because the
second only moves writes between banks, which the ports do not show, until bank 1 is full.

During a pipeline hold every SRAM wrapper repeats the read of the last cycle that advanced. A
mutant that makes a chain wrapper read during a hold although it did not read in that cycle
(``last_enable`` stuck at 1) changes only the output of that macro, which no pass uses, because the
pass in CHAIN takes its entry from the bank that it read itself. Two survivors of the control-logic
draw, in a template wrapper and a stack wrapper, change only whether a macro repeats its read during
a hold. A macro keeps its read data while it is not enabled, and nothing is written during a hold,
so the next stage sees the same data.

Two places in ``lamoni_ring_node`` are not covered. The ``default`` item of the command state case
is never reached, because no input leads to the two unused state codes. The wait in
``COMMAND_START`` for the synchronized acknowledge to fall is never taken at the specified clocks.
The node samples the acknowledge for a new command at least one ring cycle after it dropped the
last request, and the core clears its acknowledge within three core cycles of the request falling.

A core reset that reaches the ring node only in the ring cycle in which it confirms an
acknowledged read cannot be seen at the ports, because the read data was already copied. The
bench accepts done = 1 with correct data there.

Scan shift, timing and the clock gates' test enable are outside the testbench.
