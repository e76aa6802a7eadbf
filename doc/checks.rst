Checks beyond sign-off
======================

``signoff`` judges each level on its own. It times the top on the lane's
Liberty view, counts the top's clock tree without the lanes, and has no bar
for several of the targets in this specification. We check those targets
with our own scripts, which only read the flow's outputs and write their
figures under ``build/checks``. A missed target is reported as missed and the
script still exits 0. A missing input, a report that can't be read or a group
with no path makes the script exit non-zero.

=====================  ==============================  ====================  ==========================
target                 limit                           make target           script
=====================  ==============================  ====================  ==========================
setup and hold, flat   no negative slack, every        ``flat-timing``       ``scripts/flat_timing.tcl``
                       mode and corner
tap and lane pin       at most 15 ps                   ``clock-targets``     ``scripts/clock_targets.tcl``
spread
insertion delay        at most 595 ps                  ``clock-targets``     ``scripts/clock_targets.tcl``
skew                   at most 100 ps                  ``clock-targets``     ``scripts/clock_targets.tcl``
lane start             53% (within 2 points)           ``physical-targets``  ``scripts/physical_targets.tcl``
utilization
hold buffers           under 10% of cell area          ``physical-targets``  ``scripts/physical_targets.tcl``
SLVT share             at most 25% of cells            ``physical-targets``  ``scripts/physical_targets.tcl``
idle power             at most 15% of full load        ``idle-power``        ``scripts/idle_power.py``
                       (standard cells)
static drop            lane and top at most 2.5%       ``ir-sum``            ``scripts/ir_sum.py``
                       together
=====================  ==============================  ====================  ==========================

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

In ``shift``, ``scan_en`` holds every ICG's SE pin at 1, and OpenSTA then passes
no clock edge through the gate, which would leave nearly every register
untimed. The script sets those SE pins to 0 by case analysis. The clock path
through a gate is the same arc either way, and only the gate's enable check
differs.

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
