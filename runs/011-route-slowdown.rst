Run 011: run 010's database routed again, and a global-route layer trial
========================================================================

Detailed route of run 010's global-route database (flow of commit 68ccf9b up to global route),
with ``route.tcl`` of commit 33d6db0 (a marker report after every iteration, and a route with
markers goes on to the final views), at eight threads. A trial of global-route layer
adjustments ran beside it from run 010's tree. Both were stopped; neither reached the final
views.

Detailed route
--------------

The route repeated run 010's first iteration exactly, as it should at the same thread count
(``make route`` log)::

    Completing 100% with 28918 violations.
    elapsed time = 01:12:37, memory = 30454.56 (MB).
    [INFO DRT-0199]   Number of violations = 35650.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0      1   4803    159   1113     18    981     31    212     27    272     13     22
    eolKeepOut           0      0   8667      0   1946      0   1821      0    183      0     27      0      0

It was stopped in the second iteration at 80%, with 13,729 markers, after 2 h 20 min. Run 009,
on a database with 582 hold buffers against 702 here, had routed in 1 h 35 min in all. The
router writes its marker report only after an iteration other than the first, so no marker map
of this database was read.

What the global route showed: its first pass overflowed in 107 gcells, 81 of them in the strip
between the macro rows below the first template pair's pin-side channel (x 200 to 260 um, y 40
to 60 um) and 10 over the chain SRAMs (``reports/grt_congestion.rpt``, counted in 20 um tiles),
before 13 extra iterations cleared them. The middle row's pin-side channels held no rows (see run 012), so every
driver and hold buffer of those SRAMs' pins stood at the channel mouths.

Trial: less of M2 and M3 for the global router
----------------------------------------------

56% of the first iteration's markers were on M2 and 21% on M3, while global route had used 37%
and 46% of them. The trial gave the global router adjustments of 0.5 on M2 and 0.4 on M3 (0.25
elsewhere) in ``grt.tcl`` on run 010's tree (``build/pnr_b``, not committed):

=================================  ==============  ==============
Global route                       Run 010         Trial
=================================  ==============  ==============
Usage, first pass                  30.63%          35.56%
Wire length (um)                   1,797,117       1,887,720
Vias                               772,073         853,176
Router time                        11 min          38 min
Setup before repair (ps)           -483.9          -397.2
Setup TNS before repair (ns)       -32.4           -50.6
Setup after design repair (ps)     -412.6          -894.7
Buffers of design repair           342             652
Setup after setup repair (ps)      +10.0           -204.9
=================================  ==============  ==============

The wires went up to M4 to M7 with longer detours, design repair doubled its buffers, and the
setup repair ended 205 ps short (worst at ``u_ring_cdc.ack_data[0]``). The trial was stopped
during hold repair (1,495 endpoints) and the change was not kept.

Decision
--------

Both runs were stopped for run 012, whose floorplan keeps rows in the pin-side channels and
took global route to 258 hold buffers and 26.5% usage.
