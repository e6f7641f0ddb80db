Interface
=========

lamoni_encap has three interfaces: the parser input, the deparser output and the register ring.
Both packet interfaces run on ``clk``. The register ring runs on ``ring_clk``, which is
asynchronous to ``clk``. This page gives everything that is visible at the ports and in the
registers, in enough detail to verify the block from it.

Ports
-----

================  =====  ===  ========  =====================================================
Port              Width  Dir  Clock     Description
================  =====  ===  ========  =====================================================
clk               1      in             Core clock, 1.0 GHz
rst               1      in   clk       Core reset, synchronous, active high
in_valid          1      in   clk       Descriptor offered
in_ready          1      out  clk       Descriptor taken at an edge where both are high; driven
                                        by a register
in_desc           128    in   clk       Input descriptor
out_valid         1      out  clk       Packet offered; stays high until taken
out_ready         1      in   clk       Packet taken at an edge where both are high
out_stack         1024   out  clk       Header stack; byte b is ``out_stack[8b+7:8b]``, byte 0
                                        is the outermost header byte
out_desc          128    out  clk       Output descriptor
ring_clk          1      in             Register ring clock, 100 MHz
ring_rst          1      in   ring_clk  Ring reset, synchronous to ``ring_clk``, active high
ring_in_valid     1      in   ring_clk  Ring word valid, from the previous node
ring_in_data      32     in   ring_clk  Ring word
ring_out_valid    1      out  ring_clk  Ring word valid, to the next node
ring_out_data     32     out  ring_clk  Ring word
ring_node_id      2      in   ring_clk  Node number of this copy, a static strap
scan_en           1      in   both      Scan shift enable, also the clock gates' test enable
scan_in           24     in   see note  Scan chain inputs
scan_out          24     out  see note  Scan chain outputs
================  =====  ===  ========  =====================================================

Scan chains 0 to 22 hold ``clk`` flip-flops and chain 23 holds the ``ring_clk`` flip-flops. Each
chain's ``scan_in`` and ``scan_out`` bits are timed on the clock of its flip-flops. In functional
mode ``scan_en`` must be held low. The RTL ties ``scan_out`` low, and the chains are stitched in
the layout. Each ``scan_out`` bit is the chain's last flip-flop gated by ``scan_en`` (an AND gate
added by the stitching stage), so in functional mode every ``scan_out`` bit is 0 from power-up,
also while the flip-flops at the chain ends are still unknown after reset. In shift mode the bit
follows the chain.

Parser input
------------

A descriptor is taken at every rising edge of ``clk`` at which ``in_valid`` and ``in_ready`` are
both high. The parser may raise ``in_valid`` at any time and must then hold it and ``in_desc``
stable until the transfer. ``in_ready`` does not depend on ``in_valid``.

Input descriptor
^^^^^^^^^^^^^^^^

=========  ==========  ==============================================================
Bits       Field       Description
=========  ==========  ==============================================================
[10:0]     chain_head  Chain table entry of the first pass
[15:11]    port        Ingress port, 0 to 31
[29:16]    pkt_len     Packet length in bytes, without any header of the stack
[47:30]    (ignored)   Not used; not carried to the output
[127:48]   meta        Carried to the output unchanged
=========  ==========  ==============================================================

A new packet starts with an empty stack (length 0, every byte zero).

Deparser output
---------------

A packet is taken at every rising edge of ``clk`` at which ``out_valid`` and ``out_ready`` are
both high. Once raised, ``out_valid`` stays high and ``out_stack`` and ``out_desc`` stay stable
until the transfer. While ``out_valid`` is low, ``out_stack`` and ``out_desc`` hold the values of
the last packet transferred. Between reset and the first packet their value is not defined.

Packets leave in the order in which they finish their last pass. A packet finishes when its chain
ends, when it is dropped or when it is marked fragment-needed. Every descriptor taken at the
input leaves exactly once, unless a core reset discards it.

Output descriptor
^^^^^^^^^^^^^^^^^

=========  ============  ================================================================
Bits       Field         Description
=========  ============  ================================================================
[10:0]     entry         Chain entry of the last pass (for a port-limit drop, chain_head)
[15:11]    port          Ingress port, as received
[29:16]    pkt_len       Packet length, as received
[37:30]    stack_len     Bytes in the stack, 0 to 128
[41:38]    passes        Passes taken, including the last one, 1 to 15
[42]       drop          The packet is dropped
[43]       frag_needed   The packet exceeds its MTU and must be fragmented
[46:44]    cause         Drop cause (table below), 0 when ``drop`` is low
[47]       (zero)        Always 0
[127:48]   meta          As received
=========  ============  ================================================================

Bytes of ``out_stack`` at and beyond ``stack_len`` are zero.

=====  ============  ============================================================================
Cause  Name          Condition, checked in this order
=====  ============  ============================================================================
1      port_limit    At admission the port's outstanding count is at or above its limit
2      parity        The chain entry fails its byte parity
3      bad_entry     The layer length exceeds ``LAYER_BYTES``, or an enabled field lies beyond
                     the layer
4      stack_budget  The stack would exceed the smaller of ``STACK_BUDGET`` and 128 bytes
5      mtu           The packet would exceed its MTU and the profile's drop bit is set
6      pass_limit    The entry asks for another pass and ``passes`` has reached ``PASS_LIMIT``
=====  ============  ============================================================================

A pass that drops the packet or marks it fragment-needed pushes no layer and ends the chain. The
stack then leaves as it was after the previous pass. When the MTU check fails and the profile's
drop bit is clear, the packet leaves with ``frag_needed`` set, ``drop`` clear and cause 0, and the
pass-limit check is not made. ``frag_needed`` and ``drop`` are never both set.

Chain table
-----------

The chain table holds 2,048 entries of 64 bits. Entry ``e`` is kept in macro ``e[10:8]`` at row
``e[7:0]``.

=========  ============  ======================================================================
Bits       Field         Description
=========  ============  ======================================================================
[10:0]     next          Chain entry of the next pass
[11]       next_valid    Another pass follows this one
[20:12]    template      Template pointer, 0 to 511
[27:21]    layer_len     Layer length in bytes, 0 to ``LAYER_BYTES``
[28]       ip_en         Write the IPv4 total length and update the IPv4 header checksum
[34:29]    ip_off        Byte offset of the IPv4 header within the layer
[35]       udp_en        Write the UDP length
[41:36]    udp_off       Byte offset of the UDP header within the layer
[43:42]    mtu_profile   MTU profile, 0 to 3
[55:44]    (reserved)    Ignored
[62:56]    parity        Bit ``56+i`` is the even parity of byte ``i`` (bits ``[8i+7:8i]``),
                         i = 0 to 6
[63]       (reserved)    Ignored
=========  ============  ======================================================================

``LAYER_BYTES`` is the longest layer that the block pushes. It is 40 in this release, and may be set
between 40 and 64 when the block is built. An entry is bad when ``layer_len`` exceeds
``LAYER_BYTES``, when ``ip_en`` is set and
``ip_off + 20`` exceeds ``layer_len``, or when ``udp_en`` is set and ``udp_off + 8`` exceeds
``layer_len``. A layer length of 0 is legal and pushes nothing.

Template table
--------------

The template table holds 512 templates of 64 bytes. Template ``t`` is word ``t[7:0]`` of pair
``t[8]``. The pair's low macro holds bytes 0 to 31 and its high macro bytes 32 to 63. Byte ``k``
of a 256-bit half is at bits ``[8k+7:8k]``. A pass uses the first ``layer_len`` bytes as its
layer, so that layer byte 0 becomes stack byte 0.

Length fields and checksum
--------------------------

The fix-up works on the layer before it is pushed. Multi-byte fields are big-endian. Let ``L`` be
the layer length and ``inner = pkt_len + stack_len``, with ``stack_len`` taken before the pass.

* With ``ip_en``, bytes ``ip_off+2`` and ``ip_off+3`` (total length) are set to
  ``(L - ip_off + inner) mod 65536``. Bytes ``ip_off+10`` and ``ip_off+11`` (header checksum)
  are updated incrementally, as in RFC 1624 (equation 3): ``HC' = ~(~HC + ~m + m')`` in 16-bit
  one's complement arithmetic, where ``HC`` and ``m`` are the checksum and total length held in
  the template, and ``m'`` is the new total length.
* With ``udp_en``, bytes ``udp_off+4`` and ``udp_off+5`` (UDP length) are set to
  ``(L - udp_off + inner) mod 65536``. The UDP checksum is left as the template holds it.
* Where the UDP length overlaps the IPv4 fields, the UDP length is written last. The checksum
  update always reads the template's own bytes.

Stack push
----------

A pass that is not dropped and not marked fragment-needed pushes its layer. With ``L`` the layer
length, the new stack holds layer bytes 0 to ``L-1`` at stack bytes 0 to ``L-1``, followed by the
old stack bytes 0 to ``127-L``. ``stack_len`` grows by ``L``.

The checks of a pass use the values from before the pass:

* stack: ``stack_len + L`` must not exceed ``min(STACK_BUDGET, 128)``;
* MTU: ``pkt_len + stack_len + L`` must not exceed ``MTU[mtu_profile]``;
* pass limit: when ``next_valid`` is set, ``passes`` (counting this pass) must be below
  ``PASS_LIMIT``.

Port limits
-----------

Each of the 32 ingress ports has an outstanding count. A descriptor taken at the input is
admitted when its port's count at the start of the cycle is below ``PORT_LIMIT[port]``. A release
in the same cycle does not make room for it. It then adds one to the count until
it enters the output buffer, after its last pass. A descriptor whose port is at or above its limit
is not admitted into its chain. It takes one pass slot, leaves with cause ``port_limit`` and is
never counted. A limit of 0 disables the port. A lowered limit acts on the next admission, and
packets already counted keep their count until they leave. An admission and a release on one
port in one cycle leave the count unchanged.

Register ring
-------------

The ring carries frames of 32-bit words. A frame is a header word followed at once by its data
words, one word per ``ring_clk`` cycle with ``ring_in_valid`` high. A cycle with ``ring_in_valid``
low before the last data word ends the frame, which is then discarded. A node forwards the words
of a truncated frame as they come, and the node that the frame is for discards it.

Header word
^^^^^^^^^^^

=========  =========  ===================================================================
Bits       Field      Description
=========  =========  ===================================================================
[31:30]    node       Destination node
[29]       response   0 for a command, 1 for a response
[28]       write      1 for a write, 0 for a read
[27]       done       In a response: 1 when the command was carried out. 0 in commands
[26:24]    space      Address space (table below)
[23:0]     index      Register address or table entry
=========  =========  ===================================================================

=====  =============  ==========  ================================================
Space  Contents       Data words  Index
=====  =============  ==========  ================================================
0      Registers      1           Register address (register map below)
1      Chain table    2           Entry ``[10:0]``; word 0 is bits [31:0]
2      Template low   8           Template ``[8:0]``; word k is bytes 4k to 4k+3
3      Template high  8           Template ``[8:0]``; word k is bytes 32+4k to 35+4k
4-7    (none)         0           Answered with done = 0
=====  =============  ==========  ================================================

A write command carries its data words; a read command carries none. Index bits above those
listed are ignored, so register addresses are ``index[7:0]``. In a template word, bits [7:0] hold
the lowest-numbered of its four bytes and bits [31:24] the highest. In a chain word, word 0 holds
entry bits [31:0] and word 1 bits [63:32].

Node behaviour
^^^^^^^^^^^^^^

A frame whose ``response`` bit is set, or whose ``node`` differs from ``ring_node_id``, is
forwarded unchanged one ``ring_clk`` cycle later. A command for this node is taken off the ring and
answered by one response frame: the command's header with ``response`` set and ``done`` filled
in, followed by the data words when a read was done. A response waits while the node forwards
other words, and is sent in consecutive cycles once the output is free. A frame whose header
arrives while the node sends the data words of a read response is dropped whole.

The ring carries one outstanding command at a time. A command that arrives while the node is
still answering the previous one is discarded without a response. The node is answering until the
last word of its response is on ``ring_out``. A command whose header arrives in that cycle or
later is taken. A command is answered with done = 0 when its space is 4 to 7, when the core is in
reset or leaves reset while the command is being carried out, or when the core has not carried it
out within 256 ``ring_clk`` cycles of the edge that takes the command's last word (for example
while the deparser holds the pipeline). Every command is idempotent, so a command answered with
done = 0 may be sent again. A command answered with done = 0 may or may not have taken effect (one
of space 4 to 7 never does), and one that takes effect does so before the next command is carried
out.

A command takes one pass slot in the core. Each table is read or written at the stage of the
pipeline that uses it, so a pass sees every table as it was when the pass was admitted.

Register map
^^^^^^^^^^^^

Registers are 32 bits wide. Unused bits read as zero and are ignored on write. Addresses not
listed, and writes to read-only registers, are answered with done = 1 and have no effect, and
reads of unlisted addresses return zero.

==============  ==================  ====  ===========  ============================================
Address         Name                Type  Reset        Description
==============  ==================  ====  ===========  ============================================
0x00 + p        PORT_LIMIT[p]       rw    0xFF         [7:0] outstanding limit of port p (0 to 31)
0x20 + p        PORT_COUNT[p]       ro    0            [7:0] outstanding count of port p
0x40 + k        MTU[k]              rw    0x3FFF       [13:0] MTU of profile k (0 to 3) in bytes,
                                                       [15] drop when exceeded
0x44            STACK_BUDGET        rw    0x80         [7:0] stack budget in bytes
0x45            PASS_LIMIT          rw    0x8          [3:0] most passes of one packet
0x48 + c        DROP_COUNT[c]       rw    0            [31:0] drops with cause c (1 to 6)
0x4F            FRAG_COUNT          rw    0            [31:0] packets marked fragment-needed
==============  ==================  ====  ===========  ============================================

The counters wrap at 2^32. Writing a counter sets it.

Where requests meet
-------------------

======================================  ======================================================
Requests                                Outcome
======================================  ======================================================
Ring write to a chain entry, and a      The command is admitted like a pass. Passes admitted
pass that uses that entry               before it read the old entry, passes admitted after it
                                        read the new one.
Ring write to a template, and a pass    As for the chain table: order of admission decides.
that uses it
Ring write of MTU, STACK_BUDGET or      As for the chain table: order of admission decides.
PASS_LIMIT, and a pass that checks it
Ring write of PORT_LIMIT, and an        As for the chain table: order of admission decides.
admission on that port
Ring read of a counter, and a pass      The read returns every pass admitted before the
that increments it                      command, and none admitted after it. No pass meets
                                        the read in the same cycle.
Ring write of a counter, and a pass     As for the read: passes admitted before the command
that increments it                      are counted before the write, which sets the value.
Ring read of PORT_COUNT, and an         The read returns the count at the start of the
admission or release on that port       command's admission cycle.
Admission and release on one port in    Net zero. The admission is judged on the count at
one cycle                               the start of the cycle, before the release.
Read and write of one recirculation     Never in one cycle on one macro: the write goes to
bank                                    the other bank (see the specification).
Core reset and ring reset               Independent: each resets its own domain, and the
                                        other domain keeps running (see below).
======================================  ======================================================

Resets
------

``rst`` resets the core and ``ring_rst`` the ring node. Each is sampled at the rising edge of its
own clock.

Core reset
^^^^^^^^^^

Let edge R0 be the first edge at which ``rst`` is sampled high and R1 the first edge after it at
which ``rst`` is sampled low.

* ``in_ready`` and ``out_valid`` are low after edge R0 and stay low until edge R1 + 1, when
  ``in_ready`` rises. A transfer at edge R0 itself (both handshakes were high before it) completes:
  a descriptor taken there is discarded with the packets in flight, and a packet taken there has
  left the block.
* Every packet held in the core is discarded. Port counts and drop counters return to zero, and
  the registers return to their reset values. The chain and template tables keep their contents.
* The ring node answers every command with done = 0 while the core is in reset and for 32 core
  cycles after it, and answers so any command that was being carried out when the reset began.

Ring reset
^^^^^^^^^^

While ``ring_rst`` is high, ``ring_out_valid`` is low and ring words are ignored, including words
of a frame that began earlier. The node leaves a ring reset outside any frame and takes the first
valid word after it as a header, so no frame may continue past the end of a ring reset. A command that the node was carrying out is abandoned without a
response. The core keeps forwarding packets. A command that the core had taken and not yet
admitted is discarded, and one already admitted completes.
