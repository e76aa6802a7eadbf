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

![Routed top: four lanes around the strip of field SRAMs, with the H-tree](doc/images/pme_top_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the
constraints in [doc/constraints.rst](doc/constraints.rst), the clock tree in
[doc/clock_tree.rst](doc/clock_tree.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), our own checks in
[doc/checks.rst](doc/checks.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Release 1.0

Release 1.0 is commit 4b5f4be. **The design is not signed off at either level.**
Both levels are routed to GDS with no DRC or LVS violation and have been
through a whole `signoff` run. The figures below come from one `make signoff`
on a clean checkout of commit face81b, whose flow, constraints and RTL the
release keeps (since then only documents, `signoff/pending`, `runs/` and the
Liberty check `scripts/check_liberty.tcl` changed),
and from a `signoff run --record` and then a `signoff run --release` at both
levels on that build, in a checkout of commit 4b5f4be.

In the clean checkout's `make signoff`:

- The lane ends SIGNOFF OPEN with 28 checks passed (the lock check has no
  lock beside a fresh clone and is not applicable there). Its only open item
  is the die-area goal (15,837 um2 against 13,000), since the lane stands at
  31.2% start utilization: three floorplans toward the specification's 53%
  were tried and none routes ([runs/lane_lying_trial.rst](runs/lane_lying_trial.rst)).
- The top ends SIGNOFF FAIL with 22 checks passed. It misses hold by 12.8 to
  13.7 ps on 46 to 53 endpoints at every corner, and one data pin is over the
  slew limit at SS (370.1 ps against 320). Open and listed are the clock slew
  at TT (15 of 3,829 register clock pins, worst 112.4 ps), the static IR drop
  (a `tool:` row), the die-area goal (87,165 um2 against 82,100) and the lane's
  open verdict. The `record` check failed because the figures moved from the
  previous build.

After a `signoff run --record` at each level, which renewed
[runs/signoff.csv](runs/signoff.csv) with these figures, the release runs
`signoff run --release` in a checkout of commit 4b5f4be (with the lock beside it)
end as follows, since the release bars fail every open item:

- `pme_lane`: SIGNOFF FAIL, 29 checks passed, failed only `goals` (the die
  area).
- `pme_top`: SIGNOFF FAIL, 24 checks passed, failed `slack` (hold),
  `electrical` (one data pin's slew), `clocks` (clock slew at TT), `ir` (the
  `tool:` row), `levels` (the lane's open verdict) and `goals` (the die area).

Every figure in the table below was compared with these runs and with our own
checks in the clean checkout's `make signoff`, and they agree. `make handoff`
on the same build collected 67 files with their manifest.

Every miss is in [signoff/pending](signoff/pending) with its figure and cause.

## Targets and results

Unless a row says otherwise, each figure is from the clean `make signoff` of
commit face81b: `signoff` at each level, or the named make target of our own
checks on the same build. Slack is signoff's, after extraction, at every mode
and corner.

| target | specification | measured | from |
|---|---|---|---|
| core clock, lane | 1176 ps, every mode and corner | setup +69.3 ps (func SS), hold +2.2 ps (FF); shift +2188.6 / +2.2 ps | signoff, lane |
| core clock, top | 1176 ps, every mode and corner | setup +84.1 ps (func SS); hold -12.8 ps SS, -12.9 TT, -13.7 FF in both modes (missed) | signoff, top |
| flat timing across both levels | no violation | setup +69.3 ps (func SS); hold -12.8 ps SS, -13.7 ps FF (missed); across the lane edges hold is at least +14.3 ps | `make flat-timing` |
| lane budgets in four placements | each side within its budget | every crossing path meets; top side -144.5 ps setup at SS, lane side -18.4 ps hold at FF (missed) | `make boundary-timing` |
| steady throughput | at least 485.5 Mpixel/s | 486.04 Mpixel/s | signoff bench, run `workload` |
| whole-pass throughput | at least 484.0 Mpixel/s | 484.75 Mpixel/s | signoff bench, run `workload` |
| lane cells | about 21,000 (ceiling 42,000) | 15,324 synthesized, 17,392 routed | signoff, lane |
| top cells | about 13,500 (ceiling 27,000) | 13,561 synthesized, 20,130 routed | signoff, top |
| lane start utilization | 53% | 31.2% (missed) | `make physical-targets`, lane floorplan trials |
| die area | lane at most 13,000 um2, top at most 82,100 um2 | lane 15,837, top 87,165 (missed) | signoff goals |
| lane outline | 1.4:1, about 95 x 133 um | 101.3 x 156.3 um, 1.54:1 | signoff, lane |
| die | about 205 x 370 um | 209.1 x 416.9 um | signoff, top |
| tap spread | at most 15 ps | 11.9 ps SS, 7.3 TT, 6.5 FF | `make clock-targets` |
| insertion delay | at most 595 ps | 550.8 ps SS, 421.6 TT, 356.5 FF | `make clock-targets` |
| clock skew, flops and SRAMs | at most 100 ps | 151.7 ps SS, 113.6 TT, 102.9 FF (missed) | `make clock-targets` |
| clock slew at register pins | at most 60 ps at TT | top: 15 of 3,829 pins over, worst 112.4 ps (missed); lane 20.6 ps | signoff clocks |
| data slew | at most 320 ps | top: one pin at 370.1 ps at SS (missed); lane met | signoff electrical |
| hold buffers | under 10% of cell area | lane 3.9%, top 11.5% (missed) | `make physical-targets` |
| SLVT share | at most 25% of cells | lane 8.7%, top 4.7% | `make physical-targets` |
| idle standard-cell power | at most 15% of full load | 4.0% (1.037 of 26.004 mW at TT) | `make idle-power` |
| static IR drop | 0.5% lane, 2.0% top, 2.5% together | lane 0.29%; top 4.69% VDD, 4.70% VSS by signoff (open, `tool:`); top 0.75% VDD, 1.71% VSS with the lanes' current along their straps, 1.05% and 2.00% with the lane | signoff ir, `make ir-sum` ([record](runs/top_ir_spread.rst)) |
| lane Liberty against the lane | within 5 ps or 3% | 937 of 938 arcs; `win_offset[10]` clock-to-output 12.5 ps short at SS (missed) | `make liberty-check` ([record](runs/lane_views_parasitics.rst)) |
| hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels, with a manifest | 67 files; both LEFs match their GDS; the lane Liberty matches the committed views, and its check against the lane misses on the one arc above | `make handoff` on the release build |
| scan shift | every chain | 3 lane chains of 632, 3 top chains of 1,246 to 1,247 and 84 on `clk_reg`, all pass | `make scan-sim` |
| four-state | no X or Z on outputs after reset | pass | `make four-state` |
| coverage | 90% of lines and branches | lane 100% / 100%, top 100% / 99.6% | signoff coverage |
| mutants | 26 of 30, 14 of 20 control | lane 29/30 and 18/20, top 28/30 and 19/20 | signoff mutants |

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
(findings R1 to R22); the bit-exact reference model and its cases; the whole
RTL at full size; the top-level testbench with its runs and the limits case;
coverage and mutants at both levels, in CI; constraints for `func` and
`shift` at both levels, with views variants; scan chains stitched by
placement and shifted through in our own simulation; both levels routed with
no violations, with GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF
(`make handoff` collects them with a manifest); the lane's views written from
its extracted parasitics; the top's scripted H-tree with two trim passes after
routing, which bring the tap spread within 15 ps at every corner; insertion
delay, SLVT share, idle power, our IR sum and the four-state run.

Open, each with its figure in [signoff/pending](signoff/pending):

- Hold at the top, 12.8 to 13.7 ps on 46 to 53 endpoints. The ECO sizes clock
  drivers up for slew and repairs hold on the old wires, and its reroute then
  moves those arrivals. A second ECO pass on a copy of the build reaches
  -1.4 ps at FF and +8.1 ps at SS ([runs/top_hold_eco.rst](runs/top_hold_eco.rst));
  the hold repair must run on the rerouted wires.
- Hold buffers at the top, 11.5% of cell area. The strip's registers are now
  padded to the lane's true latency, and 87.8 ps of spread below the taps is
  left for hold repair.
- Clock skew, 151.7 ps at SS against 100. The lane's own tree spreads its
  registers over 79.6 ps and the strip's local trees over 87.8 ps, against a
  budget of 30 ps below the taps.
- The top's clock slew at TT on 15 pins, worst 112.4 ps. The clock stage now
  splits wide nets, but the registers it moves all join the nearest leaf net,
  which then spans 95 um.
- One data pin over the slew limit at SS after the ECO's reroute.
- The top's static IR drop by `signoff`, 4.69% and 4.70%, where the check
  takes each lane's 45.8 mW at one node although the lane's abstract shows
  all its straps; a `tool:` row, also with signoff 1.6d. Our own check
  spreads the current along the straps: 0.75% VDD and 1.71% VSS at the top,
  2.00% with the lane against 2.5% ([runs/top_ir_spread.rst](runs/top_ir_spread.rst)).
- The lane's 53% start, its 1.4:1 lying outline and both die-area goals. The
  standing block reaches about 45% and does not route
  ([runs/lane_floorplan_trial.rst](runs/lane_floorplan_trial.rst)), and two
  lying lanes at 52.7% overflow in global route by 18,743 and 15,379, since
  459 to 827 nets cross between each window channel and the rest under a
  macro row that blocks both horizontal layers
  ([runs/lane_lying_trial.rst](runs/lane_lying_trial.rst)).
- One arc of the lane's Liberty, the clock-to-output of `win_offset[10]`,
  12.5 ps short of the lane's own timing at SS.
- The lane budgets in the four placements: every crossing path meets flat,
  but the top's share misses by up to 144.5 ps at SS on the east lanes'
  broadcast inputs, and the lane's share by 18.4 ps of hold at FF on
  `win_offset` ([runs/top_release_build.rst](runs/top_release_build.rst); the
  first build's record is [runs/lane_boundary_timing.rst](runs/lane_boundary_timing.rst)).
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
`idle-power`, `ir-sum`). After the top's detailed route come two clock trim
passes (`flow/clock_trim.tcl`) and a scripted timing ECO (`flow/eco.tcl`),
each on the extraction of the stage before (`flow/extract.tcl`). The lane's
stages run at 6 threads and the top's at 10 (`LANE_THREADS`, `TOP_THREADS`),
the counts that made the figures above, since placement and routing repeat
exactly only at a fixed count. The clean run of commit face81b took about
3 hours to the top's views on this machine, beside other runs: the lane's
detailed route took 45 minutes, and the top's global route 21, detailed route
41, first trim 28 and ECO 29. `make handoff` then collects both levels' views with a manifest,
and `make liberty-check` and `make boundary-timing` give the lane's Liberty
against the lane and the lane budgets in the four placements.

Other targets: `make lane` and `make top` (through detailed placement),
`make route-trial`, `make check`, `make images`, `make coverage`.
`python3 model/gen_cases.py` rewrites the model's cases in `tests/cases/`, and
`python3 tb/make_cases.py` the bench's limits case beside them.
