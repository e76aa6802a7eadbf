Top: scripted clock tree
========================

The top's clock tree is built by its own stage, from ``6_dplace`` to
``7_cts``. The clock enters at the west pin, where a BUFx12 takes it, and a
second BUFx12 in the west channel passes it to the root buffer beside the gate
cluster at the die centre. The six root gates sit there two by three, each
lane's gate in its lane's quadrant. From each gate a buffer beside it and
three more at steps of 44 um lead to the H-tree's leaves, every one 133.3 um of
wire from the centre: the four lane clock pins, and eight taps mirrored about
the centre, four for the strip's gated logic and four for the always-on logic.
A route runs up or down the centre to the row below the lanes, along it, and
for a tap back towards the centre line until its length matches a lane pin's,
so the taps land in the two channels between the field SRAMs, 20 um off the
centre line. Nodes that feed two take a BUFx24, the others a BUFx12. The die
centre, the lane pins, the gates (by name pattern) and the free sites are all
found by query, so the tree follows the floorplan.

Each register goes to the nearest tap of its branch, and the tree builder
then runs on the eight tap nets, the 96 gated nets behind them, and clk_reg
with its gated net. Below each tap we balance the groups (each gate, and the
registers outside gates) to the mean of the tap's registers: early groups get
pad buffers and late gates move to an earlier net of the tap's tree. Pads at
the tap then bring the mean insertion below it to the lane's latency. The SRAM
clock pins stay off the tree until this is done; each then gets a BUFx8 of its
own at the pin, hung on the net of its tap's tree that clocks it 50 ps ahead
of the mean of the 266 registers that drive it. After that the constraints
are read again with the tree built, and setup and hold (10 ps margin) are
repaired at SS.

The lane latency comes from the lane's clock stage (a file with one line a
corner, or one file a corner beside its views). Neither exists yet, so the SS
default of 250 ps was used, and the log says so. All arrivals below are late
arrivals of the rising edge, as the lane counts its latency.

Results
-------

One run with 4 threads took 37 s. Arrivals in ps; TT and FF come from the
report script, one corner a session, on lane views written for this run in a
scratch folder from the same placed lane. The last column is the same stage
with the lane's SS view changed only in its clock pin capacitance (1.2 fF,
see below).

=========================  ===========  ===========  ===========  ===========
figure                     SS           TT           FF           SS, 1.2 fF
=========================  ===========  ===========  ===========  ===========
strip taps                 289.0-292.2  219.0-221.8  178.6-181.3  289.0-292.2
lane pins                  428.4-429.0  332.2-332.6  280.1-280.4  277.8-277.9
leaf spread (15)           140.0        113.6        101.8        14.4
top registers              524.2-572.9  392.9-428.0  315.7-346.6  524.2-572.9
SRAM clock pins            485.8-491.2  362.1-365.8  290.8-294.2  485.8-491.2
lane registers (pin+250)   678.4-679.0  none         none         527.8-527.9
largest insertion (595)    679.0        428.0 (top)  346.6 (top)  572.9
skew (100)                 193.1        66.0 (top)   55.9 (top)   87.0
setup WNS                  93.5         240.2        321.1        65.6
hold WNS                   10.1         -6.0         -13.5        10.3
=========================  ===========  ===========  ===========  ===========

Without a lane latency at TT and FF, the lane registers are left out there and
the insertion and skew cover the top's registers and SRAMs only. Setup TNS is
0 at every corner. The clock cells are 3 on the trunk, 38 in the H-tree, 564
from the tree builder, 89 pads and 4 SRAM buffers. Repair added 623 hold
buffers, 491 of them behind ``in_data``, and cell area went from 2307 to
2503 um². At TT and FF every register clock pin outside the lanes stays under
60 ps of slew.

The lane view
-------------

The lane's views are written from the placed lane, before it has a tree, so
its clock pin carries the whole clock net (405.9 fF) and no internal latency.
Even through a BUFx24 the lane pins arrive about 135 ps after the taps, with
353 ps of slew (the driver's 332 ps is over the 320 ps limit), and they miss
the 15 ps leaf spread, the 595 ps insertion and the 100 ps skew. With only that capacitance
set to a tree's root buffer input, all three are met (last column), so the
tree itself fits once the lane's clock stage writes its views. Because that
view still shows the lane's registers at the pin, 250 ps before the strip's,
hold repair then puts 386 buffers on paths from the lanes (951 in all, WNS
65.6 ps); with the lane's own latency in its view that skew goes away. The
same view with a 280 ps latency file gave a leaf spread of 14.0 ps, skew
93.0 ps and a largest insertion of 609.2 ps, 14 ps over.

Checks
------

The stage stops when it finds other than the six gates and four lanes one to
a quadrant, when no tap fits the lane pins' length, or when it cannot read a
latency file. Run on a file with ``corner SS latency 280.0``, it stopped with
"cannot read". The report script stops when a leaf or a sink has no clock
arrival or the tree is missing; run on the placed database renamed
``7_cts``, it stopped with "0 strip taps and 4 lane pins found, so the tree
is missing".

Open points
-----------

* The tree builder's latency balancing reports CTS-0179 (no timing path) for
  every register behind a gate and adds almost no delay; the warning is
  suppressed, and our balancing below the taps replaces it.
* ``get_fanin`` crashed (signal 11) when its pin list held SRAM output pins;
  the stage passes input pins only.
* Clock nets get no wire parasitics from ``estimate_parasitics`` while their
  clock is ideal, so clocks are propagated first.
* Repair runs at SS only. Hold misses by 6.0 ps at TT (15 endpoints) and by
  13.5 ps at FF (124, mostly ``in_data``).
* Seven data pins over the 320 ps slew limit were there at ``6_dplace``
  already; the stage does not repair them.
* Nothing was routed, and sign-off was not run on ``7_cts``.
