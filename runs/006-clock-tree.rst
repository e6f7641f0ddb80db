Run 006: first clock tree
=========================

The placed database of :doc:`005-placement` was stitched into scan chains and given clock trees
with the flow of commit 5cd1017 (``make final``, eight threads). Both trees start at their
west pins and use BUFx4, BUFx8 and BUFx12f of the LVT flavour, with clock wires estimated on M5.
The 22 SRAM clock pins were taken off before the tree was built and hung on the register tree
afterwards. The SDC was then read again with the tree built, and setup and hold were repaired
at SS and FF::

    Before repair: setup WNS -218.7 ps, hold WNS -112.3 ps
    After repair: setup WNS -122.6 ps, TNS -1018.3 ps; hold WNS 5.2 ps, TNS 0.0 ps

``make clock-report`` on the same database (late arrivals, with the constraints' derates, wires
from placement):

=========  ==========  =====  ===========  ==========  ==========
Corner     Clock       Sinks  Mean (ps)    Skew (ps)   Plan
=========  ==========  =====  ===========  ==========  ==========
SS         clk flops   9,113  503.5        173.8       300 / 40
SS         clk SRAMs   22     460.5        100.1
SS         ring_clk    353    252.3        95.2
FF         clk flops   9,113  315.3        143.4
FF         clk SRAMs   22     303.8        72.5
=========  ==========  =====  ===========  ==========  ==========

The insertion delay is two thirds above the plan's 300 ps and the skew four times its 40 ps, and
the skew alone is larger than the setup miss. Late arrivals at SS, grouped by unit and by whether
a clock gate drives the flip-flop's branch (placement wires)::

    unit            gated  flops   min ps  mean ps  max ps
    u_recirc_ctrl   no     1,091   443.9   480.7    492.7
    u_admit         no       552   473.4   487.2    497.3
    u_exit          yes    2,302   459.9   513.6    540.1
    u_fixup         yes      458   522.5   531.5    545.5
    u_template      yes      320   518.9   524.5    542.3
    u_shifter       yes    2,451   482.7   506.8    617.7
    u_recirc_buf    no        64   481.4   515.4    580.6

The gated branches arrive 25 to 50 ps after the free ones, and the shifter's eight gates, each
driving about 300 flip-flops across a 90 um column, reach 618 ps at their far ends. The SRAM
wrappers' flip-flops in the macro channels are the latest of the free sinks. The next tree run
must balance the gated branches against the free ones, and the shifter's gates need smaller
groups.

A repeat of the tree with ``-balance_levels`` added to ``clock_tree_synthesis`` (on a copy of the
stitched database, not committed) gave the same mean arrival (504.2 ps) and the same slack after
repair (-122.6 ps setup, +5.2 ps hold), so that option does not balance these branches.

``scripts/scan_shift.sh`` on a netlist written from the same database shifted a pattern through
all 24 chains: 23 chains of 396 or 397 core flip-flops and one of 353 ring flip-flops, each
delivering its pattern (``SCAN PASS: 24 chains``, 73 s). The same simulation on a netlist with
chain 5 cut after its hundredth flip-flop (``tests/cases/scan/broken_link.tcl``) failed with
``SCAN FAIL``, as it must.

Some of sign-off's checks were run on this database in place of the final one (a copy of the
configuration with ``files.odb`` pointing at ``10_cts.odb``, not committed):

==========  ======  ===============================================================================
Check       Result  Detail
==========  ======  ===============================================================================
crossings   PASS    5 of 5 items, with the three ``[[crossing]]`` entries of commit 1afea35
placement   PASS    4 of 4 items
size        PASS    49,231 logic cells against the ceiling of twice the planned 50,000
macros      PASS    15 of 15 items
structure   FAIL    ``in_desc[47:30]`` unread and ``out_desc[47]`` constant, both as the interface
                    specifies: listed under ``[[allow]]`` since
grid        FAIL    10,506 supply pins of tree and repair cells on no net: ``cts.tcl`` now runs
                    ``global_connect`` before it saves
structure   PASS    7 of 7 items, run again with the ``[[allow]]`` entries
gatesim     PASS    24 of 24 items: every testbench run on the synthesized netlist and on the
                    netlist of this database, scan inserted, from random and all-ones starts
equiv       PASS    6 of 6 items in 26 s, the netlist of this database against the synthesized
                    one with ``scan_en`` at 0
rtl         PASS    7 of 7 items in 222 s, the same netlist against the RTL; 4 of 33,922 compare
                    points rest on 20,000 random cycles instead of a proof
==========  ======  ===============================================================================

Not checked in this run: routed parasitics and the timing of the shift mode.
