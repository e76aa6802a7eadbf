Lane SRAM clocks sized on routed parasitics
============================================

On the build of commit c49cca4 the clock skew over every flop and SRAM of
both levels came to 100.8 ps at SS against 100 (`lane_pin_spread`_). Its
earliest sinks were the lanes' window SRAMs: ``u_win5`` led the registers
that drive it by 74.2 ps in the flat clock check, against the 50 ps of the
skew budget, and each lane's sinks spread over 95.8 ps.

Cause
-----

The lane's clock stage (``flow/cts_lane.tcl``) hangs each SRAM's buffer, which
stands beside the SRAM, on the tree net whose arrival on placement parasitics
puts the SRAM 50 ps ahead of the registers' mean. The early tree nets lie near
the clock pin, so the buffer's input wire runs 100 to 150 um up to the window
block. That wire is slow at its end and the buffer's delay depends on its slew
(58 to 100 ps through the buffer on the routed lane), and placement parasitics
misjudge both. On the lane of commit c49cca4 every SRAM stood at the planned
lead at the clock stage, and then, measured at SS on the lane alone (a script
that reads the stage's database and takes each SRAM's lead against the mean of
the lane registers that drive its data, address and enable pins):

=========  ====================  ==========================
SRAM       global route          extracted (final)
=========  ====================  ==========================
reference  47.0                  46.2
win0       67.2                  64.2
win1       52.2                  39.3
win2       54.7                  64.6
win3       41.2                  54.7
win4       33.8                  32.0
win5       76.3                  75.5
win6       46.9                  49.3
win7       61.6                  69.1
=========  ====================  ==========================

Global route's parasitics came nearer the extracted leads than placement's,
but detailed routing still moved them by up to 13 ps.

Change
------

``flow/sram_clock_tune.tcl`` (new) sizes each SRAM's clock buffer to the size
(``BUFx2`` to ``BUFx12``) and flavour whose lead comes nearest a target,
``sram_route_lead`` = 35 ps in ``flow/pme_lane.tcl``, 15 ps inside the budget's
50. The clock stage is unchanged.

#. Global route (``flow/global_route.tcl``), before its repairs, tries every
   size and flavour on its own parasitics, then legalizes the buffers that
   grew and routes their nets again. After its repairs a pass of flavours
   alone (one footprint, nothing moves) takes up what that legalization
   moved. There the lead takes early and late over both corners loaded, the
   slow corner's late arrival and the fast one's early.
#. The lane's hold ECO (``flow/eco.tcl``, stage ``10_hold``), before its hold
   repair, tries every size and flavour on the extracted parasitics with the
   lead at SS, as the flat clock check reads it; the ECO routes the nets of
   the buffers that changed with its own.

A swap on global-route parasitics left the next repair stopped on EST-0104
(inconsistent parasitics state) in a session made to find it, with or without
an incremental route around the swap; estimating the parasitics from
placement once, then from global route again, cleared it, and the stage does
that.

Trial: the first step alone
---------------------------

A trial build folder ran global route with the sizing before the repairs, and
without the flavour pass or the ECO step, from the clock stage of the build of
commit c49cca4, then its detailed route. Leads at SS on the lane alone:

=========  ===================  ===================  =================
SRAM       after the sizing     end of global route  extracted
=========  ===================  ===================  =================
reference  33.3                 34.4                 34.4
win0       34.2                 40.0                 43.9
win1       34.7                 37.8                 23.1
win2       35.3                 46.8                 58.7
win3       35.0                 55.8                 51.1
win4       25.4                 33.3                 32.2
win5       34.2                 38.9                 42.3
win6       35.3                 41.2                 43.3
win7       35.9                 46.0                 59.8
=========  ===================  ===================  =================

The first column is the stage's own reading, on both corners' arrivals; the
other two are at SS alone. The sizing left ``win4`` at 25.4 ps, its fastest
choice. Detailed routing moved the leads by up to 15 ps, which is why the ECO
step followed. The trial's hold ECO was stopped unfinished.

Build
-----

The lane of commit 470a477 was made from the clock stage of the build of
commit c49cca4, whose scripts up to that stage are unchanged (the settings
file gains ``sram_route_lead``, which they do not read; a rerun of synthesis
to detailed placement in the trial folder wrote a ``6_dplace.odb`` equal
byte for byte to that build's). Global route, detailed route, the ECO, the
last routing stage, the final stage, the GDS and the three views ran at 4
threads, beside the trial for their first 50 minutes. Global route ran with a version
of ``flow/sram_clock_tune.tcl`` that took no corner and no refresh argument;
the later version gives the same result with their defaults.

==============  ======  =================================================
stage           time    result
==============  ======  =================================================
clock tree      122 s   WNS +34.6 ps, hold +9.9 ps, 17,445 cells (build of
                        commit c49cca4)
global route    1141 s  WNS +27.8 ps, hold +8.4 ps, overflow 0
detailed route  2732 s  WNS +128.1 ps, hold -13.7 ps (before the ECO)
ECO             2402 s  two runs: the first stopped on a pin without access
                        (``u_reference.held_beat[0]`` scan input) and the
                        second routed clean; 101 nets rerouted
final           39 s    WNS +24.8 ps, hold +3.4 ps, 17,771 cells, 2,267.5
                        um2
==============  ======  =================================================

Global route took 1141 s against 158 s before: 216 trials of the sizing, each
with a full estimate of the parasitics, and the repairs after them.

Leads at SS on the lane alone:

=========  =================  ===================  ===========  =================  =======
SRAM       end of global      extracted, before    ECO's        buffer             final
           route              the ECO              choice
=========  =================  ===================  ===========  =================  =======
reference  34.4               34.4                 34.5         BUFx8 RVT          34.4
win0       40.0               43.9                 35.8         BUFx4 LVT          35.7
win1       37.8               23.1                 36.6         BUFx5 RVT          36.5
win2       46.8               58.7                 34.1         BUFx5 RVT          41.0
win3       33.4               30.6                 33.9         BUFx4 LVT          33.5
win4       33.3               32.2                 32.2         BUFx10 SLVT        31.2
win5       38.9               42.3                 42.3         BUFx2 LVT          42.1
win6       41.2               43.3                 39.9         BUFx4 RVT          39.9
win7       46.0               59.7                 46.0         BUFx4 RVT          45.5
=========  =================  ===================  ===========  =================  =======

Every lead ends between 31.2 and 45.5 ps, within the budget's 50. The lane's
registers spread over 44.2 ps at SS (44.8 before), and all its sinks over
64.5 ps (95.8 on the lane of commit c49cca4).

Lane sign-off (``signoff run`` with ``--record`` on commit 470a477, views
copied into ``views/`` first): SIGNOFF OPEN, 28 checks passed, open only on the
die-area goal (15,837 um2 against 13,000), as before. Setup +33.4 ps at SS
(``fill_data_q[35]`` to ``scan_out[2]``; +36.6 ps register to register, on the
``read_swap`` fan-out); hold +25.6 ps SS, +16.5 TT, +9.5 FF; output hold at FF
+22.8 ps; clock slew 20.9 ps at TT; data slew 264 ps at SS; IR drop 0.36% VDD,
0.28% VSS; 45.87 mW. Hold at FF ends 0.5 ps under the flow's 10 ps margin
(+10.1 ps on the lane of commit c49cca4). ``make liberty-check``: all 938 arcs
within the check at each corner, worst -6.58 ps at SS (``win_offset[1]``),
-4.86 TT, -3.96 FF.

The lane's Liberty views moved with the SRAM clocks: the earliest clock arc
(``min_clock_tree_path``) at SS from 153.2 to 184.8 ps, since the earliest
sinks are the window SRAMs.

Top
---

The top was then made by ``make`` of commit 470a477 (with the new lane views
in ``views/``) from synthesis in the same build folder at 10 threads, with
``signoff`` at both levels with ``--record`` and our own checks after it.

==============  ======  =================================================
stage           time    result
==============  ======  =================================================
clock tree      262 s   WNS +111.7 ps, hold +10.1 ps, 15,125 cells
global route    1406 s  WNS +89.0 ps, hold +6.4 ps, overflow 0
detailed route  1397 s  WNS +161.3 ps, hold -29.8 ps (before the ECOs)
first trim      774 s   tap spread 16.8 to 3.6 ps at SS, 14.3 to 3.7 TT,
                        12.8 to 6.4 FF; local insertion below the taps
                        58.4 to 33.8 ps; 148 cells faster below the taps,
                        14 on the H-tree
second trim     59 s    no cell changed; tap spread 3.5 / 4.0 / 6.4 ps
first ECO       1253 s  hold repair stopped after 4 buffers (RSZ-0064);
                        28 delay cells at the lanes' scan inputs
second ECO      893 s   3 hold buffers, 1 delay cell at a scan input
final           44 s    WNS +114.5 ps, hold +10.0 ps, 17,453 cells, 2,766.6
                        um2
==============  ======  =================================================

Clock targets over both levels (``make clock-targets``, flat, every flop and
SRAM):

==========================  ======  ======  ======  ================
figure                      SS      TT      FF      target
==========================  ======  ======  ======  ================
skew                        88.5    68.5    58.3    at most 100
tap spread                  5.8     2.4     4.1     at most 15
insertion                   538.1   407.7   334.4   at most 595
SRAM lead, lanes            45.6    35.9    33.3    at most 50
SRAM lead, top              45.6    31.9    24.8    at most 50
lane register spread        44.2    40.4    38.9    at most 30 (budget)
strip spread                32.2    26.9    24.1    at most 30 (budget)
==========================  ======  ======  ======  ================

At SS the earliest sink is now the top's field SRAM ``u_field0`` (449.6 ps)
and the latest a register of ``u_lane1`` (538.1 ps); the lanes' SRAMs lie at
470.2 to 488.0 ps, against 437.4 to 485.9 ps on the build of commit c49cca4,
where they set the skew at 100.8 ps. Each lane's sinks spread over 64.5 ps
(95.8 before). The lane register spread and the strip spread stay over their
30 ps budget parts; the skew itself meets its target at every corner.

Top sign-off (``signoff run`` with ``--record``, after the lane's): SIGNOFF
OPEN, 26 checks passed, open on the static IR drop (4.70% VDD, 4.70% VSS, the
``tool:`` row), the lane's open verdict (``levels``) and the die-area goal
(87,165 um2 against 82,100). Setup +114.9 ps at SS (``out_ready`` to a clock
gate's enable); hold +22.5 ps SS, +16.5 TT, +10.0 FF; clock slew 48.7 ps at
TT; data slew 227.3 ps; mutants 28/30 and 19/20; coverage 100% of lines and
99.6% of branches.

Our own checks on the build folder: flat timing setup +36.6 ps (func SS),
+270.7 TT, +346.2 FF, hold +22.5 / +16.5 / +9.5 ps, the same in ``shift``;
hold buffers 5.2% (lane) and 7.1% (top) of cell area; SLVT 8.5% and 4.4% of
cells; idle power 4.8% of full load (1.257 of 26.411 mW at TT); our IR spread
0.76% VDD and 1.71% VSS at the top, 1.11% and 2.07% with the lane's 0.36%;
scan shift through every chain and the four-state run pass. The lane budgets
(``make boundary-timing``) hold in every placement, mode and corner but one:
at FF the top's share of hold on ``u_lane1/cur_offset[9]`` is -1.0 ps (flat
hold slack +35.3 ps there). The ECO gives the strip inputs a maximum delay at
their budget point but no minimum, so nothing held that side; it read +6.6 ps
on the build of commit c49cca4.

.. _lane_pin_spread: lane_pin_spread.rst
