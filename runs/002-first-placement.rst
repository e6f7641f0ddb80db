Run 002: first placement at 1.0 GHz
===================================

The first full-size placement used the netlist of commit de882df (``LAYER_BYTES`` 40, 57,888
cells) and the flow of ``make place``: global placement, ``repair_design``, detailed placement
and ``repair_timing`` at SS with ideal clocks and placement parasitics. It reached a worst setup
slack of -258.6 ps and a TNS of -171.7 ns, against the target of -50 ps.

The report grouped by the units at each end showed that the misses were in the RTL's structure,
not in the floorplan::

    start -> end                  paths   worst ps
    u_pass_ctrl -> u_fixup           18     -258.6
    u_pass_ctrl -> u_shifter          2     -217.1
    u_chain -> u_template            24     -215.1
    u_chain -> u_pass_ctrl            2     -188.7
    u_pass_ctrl -> u_recirc_buf       7     -182.3
    u_input -> u_chain                4     -170.4
    u_recirc_buf -> u_shifter         3     -139.4
    port -> u_exit                   13      -59.6
    port -> u_input                   6      -26.4

The worst path ran from the TEMPLATE-stage field offsets through the length additions, the
16-bit picks at byte offsets, the one's complement sum and the insertion into the FIXUP register,
about 25 logic levels. The SHIFT1 selects each drove up to 2,931 loads. The SRAM enables waited
for the admission and entry checks, and ``rst`` (400 ps of input delay) reached the hold
register's reset.

The fix is in the RTL and is recorded in :doc:`003-rtl-timing`.

Not checked in this run: hold, the clock tree, and routing beyond the placer's estimate.
