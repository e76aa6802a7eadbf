Both levels: clock balance after the tree builder, lane hold ECO
=================================================================

The build of commit de442cf missed the skew target (143.2 ps at SS against
100) with a tap spread of 9.5 ps, so nearly all of the skew lay below the
taps. The lane's own tree spread its registers over 79.6 ps in the flat
timing, the strip's trees over 90.7 ps, and the lane's SRAMs led their
registers by up to 61.0 ps. The lane's hold at FF was 2.2 ps after
extraction, and 2.8 ps in the flat timing, under the 10 ps margin that global
route repairs to. This record covers the causes, the changes, and a rebuild
of both levels with them.

Causes
------

Per-register arrivals at SS were read on both levels (flat timing of the de442cf
build, and the lane alone on its clock stage and on its extracted views),
grouped by the clock cell that drives them.

Lane. At the clock stage the builder's groups spread from 22 ps early to
35 ps late against the mean, and from 23 ps early to 61 ps late once
extracted. The late ones were two gated trees (+20 ps) and seven leaves of
the builder's own register tree behind one branch, which its wire repair had
buffered (``wire2367``). The early ones were leaves of the register tree.
The SRAM buffers were hung on tree nets by an estimate corrected over four
rounds. Near the macros those nets lie 20 ps or more apart, so the SRAMs
landed from 15 ps early to 27 ps late at the clock stage. The SRAM buffers'
load also moved the registers' mean by 11 ps after the target was set.

Top. At the clock stage the latest registers (592.7 ps) sat behind the
strip's largest gate (139 registers, an own tree with a ``BUFx12`` level),
which the balancing had left on a leaf net of its tap, 48 ps behind the
tap's mean. A trial with that gate moved by hand gave 10 ps behind with the
net one level up. The balancing had judged the move on the worst group
alone, which another group held, and on estimates of the edited nets only
(a tap's spread read 85.5 ps where a full estimate gave 92.1). Next came own
leaf buffers one stage below a wide net (one register 47 ps late) and an
``ICGx1`` sized for 8 registers that drove three leaf buffers (91 ps).

Changes
-------

- Lane (``flow/clock_balance.tcl``, called by ``flow/cts_lane.tcl``): each
  clock cell whose registers are on average more than 8 ps late is tried on
  up to 10 earlier tree nets below the same gate, within 40 um and 24 pins,
  and kept on the one that narrows the spread of all registers. Early groups
  stay: hung lower they slowed the nets that took them, and a trial that
  moved them grew the spread from 60.2 to 83.7 ps.
- Lane SRAM buffers: the target follows the registers' mean each round, and
  each buffer then takes the size (``BUFx2`` to ``BUFx8``) and flavour that
  brings its SRAM nearest. A trial that tried each buffer on 16 nets by
  measured arrival, without the size step, left the SRAMs 30.8 ps apart and
  was dropped.
- Top (``flow/cts_top.tcl``): a late gate's trial nets are timed on a full
  estimate and judged by the root mean square deviation of the group means.
  Gates of own trees become ``ICGx4``. Own leaf buffers hang one level above
  the wide net.
- Lane: the routed lane is extracted and gets the second ECO pass
  (``10_hold``). Router violations left inside a macro get a last routing
  stage (``11_fix``) with the next layer up blocked around them.
- ECO: every signal net whose pins span a router violation, within 4 um, is
  routed again.

The lane's own balancing step was tried on the top's taps too (with the
gate's own output as a candidate) and made no move on the taps that held the
latest registers. On the lane, that variant broke the tree (spread 286.8 ps),
so it was dropped.

At the clock stage, on placement parasitics at SS:

==================================  ==============  ==============
figure                              de442cf         this build
==================================  ==============  ==============
lane register spread                57.9 ps         33.5 ps
lane SRAM spread                    32.2 ps         7.9 ps
top register spread                 92.5 ps         61.9 ps
top skew, flops and SRAMs           137.8 ps        86.4 ps
top insertion                       592.7 ps        557.1 ps
==================================  ==============  ==============

The router's short
------------------

The rebuilt lane's detailed route ended with two violations at one SRAM
read pin (``u_window.u_win4.u_macro`` ``rd_out[31]``): the router reached the
pin from M5 over the SRAM's edge, and the pin's M4 stub shorted with the
macro. Routed again alone, with the SRAM's pins within 2 um (15 nets), with
every net whose pins lie within 4 um of it (144 nets) and with every net
whose pins span that area (426 nets, among them one whose 29 um M3 wire ran
along the SRAM's edge), with M5's global-route capacity set to zero around
it, and once with M5 taken out of the global route's layers, it ended on the
same short each time. With an M5 blockage of
1 um around the violation during the reroute (``11_fix``) it routed clean,
and the blockage was removed before the database was written.

The rebuild
-----------

Lane: the files up to ``6_dplace`` came from the de442cf build, since the
scripts of those stages did not change. The clock stage, global and detailed
route ran at 6 threads in a folder of their own and were copied into the
build; a rerun of the clock stage with the committed scripts gave the same
database byte for byte. The lane's ECO ran five times, as the reroute rules
above were found; the last run is the build's, followed by ``11_fix``. Top: ``make`` from synthesis
at 10 threads.

The top's stages ran against the lane views of the ``10_hold`` lane, before
``11_fix`` existed. The views written after it differ by at most 1.25 ps in
any table entry at SS (1.02 at TT, 0.99 at FF), the clock pin's capacitance
by 0.006 fF and the lane latency by 0.1 ps. Sign-off and our own checks read
the final views. A clean ``make`` of this commit would run the top against
those.
While the checks ran, ``make scan-sim`` (whose top netlist depends on the lane
views through the top's placement) and a first ``make`` of the checks wrote
the top's files from floorplan to the clock stage again against the final
lane views, before that run was stopped. The rewritten ``5_stitch.v`` has a
different chain order from the routed top (2,971 of 3,824 scan inputs have
another source), which also shows that a clean ``make`` of this commit gives
a different top placement. The other checks then ran with the routed
databases held as built (``make -o``). The top's scan shift was run on its
final netlist instead (fill, decap and tap cells taken out, in a copy
outside the repository), with the chain order traced from that netlist's
scan inputs through its buffers. All four chains shift with no bad bit and
no bad flop; the order then comes from the netlist under test, so this run
does not check the order against the stitch report.

Flow figures at SS (hold at FF), by the flow's own timing:

==================  =======  =======  ======  ==============
stage               WNS      hold     cells   cell area, um²
==================  =======  =======  ======  ==============
lane, clock tree    50.8     9.2      17,244  2,195.8
lane, global route  62.5     10.0     17,418  2,234.7
lane, detailed      133.9    -35.5    17,418  2,234.7
lane, final         52.7     9.7      17,445  2,236.8
top, clock tree     131.6    10.1     14,652  2,430.9
top, global route   67.6     -0.4     17,383  2,738.7 (overflow 0)
top, detailed       100.0    -25.2    17,383  2,738.7
top, final          70.9     6.9      17,773  2,778.6
==================  =======  =======  ======  ==============

The lane's detailed route read -35.5 ps of hold at an SRAM's inputs, where
its SRAM clocks now arrive later than at the clock stage; the hold ECO
repaired it with 25 buffers on the extraction. The top's first ECO sized 24
clock drivers for slew, put 25 delay buffers at the lanes' scan inputs and
rerouted 799 nets; the second found no endpoint under its margin.

Sign-off and our own checks
---------------------------

``signoff run --record`` at each level, the top's after the lane's:

.. code-block:: text

   SIGNOFF OPEN pme_lane (not signed off): 28 passed; open: goals
   SIGNOFF OPEN pme_top (not signed off): 26 passed; open: ir, levels, goals
   top   PASS  slack        setup +68.3 ps func SS; hold +15.4 SS, +12.4 TT, +8.3 FF
   top   PASS  clocks       clock slew 48.4 ps; port skew 50.9 ps at FF (at most 58.8)
   top   PASS  electrical   worst data slew 233.9 ps at SS
   lane  PASS  slack        setup +52.7 ps func SS; hold +27.8 SS, +16.6 TT, +9.7 FF
   lane  PASS  routing      0 violations

======================================  ==============================  ==============================
figure                                  de442cf                         091490f
======================================  ==============================  ==============================
flat setup, func SS                     +30.9 ps                        +52.7 ps
flat hold, SS / TT / FF                 +10.4 / +14.4 / +2.8 ps         +15.4 / +12.4 / +6.7 ps
tap spread, SS / TT / FF                9.5 / 4.3 / 3.9 ps              9.7 / 9.1 / 10.7 ps
insertion, SS                           558.7 ps                        551.3 ps
skew, SS / TT / FF                      143.2 / 119.8 / 107.4 ps        129.3 / 110.2 / 102.3 ps
lane tree spread, SS                    79.6 ps                         61.4 ps
strip spread below the taps, SS         90.7 ps                         95.7 ps
SRAM lead at worst, top / lane, SS      47.4 / 61.0 ps                  50.4 / 46.7 ps
top flops, SS                           466.9 to 558.7 ps               456.0 to 551.3 ps
hold buffers, lane / top                3.9% / 7.9%                     4.0% / 7.6%
SLVT, lane / top                        8.7% / 5.1%                     8.6% / 6.0%
idle power share                        4.2%                            4.2%
IR, ours, VDD / VSS, top                0.75% / 1.71%                   0.75% / 1.71%
IR sum with the lane, VDD / VSS         1.05% / 2.00%                   1.09% / 2.04%
boundary, top side setup, SS            -107.4 ps                       -340.4 ps
boundary, lane side hold, FF            -18.6 ps                        -18.8 ps
lane Liberty, worst arc                 12.5 ps at SS (over)            6.94 ps at FF (0.07 over)
======================================  ==============================  ==============================

The lane's tree gained most: its spread fell by 18 ps and its worst SRAM lead
by 14 ps. The top's clock stage read 30 ps less spread, but after routing the
strip's trees spread 5 ps more than before. Their latest registers hang
behind own trees whose gate drives its ``BUFx12`` branch buffers over long
wires: the worst branch buffer input has 211 ps of slew at TT (the data slew
check's worst pin), and the gate to branch stage takes 115 ps at SS against
48 ps estimated at the clock stage. Own leaf buffers hung one level up came
out up to 30 ps early once routed, where the clock stage had put them on the
mean. The lane keeps 33 registers 21 to 42 ps behind its mean (read on the lane
before its last routing stage), all behind the builder's wire buffer
``wire2367``. The top side of the boundary
now misses by 340.4 ps on one port, ``u_lane2/ctl_reverse``; the path meets
flat with 212.8 ps to spare. It runs from the one ``ctl_reverse`` register
through nine repair buffers across the strip to the lane's pin (about 650 ps
at SS), and that register's clock arrives at 513.7 ps, among the strip's
latest, where the budget counts from the mean.

A bound on the span of an own tree's branch level, with the gate placed
among its branch buffers, was tried after this build and not taken
(`top_branch_span_trial`_). Next: judge the gate and own-leaf moves on
global-route parasitics rather than the clock stage's, let the lane's
balance reach the leaves behind a wire buffer, and give each lane its own
copy of the broadcast registers.

.. _top_branch_span_trial: top_branch_span_trial.rst
