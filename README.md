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

**Lane signed off; top not yet.** Both levels are routed to GDS and have been
through a whole `signoff` run. The lane passes (SIGNOFF PASS). The top's run
ends SIGNOFF OPEN: 28 checks pass, among them slack, DRC, LVS, crossings and
equivalence, and two stay open in [signoff/pending](signoff/pending): the
clock slew at TT on 18 of 3,829 register clock pins, and the static IR drop
(4.69% against 2.0%, at the lanes' centres). The lane's 53% starting
utilization and the clock tap spread and skew targets, which our own scripts
measure, are missed.

## Targets and results

Lane figures come from the lane build of commit af1852b (its flow is unchanged
since) and its full `signoff run` at commit 139a2a6 (`make signoff-lane`,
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
| lane start utilization | 53% | 31.2% (open; about 45% is the most the specified macro block allows) | scan stage, lane floorplan trial |
| lane outline | 1.4:1, about 95 x 133 um | 101.3 x 156.3 um, 1.54:1 | signoff, lane |
| die | about 205 x 370 um | 209.1 x 416.9 um | signoff, top |
| tap spread | at most 15 ps | 34.7 ps SS, 29.8 TT, 26.4 FF (open) | `make clock-targets` |
| insertion delay | at most 595 ps | 583.3 ps SS, 456.0 TT, 382.7 FF | `make clock-targets` |
| clock skew, flops and SRAMs | at most 100 ps | 162.4 ps SS, 138.8 TT, 124.9 FF (open) | `make clock-targets` |
| clock slew at register pins | at most 60 ps at TT | 18 of 3,829 top pins over, worst 150.1 ps (open); lane met | signoff clocks |
| hold buffers | under 10% of cell area | lane 3.9%, top 9.3% | `make physical-targets` |
| SLVT share | at most 25% of cells | lane 8.7%, top 3.9% | `make physical-targets` |
| idle standard-cell power | at most 15% of full load | 3.8% (0.983 of 25.743 mW at TT) | `make idle-power` |
| static IR drop | 0.5% lane, 2.0% top, 2.5% together | lane 0.29%; top 4.69% VDD, 4.70% VSS (open), 0.58% away from the lanes' centres | signoff ir, `make ir-sum` |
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

- The top's clock slew at TT: 18 register clock pins over 60 ps, on two nets.
  One is a 101 um leaf net that the tree builder made below an always-on tap,
  the other a gated net of 16 registers over 40 um that the clock stage left to
  its gate because it had few registers. Both need splitting at the clock
  stage; the ECO's sizing step could not reach them.
- The top's static IR drop, 4.69% on VDD and 4.70% on VSS, each at a lane's
  centre, where the analysis takes the lane's whole 45.8 mW at one node. Away
  from those four nodes the top's worst drop is 0.58%. The top's grid was
  rebuilt in this state (dense M8, three M9 straps under each bump), which
  took it from 8.52% and 10.84%.
- The clock targets of our own script, flat across both levels after
  extraction: tap spread 34.7 ps and skew 162.4 ps at SS against 15 and 100.
  At the clock stage, with estimated parasitics, they read 17.1 ps and 99.2 ps;
  the difference comes with the routed wires of the H-tree and the taps' trees.
- The lane starts at 31.2% utilization, not 53%. A trial of the tightest
  arrangement of the specified macro block showed that this lane's cells cannot
  reach 53%: about 45% at the smallest core, which does not route, and 29.6%
  with the band that makes it route
  ([runs/lane_floorplan_trial.rst](runs/lane_floorplan_trial.rst)). So the R11
  route at 53% does not exist.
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
