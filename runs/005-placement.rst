Run 005: placement that meets setup with ideal clocks
=====================================================

The netlist of commit c1ba496 was placed with the flow of commit 2ce13ed (``make place``, eight
threads). Global placement is routability-driven and stops at 20% overflow; the place stage
buffers ports and ``scan_en``, repairs slew and capacitance, legalizes, and repairs setup at SS.

The floorplan stage derived the core from the measured areas::

    (32,351 um2 of macros + 7,559 um2 of cells) / 0.48 -> 364.7 x 228.0 um
    Core 365.418 x 227.610 um, die 369.738 x 231.930 um, utilization 48.0%

The core is 0.7 um wider than 48% gives, because the middle macro row and its channels need
365.4 um. The place stage ended with::

    Worst setup slack: 0.0 ps
    Total negative slack: 0.0 ps
    Cells: 67017, cell area 9876 um2, utilization 50.8%
    Global route: usage 27.75%, overflow 320 (worst H 16, worst V 10)

The 67,017 placed cells leave out the 4,972 tap cells and the 22 macros. The cell check finds no
removed cell in ``8_place.v`` and an SLVT share of 9.56%. The closest path groups, by the units at
their ends::

    start -> end                  paths   worst ps
    u_input -> u_admit                6        0.0
    u_ring_cdc -> u_ring_cdc          1        1.7
    u_chain -> u_pass_ctrl            3        2.0
    u_chain -> u_template            23        2.5
    u_template -> u_fixup             7        2.6
    port -> u_exit                   13       90.9
    u_exit -> port                   19       91.2

The placement meets setup with no margin. The clock tree, its skew and the routed parasitics will
take some of it, and hold is not repaired at this stage. The global route overflow of 320 comes
from a short estimate of three iterations. The placed instance count is 34% above the planned
50,000, at the narrowest allowed layer (:doc:`001-trial-synthesis`).

Not checked in this run: hold, IR drop, and routing beyond the estimate.
