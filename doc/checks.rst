Checks beyond sign-off
======================

``signoff`` judges each level on its own. It times the top on the lane's
Liberty view, counts the top's clock tree without the lanes, holds ``scan_en``
constant in both modes, and has no bar for several of the targets in this
specification. We check those targets with our own scripts, which only read
the flow's outputs and write their figures under ``build/checks``.

Each script prints every figure with ``met`` or ``missed`` and exits non-zero
when a target is missed, unless ``signoff/pending`` has a row for that miss.
Such a row starts with the key in the table below, and the miss is then
printed as ``missed, pending KEY``. A missing input, a report that can't be
read or a group with no path also makes the script exit non-zero. Every
target rule of the Makefile writes a ``.verdict`` file only when its session
passes, so a failed session runs again at the next ``make``. ``make signoff``
runs every check with ``make -k``, so one failure does not hide another.

=====================  ==============================  ====================  ===========================
target                 limit                           make target           pending key
=====================  ==============================  ====================  ===========================
setup and hold, flat   no negative slack, every        ``flat-timing``,      ``pme_top_flat_timing``
                       mode and corner                 ``boundary-timing``
lane budgets           each side within its budget,    ``boundary-timing``   ``pme_top_lane_budgets``
                       four placements
``scan_en`` in shift   every SE pin timed, no          ``scan-enable``       ``pme_lane_scan_enable``,
                       negative slack                                        ``pme_top_scan_enable``
tap and lane pin       at most 15 ps                   ``clock-targets``     ``pme_top_tap_spread``
spread
insertion delay        at most 595 ps                  ``clock-targets``     ``pme_top_insertion_delay``
skew                   at most 100 ps                  ``clock-targets``     ``pme_top_skew``
SRAM lead              at most 50 ps                   ``clock-targets``     ``pme_top_sram_lead``,
                                                                             ``pme_lane_sram_lead``
register spread        at most 30 ps in a lane and     ``clock-targets``     ``pme_lane_register_spread``,
                       in the strip                                          ``pme_top_strip_spread``
lane start             53% (within 2 points)           ``physical-targets``  ``pme_lane_utilization``
utilization
hold buffers           under 10% of cell area          ``physical-targets``  ``LEVEL_hold_buffers``
SLVT share             at most 25% of cells            ``physical-targets``  ``LEVEL_slvt_share``
idle power             at most 15% of full load        ``idle-power``        ``pme_top_idle_power``
                       (standard cells)
static drop            lane 0.5%, top 2.0%, together   ``ir-sum``            ``pme_lane_ir_drop``,
                       2.5%                                                  ``pme_top_ir_drop``,
                                                                             ``pme_top_ir_sum``
=====================  ==============================  ====================  ===========================

The scripts are ``scripts/flat_timing.tcl``, ``scripts/boundary_timing.tcl``,
``scripts/scan_enable.tcl``, ``scripts/clock_targets.tcl``,
``scripts/physical_targets.tcl``, ``scripts/idle_power.py`` and
``scripts/ir_sum.py``. They share the verdict in ``scripts/own_verdict.tcl``
and ``scripts/own_verdict.py``, which ``scripts/check_floorplan.tcl`` uses for
its own pending rows too. The SRAM lead and the register spreads are the parts
of the skew budget in the clock tree document.

Flat timing
-----------

The top's routed netlist is linked in OpenSTA with the lane's hand-off
netlist under all four lanes, so every path between a strip register and a
lane register is timed through real cells and wires on both sides. The lane's
SPEF is read under each lane (``read_spef -path u_laneN``) and the top's own
``final.spef`` over the whole block. The constraints are
``constraints/pme_top.sdc`` for the mode, read with the clock tree built, and
there is one session for each mode and corner.

OpenSTA looks up the parasitics of every driver on the top's net, even for a
driver inside a lane, so a net that crosses a lane pin would be timed on the
top's part of its wire alone, and the lane's part would be left out. The
script therefore writes one more SPEF in which each such net is a single
network, the top's part and the lane's part joined at the pin, and reads it
last. The report gives how many nets were joined and how many drivers are
still unannotated or partially annotated. Where the flow has written no SPEF
for the top, an ``openroad`` session with ``EXTRACT=1`` extracts one from
``final.odb`` with the platform's rules, which serve every corner.

Each run reports setup and hold WNS and TNS for the whole block, the worst
setup and hold slack through each lane's inputs and outputs, and the two
handoff groups (a lane's winner into the handoff registers, and those registers
into the next lane). The worst paths of each group are written to
``build/checks/flat_timing/flat_MODE_CORNER.rpt``.

In ``shift``, ``scan_en`` is left free from its port, where sign-off holds it
at 1. Its paths to the SE pins are then timed against the shift budget, and
the gated clocks pass the ICGs, which a constant 1 on SE would stop in
OpenSTA. The functional paths are timed at the shift period as well.

Scan enable
-----------

``scripts/scan_enable.tcl`` times ``scan_en`` in ``shift`` at one corner, with
the port left free. The lane is read alone, from its hand-off netlist and
SPEF with ``constraints/pme_lane.sdc``, so its input budget is 2300 ps. The
top is read flat as above, with an input budget of 2000 ps at its own pin,
against ``clk`` and against ``clk_reg`` (chain 3 is on ``clk_reg``). The
boundary sessions leave the ``clk_reg`` delay out, since the lanes' budgets
count against ``clk`` alone. The script finds the SE pin of every scan flop and ICG, and each must be in the
fan-out of the port and have a setup and a hold slack. It reports the count of
each kind, the worst setup and hold slack over the SE pins and the worst paths.

Clock tree
----------

The clock targets are measured on the same flat session in ``func``, at every
corner. An arrival is the rising edge midway between the early and late
arrival, as in the top's own clock report. The taps are the drivers of the
top's tap nets (``clock_tap_BRANCH_QUADRANT``). A lane's clock pin has no timing
node of its own in a flat netlist, so its arrival is taken at the lane's first
load on that net, the buffer beside the pin. Insertion delay and skew are
taken over every flop and SRAM clock pin on ``clk``, lanes included, with the
clock gates left out. The register front end on ``clk_reg`` has its own tree and
is not counted. Skew over the flops alone is given as well, because the SRAMs
are clocked about 50 ps early on purpose.

Utilization, hold buffers and SLVT cells
----------------------------------------

``scripts/physical_targets.tcl`` reads one level's ``final.odb`` (``DESIGN`` names
the level). Utilization is standard-cell area with taps over the core area
outside macros and their halos. The start figure is the ``start_utilization``
property that the scan stage records, and the final figure leaves out fill
and decap cells. Hold buffers are the instances that ``repair_timing`` names
``hold1``, ``hold2`` and so on, and their area is compared with the standard-cell
area less fill, decap and tap cells. The SLVT share is the number of cells
whose master ends in ``_SL`` over the same set of cells.

Idle power
----------

``scripts/idle_power.py`` simulates the final gate netlists of both levels
under the unchanged testbench in Verilator, with zero-delay cell models made
from the kit's Liberty by Yosys. Three kinds of cell are modelled by the
script itself: the ICGs, which Yosys leaves out; the reset synchronizer's
DFFASRHQNx1, because a set or reset pin held low from time 0 gives Verilator no
edge; and the fakeram macros, because the kit's models OR a write into the
old word. The flow names a few clock buffers and their nets alike, so the
simulation's copy of a netlist gives those nets a suffix.

Each run is simulated once whole, and must end in ``BENCH PASS``. Its window is
then simulated again with every cell pin traced into a SAIF file. The idle
window is ``idle_start_ns`` to ``idle_end_ns`` of the ``idle`` run, and full load is
``tile_start_ns`` to ``tile_end_ns`` of the ``workload`` run, traced in three pieces
side by side and added up. OpenSTA reads the SAIF onto the flat block at TT
with the top's and the lane's SPEF, and the standard-cell power is the total
less the 40 SRAM instances. The lane side of a net that crosses a lane pin is
not joined here, which leaves out a few hundred short wires in about 100,000
nets. Every cell pin is annotated from the
simulation, so no activity is propagated, but glitches are not counted
because the cells have no delay. The run takes about seven minutes on four
threads.

Static drop
-----------

``scripts/ir_sum.py`` adds the ``ir_drop_pct`` figures of the lane's and the top's
sign-off reports (``build/signoff/pme_lane/report.json`` and
``build/signoff/pme_top/report.json``) and compares the sum with 2.5%.
