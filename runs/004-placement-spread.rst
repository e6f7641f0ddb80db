Run 004: placement that spread, and its fix
===========================================

The netlist of commit c1ba496 was placed with the flow of commit 47619cb, in which global
placement was timing-driven and ran to its default overflow target of 10%. Repair ended at a
worst setup slack of -812.7 ps, and the short global route of the place stage reported::

    Global route: usage 103.62%, overflow 2381080 (worst H 49, worst V 46)
    [INFO GRT-0018] Total wirelength: 5938257 um

The layout picture showed the logic band evenly filled, but the estimated congestion map was
saturated over the whole north band. The nets themselves were far too long: the half-perimeter
wire length of the globally placed design was 4.68 m, against about 1.3 m that the byte-column
data flow needs. A two-pin net from the stack macro of bytes 96 to 127 (east, south band) ran to
its bank-mux cell at the west edge of the core, and the repair buffers on it wandered across the
band. The worst path, a stack macro read into SHIFT1, spent 1.1 ns in such wires.

Two causes were found, each measured on the same netlist:

* Timing-driven placement, with the ideal-clock misses of an unbuffered netlist, pulled cells away
  from their data flow. Without it, global placement reached 1.30 m of HPWL.
* The last iterations toward 10% overflow lengthened the wires from 1.2 m to 4.7 m. Stopping at
  20% (``place_overflow``) avoids them.

Both are in the flow of commit 2ce13ed onwards.

=====================================  ===============  =================
Figure (SS, ideal clocks)              Before           After
=====================================  ===============  =================
HPWL after global placement            4.68 m           1.30 m
Worst setup slack after repair         -812.7 ps        +2.0 ps
TNS after repair                       -1,287.8 ns      0
Global route usage                     103.62%          26.46%
Global route overflow                  2,381,080        301
=====================================  ===============  =================

The "after" column is from the routability-driven placement without the overflow stop. The
committed flow uses both changes; its figures are in :doc:`005-placement`.
