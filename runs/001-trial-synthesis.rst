Run 001: trial synthesis and the layer width
============================================

The first synthesis of the full RTL set the layer width. Both runs used ``make synth`` (ORFS
synthesis at SS on the approved view, four threads, ideal clocks and no wires) on the RTL of commit
2c396ca, once as committed (``LAYER_BYTES`` 64) and once with the package value set to 40 in a
copy of ``rtl/``.

===========================  =================  =================
Figure                       LAYER_BYTES = 64   LAYER_BYTES = 40
===========================  =================  =================
Cells                        62,073             57,888
Flip-flops                   9,766              9,190
Flip-flops on ring_clk       353                353
Buffers and inverters        14,736             13,907
Standard-cell area (um2)     7,872              7,330
SLVT share                   10.88%             10.63%
Worst setup slack (ps)       +98                +143.5
===========================  =================  =================

The count is well above the planned 50,000 at both widths, before scan, repair and the clock tree
add their cells. About a sixth of the cells are the inverters that the QN-only flip-flops need.
The narrower layer is nearest the plan, so ``LAYER_BYTES`` is set to 40. Layers of 41 to 64 bytes
then take a second pass, as the requirements accept.

The flip-flops leave room in the scan budget. At 40 bytes, 8,837 core flip-flops fill 23 chains of
at most 500 to about 385 each, and the 353 ring flip-flops fill the 24th.

Not checked in this run: timing with wires or a clock tree, and hold.
