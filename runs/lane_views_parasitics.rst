Lane views with their parasitics
================================

``make liberty-check`` compares each corner's lane Liberty with sta's timing of
the routed lane and its SPEF. On the lane of commit af1852b the views were up
to 132 ps optimistic at SS, because ``flow/views.tcl`` extracted and wrote the
SPEF but never read it back, so ``write_timing_model`` timed the lane on
estimated wires. The clock latency that the top's tree is built to came from
the same session and was 45 ps short at SS.

Two changes in commit face81b:

- ``flow/views.tcl`` reads the SPEF back before it measures the latency and
  writes the Liberty.
- The views' SDCs set a zero load on the outputs, since the output tables are
  indexed by load and the SDC's 23 fF would be counted twice. The check now
  times the netlist at that 23 fF and reads the tables at the same point.

The lane itself was not rebuilt. Its views were written again from the same
routed lane (build of commit af1852b, which the clean build of face81b
reproduced to the same DEF and netlist) and copied to ``views/``.

===========================================  ===============  ===============
figure, SS                                   before           after
===========================================  ===============  ===============
register clock latency (``clock_latency``)   182.6 ps         227.8 ps
worst arc against the lane's own timing      132 ps (output)  12.5 ps (output)
arcs over the limit (SS / TT / FF)           many             1 / 1 / 1
===========================================  ===============  ===============

The one arc left is the rising clock-to-output of ``win_offset[10]``, 390.4 ps
in the Liberty against 403.0 ps from sta at SS (limit 12.1 ps), 9.3 ps short
at TT and 7.4 ps at FF. The output tables lump the port's own wire into the
load, which drops that wire's delay, and ``win_offset[10]`` has the longest
port wire of the lane's outputs. It stood open in ``signoff/pending`` as
``pme_lane_liberty`` until the lane's pins were spread (`lane_pin_spread`_).

The latency moved the top's tree: the strip's registers are now padded below
their taps to 227.8 ps instead of 182.6 ps, which the top's rebuild of commit
face81b shows.

The port wire of ``win_offset[10]``
-----------------------------------

The wire was traced on a routed lane made by ``make`` of commit 10e503f
(whose views are byte for byte those of the build of commit 942bc8c) and on that of commit
87615b2, with sta at FF on the views' SDC, the 23 fF load and the lane's SPEF
for the corner, and with the routed database read in OpenROAD's Python.

=====================================  =======================  ======================
``win_offset[10]``, FF                 lane of 10e503f          lane of 87615b2
=====================================  =======================  ======================
output buffer to pin, placed           3.1 um                   3.1 um
output buffer to pin, routed           7.3 um                   7.6 um
routed wire                            17.3 um, 20 vias         27.2 um, 22 vias
wire on M2 / M3 / M4 / M5              0.7 / 2.1 / 5.1 / 9.4    0.7 / 4.6 / 10.1 / 11.9
wire delay into 23 fF                  16.05 ps                 21.58 ps
Liberty against the lane's timing      -8.49 ps (6.77 allowed)  -12.74 ps (7.62 allowed)
=====================================  =======================  ======================

All 247 lane pins are on M5 along the south edge, two tracks apart at the
least (the floorplan's ``place_pins -min_distance 2 -min_distance_in_tracks``).
56 of them, ``win_offset[10]`` among them, fall in the 6 um at the east end of
the pin edge (x = 58 to 64 um), so the router reaches this pin round its
neighbours' wires, and the output buffer, which moved about 6 um up between
detailed placement and the routed database (which stage moved it was not
traced), stands several rows away. Spreading those pins, or keeping the
output buffers' sites beside their pins through the repairs, would shorten
the wire; neither was built then. The arc stayed open in ``signoff/pending``
until commit c49cca4 spread the pins (`lane_pin_spread`_).

.. _lane_pin_spread: lane_pin_spread.rst
