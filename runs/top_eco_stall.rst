Top of commit 15a0f72: the first ECO pass stalls
================================================

The top was built by ``make`` of commit 87615b2 (the checkout moved to commit
15a0f72, which changes only the committed lane views, before its global
route) in the empty build folder whose lane is described in
`lane_output_hold_load`_, at 10 threads, from synthesis. It is the first top
with a ``ctl_key`` register for each lane (commit 99bd8b4) and the first on
the lane whose outputs are repaired for hold at 1 fF. It did not reach GDS.

Stages
------

=================  ======  ======================================================
stage              time    result
=================  ======  ======================================================
synthesis          17 s    13,838 cells, 3,929 flops (96 more than before, the
                           ``ctl_key`` copies)
clock tree         272 s   WNS +98.0 ps, hold +10.1 ps, 14,830 cells
global route       1039 s  WNS +125.5 ps, hold +6.2 ps, overflow 0, 16,752 cells
detailed route     1459 s  WNS +274.4 ps, hold -25.4 ps (before the ECO);
                           1 router violation (M3 spacing at ``u_field2``)
first clock trim   1727 s  tap spread 3.5 / 3.5 / 5.7 ps (SS / TT / FF), 190
                           cells changed, 8 nets rerouted; 94 router violations
                           left, metal spacing on M1 and M2 (67 name VDD or
                           VSS, 26 clock nets, one is the detailed route's)
second clock trim  40 s    tap spread 4.8 / 3.8 / 7.0 ps; 2 cells changed,
                           nothing rerouted; the 94 violations stay
first ECO pass     stop    stopped, see below
=================  ======  ======================================================

The first ECO pass sized 18 clock drivers for slew, added 496 hold buffers
and 26 delay buffers at the lanes' scan inputs and rerouted 1,072 nets. Its
detailed route stopped at half of its first iteration on a pin without
access, ``u_field.ram_write_data[350]$_DFFE_PP_/SE`` (DRT-1231), with 758
violations by then. That pin is the scan enable of a strip flop at
(158.4, 221.4) um, on ``net482``, a scan-enable branch of 27 loads. The ECO's retry removes that pin's net's wires and
routes again in the same session. The retry began with the same 758
violations, ended its first iteration at 7,687, then 1,469, 1,282 and 774,
and stood at 759 from its 4th iteration to its 55th (about 85 s an
iteration on one thread), when the run was stopped.

Commit dca609b let the retry also remove the wires of every net that the
ECO reroutes. Run again from the second trim's database, the pass stopped
on the same pin, and its retry began with the same 758 violations and went
through the same counts (1,956, 2,225, 3,477, 3,603, 4,227, 4,424 within
its first iteration), so the change did not alter what the retry starts
from. That run was stopped too, and commit 9787980 takes the change back.
The wires that the retry starts from therefore lie outside the nets that
the ECO reroutes, or in the router's own state; which, was not traced.

Also not traced: why the first trim left 94 violations at the clock cells
it resized, which the trims of earlier builds did not (its detailed route
took 29 minutes, against 11 in the build of commit 942bc8c).

Lane budgets on this top before its ECO
---------------------------------------

``scripts/boundary_timing.tcl`` ran on the second trim's database (netlist
and DEF written from it, its extracted SPEF) with the lane of commit
87615b2, in ``func`` at each corner. The top's hold repair had not run, so
the top's own hold side is not meaningful here; the top's setup side and
the lane's sides are.

======  ==================  ==================  ==================
corner  flat (setup/hold)   top side            lane side
======  ==================  ==================  ==================
SS      280.3 / 55.6        3.8 / -34.2         101.0 / 66.1
TT      376.0 / 22.9        112.2 / -24.7       165.2 / 35.4
FF      430.3 / 6.6         168.7 / -20.0       201.5 / 8.1
======  ==================  ==================  ==================

Every path across a lane edge meets flat. Against the build of commit
942bc8c, the top's setup side rose from -9.1 ps (``u_lane1/ctl_key[27]``)
to +3.8 ps (``u_lane2``'s strip inputs), now that each lane has its own
``ctl_key`` register, and the lane's hold side from -12.8 ps at FF to
+8.1 ps, now that the lane is repaired at the 1 fF load. The only ports
under their budget at each corner are the six ``scan_in`` pins of u_lane0
and u_lane3 on the top's hold side (-34.2 ps at SS, -20.0 at FF), the pins
at which the ECO adds its delay buffers, which this top never reached. The
split cannot be called met until a top of this RTL passes its ECO.

.. _lane_output_hold_load: lane_output_hold_load.rst

Cause and fix
-------------

The 94 violations that the first trim left were not made by the trim. A
probe read the detailed route's database (``9_route.odb``) of this top,
changed nothing, and ran one iteration of the detailed router on it at 7
threads, once as read and once with the non-default rule taken off the 29
nets that the clock tree builder gives one (the root nets of the strip's
local trees and the taps' nets, ``CTS_NDR_0`` to ``CTS_NDR_13``, double
spacing):

====================  ==========================================================
probe                 violations after one iteration
====================  ==========================================================
rules as read         94: metal spacing, 46 on M1, 47 on M2, 1 on M3
rules taken off       1: the route's own M3 spacing at ``u_field2``
====================  ==========================================================

So the router checks wires that it reads back against their net's
non-default rule at their pin access, which it did not do while it routed
them, and cannot route below those 93 markers: the first trim's run stood at
94 from its second iteration on. The same markers came at the lane's ECO of
the build of commit 87615b2 (27 on M1 and 65 on M2 for three iterations)
and went at its fourth.

Commit 87e069d takes every net's non-default rule off when the clock trim
reads the routed top: the wires stay as routed, and a net that the trim or
the ECO routes again takes the default rule. Commit 64a87cf moves the retry
after a pin without access into a new session: the stage writes the pin's
net to ``reports/STAGE.access_nets`` and exits with code 3, and make runs it
again from its source database with that net's wires removed before the
first route (``flow/route_access.tcl``). A stub router that stops on
DRT-1231 was seen to name the net and exit with code 3, the next run to
take the net up, and a second run without the file to stop. The lane's ECO
stage, whose rule now also depends on that file, had no pin without access
in the lane's build, so its output stands; the file's date was set back in
the build folder so that make did not run the lane again.

The build carried on
--------------------

The same build folder went on from its detailed route (``9_route.odb`` of
commit 15a0f72 above) with ``make`` of commit 64a87cf at 10 threads; the
stages before the first trim did not run again. The lane is that of commit
87615b2.

=================  ======  ======================================================
stage              time    result
=================  ======  ======================================================
first clock trim   671 s   29 nets drop their rule; 190 cells changed, 3 grown,
                           8 nets rerouted; router 48, then 1 (the route's own
                           M3 spacing at ``u_field2``); tap spread 3.5 / 3.4 /
                           5.8 ps
second clock trim  35 s    nothing changed or rerouted
first ECO pass     680 s   20 clock drivers sized, 474 hold buffers, 26 delay
                           buffers at the lanes' scan inputs, 1,031 nets
                           rerouted; router 1,081, 58, 6, then 1
second ECO pass    1221 s  first run stopped on a pin without access,
                           ``u_field.u_neighbour.word[19]$_DFFE_PP_/SE``
                           (``net440``, a scan-enable branch); the second run
                           rerouted 331 nets (322 within 4 um of the first
                           pass's violation, ``net440``) and ended at 0
final              38 s    WNS +153.9 ps at SS, hold +6.1 ps at FF, 17,256
                           cells, 2,737.4 um2
=================  ======  ======================================================

``signoff run`` of the top on commit 64a87cf with ``--record`` ended SIGNOFF
OPEN with 26 checks passed, open on the IR drop (the ``tool:`` row, 4.698%
and 4.702% again), the lane's verdict (``levels``) and the die-area goal.
Our own checks on that build (``make flat-timing clock-targets
physical-targets idle-power scan-sim four-state ir-sum``) all met:

=============================  ==========================================
check                          result
=============================  ==========================================
flat timing, func              setup +30.0 / +302.7 / +387.0 ps, hold
                               +16.5 / +14.0 / +5.7 ps (SS / TT / FF)
tap spread                     6.3 / 5.8 / 7.1 ps (at most 15)
insertion                      511.9 / 385.9 / 314.8 ps (at most 595)
skew                           75.0 / 57.5 / 48.6 ps (at most 100)
hold buffers                   6.5% of cell area (under 10%)
SLVT                           4.8% of cells
idle power                     4.9% of the workload's cell power
IR sum                         VDD 1.13%, VSS 2.05% (at most 2.5%)
scan shift, four-state         pass
=============================  ==========================================

``make boundary-timing`` on it met every crossing flat and every budget but
one: the top's setup side of ``u_lane2/fill_data[45]`` at SS, -12.6 ps. The
path runs from the ``fill_data[45]`` register through a 114 ps hold cell
(``hold4216``, HB4xp67, put there by the hold repair at global route, ahead
of the fork to all four lanes) and the strip wire to the pin. The top's
repairs see only the lane's Liberty setup at the pin (596.7 ps of slack
there), not the budget, so nothing held the pin to it while the ECO sized
clock drivers and rerouted nets; which of those moved it was not traced.
Commit d733b9a gives each strip input of a lane a maximum delay at its
budget point in the ECO; a probe of that rule on
this build's final database read -13.1 ps on the same pin.
