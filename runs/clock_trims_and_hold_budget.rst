Register clock trims and the lane inputs' hold budget
=====================================================

On the build of commit 470a477 (`lane_sram_clock_tune`_) the clock skew met at
every corner, but two parts of its budget stayed over their 30 ps (each lane's
registers over 44.2 ps at SS in the flat tree, the strip's trees over 32.2 ps),
and the top's share of hold on one lane input, ``u_lane1/cur_offset[9]``, fell
1.0 ps short of its budget at FF (``make boundary-timing``). This record covers
three changes made for them, the build of commit ac5748c that carries all
three, and a weakness that its boundary check brought to light.

Lane: register clock trim in the hold ECO
-----------------------------------------

Cause. The lane's clock stage balances on placement parasitics and only moves
late cells to earlier nets (``flow/clock_balance.tcl``). A script that walks
the routed lane's tree from its clock port (the lane alone, SS, extracted
parasitics) read its registers from 245.3 to 292.1 ps: the 256 registers under
clock gate ``_27124_`` arrived 14.7 ps ahead of the mean, the leaves behind the
long-wire buffer ``wire2240`` and the channel buffer ``clkbuf_channel_0`` up to
29 ps after it, and one register, ``u_window.held_address[24]``, hung on the
net of ``wire2240`` itself at 254.4 ps, 11.4 ps ahead of every other.

A first try at the clock stage, a buffer ahead of each clock cell whose
registers were early on average, moved group means (nine buffers) but left the
spread at 40.0 ps there, since single registers at both ends set it; it was
stopped before global route and not committed.

Change (commit c5a3d4c, ``flow/register_clock_trim.tcl``, called from
``flow/eco.tcl`` when the level sets ``register_trim_goal``, 15 ps in
``flow/pme_lane.tcl``). In the lane's hold ECO, before its snapshot and its
incremental route, each clock cell takes one flavour faster or slower where
all its registers lie more than the goal after the earliest or before the
latest; flavours share one footprint, so those cells keep their wires. A
register on a net that also feeds clock cells counts in neither bound, and one
that arrives before all the others then gets a buffer of its own at its clock
pin. Probes on the routed lane of commit 470a477:

=======================  ============================  =====================
goal                     spread of registers, SS       cells changed
=======================  ============================  =====================
20 ps, no lone rule      46.8 to 32.6 ps               133 (thrashing)
20 ps                    46.8 to 20.3 ps               33 and one buffer
15 ps                    46.8 to 14.1 ps               65 and one buffer
=======================  ============================  =====================

In the first probe the lone register held both ends: every cell above it also
fed the latest leaves.

Top: early groups below the taps made slower
---------------------------------------------

``flow/clock_trim.tcl`` made the late cells below the strip's taps faster and
never slowed the early ones. Change (commit 74b9b12): a cell all of whose
registers lie more than the goal (25 ps) before the latest local insertion
takes one flavour slower, where that raises the earliest of them and puts none
past the latest. A probe of the first trim pass on the routed top of commit
470a477 took the local insertion spread at SS (late arrivals) from 58.4 to
21.7 ps, against 33.8 ps in that build's own trim; with a goal of 20 ps it
ended at 24.1 ps.

Lane inputs: a minimum delay at the hold budget point
------------------------------------------------------

The ECO held each strip input to its setup budget by a maximum delay but set
nothing on the hold side, so the top's hold repair worked to the lane's
Liberty hold constraint, which allows for the lane's own data path and lies
about 59 ps before the budget point at FF. Commit ada22b7 gave each input edge
a minimum delay, which in OpenSTA adds to the pin's hold check (a probe read a
required time of 266.6 ps at FF with none and 416.6 ps with 150), sized to the
gap between the budget point and the required time, the larger over SS and
FF. The gap at SS is 151.9 ps on ``u_lane1/cur_offset[9]``, since the lane's
latency grows faster than its hold constraint, and one value serves every
corner: in a build of the top's ECO stages on the second clock trim of the
build of commit 470a477, at 10 threads, the first ECO read hold at -80.4 ps at FF on
``u_lane0/fill_data[9]`` and its repair gave up; that build was stopped.
Commit ac5748c takes the gap at the fast corner alone. The same build folder,
run again on that trim with it at 6 threads (a trial: its lane is the lane
of commit 470a477), gave in ``make boundary-timing`` a top side of hold of
+11.3 ps at SS, +16.6 at TT and +18.1 at FF (-1.0 ps at FF before), and top
side setup of +4.6 ps at SS.

Build of commit ac5748c
-----------------------

Lane: the stages up to detailed route and extraction were copied from the
build of commit 470a477, whose scripts for them are unchanged (the settings
file gains ``register_trim_goal``, which only the ECO reads). The hold ECO ran
at 4 threads on commit c5a3d4c, whose ``flow/eco.tcl`` differs from commit
ac5748c's only in the hold-budget step, which runs on a level that holds lanes
and does nothing on the lane; then the last routing stage, the GDS and the
views. Top: ``make`` from synthesis at 10 threads on commit ac5748c with those
views. ``signoff --record`` at both levels, then our own checks.

==============  ======  ==========================================================
stage           time    result
==============  ======  ==========================================================
lane ECO        2018 s  two runs, the first stopped on a pin without access
                        (``u_reference.held_beat[0]``, a scan input); 65 cells
                        changed flavour, one lone buffer, 102 hold buffers (34
                        before), 241 nets rerouted
lane final      36 s    WNS +29.6 ps, 17,840 cells, 2,272.6 um2
top clock tree  212 s
top global      898 s
top trims       581 s,  local insertion spread at SS 61.7 to 26.0 ps (295 cells
                39 s    faster, 115 slower); leaf spread 4.4 / 4.4 / 7.8 ps
top ECOs        1952 s, the first in two runs (a pin without access on
                968 s   ``ctl_row[16]``); 1,752 input edges held to their hold
                        budget; 29 clock drivers sized for slew
top final       46 s    17,259 cells, 2,745.9 um2
==============  ======  ==========================================================

Figures (sign-off and our own checks on this build):

============================  ==========================  ==========================
figure                        build of commit 470a477     build of commit ac5748c
============================  ==========================  ==========================
lane setup, SS                +33.4 ps (+36.6 reg-reg)    +29.6 ps reg-reg (+47.3 to
                                                          an output)
lane hold, SS / TT / FF       +25.6 / +16.5 / +9.5 ps     +15.2 / +12.2 / +9.5 ps
top setup, SS                 +114.9 ps                   +26.9 ps (``out_ready`` to a
                                                          clock gate's enable)
top hold, SS / TT / FF        +22.5 / +16.5 / +10.0 ps    +16.9 / +14.9 / +6.6 ps
flat setup, SS                +36.6 ps                    +15.6 ps
flat hold, FF                 +9.5 ps                     +6.6 ps
skew, SS / TT / FF            88.5 / 68.5 / 58.3 ps       74.0 / 60.6 / 53.2 ps
flops alone, SS               59.6 ps                     36.5 ps
lane registers, SS / TT / FF  44.2 / 40.4 / 38.9 ps       14.0 / 22.9 / 27.8 ps
strip trees, SS / TT / FF     32.2 / 26.9 / 24.0 ps       37.6 / 28.5 / 26.5 ps
SRAM lead, SS                 at most 45.6 ps             at most 48.4 ps
insertion, SS                 538.1 ps                    522.1 ps
top side hold, FF             -1.0 ps                     +14.9 ps
top side setup, SS            +5.6 ps                     -11.2 ps
============================  ==========================  ==========================

The lane's registers now meet their 30 ps at every corner. The strip's trees
did not gain in the flat check (37.6 ps at SS, midway between early and late)
although the trim read 26.0 ps on late arrivals: the first ECO then sized 29
clock drivers up for slew, against 14 on the build before, and moved their
groups again. The skew as a whole fell by 14.5 ps at SS.

The lane's latency at SS went from 238.4 to 248.2 ps, since its early groups
were slowed; the latest register stayed. The hold buffers went from 34 to 102
in the lane's ECO and from 5.2% to 5.4% of its cell area.

Weakness found: slew at the lanes' input pins
---------------------------------------------

The setup side of ``u_lane2/fill_data[97]`` missed its budget by 11.2 ps at SS
in both modes. The ECO placed the budget point 0.9 ps before the boundary
check's, and the pin's arrival on the final top alone reads 859.5 ps, 33.9 ps
inside it, so the miss lies past the pin: a ``BUFx3`` drove the pin with a slew
of 418.4 ps (on the build before, a ``BUFx4`` with 297.6 ps), and the lane's
wire to its first cell then took longer than the lane's own timing allows for
the ``BUFx4`` that its SDC assumes. A probe over every lane input pin of the
final top read 102 pins over the kit's 320 ps at SS, up to 636.6 ps on
``u_lane2/fill_data[24]``; the build of commit 470a477 had them too, up to
524.7 ps on ``u_lane2/fill_data[36]``. Neither sign-off nor our checks saw
them, since the lane's Liberty view gives its input pins no slew limit, and
sign-off reads the lane through that view; so neither did the top's repairs.

A probe of an ECO rule that sizes each such pin's driver up, once a round for
four rounds, on this build's final database left 95 pins over 288 ps (the
limit less the ECO's 10% margin): 34 drivers had no larger size left,
``INVx13`` for most, and the slew is the long wire's. That rule was not
committed. ``set_max_transition 320 [current_design]`` in a session on the
same database made the check report all 102 pins, so a limit on the design in
the top's SDC lets every repair, from global route on, buffer those nets; it
is no tighter than the kit's own limit on any other pin.

A trial build of the top with that line in ``constraints/pme_top.sdc``, from
synthesis at 10 threads on the lane of this build, stopped in global route:
its ``repair_design`` ended on GRT-0183 (heap underflow during 3D maze
routing) on ``_05605_``, a plain two-pin net from an ``AND4x1`` to a
``NAND2x1`` with no non-default rule, before its first repair. Setup read
+69.4 ps and hold -17.5 ps at the end of that stage's first route, with no
overflow. The same stage was then run again on that clock stage with two
changes to its repairs, each as a trial:

=====================================  =========================================
global route's repairs                 result
=====================================  =========================================
``repair_design`` on placement         the repair passed (350 slew violations
parasitics, before the incremental     found, 513 buffers in 266 nets, 104 cells
route starts                           resized); the legalization after it then
                                       crashed (signal 11 in the global router's
                                       callback for a dirty net, whose new nets
                                       it had not seen)
the same, inside the incremental       that repair, its reroute and the timing
route                                  repairs passed (1,193 hold buffers); the
                                       second ``repair_design``, after hold
                                       repair on global-route parasitics, ended
                                       on GRT-0183 on ``_05605_`` again
=====================================  =========================================

A third trial ran both ``repair_design`` calls of the stage on placement
parasitics inside an incremental route. The stage passed in 517 s: setup
+110.8 ps, hold +2.2 ps, no overflow, 17,204 cells and 2,751.3 um2 (the
build of commit ac5748c: +103.1 ps, +2.3 ps, 17,029 cells, 2,722.6 um2),
with 1,193 hold buffers against 1,175. On its global-route parasitics at SS
a session read no slew over its limit, and 180.2 ps at worst on a lane pin
(``u_lane1/fill_data[108]``). It was judged at global route only: going on
means a new lane and top from global route, since the stage's script is
shared, and that was not begun.

So the router fault comes with ``repair_design`` on global-route parasitics
in this design, and repairs on placement parasitics inside an incremental
route get past it. Neither the limit nor that change is on the main line,
and the miss stands in ``signoff/pending`` (``pme_top_lane_pin_slew``). The
third trial's changes, to the SDC and to global route, are in
``top_slew_limit_trial.diff``, made against commit ac5748c.

.. _lane_sram_clock_tune: lane_sram_clock_tune.rst
