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

These are the flow's own figures at global route, not sign-off's. The build
that carries the change through detailed route, the ECOs and sign-off is
recorded in the README's status table.
