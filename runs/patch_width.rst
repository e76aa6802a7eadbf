Patch width 8, strip registers on lane outputs, scan_en at the shift period
===========================================================================

Three changes went into these runs together. The lane's first synthesis gave
11,005, 13,316 and 15,259 cells at ``PATCH_W`` 4, 6 and 8, so the width went
to 8, the one nearest the 21,000 cells planned for a lane as placed; the model
and the cases were made again at that width, and the bench passed all its runs
on them. At the top, ``sts_busy``, ``win_valid`` and ``win_offset`` now meet a
register in the strip before any logic, which took the worst lane-output path
from 14 gate levels (699 ps placed) to 3 (132 ps). The flow SDC gives paths
from ``scan_en`` four func periods (4704 ps, under the 5000 ps shift period),
since sign-off holds it at 0 in func; they were all of the top's failing paths
in `top_scan_enable`_.

==========================  ==================  ==================
figure                      before              after
==========================  ==================  ==================
lane cells, placed          13,588              15,554
lane WNS, detailed (ps)     -3.8 (62.6)         78.3
lane WNS, route trial (ps)  -151.1              -96.1
lane start utilization      27.6%               31.3%
top cells, placed           14,633              13,842
top WNS, detailed (ps)      -206.7 (38.7)       100.5
==========================  ==================  ==================

Figures in brackets leave out paths from ``scan_en``. Both levels now meet the
placed target (no worse than -59 ps) with every path counted. The route trial
has no overflow, at 31.3% and not at 53%: the lane's core is still set by its
macros (151.9 um of height against 124.5 um from the utilization), which is
listed in signoff/pending. Its slack after global route falls to -96 ps on
the align stage's fan-out across both pin channels, which the flow does not
repair after global route yet.

.. _top_scan_enable: top_scan_enable.rst
