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
whole `signoff` run. The lane has been routed to GDS and passes a whole `signoff` run (SIGNOFF PASS), so the partition is signed off by the command; its 53% starting utilization, a target of our own check, is missed. The top has its clock tree and global route, and its detailed route ended with no violations just before the stop; it has no GDS and no `signoff` run yet.

## Targets and results

Lane figures come from the lane build of commit af1852b and its full
`signoff run` (`make signoff-lane`, recorded in `runs/signoff.csv`), described
in [runs/lane_first_route.rst](runs/lane_first_route.rst). Top figures come
from the same commit's top build through global route, with estimated
parasitics ([runs/top_first_route.rst](runs/top_first_route.rst)). Lane slack
is signoff's, after extraction, at every mode and corner.

| target | specification | measured | from |
|---|---|---|---|
| core clock, lane | 1176 ps, every mode and corner | setup +69.3 ps (func SS), hold +2.2 ps (FF), shift +2188 / +2.2 ps | signoff, lane |
| core clock, top | 1176 ps, every mode and corner | global route: setup +13.4 ps at SS, hold -44.8 ps at FF (estimated; open) | signoff, top |
| flat timing across both levels | no violation | not run on the routed top (open); a trial on the top after its clock stage gave func setup -5.5 ps at SS and hold -12.7 ps at FF | `make flat-timing` |
| steady throughput | at least 485.5 Mpixel/s | 486.04 Mpixel/s | bench run `workload` |
| whole-pass throughput | at least 484.0 Mpixel/s | 484.75 Mpixel/s | bench run `workload` |
| lane cells | about 21,000 (ceiling 42,000) | 15,324 synthesized, 17,392 routed (`PATCH_W` 8) | signoff, lane |
| top cells | about 13,500 (ceiling 27,000) | 18,804 after global route | signoff, top |
| lane start utilization | 53% | 31.2% (open) | scan stage |
| lane outline | 1.4:1, about 95 x 133 um | 101.3 x 156.3 um, 1.54:1 | signoff, lane |
| die | about 205 x 370 um | 209.1 x 416.9 um (top floorplan) | signoff, top |
| tap spread | at most 15 ps | 18.0 ps at SS (open) | top clock stage |
| insertion delay | at most 595 ps | 556.1 ps at SS, lane registers 461 ps | top clock stage |
| clock skew, flops and SRAMs | at most 100 ps | 141.3 ps at SS (open); lane alone 98 ps | top clock stage |
| hold buffers | under 10% of cell area | lane 3.9% of cell area | `make physical-targets` |
| lane 8.7% of cells share | at most 25% of cells | lane 8.7% of cells | `make physical-targets` |
| idle standard-cell power | at most 15% of full load | 4.0% (1.04 of 25.7 mW) on the netlists after the top's clock stage; not repeated on the routed top | `make idle-power` |
| static IR drop | 0.5% lane, 2.0% top, 2.5% together | lane 0.29%; top not run | signoff, `make ir-sum` |
| coverage | 90% of lines and branches | lane 100% / 100%, top 100% / 99.6% (`signoff --only coverage`) | signoff coverage |
| mutants | 26 of 30, 14 of 20 control | lane 29/30 and 18/20, top 28/30 and 19/20 (`signoff --only mutants`) | signoff mutants |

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
top's scripted H-tree and its global route without overflow; the Icarus
four-state run; `make signoff`.

Open, each with its figure in [signoff/pending](signoff/pending):

- The lane starts at 31.2% utilization, not 53%. Its core is set by the window
  block, the east pin channel's mouth and the reference SRAM (154 um of
  height against 125 um from the utilization), so no route at 53% exists.
- The top's detailed route, GDS, views and `signoff` run. The top's hold
  after global route is -44.8 ps at FF on the field channel's word registers,
  behind field SRAMs clocked 86 ps ahead of them.
- The top clock tree misses the 15 ps tap spread (18.0 ps) and the 100 ps skew
  over flops and SRAMs (141.3 ps) at SS, before extraction.
- Flat timing, the clock targets, the top's physical targets, idle power and
  the IR sum have not run on a routed top. The scripts exist and were seen to
  fail on bad inputs; the idle power figure above is from the netlists after
  the top's clock stage.
- Mutant survivors that no pin shows: three in the lane and three at the top,
  each with its reason in [tb/README.rst](tb/README.rst).

## RTL freeze

The RTL is frozen at commit af1852b, the RTL of the signed-off lane. A later
RTL change needs a reason from a report, a review finding or a failing test.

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
