Run 010: clock wire repair, wider global-route margins and the repair stage on routed wires
========================================================================================

Flow of commit 68ccf9b, RTL of commit 7e092e4, ``make final`` at eight threads. Run 010 rebuilt
every stage, and up to the tree it repeated run 009's figures exactly (same tree report), so the
changes below start at the tree.

Cause and fixes
---------------

Clock slew. The clocks check allows 60 ps at the clock pins at TT. On the run-009 tree, timed at
TT on placement wires, 40 clock pins were over it, the worst at 300 ps::

    299.6 u_shifter.g_column[3].fine_select[3]$_DFF_P_/CLK  driver clkbuf_1_0_0_u_shifter.g_column[3].column_select_clk (BUFx12f, fanout 4)
    162.0 u_recirc_buf.g_bank[0].u_stack0.last_address[1]$_SDFF_PP0_/CLK  driver clkbuf_5_5_0_clk_buffered_regs
    131.8 u_exit.second_desc[11]$_DFF_P_/CLK  driver clkbuf_4_0__f_u_exit.second_desc_clock

The leaves behind the shifter's per-column clock gates and the exit descriptor gate drive a few
flops that lie far apart, and the tree builder does not buffer those wires. ``cts.tcl`` now runs
``repair_clock_nets`` with an 80 um limit after the tree and again after the SRAMs are joined
(33 and 23 buffers). The SRAM pin driver is a BUFx12f in place of a BUFx8.

Global-route margins. In run 009 the extracted wires cost 50 ps of setup and 21 ps of hold against
the global-route estimate. ``grt.tcl`` now repairs setup to +50 ps on that estimate, which reached
+10.0 ps (877 cells resized, 501 of them to a faster threshold flavour, 102 buffers). A hold margin
of 30 ps was tried as well. It left 9,007 endpoints short, most of them the shift paths into SI,
and the hold repair had not ended after 25 minutes, so hold keeps its 10 ps margin and the rest is
left to the repair on extracted wires. The paths from ``scan_en`` to the SE pins are left out of
hold repair, because both modes hold ``scan_en`` constant.

Repair on routed wires. A new stage, ``eco.tcl``, extracts the routed database, repairs slew,
capacitance, setup (sizing and threshold swaps) and hold on the extracted wires, legalizes the new
and resized cells with all others held, removes the wires of every net whose pins changed, and
routes those nets again globally and in detail. Trials of OpenROAD on a small routed block (the
flow's own test design, routed by the stock flow) showed three limits of the tool, which the stage
works around:

* ``repair_timing`` stops with RSZ-0074 when a setup move rebuilds a net's buffering, because the
  global router cannot rebuild the trees of wired nets from their guides. The setup moves are
  limited to sizing and threshold swaps.
* Without ``global_route -start_incremental``, the first change crashes in the global router's
  net callback (``GlobalRouter::addDirtyNet``).
* The detailed router can leave a neighbouring net open (DRT-0206) and prints the net names outside
  the log. The stage then routes every net with a pin within 5 um of a changed cell again.

Figures
-------

Tree (``logs/cts.log``)::

    [INFO RSZ-0048] Inserted 33 buffers in 22 nets.
    Gate balance round 2: ungated mean 460.1 ps, worst group 54.5 ps off, 0 buffers added, 0 bypassed
    [INFO RSZ-0048] Inserted 23 buffers in 18 nets.
    After repair: setup WNS -61.4 ps, TNS -1242.7 ps; hold WNS 8.7 ps, TNS 0.0 ps

Clock pins over 60 ps at TT on placement wires fell from 40 to 7. Three of those left are the
lower chain SRAMs (84 to 86 ps): their pin driver should stand beside the clock pin, which lies at
the macro's top edge under the upper macro, and legalization moved it 44 um down, below the stack.
The other four (62 ps) are flops of ``u_pass_ctrl.fixup_clock``. The clock report at SS
(``make clock-report``, placement wires) reads:

.. code-block:: text

   clock      sinks   count    min ps   mean ps    max ps   skew ps
   clk        flops    9113     413.2     470.3     572.3     159.1
   clk        ports    1397     446.9     490.8     522.4      75.5
   clk        srams      22     376.0     440.1     516.9     140.9
   ring_clk   flops     353     225.6     251.2     355.3     129.7
   clk: 1397 flops on port paths, worst 52.1 ps from the mean of all its flops

Run 009's tree had 38.8 ps there. The wire buffers delay some gated groups, and the balancing
loop can only delay early groups, not hasten late ones.

Global route (``logs/grt.log``)::

    Global route: usage 30.63%, overflow 0 (worst H 0, worst V 0)
    Global route before repair: setup WNS -483.9 ps, TNS -32421.9 ps; hold WNS -33.9 ps, TNS -568.6 ps
    [INFO RSZ-0051] Resized 877 instances: 369 up, 7 up match, 0 down, 501 VT
    [INFO RSZ-0032] Inserted 702 hold buffers.
    Global route: usage 30.91%, overflow 0 (worst H 0, worst V 0)
    Global route after repair: setup WNS -46.5 ps, TNS -677.9 ps; hold WNS 10.0 ps, TNS 0.0 ps

The setup repair reached +10.0 ps. The hold buffers and their legalization then took it to
-46.5 ps, worst at ``u_admit.port_full[20]`` and the free map of ``u_recirc_ctrl``, both in the
admission loop.

=====================  ==========  ==========
Global route           Run 009     Run 010
=====================  ==========  ==========
Setup WNS (ps)         -37.4       -46.5
Setup TNS (ns)         -0.18       -0.68
Hold WNS (ps)          +9.8        +10.0
Hold buffers           582         702
Usage                  30.8%       30.9%
=====================  ==========  ==========

The detailed route of run 010 started from this database at 8 threads. Its first iteration ended
after about 1 h 40 min with 35,650 markers, and the second stood at 27,809 markers at 40% after
another 26 minutes, when this record was written. Run 009 finished all of its detailed route in
1 h 35 min. For about 25 minutes of the first iteration a four-thread ``make ci`` ran beside it, so
the two times are not strictly comparable.

What was not done
-----------------

* ``eco.tcl`` has run only on a small routed block of the flow's test design, not on this design,
  so ``make final`` does not call it yet.
* The chain SRAMs' clock pin drivers need a legal site beside the pin, and the late gated groups a
  way to be made earlier. Neither is in the flow yet.
* No ``signoff run`` has been made on run 010.
