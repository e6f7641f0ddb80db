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
the skew alone is larger than the setup miss. The tree is the next thing to fix, before routing
is judged: the 32 clock gates split the register tree into gated branches that the builder
balances only coarsely, and the clock wires cross the whole 365 um north band from the west pin.

``scripts/scan_shift.sh`` on a netlist written from the same database shifted a pattern through
all 24 chains: 23 chains of 396 or 397 core flip-flops and one of 353 ring flip-flops, each
delivering its pattern (``SCAN PASS: 24 chains``, 73 s).

Not checked in this run: routed parasitics and the timing of the shift mode.
