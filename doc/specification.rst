Specification
=============

lamoni_encap pushes one encapsulation layer per pass onto a packet's header stack, at one pass per
core clock. A packet enters as a 128-bit descriptor from the parser, takes one pass for each layer
of its tunnel chain, waits between passes in the recirculation buffer, and leaves for the deparser
as 1,024 stack bits and 128 descriptor bits. The switch holds four copies, one per packet
pipeline. The ports, formats and registers are given in :doc:`interface`. This page describes how
the block does it, and derives its sizes, clocks and floorplan.

Pipeline
--------

Every pass takes the same eight stages, one per core cycle. Cycle 0 is the cycle that ends at the
edge at which the descriptor is taken. An SRAM access issued in a cycle is sampled at the edge that
ends it, and its data is used in the next cycle.

=====  ========  ==================================================================================
Cycle  Stage     Work
=====  ========  ==================================================================================
0      IN        Descriptor into the skid buffer. The arbiter may read a recirculating head's
                 control word instead, for admission in the next cycle
1      ADMIT     Choose the read head, a ring command or a new descriptor. Port count check and
                 update. Chain address to the chain SRAMs
2      CHAIN     Eight-way bank mux and byte parity. Template pointer to the template SRAMs
3      TEMPLATE  Pair mux, old length and checksum picked, new length fields formed. Parity,
                 entry, stack, MTU and pass-limit checks. Control word written into a free slot,
                 which the pass takes if it continues
4      FIXUP     Length fields and checksum put into the layer. Stack read issued for a
                 recirculating pass
5      SHIFT1    Stack from the stack macros, bank mux, shift by ``L mod 8`` bytes. Layer carried
6      SHIFT2    Shift by the rest and merge the layer
7      EXIT      Continuing pass: stack written to its new slot and slot queued for
                 recirculation. Finished pass: into the output buffer, port count released,
                 counters updated
=====  ========  ==================================================================================

A single-layer packet enters the output buffer at the edge that ends cycle 7, so ``out_valid`` is
high after edge 7 and the deparser can take the packet at edge 8 at the earliest. The latency is
counted from the edge that takes the descriptor to the first edge at which ``out_valid`` is
sampled high: 8 cycles without contention, against a bound of 12. The spare cycles are kept for
narrow control paths and are not spent.

Pipeline hold
^^^^^^^^^^^^^

The output buffer holds two packets. When it held two packets at the start of a cycle and the pass
at EXIT has finished, the whole pipeline holds for that cycle: no stage register, queue, counter or
table changes state, and no new descriptor or ring command is admitted. The skid buffer still
takes descriptors while it has room, and the output buffer still delivers. The hold is computed
from registered state only, as a register, so ``out_ready`` reaches only the output buffer's
enables and the hold register beside it. ``out_ready`` arrives 400 ps after the clock edge at the east end
of the north edge. It drives the output buffer's clock-gate enables and the hold register, both
placed under the output pins. The hold register's net reaches every stage and all 22 SRAM
wrappers, and is buffered across the die in placement.

During a hold every SRAM repeats the read that it did in the last cycle that advanced, and does
no write. A write that was due in the held cycle is done when the pipeline advances, because the
stage registers still present it. A read result is therefore still at the SRAM's output when the
next stage takes it. Each SRAM wrapper keeps the address and enable of its last read for this.

A one-cycle stall of the deparser costs one pass slot. A long stall holds the whole unit, and the
parser and the ring see back-pressure: ring commands wait, and a command not carried out within
256 ring cycles is answered with done = 0.

Admission
^^^^^^^^^

In each cycle the arbiter decides which recirculating head, if any, to read. A head that was read
always wins ADMIT in the next cycle, which keeps every waiting packet within one loop of the
buffer. When no head was read, a pending ring command is admitted, and otherwise the descriptor at
the head of the skid buffer. A pending ring command makes the arbiter leave the next head unread,
so the command is admitted within two cycles even under full recirculation.

A new descriptor is admitted only while a buffer credit is free. Each pass in flight that may
continue holds one credit from admission to EXIT, and a queued packet holds the credit of its
slot. There are 128 credits, one per slot, so a pass that continues always finds a slot at
TEMPLATE. A descriptor rejected by its port limit needs no credit.

The port count check and update happen in ADMIT in one cycle. The count is read from a 32-way
mux, compared with the limit, and written back, net of any release in the same cycle. The
comparison uses the count from the start of the cycle, so a release never feeds the comparison.

Recirculation buffer
^^^^^^^^^^^^^^^^^^^^

The buffer has two banks of 64 slots. Each bank has one control macro (descriptor and pass state)
and four stack macros (bytes 0-31, 32-63, 64-95 and 96-127). All macros are single-port.

The control macro of a bank is accessed in cycle t and the same bank's stack macros in cycle t + 4,
for reads and writes alike. A head's control word is read in cycle 0 of its pass, and its stack in
cycle 4. A continuing pass writes its control word in cycle 3 and its stack in cycle 7. The write
in a cycle goes to the bank that is not read in that cycle, and the same rule then holds four
cycles later for the stack macros. When no head is read, the write goes to the bank with more free
slots (bank 0 on a tie). When the bank opposite the head has no free slot in a cycle that may write,
the head is not read in that cycle and the write goes to the head's bank.

A recirculating pass frees its old slot at ADMIT. This is safe because the next control write to
that slot comes at cycle 1 or later and the next stack write at cycle 5 or later, both after the
pass's own reads. Free slots are kept as one bit map per bank. Slots waiting for recirculation are
kept in one first-in first-out queue of slot numbers, so heads are read in the order in which they
were written.

A pass that may continue writes its control word in cycle 3 into a free slot of the write bank,
chosen one cycle earlier, before its checks have ended. The slot is taken only when the pass
continues. A pass that finishes leaves the slot free and writes no stack, so its control word is
never read.

Checks and marks
^^^^^^^^^^^^^^^^

Byte parity is formed in CHAIN. The parity, entry, stack, MTU and pass-limit checks are made in
TEMPLATE. The
first failing check in the order of :doc:`interface` gives the drop cause. A marked pass pushes no
layer (the shifters see a length of 0) and finishes. The drop and fragment counters are updated at
EXIT.

Ring commands in the core
^^^^^^^^^^^^^^^^^^^^^^^^^

A ring command travels the pipeline in its pass slot. It writes or reads each table in that
table's own stage: port limits and counts in ADMIT, the chain table in ADMIT (data in CHAIN), the
template table in CHAIN (data in TEMPLATE), MTU, stack budget and pass limit in TEMPLATE, and the
counters in EXIT. A write to the template table writes one macro of a pair, so no table is ever
read and written back. The command is acknowledged after EXIT.

Sizes
-----

``LAYER_BYTES`` sets the width of the layer datapath (the template, fix-up and SHIFT1 registers and
the merge). It is chosen between 40 and 64 so that the placed instance count comes nearest 50,000.
The current value and the counts behind it are in the runs table.

The flip-flops come mainly from five wide registers: TEMPLATE and FIXUP (the layer, 8 x
``LAYER_BYTES`` bits each), SHIFT1 (1,024 stack bits and the layer), SHIFT2 (1,024) and the
two-entry output buffer (2 x 1,152). With ``LAYER_BYTES`` at 40 these are about 5,300 flip-flops,
and control, admission, the queues and the core side of the ring add about 3,800. Scan allows 24
chains of 500. Chains do not mix clocks, so one chain takes the ring clock's flip-flops and 23
take the core's, which leaves 11,500 places. Synthesis at ``LAYER_BYTES`` 40 gives 9,113 core
flip-flops (about 396 per chain) and 353 on the ring clock. The ring node's 256-bit data register
serves both the command and the read data, which keeps the ring side within its one chain.

The requirement's "about 50,000 placed instances" was an estimate made before synthesis.
``LAYER_BYTES`` is 40, the lower end of its range, and the design is neither padded nor cut to
meet the estimate. The routed block of run 017 (the release run, commit c2f551d) holds the
instances below: ``make instance-count`` (``scripts/instance_count.tcl``) on ``final.odb``,
which sorts each instance by its master and by the name that the stage that made it gives, and
leaves fill cells out.

=========================================================================  ========
Instances (run 017, routed)                                                Count
=========================================================================  ========
Synthesized cells, flip-flops included, with their resizes                 54,853
Tie cells copied for each load (``repair_tie_fanout``)                     270
Hold buffers of the tree and global-route stages                           3,662
Slew, capacitance, fanout and timing repair buffers                        11,890
Port buffers                                                               1,310
Clock tree buffers, the tree's port buffers and clock-gate delay buffers   1,494
Scan input buffers, ``scan_en`` buffers and ``scan_out`` gates             74
Tap and row-end cells                                                      7,994
SRAM macros                                                                22
Total placed                                                               81,569
=========================================================================  ========

Synthesis alone gives 54,879 cells (sign-off's ``size`` check counts 49,471 without buffers and
ties); 26 of them are not in the routed block. The taps (one every 25 um in each row) and the
repair and hold buffers, which the slow corner and the hold margins call for, make up most of
the rest. Sign-off's ``placement`` check counts 73,553 placed cells, taps and macros left out.

Clocks
------

===========  ===========  =========================================================
Clock        Period       Contents
===========  ===========  =========================================================
clk          1.0 ns       Everything except the ring node
ring_clk     10 ns        Ring node and the ring side of the crossing
===========  ===========  =========================================================

In scan shift both clocks run at 10 ns with ``scan_en`` high.

The core tree starts at the west ``clk`` pin. The SRAM clock pins are joined to the register tree
after it is built, and their offset from the flip-flops is set from the timing report. The plan
gave 300 ps of insertion delay at the slow corner and 40 ps of skew at the flip-flops. The budget
that the tree meets is derived below.

The wide registers are clock-gated per stage with ``lamoni_clock_gate`` (an ICG cell of the
approved view), enabled when their stage holds a pass and the pipeline advances. ``scan_en`` is
the gates' test enable.

Clock tree budget
^^^^^^^^^^^^^^^^^

The tree builder makes one tree for the ungated flip-flops and one for each clock-gate output.
``flow/scripts/cts.tcl`` then moves each gated group as a whole towards the mean arrival of the
ungated flip-flops, by adding a delay buffer ahead of its gate or bypassing one, and joins the SRAM
clock pins to the ungated tree last. ``make clock-report`` prints the arrivals at both corners. Its
clock-gate section lists the ungated flip-flops and every gate's group, and its last line splits the
skew of the clk flip-flops into three parts:

* the spread of the ungated flip-flops,
* how far the group means reach beyond the ungated flip-flops' range,
* how far single gated flip-flops reach beyond both.

The parts add up to the skew. The report stops with an error if the clock of a flip-flop passes
through anything other than buffers and clock gates.

Every figure in this section is a late arrival with the constraints' derates, from ``make
clock-report`` on ``10_cts.odb`` of run 013, with wires estimated from placement.

==================  =====  ==========  ==========  ==========  ==========
Sinks (run 013)     Count  SS mean ps  SS skew ps  FF mean ps  FF skew ps
==================  =====  ==========  ==========  ==========  ==========
Ungated flip-flops  2,438  438.2       113.3       275.5       71.6
Gated flip-flops    6,675  461.7       130.6       273.0       79.8
All clk flip-flops  9,113  455.4       130.6       273.7       92.4
SRAM clock pins     22     435.3       207.0       273.1       133.9
==================  =====  ==========  ==========  ==========  ==========

Ungated tree
~~~~~~~~~~~~

At SS in run 013 (``10_cts.odb``, placement wires), 2,318 of the 2,438 ungated flip-flops sit at
the tree's common depth and arrive between 425.8 and 456.3 ps. The tree builder alone therefore
reaches 30.5 ps, within the planned 40 ps. The other 120 flip-flops widen the ungated spread to
113.3 ps. Of these, 118 sit behind one or two of the buffers that ``repair_clock_nets`` puts on long
leaf wires, and each such buffer adds 40 to 50 ps (474.4 to 491.8 ps behind one, 516.6 to 520.3 ps
behind two). Most of them are the address and enable registers of the SRAM wrappers in the macro
rows (101), and the rest are read-data registers of ``u_ring_cdc`` and the template pair selects.
Two ``u_ring_cdc`` flip-flops hang one level higher and arrive at 407.0 ps. The report does not
print these depth figures. They were found by tracing the tree in the same database.

Gated groups
~~~~~~~~~~~~

At SS in run 013 (``10_cts.odb``, placement wires), the group means lie between 11.9 ps before
and 57.8 ps after the ungated mean, and the gated flip-flops arrive 23.5 ps later on average. Every
gate adds its own insertion delay, that of the clock-gate cell and of the levels of its own tree.
The balancing corrects this only in steps of one BUFx4 (about 20 ps), and it can move a group
earlier only by bypassing a delay buffer that feeds that gate alone. The head gates of ``u_exit``
columns 1 and 2 share their delay buffer, so they stay 56.9 and 57.8 ps late, and the clock tree
log ends its balancing with "worst group 55.9 ps off". Every group mean still lies inside the
ungated range at SS, so the offsets between groups add nothing to the skew there. At FF they add
5.9 ps, because the groups of the ``u_exit`` second gates of columns 2 and 3 arrive before the
earliest ungated flip-flop.

The spread inside the groups adds 17.3 ps at SS, and both ends of the skew are gated flip-flops.
``u_pass_ctrl.chain_parity_errors[2]`` arrives first (402.3 ps), because it is driven one level
above the leaves of its gate's tree. ``u_shifter.g_column[1].fine_select[3]`` arrives last
(532.9 ps), behind two long-wire buffers. A gate with few flip-flops spread along a column cannot
balance them in its own tree. The four shifter select gates drive 10 flip-flops each and spread
58.4 to 76.9 ps. The balancing moves a group by its mean, so such a group keeps its extremes.

SRAM offsets
~~~~~~~~~~~~

The SRAM clock pins are left out of the flip-flop skew on purpose. Each SRAM is clocked at the
mean flip-flop arrival plus an offset of half the difference between the worst setup slack of the
paths out of it and that of the paths into it, limited to 100 ps either way. An SRAM whose read
paths are worse is therefore clocked early. In run 013 (``10_cts.odb``, placement wires) the
offsets reach -103.5 and +103.5 ps at SS, a little over the limit because each SRAM's arrival is
predicted from a fitted tap delay, and -55.1 to +78.8 ps at FF.

Budget
~~~~~~

The budget takes each figure of run 013 (``10_cts.odb``, placement wires) and rounds it up to the
next 5 ps. It replaces the planned 300 ps of insertion delay and 40 ps of skew. The 40 ps still
holds for the ungated flip-flops at the tree's common depth.

====================================================  ================  ===============
Figure (run 013, ``10_cts.odb``, placement wires)     SS                FF
====================================================  ================  ===============
Ungated spread (ps)                                   113.3             71.6
Group means beyond the ungated flip-flops (ps)        0.0               5.9
Gated flip-flops beyond the group means (ps)          17.3              14.9
Skew at the clk flip-flops (ps)                       130.6             92.4
Budget for the skew (ps)                              135               95
Mean insertion delay at the clk flip-flops (ps)       455.4             273.7
Budget for the mean insertion delay (ps)              460               275
SRAM offsets from the flip-flop mean (ps)             -103.5 to +103.5  -55.1 to +78.8
Budget for the SRAM offsets (ps)                      -105 to +105      -105 to +105
====================================================  ================  ===============

SRAM derates
^^^^^^^^^^^^

The three SRAM views (``fakeram_256x64``, ``fakeram7_256x256`` and ``fakeram7_64x256``) are
characterized at 0.7 V and 25 C only, with 218 ps from ``clk`` to ``rd_out`` and 50 ps of setup
and hold on every input. Timing at SS and FF would therefore use typical SRAM figures. Both mode
constraints scale the SRAM cells by derates taken from the kit's own sequential cells. For every
rising-edge clock-to-output table of the RVT, LVT and SRAM flavours, ``make sram-derate`` divides
each SS and FF entry by the TT entry at the same slew and load.

=======  ======  =================  =================
Flavour  Arcs    SS/TT              FF/TT
=======  ======  =================  =================
RVT      24      1.393 to 1.596     0.667 to 0.744
LVT      24      1.351 to 1.526     0.690 to 0.786
SRAM     24      1.363 to 1.658     0.647 to 0.721
=======  ======  =================  =================

The SRAM flavour, which has the bit cell's threshold, moves furthest. The late derate is its
largest SS/TT ratio, 1.658, with the 5% on-chip variation on top, rounded up to 1.75. The early
derate is its smallest FF/TT ratio, 0.647, less 5%, rounded down to 0.61. The SRAM's clock to
output is therefore timed at 381.5 ps on late paths and at 133 ps on early paths. The constraints
name no corner, so every corner gets both, which is pessimistic for setup at FF and hold at SS.

The late derate also applies to the SRAMs' setup checks (87.5 ps). The hold check keeps the
view's 50 ps. Scaling it down at FF would be optimistic, and the kit's own hold tables give no
factor to scale it up by, since their ratios between corners run from -0.67 to 3.84.

Every timing figure of a path that starts or ends at an SRAM rests on the typical-only views and
these derates, so it is an estimate until the SRAMs have views of their own at SS and FF.

Clock-domain crossing
^^^^^^^^^^^^^^^^^^^^^

Ring commands cross as a four-phase request and acknowledge through ``lamoni_sync`` (two
flip-flops). A sequence bit travels with the request and comes back with the acknowledge. The
node raises a request only while the synchronized acknowledge is low, and holds the command stable
while the request is high. The core takes a command when its synchronized request is high, its acknowledge is low and no
command is pending or in flight, and only after it has seen the request low since its own reset,
so a command is never run twice across a core reset. It drops a pending command whose request
falls before admission. It acknowledges after the command's EXIT, with the command's sequence
bit, and holds the read data stable while the acknowledge is high. A command whose request fell
while it was in flight completes without an acknowledge. The node accepts only an acknowledge
whose sequence bit matches its request, so an acknowledge that comes late, after a time-out, is
never taken for the next command's. The read data register is not reset. After it sees the acknowledge the node copies
the read data and waits one more ring cycle. It reports done only if the acknowledge is still high
and no core reset was seen.

Each domain's reset state crosses into the other through ``lamoni_sync``. The core's flag is
stretched to 32 core cycles, so that the ring side sees even a one-cycle core reset. The crossing
bounds are set to one core period (1.0 ns) with ``set_max_delay -ignore_clock_latency``. The
command and read data are qualified by the synchronized handshakes and are held stable for at
least two cycles of the receiving clock before they are used.

Resets
^^^^^^

Both resets are synchronous and active high. ``rst`` is registered once, and the core logic is
reset by the registered copy. ``in_ready`` and ``out_valid`` are cleared by ``rst`` itself and held low while the registered copy
is high. So no transfer is accepted by logic that is already in reset, and the outputs fall one
edge before the logic behind them is cleared (see :doc:`interface`, Resets).

Power
-----

The block has one supply. Straps on M8 and M9 carry power only, and signals stay on M1 to M7. The
block's supply pins are on M9. Static IR drop must stay within 3% of the supply on each rail, with
each SRAM counted at 2.5 mW.

Cell list
---------

The yield-approved view is built from the installed ASAP7 Liberty files by
``scripts/celllist/build_celllist.py``. It removes every SLVT flip-flop, latch and clock gate and,
for each threshold flavour, the weakest drive of each family that has a stronger one. A family is
the cell name without its flavour suffix, its drive (``xN``, ``xNpM`` or ``xpNN``, with ``p`` as the
decimal point) and any letters after the drive. So BUFx12f belongs to BUF, ICGx2p67DC to ICG and
HB1xp67 to HB1. Cells without a Liberty view (taps, fillers and decaps) have no drive and are
kept. Every flow step reads this view, including hold, tie, clock tree and ECO cells.

Of the 606 cells of the three flavours, 164 are removed and 442 approved:

* RVT and LVT each lose the same 46 cells: AND2x2, AND3x1, AND4x1, AND5x1, AO21x1, AO221x1, AO22x1,
  AO32x1, AO331x1, AO332x1, AO333x1, AOI211xp5, AOI21xp33, AOI221xp5, AOI22xp33, AOI31xp33, BUFx2,
  CKINVDCx5p33, INVxp33, MAJx2, NAND2xp33, NAND3xp33, NAND4xp25, NOR2xp33, NOR3xp33, NOR4xp25,
  O2A1O1Ixp33, OA331x1, OA332x1, OA333x1, OAI21xp33, OAI22xp33, OAI31xp33, OR2x2, OR3x1, OR4x1, OR5x1,
  XNOR2xp5 and XOR2xp5, and the sequential DFFHQNx1, DFFLQNx1, DHLx1, DLLx1, ICGx1, SDFHx1 and SDFLx1.
* SLVT loses the same 39 logic cells and all 33 of its flip-flops, latches and clock gates.

Synthesis also leaves out DFFHQx4 and DFFLQx4, which have no scan twin, so that every flip-flop
maps to DFFHQN. ``scripts/celllist/check_netlist.py`` checks any netlist for removed cells and
cells outside the view, and reports the SLVT share of instances, which must stay at or below 32%.

Floorplan
---------

Every wide interface sits on the north edge, in the parser's and deparser's order from west to
east: the input descriptor and its handshake, stack bytes 0 to 127, the output descriptor and the
output handshake. Ring, scan, reset and clock pins are on the west edge beside the north band.

The core is split into three bands. The south band holds the eight stack macros, bank 0 and bank 1
of each 32-byte group facing each other so that their bank mux sits between their pins. The middle
band holds, from west to east, the two control macros, the eight chain macros in two groups of
four (two columns of two stacked macros, 1.08 um apart so that the upper one's lowest pin can be
reached on M4, 85.08 um tall) and the four template macros in two pairs. The north band holds all logic, with fix-up, shifter and output buffer in byte
columns under their pins, byte 0 west and byte 127 east, and the input, admission and ring logic
under the input descriptor pins at the west end.

Macros keep orientation N or FN and face their pins (all on the left edge, M4) into shared
channels of at least 15 um. Gaps between back-to-back macros are blocked for placement. Macros
block M1 to M4, so the stack buses cross them on M5 to M7.

The core size follows from 48% utilization of the macro area (32,350 um2: 8 x 702, 4 x 2,793 and
10 x 1,556 um2) and the synthesized cell area, with an aspect ratio of about 1.6 and the long side
north. The derivation from the current netlist is printed by the floorplan stage and recorded in
the runs table.
