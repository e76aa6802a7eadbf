Release build
=============

One ``make signoff`` on a clean checkout of commit face81b, into an empty
build folder, at the pinned thread counts (6 for the lane, 10 for the top).
The lane came out with the same DEF and netlist as the lane of commit
af1852b. The top came out with the same DEF and netlist as a rebuild of the
top from its floorplan at 10 threads on a copy of the previous lane, which
served as a preview an hour ahead.

What changed against the top of commit 139a2a6:

- The lane's views now carry the lane's parasitics
  (``runs/lane_views_parasitics.rst``). Its latency at SS is 227.8 ps, not
  182.6, so the strip's registers are padded 45 ps more below their taps.
- The clock stage splits gated nets by span as well as by fanout, and moves
  the registers of builder nets wider than 45 um to the nearest leaf net.
- Two trim passes run after detailed routing, each on a fresh extraction.

Stages of the top
-----------------

==========================  ===========  =======  =======  ======  =========
stage                       minutes      WNS ps   hold ps  cells   notes
==========================  ===========  =======  =======  ======  =========
clock tree                  0.7          75.2     10.0     14,840  leaf spread 9.8 ps, skew 137.8 ps (estimated)
global route and repair     21           98.4     -62.8    19,461  overflow 0; hold repair stopped (RSZ-0064)
detailed route              41           204.1    -28.5    19,461  0 violations
first trim                  28                                     leaf spread 52.8 to 8.7 ps SS, 23 nets rerouted
second trim (flavours)      0.6                                    leaf spread 11.6 / 7.4 / 9.2 ps SS / TT / FF
ECO                         29           84.1     -13.7    20,130  642 hold buffers, 46 clock drivers sized
==========================  ===========  =======  =======  ======  =========

Slack in the table is the flow's, on its own extraction; hold is at FF.

Before its repair the global route stage read -118 ps of hold on 2,112
endpoints. The worst were scan inputs fed straight from another register
under a different tap. Its hold repair went back and forth between about 1
and 650 buffers and stopped at 83 with -62.8 ps left. The routed database
then showed clock wires of 30 to 54 ps at FF on tree-builder nets below the
strip taps (``clknet_1_0__leaf_clock_tap_strip_sw`` drives four loads over
43 x 45 um), against the placement estimate. This was not traced further.

Sign-off
--------

In the clean clone, where the lock check has no lock beside it and is not
applicable, the lane ends SIGNOFF OPEN with 28 checks passed, the die-area
goal open, and the top ends SIGNOFF FAIL with 22 passed. The failed items are:

.. code-block:: text

   fail hold/func/FF: -0.013692 ns (at least 0), u_field.u_neighbour.word[252]$_DFFE_PP_/QN
        to u_field.u_channel0.word[233]$_DFFE_PP_/SI; 53 of 9672 endpoints miss, by 0.4564 ns in all
   fail slew/func/SS: 1 pins over; worst u_field.u_channel0.word[180]$_DFFE_PP_/D 0.3701 ns (at most 0.32)
   fail cell_area_um2: 2883.6, recorded as 2809.6 (within 56.2)

Hold misses by 12.8, 12.9 and 13.7 ps at SS, TT and FF, in both modes
(``runs/top_hold_eco.rst``). The record check compares with the figures of
the previous build. Open and listed: clock slew at TT (15 pins, worst
112.4 ps, was 18 pins and 150.1 ps), the IR check's ``tool:`` row, the
die-area goal and the lane's open verdict.

H-tree after extraction
-----------------------

``make clock-targets`` on the release build, flat across both levels, its
H-tree report (``build/checks/flat_timing/htree.txt``):

.. code-block:: text

   H-tree leaves of the flat block: arrival at each strip tap's driver and at each lane's clock pin,
   their spread, the latest leaf and the latest sink (insertion), ps; a corner not yet run is left out

   leaf_ps                       SS      TT      FF
   clock_tap_always_ne        264.3   207.2   175.6
   clock_tap_always_nw        266.9   209.5   177.7
   clock_tap_always_se        261.3   205.4   174.8
   clock_tap_always_sw        261.2   205.3   174.8
   clock_tap_strip_ne         261.4   205.8   175.1
   clock_tap_strip_nw         264.3   208.1   177.2
   clock_tap_strip_se         255.3   202.2   173.3
   clock_tap_strip_sw         257.9   204.3   175.2
   u_lane0/clk                262.2   205.3   173.3
   u_lane1/clk                265.1   206.1   172.9
   u_lane2/clk                264.0   205.8   173.0
   u_lane3/clk                267.2   206.0   171.3
   leaf_spread                 11.9     7.3     6.5
   leaf_max                   267.2   209.5   177.7
   insertion_max              550.8   421.6   356.5

The same report splits the skew at SS: SRAM lead 48.7 ps at the top and
61.0 ps in each lane (budget 50), each lane's registers over 79.6 ps and the
strip's over 87.8 ps below their taps (budget 30), and 11.9 ps between the
taps (budget 15).

Exit reports
------------

Flat timing across both levels (``make flat-timing`` in the clean
checkout's ``make signoff``):

.. code-block:: text

   flat timing func SS: setup WNS 69.3 ps, hold WNS -12.8 ps, missed
   flat timing func TT: setup WNS 248.4 ps, hold WNS -12.9 ps, missed
   flat timing func FF: setup WNS 324.1 ps, hold WNS -13.7 ps, missed
   flat timing shift SS: setup WNS 2380.2 ps, hold WNS -12.8 ps, missed
   flat timing shift TT: setup WNS 2472.4 ps, hold WNS -12.9 ps, missed
   flat timing shift FF: setup WNS 2525.9 ps, hold WNS -13.7 ps, missed

The lane budgets in the four placements (``make boundary-timing``) ran on the
preview build, whose top DEF, netlist and SPEF are the same as the release
build's (the SPEF differs only in its date line). Its summary lines, and the
table at SS in ``func``, in ps:

.. code-block:: text

   boundary timing, mode func, corner SS
   boundary timing func SS: worst setup 276.2 ps, hold 39.8 ps; top side -144.5 / 11.0 ps, lane side 111.0 / 25.6 ps against the budgets; no violation, budgets missed
   boundary timing, mode func, corner TT
   boundary timing func TT: worst setup 368.4 ps, hold 28.5 ps; top side -5.6 / 16.0 ps, lane side 175.7 / -1.7 ps against the budgets; no violation, budgets missed
   boundary timing, mode func, corner FF
   boundary timing func FF: worst setup 421.9 ps, hold 14.3 ps; top side 75.7 / 5.9 ps, lane side 211.1 / -18.4 ps against the budgets; no violation, budgets missed
   boundary timing, mode shift, corner SS
   boundary timing shift SS: worst setup 2380.2 ps, hold 39.8 ps; top side -144.5 / 11.0 ps, lane side 2215.0 / 25.6 ps against the budgets; no violation, budgets missed
   boundary timing, mode shift, corner TT
   boundary timing shift TT: worst setup 2472.4 ps, hold 28.5 ps; top side -5.6 / 16.0 ps, lane side 2279.7 / -1.7 ps against the budgets; no violation, budgets missed
   boundary timing, mode shift, corner FF
   boundary timing shift FF: worst setup 2525.9 ps, hold 14.3 ps; top side 75.7 / 5.9 ps, lane side 2315.1 / -18.4 ps against the budgets; no violation, budgets missed

   lane     orient at  set           pins   max   min |   setup     top    lane |    hold     top    lane
   u_lane0  R0    NW  strip_in   219/219   400     0 |   495.6   -68.0   486.4 |   132.3    34.3    95.7
   u_lane0  R0    NW  strip_out    18/18   400   -50 |   699.2   163.7   535.4 |    39.8    11.0    27.8
   u_lane0  R0    NW  scan_in        3/4   770     0 |   310.3    71.6   206.2 |   146.9    58.4    60.6
   u_lane0  R0    NW  scan_out       3/3   830     0 |   361.2   240.8   111.0 |   154.9    72.6    69.5
   u_lane1  MY    NE  strip_in   219/219   400     0 |   485.5   -83.7   479.1 |   172.8    43.9   105.6
   u_lane1  MY    NE  strip_out    18/18   400   -50 |   675.5   130.0   545.5 |    60.2    18.7    35.6
   u_lane1  MY    NE  scan_in        3/4   770     0 |   300.4   111.6   187.6 |   139.4    54.5    81.4
   u_lane1  MY    NE  scan_out       3/3   830     0 |   286.0   156.6   125.9 |   217.4   155.1    62.4
   u_lane2  R180  SE  strip_in   219/219   400     0 |   438.8  -144.5   449.4 |   156.6    39.8   103.4
   u_lane2  R180  SE  strip_out    18/18   400   -50 |   507.3   -40.6   541.1 |   173.7   131.0    27.9
   u_lane2  R180  SE  scan_in        3/4   770     0 |   301.8   108.2   188.1 |   130.5    52.5    78.0
   u_lane2  R180  SE  scan_out       3/3   830     0 |   276.2   151.7   120.9 |   216.4   147.1    60.8
   u_lane3  MX    SW  strip_in   219/219   400     0 |   486.6   -75.4   477.9 |   123.8    27.6    95.1
   u_lane3  MX    SW  strip_out    18/18   400   -50 |   752.9   194.9   542.4 |   124.7    91.8    25.6
   u_lane3  MX    SW  scan_in        3/4   770     0 |   313.5    75.5   205.9 |   142.0    53.3    60.6
   u_lane3  MX    SW  scan_out       3/3   830     0 |   367.5   245.0   114.2 |   141.5    71.2    70.1


The top's side misses setup on the broadcast inputs of every lane (worst
u_lane2, the south-east lane, whose broadcast registers stand in the west
half of the strip) and on two outputs of u_lane2. The lane's side misses hold
at FF by 18.4 ps on ``win_offset``. Every path meets flat.

Our own checks
--------------

=========================  =============================  ===================
figure                     139a2a6                        face81b
=========================  =============================  ===================
tap spread, SS / TT / FF   34.7 / 29.8 / 26.4 ps          11.9 / 7.3 / 6.5 ps
insertion, SS              583.3 ps                       550.8 ps
skew, SS / TT / FF         162.4 / 138.8 / 124.9 ps       151.7 / 113.6 / 102.9 ps
flat setup, func SS        +69.3 ps                       +69.3 ps
flat hold, FF              +1.9 ps                        -13.7 ps
hold buffers, top          9.3%                           11.5%
SLVT, top                  3.9%                           4.7%
idle power share           3.8%                           4.0%
IR, ours, VDD / VSS        0.75% / 1.71%                  0.75% / 1.71%
boundary, top side setup   -347.2 ps SS                   -144.5 ps SS
boundary, lane side hold   -18.4 ps FF                    -18.4 ps FF
=========================  =============================  ===================

The flat setup is the lane's own path in both builds. Scan shift passes on
every chain at both levels, and the four-state run passes.

The trim met the tap spread, and the padding to the lane's true latency took
skew down by 11 ps at SS, but the spread below the taps (87.8 ps) and the
lane's own (79.6 ps) keep it over 100 ps, and the lane's SRAMs lead their
registers by 61.0 ps (48.7 ps at the top). The same spread is what the hold
repair has to cover, hence the hold buffers at 11.5%.
