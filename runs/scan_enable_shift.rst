Own checks that fail on a miss, and scan_en timed in shift
==========================================================

Two gaps in our own checks. First, the target scripts printed ``missed`` and
still exited 0, so ``make signoff`` passed whatever they measured, and it did
not run the boundary check at all. Second, no session ever timed a path from
the ``scan_en`` port. Sign-off holds it at 0 in ``func`` and at 1 in ``shift``
by case analysis, our flat and boundary sessions read the same SDC, and the
flow, which leaves it free, gives its paths four ``func`` periods (4199 ps
from the top's pin to an SE pin, 3899 ps from a lane's). The shift budget
that the integration notes promise leaves 2965 and 2665 ps.

Changes
-------

=========  ======================================================================
commit     change
=========  ======================================================================
a47ab24    the flow SDCs' comment on the ``scan_en`` multicycle gives the numbers
           above, and says that the flow does not hold ``scan_en`` to its shift
           budget
e4c6e4f    every own target script exits non-zero on a missed target that no row
           of ``signoff/pending`` names (``scripts/own_verdict.tcl`` and
           ``.py``, which the floorplan check shares); ``make signoff`` runs
           ``boundary-timing`` and a new ``scan-enable`` check
           (``scripts/scan_enable.tcl``): ``scan_en`` free in ``shift``, from
           the port to every SE pin, at the lane alone and on the flat top; the
           flat and boundary shift sessions leave it free too
e6f2fc9    a rule removes its old verdict file before its session
6d1fab2    in ``shift`` the top's SDC gives ``scan_en`` its 2000 ps against
           ``clk_reg`` as well, for chain 3 (its 86 SE pins had only the
           crossing bound for setup and no hold check)
b2bcd7a    a scripted ECO stage on the routed top, ``16_scan_en``
           (``flow/scan_enable_fix.tcl``), described below
4d3fe14    the boundary sessions leave that ``clk_reg`` delay out, since the
           lanes' budgets count against ``clk`` alone
76d2af5    the ECO's repeaters and nets take different names, and a lane's
           path ends in two more repeaters
abc9030    the pending row of the one miss left
=========  ======================================================================

A rule writes its ``.verdict`` file only when its session passes, and removes
the old one first, so a failed session runs again at the next ``make``.

Checks seen failing
-------------------

Each script ran once with a target set past the measured figure, in a scratch
copy of the tree (``sed`` on the one line) on the build below, with
``CHECKS_DIR`` in the scratch folder: the lane's two at commit 2afce03, the
top's three at commit 4d3fe14 and the last two at commit abc9030. Every one
exited 1:

=========================  ==============================  =========================================
script                     scratch change                  last line
=========================  ==============================  =========================================
``flat_timing.tcl``        setup must be at least 1000 ps  flat timing func SS: target missed with no
                                                           pending row (pme_top_flat_timing)
``boundary_timing.tcl``    each side at least 1000 ps      boundary timing func SS: target missed
                                                           with no pending row (pme_top_lane_budgets)
``clock_targets.tcl``      skew at most 10 ps              clock targets SS: target missed with no
                                                           pending row (pme_top_skew)
``scan_enable.tcl``        setup at least 5000 ps (lane)   scan enable pme_lane SS: target missed with
                                                           no pending row (pme_lane_scan_enable)
``physical_targets.tcl``   SLVT at most 1% (lane)          physical targets pme_lane: target missed
                                                           with no pending row (pme_lane_slvt_share)
``ir_sum.py``              sum at most 0.5%                ir sum: target missed with no pending row
                                                           (pme_top_ir_sum)
``idle_power.py``          idle share at most 1%           idle power: target missed with no pending
                                                           row (pme_top_idle_power)
``check_floorplan.tcl``    an empty pending list           3 floorplan checks failed
=========================  ==============================  =========================================

Through make (commit e6f2fc9), ``PENDING=`` an empty file and ``make -W
scripts/physical_targets.tcl`` on the lane failed on the utilization, with
no verdict file left, and the next ``make`` ran the session again and passed
it with the row back. The real runs below failed the same way before the
ECO.

Build of commit a47ab24
-----------------------

Both levels from synthesis, the lane at 4 threads and the top at 10, then
``signoff --record`` at both levels. The lane's stages read as on the build of
commit ac5748c, and its three Liberty views came out byte for byte the
committed ones (``cmp``); its sign-off gave the same figures (SIGNOFF OPEN,
28 passed, open on the die area). The top's stages read as on the build of
commit 31a84ec, and its sign-off rows came out the same too (SIGNOFF OPEN, 26
passed). Commits after a47ab24 change no file that a stage up to ``15_slew``
reads but the top's SDC and budgets, where the change is in a ``shift``
branch and the flow runs ``func`` only.

scan_en before the ECO
----------------------

With ``scan_en`` free in ``shift`` the new sessions found, on ``15_slew``:

==============================================  ========  ========  ========
figure, ps                                      SS        TT        FF
==============================================  ========  ========  ========
flat shift setup (``scan_en`` to ``reg_ack``)   -610.1    -257.8    -57.5
top's share of a lane's ``scan_en``             -1220.4   -830.1    -604.2
lane side of a lane's ``scan_en``               +1559.7   +1799.7   +1940.8
SE pins, top, worst setup                       +342.9    +974.4    +1340.3
SE pins, lane alone, worst setup                +1557.8   +1804.6   +1944.2
SE pins, lane alone, worst hold                 +21.7     +10.5     +7.0
==============================================  ========  ========  ========

The other two outputs behind the reset gating missed too, ``out_valid`` by
424.5 ps and ``in_ready`` by 177.8 ps at SS, and 86 SE pins of chain 3 had no
hold check. The cause is in the tree that ``repair_design`` built: the port's
169 buffers form strings, each buffer driving about 30 SE pins and the next
buffer. The SE pins are fine on them, but the few loads that are not SE pins
sit far down::

  u_lane0/scan_en   depth  2
  u_lane3/scan_en   depth  9
  _11899_/A         depth 11   (the reset gating's inverter, 50 um from the port)
  u_lane1/scan_en   depth 22
  u_lane2/scan_en   depth 23   (1520 ps from the port at SS)

The ECO
-------

``16_scan_en`` walks the port's tree, takes every load that is not an SE pin
and sits three or more buffers down off its string, and drives it through
BUFx12f repeaters placed on the straight line from the port, one every 60 um
or less, behind one repeater beside the port. A lane's path ends in two more
repeaters beside its pin: with the line's repeaters alone ``u_lane3``'s pin
read 2.0 ps early against its hold budget at SS, with 79 ps of setup to
spare. Only the new cells move in legalization, and the touched nets are
routed again incrementally.

=============================  =====  ======  =========
load                           depth  um      repeaters
=============================  =====  ======  =========
``u_lane3/scan_en``            9      101.8   4
``_11899_/A`` (reset gating)   11     58.1    1
``u_lane1/scan_en``            22     209.4   6
``u_lane2/scan_en``            23     304.7   8
=============================  =====  ======  =========

With the repeater beside the port that is 20 cells, and 25 nets were routed
again (9 minutes at 10 threads). The stage's first run gave each repeater
and its output net one name, and in sign-off the gate-level simulation's
Yosys read stopped on the netlist ("Cannot add cell ``\scan_en_path0_1``
because a signal with the same name was already created") and the
parasitics check found 14 nets without parasitics. That run had no extra
repeaters by the lanes' pins. Its flat shift session read +70.9 ps at SS and
its boundary session read ``u_lane3``'s pin 2.0 ps early against its hold
budget. The second run, with the names apart and the two extra repeaters, is
the one below.

Results
-------

=========================================  ==========================  ==========================
figure, ps (SS / TT / FF)                  before the ECO              after it
=========================================  ==========================  ==========================
flat shift setup                           -610.1 / -257.8 / -57.5     +39.9 / +221.4 / +325.3
``reg_ack`` in shift, SS                   -610.1                      +39.9
``out_valid`` in shift, SS                 -424.5                      +116.8
``in_ready`` in shift, SS                  -177.8                      +369.1
top's share of a lane's ``scan_en``        -1220.4 / -830.1 / -604.2   -35.4 / +36.8 / +78.7
top side hold, every lane pin in shift     +11.2 / +16.8 / +19.1       +11.1 / +16.6 / +19.1
top SE pins without a hold check           86 (chain 3)                0
top SE pins, worst setup                   +342.9 / +974.4 / +1340.3   +937.2 / +1448.7 / +1746.7
top SE pins, worst hold                    +92.1 / +53.9 / +35.1       +96.4 / +56.8 / +38.0
flat func setup                            +29.6 / +236.3 / +333.9     +29.6 / +237.2 / +334.1
flat hold, both modes                      +15.2 / +12.2 / +9.5        +15.2 / +12.2 / +9.5
top cells                                  17,536                      17,556
=========================================  ==========================  ==========================

The worst top share after the ECO is ``u_lane2``'s, whose 305 um path takes
283 ps at SS from the port to the lane's first cell. The lane's mean clock
comes 33 ps before the top's and the top's tree carries 19 ps of derate to it,
so the 300 ps feedthrough leaves 248 ps. It stands in ``signoff/pending``
(``pme_top_lane_budgets``). At the lane's own SE pins that path still has
1540.6 ps of setup at SS. Every other lane pin holds its share on both sides.

``signoff --record`` on the top after the ECO: SIGNOFF OPEN, 26 passed, open
on the static drop (the ``tool:`` row, 4.70% VDD and 4.71% VSS again), levels
and the die area, as before. Setup is +141.3 ps register to register and
+52.8 ps at ``out_valid`` (+55.7 ps before the ECO), hold +22.4, +16.7 and
+9.7 ps at SS, TT and FF, clock slew 49.4 ps and data slew 284.7 ps. Its first
run on the stage's first database failed on the gate-level simulation and the
parasitics, as above. The other own checks on the final database: clock
targets as before (skew 60.7 ps at SS, insertion 515.8 ps), hold buffers 7.2%
and SLVT 4.4% at the top, idle power 4.7%, IR sum 1.10% VDD and 2.06% VSS,
scan shift through every chain and the four-state run pass, and the lane's
Liberty is within its limits at every corner.

Not done
--------

Each script failed once on a scratch limit, not on every target it judges.
The lane's ``scan_en`` is a string of 14 buffers as well (1018 ps at SS), which
meets its budget with 1557.8 ps to spare and was left alone. The flow still
gives ``scan_en`` four ``func`` periods and no shift budget, so a new layout
relies on this ECO stage and on the check.
