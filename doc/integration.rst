Integration notes
=================

These notes are for the team that places ``pme_top`` in the vision
coprocessor. The ports and registers are in :doc:`interface`; the timing
constraints and their reasons are in :doc:`constraints`.

Clocks
------

``clk`` runs at 850 MHz and ``clk_reg`` at 200 MHz. The two are asynchronous;
the block crosses between them itself. Both pins are on the west edge, in the
strip. The block builds its own tree from the ``clk`` pin to a gate cluster at
the die centre and from there an H-tree to the four lanes and the strip.

Port timing counts from the mean clock arrival at the block's registers, not
from the ``clk`` pin. The SoC must therefore clock the registers that drive
and receive the stream ports with that same latency relative to the ``clk``
pin, at every corner, so that the 470 ps input and 530 ps output budgets hold.
On the routed block the mean arrival at the 338 stream and control port
registers is 494 ps at SS, 374 ps at TT and 305 ps at FF, with every such
register within 27 ps of it. The register port is treated the same way on
``clk_reg``, where the mean arrival at its 82 port registers is 120 ps at SS,
86 ps at TT and 68 ps at FF.

Resets
------

``rst_n`` and ``rst_reg_n`` are asynchronous, each released inside the block
on its own clock. Hold each low for its minimum length while its clock runs
(:doc:`interface`, Resets). They may be asserted in any order. After
``rst_n`` the sender must wait for START and begin a tile at its first beat.

Streams
-------

The input stream sends the window and then the reference tile once for each
pass. In a reverse pass the rows and the beats within each row come in
reverse order. The engine reads the stream faster than it needs it, and
``in_ready`` only falls when the lanes have no room for the next reference row
or between passes. The output stream returns the offsets after the last
pass; the engine holds its beat while ``out_ready`` is low.

Power
-----

The lanes' and the strip's clocks are stopped at the tree root while no tile
is in progress, so an idle block draws the always-on logic's power, the
tree's root and leakage. The supplies are fed at bump sites on M9, each rail's
bumps at most 50 um apart. The block's static drop is at most 2.5% of the
supply, of which 0.5% is inside a lane.

Scan
----

Sixteen chains come to the top's ports: chains 0 to 2 on ``clk``, chain 3 on
``clk_reg``, and chain ``4 + 3k + c`` in lane ``k``. Scan flops have only an
inverted output. The reset synchronizers are not in the chains and are held
inactive while ``scan_en`` is 1. Shift at 200 MHz on both clocks.
