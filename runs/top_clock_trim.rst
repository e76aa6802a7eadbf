Top: clock trim on the routed database
======================================

``flow/clock_trim.tcl`` was run by hand, at 4 threads, on a copy of the routed
top of commit 139a2a6 (``9_route.odb`` with its extracted ``9_route.spef``).
It ran twice, and after each pass the database was extracted again and
measured by the flat clock-target script (``scripts/clock_targets.tcl``, with
the top's netlist and SPEF pointed at the copy). A step makes a cell faster (a
faster flavour, or the next size up on the H-tree), and nothing is slowed.

=============================================  ============  ============  ============
tap spread / skew, ps                          SS            TT            FF
=============================================  ============  ============  ============
routed (``9_route``)                           33.8 / 162.1  29.2 / 138.5  26.0 / 124.7
first pass (``10_trim``)                       19.9 / 154.4  12.7 / 129.6  9.0 / 115.3
second pass, flavours only (``TRIM_SIZES=0``)  10.0 / 154.1  6.5 / 128.7   4.3 / 113.3
=============================================  ============  ============  ============

The first pass changed 194 cells (181 to SLVT, 14 grown) and rerouted 26
nets. Its detailed route took most of the stage's 43 minutes and ended with
no violation. The second pass changed 55 flavours, rerouted nothing and took
39 seconds. It is needed because the rerouted nets of the first come back with
other lengths.

Two passes meet the 15 ps tap spread at every corner, but skew stays at 154 ps
at SS. On the routed build the lane's own tree spreads its registers over
79.6 ps, the strip's local trees over 93.9 ps, and the SRAM lead is 55.4 ps at
the top and 61.0 ps in the lane, against budgets of 30 and 50 ps. Those need
work in the lane's and the strip's trees, which the trim can barely reach.

Not run on the trimmed database: setup and hold, the ECO, the views, the
SLVT share, idle power and sign-off. The stage is not yet in the make chain.
The proposed chain is trim, extract, trim with flavours only, extract, and then
the ECO, which needs a stage variable in ``flow/extract.tcl`` and
``flow/eco.tcl``.
