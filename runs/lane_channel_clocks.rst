Lane: clock nets that cross window channels
===========================================

Cause
-----

On the lane of commit 65395e9 (build folder of the README's figures), the
register clock arrivals at SS after extraction ran from 236.8 to 302.4 ps.
Grouped by the leaf buffer that drives them, 219 of the 225 groups lay
between 236.8 and 273.0 ps; the six latest, ``clkbuf_leaf_0``, ``_1``,
``_2``, ``_3``, ``_4`` and ``_36`` of ``clk_regs``, sat at 280.6 to
302.3 ps. Against the clock stage's estimate, every other group came out
22 to 31 ps earlier once routed, and these six 11 ps earlier to 6 ps later.

All six hang on one net, driven by the repeater ``wire2367``
(``BUFx16f``), that the tree builder's net repair put in. Three of its leaves
are in the left window channel (x 17.9 to 31.9 um) and five in the right one
(x 69.3 to 83.3 um), at y 125 to 145 um. The window SRAMs block every layer
up to M4, and M4 is the lane's only horizontal layer for clocks (M4 and M5),
so the net cannot cross the banks between the channels. Its routed length is
154.6 um for 114.4 um of half-perimeter.

Trials
------

Each trial ran the lane's clock stage and global route on the
``6_dplace.odb`` of that build folder, at 4 threads. The spread is of the
latest rising arrival over the 1,896 registers at SS, from the stage's own
report.

==========================================  =============  =============  =========  ======
variant                                     spread, CTS    spread, GR     WNS, GR    cells
==========================================  =============  =============  =========  ======
as built (65395e9)                          33.5 ps        61.4 ps        62.5 ps    17,418
resistance-aware global route               33.5 ps        41.8 ps        44.2 ps    17,395
a buffer at each channel's mouth            69.6 ps        73.6 ps        52.0 ps    17,510
same, the repeater taken out                50.0 ps        53.8 ps        62.0 ps    17,512
same, one SRAM buffer a tree net            44.4 ps        not run
same, balanced again after the SRAMs        27.7 ps        27.1 ps        71.7 ps    17,438
==========================================  =============  =============  =========  ======

- A buffer at each channel's mouth, fed from the repeater's net, gave those
  leaves one more stage; the balance then ended at 57.7 ps and the stage at
  69.6 ps.
- With the repeater taken out, the two channel buffers take its input, and
  the leaves keep their depth. The balance ended at 24.1 ps, but the SRAM
  buffers, hung afterwards, brought the stage's spread back to 50.4 ps: four
  of them went on one high net, ``clknet_0_clk_regs``, with their wires out
  to the SRAMs.
- With one SRAM buffer a tree net, the SRAM buffers raised the spread from
  24.1 to 39.4 ps.
- A second balance after the SRAM buffers, which leaves the SRAMs out of the
  register set and off the candidate nets, took it to 23.1 ps (27.7 ps after
  legalization and repair), and 27.1 ps at global route. The SRAMs' arrivals
  at global route are 229.0 to 251.6 ps, against 270.7 to 297.8 ps for the
  registers, so the lane's spread with its SRAMs is 68.8 ps at global route
  (95.8 ps as built).

The resistance-aware route of the lane was not taken. Its detailed route held
4 violations from iteration 17 to 53, and 6 when capped at iteration 20, by
the reference SRAM's pins at x 60.7 to 62.6 um, y 4.0 to 5.8 um. The hold
ECO on that route rerouted 1,285 nets, 1,201 of them because their pins
span one of those violations within 4 um, and its detailed route went from
2,407 to 474 violations by the 17th iteration, when it was stopped. The
route fix stage run straight on that route (6 nets, one blockage) stopped on
a pin without access point (``hash[2]$_DFFE_PP_/D``).

Change
------

``flow/cts_lane.tcl``, after the tree builder:

- a clock net with loads in two window channels or more gives each channel
  other than its driver's a ``BUFx12`` at the channel's mouth, 2 um below
  its lowest macro, and takes that channel's loads onto it;
- a plain buffer left driving only channel buffers is taken out, and they
  take its input;
- each tree net takes one SRAM buffer at most;
- the balance runs again after the SRAM buffers are sized.

``flow/clock_balance.tcl`` leaves macros out of a tree's registers and never
hangs a cell on a net that drives a macro. Only the lane's clock stage
sources it.

Build of commit 942bc8c
-----------------------

The lane's stages up to detailed placement were taken from the build folder
of commit 65395e9; the lane from its clock stage and the whole top, which
also has each lane's ``ctl_reverse`` from a register of its own (commit
64cbaa9), were made by ``make`` of 942bc8c, the lane at 4 threads and the top
at 10. The lane's detailed route ended with no violation after 31 minutes,
its hold ECO left none, and the route fix stage had nothing to do.

=====================================  ===================  ===================
figure (SS unless named)               build of 65395e9     build of 942bc8c
=====================================  ===================  ===================
lane registers' spread, extracted      61.4 ps              30.4 ps
lane spread with its SRAMs             97.0 ps              68.2 ps
lane SRAM lead at worst                46.7 ps              44.5 ps
strip registers' spread                35.0 ps              38.0 ps
tap spread, SS / TT / FF               7.9 / 3.6 / 6.5 ps   6.7 / 3.3 / 3.1 ps
insertion delay, SS / TT / FF          524.9 / 406.7 /      507.5 / 382.5 /
                                       340.0 ps             312.0 ps
skew, SS / TT / FF                     108.1 / 91.8 /       85.0 / 67.4 /
                                       82.0 ps              57.8 ps
lane setup, signoff                    +52.7 ps             +71.0 ps
lane hold, SS / TT / FF, signoff       +27.8 / +16.6 /      +24.4 / +15.8 /
                                       +9.7 ps              +9.9 ps
top setup, signoff                     +157.9 ps            +75.9 ps
top hold, SS / TT / FF, signoff        +18.5 / +14.6 /      +18.2 / +12.3 /
                                       +9.7 ps              +10.0 ps
flat setup; hold at FF                 +52.7; +6.7 ps       +67.3; +9.9 ps
top side of the lane budgets           -301.7 ps            -9.1 ps
lane side of the lane budgets, FF      -18.2 ps             -12.8 ps
lane / top cells, routed               17,445 / 17,113      17,466 / 17,046
=====================================  ===================  ===================

The skew now runs from a field SRAM of the top (422.5 ps) to the latest
register of u_lane2 (507.5 ps), and meets at every corner (``make
clock-targets``). The top side of the lane budgets misses only on
``ctl_key[27]`` of u_lane1 and u_lane2 at SS; ``ctl_reverse`` is within in
every lane. The lane's Liberty check now misses on ``win_offset[10]`` at every
corner (15.48 ps at SS against 12.59 allowed) and on ``win_offset[13]`` at FF;
in the build of 65395e9 only ``win_offset[10]`` at FF was over.
