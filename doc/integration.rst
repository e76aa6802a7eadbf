Integration notes
=================

These notes are for the team that places ``pme_top`` in the vision
coprocessor. The block is one hard macro of 209.088 x 416.880 um with its
origin at the lower left corner. The four lanes fill its corners, and a strip
from y = 157.41 to 259.47 um across the middle holds the top's logic, its four
field SRAMs and the clock tree root. The ports and registers are in
:doc:`interface`, and the timing constraints and their reasons in
:doc:`constraints`.

Positions and drops below were read from the routed build of commit
face81b, and the port latencies from that of commit 942bc8c, which has the
same floorplan. The latencies and the drops will change with the
build that closes the open items, and are updated from it.

Pin map
-------

Every signal pin is on the west or the east edge, inside the strip's height
less a 2 um halo (y = 159.41 to 257.47 um). The table gives each group's span
along the edge, from the lowest to the highest pin edge, in um from the die's
south edge. A pin on M4 is 0.084 um deep and 0.024 um wide, one on M6 0.069 um
deep and 0.032 um wide, and neighbouring pins are at least two tracks apart.

==============================  ====================  ====  =========  ====================
interface                       ports                 edge  layer      span (y, um)
==============================  ====================  ====  =========  ====================
core clock                      ``clk``               west  M4         219.024 to 219.048
register clock                  ``clk_reg``           west  M4         218.928 to 218.952
resets                          ``rst_n``,            west  M6         207.808 to 207.968
                                ``rst_reg_n``
input stream                    ``in_*``, 131         west  M4         206.352 to 218.856
register port                   ``reg_*``, 81         west  M4 (67),   199.920 to 209.376
                                                            M6 (14)
register port, unread bits      ``reg_addr[1:0]``     west  M4         256.176 to 256.296
scan enable                     ``scan_en``           west  M4         256.080 to 256.104
scan, chains 0 to 3 in          ``scan_in[3:0]``      west  M4         255.696 to 256.008
scan, chains 0 to 3 out         ``scan_out[3:0]``     west  M6         207.296 to 209.632
scan, lanes 0 and 1             ``scan_*[9:4]``       west  M4         256.368 to 257.448
scan, lanes 2 and 3             ``scan_*[15:10]``     west  M4         159.408 to 160.488
output stream                   ``out_*``, 67         east  M4         205.296 to 211.656
==============================  ====================  ====  =========  ====================

The twenty M6 pins lie between 207.168 and 209.632 um, among the ``in_data``
pins. The bits ``reg_addr[1:0]`` select a byte within a register and are not
read, so their pins are connected to nothing inside the block. The supply pins
are the bumps described under Supplies and bumps.

Clocks
------

``clk`` runs at 850 MHz and ``clk_reg`` at 200 MHz. The two are asynchronous,
and the block crosses between them itself. Both pins are on the west edge near
the die's mid-height. The block builds its own tree from the ``clk`` pin to a
gate cluster at the die centre and from there an H-tree to the four lanes and
the strip. ``clk_reg`` has a tree of its own in the strip.

Port timing counts from the mean clock arrival at the block's registers, not
from the clock pin. The SoC must therefore clock the registers that drive and
take the ``in_*``, ``out_*`` and ``scan_*`` ports that same latency after the
``clk`` pin, at every corner, and the registers of the ``reg_*`` ports the
corresponding latency after the ``clk_reg`` pin. In effect the SoC's tree takes
each clock pin as a sink with the insertion delay below. The figures are the
mean arrival at the port registers in the routed build of commit 942bc8c, from
its sign-off clock check.

==========  ==============  ======  ======  ======  ======================
clock       port registers  SS      TT      FF      spread about the mean
==========  ==============  ======  ======  ======  ======================
clk         338             480 ps  361 ps  293 ps  within 14 ps
clk_reg     82              118 ps  85 ps   67 ps   within 10 ps
==========  ==============  ======  ======  ======  ======================

The plan gave 450 to 520 ps for ``clk`` at SS. The Liberty views of the
hand-off time each port from its clock pin with the block's tree inside the
arcs, so an SoC timing run with them sees the same latency.

Port budgets
------------

Each budget is the share of the cycle outside the block. An input delay is the
time from the reference edge to the data at our pin, and an output delay is
the time that the SoC needs from our pin to its register, setup included. The
reference edge is the mean clock arrival at the block's registers of that
clock, as in the table above. In the SDC it is the register clock pin nearest
that mean, chosen at each corner, and the resolved SDCs in the hand-off name
it with ``-reference_pin``.

================================================  =========  =============  ==============
ports                                             clock      ``func`` in,   ``shift`` in,
                                                             out (ps)       out (ps)
================================================  =========  =============  ==============
``in_*``, ``out_*``                               clk        470, 530       2000, 2250
``scan_en``, ``scan_*[2:0]``, ``scan_*[15:4]``    clk        470, 530       2000, 2250
``scan_in[3]``, ``scan_out[3]``                   clk_reg    470, 530       2000, 2250
``reg_*``                                         clk_reg    2500, 2500     2000, 2250
================================================  =========  =============  ==============

At 850 MHz the SoC thus has 470 ps from the edge at its launching register to
our input pin, and 530 ps from our output pin to the edge at its capturing
register. ``clk`` has a period of 1176 ps in ``func`` and 5000 ps in ``shift``,
``clk_reg`` 5000 ps in both. The budgets assume that a BUFx4_ASAP7_75t_R drives
every input, clocks and resets included, and that every output drives 5 fF.
Every minimum delay is 0. The reset pins are asynchronous and have no budget.
In ``shift`` ``scan_en`` also enables chain 3, so its 2000 ps budget applies
against ``clk_reg`` as well.

Resets
------

Each reset pin is asynchronous and is released inside the block on its own
clock by a two-flop synchronizer (:doc:`specification`, Clocks and resets).
A pin must be held low for its minimum length while its clock runs
(:doc:`interface`, Resets):

==============  =============================
pin             minimum length
==============  =============================
``rst_n``       4 ``clk`` cycles
``rst_reg_n``   2 ``clk_reg`` cycles
==============  =============================

A start from power-up runs as follows:

1. Start ``clk`` and ``clk_reg``, with ``scan_en`` at 0.
2. Assert ``rst_n`` and ``rst_reg_n``, in either order, and hold each for at
   least its minimum length.
3. Release them. The core reset ends two ``clk`` edges after ``rst_n`` rises
   and reaches the lanes two cycles later. Every root clock gate is held open
   during the reset and for four cycles after it.
4. Write PASSES and KEY as needed and then START over the register port.
   ``in_ready`` stays low until START, and the sender begins at a tile's first
   beat.

``in_ready``, ``out_valid`` and ``reg_ack`` fall within gate delays of their
reset pin's falling edge. A reset during a tile abandons it, and the sender
starts again at a tile's first beat after the next START.

A START in flight when ``rst_n`` falls may be performed after the reset on the
reset values of PASSES and KEY (four passes, KEY 0). With both resets, a START
can also be performed between the end of ``rst_n`` and a later ``rst_reg_n``.
After a reset in mid-traffic the host therefore lets its transfer end and reads
STATUS before it configures the next tile. If BUSY is 1, that tile has started
and must be sent, or the core must be reset again with no transfer in flight.

Streams
-------

The input stream sends the window and then the reference tile once for each
pass. In a reverse pass the rows and the beats within each row come in
reverse order. The engine reads the stream faster than it needs it.
``in_ready`` falls when the lanes have no room for the next reference row and
between passes. It also falls for a cycle or two at a time while a reference
beat that completes a 256-bit word waits, because such a beat is accepted only
in phases 0 to 2 of a pixel slot. The output stream returns the offsets after
the last pass, and the engine holds its beat while ``out_ready`` is low.

Scan
----

Sixteen chains come to the top's ports, ``scan_in[n]`` to ``scan_out[n]`` for
chain ``n``. Chains 0 to 3 are the top's, and chain ``4 + 3k + c`` is chain
``c`` of lane ``k``. The lengths are those of the scan stitch reports of the
routed lane and top.

========  =========  ======================  =======
chains    clock      flops                   length
========  =========  ======================  =======
0 to 2    clk        top                     1,280
3         clk_reg    top, register port      84
4 to 15   clk        lanes 0 to 3, 3 a lane  632
========  =========  ======================  =======

Shift runs at 200 MHz on both clocks with ``scan_en`` at 1, so a full load
takes 1,280 cycles, 6.4 us. Scan flops have only an inverted output, so a
chain inverts every other bit. The five flops of the two reset synchronizers
are not in the chains and are held inactive while ``scan_en`` is 1.

Supplies and bumps
------------------

VDD and VSS are fed from bumps on M9. Each rail has its bumps on a square grid
of 50 um, and the two grids are offset by half a pitch both ways. A bump is a 16 um
pad over one column of three M9 straps. Its pin has a 1.6 x 16 um box on each
of the three straps, 12.4 um across.

======  =====  ==================================  ======================================
rail    bumps  columns (x centre, um)              rows (y centre, um)
======  =====  ==================================  ======================================
VDD     36     38.58, 88.58, 138.58, 188.58        13.58 to 413.58, every 50 (9 rows)
VSS     32     13.58, 63.58, 113.58, 163.58        38.58 to 388.58, every 50 (8 rows)
======  =====  ==================================  ======================================

The top row of VDD bumps is cut by the strap ends at y = 415.98 um, so its pin
boxes are 10.4 um tall. There is no VSS bump east of x = 170 um or south of
y = 30 um.

The block draws 214.0 mW at TT on the simulated workload (the sign-off power
check), about 306 mA at 0.7 V. Each lane draws 45.8 mW of it, 40.1 mW of
that in its SRAMs. While no tile is in progress the lanes' and the strip's
clocks are stopped at the tree root, so an idle block draws the always-on
logic's power, the tree's root and leakage.

The specification allows a static drop of 2.5% of the supply, 0.5% inside a
lane and 2.0% at the top. The sign-off IR check of the top reads 4.70% on VDD
and 4.70% on VSS, each at a lane's centre, because it takes each lane as one
node that draws the lane's whole current. Our own check spreads the lane's
current evenly along its M5 straps, with the same resistances, bumps and
powers (run record "Top: static drop with the lane current spread"). The
figures below are from the build of commit ac5748c; the builds of commits
face81b, de442cf, 942bc8c, c49cca4 and 470a477 gave the same top figures
within 0.05%, and a lane of 0.28% to 0.37%.

=====================================  ======  ======  =======
figure                                 VDD     VSS     limit
=====================================  ======  ======  =======
lane, own sign-off                     0.35%   0.30%   0.5%
top, sign-off IR check                 4.70%   4.71%   2.0%
top, lane current spread               0.76%   1.71%   2.0%
lane and top together, spread          1.10%   2.06%   2.5%
=====================================  ======  ======  =======

The sum adds the lane's worse rail, 0.35%, to each rail of the top.

VSS is closest to its limit. The worst point is the foot of a lane's
outermost strap in the lower right corner, 45 um from the nearest VSS bump.

Layers over the block
---------------------

Signals are routed on M1 to M7 at the top and on M1 to M5 in the lanes. The
power grid uses M1, M2 and M5 to M9, and only the grid is on M8 and M9:

* M8 has 154 horizontal straps, 1.6 um wide, one every 2.7 um, alternating VDD
  and VSS, with centres from y = 2.08 to 415.18 um and ends at about x = 3 and
  199 um.
* M9 has 24 vertical straps, 1.6 um wide, from y = 3.98 to 415.98 um, in
  eight columns of three straps 5.4 um apart. The columns are 25 um apart and
  alternate VSS (at x = 13.58 um and every 50 um after it) and VDD (at x = 38.58
  um and every 50 um after it). The bumps sit on them.

Nothing is drawn above M9. The abstract obstructs every layer from M1 to M9
over the whole block (x = 0 to 209.088 um, y = 1.08 to 415.98 um) apart from
the pins, so a router that reads it puts no SoC wire over the block. Any SoC
wire on M8 or M9 over the block would share those layers with the straps, and
none was present in the block's DRC, IR or timing sign-off.

Hand-off
--------

The block goes to the SoC team as one folder from ``make handoff``, which runs
after ``make signoff``. It holds both hardened levels, the lane (placed four
times in the top) and the top, each as built and as its last ``signoff`` run
judged it. The target builds nothing and never starts a flow stage. It only
checks that what ``make signoff`` left is there. The folder is
``build/handoff`` (``HANDOFF=`` moves it) and is not committed. Every run
empties it first, but a folder that holds files and no ``manifest.csv`` is left
alone, to avoid deleting something else.

Each level has a subfolder of its own name (``pme_lane`` below) with these
files:

=============================  ====================================================
file                           contents and origin
=============================  ====================================================
``pme_lane.gds``               layout, ``final.gds`` of the routed level
``pme_lane.lef``               abstract, from the slow views session
``pme_lane_SS.lib`` (TT, FF)   timing model, one views session a corner
``pme_lane.v``                 netlist, from the slow views session
``pme_lane_SS.spef`` (TT, FF)  parasitics, one views session a corner
``sdc/pme_lane_func_SS.sdc``   SDC as sign-off resolved it, one a mode and corner
``sdc/source/``                the level's SDC with the two files it sources
``sdc/README.txt``             how the SDC selects its mode, and its units
``signoff_report.json``        the level's ``signoff`` report
``logs/``                      the logs of the stages that wrote these files
=============================  ====================================================

The level's SDC in ``sdc/source/`` serves both modes. ``pme_budgets.tcl``
takes the mode from ``SIGNOFF_MODE`` in the environment, else from the Tcl
variable ``::mode``, else ``func``, and stops on any other name. It takes
``at_mean_arrival`` from the ``sdc.tcl`` of the ``signoff`` installation. The
port delays count from the register clock pin nearest the mean clock arrival,
and that pin is only known on the routed block with its parasitics, at each
corner. The hand-off therefore also carries the SDC as each sign-off timing
session resolved it (``write_sdc``), for ``func`` and ``shift`` at SS, TT and
FF. Those files are in ns, fF and kohm. OpenSTA and OpenROAD do not convert on
the ``set_units`` line at their head, so run ``set_cmd_units -time ns
-capacitance fF -resistance kohm`` before reading one.

``manifest.csv`` lists every file in the folder with its size, its sha256 and
the run that made it:

============  ==============================================================
column        meaning
============  ==============================================================
file          path in the folder
bytes         size
sha256        digest of the copy
stage         the flow stage, sign-off session or check that wrote it
log           that stage's log, copied into the folder
made_utc      when the stage wrote the file
commit        ``git rev-parse HEAD`` of the checkout that ran ``make handoff``
dirty         ``yes`` if that checkout had changed or untracked files
============  ==============================================================

Checks
~~~~~~

``make handoff`` then runs its checks and writes each report to ``checks/``.
Every check runs even if an earlier one failed. The manifest is completed last,
with each report's verdict line as its stage, and the target fails if any check
failed.

``signoff_runs.txt``
   Each level's ``signoff`` report records a digest of every file it judged.
   Each must equal the file in the build or the checkout now. Otherwise the run
   judged another layout or another RTL, and the resolved SDC taken from it does
   not belong to this build.

``abstract_pme_lane.txt``, ``abstract_pme_top.txt``
   ``scripts/check_abstract.py`` reads the LEF and the GDS of the folder
   directly, with the platform's LEF/DEF layer map. The LEF ``SIZE`` must equal
   the GDS outline. Every LEF pin shape must equal a pin-purpose shape of the
   block's own cell on the same layer, at the same place. That shape must be
   named by the pin's label inside it or, for the supply straps that carry one
   label a net, by its net property. A GDS pin shape that is not in the LEF
   also fails. On every routing layer, all drawn and pin-purpose metal at any
   depth of the hierarchy must lie inside the outline and under an OBS or a pin
   shape of that layer. Each uncovered piece is reported with its place. A pin
   that no drawn wire meets is only noted, because an unread port such as
   ``reg_addr[0]`` has none.

``liberty_pme_lane_SS.txt`` (TT, FF)
   ``scripts/check_liberty.tcl`` reads the lane's Liberty of that corner from
   the folder and times the routed lane with its netlist, parasitics and views
   SDC in OpenSTA. Every arc (input setup and hold, clock to output, and the
   clock's insertion) must agree within 5 ps or 3% of the OpenSTA figure,
   whichever is larger.

``liberty_pme_lane_rebuilt.txt``
   The report names the lane's sign-off run (its report, version, verdict, time
   and digest) and reads its ``rebuilt`` check, which compares each Liberty with
   one rebuilt from the routed lane. The run must have judged this build, and
   the check must pass with an item for each of ``pme_lane_SS.lib``,
   ``pme_lane_TT.lib`` and ``pme_lane_FF.lib``. A missing report fails.

A wrong abstract fails like this. Here the ``clk`` pin was moved by one track
in a copy of the lane's LEF and checked against the routed lane's GDS::

   clk M5 (21.312, 0.000; 21.336, 0.084): no GDS pin shape there, the GDS has clk at (21.216, 0.000; 21.240, 0.084)
   GDS pin shape clk M5 (21.216, 0.000; 21.240, 0.084) is not in the LEF
   abstract pme_lane_pin_moved.lef: FAIL, 2 pin mismatches, first: clk M5 (21.312, 0.000; 21.336, 0.084): no GDS pin shape there, the GDS has clk at (21.216, 0.000; 21.240, 0.084)

Items not signed off
--------------------

These items stand open. The figures are from the build of commit 31a84ec
and our own checks on it (lane and top), and from the lane's floorplan
trials. The top's ``signoff`` run is open on the static drop, the lane's
open verdict and the die area; its setup, hold, clock slew and data slew
pass in both modes at every corner, and its data slew check holds the
lanes' input pins too, since the top's SDC puts a 320 ps limit on the design
(none over; 256.0 ps at worst by a probe). A user who integrates the lane
should hold its input pins to 320 ps, as the lane's views give them no limit.
The lane's run is open only on its die area. The lane's Liberty views match
the lane's own timing at every corner (run record "Lane pins four tracks
apart"). The lane budgets hold on both sides in all four placements, both
modes and every corner, with the fill broadcast's registers fenced in the
strip's middle channel (run record "Top: fill registers fenced in the middle
channel, field SRAM clocks sized on the extracted wires"). The clock skew
over every flop and SRAM meets at every corner, 60.7 ps at SS, with each of
its parts within its budget: SRAM leads up to 45.5 ps, each lane's registers
14.0 ps, the strip's trees 22.4 ps and the taps 7.5 ps at SS. The lane
outline stays standing at 101.3 x 156.3 um.

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - item
     - figure
     - limit or plan
   * - top static drop (sign-off IR check, a limit of the tool)
     - 4.70% VDD, 4.71% VSS at the lanes' centres, with each lane at one node.
       Spread along the lane's straps, 0.76% and 1.71%, and 1.10% and 2.06%
       with the lane's 0.35%.
     - 2.0% top, 2.5% together
   * - lane start utilization
     - 31.2%. With the specified window block and reference SRAM the lane's
       cells reach about 45% at the smallest core that holds the macros, which
       does not route, and 29.6% with the 25 um band that does.
     - 53%
   * - lane die area
     - 15,837 um² (101.3 x 156.3 um, standing). Three floorplans were tried
       and none routes at 53%: the tightest standing block (44.3%, 13,050 um²
       core, global route not settled), a lying lane with the facing pairs
       together (52.7%, 13,106 um² die, overflow 18,743) and one with the
       reference SRAM between the pairs (52.7%, 13,028 um², overflow 15,379).
     - 13,000 um²
   * - top die area
     - 87,165 um² (209.1 x 416.9 um), because the lanes stand. Lying lanes
       would have given about 275.8 x 295.6 um (81,530 um²).
     - 82,100 um²
   * - lane aspect
     - 1.54:1 standing. The lying lanes of the trial (1.39:1) overflow in
       global route.
     - about 1.4:1, lying
   * - lane reference SRAM
     - under the window block, because the lane stands
     - beside it in the macro row

The lane floorplans are described in the run records "Lane: floorplan trial
toward 53%" and "Lane: lying floorplans at 53%".
