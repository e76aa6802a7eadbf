Clock tree
==========

The top's clock runs from the ``clk`` pin on the west edge to a cluster of six
clock gates at the die centre, one for each branch: ``always`` and ``strip`` for
the strip's own registers and ``lane0`` to ``lane3`` for the four lanes. From the
cluster an H-tree carries each branch to its leaves. A lane branch ends at its
lane's clock pin, and the lane's own tree (built in the lane and fixed in its
views) takes over there. The ``always`` and ``strip`` branches end at four taps
each, one a quadrant, and the strip's registers hang below the taps on local
trees. ``flow/cts_top.tcl`` builds all of it on the placed top
(``6_dplace.odb``) and writes ``7_cts.odb``.

The tree is balanced at two levels. The H-tree gives every leaf the same wire
length and the same buffers, so the lane pins and the taps see the clock at
nearly the same time. Below each tap, the local tree is padded so that the
strip's registers see the clock the lane's own latency after their tap, the
same delay as the lanes' registers behind their pins. The SRAMs are then
hung about 50 ps ahead of the registers that drive them.

What the script looks up
------------------------

==========================  ===================================================
object                      how it is found
==========================  ===================================================
branch gates                ICG cells whose name holds ``u_gate_BRANCH.``; the
                            script stops unless they are exactly ``always``,
                            ``strip`` and ``lane0`` to ``lane3``
lane clock pins             the clock pin of each ``pme_lane`` instance, which
                            must be driven by its own lane gate, one lane to a
                            quadrant
clock source                the net on the ``always`` gate's CLK pin, and the
                            port on it
lane latency                the lane's ``reports/clock_latency.txt`` at SS
                            (``LANE_LATENCY`` in ps stands in while that file
                            does not exist)
lane pin load               the pin capacitance in the lane's SS Liberty view
free sites                  the rows, less every fixed cell
==========================  ===================================================

What it builds
--------------

The six gates are placed at the die centre, the lane gates offset towards
their quadrants. A trunk of ``BUFx12`` buffers, one every 50 um, runs from the
clock pin along the pin's row and down the column beside the cluster, and a
root buffer (``clock_root``) drives the six gates.

Each lane leaf is routed from the centre up or down to the row that its last
buffer takes, along that row, and to the pin. The longest of the four sets
the leaf length for the whole tree. The strip taps are mirrored about the
centre and routed up the centre line, out along the same rows, and back
towards the centre line far enough to make up the same length. The script
stops if a tap cannot be fitted to that length.

Buffers are placed at equal steps of at most 45 um along each leaf route, and
routes of one branch share a buffer where they coincide. A buffer that feeds
two others is a ``BUFx24``, so every step drives about the same load for its
size. The rest are ``BUFx12``, except that the last buffer of a lane branch
becomes a ``BUFx24`` where the lane view gives its clock pin more than 20
times a ``BUFx12`` input (as the view of an untreed lane does). All H-tree
buffers are LVT. The names follow the quadrants below each
buffer:

=================================  =============================================
name                               meaning
=================================  =============================================
``clock_trunk_N_buf``              trunk buffer N from the clock pin
``clock_BRANCH_LABEL_STEP_buf``    H-tree buffer at a step, LABEL being ``all``,
                                   ``n`` or ``s``, or a quadrant (for example
                                   ``clock_strip_s_1_buf`` feeds
                                   ``clock_strip_sw_2_buf`` and
                                   ``clock_strip_se_2_buf``)
``clock_tap_BRANCH_QUADRANT``      net of a strip tap, for example
                                   ``clock_tap_always_sw``
``clock_laneN``                    net on a lane's clock pin
``clock_pad_BRANCH_QUADRANT_N``    pad buffer below a tap
``clock_sram_N``                   buffer in front of an SRAM clock pin
``clock_leaf_T_N``,                local tree buffers of gated net T
``clock_branch_T_N``
=================================  =============================================

Every register on the ``always`` and ``strip`` gates moves to the nearest tap
of its branch. The clock gates from synthesis move to the centre of what they
clock and are sized by their load (``ICGx1``, ``ICGx2`` from 16 loads,
``ICGx4`` from 64). A gated net with more than 32 sinks, or with sinks more
than 30 um apart, gets a tree of its own:
its sinks are halved along the longer side until each part holds at most 32
within 30 um, each part gets a ``BUFx8`` at its centre, and more than six such
buffers get a level of ``BUFx12`` above them. The gate of such a net then
drives the wires to its buffers rather than a cluster of registers, so it
becomes an ``ICGx4`` (an ``ICGx1`` sized for 8 registers took 91 ps to drive
its three leaf buffers). OpenROAD's tree builder then
builds the tap nets, the other gated nets and the ``clk_reg`` net, with
``BUFx4`` to ``BUFx12``, clusters of 30 sinks at most 40 um across, and no
dummy loads. Buffers that drive registers alone are moved back to the centre
of their registers. A builder net that reaches registers over more than
45 um, or one that also drives the next level's buffers over more than 30 um,
hands those registers to a leaf net below the same tap or gate, since one
such net of 101 um gave a synchronizer flop 150 ps of clock slew at TT after
routing. Each register goes to the nearest leaf net that stays within the
builder's cluster bounds with it (30 loads, 40 um); the registers that no
leaf net can take get ``BUFx8`` leaf buffers of their own, split like a
gated net's sinks and hung one level above the net they came from. Below
that net they added a stage of their own, and one such buffer for a single
register came 47 ps after its tap's mean. Handed to the nearest leaf net
regardless, 13 such registers once widened one leaf net to 44 loads over
95 um and 112 ps of slew at TT. Every tree cell is fixed after legalization.

How it balances
---------------

Arrivals in the script are the late rising edge at SS on placement
parasitics, the same as in the top's clock report. The builder finds no timing
path to the registers behind the gates, so it adds almost no delay, and the
groups below each tap are balanced by the script instead. A group is one
gate, or the registers and register-only subtrees on one net. For each tap:

#. A group more than 15 ps earlier than the mean of the tap's registers gets
   ``BUFx4`` pad buffers in front of it until it reaches that mean (20 at
   most). The last pad takes the size from ``BUFx2`` to ``BUFx6f`` that comes
   closest.
#. A gate more than 15 ps later than the mean is moved to the net of the
   tap's tree (pad nets left out) that narrows the spread of the group means
   most, measured as their root mean square deviation weighted by size. The
   12 nets whose estimated arrival is nearest the target are tried, each on
   a full estimate of the parasitics. With only the edited nets estimated
   again and the worst group as the measure, the gate of 139 registers in
   the strip's north-west quadrant stayed on a leaf net 48 ps behind its
   tap's mean, where the net one level up put it 10 ps behind.
#. Pads at the tap then raise the mean local insertion (a register's arrival
   less the tap's) to the lane's latency.

Each SRAM clock pin then gets a ``BUFx8`` of its own beside the pin. The buffer
is hung on the net of the nearest tap's tree that puts the SRAM's clock 50 ps
ahead of the mean arrival at the registers that drive its inputs, with any
slew over 60 ps at the pin counted against the choice.

Last, the constraints are read again (the port budgets follow the built tree),
setup and hold are repaired with the flow's hold margin, and the cells are
legalized. The top's hold repairs (here, after global routing and in the ECOs)
may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``, RVT), which the
platform's list of cells not to use bars with every ``*xp*`` cell: an
``HB4xp67`` gives 33.8 ps at FF for 0.102 um² against a ``BUFx2``'s 12.8 ps
for 0.073 um². On the same placed top the stage's hold repair took 407
``HB4xp67`` (41.5 um²) where it had taken 750 ``BUFx2`` (54.7 um²).

The lane's tree
---------------

The lane's tree is built by OpenROAD's tree builder in ``flow/cts_lane.tcl``
with the SRAM clock pins taken off the net.

The window SRAMs block every layer up to M4, and M4 is the lane's only
horizontal clock layer, so no clock wire crosses a bank: a net with loads in
two window channels goes round. On the lane of commit 65395e9 one builder
net fed six leaves in the two outer upper channels through 154.6 um of wire
for 114.4 um of half-perimeter, and those leaves came out 30 ps behind the
rest once routed. So a clock net with loads in two channels or more gives
each channel other than its driver's a ``BUFx12`` at the channel's mouth,
2 um below its lowest macro, which takes that channel's loads; the wires
then meet below the banks. A plain buffer left driving only channel buffers
is taken out, and they take its input, so the leaves keep their depth (run
record "Lane: clock nets that cross window channels").

The builder balances the gated
trees against its own register tree only coarsely (the lane of release 1.0
spread its registers over 57.9 ps at this stage and 84.2 ps once extracted),
so ``flow/clock_balance.tcl`` follows it. Each clock cell whose registers
are on average more than 8 ps later than all the lane's registers is tried
on up to 10 earlier tree nets below the same clock gate, within 40 um and
with at most 24 pins, and stays on the one that narrows the spread of all the
registers most. The highest cells go first, for up to three rounds. Early
groups are left alone: hung lower, they slowed the nets that took them, and
the spread grew from 60.2 to 83.7 ps.

Each SRAM then gets a buffer beside its clock pin, hung on the tree net that
puts it 50 ps ahead of the registers' mean, and the buffer takes the size
(``BUFx2`` to ``BUFx8``) and flavour that come nearest. The tree nets lie
20 ps apart or more near the macros, so the choice of net alone left the
SRAMs from 15 ps early to 27 ps late. A tree net takes one SRAM buffer at
most, and the balance then runs again with the SRAMs left out of the
register set and off the candidate nets, since the SRAM buffers' loads make
the registers below their nets late (39.0 ps of spread before that second
pass and 23.1 ps after it).

Placement parasitics misjudge the SRAM buffers' input wires, which run 100
to 150 um from the early tree nets near the clock pin: on the lane of commit
c49cca4 every SRAM stood at the 50 ps then planned at this stage, but led its
registers by 33.8 to 76.3 ps at global route and by 32.0 to 75.5 ps once
extracted (at SS, the lane alone). So the SRAM buffers are sized twice more
(``flow/sram_clock_tune.tcl``), each time to the size and flavour whose lead
over the registers that drive the SRAM's data, address and enable pins comes
nearest 35 ps:

#. Global route, before its repairs, tries every size from ``BUFx2`` to
   ``BUFx12`` in each flavour on its own parasitics, and after its repairs
   the flavours of the size chosen. Early and late arrivals are taken over
   both corners loaded there, the slow corner's late and the fast corner's
   early, so the lead it reads lies between the two corners' leads. A buffer
   that grew is legalized and its nets are routed again before the repairs.
#. The lane's hold ECO (``10_hold``), before its hold repair, tries the same
   sizes and flavours on the extracted parasitics, with the lead at SS as the
   flat clock check reads it; the nets of a buffer that changed are routed
   again with the ECO's.

In a trial with the first step alone (the sizing before the repairs), the
leads at SS read 33.3 to 55.8 ps at the end of global route and 23.1 to 59.8
ps once extracted: detailed routing still moves them by up to 15 ps, which
the second step takes up. With both steps the lane of commit 470a477 ends at
31.2 to 45.5 ps, and the skew over both levels at 88.5 ps at SS (run record
"Lane SRAM clocks sized on routed parasitics"). The 15 ps between 35 ps and
the skew budget's 50 ps leave room for the ECO's reroute. The stages write
``reports/8_groute.sram_clocks.txt`` and ``reports/10_hold.sram_clocks.txt``.

The clock stage's balance works on placement parasitics and only moves late
cells. Once routed, the lane of commit 470a477 still spread its registers
over 46.8 ps at SS (44.2 ps in the flat tree against the skew budget's 30 ps
for a lane's own tree): the 256 registers under one clock gate arrived 14.7
ps ahead of the mean, and the leaves behind a long-wire buffer and a channel
buffer up to 29 ps after it. So the lane's hold ECO (``10_hold``), before
anything else, trims the registers' clock arrivals on the extracted
parasitics (``flow/register_clock_trim.tcl``, goal ``register_trim_goal`` of
15 ps in ``flow/pme_lane.tcl``):

#. Each clock cell below the lane's clock port, the highest first, takes one
   flavour faster if all its registers lie more than the goal after the
   earliest register, or one flavour slower if all lie more than the goal
   before the latest, where the step moves its registers the right way and
   puts none past the earliest or latest of all. Only flavours change, and
   the flavours share one footprint, so the trim runs ahead of the ECO's
   snapshot and incremental route and the trimmed cells keep their wires
   (the incremental route drops the wires of a net whose cell changes while
   it runs). Unlike the top's trim, early groups may be slowed here: the
   latest register, and the insertion delay with it, stays where it is.
#. A register on a net that also feeds clock cells shares its driver with
   later registers, so no flavour above it moves it alone, and it counts in
   neither bound of the first step. One such register on the lane sat 11.4
   ps ahead of all others, on the net of a long-wire buffer whose other load
   led to the latest registers. Each one that arrives before the earliest of
   the others gets a buffer of its own at its clock pin, of the size and
   flavour that brings it nearest their mean; the ECO places and routes it
   with its other new cells.

A probe of both steps on the routed lane of commit 470a477 took the spread
of its registers at SS from 46.8 to 14.1 ps, with 65 cells changed and one
buffer. The SRAM buffers are then sized to their 35 ps lead on the trimmed
tree (step 2 above). The stage writes ``reports/10_hold.register_clocks.txt``.

The lane is routed, extracted and
given a hold ECO (``10_hold``, the second ECO pass described below). A last
stage (``11_fix``, ``flow/route_fix.tcl``) routes again the nets of any
router violation left inside a macro's outline, with the next layer up
blocked 1 um around it. The lane's router reached one SRAM read pin from M5
over the SRAM's edge and shorted the pin's M4 stub with the macro, in four
reroutes of up to 426 nets; with M5 held clear there it routed clean.

Running it alone
----------------

The make target runs the stage with its inputs up to date:

.. code-block:: sh

   make build/pme_top/7_cts.odb

To run the script by hand on another database, put that database in a
scratch build folder as ``6_dplace.odb``, next to a ``pme_lane`` folder with
the lane's ``views/`` (LEF and the SS Liberty view) and
``reports/clock_latency.txt``:

.. code-block:: sh

   DESIGN=pme_top BUILD_DIR=/scratch/pme_top \
     openroad -threads 4 -no_init -exit flow/cts_top.tcl

Without ``clock_latency.txt``, ``LANE_LATENCY=250`` (ps at SS) can stand in,
and the report says so. The database must be placed. The tree is built
around the registers' positions and legalized against the placed cells, so a
floorplan database (``2_floorplan.odb``) must go through placement first.

The stage writes ``7_cts.odb``, the figures and clock summary of the stage
(``reports/7_cts.figures``, ``reports/7_cts.clock.txt``) and
``reports/clock_tree.txt``, which lists every leaf's arrival, the leaf spread,
the insertion delay and the skew at SS against their targets. The same report
at another corner comes from ``flow/clock_report.tcl``
(``make build/pme_top/reports/clock_tree_TT.txt``). The log gives the trunk
length, the leaf length, the number of H-tree buffers, the sinks on each tap,
the result at each tap and the net that each SRAM buffer was hung on.

Routing the tree
----------------

The top's clock nets route on M4 to M7 with the signal nets, in one global
route. Every ``global_route`` call of the top, the incremental ones of the
repair, trim and ECO stages too, carries ``-resistance_aware``
(``route_flags`` in ``flow/pme_top.tcl``). Without it the router sent
several of the strip's clock nets round the field SRAMs and over the lanes:
the net from one strip gate to its branch buffers came out 271 um long for
75.5 um of half-perimeter, and at global route the latest register's clock
arrived at 746.0 ps at SS, against 550.3 ps with the flag on the same clock
stage (run record "Top: resistance-aware global route"). The lane's flags
stay empty: the same flag took the lane's register spread at global route
from 61.4 to 41.8 ps, but its detailed route did not converge by the
reference SRAM's pins, and the channel buffers above took it to 27.1 ps
without it.

Trim after routing
------------------

Routing moves the leaves apart again (34.7 ps of leaf spread at SS on the
routed top of commit 139a2a6, against 15 ps allowed). ``flow/clock_trim.tcl``
reads the routed top with its extracted parasitics at SS, TT and FF and makes
the late parts faster. Below the taps, each clock cell any of whose registers
lies more than 25 ps after the earliest local insertion (a register's arrival
less its tap's) takes one step faster a round, the highest cells first, where
that lowers the latest of them and puts none before the earliest, and each
cell any of whose registers lies more than 25 ps before the latest takes one
flavour slower, where that raises the earliest of them and puts none past
the latest, so the insertion delay stays, and where every load of the cell
keeps its clock slew within the ECO's 60 ps at SS. On the top of commit
ac5748c, which had no such guard, the slower steps took 25 ICGx2 gates from
LVT to RVT, their clock pins went over 60 ps at SS, and the first ECO sized
them up a size, which moved their groups again. With faster steps alone the strip's
registers on the top of commit 470a477 still spread over 32.2 ps against
their taps at SS in the flat tree, against the skew budget's 30 ps; a probe of
the first pass with both directions on that top's routed database took the
local insertion spread from 58.4 to 21.7 ps, against 33.8 ps with faster steps
alone. Those steps were first taken only by cells all of whose registers lay
past the goal: on the first ECO's database of the top of commit ac5748c, a
probe pass that way left the spread at 39.0 ps, as the latest group hung on
an SLVT leaf buffer under an RVT branch buffer that also fed early registers,
and a pass with the present rule took it to 24.6 ps. Neither step can widen
the spread. Early H-tree branches are never slowed. On the H-tree, each leaf's path takes steps while the summed squared
lateness of the leaves behind the earliest leaf, over the three corners,
falls. A step is the next faster flavour of the same cell (RVT to LVT to SLVT,
with the same footprint and wires) or the next size up. Cells that grew are
legalized with the rest held, and their nets are routed again.

The trim runs twice between detailed routing and the timing ECO, and once
between the two ECO passes, each pass on its own extraction:

==============  =================  ===========================================
stage           reads              does
==============  =================  ===========================================
``10_trim``     ``9_route``        flavours and sizes, reroutes grown cells
``11_trim``     ``10_trim``        flavours only (``TRIM_SIZES=0``), so that
                                   no wire moves after the measurement
``12_eco``      ``11_trim``        clock slew, data slew, setup and hold
                                   repair
``13_trim``     ``12_eco``         flavours only, on the groups that the
                                   ECO's clock sizing moved
``14_hold``     ``13_trim``        the field SRAMs' clock buffers sized to
                                   their lead, then data slew, setup and hold
                                   repair with every other clock cell left as
                                   it is (``ECO_CLOCK_SIZING=0``)
==============  =================  ===========================================

The trims below the taps move the groups that hold the field SRAMs' drivers
after the clock stage has hung each SRAM 50 ps ahead of them: on the top of
commit ad2cdc4 ``u_field3`` ended 55.2 ps ahead at SS, over the skew budget's
50. So the second ECO pass, before its hold repair, sizes each field SRAM's
clock buffer with the lane's step (``tune_sram_clocks`` in
``flow/sram_clock_tune.tcl``) to the size and flavour whose lead at SS on the
extracted wires comes nearest ``sram_eco_lead``, 40 ps (``flow/pme_top.tcl``);
the step takes SRAM macros only, not the lanes. On the top of commit 31a84ec
the leads went from 31.6 to 48.2 ps to 39.5 to 40.5 ps, and the flat clock
check read 45.5 ps at SS at the end (run record "Top: fill registers fenced
in the middle channel, field SRAM clocks sized on the extracted wires"). The
stage writes ``reports/14_hold.sram_clocks.txt``.

The first ECO sizes clock drivers for slew, and its reroute moves those
drivers' arrivals after its hold repair was measured. On the top of commit
ac5748c this took the strip's registers from 26.0 ps of spread against their
taps after the trims to 37.6 ps at SS in the flat clock check, so the third
trim sets the groups again on the ECO's wires before the second ECO pass
repairs hold on them. Each ECO reads the extracted
SPEF before the constraints and again after them, as sign-off does, since
the port budgets take their reference pin from the clock arrivals when the
SDC is read. ``repair_design`` times the nets that it checks without the
extracted wires, so each ECO also sizes up the driver of every pin over the
slew limit on the extracted wires. The second pass ends with a hold repair of
its own, since ``repair_timing -hold`` can stop on an endpoint that it reads
worse than the extraction does and undo its buffers: each endpoint still
under the margin gets the smallest delay cell that covers its deficit,
inserted at the pin, where its setup slack allows. In the build of commit
de442cf that repair ran after ``repair_timing -hold`` had stopped and found
one endpoint under the margin, and hold ended at +2.8 ps at FF in the flat
timing, under the 10 ps margin (run record "Top: clock-stage split, delay
cells and a second ECO pass").

The second pass is needed because a rerouted net comes back shorter or longer
than the one the first pass measured. Each pass writes
``reports/STAGE.clock.txt`` with every leaf's arrival before and after at each
corner. To run a pass alone on a routed database with its SPEF beside it:

.. code-block:: sh

   DESIGN=pme_top BUILD_DIR=/scratch/pme_top TRIM_SOURCE=9_route \
     TRIM_STAGE=10_trim openroad -threads 4 -no_init -exit flow/clock_trim.tcl
