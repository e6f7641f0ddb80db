Run 008: clock tree with column select gates and gate balancing
===============================================================

Two fixes for the skew of :doc:`006-clock-tree` were put into one run, on the RTL of commit
7e092e4 and the flow of commit 25c33d8 (``make cts``, eight threads):

* RTL: the clock report of run 006 showed that the latest clk sinks were the 47 select copies of
  the four shifter columns, all behind one clock gate and up to 276 um from it, at 610 to 618 ps
  against a mean of 504 ps. Each column's copies now have their own gate.
* Flow: ``cts.tcl`` moves each gated group as a whole towards the mean of the ungated flops, by
  adding or bypassing a delay buffer ahead of its gate. Before its first round the worst group was
  23.3 ps off, and after four rounds 16.5 ps.

The rerun placement met setup with ideal clocks again (worst slack +1.0 ps, TNS 0, 67,419 cells,
global route estimate 29.2% with 252 overflow). After the tree and its repair::

    Before repair: setup WNS -132.3 ps, hold WNS -91.2 ps
    After repair: setup WNS -37.3 ps, TNS -629.7 ps; hold WNS 7.7 ps, TNS 0.0 ps

``make clock-report``, late arrivals with the constraints' derates and placement wires:

============================  ===============  ===============
Figure                        Run 006          Run 008
============================  ===============  ===============
SS clk flops, mean (ps)       503.5            445.6
SS clk flops, skew (ps)       173.8            139.9
SS clk SRAMs, mean (ps)       460.5            415.5
SS port-path flops, worst     not reported     44.8 ps from the mean
FF clk flops, mean (ps)       315.3            279.3
FF clk flops, skew (ps)       143.4            101.4
Setup WNS after repair (ps)   -122.6           -37.3
Hold WNS after repair (ps)    +5.2             +7.7
============================  ===============  ===============

The setup miss after the tree is now within 4% of the period. The two fixes were not run apart, so
their shares of the gain are not known. The skew is still three times the plan's 40 ps, and the
insertion delay half again its 300 ps. Signoff's port-register rule (within 30 ps of the mean on
ASAP7) is missed by 14.8 ps at SS.

Not checked in this run: routing, and the timing of the shift mode.
