Lane boundary timing on the routed build
========================================

``make boundary-timing`` ran on the routed build of commit 139a2a6, with the
results written to a separate checks folder. There
were six sta sessions, one for each mode and corner, three at a time, and the
run took 7 min 49 s. Each session links the top's ``final.v`` with the lane's
netlist under all four lanes and reads the top's ``final.spef``, the lane's
SPEF for the corner and the top's ``final.def`` for the placements. It then
splits every strip path at the lane's own cell on the port net, as described
in Timing constraints, Lane budgets in the four placements.

Every path across a lane edge has positive slack in both modes and at every
corner, and the lane side meets its budget at SS in all four placements. The
split itself is missed: the top takes more than its 400 ps on broadcast inputs
of the east lanes at every corner, and the hold split is a few ps short at TT
and FF on both sides. The budgets therefore do not yet hold in all four
placements on this build.

::

  boundary timing func SS: worst setup 246.0 ps, hold 76.9 ps; top side -347.2 / -3.8 ps, lane side 111.9 / 25.6 ps against the budgets; no violation, budgets missed
  boundary timing func TT: worst setup 358.3 ps, hold 52.4 ps; top side -148.8 / -5.2 ps, lane side 175.3 / -1.7 ps against the budgets; no violation, budgets missed
  boundary timing func FF: worst setup 411.4 ps, hold 30.4 ps; top side -37.9 / -7.1 ps, lane side 210.4 / -18.4 ps against the budgets; no violation, budgets missed
  boundary timing shift SS: worst setup 2371.2 ps, hold 76.9 ps; top side -347.2 / -3.8 ps, lane side 2215.9 / 25.6 ps against the budgets; no violation, budgets missed

Results
-------

Worst figures of each run, in ps (setup / hold). Flat is the worst path across
any lane edge or handoff, top and lane are the two sides against the budget.
In ``shift`` the split is the same as in ``func``, because every lane budget is
the same in both modes and only the output setup point moves with the period,
and that side has plenty of room.

=====  ======  ==============  ==============  ==============  ==============
mode   corner  flat            handoff         top side        lane side
=====  ======  ==============  ==============  ==============  ==============
func   SS      246.0 / 76.9    575.4 / 80.0    -347.2 / -3.8   111.9 / 25.6
func   TT      358.3 / 52.4    728.7 / 56.8    -148.8 / -5.2   175.3 / -1.7
func   FF      411.4 / 30.4    816.3 / 39.2    -37.9 / -7.1    210.4 / -18.4
shift  SS      2371.2 / 76.9   4399.4 / 80.0   -347.2 / -3.8   2215.9 / 25.6
shift  TT      2462.3 / 52.4   4552.7 / 56.8   -148.8 / -5.2   2279.3 / -1.7
shift  FF      2515.4 / 30.4   4640.3 / 39.2   -37.9 / -7.1    2314.4 / -18.4
=====  ======  ==============  ==============  ==============  ==============

The table of the ``func`` run at SS, as written by the script:

::

  lane     orient at    clock     ocv
  u_lane0  R0    NW    510.4    19.6
  u_lane1  MY    NE    500.2    19.1
  u_lane2  R180  SE    511.3    19.8
  u_lane3  MX    SW    523.8    20.4

  lane     orient at  set           pins   max   min |   setup     top    lane |    hold     top    lane
  u_lane0  R0    NW  strip_in   219/219   400     0 |   538.9   -16.2   483.9 |   110.6    -3.8    96.1
  u_lane0  R0    NW  strip_out    18/18   400   -50 |   714.2   173.4   540.8 |   105.5    76.5    25.6
  u_lane0  R0    NW  scan_in        3/4   770     0 |   348.7   109.1   206.1 |    98.4     6.3    60.6
  u_lane0  R0    NW  scan_out       3/3   830     0 |   358.6   241.3   113.2 |   134.7    66.4    68.2
  u_lane1  MY    NE  strip_in   219/219   400     0 |   386.3   -84.9   469.0 |   135.7    15.6    98.8
  u_lane1  MY    NE  strip_out    18/18   400   -50 |   681.1   141.8   539.2 |    80.0    35.1    31.1
  u_lane1  MY    NE  scan_in        3/4   770     0 |   291.2    96.3   193.6 |   153.9    54.2    85.4
  u_lane1  MY    NE  scan_out       3/3   830     0 |   298.1   165.9   124.0 |   206.3   139.2    63.5
  u_lane2  R180  SE  strip_in   219/219   400     0 |   246.0  -347.2   461.7 |   118.6    -0.9    95.0
  u_lane2  R180  SE  strip_out    18/18   400   -50 |   575.4    39.6   527.0 |   117.6    67.7    32.1
  u_lane2  R180  SE  scan_in        3/4   770     0 |   289.4   104.9   182.6 |   132.4    51.3    81.1
  u_lane2  R180  SE  scan_out       3/3   830     0 |   267.2   135.8   125.6 |   221.4   158.9    62.5
  u_lane3  MX    SW  strip_in   219/219   400     0 |   499.5    -5.2   472.9 |   129.0    -0.8    96.0
  u_lane3  MX    SW  strip_out    18/18   400   -50 |   707.3   167.3   540.0 |    76.9    42.5    26.1
  u_lane3  MX    SW  scan_in        3/4   770     0 |   332.7    93.0   205.9 |   106.0    13.7    60.5
  u_lane3  MX    SW  scan_out       3/3   830     0 |   343.8   225.4   111.9 |   154.9    84.9    69.7

  handoff             lane side           pins   max   min |   setup     top    lane |    hold     top    lane
  u_lane0 > u_lane1   u_lane0 win_* (R0)   17/17   400   -50 |   714.2   173.4   540.8 |   112.4    81.6    25.6
  u_lane0 > u_lane1   u_lane1 nbr_* (MY)   16/16   400     0 |   702.8   132.9   536.1 |   188.2    66.2    98.8
  u_lane1 > u_lane2   u_lane1 win_* (MY)   17/17   400   -50 |   681.1   141.8   539.2 |    80.0    35.1    31.1
  u_lane1 > u_lane2   u_lane2 nbr_* (R180)   16/16   400     0 |   714.9   124.1   554.0 |   165.2    27.4    95.0
  u_lane2 > u_lane3   u_lane2 win_* (R180)   17/17   400   -50 |   575.4    39.6   527.0 |   117.6    67.7    32.1
  u_lane2 > u_lane3   u_lane3 nbr_* (MX)   16/16   400     0 |   773.6   199.6   567.6 |   152.6    55.8    96.0

The per-lane worst flat slacks agree with the flat timing of the same build
(for example 246.0 ps into u_lane2 and 76.9 ps out of u_lane3 at SS).

Broadcast inputs of the east lanes
----------------------------------

At SS the top side misses its 400 ps on 22 inputs, 20 of them on the east
lanes u_lane1 and u_lane2 (``ctl_key`` bits down to -84.9 ps, ``fill_data``
bits down to -35.3 ps, ``ctl_reverse`` into u_lane2 at -347.2 ps). The other
two are ``ctl_reverse`` into u_lane0 (-16.2 ps) and ``fill_beat[2]`` into
u_lane3 (-5.2 ps). The broadcast registers were placed in the west half of the
strip, 183 to 231 um from the east lanes' pins against about 150 um from the
centre line. ``ctl_reverse`` is worse because its net is a wide repeater tree
(an inverter and eleven buffers with fanouts of 4 to 20 before u_lane2). It
reaches the lane's first cell 1239 ps after the ``clk`` pin, 727 ps after that
lane's mean clock arrival (SS). At TT only ``ctl_reverse`` into u_lane2 is
left (-148.8 ps), and at FF it is -37.9 ps.

The lane has 460 ps or more to spare on these paths, so the flat slack stays
positive, but the split that lets the lane be signed off alone is not met.
The fix is in the top's placement: keep the broadcast registers on the die's
vertical centre line, or give each half of the strip its own copy, and drive
the lanes' ``ctl_reverse`` from a register of its own rather than through the
top's repeater tree.

Hold split at TT and FF
-----------------------

At FF the lanes' ``win_offset`` outputs change too early for the lane's
-50 ps budget, by 15.4 to 18.4 ps at worst in each lane (64 ports, worst
``win_offset[9]`` of u_lane0). At TT two ports miss by 1.7 ps at most. The
flat hold slack on these paths is still 33 to 39 ps, because the top has hold
buffers in front of its strip registers. The lane's
own sign-off of the same build gives these ports +16 to +25 ps of output hold
slack at FF against the same budget, so the two readings differ by about 35
ps. Our split counts from the lane's mean flop arrival (midway between early
and late) with the top's tree derate removed, while the lane's sign-off counts
from the register nearest its mean. We have not traced the rest of the
difference, so this figure should be read against the lane's sign-off before
anything in the lane is changed.

On the top side, 46 inputs across the four lanes (``ctl_start``, ``ctl_row``,
``cur_offset``, lane 0's ``nbr_offset``) reach the lane up to 7.1 ps (FF)
before its late clock edge, where the budget's minimum delay of 0 allows none.
This is about the derate on the top's tree, which the split puts on the top
side (12 to 13 ps at FF). Hold buffering of a few ps on those strip nets
would cover it.

Failing inputs
--------------

A run with the lanes in the wrong handoff order (``LANES="u_lane0 u_lane2
u_lane1 u_lane3"``) and a run with a wrong instance name (``u_lane_3``) both
stopped with exit code 1 and wrote no figures:

::

  Error: boundary_timing.tcl, 387 boundary timing: no setup path for handoff u_lane0 > u_lane2, u_lane0 win_*
  Error: boundary_timing.tcl, 36 boundary timing: no lane instance u_lane_3 (the netlist has u_lane0 u_lane1 u_lane2 u_lane3)

Not checked
-----------

The lane's ``scan_en`` pin carries no timed path in either mode, because the
sign-off SDC holds ``scan_en`` by case analysis, so each scan input set has 3
of its 4 pins timed. The distances in the budget derivation are placement
distances between cell origins and pins, not routed lengths. The lane's views
in the build folder were written again during this work, and the run above
read them after that. The lane side was not timed on the lane alone, so only
the FF output hold was compared with the lane's sign-off.

Later: the cause of the hold split
----------------------------------

The difference between the lane's own output hold and this split was traced
later to the lane's output load: the lane's SDC loaded every output with
23 fF for hold as well as for setup, where the top's handoff registers stand
beside the lane's pins. With 1 fF for hold the lane alone reads what the
split reads, and the lane is now repaired for it (`lane_output_hold_load`_).

.. _lane_output_hold_load: lane_output_hold_load.rst
