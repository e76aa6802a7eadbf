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

![Placed top level](doc/images/pme_top_placed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the
constraints in [doc/constraints.rst](doc/constraints.rst), the integration
notes in [doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

**Not signed off.** The design has been taken through placement at both
levels and a trial global route of the lane. No level has been routed, so no
whole sign-off run exists yet.

## Targets and results

All figures are from commit 058e595. Slack is at SS (0.63 V, 100 C) with 5%
OCV, 35 ps setup uncertainty, ideal clocks and estimated parasitics, from our
own flow (`make lane`, `make top`, recorded in [runs/](runs/README.rst)).
Bench figures are from `signoff run --only lock,design,bench` on the RTL.

| target | specification | measured | from |
|---|---|---|---|
| core clock | 1176 ps | placed WNS lane +78.3 ps, top +100.5 ps, TNS 0 | `make lane`, `make top` |
| steady throughput | at least 485.5 Mpixel/s | 486.04 Mpixel/s | bench run `workload` |
| whole-pass throughput | at least 484.0 Mpixel/s | 484.75 Mpixel/s | bench run `workload` |
| decision to next along-row decision | at most 7 cycles | 7 | lane schedule and assertion |
| winner to next lane | at most 3 cycles | 3 | lane and top registers |
| lane cells | about 21,000 (ceiling 42,000) | 15,259 synthesized, 15,554 placed (`PATCH_W` 8) | `make lane` |
| top cells | about 13,500 (ceiling 27,000) | 13,593 synthesized, 13,842 placed | `make top` |
| lane start utilization | 53% | 31.3% (open) | `make lane` |
| lane outline | 1.4:1, about 95 x 133 um | 101.3 x 154.2 um, 1.52:1 | `make lane` |
| die | about 205 x 370 um | 209.1 x 412.6 um | `make top` |
| plain channels | at most 12 um | 4.3 um between lanes | `make top` |
| lane trial global route | no overflow at 53% | no overflow at 31.3% | `make route-trial` |
| SLVT share | at most 25% of cells | lane 12.0%, top 6.3% (synthesis) | `make lane`, `make top` |
| setup and hold, every mode and corner | no violation after extraction | not routed yet | open |
| tap spread, insertion, skew | 15 ps, 595 ps, 100 ps | no clock tree yet | open |
| hold buffers | under 10% of cell area | no clock tree yet | open |
| idle standard-cell power | at most 15% of full load | not measured yet | open |
| static IR drop | 0.5% lane, 2.0% top | not measured yet | open |
| mutants | 26 of 30, 14 of 20 control | passed at both levels | `signoff --only mutants` |

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
(findings R1 to R17); the bit-exact reference model and its cases; the whole
RTL at full size (four lanes with eight 256x64 and one 64x256 SRAM each, four
256x256 field SRAMs at the top); the top-level testbench with eleven runs,
which pass at both levels with the throughput figures above; mutants at both
levels; constraints for `func` and `shift` at both levels with the lane's port
budgets; our own flow through detailed placement at both levels, with scan
flops swapped in, the power grids and bumps, and placed timing met; the
lane's trial global route; `signoff run --early` at both levels.

Open, and listed in [signoff/pending](signoff/pending) where a check fails:

- The lane starts at 31.3% utilization, not 53%. Its core is set by the window
  block, the east pin channel's mouth and the reference SRAM (152 um of
  height against 124.5 um from the utilization), so the trial route at 53%
  has not been run.
- Scan chains are not stitched yet, and the scan shift simulation, the Icarus
  four-state run and the flat timing script are not written.
- No clock tree, routing, GDS, hand-off views or whole sign-off run exists
  at either level, so tap spread, insertion delay, skew, hold buffers, power
  and IR drop are not measured.
- Coverage has not been run through `signoff`. Mutant survivors are listed in
  the mutants report of each level (five in the lane and three at the top in
  the last run) and need better tests.
- The lane's slack after its trial global route is -96.1 ps, on the align
  stage's fan-out across both pin channels; the flow does not repair timing
  after global route yet.
- Assertions in the lane sequencer and window units fire from a random start
  before reset in RTL simulation.

The RTL is not frozen.

## Tools

The project needs the tools on this machine's PATH: `signoff` (the project's
sign-off command; only its `SIGNOFF PASS` counts as signed off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Python 3 with NumPy, GNU make,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Running

The test command is `make ci` (what `.ci/run` calls). It runs the model's
self-test, `signoff run --only lock,design,bench,mutants` at both levels, the
lane flow through detailed placement (each stage stops on an unmatched
constraint, an unconstrained endpoint, an illegal macro or an open supply), the
floorplan and scan check on the placed lane, and `signoff run --early` on the
placed lane and the synthesized top. It takes about 11 minutes on this
machine.

Other targets: `make lane` and `make top` (through detailed placement),
`make route-trial`, `make abstract`, `make check`, `make images`.
`python3 model/gen_cases.py` rewrites the cases in `tests/cases/`.
