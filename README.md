# Penrith PME

PME is a PatchMatch engine for dense correspondence (optical flow and stereo
disparity) in ASAP7 at 850 MHz. For each pixel of a 192 x 64 reference tile it
refines a 16-bit offset into a 64 x 256 target window over alternating forward
and reverse scanline passes, scoring seven candidates per pixel by a 4-row SAD.
Four identical lanes (`pme_lane`, eight 256x64 window SRAMs and one 64x256
reference SRAM each) do the pixel work and are hardened once; the top
(`pme_top`) holds the offset field in four 256x256 SRAMs, the 128-bit input
and 64-bit output streams, the register port on its own 200 MHz clock, the
sequencer and the clock tree root.

![Routed lane](doc/images/pme_lane_routed.png)

![Routed top: four lanes around the strip of field SRAMs](doc/images/pme_top_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the
constraints in [doc/constraints.rst](doc/constraints.rst), the integration
notes in [doc/integration.rst](doc/integration.rst), our own checks in
[doc/checks.rst](doc/checks.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

**Neither level is signed off.** Both levels are routed to GDS and have been
through a whole `signoff` run. The lane's run ends SIGNOFF OPEN with 28 checks
passed and one open, the die-area goal (15,837 um2 against 13,000), since the
lane still stands at 31.2% utilization: three floorplans toward the
specification's 53% were tried, the tightest standing block and two lying
lanes, and none routes ([runs/lane_lying_trial.rst](runs/lane_lying_trial.rst)).
The top's run ends SIGNOFF OPEN with 28 checks passed; open are the clock slew
at TT on 18 of 3,829 register clock pins, the static IR drop (a `tool:` row:
the check takes each lane's current at one node; our own check with the
current along the lane's straps reads 1.71% against 2.0%) and the die-area
goal (87,165 um2 against 82,100). Every open item is in
[signoff/pending](signoff/pending) with its figure.

## Targets and results

Lane figures come from the lane build of commit af1852b (its flow is unchanged
since) and its full `signoff run` at commit 1080e8b (with the die-area goal) (`make signoff-lane`,
recorded in `runs/signoff.csv`), described in
[runs/lane_first_route.rst](runs/lane_first_route.rst). Top figures come from
the top build and full `signoff run` of commit 139a2a6, described in
[runs/top_second_route.rst](runs/top_second_route.rst); flat timing and the
clock targets are our own scripts on the same build (`make flat-timing`,
`make clock-targets`). Slack is signoff's, after extraction, at every mode and
corner.

| target | specification | measured | from |
|---|---|---|---|
| core clock, lane | 1176 ps, every mode and corner | setup +69.3 ps (func SS), hold +2.2 ps (FF), shift +2188 / +2.2 ps | signoff, lane |
| core clock, top | 1176 ps, every mode and corner | setup +116.2 ps, hold +1.9 ps, all 42 slack items met | signoff, top |
| flat timing across both levels | no violation | func: setup +69.3 ps (SS), hold +1.9 ps (FF); shift: hold +1.9 ps (FF); at the lane edges hold is at least +30.4 ps into the lanes and +33.2 ps out of them (FF), handoff +39.2 ps | `make flat-timing` |
| steady throughput | at least 485.5 Mpixel/s | 486.04 Mpixel/s | bench run `workload` |
| whole-pass throughput | at least 484.0 Mpixel/s | 484.75 Mpixel/s | bench run `workload` |
| lane cells | about 21,000 (ceiling 42,000) | 15,324 synthesized, 17,392 routed (`PATCH_W` 8) | signoff, lane |
| top cells | about 13,500 (ceiling 27,000) | 13,561 synthesized, 19,158 routed | signoff, top |
| lane start utilization | 53% | 31.2% (open; the standing block reaches about 45% and does not route, the two lying lanes at 52.7% overflow by 15,379 and 18,743) | scan stage, lane floorplan trials |
| die area | lane at most 13,000 um2, top at most 82,100 um2 | lane 15,837, top 87,165 (open) | signoff goals |
| lane outline | 1.4:1, about 95 x 133 um | 101.3 x 156.3 um, 1.54:1 | signoff, lane |
| die | about 205 x 370 um | 209.1 x 416.9 um | signoff, top |
| tap spread | at most 15 ps | 34.7 ps SS, 29.8 TT, 26.4 FF (open) | `make clock-targets` |
| insertion delay | at most 595 ps | 583.3 ps SS, 456.0 TT, 382.7 FF | `make clock-targets` |
| clock skew, flops and SRAMs | at most 100 ps | 162.4 ps SS, 138.8 TT, 124.9 FF (open) | `make clock-targets` |
| clock slew at register pins | at most 60 ps at TT | 18 of 3,829 top pins over, worst 150.1 ps (open); lane met | signoff clocks |
| hold buffers | under 10% of cell area | lane 3.9%, top 9.3% | `make physical-targets` |
| SLVT share | at most 25% of cells | lane 8.7%, top 3.9% | `make physical-targets` |
| idle standard-cell power | at most 15% of full load | 3.8% (0.983 of 25.743 mW at TT) | `make idle-power` |
| static IR drop | 0.5% lane, 2.0% top, 2.5% together | lane 0.29%; top 4.69% VDD, 4.70% VSS by signoff (open, `tool:`: each lane at one node); top 0.75% VDD, 1.71% VSS with the lanes' current along their straps, 1.05% and 2.00% with the lane | signoff ir, `make ir-spread`, `make ir-sum` ([record](runs/top_ir_spread.rst)) |
| coverage | 90% of lines and branches | lane 100% / 100%, top 100% / 99.6% | signoff coverage |
| mutants | 26 of 30, 14 of 20 control | lane 29/30 and 18/20, top 28/30 and 19/20 | signoff mutants |

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
(findings R1 to R17); the bit-exact reference model and its cases; the whole
RTL at full size; the top-level testbench with eleven runs and the limits case
that catches two former mutant survivors; coverage at both levels, in CI;
constraints for `func` and `shift` at both levels, with views variants; scan
chains stitched by placement (three of 632 flops in each lane, three of about
1,247 and one of 84 on `clk_reg` at the top) and shifted through in our own
simulation; the lane's clock tree with its SRAM clocks about 70 ps ahead of the
registers; the lane routed with no violations, its GDS, LEF, Liberty at SS, TT
and FF, netlist and SPEF; the lane's whole `signoff` run, SIGNOFF PASS; the
top's scripted H-tree with its gated trees, routed with no violations after a
scripted ECO, its GDS and views; the register port's crossings; the Icarus
four-state run; `make signoff`.

Open, each with its figure in [signoff/pending](signoff/pending):

- The top's clock slew at TT: 18 register clock pins over 60 ps, on two nets
  (a 101 um tree-builder net and a gated net of 16 registers over 40 um). A
  clock stage that splits both by span was built, but with a wide-wire rule on
  the H-tree its detailed route took 3 hours and left 45 violations, so it was
  not taken ([runs/top_clock_rebuild.rst](runs/top_clock_rebuild.rst)).
- The top's static IR drop by `signoff`, 4.69% and 4.70%, at the lanes'
  centres, where the check takes each lane's 45.8 mW at one node although the
  lane's abstract shows all its straps; a `tool:` row. Our own check spreads
  the current along the straps: 0.75% VDD and 1.71% VSS at the top, 2.00%
  with the lane against 2.5% ([runs/top_ir_spread.rst](runs/top_ir_spread.rst)).
- The clock targets of our own script, flat across both levels after
  extraction: tap spread 34.7 ps and skew 162.4 ps at SS against 15 and 100.
  The trim stage (`flow/clock_trim.tcl`), run twice by hand on a copy of the
  routed top, took the tap spread to 10.0, 6.5 and 4.3 ps at SS, TT and FF after
  extraction, but skew only to 154.1 ps, since the lane's and the strip's own
  trees spread by 80 to 94 ps; it is not yet in the flow
  ([runs/top_clock_trim.rst](runs/top_clock_trim.rst)).
- The lane's 53% start, its 1.4:1 lying outline and both die-area goals. The
  standing block reaches about 45% and does not route
  ([runs/lane_floorplan_trial.rst](runs/lane_floorplan_trial.rst)), and two
  lying lanes at 52.7% overflow in global route by 18,743 and 15,379, since
  459 to 827 nets cross between each window channel and the rest under a
  macro row that blocks both horizontal layers
  ([runs/lane_lying_trial.rst](runs/lane_lying_trial.rst)).
- The lane's Liberty carries no wire parasitics (`flow/views.tcl` writes the
  SPEF but does not read it back), so its arcs are up to 132 ps optimistic at
  SS against the lane's own timing (`make liberty-check`). The top's sign-off
  reads these views; our flat timing with the lane's netlist and SPEF meets.
- The lane budgets in the four placements (`make boundary-timing`): every
  crossing path meets flat, but the top's share misses by up to 347 ps at SS on
  the east lanes' broadcast inputs
  ([runs/lane_boundary_timing.rst](runs/lane_boundary_timing.rst)).
- Mutant survivors that no pin shows: three in the lane and three at the top,
  each with its reason in [tb/README.rst](tb/README.rst).

## RTL freeze

The RTL was frozen at commit af1852b. A later RTL change needs a reason from a
report, a review finding or a failing test. One change since, in commit
2b229b3: the top's crossing check showed the core reset synchronizer's first
stage also feeding the always-on clock gate's enable, so the enable now comes
from the second stage and a flop that loads a constant on the first edge
(`rtl/pme_reset_sync.sv`). The lane's netlist is unchanged by it; the lane's
whole `signoff` run was repeated on the new RTL and passed.

## Tools

The project needs the tools on this machine's PATH: `signoff` (the project's
sign-off command; only its `SIGNOFF PASS` counts as signed off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`.

## Running

The test command is `make ci` (what `.ci/run` calls). It runs the model's
self-test, `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the lane flow through scan stitching and detailed placement (each
stage stops on an unmatched constraint, an unconstrained endpoint, an illegal
macro or an open supply), the floorplan and scan check on the placed lane,
`signoff run --early` on the placed lane and the synthesized top, the Icarus
four-state run and the lane's scan shift simulation.

`make signoff` rebuilds both levels to GDS, lane first, writes the hand-off
views (`make lane-views`, `make top-views`: LEF, Liberty for each corner in a
session of its own, netlist and SPEF; the SDC is `constraints/`), runs
`signoff` in full at both levels and then our own checks (`scan-sim`,
`four-state`, `flat-timing`, `clock-targets`, `physical-targets`,
`idle-power`, `ir-sum`). The top's flow ends in a scripted ECO on the routed
database (`flow/extract.tcl`, then `flow/eco.tcl`). On this machine at 10 to 12
threads the top took about 11 minutes of global route, 17 of detailed route and
19 of ECO, and its `signoff` run 17 minutes, most of it DRC.

Other targets: `make lane` and `make top` (through detailed placement),
`make route-trial`, `make check`, `make images`, `make coverage`.
`python3 model/gen_cases.py` rewrites the model's cases in `tests/cases/`, and
`python3 tb/make_cases.py` the bench's limits case beside them.
