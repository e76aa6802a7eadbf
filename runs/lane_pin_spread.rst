Lane pins four tracks apart
===========================

The Liberty arc of ``win_offset[10]`` had come out shorter than the lane's
own timing by more than the check allows (21.56 ps at SS against 14.29) on
the lane of commit 87615b2, and `lane_views_parasitics`_ had traced it to the
port's own wire: 27.2 um with 22 vias from an output buffer 7.6 um away,
among pins crowded at the east end of the pin edge.

Change
------

``flow/floorplan_lane.tcl`` places the pins with ``place_pins
-min_distance 4 -min_distance_in_tracks`` (was 2): at least four M5 tracks,
0.192 um, between neighbours. The pin edge and the layers stay as they were.

================================  ==================  ==================
lane pins (the abstract's LEF)    two tracks          four tracks
================================  ==================  ==================
signal pins                       245                 245
span along the edge               2.03 to 63.37 um    2.03 to 64.81 um
least distance                    0.096 um            0.192 um
pins within 6 um of the east end  63                  32
``win_offset[10]``                x = 60.78 um        x = 22.00 um
================================  ==================  ==================

The east-end count takes the pins within 6 um of the last one; the earlier
record counted 56 in x = 58 to 64 um on the same lane.

Build
-----

The lane was made by ``make lane-views`` of commit 64a87cf with the change
(the same change is commit c49cca4, whose floorplan script differs from it
in a comment only), from synthesis in an empty build folder at 4 threads,
and ``make liberty-check`` then ran on it.

==============  ======  =================================================
stage           time    result
==============  ======  =================================================
global place    70 s
clock tree      122 s   WNS +34.6 ps, hold +9.9 ps, 17,445 cells
global route    158 s   WNS +27.8 ps, hold +9.1 ps, overflow 0
detailed route  1955 s  WNS +77.4 ps, hold -13.7 ps (before the ECO)
ECO             1069 s
final           30 s    WNS +26.8 ps, hold +4.7 ps, 17,744 cells, 2,265.3
                        um2
==============  ======  =================================================

Liberty check (``make liberty-check``, each view against the routed lane's
own timing, 938 arcs a corner):

======  ===================================  ==============================
corner  worst difference                     ``win_offset[10]`` rise / fall
======  ===================================  ==============================
SS      -6.71 ps (``sts_busy``), PASS        -5.67 / -4.38 ps
TT      -4.96 ps (``sts_busy``), PASS
FF      -4.10 ps (``scan_out[2]``), PASS
======  ===================================  ==============================

On the lane of commit 87615b2 the same check had failed at every corner on
``win_offset[10]`` alone (-21.56, -15.35 and -12.74 ps on the rising edge).

Both levels on this lane
------------------------

Commit c49cca4 was then checked out in the same build folder, the lane's
GDS made, and the top made by ``make`` from synthesis at 10 threads, beside
the top of commit d733b9a for its first hour (`top_lane_budget_eco`_). The
lane's first ``signoff`` run stopped on its missing GDS (``make lane-views``
does not write it) and was run again after ``make`` had written it.

=================  ======  ======================================================
top stage          time    result
=================  ======  ======================================================
clock tree         257 s   WNS +94.7 ps, hold +10.1 ps, 15,117 cells
global route       1020 s  WNS +78.8 ps, hold +3.3 ps, overflow 0, 17,263 cells
detailed route     1417 s  WNS +166.5 ps, hold -45.5 ps (before the ECO); 0
                           router violations
first clock trim   945 s   269 cells changed, 4 grown, 9 nets rerouted; router
                           3, then 0; tap spread 6.9 / 4.6 / 8.2 ps
second clock trim  53 s    one cell changed, nothing rerouted
first ECO pass     1641 s  876 lane inputs held to a budget; 14 clock drivers
                           sized; hold repair stopped after 4 buffers
                           (RSZ-0064); 27 delay buffers at the lanes' scan
                           inputs; 560 nets rerouted; router 576, 22, 12, 0
second ECO pass    1103 s  1 hold buffer and 2 delay cells at pins; 131 nets
                           rerouted; router 119, 1, 0; no pin without access
final              43 s    WNS +70.8 ps at SS, hold +4.7 ps at FF, 17,598
                           cells, 2,784.5 um2
=================  ======  ======================================================

``signoff run`` with ``--record`` on commit c49cca4:

=====  ==================================================================
level  result
=====  ==================================================================
lane   SIGNOFF OPEN, 28 passed, open only on the die-area goal; setup
       +33.2 ps at SS, hold +25.5 / +14.9 / +10.1 ps, output hold at FF
       +23.0 ps; clock slew 20.7 ps, data slew 269.3 ps; IR 0.37% VDD,
       0.30% VSS; mutants 29/30 and 18/20; coverage 100% / 100%
top    SIGNOFF OPEN, 26 passed, open on the IR drop (the ``tool:`` row,
       4.698% and 4.702%), the lane's verdict and the die-area goal; setup
       +145.1 ps at SS, hold +19.1 / +14.6 / +9.1 ps; clock slew 50.1 ps at
       TT, data slew 228.3 ps; mutants 28/30 and 19/20
=====  ==================================================================

Our own checks on that folder:

=============================  =============================================
check                          result
=============================  =============================================
flat timing                    setup +33.2 / +244.4 / +333.6 ps, hold +19.1
                               / +14.6 / +9.1 ps at SS / TT / FF in ``func``,
                               the same hold in ``shift``
lane budgets                   held in every placement, both modes, every
                               corner; top side setup +4.1 ps at SS, hold
                               +6.6 ps at FF; lane side setup +40.5 ps at SS,
                               hold +12.9 ps at FF
tap spread                     9.2 / 2.7 / 5.8 ps
insertion                      538.3 / 408.1 / 334.5 ps
skew                           100.8 ps at SS (missed), 77.1 TT, 64.3 FF
hold buffers                   lane 5.1%, top 7.5% of cell area
SLVT                           lane 8.5%, top 4.9% of cells
idle power                     4.8% of the workload's cell power
IR sum                         VDD 1.16%, VSS 2.08% (at most 2.5%)
scan shift, four-state         pass
=============================  =============================================

The skew misses by 0.8 ps at SS. Its parts at SS: the lanes' trees spread
45.5 ps over their registers (35.5 ps in the lane of commit 87615b2) and
clock the window SRAM ``u_win5`` 74.2 ps ahead of the registers that drive
it (42.9 ps), the strip's trees spread 37.8 ps and the taps 9.2 ps. The
pins' spacing moved the lane's placement, and the tree builder made a less
even tree from it; the top of commit d733b9a on the lane of commit 87615b2
met at 79.6 ps. No lane was built again to mend it in this session.

.. _lane_views_parasitics: lane_views_parasitics.rst
.. _top_lane_budget_eco: top_lane_budget_eco.rst
