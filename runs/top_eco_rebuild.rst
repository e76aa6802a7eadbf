Top: clock-stage split, delay cells and a second ECO pass
=========================================================

The release build (commit face81b) missed hold at the top by 12.8 to 13.7 ps,
had 15 register clock pins over 60 ps at TT and one data pin over 320 ps at
SS, and its hold buffers were 11.5% of the top's cell area. This record
covers the trials that found the causes and the top rebuilt with the fixes,
on the release build's lane.

Causes and trials
-----------------

Clock slew. The clock stage handed every register of a wide tree-builder net
to the nearest leaf net, and 13 of them joined one leaf net, which grew to 44
loads over 95 um (112.4 ps at TT). Two more pins (62.1 and 64.4 ps) hung on
builder nets that also drive the next level's buffers over 46 to 50 um. Now a
register goes to the nearest leaf net that stays within the builder's cluster
bounds with it (30 loads, 40 um), registers on mixed nets wider than 30 um
move too, and what no leaf net takes gets leaf buffers of its own. In the
rebuilt top's clock stage, 26 registers moved to leaf nets and 40 got their
own leaf buffers. At TT on placement parasitics, the only register clock
pins over 45 ps were on four gated nets of ``ICGx2``; the preview build's
clock stage had four builder nets over it too, the widest 95 um.

Hold buffers. Most of the top's hold buffers are chains of ``BUFx2`` on input
ports (whose minimum input delay counts from the mean register clock), on the
field SRAMs' write data (the SRAM wants about 50 ps of hold) and on scan
paths between registers of different leaf nets. The platform's list of cells
not to use bars the kit's delay cells with every ``*xp*`` cell. The top's
hold repairs now may use ``HB1xp67`` to ``HB4xp67`` (RVT). On the same placed
top the clock stage's repair took 407 ``HB4xp67`` (41.5 um²) where it had
taken 750 ``BUFx2`` (54.7 um²).

Hold after the ECO. A second ECO pass with the clock left alone was run on a
copy of the build that already had a second pass (``13_eco``, see
`top_hold_eco`_), as ``13_hold`` at 10 threads: 167 hold buffers, 286 nets
rerouted. Its extraction read -3.1 ps at FF in a session that read the SDC
before the SPEF, and +9.5 ps in one that read the SPEF first, as sign-off
does: the port budgets take their reference pin from the clock arrivals when
the SDC is read. Both ECO passes now read the SPEF before the SDC and again
after it. The data pin at 370.2 ps stayed, since ``repair_design`` in the ECO
times the nets that it checks on wire-load models (EST-0027); each ECO now
sizes up the driver of every pin over the limit on the extracted wires (on
that copy: one ``BUFx2`` hold buffer to ``BUFx3``, then no pin over).

Two findings on the way, both fixed before the build below:

- ``ECO_CLOCK_SIZING = 0`` set for the second pass in the Makefile also
  reached the first pass, since a target's variables reach its
  prerequisites. The first attempt of the rebuild ran its first pass without
  clock sizing and was stopped after it; the first pass now sets it to 1.
- ``repair_timing -hold`` in the ECO stopped on an SI pin that it read at
  -9.0 and -12.4 ps (+7.6 ps extracted) and undid its buffers (RSZ-0064,
  5 of 218 and 266 endpoints mended). Setting placement estimates as the
  mode for the nets that it changes stopped the ECO with EST-0104
  (inconsistent parasitics state), so that was dropped. The hold pass now
  ends with its own repair: each endpoint still under the margin gets the
  smallest delay cell that covers its deficit at FF, at the pin, where its
  setup slack allows. On the copy above with a 12 ps margin it inserted 105
  delay cells in two rounds and left every endpoint at 11.5 ps or more by
  the session's own timing (not extracted, nothing written), with setup
  unchanged at +84.2 ps.

The rebuild
-----------

``make signoff`` in a checkout of commit de442cf, top from synthesis at 10
threads. The lane's files were taken from the release build: a rebuild of
the lane with this commit's scripts, to ``final.odb`` at 6 threads in a
folder of its own, gave the same ``final.def`` and ``final.v`` byte for byte
(the scripts changed only where the top's settings are read). A first
attempt's first ECO pass ran without clock sizing (the Makefile finding
above) and was stopped after it; a second stopped at once with EST-0104
(above); a third stopped after its detailed route on a line of
``flow/eco.tcl`` that had been edited while it ran, since OpenROAD reads the
script as it goes. The fourth ran the chain from the first ECO to the end,
with the files of commit de442cf. Flow figures
at SS with the flow's own timing (hold at FF):

==================  ======  =======  ======  =====================================
stage               WNS     hold     cells   cell area, um²
==================  ======  =======  ======  =====================================
clock tree          94.6    10.0     14,511  2,413.2
global route        23.9    -25.1    17,440  2,742.2 (overflow 0)
detailed route      98.2    -27.9    17,440  2,742.2
before first ECO    32.1    -6.5     17,440  2,742.6 (after the two trims)
before second ECO   32.3    1.9      17,724  2,771.5
final               33.9    2.8      17,744  2,773.5
==================  ======  =======  ======  =====================================

The release build had 19,461 cells and 2,833 um² at global route and 20,130
cells and 2,883.6 um² at the end. The first ECO sized 42 clock drivers (38
and 4 in its two rounds), put 26 delay buffers at the lanes' scan inputs and
rerouted 649 nets; its hold repair again stopped on the SI pin of
``u_sequencer.slot_q[7]`` with 5 buffers. The second pass read 20 endpoints
under its 10 ps margin, its ``repair_timing -hold`` stopped on the same pin,
and after that only that pin read under the margin, so the delay-cell repair
put one cell there. Hold therefore ends above zero but under the margin
(+2.8 ps at FF in the flat timing): the delay-cell repair should run on the
endpoints as the pass reads them before ``repair_timing -hold`` touches them.
That is not done yet.

The trim passes' own reports give the tap spread at SS as 54.8 ps on the
routed top, 11.7 ps after the first pass by its own estimate, 18.9 ps on the
first pass's extraction and 6.8 ps after the second pass.

Sign-off and our own checks
---------------------------

``signoff run`` of the top on this build, after the lane's run had written
its report (the lane's run: SIGNOFF OPEN, 29 passed, open only on the die
area):

.. code-block:: text

   PASS  slack        hold +10.4 ps SS, +14.4 TT, +9.9 FF; setup +33.2 ps func SS
   PASS  clocks       slew/func/TT 50.95 ps (at most 60), 0 of 3829 pins over
   PASS  electrical   slew/func/SS 0 pins over; worst u_field.u_channel0.word[142] D 0.3163 ns
   OPEN  ir           4.6917 % VDD at u_lane3, 4.696 % VSS at u_lane2 (the tool: row)
   FAIL  record       cell area, hold and setup slack and wire length moved from the release figures
   SIGNOFF FAIL pme_top (not signed off): 26 passed; failed: record; open: ir, levels, goals

A run started before the lane's report existed gave each lane 0 W in the IR
check (``VDD.tcl`` lists ``u_lane0`` to ``u_lane3`` at 0.0) and passed it at
0.59%; it was stopped and run again after the lane's. A ``signoff run
--record`` on the same build renewed ``runs/signoff.csv`` and ended
``SIGNOFF OPEN pme_top (not signed off): 26 passed; open: ir, levels, goals``.

Our own checks on the build (``make -k own-checks``, ``make ir-sum`` and
``make boundary-timing``):

======================================  ==============================  ==============================
figure                                  face81b                         de442cf
======================================  ==============================  ==============================
flat setup, func SS                     +69.3 ps                        +30.9 ps
flat hold, SS / TT / FF                 -12.8 / -12.9 / -13.7 ps        +10.4 / +14.4 / +2.8 ps
tap spread, SS / TT / FF                11.9 / 7.3 / 6.5 ps             9.5 / 4.3 / 3.9 ps
insertion, SS                           550.8 ps                        558.7 ps
skew, SS / TT / FF                      151.7 / 113.6 / 102.9 ps        143.2 / 119.8 / 107.4 ps
strip spread below the taps, SS         87.8 ps                         90.7 ps
SRAM lead, top / lane, SS               48.7 / 61.0 ps                  47.4 / 61.0 ps
hold buffers, top                       11.5% (4,534 cells)             7.9% (2,173 cells)
SLVT, top                               4.7%                            5.1%
idle power share                        4.0%                            4.2%
IR, ours, VDD / VSS, top                0.75% / 1.71%                   0.75% / 1.71%
boundary, top side setup, SS            -144.5 ps                       -107.4 ps
boundary, lane side hold, FF            -18.4 ps                        -18.6 ps
======================================  ==============================  ==============================

Scan shift passes on every chain of both levels, and the four-state run
passes. The flat setup is now the top's own path from ``in_valid``, whose
hold repair put an ``HB4xp67`` on it (115.4 ps at SS on the routed top
before the ECO); the lane's own path stays at +69.3 ps.
