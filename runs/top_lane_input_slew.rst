Top: slew limit at the lanes' inputs, lane budgets at global route, third clock trim
====================================================================================

The build of commit ac5748c (`clock_trims_and_hold_budget`_) left three misses
of the top open: the top drove 102 lane input pins over the kit's 320 ps slew
at SS, up to 636.6 ps, which no check saw, since the lanes' Liberty views give
input pins no limit; the top's share of setup on ``u_lane2/fill_data[97]``
fell 11.2 ps short of the lane budget at SS; and the strip's trees spread over
37.6 ps at SS, against their 30 ps of the skew budget. This record covers the
changes made for them and two builds of the top on the lane of that build,
whose scripts up to the lane's views are unchanged (every lane stage's script
reads as before for the lane; ``signoff`` of the lane ran again on commit
d13ee67 with the same verdict and figures).

Changes
-------

=========  ======================================================================
commit     change
=========  ======================================================================
0c0f826    ``set_max_transition 320 [current_design]`` in the top's SDC, so that
           every repair and check of the top holds the lanes' input pins to the
           kit's limit; global route runs the top's two ``repair_design`` calls
           on placement parasitics inside the incremental route
           (``route_repair_parasitics`` in ``flow/pme_top.tcl``), since on
           global-route parasitics they stopped the router on GRT-0183 (the
           third trial of `clock_trims_and_hold_budget`_); the lane's global
           route is unchanged
8dcc337    clock trim below the taps: a step is taken by any clock cell with a
           register past the 25 ps goal (before: all of its registers); a slower
           flavour is kept only while the cell's loads stay within 60 ps of
           clock slew at SS; a third, flavour-only pass (``13_trim``) runs on
           the first ECO's database, and the hold pass becomes ``14_hold``
5d900aa    the lane budgets of the ECO move to ``flow/lane_budgets.tcl``, and
           global route of the top sets them too, before its repairs; with
           ``route_final_full`` the top's global route ends with a route of
           every net from scratch
d13ee67    a setup repair of the ECO that stops on a net without global routes
           (RSZ-0074) runs again without buffering
=========  ======================================================================

Clock trim (commit 8dcc337)
---------------------------

On the build of commit ac5748c the first trim slowed 25 ``ICGx2`` gates of
the strip from LVT to RVT; their clock pins then went over 60 ps at SS, and
the first ECO sized them up (29 clock drivers in all), which moved their
groups again: 26.0 ps of local insertion spread after the trims, 37.6 ps in
the flat check at the end. A probe pass of the old rule on that build's first
ECO database (``12_eco``) left the spread at 39.0 ps (39.1 before): the
latest group hung on an SLVT leaf buffer under an RVT branch buffer that also
fed early registers, so no cell had all its registers past the goal. With a
step for any cell that has a register past the goal, the same probe took it to
24.6 ps. Neither step can widen the spread: a faster cell must leave none of
its registers before the earliest, a slower one none after the latest.

Local insertion spread below the taps at SS (late arrivals), from the trims'
own reports:

===================  ========================  ========================
pass                 build of commit 8dcc337   build of commit ad2cdc4
===================  ========================  ========================
``10_trim``          52.2 to 24.4 ps           53.2 to 22.2 ps
``11_trim``          24.4 ps, 1 cell           22.2 ps, 2 cells
``12_eco`` clocks    14 drivers sized up       14 drivers sized up
``13_trim``          39.0 to 23.4 ps           35.6 to 24.9 ps
===================  ========================  ========================

The first ECO still sizes 14 clock drivers for slew (29 on the build of commit
ac5748c), and they move their groups as before; the third pass sets them
again before the last hold repair.

Build of commit 8dcc337: stopped in the hold pass
-------------------------------------------------

The top from synthesis at 10 threads on commit 8dcc337 (the lane as above).
Global route passed with no overflow and setup +54.8 ps (+103.1 ps on the
build of commit ac5748c); its first ``repair_design`` found 350 slew
violations and put 513 buffers in 266 nets. Detailed route read +77.5 ps and
-28.8 ps of hold before the trims. The first ECO then set the lane budgets and
found 94 lane inputs past them, by up to 141.9 ps at SS (3 by up to 5.1 ps on
the build of commit ac5748c). Its setup repair could not rebuffer them (RSZ-0075
on every try, since the session has global routes only for the nets that it
reroutes), resized 253 cells (202 of them by flavour) and ended at -43.6 ps on 8
endpoints. The hold pass began at
-23.1 ps and stopped on RSZ-0074 (no route to one pin of ``_00894_``) inside
``repair_timing``, so that build has no final database.

Cause. On ``u_lane2/fill_data[55]`` the register's inverter sits at (10.1,
222.2) um, by the west edge, and the net forks to all four lanes. On the build
of commit ac5748c an ``INVx11`` drove the whole net unbuffered (74.2 fF, 325 ps
at the pin), laid by the first, resistance-aware route on M4 to M7 (109.6 um
M5, 189.5 um M4, 103.1 um M6, 31.9 um M7), and the wire to ``u_lane2`` took
104.8 ps. With the slew limit, ``repair_design`` put three ``BUFx16f`` and a
``BUFx12f`` on it. The incremental router laid the new net between the second
and the third (115 um across, at y = 256.5 um) 113.5 um on M2, and the next
(28 um across and 96 um down a channel at x = 197 um) 97.5 um on M3, and the
path from the inverter to the pin took 267 ps. A probe route of every net from
scratch on that global-route database laid the first of those nets 109 um on
M4; the second kept 97 um on M3.

Build of commit ad2cdc4
-----------------------

The same top from its clock stage (synthesis to the clock tree of the build
of commit 8dcc337, whose scripts for those stages are unchanged), at 10
threads, with the budgets at global route and the final route from scratch.
Its stages up to the second ECO pass ran on commit d13ee67; commit ad2cdc4
adds only the slew stage after them, which then ran, and the final database,
GDS and views. Commit fc771cc, after it, bars the flow's dont-use cells from
the slew stage's choice; ``AND4x2`` is not one of them.

=================================  =============================================
stage                              result
=================================  =============================================
global route, budgets set          153 lane inputs past their budgets, -154.8 ps
                                   at worst
setup repair                       -23.4 ps on 19 endpoints (175 buffers, 495
                                   cells resized, 34 buffers removed)
hold repair                        1,248 hold buffers
end of global route (full route)   setup -64.8 ps, TNS -770.7 ps, all on lane
                                   budgets; hold +6.4 ps; no overflow
detailed route, extracted          +167.1 ps without the budgets; with them
                                   -24.2 ps on ``u_lane2/fill_data[55]``
first ECO                          -40.8 ps on 15 budget endpoints, 10 left at
                                   the end; 137 hold buffers
second ECO pass                    7 endpoints past their budgets, -32.2 ps;
                                   its setup repair stopped on RSZ-0074 and ran
                                   again without buffering, which changed
                                   nothing; 68 hold endpoints repaired
slew stage (``15_slew``)           one pin over its limit, ``_14567_/A`` at
                                   330.5 ps at SS behind ``AND4x1`` ``_14561_``,
                                   which became an ``AND4x2``; 5 nets rerouted
final                              setup +109.6 ps, hold +9.8 ps at FF (the
                                   flow's own extraction, without the budgets);
                                   17,676 cells
=================================  =============================================

On the detailed route ``u_lane2/fill_data[55]`` still ran 113.7 um on M4 and
then 96.9 um on M3 and 27.2 um on M2 in the channel by ``u_lane2``: the
final route moved the first net up but left the channel's net on the lowest
layers. The repeaters sit where ``repair_design`` put them, on placement
parasitics, and the global router has no layer range for a single net. A fix
at the cause would place the fill data's registers nearer the middle of the
lanes, or give each side of the die a register of its own, as ``ctl_key``
has one a lane; neither was tried.

Results of the build of commit ad2cdc4
--------------------------------------

``signoff`` with ``--record``: the lane SIGNOFF OPEN, 28 passed, open only on
its die-area goal, with the same figures as on the build of commit ac5748c.
The top SIGNOFF OPEN, 26 passed, open on the static drop (the ``tool:`` row,
4.70% VDD and 4.71% VSS again), levels and the die area. Before the slew
stage the top's run failed its slew check on ``_14567_/A`` (330.5 ps at SS in
both modes), which led to that stage; the run after it passes.

============================  ==========================  ==========================
figure                        build of commit ac5748c     build of commit ad2cdc4
============================  ==========================  ==========================
top setup, SS (signoff)       +26.9 ps                    +111.9 ps
top hold, SS / TT / FF        +16.9 / +14.9 / +6.6 ps     +10.4 / +11.9 / +10.1 ps
top data slew, SS             214.9 ps, lane pins unseen  297.9 ps, lane pins held
lane input pins over 320 ps   102, up to 636.6 ps         none, 267.5 ps at worst
flat setup, SS                +15.6 ps                    +29.6 ps
flat hold, FF                 +6.6 ps                     +9.5 ps
skew, SS / TT / FF            74.0 / 60.6 / 53.2 ps       74.9 / 61.0 / 52.7 ps
strip trees, SS / TT / FF     37.6 / 28.5 / 26.5 ps       25.8 / 22.2 / 21.9 ps
top SRAM lead, SS             48.4 ps                     55.2 ps (over 50)
tap spread, SS                6.8 ps                      6.8 ps
insertion, SS                 522.1 ps                    525.4 ps
top side setup, SS            -11.2 ps                    -31.7 ps
top side hold, SS / TT        +13.0 / +16.3 ps            +12.8 / +19.4 ps
top hold buffers              6.7%                        7.0%
top cells                     17,259                      17,676
============================  ==========================  ==========================

The slew limit and the third trim did what they were for. The lane budgets'
setup side got worse, for the cause above, and the field SRAMs' lead went
over its part of the skew budget: their registers arrive about 10 ps later
(505.1 and 505.8 ps at SS against 496.5 and 494.7 ps), most likely through
the trim's slower steps below the taps, which leave SRAMs out; the SRAMs'
own clocks stayed at 450.5 and 450.6 ps. Both stand in ``signoff/pending``
(``pme_top_lane_budgets``, ``pme_top_sram_lead``).

.. _clock_trims_and_hold_budget: clock_trims_and_hold_budget.rst
