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

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the
constraints in [doc/constraints.rst](doc/constraints.rst), the integration
notes in [doc/integration.rst](doc/integration.rst), our own checks in
[doc/checks.rst](doc/checks.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

**Not signed off.** Both levels have been taken to a routed GDS and through a
whole `signoff` run. TOP_VERDICT_LINE

## Targets and results

Layout figures come from the build recorded at commit FIGURE_COMMIT: the lane
run described in [runs/lane_first_route.rst](runs/lane_first_route.rst) and
the top run in [runs/top_first_route.rst](runs/top_first_route.rst), with
`signoff run` in full at both levels (`make signoff-lane`, `make signoff-top`,
lane first). Slack is signoff's, after extraction, at every mode and corner.

| target | specification | measured | from |
|---|---|---|---|
| core clock, lane | 1176 ps, every mode and corner | worst setup +LANE_SETUP ps (func SS), worst hold +LANE_HOLD ps (FF) | signoff, lane |
| core clock, top | 1176 ps, every mode and corner | TOP_TIMING | signoff, top |
| flat timing across both levels | no violation | FLAT_TIMING | `make flat-timing` |
| steady throughput | at least 485.5 Mpixel/s | 486.04 Mpixel/s | bench run `workload` |
| whole-pass throughput | at least 484.0 Mpixel/s | 484.75 Mpixel/s | bench run `workload` |
| lane cells | about 21,000 (ceiling 42,000) | 15,324 synthesized, 17,392 routed (`PATCH_W` 8) | signoff, lane |
| top cells | about 13,500 (ceiling 27,000) | TOP_CELLS | signoff, top |
| lane start utilization | 53% | 31.2% (open) | scan stage |
| lane outline | 1.4:1, about 95 x 133 um | 101.3 x 156.3 um, 1.54:1 | signoff, lane |
| die | about 205 x 370 um | TOP_DIE | signoff, top |
| tap spread | at most 15 ps | TAP_SPREAD | top clock stage |
| insertion delay | at most 595 ps | INSERTION | top clock stage |
| clock skew, flops and SRAMs | at most 100 ps | SKEW | top clock stage |
| hold buffers | under 10% of cell area | HOLD_BUFFERS | `make physical-targets` |
| SLVT share | at most 25% of cells | SLVT | `make physical-targets` |
| idle standard-cell power | at most 15% of full load | IDLE_POWER | `make idle-power` |
| static IR drop | 0.5% lane, 2.0% top, 2.5% together | IR_DROP | signoff, `make ir-sum` |
| coverage | 90% of lines and branches | lane 100% / 100%, top COVERAGE_TOP | signoff coverage |
| mutants | 26 of 30, 14 of 20 control | lane 29/30 and 18/20, top MUTANTS_TOP | signoff mutants |

## What is closed and what is open

CLOSED_OPEN

## RTL freeze

The RTL is frozen at commit FREEZE_COMMIT. A later RTL change needs a reason
from a report, a review finding or a failing test.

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
`idle-power`, `ir-sum`). It takes about two hours on this machine, most of it
in detailed routing and the top's hold repair.

Other targets: `make lane` and `make top` (through detailed placement),
`make route-trial`, `make check`, `make images`, `make coverage`.
`python3 model/gen_cases.py` rewrites the cases in `tests/cases/`, and
`python3 tb/make_cases.py` the limits case in `tb/cases/`.
