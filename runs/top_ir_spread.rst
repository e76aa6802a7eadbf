Top: static drop with the lane current spread
=============================================

The top's sign-off IR check read 4.69% on VDD and 4.70% on VSS against the
specification's 2.0%, both at a lane's centre. The solver gives a hard macro one
terminal node and joins it to the middle of each of its supply pin shapes. A
lane's pins are its 19 M5 straps per net, each running the full 154 um height
of the lane, so the whole lane (45.8 mW, 65.4 mA) enters the top grid in one
row across the lane's middle. The voltage file of the check has one row per
lane, at its centre:

.. code-block:: text

   u_lane3,VDD,M1,51.2760,79.2430,0.667158
   u_lane2,VSS,M1,158.0280,79.2490,0.032872

In the current file of that run, the 38 strap halves that meet at y = 79.24 um
in ``u_lane3`` carry 65.435 mA together, which is the lane's 45.804 mW at
0.7 V. In silicon this current is drawn by the lane's cells and SRAMs all along
the straps, through the V5 vias every 5.4 um.

Toy case
--------

A 10 x 40 um block with one M5 strap, under M6 straps every 5 um joined by an
M7 strap, draws 3.5 mW. It was analysed three times with the same resistances.

=======================================================  ==============
the strap as seen by the solver                          worst drop
=======================================================  ==============
one pin shape, 40 um                                     46.2 mV, 6.60%
eight pin shapes of 5 um                                 8.03 mV, 1.15%
block off the net, eight 5 um load cells on the strap    8.03 mV, 1.15%
=======================================================  ==============

With one shape, all 5 mA goes down the strap to its middle. Splitting the pin,
or putting the power on piece cells along a plain strap, gives the same figure,
so the solver joins the terminal to the middle of each shape and nothing else.

Our check
---------

``make ir-spread`` runs ``scripts/ir_spread.tcl`` in OpenROAD on the routed
top. It takes the layer resistances, the supply voltage, the M9 bump shapes and
every instance power from the scripts that the sign-off IR check wrote
(``VDD.tcl`` and ``VSS.tcl`` of its ``ir`` folder), and it stops if the
database differs from the layout that sign-off analysed. The powers are the
power check's: the instances' figures at TT on the simulated workload, plus
4.5 mW for each field SRAM (``power.macro_mw``) and 45.80 mW for each lane
(the lane's own ``power_mw``), 213.68 mW in all. Each lane is then taken off
the supply nets, its straps stay as plain M5 wires, and each strap is cut into
29 pieces of about 5.3 um. A load cell on every piece draws an equal share of
the lane's power (551 pieces per lane and net, 83.1 uW each). The strip's own
cells keep their powers. The worst drop is taken over the load cells and the
strip's cells, as the sign-off check takes it over its loads.

``scripts/ir_sum.py`` (``make ir-sum``) adds the lane's ``ir_drop_pct``
from its sign-off report to each top rail. It fails when the lane is over
0.5%, a top rail over 2.0% or a sum over 2.5%, and when an input is missing.

Results
-------

The top build of commit 139a2a6 and its sign-off run, ``make ir-spread`` and ``make ir-sum``
at 3 threads (25 seconds for both nets):

===============================  ===========================  ===========================
figure                           sign-off ir check            ``ir-spread``
===============================  ===========================  ===========================
VDD worst drop                   4.69%, u_lane3 centre        0.75%, u_lane3 strap at
                                                              8.1, 42.0 um
VSS worst drop                   4.70%, u_lane2 centre        1.71%, u_lane2 strap at
                                                              206.6, 4.8 um
worst strip cell, VDD / VSS      0.60% / 0.68%                0.60% / 0.68%
lane's own drop                  0.29% (VSS)                  0.29%
lane and top together            4.99%                        2.00% (VSS), 1.05% (VDD)
===============================  ===========================  ===========================

.. code-block:: text

   VDD: worst drop 0.7539 % (5.277 mV) at u_lane3 strap (u_lane3_VDD_piece501), 8.076 42.026 um
   VSS: worst drop 1.7073 % (11.951 mV) at u_lane2 strap (u_lane2_VSS_piece523), 206.628 4.809 um
   sum VSS ir_drop_pct 1.999 (at most 2.5)
   all limits met

The worst VSS point is the bottom of the lane's outermost strap, in the die's
lower right corner. The VSS bumps stop at x = 169 um and start at y = 31 um,
so the nearest is 45 um away. VDD has a bump column near that corner and a
row at y = 6 um.

With the lanes left whole, the same script gives back the sign-off figures
exactly (4.6917% at ``u_lane3``, 4.6960% at ``u_lane2``), so the two runs
differ only in how a lane draws its current. With pieces of 2.7 um instead of
5.4 um, VDD reads 0.72% and VSS 1.71%, so the one-pitch pieces are slightly
pessimistic on VDD.

Open points
-----------

The spread assumes the lane's current is even along its straps and across
them. The lane's SRAMs draw most of its power (40.1 of 45.8 mW) and are not
spread evenly, so the local drop under a busy SRAM column can be higher than
this figure. The field SRAMs keep the sign-off model of one node per macro.
The VSS figure is 85% of the top's 2.0%, and the sum is at 2.00% of the
2.5%, so about 17% more power would take VSS over. The
sign-off ir check itself stays open, as a ``tool:`` row.
