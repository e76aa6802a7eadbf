Lane: lying floorplans at 53%
=============================

The lane was laid out lying along the strip, 1.4 times wider than tall, to start
at the specification's 53% with every macro in one row under the north edge and
every pin on the south edge. Two arrangements were run side by side from the same
synthesized netlist, through the clock tree and a global route at 4 threads. They
are the second and third attempts at 53%; the first is the standing trial in
`lane_floorplan_trial`_.

Both came with a change to the align and difference stages that keeps the window
side of the datapath inside each channel. The align register now holds each row
phase's pixels as they come from the channel's two bank pairs, with the row phase
of the patch's first row, and the difference stage pairs each phase with its
reference row (the row rotation moved from the target side before the align
register to the reference side after it). The cost is the same sum over the
patch, and every register and cycle stayed. On that RTL the bench, coverage and
mutants passed at both levels (``signoff run --only
lock,design,bench,coverage,mutants``): 486.04 and 484.75 Mpixel/s, mutants
29/30 and 18/20 in the lane, 28/30 and 19/20 at the top.

The flow and RTL of both runs are ``runs/lane_lying_trial.diff`` against the
commit of this record; ``LANE_ARRANGEMENT`` picks the arrangement.

Floorplans
----------

Four window columns and the reference SRAM are 100.2 um wide (4 x 16.72 + 33.25),
the two window stacks 86.2 um tall. A 2 um halo, a 4 um gap between the backs of
the pairs and three equal pin channels fill the rest of the width, and a 4 um
band lies between the lower windows' halo and the pin edge.

=========  ========================================================  =========
name       west to east                                              channels
=========  ========================================================  =========
paired     pair 0, gap, pair 1, reference channel, reference SRAM    10.00 um
split      pair 0, reference channel, reference SRAM, gap, pair 1    9.86 um
=========  ========================================================  =========

Results
-------

=========  ======  ======  ============  ===========  ==========  ==============  ==============
run        start   aspect  die um2       overflow     M2 / M4     crossing nets   WNS tree / GR
=========  ======  ======  ============  ===========  ==========  ==============  ==============
paired     52.7%   1.39    13,106        18,743       11,373 /    459 and 827     +11.2 / -28.6
                                                      6,958
split      52.7%   1.39    13,028        15,379       10,216 /    549 and 549     -3.3 / -52.1
                                                      4,770
=========  ======  ======  ============  ===========  ==========  ==============  ==============

Start utilization is the scan stage's (2,045.6 um² of cells and 63 um² of taps
over about 4,004 um² free). Overflow is from a global route of the placed lane
with three congestion iterations (``CONGESTION_ITERATIONS=3 make route-trial``);
the flow's own global route of the clock-tree database was stopped in both
cases after 25 minutes, still in its fiftieth extra iteration. Slack at SS is
after the clock tree with estimated parasitics, and after the trial route (ideal
clocks, detoured wires). Crossing nets are the nets with a pin in a window
channel (or on an SRAM facing it) and another outside it, counted on the placed
database.

.. image:: lane_lying_paired_congestion.png
   :width: 45%
.. image:: lane_lying_split_congestion.png
   :width: 45%

The pictures (``scripts/congestion_map.py``; macros grey, overflow red) show
the cause. M2 and M4 are the lane's only horizontal layers, and the macros
block both over the 86 um of the window stacks, so the whole lane has only the
band of about 8 um under the macro row to carry horizontal wires. Every net
between a channel and the control logic under the reference SRAM must turn into
that band, and the router pushed the excess over the inner window columns and
the reference SRAM, where capacity is zero. The fill data alone is 128 nets
that reach every channel, and the aligned pixels are another 128 a channel, so
no split of the datapath brings a channel near the 80 crossings that the plan
assumed; the count of 459 to 827 is the placer's, with the channels' 5.8 um of
placeable width full.

Conclusion
----------

Neither lying lane routes at 53%, and the standing trial did not either, so the
signed-off standing lane stays (31.2%, 1.54:1, 15,833 um² die), and the top
keeps its floorplan. The 53% start, the aspect and the die-area goals of both
levels stand in ``signoff/pending`` with these figures. The RTL change above
was taken out again with the floorplan, because the signed-off lane was built
without it. Detailed routing, extraction and sign-off were not run on either
lying lane, and a lying lane at a lower start (a taller band) was not tried:
its height would make the top's die larger than the present one.

.. _lane_floorplan_trial: lane_floorplan_trial.rst
