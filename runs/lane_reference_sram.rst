Lane: where the reference SRAM stands
=====================================

The first lane floorplan put the reference SRAM right under the window block,
centred between the mouths of the two pin channels. It fitted there with its
halos exactly. The trial global route on M2 to M5 then overflowed on 3948
edges at 30% utilization:

::

  M2   214646   59974   27.94%   2 / 0 / 3249
  M4   209578   37608   17.94%   1 / 0 / 696
  Total                          3 / 2 / 3948

The overflow lay over the macros, one edge in every GCell row across the
reference SRAM and the two inner window columns, each with capacity 0 and
usage 1. In a lane only M2 and M4 run east to west, and the SRAMs block both,
so every net between the west and east halves of the datapath had to pass the
4 um gap above the reference SRAM or the strip below it. The align, difference
and sum stages join both channels, which is far more than those two passages
carry.

We moved the reference SRAM to the south-east corner of the core, flush with
the south and east edges, pins west towards the datapath. The datapath band is
now one piece west of it, the east channel opens onto a clear mouth of 15 um
above it, and no lane pin sits under it.

===========================  ==============  ==============
figure                       between mouths  south-east
===========================  ==============  ==============
overflow (edges)             3948            0
wire length (um)             186,270         136,974
WNS after global route (ps)  -175.6          53.3
global route time            2 min 58 s      11 s
===========================  ==============  ==============

Both runs used the same lane netlist of 13,002 cells and a stand-in SDC with
the clock and port delays, before the lane constraints existed. The core height
is now set by the macros (window block, halos, mouth and reference SRAM:
151.9 um) and not by the utilization, which needs only 119.7 um at the present
cell count. The lane therefore starts at 27.6% instead of 53% until its RTL
reaches the planned size.
