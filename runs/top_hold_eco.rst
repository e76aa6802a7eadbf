Top: hold after the ECO
=======================

The build of commit face81b ends with hold misses of 12.8 to 13.7 ps at every
corner, in both modes, on 46 to 53 endpoints. At FF, 52 of them are scan
inputs of ``u_field`` registers fed straight from another register's output,
for example ``u_field.u_neighbour.word[252]`` to ``u_field.u_channel0.word[233]``
(launch clock 308.3 ps, capture 368.0 ps, no cell between).

The ECO (``flow/eco.tcl``) first sizes up the drivers of clock pins over 60 ps
of slew, 46 of them, and only then repairs hold with a 10 ps margin. Both
steps time the resized drivers on the wires of the extraction that the stage
read, and the reroute that follows changes those wires. The hold repair closed
to +10 ps by its own timing (642 buffers), and the extraction after the stage
showed -13.7 ps.

A second pass of the same ECO was run on a copy of that build
(``12_eco`` with its own extraction, written as ``13_eco``, at 10 threads). It
sized 12 more clock drivers, inserted 169 hold buffers and rerouted 323 nets
with no violation left, in 27 minutes.

==============================  ====================  ====================
figure                          one ECO (face81b)     second pass
==============================  ====================  ====================
flow hold slack, FF             -13.7 ps              -1.4 ps
flat hold, func SS              -12.8 ps              +8.1 ps
flat hold, func FF              -13.7 ps              -1.4 ps
flat setup, func SS             +69.3 ps              +69.3 ps
top cells / cell area           20,130 / 2,883.6 um2  20,299 / 2,896.6 um2
==============================  ====================  ====================

The flat figures are our flat-timing script on each copy's ``final.v`` and
``final.spef``. The second pass was not run through ``signoff``, the views or
the other own checks, and its hold buffer share was not measured. It still
misses by 1.4 ps at FF for the same reason, so the fix belongs in the ECO
itself: resize the clock drivers, reroute and extract, and then repair hold
on the new wires. That stage is not written yet, and the release keeps the
single ECO.
