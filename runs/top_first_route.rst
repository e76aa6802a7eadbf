Top: first pass to detailed routing
===================================

The top was rebuilt on the routed lane's views (``views/pme_lane.lef`` and
one Liberty file a corner) and taken through its scripted clock tree and
global route. Its detailed route took 52 minutes on 8 threads and ended with no
violations just before the stop, so the top has no GDS and no ``signoff`` run
yet.

The clock stage read the lane's latency from the lane's views (182.6 ps at SS)
and built the H-tree and the local trees below the taps to it. Arrivals at SS
with estimated parasitics, ps:

==========================  ===============
leaf or sink                arrival
==========================  ===============
always-on taps              289.0 to 290.1
strip taps                  293.5 to 296.6
lane clock pins             278.6 to 278.7
top flops (3,742)           461.1 to 556.1
field SRAM clock pins       414.9 to 421.4
lane registers (pin+183)    461.2 to 461.3
==========================  ===============

So the leaf spread is 18.0 ps against 15, the largest insertion 556.1 ps
against 595, and the skew over every flop and SRAM 141.3 ps against 100. The
top's own flops spread 95 ps, and the field SRAMs lead them by 86 ps on
average, more than the 50 ps planned, because they are hung 50 ps ahead of the
registers that drive them while the registers that take their read data sit
later on the tree.

The clock stage repairs hold at SS only, and global route then repairs at SS
and FF together. It found 2,165 hold violations at FF (worst -112.9 ps) and
spent 25 of its 31 minutes on them. It ended at -48.3 ps on the field channel's
word registers, which take read data from the early-clocked field SRAMs.

==============================  ============  =============
figure (SS, our flow)           clock tree    global route
==============================  ============  =============
WNS (ps)                        +40.7         +13.4
hold WNS (ps, SS and FF)        +10.0 (SS)    -44.8
overflow (edges)                -             0
cells (no fill, decap, taps)    15,106        18,804
cell area (um²)                 2,488         2,770
==============================  ============  =============

Next: hang the field SRAMs against the registers that take their read data as
well, repair hold at FF in the clock stage, and route and sign off the top.
An earlier global route of the same stage was lost because its script was
edited while it ran; the flow's scripts are now left alone while a stage reads
them.
