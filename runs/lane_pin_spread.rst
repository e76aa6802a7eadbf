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

.. _lane_views_parasitics: lane_views_parasitics.rst
