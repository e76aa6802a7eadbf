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
port wire of the lane's outputs. It stays open in ``signoff/pending`` as
``pme_lane_liberty``.

The latency moved the top's tree: the strip's registers are now padded below
their taps to 227.8 ps instead of 182.6 ps, which the top's rebuild of commit
face81b shows.
