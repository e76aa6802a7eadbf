Lane: floorplan trial toward 53%
================================

The lane starts at 31.2% against the specification's 53%, because the macros set
its height (154.1 um) and not the utilization (126.4 um). This trial asked how
far a tighter arrangement of the same macros could go, keeping what the
specification fixes: the window block of four columns two high in facing pairs
around two channels of about 14 um that open south, the reference SRAM in the
south band with its pins toward the datapath, and no macro turned.

The candidate abuts the backs of the two middle columns, where neither has pins,
and puts the reference SRAM right under them, so neither channel is blocked and
no channel mouth is needed. The change is ``runs/lane_floorplan_trial.diff``
against this commit's flow; it was run from a copy of the project with the
lane's synthesized netlist, through global route at 4 threads.

Arithmetic
----------

With 1,994.6 um² of cells after the scan swap and 64.6 um² of taps:

- width: 4 x 16.72 + 2 x 14.0 = 94.88 um, on the grid 95.148 um
- height: 2 x 42.0 + 2.16 + 2 x 2.0 (halos) + 46.8 = 137.1 um
- core 13,050 um², under macros and halos 8,452 um², free 4,598 um²: 44.8%

53% needs 3,885 um² of free area, a height of 129.4 um, but the macros need
137.1 um. The two channels (about 2 x 10 x 88 um) and the bands beside the
reference SRAM (about 2 x 29 x 48 um) stay free whatever the outline, and
filling them to 53% would take about 2,440 um² of cells, 18% more than the lane
has. So no arrangement that keeps the specified macro block reaches 53% at this
cell count; the ceiling is about 45%.

Runs
----

=====================  ======  ======  ============  ====================================
variant                util.   aspect  overflow      outcome
=====================  ======  ======  ============  ====================================
no band (minimum)      44.3%   1.44    not settled   stopped after 30 min, 400+ iterations
15 um band             34.2%   1.59    10,179        stopped; diagnostic route, 20 passes
25 um band             29.6%   1.69    0             routed, setup +30.8 ps, hold +9.7 ps
present floorplan      31.2%   1.54    0             routed and signed off
=====================  ======  ======  ============  ====================================

The middle columns and the reference SRAM form one wall from the south edge to
the north edge. M2 and M4 are the lane's only horizontal layers and the macros
block both, so every wire between the west and east halves (644 nets) must
cross in a band between the block and the reference SRAM. Without the band the
grid's east half was also cut off (PSM-0069) until a row was left under the
middle columns. With 15 um the global route overflowed by 10,179, 9,231 of it
horizontal over the wall. With 25 um it routed, but the lane then starts at
29.6% and is 1.69:1, worse on both counts than the present floorplan.

The trial's floorplan check failed on aspect (1.69) and gained a ``channels``
item, seen failing on the present lane, whose reference SRAM blocks the east
channel's clear span (71.32 to 81.27 um).

Conclusion: the present floorplan stays. The 53% start and the R11 route at 53%
cannot be shown with the specified macro block and this lane's cell count, and
the miss stands in ``signoff/pending`` with these figures. Detailed routing,
extraction and sign-off were not run on the trial, and the MY orientation of the
reference SRAM was not tried (the layout is symmetric, so it would swap the two
bands).
