Timing constraints
==================

Both levels are timed in two modes, ``func`` and ``shift``, from one SDC per
level. The SDC reads the mode from the environment variable ``SIGNOFF_MODE``,
which signoff sets for each ``[[mode]]`` entry. A flow can set the Tcl
variable ``::mode`` instead, and ``func`` is the default. All figures are in
ps and fF, the units of the ASAP7 libraries.

========================================  ====================================
file                                      use
========================================  ====================================
``constraints/pme_top.sdc``               top level, sign-off modes
``constraints/pme_top_flow.sdc``          top level in the flow
``constraints/pme_lane.sdc``              lane, sign-off modes
``constraints/pme_lane_flow.sdc``         lane in the flow
``constraints/pme_lane_views.sdc``        lane, for writing its timing views
``constraints/pme_top_views.sdc``         top level, for writing its timing views
``constraints/pme_budgets.tcl``           periods and budgets of both levels
``constraints/pme_common.sdc``            uncertainty, derates, scan enable
========================================  ====================================

The flow files differ from the sign-off files in one respect: they leave
``scan_en`` free, with a multicycle on its paths in ``func``. The views files leave ``scan_en`` free as well, so that the
views keep the scan enable's arcs, and they put no driving cell on the clock
ports, because ``write_timing_model`` would add that cell's delay to every
arc. Views are written in a session with one corner loaded.

Clocks and modes
----------------

=========  ========  ===========  ===========
clock      port      ``func``     ``shift``
=========  ========  ===========  ===========
clk        clk       1176         5000
clk_reg    clk_reg   5000         5000
=========  ========  ===========  ===========

The lane has only ``clk``, on its own ``clk`` port. The two top clocks are
asynchronous. They are not put in clock groups, since every path between them
keeps a bound (see Exceptions).

Every clock has 35 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5% early and late. The fakeram macros have only a typical
view, so their cell delays are derated by 10%. Clocks are ideal until the
tree is built, and propagated once ``::clock_tree_built`` is set.

In the sign-off modes ``scan_en`` is held by case analysis, at 0 in ``func``
and at 1 in ``shift``. The flow leaves it free (design review, finding R13),
because held at 1 on the ICGs' ``SE`` pins it would stop every gated clock in
OpenSTA, and the flow would never see or repair a shift hold path. In
``func`` the flow gives paths from ``scan_en`` four periods (4704 ps), which
leaves 4199 ps from the top's pin to an SE pin and 3899 ps from a lane's,
with the 470 and 770 ps input delays and the setup uncertainty. The shift
budget is tighter, 2965 ps at the top and 2665 ps in a lane (5000 ps less
the 2000 and 2300 ps input delays and the uncertainty), so the flow does not
hold ``scan_en`` to it. Our own check times ``scan_en`` in ``shift`` on the
routed design, free from its port, at both levels and every corner (checks
document, Scan enable).

Where port budgets count from
-----------------------------

Every port delay counts from the mean clock arrival at the level's own
registers, not from the clock pin. The SDC takes the reference from
``at_mean_arrival``, which gives ``-clock`` alone before the tree is built
and adds a ``-reference_pin`` at the register nearest the mean once it is.

This settles a case from the design review. The plan allowed 611 ps from the
last register to an output port (1176 - 35 - 530), but that register is
clocked 450 to 520 ps after the ``clk`` pin. Counted from the pin, the 530 ps
output delay would leave the register only 91 to 161 ps. Counted from the
mean arrival, the register keeps its 611 ps, and the SoC's register that
takes the output sees the same edge the same latency after the pin. The
integration rule below makes that a requirement.

Top ports
---------

All inputs are driven by a BUFx4_ASAP7_75t_R, clocks and resets included,
and every output drives 5 fF. Every minimum delay is 0.

The top's SDC also puts a 320 ps slew limit on the design
(``set_max_transition 320 [current_design]``). The kit's cells carry that
limit on their own pins, but a lane's Liberty view gives its input pins none,
so without it no repair and no slew check of the top held the lanes' inputs:
on the build of commit ac5748c the top drove 102 of them over 320 ps at SS,
up to 636.6 ps (run record "Register clock trims and the lane inputs' hold
budget"). The limit is no tighter than the kit's on any other pin.

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - ports
     - clock
     - ``func`` in, out
     - ``shift`` in, out
   * - input stream (``in_*``)
     - clk
     - 470, 530
     - 2000, 2250
   * - output stream (``out_*``)
     - clk
     - 470, 530
     - 2000, 2250
   * - register port (``reg_*``)
     - clk_reg
     - 2500, 2500
     - 2000, 2250
   * - ``scan_en``, and chains 0 to 2 and 4 to 15 of ``scan_in`` and
       ``scan_out``
     - clk
     - 470, 530
     - 2000, 2250
   * - ``scan_in[3]``, ``scan_out[3]``
     - clk_reg
     - 470, 530
     - 2000, 2250

Chain 3 is the top's chain on ``clk_reg``, so its two pins are timed against
``clk_reg``. Timed against ``clk`` they would be crossings. In ``shift``
``scan_en`` has its 2000 ps against both clocks, because it enables chain 3
too. Without the second delay its paths to chain 3's SE pins were only bounded
as crossings, and had no hold check.

``rst_n`` and ``rst_reg_n`` carry a zero input delay on their own clock only
to anchor their bounds (see Exceptions). They are held to no budget.

Lane port budgets
-----------------

The lane's limits give only its clock, so its port budgets are ours. They
must hold in all four placements with one SDC, and they split each path
between a strip register and a lane boundary register into the top's share
(the port delay) and the lane's share (the rest of the cycle). The plan's lane was
about 95 x 133 um with its pins in the middle of the short edge that faces
the strip, and the registers on the other side in the strip next to that
edge, 60 to 110 um of wire away. The routed lane is larger, with its pins
toward one corner of that edge (see the section on the four placements). We size for 130 um, which leaves 20 um for
detours.

The figures below were timed in OpenSTA at SS with RVT cells, a 60 ps clock
slew, 5% derates and the platform's signal wire RC (32 ohm and 0.17 fF per
um), on SDFHx1 scan flops. Two allowances are added to each side:

* 30 ps of skew between a strip register and the lane's mean arrival. The
  tree's taps are within 15 ps of each other, and below them the strip and
  lane trees are built to one planned latency.
* 30 ps of OCV. About 300 ps of each branch lies below the root gate cluster
  and is shared with nothing on the other side, and 5% early on one side
  and 5% late on the other make 30 ps.

The top's share of a lane input, at the farthest lane pin:

================================================  ==========  ==========
item                                              own         broadcast
                                                  register    register
================================================  ==========  ==========
clock to Q, SDFHx1                                91          91
BUFx4 driving the strip wire                      60          69 + 109
wire                                              48          8 + 30
skew                                              30          30
OCV                                               30          30
total                                             259         367
================================================  ==========  ==========

The first column is a register for each lane, 130 um from its pin. The
second is one register for all four lanes near the strip centre, through a
BUFx4, 50 um of trunk, a BUFx4 for each side and 100 um to each of its two
lanes. The top drives ``fill_*``, ``ctl_en``, ``ctl_pass`` and
``rst`` this way, and ``ctl_reverse`` and ``ctl_key`` the first way. The strip's own
``ctl_reverse`` also feeds the sequencer, the stream input and the field, and
on the routed build of commit 139a2a6 its repeater tree (an inverter and
eleven buffers before u_lane2) put that lane's input 727 ps after the lane's
clock, so each lane now has a copy of its own. ``ctl_key`` came 9.1 ps late at
u_lane1 on the routed build of commit 942bc8c, with its one register 32 bits
wide serving the four lanes, so each lane now has a copy of that too. The input delay
is 400 ps, which covers both.

The top's share of a lane output is 130 um of wire (47 ps), at most three
gates before a boundary register in the strip (the handoff register takes
``win_offset`` directly, and ``win_valid`` and ``sts_busy`` have registers of
their own; 45 to 137 ps after placement), the register's setup (27 ps), skew
and OCV. The output delay of 400 ps covers it with margin.

That leaves the lane 741 ps on either side. A boundary register next to the
pin needs about 95 ps on an input (pin buffer and setup) and 150 ps on an
output (clock to Q, and a BUFx4 into the strip wire, which the SDC loads with
23 fF: 130 um of wire and a register pin).

Hold is checked at FF, with 60 um of wire. The top's shortest path to a lane
pin takes 72 ps (41 clock to Q, 22 buffer, 9 wire), which is more than the
48 ps of skew and OCV at FF, so the lane's inputs have a minimum delay of 0.
On the outputs the strip register needs the data to stay 10 ps (hold) + 30
ps (skew) + 18 ps (OCV) - 9 ps (wire) = 49 ps past the edge, so the lane's
outputs have a minimum delay of -50. The lane thus holds them 50 ps past its
mean edge, 58 ps with the hold uncertainty, and a flop with a BUFx4 takes
63 ps at FF.

The scan ports are wired through the strip between the top's west-edge pins
and the lane, with no register. Their share on the top's side is the top's
port budget plus 300 ps. That covers a port buffer, two repeated 110 um
stages of about 110 ps each and the skew between the two levels' mean
arrivals.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - lane ports
     - ``func``
     - ``shift``
     - min
   * - ``rst``, ``ctl_*``, ``fill_*``, ``cur_offset``, ``nbr_offset`` (in)
     - 400
     - 400
     - 0
   * - ``win_valid``, ``win_offset``, ``sts_busy`` (out)
     - 400
     - 400
     - -50
   * - ``scan_en``, ``scan_in`` (in)
     - 770
     - 2300
     - 0
   * - ``scan_out`` (out)
     - 830
     - 2550
     - 0

All lane inputs are driven by a BUFx4_ASAP7_75t_R, ``clk`` included except in
the views file. For setup all outputs drive 23 fF; for hold they drive 1 fF,
a register pin beside the lane's pin, since the top places the handoff and
winner registers there. With 23 fF for hold as well, the lane alone read the
output hold of ``win_offset[4]`` at FF 22 ps better than the top's flat
timing did (+9.0 against -13.8 ps on the lane's global route of commit
10e503f, where the flat timing of the build of commit 942bc8c had given
-12.8 ps on that port of u_lane3), and the lane's repair left those outputs
short.

At the top, the lanes are macros timed through their views, so the top's
sign-off times each strip path whole and its SDC names no lane pin. The top
must still keep to its share: a lane input must arrive within 400 ps of the
mean clock edge (770 ps for a scan input), and a lane output must reach its
strip register within 400 ps of the lane pin, setup included. The flat timing
of both levels checks the split.

Exceptions
----------

Every exception has its reason beside it in the SDC. There are no clock
groups, no disabled arcs and no false path for setup.

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - exception
     - modes
     - why it is true
   * - ``set_case_analysis`` on ``scan_en`` (0 in ``func``, 1 in ``shift``),
       both levels
     - sign-off SDCs only
     - The scan enable must be 0 in functional use, and it is 1 through a
       whole shift.
   * - ``set_multicycle_path -setup 4 -hold 3`` from ``scan_en``, both
       levels
     - flow SDCs, ``func``
     - ``scan_en`` only moves in ``shift`` at 5000 ps, and sign-off holds it
       at 0 in ``func``. Four periods keep the flow from spending buffers on
       a ``func`` budget. The hold check stays at the launch edge, so shift
       hold is still repaired. The bound is looser than the shift budget,
       which our own check times on the routed design.
   * - ``set_max_delay -ignore_clock_latency`` from ``rst_n`` (one ``clk``
       period) and from ``rst_reg_n`` (5000)
     - both
     - The pins are asynchronous and reach only the SETN and RESETN pins of
       the two reset synchronizers. The bound makes an assertion act within
       a cycle of its own clock.
   * - ``set_false_path -hold`` from ``rst_n`` and ``rst_reg_n``
     - both
     - At release the second flop of a synchronizer still sees its reset
       value, so only the first flop can go metastable, and the second one
       resolves it. Removal at the first flop is therefore free.
   * - ``set_max_delay -ignore_clock_latency``, ``clk_reg`` to ``clk`` (one
       ``clk`` period) and ``clk`` to ``clk_reg`` (5000)
     - both
     - The request and acknowledge cross on two-flop synchronizers, and the
       command, write data and read data that they qualify are held while
       the request is up. With every crossing path shorter than one
       destination period, held data has settled at least a cycle before the
       synchronized bit can select it, and each first stage has most of a
       cycle to resolve.
   * - ``set_false_path -hold`` between ``clk`` and ``clk_reg``, both ways
     - both
     - The edges are unrelated, so a hold check between them means nothing.
       A first stage may go metastable by design, and held data does not
       change while it is selected.

Integration rule
----------------

The SoC must clock the registers that drive and take the ``in_*``, ``out_*``
and ``scan_*`` ports with the same latency after our ``clk`` pin as the mean
clock arrival at our registers, at every corner, and likewise for the
``reg_*`` ports on ``clk_reg``. Only then do the 470, 530 and 2500 ps budgets
hold at the boundary. The planned latency is 450 to 520 ps at SS. The figure
for each corner is signoff's ``clock_latency_ns`` for ``pme_top`` once the
tree is built, and the integration notes carry it from there.

Checks
------

Both SDCs were read in OpenSTA against Yosys netlists of the RTL mapped to
ASAP7 cells, the lanes as macros at the top, in both modes and in the flow
and views variants, before and after ``clock_tree_built``. No name failed to
match, and ``check_setup`` was clean but for two known gaps. The lanes'
``scan_out`` pins have no timing arc until the flow stitches the chains. In
the ``shift`` sign-off mode plain OpenSTA passes no clock edge through an ICG
whose ``SE`` is held at 1, so the registers behind the gates are untimed
there, while signoff times them. ``signoff run --early`` on the same
netlists passed ``sdc``, ``constrained`` and ``exceptions`` at both levels.

Lane budgets in the four placements
-----------------------------------

The four lanes are one hardened block, placed four ways. The lane's SDC
names only the lane's own ports and its own clock, so it cannot tell the
placements apart, and one SDC serves all four as long as three things hold in
each placement. The lane's own timing must be the same, the wire from each
lane pin to its strip register must stay within the length that the top's
share was sized for, and the strip registers must be clocked within the skew
allowance of the lane's mean clock arrival.

========  ===========  ========  ====================  ======================
instance  orientation  quadrant  pin edge              pins along the strip
                                                       (die x, um)
========  ===========  ========  ====================  ======================
u_lane0   R0           NW        top of the strip      3 to 64
u_lane1   MY           NE        top of the strip      145 to 206
u_lane2   R180         SE        bottom of the strip   145 to 206
u_lane3   MX           SW        bottom of the strip   3 to 64
========  ===========  ========  ====================  ======================

Orientation
~~~~~~~~~~~

R0, MY, MX and R180 keep every routing layer's preferred direction. Mirroring
or turning the lane by 180 degrees moves its cells and wires but keeps their
lengths, layers and neighbours, so the lane's extracted parasitics, its
Liberty views and its sign-off hold in every one of them. A quarter turn
would swap horizontal and vertical layers and would need its own extraction
and views, and the floorplan uses none.

Geometry
~~~~~~~~

The routed lane is 101.3 x 156.3 um. All its signal pins lie on one short
edge, 2 to 63 um from one corner, and the floorplan turns that edge toward
the strip in every placement. R0 and MY put it on the top side of the strip,
MX and R180 on the bottom side, 102 um across. Mirroring in x takes the pins
of u_lane1 and u_lane2 to the outer half of their edge, so the lanes' pins
sit in two groups near the die's west and east edges and none near the middle.

The four placements are mirror images of one another across the die's two
centre lines, and so are the wires to the strip if the strip registers are
placed the same way. A register that serves one lane belongs next to that
lane's pins. A register that feeds all four (``fill_*``, ``ctl_en``,
``ctl_pass`` and ``rst``) belongs on the die's
vertical centre line; ``ctl_reverse`` and ``ctl_key`` have a register for each lane. From there every lane pin is 40 to 101 um away along the
strip and 51 um across it, about 150 um in all, which is the broadcast
register's wire in the top's share above (50 um of trunk and 100 um to each
lane). Off the centre line, the lanes on the far side get more wire than the
budget has room for.

The placement distances in the routed build of commit face81b are below
(Manhattan distance, register origin to lane pin, median and largest, in um).
The placer put the broadcast registers in the west half of the strip, so the
east lanes are fed over about 200 um, twice the planned length.

========  ==============  ===============  ==============
lane      own register,   broadcast        lane output to
          input           register         own register
========  ==============  ===============  ==============
u_lane0   11, 19          83, 111          19, 65
u_lane1   9, 25           184, 235         54, 69
u_lane2   6, 97           201, 232         4, 100
u_lane3   32, 63          106, 124         11, 104
========  ==============  ===============  ==============

Clock latency
~~~~~~~~~~~~~

Both sides of a strip path are clocked from the top's H-tree, the strip
registers at the strip taps and the lane registers through the lane's own tree
below its ``clk`` pin. The lane's budgets count from the mean arrival at the
lane's flops, which is the arrival at the lane's clock pin plus the lane's own
insertion delay. A strip register that is clocked later than that mean takes
time from the top's share of an input and gives it to the top's share of an
output, and the reverse holds for one clocked earlier. The 30 ps skew
allowance covers the difference.

In the routed build of commit face81b at SS, the four lane pins are reached
262 to 267 ps after the ``clk`` pin, and each lane's own tree adds 212 to
213 ps in every placement. The lanes' mean arrivals are 475 to 479 ps against
482 ps for the top's flops, so the lane side is 3 to 7 ps early, well inside
the allowance. The top's taps and lane pins spread over 11.9 ps, within the
target of 15 ps (Checks beyond sign-off, Clock tree). The difference comes
from the strip's local trees, which put the strip's flops about 9 ps further
below their taps than the lane's tree puts its flops below the lane pin, and
not from the lanes' orientation.

The lane's SDC counts from the lane's own clock pin with none of the top's
tree in view, so the 5% derate on the top's tree up to that pin is part of the
top's share, within its 30 ps of OCV. In the flat timing it is half the gap
between the late and early arrival at the lane's first clock load, 17.6 to
18.5 ps at SS and 11.4 to 11.6 ps at FF.

Checking the split
~~~~~~~~~~~~~~~~~~

``make boundary-timing`` times the top's routed netlist with the lane's
netlist under all four lanes, as the flat timing does, in one session for each
mode and corner. It splits every path between a strip register and a lane
register where the path meets the lane's own cell on the port net: the first
cell inside the lane on an input, the lane's driver on an output. The lane side
is held to the budget point that the lane's SDC gives the port, counted from
the lane's mean flop arrival. The lane's capture is taken early for setup and
late for hold, and its launch the other way round, by the derate at its clock
pin. The top side has the rest, so the two sides add up to the slack through
that pin.

================  ===================================  ==================================
port              lane side                            top side
================  ===================================  ==================================
input, setup      required time at the lane's cell     arrival at the lane's cell no later
                  no earlier than mean - ocv + 400     than mean - ocv + 400
input, hold       hold requirement at the lane's cell  arrival no earlier than
                  no later than mean + ocv + 0         mean + ocv + 0
output, setup     arrival at the lane's driver no      required time at the driver no
                  later than mean + ocv + period - 35  earlier than that point
                  - 400
output, hold      arrival no earlier than              hold requirement no later than
                  mean - ocv + 50 + 8                  that point
================  ===================================  ==================================

The scan ports are split in the same way against their own budgets (770 and
830 ps in ``func``, 2300 and 2550 ps in ``shift``, and 0 for hold). Each
handoff is reported in two legs, lane k's ``win_*`` into the handoff registers
and the handoff registers into lane k + 1's ``nbr_offset``. The registers are
found as the drivers of the next lane's ``nbr_offset`` pins and must be the
top's ``handoff_offset`` registers. On the first leg the top side is taken on
the paths into the handoff registers alone, because ``win_offset`` also feeds
the strip's ``lane_offset_q``. The budgets hold in a placement when every
lane side and every top side is at least 0. A set with no path, a lane with
no timed pin or a lane that is not placed stops the run.

The top's own flow times a lane pin against the lane's Liberty setup, which
leaves hundreds of ps at the strip inputs, so its repairs would not hold the
top's side of the budget. ``flow/lane_budgets.tcl``, which the top's global
route (before its repairs) and each ECO pass source, therefore gives each strip input
of a lane (``rst``, ``ctl_*``, ``fill_*``, ``cur_offset*``, ``nbr_offset*``) a
``set_max_delay`` that puts its required time at the budget point as the ECO
can see it: the capture clock's early arrival at the lane's ``clk`` pin at SS,
plus the lane's latency from its views (``reports/clock_latency.txt``) and
the 400 ps budget, less 15 ps. The 15 ps cover what the ECO cannot see, which
the boundary check takes from the flat tree: on the build of commit 64a87cf
the lane's registers sat 220.6 ps behind its pin flat against 230.2 ps in the
lane alone, the derate down to the lane's first clock load was 3.3 ps more
than at its pin, and the lane's port wire added 1.6 ps. A probe of the rule
on that build's final database read -13.1 ps on ``u_lane2/fill_data[45]``,
where the boundary check read -12.6 ps.

The hold side is held the same way. The top's hold repair sees the lane's
Liberty hold constraint at the pin, which allows for the lane's own data path
behind the pin and lies up to tens of ps before the budget point; on the build
of commit 470a477 the top's share of hold on ``u_lane1/cur_offset[9]`` ended
1.0 ps short at FF with 35.3 ps of flat hold slack. So each strip input also
gets a ``set_min_delay`` for each edge, rising and falling apart, that puts
its hold required time at the budget point at the fast corner, where hold
binds: the capture clock's late arrival at the lane's ``clk`` pin at FF plus
the lane's latency at FF. In OpenSTA a minimum delay to a pin with a hold
check adds to that check (a probe on that build's database read a required
time of 266.6 ps at FF with none and 416.6 ps with 150), so the value is the
gap between the budget point and the pin's required time, and only a positive
gap is set. One value serves every corner, and the gap grows with the lane's
latency faster than the Liberty constraint does: 151.9 ps at SS against 59.0
ps at FF on ``u_lane1/cur_offset[9]`` of that build; on the build of commit
ada22b7, which set the larger of the two, the ECO read hold at -80.4 ps at FF
on ``u_lane0/fill_data[9]`` and its repair gave up. At SS the fast corner's gap leaves the requirement
before the slow corner's budget point. On the build of commit 470a477 the
point so taken lay 7.9 ps after the boundary check's at FF, since the lane's
registers sat 123.1 ps behind the pin flat, midway between early and late,
against the lane view's 142.4 ps, less the 11.4 ps of derate down to the
lane's first clock load; the hold repair's 10 ps margin comes on top. All
pins are read before any exception is set, since each one makes the next
query time the block again.

These constraints live only in the sessions of global route and the ECO and
tighten the clock's own requirement; they relax nothing, and sign-off never
reads them. Global route sets them since the build of commit d13ee67: before,
only the ECO did, and on the build of commit 8dcc337 it found 94 lane inputs
up to 141.9 ps past them on the routed wires, which it could not rebuffer
(run record "Top: slew limit at the lanes' inputs, lane budgets at global
route, third clock trim").

The constraints hold the wires only as far as the placement lets them. The
fill broadcast's registers drive the same pin of all four lanes, and the
placer had put them by the input stream at the west edge, so that their nets
to the east lanes ran up to 184 um across; on the build of commit ad2cdc4 six
strip inputs of the east lanes missed the top's share by up to 31.7 ps at SS.
Global placement of the top therefore fences the 141 ``fill_*`` registers in
the strip's middle channel (``place_fence`` in ``flow/pme_top.tcl``, an
exclusive region that ``flow/global_place.tcl`` sets and takes off again
after the placer), and their pins in both lanes of a side lie 29 to 94 um
away across. On the build of commit 31a84ec the top's setup share held at
every strip input (run record "Top: fill registers fenced in the middle
channel, field SRAM clocks sized on the extracted wires").
