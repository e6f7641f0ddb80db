Run 003: RTL changes for the placed paths
=========================================

Commit c1ba496 changed the RTL for the paths of :doc:`002-first-placement`, keeping every stage,
cycle number and the latency:

* The fix-up's picks of the template's total length and checksum, the new length values and the
  field positions (one-hot) are registered in TEMPLATE, so FIXUP only adds and inserts.
* SRAM enables and addresses come from registered candidates and one-hot selects. Chain and
  template reads are speculative, and the control word is written into a slot chosen one cycle
  earlier and taken only when the pass continues.
* Each 32-byte shifter column has its own copies of the selects, so no select drives more than
  257 loads.
* ``rst`` reaches only ``core_reset``, ``in_ready`` and ``out_valid``.

Logic depth on the synthesized netlist (``make synth``, SS, ideal clocks, no wires; slack in ps
and logic levels without buffers and inverters):

====================================  ===============  ===============
Path                                  Before           After
====================================  ===============  ===============
FIXUP register                        151.8 / 18       347.4 / 14
Chain macro to template macro         395.4 / 7        446.8 / 5
Chain macro to CHAIN pass registers   256.9 / 11       364.1 / 7
TEMPLATE to control macro             162.7 / 19       460.7 / 9
ADMIT to chain macro                  206.8 / 12       445.4 / 4
Stack macro to SHIFT1                 451.4 / 6        533.7 / 3
``in_ready``                          238.1 / 13       443.8 / 10
====================================  ===============  ===============

Synthesis then gave 54,658 cells (was 57,888), 9,466 flip-flops (9,113 on clk, 353 on ring_clk),
an SLVT share of 11.6% and a worst slack of +241.9 ps. Every testbench run passes, the mutant
check catches 27 of 30 and 18 of 20, and coverage is 99.6% of lines and 99.3% of branches
(``signoff run --only design,bench,mutants,coverage`` on this commit). The old and new RTL gave
the same values at every core port in 20 runs of the testbench's stimulus.
