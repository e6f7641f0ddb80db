Run 007: first routing attempt, stopped
=======================================

The clock-tree database of :doc:`006-clock-tree` was routed with the flow of commit 5cd1017
(``make final``, eight threads). Global routing converged with no overflow::

    Global route: usage 29.41%, overflow 0 (worst H 0, worst V 0)
    Global route timing: setup WNS -341.0 ps, TNS -21989.5 ps; hold WNS -14.6 ps

The global-route parasitics cost another 218 ps of setup slack against the placement estimate of
the clock-tree stage. Detailed routing was started anyway, to learn how the router copes with the
macro channels, and was stopped after 40 minutes in its first iteration::

    Completing 70% with 21499 violations.
    elapsed time = 00:17:15, memory = 32068.95 (MB).

The first iteration had not ended, and timing was far from met, so the run could not give a
routed database that sign-off would judge. No GDS was written.

The next route should start only once the tree is balanced (:doc:`006-clock-tree`) and the setup
slack with global-route parasitics is close to zero. The global-route timing shows where the
wires cost most; the report is ``build/pnr/reports/route_setup.rpt`` of this run (not kept).
