Runs
====

Each row is one run of our own flow (``make lane``, ``make route-trial``,
``make top``) at the slow corner with 4 threads, unless its record names another count. Slack is in ps with ideal
clocks, 5% OCV (10% on the SRAMs), 35 ps setup uncertainty and estimated
parasitics. The flow SDC leaves ``scan_en`` free, so the first WNS and TNS
include paths from it and the figure in brackets leaves them out. Area is
standard-cell area without taps, in um². Runs that decided something have a
record of their own.

========================  ===========  ===============  =================  =====  ========  ====  ======  ========================
run                       stage        WNS              TNS                hold   overflow  area  cells   record
========================  ===========  ===============  =================  =====  ========  ====  ======  ========================
lane, stand-in SDC        route trial  -175.6           -824.3             12.9   3948      1709  13,002  `lane_reference_sram`_
lane, stand-in SDC        route trial  53.3             0.0                12.9   0         1709  13,002  `lane_reference_sram`_
lane, open SI pins        global       stopped                                                            `lane_open_scan_inputs`_
top, lane pins off track  floorplan    stopped                                                            `lane_mirrored_pins`_
lane                      global       -193.6 (65.4)    -13,910 (0.0)      12.1             1784  13,588
lane                      detailed     -3.8 (62.6)      -78.5 (0.0)        12.4             1785  13,588
lane                      route trial  -151.1 (-151.1)  -26,242 (-18,304)  12.8   0         1785  13,588  `lane_route_trial`_
top                       global       -931.8 (172.7)   -1,196,872 (0.0)   12.1             2307  13,836
top                       detailed     -208.2 (196.2)   -711.6 (0.0)       12.7             2317  13,925  `top_scan_enable`_
lane, PATCH_W 8           global       81.6             0.0                12.1             2032  15,554  `patch_width`_
lane, PATCH_W 8           detailed     78.3             0.0                12.3             2032  15,554  `patch_width`_
lane, PATCH_W 8           route trial  -96.1            -3,886             12.9   0         2032  15,554  `patch_width`_
top, PATCH_W 8            global       100.1            0.0                12.1             2307  13,842  `patch_width`_
top, PATCH_W 8            detailed     100.5            0.0                12.6             2307  13,842  `patch_width`_
lane, routed              global       71.2             0.0                10.1   0         2229  17,392  `lane_first_route`_
lane, routed              extracted    69.3             0.0                2.2              2229  17,392  `lane_first_route`_
top, on routed lane       clock tree   40.7             0.0                10.0             2488  15,106  `top_first_route`_
top, on routed lane       global       13.4             0.0                -44.8  0         2770  18,804  `top_first_route`_
top, first sign-off       extracted    -24.7            -24.7              -37.8            2770  18,804  `top_first_signoff`_
lane, floorplan trial     global       30.8             0.0                9.7    0         2361  19,059  `lane_floorplan_trial`_
top, second route         clock tree   136.1            0.0                9.9              2423  14,872  `top_second_route`_
top, second route         global       97.4             0.0                0.4    0         2774  18,690  `top_second_route`_
top, second route         extracted    123.0            0.0                -0.8             2774  18,690  `top_second_route`_
lane, lying paired        clock tree   11.2             0.0                10.0             2273  17,798  `lane_lying_trial`_
lane, lying paired        route trial  -28.6            -119.5             -8.6   18,743    2088  15,896  `lane_lying_trial`_
lane, lying split         clock tree   -3.3             -3.3               9.8              2300  18,097  `lane_lying_trial`_
lane, lying split         route trial  -52.1            -373.1             -9.6   15,379    2084  15,772  `lane_lying_trial`_
top, release build        clock tree   75.2             0.0                10.0             2424  14,840  `top_release_build`_
top, release build        global       98.4             0.0                -62.8  0         2833  19,461  `top_release_build`_
top, release build        detailed     204.1            0.0                -28.5            2833  19,461  `top_release_build`_
top, release build        final        84.1             0.0                -13.7            2884  20,130  `top_release_build`_
top, second ECO pass      final        84.0             0.0                -1.4             2897  20,299  `top_hold_eco`_
top, wire limit trial     detailed     129.4            0.0                6.3              2453  14,318  `top_wire_limit_trial`_
top, ECO rebuild          clock tree   94.6             0.0                10.0             2413  14,511  `top_eco_rebuild`_
top, ECO rebuild          global       23.9             0.0                -25.1  0         2742  17,440  `top_eco_rebuild`_
top, ECO rebuild          detailed     98.2             0.0                -27.9            2742  17,440  `top_eco_rebuild`_
top, ECO rebuild          final        33.9             0.0                2.8              2774  17,744  `top_eco_rebuild`_
lane, clock balance       clock tree   50.8             0.0                9.2              2196  17,244  `clock_balance_rebuild`_
lane, clock balance       global       62.5             0.0                10.0   0         2235  17,418  `clock_balance_rebuild`_
lane, clock balance       final        52.7             0.0                9.7              2237  17,445  `clock_balance_rebuild`_
top, clock balance        clock tree   131.6            0.0                10.1             2431  14,652  `clock_balance_rebuild`_
top, clock balance        global       67.6             0.0                -0.4   0         2739  17,383  `clock_balance_rebuild`_
top, clock balance        detailed     100.0            0.0                -25.2            2739  17,383  `clock_balance_rebuild`_
top, clock balance        final        70.9             0.0                6.9              2779  17,773  `clock_balance_rebuild`_
top, branch span trial    global       56.9             0.0                -22.3  0                       `top_branch_span_trial`_
top, route as built       global       100.0            0.0                -21.7  0         2732  17,361  `top_resistance_aware_route`_
top, resistance-aware     global       113.2            0.0                5.4    0         2671  16,829  `top_resistance_aware_route`_
top, 65395e9 build        clock tree   125.2            0.0                9.7              2424  14,596  `top_resistance_aware_route`_
top, 65395e9 build        global       113.2            0.0                5.4    0         2671  16,829  `top_resistance_aware_route`_
top, 65395e9 build        detailed     196.7            0.0                -19.7            2671  16,829  `top_resistance_aware_route`_
top, 65395e9 build        final        152.7            0.0                9.7              2699  17,113  `top_resistance_aware_route`_
lane, resistance-aware    global       44.2             0.0                10.0   0         2233  17,395  `top_resistance_aware_route`_
lane, resistance-aware    detailed     stopped                                                            `top_resistance_aware_route`_
lane, 942bc8c build       clock tree   50.7             0.0                9.8              2198  17,265  `lane_channel_clocks`_
lane, 942bc8c build       global       71.7             0.0                10.0   0         2237  17,438  `lane_channel_clocks`_
lane, 942bc8c build       detailed     125.0            0.0                -5.5             2237  17,438  `lane_channel_clocks`_
lane, 942bc8c build       final        69.4             0.0                7.6              2240  17,466  `lane_channel_clocks`_
top, 942bc8c build        clock tree   91.8             0.0                10.0             2410  14,470  `lane_channel_clocks`_
top, 942bc8c build        global       48.5             0.0                6.0    0         2643  16,541  `lane_channel_clocks`_
top, 942bc8c build        detailed     171.1            0.0                -11.8            2643  16,541  `lane_channel_clocks`_
top, 942bc8c build        final        75.8             0.0                9.2              2694  17,046  `lane_channel_clocks`_
lane, 87615b2 build       clock tree   50.7             0.0                9.8              2200  17,291  `lane_output_hold_load`_
lane, 87615b2 build       global       39.3             0.0                10.0   0         2238  17,465  `lane_output_hold_load`_
lane, 87615b2 build       detailed     146.2            0.0                -8.1             2238  17,465  `lane_output_hold_load`_
lane, 87615b2 build       final        30.0             0.0                9.2              2241  17,495  `lane_output_hold_load`_
top, 15a0f72 build        clock tree   98.0             0.0                10.1             2470  14,830  `top_eco_stall`_
top, 15a0f72 build        global       125.5            0.0                6.2    0         2686  16,752  `top_eco_stall`_
top, 15a0f72 build        detailed     274.4            0.0                -25.4            2686  16,752  `top_eco_stall`_
top, 15a0f72 build        first ECO    stopped                                                            `top_eco_stall`_
top, 64a87cf build        final        153.9            0.0                6.1              2737  17,256  `top_eco_stall`_
top, d733b9a ECO          final        154.4            0.0                6.1              2738  17,258  `top_lane_budget_eco`_
lane, c49cca4 build       clock tree   34.6             0.0                9.9              2227  17,445  `lane_pin_spread`_
lane, c49cca4 build       global       27.8             0.0                9.1    0         2263  17,719  `lane_pin_spread`_
lane, c49cca4 build       detailed     77.4             0.0                -13.7            2263  17,719  `lane_pin_spread`_
lane, c49cca4 build       final        26.8             0.0                4.7              2265  17,744  `lane_pin_spread`_
top, c49cca4 build        clock tree   94.7             0.0                10.1             2505  15,117  `lane_pin_spread`_
top, c49cca4 build        global       78.8             0.0                3.3    0         2751  17,263  `lane_pin_spread`_
top, c49cca4 build        detailed     166.5            0.0                -45.5            2751  17,263  `lane_pin_spread`_
top, c49cca4 build        final        70.8             0.0                4.7              2785  17,598  `lane_pin_spread`_
lane, 470a477 build       global       27.8             0.0                8.4    0         2264  17,728  `lane_sram_clock_tune`_
lane, 470a477 build       detailed     128.1            0.0                -13.7            2264  17,728  `lane_sram_clock_tune`_
lane, 470a477 build       final        24.8             0.0                3.4              2268  17,771  `lane_sram_clock_tune`_
top, 470a477 build        clock tree   111.7            0.0                10.1             2504  15,125  `lane_sram_clock_tune`_
top, 470a477 build        global       89.0             0.0                6.4    0         2749  17,274  `lane_sram_clock_tune`_
top, 470a477 build        detailed     161.3            0.0                -29.8            2749  17,274  `lane_sram_clock_tune`_
top, 470a477 build        final        114.5            0.0                10.0             2767  17,453  `lane_sram_clock_tune`_
lane, ac5748c build       final        29.6             0.0                6.0              2273  17,840  `clock_trims_and_hold_budget`_
top, ac5748c build        clock tree   49.3             0.0                10.0             2493  15,014  `clock_trims_and_hold_budget`_
top, ac5748c build        global       103.1            0.0                2.3    0         2723  17,029  `clock_trims_and_hold_budget`_
top, ac5748c build        detailed     203.0            0.0                -55.0            2723  17,029  `clock_trims_and_hold_budget`_
top, ac5748c build        final        37.3             0.0                2.6              2746  17,259  `clock_trims_and_hold_budget`_
top, design slew limit    global       stopped                                                            `clock_trims_and_hold_budget`_
top, slew limit, repairs  global       110.8            0.0                2.2    0         2751  17,204  `clock_trims_and_hold_budget`_
top, 8dcc337 build        clock tree   66.5             0.0                10.0             2562  15,497  `top_lane_input_slew`_
top, 8dcc337 build        global       54.8             0.0                2.3    0         2752  17,211  `top_lane_input_slew`_
top, 8dcc337 build        detailed     77.5             0.0                -28.8            2752  17,211  `top_lane_input_slew`_
top, 8dcc337 build        hold pass    stopped                                                            `top_lane_input_slew`_
top, lane budgets at GR   global       -64.8            -770.7             6.4    0         2785  17,436  `top_lane_input_slew`_
top, lane budgets at GR   detailed     167.1            0.0                -28.7            2785  17,436  `top_lane_input_slew`_
top, lane budgets at GR   final        109.6            0.0                9.8              2809  17,676  `top_lane_input_slew`_
top, fill fence           clock tree   65.3             0.0                10.0             2520  15,400  `top_fill_fence`_
top, fill fence           global       -19.3            -20.8              3.6    0         2723  17,210  `top_fill_fence`_
top, fill fence           detailed     120.4            0.0                -28.8            2723  17,210  `top_fill_fence`_
top, fill fence           final        50.3             0.0                7.4              2756  17,536  `top_fill_fence`_
top, scan_en ECO          final        50.4             0.0                7.4              2761  17,556  `scan_enable_shift`_
========================  ===========  ===============  =================  =====  ========  ====  ======  ========================

The global-route rows of the build with lane budgets at global route and of the fill fence time the lane inputs against those budgets, which the other rows of that stage do not. From the routed rows on, slack is with propagated clocks; the extracted row
uses our own extraction with the platform's rules, and hold there is the FF
corner's. The lane's whole sign-off run is in ``runs/signoff.csv``, and the
top's clock tree in `top_clock_tree`_.

The two stand-in rows ran on an earlier lane netlist with a clock and port
delays of our own, before the lane constraints existed. The check of the
floorplan targets is recorded in `check_floorplan_failure`_.

Cells at first synthesis
------------------------

=====  ======  =====  ======  =====  =====  ============
level  cells   LVT    RVT     SLVT   flops  clock gates
=====  ======  =====  ======  =====  =====  ============
lane   15,324  14.1%  72.8%   13.1%  1,896  15
top    13,838  29.8%  63.9%   6.4%   3,929  104
=====  ======  =====  ======  =====  =====  ============

The first synthesis of the RTL gave 13,007 cells for the lane and 14,396 for
the top, at ``PATCH_W`` 6; the table holds the current RTL, at ``PATCH_W`` 8, as
synthesized in the builds of commit 87615b2 (lane) and 15a0f72 (top); the
build of commit c49cca4 gave the same counts.
Synthesis maps at SS with no adder map, Yosys's own ABC pass off and LVT, RVT
and SLVT together; it stops if SLVT exceeds a quarter of the cells. The lane is
at 73% of the 21,000 cells planned for it, so its floorplan is set by its
macros rather than by the 53% utilization (see `lane_reference_sram`_).

.. _lane_reference_sram: lane_reference_sram.rst
.. _lane_open_scan_inputs: lane_open_scan_inputs.rst
.. _lane_mirrored_pins: lane_mirrored_pins.rst
.. _lane_route_trial: lane_route_trial.rst
.. _lane_channel_clocks: lane_channel_clocks.rst
.. _lane_output_hold_load: lane_output_hold_load.rst
.. _top_eco_stall: top_eco_stall.rst
.. _top_lane_budget_eco: top_lane_budget_eco.rst
.. _lane_pin_spread: lane_pin_spread.rst
.. _lane_sram_clock_tune: lane_sram_clock_tune.rst
.. _clock_trims_and_hold_budget: clock_trims_and_hold_budget.rst
.. _top_lane_input_slew: top_lane_input_slew.rst
.. _top_fill_fence: top_fill_fence.rst
.. _top_scan_enable: top_scan_enable.rst
.. _check_floorplan_failure: check_floorplan_failure.rst
.. _patch_width: patch_width.rst
.. _lane_first_route: lane_first_route.rst
.. _top_first_route: top_first_route.rst
.. _top_clock_tree: top_clock_tree.rst
.. _top_first_signoff: top_first_signoff.rst
.. _top_second_route: top_second_route.rst
.. _lane_floorplan_trial: lane_floorplan_trial.rst
.. _lane_lying_trial: lane_lying_trial.rst
.. _top_release_build: top_release_build.rst
.. _top_hold_eco: top_hold_eco.rst
.. _top_wire_limit_trial: top_wire_limit_trial.rst
.. _top_eco_rebuild: top_eco_rebuild.rst
.. _clock_balance_rebuild: clock_balance_rebuild.rst
.. _top_branch_span_trial: top_branch_span_trial.rst
.. _top_resistance_aware_route: top_resistance_aware_route.rst
.. _scan_enable_shift: scan_enable_shift.rst
