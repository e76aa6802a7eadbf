Top: resistance-aware global route
==================================

Cause
-----

On the routed top of commit 091490f the strip's latest registers sat behind
one gate, ``_21305_`` (``ICGx4``), whose net to its four ``BUFx12`` branch
buffers had 211 ps of slew at TT and took 115 ps at SS against 48 ps
estimated at the clock stage. The routed net in the DEF is 271 um long for
75.5 um of half-perimeter: from the gate at x 96.6 um it runs down M5 to
y 108 um, over the lower lanes on M6, and back up M7, instead of crossing the
field SRAM ``u_field.u_field3`` (x 59.8 to 93.1 um, y 166.5 to 250.5 um) on
M6. The guide file of the global route has the same detour, so the detailed
router only followed it. A scan of every clock net of that DEF
(routed length against half-perimeter of its cells) found four more nets of
the strip's trees between 2.3 and 2.5 times the usual ratio of a net of their
fanout (``clock_branch_5_0``, 173 um for 64 um; ``_11553_``; ``_11547_``;
``clock_pad_strip_sw_84``).

Global-route trials
-------------------

Each trial ran the top's first global route on one clock-stage database (the
top's ``7_cts.odb`` of the 091490f build folder, written against the final
lane views) at 4 threads, estimated parasitics from the global route, and read
the rising clock arrival of every register at SS. Registers on ``clk_reg``
are left out. The chain from the latest register to the root was traced with
each net's global-route length.

==========================  ========  ========  ========  ===========  ==============
variant                     min, ps   max, ps   spread    ``_11583_``  wirelength, um
==========================  ========  ========  ========  ===========  ==============
as built                    531.5     746.0     214.5     257.1 um     306,461
clock nets only             499.6     565.5     65.9      102.6 um     12,479
clock layers M2 to M7       547.6     757.9     210.3     184.7 um
``-resistance_aware``       493.3     550.3     57.0      91.2 um      298,349
==========================  ========  ========  ========  ===========  ==============

(``_11583_`` is the gate's net to its branch buffers in this database.)
"Clock nets only" held every signal net out of the route, so it shows what
the tree gives with no competition for tracks. Two ways to route the clock
nets again after the full route, with the flag for infinite capacity on the
incremental pass, did not move them: marking the nets alone rerouted none,
and mirroring each driver rerouted 566 nets that came back as long as before
(270.8 um for ``_11583_``). In the as-built route, the latest register's
chain crossed four such nets (``clock_branch_13_1`` 271.9 um, ``_11583_``
257.1 um, ``clknet_0_clock_tap_strip_sw`` 125.4 um,
``clock_pad_strip_sw_77_buf`` 175.0 um) after a trunk net of 198.4 um
(``clock_strip_s_1``).

The resistance-aware route came within 9 ps of the clock-only route's
spread, with 2.6% less wire and no overflow, in 90 s against 61 s.

Change
------

``flow/pme_top.tcl`` sets ``route_flags`` to ``-resistance_aware``, and the
global route, ECO and clock trim stages pass it to every ``global_route``
call. The lane's flags stay empty, so its stages are unchanged.

The whole global-route stage (``flow/global_route.tcl``, route, repair of
slew, setup and hold, reroutes) on the same clock-stage database, the
committed scripts before and after the change, at 6 and 3 threads:

==================================  ===============  ===============
figure (SS, hold at FF)             before           resistance-aware
==================================  ===============  ===============
WNS before repair                   +39.1 ps         +50.9 ps
hold before repair                  -109.0 ps        -10.0 ps
WNS after repair                    +100.0 ps        +113.2 ps
hold after repair                   -21.7 ps         +5.4 ps
cells                               17,361           16,829
cell area                           2,732.0 um²      2,670.5 um²
latest register clock, SS           746.0 ps         550.3 ps
overflow                            0                0
==================================  ===============  ===============

These are the flow's own figures at global route, not sign-off's.

The build
---------

The top was then built with the change (commit 65395e9) from its clock stage
to its views in one ``make`` at 10 threads, in a fresh build folder. The
lane and the top's stages up to detailed placement were made by ``make`` of
commit c6a1854 in the same folder, whose scripts for those stages run the
same as 65395e9's (the new flag is empty on the lane and is only read by
global route). That lane gave the same figures as the build of commit
091490f and the same three Liberty views byte for byte, and the top's clock
stage gave the same figures as the database of the trials above. The global
route stage of the build gave the same figures as the trial at 6 threads.

Flow figures at SS (hold at FF), by the flow's own timing:

==================  =======  =======  ======  ==============
stage               WNS      hold     cells   cell area, um²
==================  =======  =======  ======  ==============
top, clock tree     125.2    9.7      14,596  2,424.2
top, global route   113.2    5.4      16,829  2,670.5
top, detailed       196.7    -19.7    16,829  2,670.5
top, first ECO in   157.1    0.4      16,829  2,670.9
top, final          152.7    9.7      17,113  2,699.3
==================  =======  =======  ======  ==============

The detailed route took 32 minutes and ended with no violation. Below the
taps, the first trim pass read a local insertion spread of 69.0 ps at SS on
the routed top and left 39.3 ps (159.7 and 101.9 ps on the build of commit
091490f). The first ECO sized 12 clock drivers for slew, put 29 delay buffers
at the lanes' scan inputs and rerouted 556 nets; the second found no endpoint
under its margin.

Our own clock check on the extracted build (``make clock-targets``), against
the build of commit 091490f:

======================================  ========================  ========================
figure, SS                              091490f                   65395e9
======================================  ========================  ========================
skew, SS / TT / FF                      129.3 / 110.2 / 102.3 ps  108.1 / 91.8 / 82.0 ps
tap spread, SS / TT / FF                9.7 / 9.1 / 10.7 ps       7.9 / 3.6 / 6.5 ps
insertion, SS                           551.3 ps                  524.9 ps
top flops                               456.0 to 551.3 ps         447.2 to 482.2 ps
strip trees, flops below a tap          up to 76.3 ps             up to 24.9 ps
lane tree spread                        61.4 ps                   61.4 ps
SRAM lead at worst, top / lane          50.4 / 46.7 ps            46.5 / 46.7 ps
======================================  ========================  ========================

The skew at SS now runs from the field SRAM ``u_field.u_field2`` (416.8 ps)
to the latest register of ``u_lane1`` (524.9 ps). Within each lane its SRAMs
and registers span 97 ps, so the lane's own tree is now the part that misses.

The lane with the same flag
---------------------------

The lane's global route was run on its clock-stage database with and
without the flag, as above (4 threads, SS, placement of commit c6a1854):

=================================  ==========  ===============
figure                             as built    resistance-aware
=================================  ==========  ===============
register clock, min to max         272.0 to    271.2 to
                                   333.4 ps    312.9 ps
register spread                    61.4 ps     41.8 ps
SRAM clocks                        237.6 to    231.8 to
                                   247.7 ps    244.0 ps
WNS after the stage's repair       +62.5 ps    +44.2 ps
cells after the stage's repair     17,418      17,395
=================================  ==========  ===============

The as-built lane's spread at global route equals the one after routing and
extraction (61.4 ps). A lane built with the flag (a copy of the tree with
``route_flags`` set in ``flow/pme_lane.tcl``, not committed) was carried into
detailed route. There the router held 4 violations from its 17th iteration
to its 53rd, two hours in (with 20 minutes paused and the top's build
beside it), and the run was stopped there, so no routed or extracted figure
of that lane exists. A second detailed route of the same global route, capped
at 20 iterations (``-droute_end_iter 20``, 6 threads, 43 minutes), ended with
6 violations, which its report places as follows:

- five within 3 um of each other at x 60.7 to 62.6 um, y 4.0 to 5.8 um, by
  the reference SRAM's pins at the lane's lower edge: a V4 cut spacing on
  ``u_reference.macro_data[102]``, shorts between ``net2110`` and ``net2111``
  on M2 and between ``u_reference.macro_data[62]`` and VSS on M4, and two
  spacing errors against the supply on M3 and M4;
- one short on M4 between the window SRAM ``u_window.u_win1.u_macro`` and
  ``net1700``, at x 31.9 um, y 93.9 um, of the kind that the lane's
  ``11_fix`` stage clears.

That database was not carried further.
