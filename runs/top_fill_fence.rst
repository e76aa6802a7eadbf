Top: fill registers fenced in the middle channel, field SRAM clocks sized on the extracted wires
================================================================================================

The build of commit ad2cdc4 (`top_lane_input_slew`_) left two misses of the
top that our own checks find: the top's share of the lane input budget missed
at SS on six strip inputs of the east lanes, by up to 31.7 ps on
``u_lane2/fill_data[54]``, and the field SRAMs led the registers that drive
them by up to 55.2 ps at SS, against the 50 ps that the skew budget gives a
lead. This record covers the change made for each and one build of the top,
at 10 threads, on the lane of the build of commit ac5748c, whose scripts are
unchanged for the lane (the lane's stages read as before; its views in
``views/`` are byte for byte those of that build).

Causes
------

Lane budgets. On the build of commit ad2cdc4 the fill broadcast's registers
(``fill_data``, ``fill_row``, ``fill_beat``, ``fill_valid``, ``fill_window``,
``fill_commit``; 141 in all) sat by the input stream: 106 of the 128
``fill_data`` registers at x = 4.6 to 9.0 um, the other 22 at x = 51.7 to
52.3 um, and y = 203.3 to 234.1 um. Each of their nets reaches the same pin of all four lanes, and the
lanes' 141 fill pins stand at x = 20.0 to 65.9 um in the west lanes and at
the mirror image, 143.2 to 189.1 um, in the east lanes (``fill_data[54]``:
38.6 and 170.4 um). So every net to the east lanes ran about 162 um across the strip,
then down or up to the lane's edge, with the repeaters that the top's 320 ps
slew limit brings. The path from ``fill_data[75]`` to ``u_lane1`` took 280 ps
from the register's output to the pin at SS. From the middle channel of the
strip, where the registers now stand at x = 95 to 105 um, the pins of both
sides are 29 to 94 um away across.

SRAM lead. The clock stage hangs each field SRAM's clock buffer 50 ps ahead
of its registers on placement parasitics, and nothing measures the lead
again at the top: the trims below the taps then move the groups that hold the
drivers. On the build of commit ad2cdc4 the drivers of ``u_field0`` and
``u_field3`` came about 10 ps later than on the build before (505.1 and 505.8
ps against 496.5 and 494.7 ps at SS) while the SRAMs' clocks stayed.

Changes
-------

=========  ======================================================================
commit     change
=========  ======================================================================
9de3145    global placement fences the instances that a level names
           (``place_fence`` in ``flow/pme_top.tcl``: ``fill_*``) in an exclusive
           region, which the level's ``place_fence_box`` sets: the middle channel
           between the field SRAM pairs, 6 um above the clock root, as tall as
           the registers need at 40% density (19.0 x 7.0 um here); the region is
           taken off before the stage writes its database, since
           ``check_placement`` crashed on it after a clean legalization
           (``vector::_M_range_check``, OpenROAD 26Q2). The top's hold ECO
           (``14_hold``) sizes each field SRAM's clock buffer to the size and
           flavour whose lead at SS on the extracted wires comes nearest 40 ps
           (``sram_eco_lead``), with the step that the lane's ECO already ran
31a84ec    that step takes SRAM macros only: in the first run of the hold ECO on
           the build below it also took the four lanes, whose ``clk`` pins each
           hang on an H-tree tap buffer of their own, and made all four tap
           buffers ``BUFx2_ASAP7_75t_R`` (leads of 230 ps "tuned" to 210 ps).
           That run was stopped before sign-off and its stage run again
=========  ======================================================================

Build of commit 9de3145 and 31a84ec
-----------------------------------

Synthesis, floorplan, scan swap and grid of the build of commit 8dcc337 (their
scripts are unchanged since), then from global placement at 10 threads on
commit 9de3145; the hold ECO and the stages after it ran again on commit
31a84ec. ``signoff`` with ``--record`` ran on the top on commit 31a84ec; the
lane's record is that of the build of commit ad2cdc4.

The fence held the registers: after global placement the 128 ``fill_data``
registers stood at x = 95.3 to 105.0 um and y = 215.1 to 220.9 um, and in the
final database at x = 95.2 to 105.0 um and y = 214.4 to 223.6 um.

=================================  =============================================
stage                              result
=================================  =============================================
global route, first setup repair   2 lane inputs inside the repair's 15 ps
                                   margin, the worst at +10.2 ps against its
                                   budget (153 past it, -154.8 ps at worst, on
                                   the build of commit ad2cdc4); 411 slew
                                   violations, 642 buffers; 1,167 hold buffers
end of global route (full route)   setup -19.3 ps on ``u_lane3/fill_data[61]``,
                                   TNS -20.8 ps (-64.8 and -770.7 ps before);
                                   hold +3.6 ps; no overflow
detailed route, extracted          +120.4 ps without the budgets; hold -28.8 ps
first ECO                          1 lane input past its budget, -14.9 ps,
                                   repaired to +10.2 ps; 246 hold buffers (15
                                   inputs, -40.8 ps, and 137 before)
second ECO pass                    field SRAM leads at SS from 48.2, 31.6,
                                   32.2 and 48.0 ps to 40.5, 39.5, 39.5 and
                                   40.5 ps (``BUFx12`` RVT for ``u_field0`` and
                                   ``u_field3``, ``BUFx8`` SLVT for the other
                                   two); 2 lane inputs inside the margin,
                                   repaired to +12.3 ps; 1 hold delay cell
slew stage                         no pin over its limit
final                              setup +50.3 ps (at the output
                                   ``out_valid``), hold +7.4 ps (the flow's own
                                   extraction, without the budgets); 17,536
                                   cells
=================================  =============================================

Results
-------

``signoff`` (top, with ``--record`` on commit 31a84ec): SIGNOFF OPEN, 26
passed, open on the static drop (the ``tool:`` row, 4.70% VDD and 4.71% VSS
again), levels and the die area, as before. The boundary check (``make
boundary-timing``) finds every lane budget held, on both sides, in all four
placements, both modes and every corner: no strip input of any lane misses
the top's share now, and the worst, +18.8 ps at SS, is on ``u_lane2``.

============================  ==========================  ==========================
figure                        build of commit ad2cdc4     this build
============================  ==========================  ==========================
top setup, SS (signoff)       +111.9 ps                   +141.3 ps
top output setup, SS          +109.7 ps                   +55.7 ps (``out_valid``)
top hold, SS / TT / FF        +10.4 / +11.9 / +10.1 ps    +22.4 / +16.7 / +9.7 ps
top clock slew, TT            45.9 ps                     49.6 ps
top data slew, SS             297.9 ps                    284.6 ps
flat setup, SS                +29.6 ps                    +29.6 ps
flat hold, FF                 +9.5 ps                     +9.5 ps
skew, SS / TT / FF            74.9 / 61.0 / 52.7 ps       60.7 / 51.8 / 47.5 ps
top SRAM lead, SS / TT / FF   55.2 / 40.1 / 31.9 ps       45.5 / 33.8 / 27.3 ps
strip trees, SS / TT / FF     25.8 / 22.2 / 21.9 ps       22.4 / 20.8 / 19.9 ps
tap spread, SS / TT / FF      6.8 / 3.7 / 5.4 ps          7.5 / 1.6 / 5.7 ps
insertion, SS                 525.4 ps                    515.9 ps
top side setup, SS            -31.7 ps                    +18.8 ps
top side hold, worst          +12.8 ps                    +11.2 ps (SS)
top hold buffers              7.0%                        7.2%
top SLVT share                5.9%                        4.4%
idle power                    4.7%                        4.7%
top cells                     17,676                      17,536
============================  ==========================  ==========================

The output setup fell from +109.7 to +55.7 ps at SS: the path from the core
reset's synchronizer to ``out_valid`` crosses the die from west to east, and
in this placement two of its repeaters are ``BUFx2`` cells on 14.6 and 19.4
fF (130 ps of slew after the second). It meets its 530 ps output budget, and
no repair works on a path that meets its margin.

The ECO chose the SRAM buffers on the extraction before its pass, where the
leads came to 39.5 to 40.5 ps at SS; the flat check at the end reads 39.7 to
45.5 ps (``u_field3``), after the pass's reroute of the buffers' nets, within
the room that the 40 ps target leaves. Hold at FF in
sign-off ends at +9.7 ps on ``u_field0``'s write data, where the shorter lead
takes SRAM hold margin: the second ECO's hold repair started at +6.1 ps on
``u_field0``'s ``wd_in[17]``, read -12.2 ps on a scan input on its way, and
ended with no buffer kept (RSZ-0064); one delay cell then went on one pin.
The flow's 10 ps margin is missed by 0.3 ps there; sign-off's limit is 0.

.. _top_lane_input_slew: top_lane_input_slew.rst
