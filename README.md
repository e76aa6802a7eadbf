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

## Status

**The design is not signed off at either level.** The figures below come
from two builds, and the table names the build of each:

- **The lane**, from the build of commit 87615b2: `make` from synthesis in an
  empty build folder at 4 threads. Its three Liberty views in `views/`
  (commit 15a0f72) and its row of [runs/signoff.csv](runs/signoff.csv) were
  written from it, and its `signoff` run was made on commit 15a0f72 with
  `--record`. It ends SIGNOFF OPEN with 28 checks passed; its only open item
  is the die-area goal (15,837 um2 against 13,000), since the lane stands at
  31.2% start utilization: three floorplans toward the specification's 53%
  were tried and none routes
  ([runs/lane_lying_trial.rst](runs/lane_lying_trial.rst)).
- **The top**, from the build of commit 942bc8c, on that build's lane. It
  ended SIGNOFF OPEN with 26 checks passed, open on the static IR drop (a
  `tool:` row), the lane's open verdict (`levels`) and the die-area goal
  (87,165 um2 against 82,100); setup, hold, clock slew and data slew passed
  in both modes at every corner. That build's folder was lost with the
  machine it ran on; its figures are those recorded in
  [runs/lane_channel_clocks.rst](runs/lane_channel_clocks.rst) and its row
  of [runs/signoff.csv](runs/signoff.csv).

**The top of the current RTL and lane has not been built to GDS.** The top
of commit 15a0f72 (per-lane `ctl_key`, the new lane) was routed and its two
clock trims ran, but its first ECO pass stalled: the detailed route stopped
on a pin without access, and the retry stood at 759 router violations from
its 4th iteration to its 55th, so it was stopped
([runs/top_eco_stall.rst](runs/top_eco_stall.rst)). No `signoff` run and
none of our own checks of the top exist for the current commit.

The changes since the build of commit 942bc8c:

- Each lane's `ctl_key` now comes from a register of its own (commit
  99bd8b4), as `ctl_reverse` does since commit 64cbaa9, so that the top's
  side of the lane budgets can hold (see the RTL freeze below).
- The lane's outputs are timed for hold at the 1 fF that the top gives them,
  and for setup at 23 fF as before (commit 87615b2). With 23 fF for both,
  the lane alone had read its output hold 22 ps better than the top's flat
  timing, which is why the lane's side of the budgets had missed by 12.8 ps
  at FF ([runs/lane_output_hold_load.rst](runs/lane_output_hold_load.rst)).
  The lane's own sign-off now gives +17.1 ps of output hold at FF at that
  load.

Release 1.0 is commit 4b5f4be, signed off at neither level; its figures and
exit reports are in [runs/top_release_build.rst](runs/top_release_build.rst).
Every miss is in [signoff/pending](signoff/pending) with its figure and cause.

## Targets and results

Each figure names its build. Lane figures are from the build of commit
87615b2 (`signoff` on commit 15a0f72), top figures from the build of
commit 942bc8c, on that build's lane; the function checks of the top ran on
the current RTL. Slack is signoff's, after extraction, at every mode and
corner.

| target | specification | measured | from |
|---|---|---|---|
| core clock, lane | 1176 ps, every mode and corner | setup +30.0 ps (func SS, `read_swap` to `target_patch[235]`), hold +23.7 ps SS, +16.4 TT, +9.7 FF; output hold at FF +17.1 ps at 1 fF; shift +2181.4 / +9.7 ps | signoff, lane (87615b2) |
| core clock, top | 1176 ps, every mode and corner | setup +75.9 ps (func SS, `in_valid` to `u_stream_in.ready_q`); hold +18.2 ps SS, +12.3 TT, +10.0 FF in both modes | signoff, top (942bc8c) |
| flat timing across both levels | no violation | setup +67.3 ps (func SS); hold +18.2 ps SS, +12.3 TT, +9.9 FF; across the lane edges hold is at least +15.4 ps at FF | `make flat-timing`, `make boundary-timing` (942bc8c) |
| lane budgets in four placements | each side within its budget | on the top of commit 15a0f72 before its ECO, with the lane of 87615b2: every crossing path meets; top side setup +3.8 ps at SS (-9.1 on `ctl_key` in the build of 942bc8c), lane side hold +8.1 ps at FF (-12.8 before); top side hold -34.2 ps SS, -20.0 FF on six `scan_in` pins that the ECO pads and this top never reached (open) | `scripts/boundary_timing.tcl` ([record](runs/top_eco_stall.rst)) |
| steady throughput | at least 485.5 Mpixel/s | 486.04 Mpixel/s | signoff bench, run `workload` |
| whole-pass throughput | at least 484.0 Mpixel/s | 484.75 Mpixel/s | signoff bench, run `workload` |
| lane cells | about 21,000 (ceiling 42,000) | 15,324 synthesized, 17,495 routed | signoff, lane (87615b2) |
| top cells | about 13,500 (ceiling 27,000) | 13,591 synthesized, 17,046 routed (942bc8c); 13,838 synthesized from the current RTL | signoff, top; synthesis |
| lane start utilization | 53% | 31.2% (missed) | `make physical-targets` (87615b2), lane floorplan trials |
| die area | lane at most 13,000 um2, top at most 82,100 um2 | lane 15,837, top 87,165 (missed) | signoff goals |
| lane outline | 1.4:1, about 95 x 133 um | 101.3 x 156.3 um, 1.54:1 | signoff, lane |
| die | about 205 x 370 um | 209.1 x 416.9 um | signoff, top |
| tap spread | at most 15 ps | 6.7 ps SS, 3.3 TT, 3.1 FF (942bc8c); 4.8 / 3.8 / 7.0 ps after the trims of the top of 15a0f72 | `make clock-targets`; clock trim report |
| insertion delay | at most 595 ps | 507.5 ps SS, 382.5 TT, 312.0 FF | `make clock-targets` (942bc8c) |
| clock skew, flops and SRAMs | at most 100 ps | 85.0 ps SS, 67.4 TT, 57.8 FF; the lane's registers span 30.4 ps at SS (61.4 in the build of commit 65395e9) | `make clock-targets` (942bc8c) |
| clock slew at register pins | at most 60 ps at TT | top: worst 47.9 ps (942bc8c); lane 20.8 ps (87615b2) | signoff clocks |
| data slew | at most 320 ps | top: worst 222.2 ps at SS (942bc8c); lane 271.7 ps (87615b2) | signoff electrical |
| hold buffers | under 10% of cell area | lane 4.2% (1,291 cells, 94.1 of 2,240.7 um2; 87615b2), top 6.8% (1,789 cells, 182.5 of 2,693.6 um2; 942bc8c) | `make physical-targets` |
| SLVT share | at most 25% of cells | lane 8.6% (87615b2), top 6.4% (942bc8c) | `make physical-targets` |
| idle standard-cell power | at most 15% of full load | 4.0% (1.043 of 26.039 mW at TT) | `make idle-power` (942bc8c) |
| static IR drop | 0.5% lane, 2.0% top, 2.5% together | lane 0.30% VDD, 0.34% VSS (87615b2); top 4.70% VDD, 4.70% VSS by signoff (open, `tool:`); top 0.75% VDD, 1.71% VSS with the lanes' current along their straps, 1.09% and 2.05% with the lane (942bc8c) | signoff ir, `make ir-sum` ([record](runs/top_ir_spread.rst)) |
| lane Liberty against the lane | within 5 ps or 3% | `win_offset[10]` clock-to-output short by 21.56 ps at SS (14.29 allowed), 15.35 at TT (9.96) and 12.74 at FF (7.62), its port wire of 27.2 um (missed); the other 937 arcs within at each corner (87615b2) | `make liberty-check` ([record](runs/lane_views_parasitics.rst)) |
| hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels, with a manifest | 67 files; both LEFs match their GDS; the lane Liberty matches the committed views, and its check against the lane misses on the arcs above (942bc8c; not run on the current commit, whose top has no GDS) | `make handoff` |
| scan shift | every chain | 3 lane chains of 632 (87615b2), 3 top chains of 1,248 and 84 on `clk_reg` (942bc8c), all pass | `make scan-sim` |
| four-state | no X or Z on outputs after reset | pass on the current RTL | `make four-state` |
| coverage | 90% of lines and branches | lane 100% / 100%, top 100% / 99.6%, on the current RTL | signoff coverage |
| mutants | 26 of 30, 14 of 20 control | lane 29/30 and 18/20, top 27/30 and 19/20, on the current RTL | signoff mutants |

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
(findings R1 to R22); the bit-exact reference model and its cases; the whole
RTL at full size; the top-level testbench with its runs and the limits case;
coverage and mutants at both levels, in CI; constraints for `func` and
`shift` at both levels, with views variants; scan chains stitched by
placement and shifted through in our own simulation; the lane routed with no
violations and signed off but for its die area, with GDS, LEF, Liberty at SS,
TT and FF, netlist and SPEF, its views written from its extracted parasitics,
and its outputs now repaired for hold at the load that the top gives them;
the lane's clock slew, data slew, hold buffers, SLVT share and IR drop. In
the build of commit 942bc8c, on that build's lane: the top routed with no
violations and its hand-off views (`make handoff`); the top's scripted
H-tree with two trim passes after routing, which bring the tap spread within
15 ps at every corner; the top's timing in every mode and corner, flat and in
signoff; the top's clock slew at TT and data slew; the clock skew over every
flop and SRAM at every corner; hold buffers under 10%; insertion delay, SLVT
share, idle power, our IR sum and the four-state run.

Open, each with its figure in [signoff/pending](signoff/pending):

- The top of the current RTL and lane: its first ECO pass stalled at 759
  router violations after a pin without access, and its first clock trim
  left 94 spacing violations at the clock cells it resized; it has no GDS,
  no `signoff` run and none of our own checks
  ([runs/top_eco_stall.rst](runs/top_eco_stall.rst)). The top's figures in
  the table are those of the build of commit 942bc8c, whose RTL had one
  `ctl_key` register and whose lane was repaired for hold at 23 fF.
- The top's static IR drop by `signoff`, 4.70% and 4.70%, where the check
  takes each lane's 45.8 mW at one node although the lane's abstract shows
  all its straps; a `tool:` row. Our own check spreads the current along the
  straps: 0.75% VDD and 1.71% VSS at the top, 2.05% with the lane against 2.5%
  ([runs/top_ir_spread.rst](runs/top_ir_spread.rst)). In a top run started
  before the lane's run had written its report, the same check took each lane
  at 0 W and passed at 0.59%; the figures here are from a run after the
  lane's.
- The lane's 53% start, its 1.4:1 lying outline and both die-area goals. The
  standing block reaches about 45% and does not route
  ([runs/lane_floorplan_trial.rst](runs/lane_floorplan_trial.rst)), and two
  lying lanes at 52.7% overflow in global route by 18,743 and 15,379, since
  459 to 827 nets cross between each window channel and the rest under a
  macro row that blocks both horizontal layers
  ([runs/lane_lying_trial.rst](runs/lane_lying_trial.rst)).
- The lane's Liberty on the clock-to-output of `win_offset[10]` at every
  corner (21.56 ps short of the lane's own timing at SS against 14.29
  allowed). The cause is the port's own wire, 27.2 um with 22 vias from an
  output buffer 7.6 um off its pin, where 56 of the lane's 247 pins crowd the
  east end of the pin edge; the timing model lumps that wire into the load
  ([runs/lane_views_parasitics.rst](runs/lane_views_parasitics.rst)). The
  fix, spreading those pins or keeping the output buffers beside them, is in
  the lane's floorplan and was not built.
- The lane budgets in the four placements. On the top of commit 15a0f72
  before its ECO, every crossing path meets flat, the top's setup side is
  +3.8 ps at SS and the lane's hold side +8.1 ps at FF; only the top's hold
  side misses, on six `scan_in` pins that the ECO pads (-34.2 ps at SS), and
  that top never passed its ECO.
- Mutant survivors that no pin shows: three in the lane and four at the top
  (one of them equivalent), each with its reason in
  [tb/README.rst](tb/README.rst).

Weaknesses found, not misses: the lane's setup slack fell from +71.0 to
+30.0 ps at SS with the extra hold buffers of the new output load, on the
same `read_swap` fan-out, which was not traced; hold at FF ends at 9.7 ps in
the lane's signoff, under the flow's 10 ps margin, since the reroute after
each hold repair costs a few ps; in the build of commit 942bc8c the top's
setup slack was +75.9 ps at SS, on the path from the `in_valid` port, and
that build's lane stages up to detailed placement came from another build
folder. The lane of commit 87615b2 was made by one `make` from synthesis in
an empty folder, and a lane made the same way by commit 10e503f gave the
views of the build of commit 942bc8c byte for byte.

## RTL freeze

The RTL was frozen at commit af1852b. A later RTL change needs a reason from a
report, a review finding or a failing test. One change since, in commit
2b229b3: the top's crossing check showed the core reset synchronizer's first
stage also feeding the always-on clock gate's enable, so the enable now comes
from the second stage and a flop that loads a constant on the first edge
(`rtl/pme_reset_sync.sv`). The lane's netlist is unchanged by it; the lane's
whole `signoff` run was repeated on the new RTL and passed. A second change,
in commit 64cbaa9, came from our boundary timing report: the top's one
`ctl_reverse` register reached u_lane2's input 727 ps after that lane's
clock, through the repeater tree of its strip loads, so each lane now takes
`ctl_reverse` from a copy of its own, set and toggled with it
(`rtl/pme_top_sequencer.sv`), with an assertion that the copies always hold
the strip's value. The assertion stopped the bench's `workload` run on a
copy that never toggles. Bench, coverage and mutants passed on the new RTL,
and the lane is unchanged by it. A third change, in commit 99bd8b4, also came
from the boundary timing report: the top's one 32-bit `ctl_key` register
reached u_lane1's input 9.1 ps past the top's share at SS on the build of
commit 942bc8c, so each lane now takes `ctl_key` from a copy of its own,
loaded with it at the tile start, with an assertion that the four copies
are equal. Synthesis would merge equal registers, so the top's settings name
the copies and `flow/synth.tcl` marks their flops as kept (96 more flops);
the lane's synthesized netlist is byte for byte the same under the new
script. The assertion stopped the bench's `workload` run at 609 ns on a copy
of the RTL whose lane-2 copy never loads. On the new RTL, signoff's bench,
coverage and mutants passed at the top (mutants 27/30 and 19/20; the new
survivor is an equivalent mutant, see [tb/README.rst](tb/README.rst)), and
the four-state run passed.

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
passes (`flow/clock_trim.tcl`) and two passes of a scripted timing ECO
(`flow/eco.tcl`; the second leaves the clock alone and repairs hold on the
rerouted wires), each on the extraction of the stage before
(`flow/extract.tcl`). The lane's detailed route is followed by its
extraction, the second ECO pass (`10_hold`) and a routing stage for router
violations left inside a macro (`11_fix`, `flow/route_fix.tcl`). The top's `signoff` run must start after the lane's has
written its report, which the top's IR and levels checks read. The lane's
stages run at 4 threads and the top's at 10 (`LANE_THREADS`, `TOP_THREADS`),
the counts that made the figures above, since placement and routing repeat
exactly only at a fixed count. Before commit 942bc8c every stage script took
its count from `THREADS` (4 unless set), whatever count the stage rule gave
OpenROAD, so the builds named below ran all their stages at 4 threads. The clean run of commit face81b took about
3 hours to the top's views on this machine, beside other runs: the lane's
detailed route took 45 minutes, and the top's global route 21, detailed route
41, first trim 28 and ECO 29. In the build of commit 091490f the lane's detailed route took 36 minutes,
its hold ECO 17 to 19 and its last routing stage 13, and the top's global
route 13, detailed route 36, first trim 25 and each ECO pass 26 to 27. In the build of commit 65395e9 the
top's global route took 11 minutes, detailed route 32, first trim 23 and
each ECO pass 26, beside a lane run. In the build of commit 942bc8c, with the top at 10
threads, the lane's detailed route took 31 minutes and its hold ECO 14, and
the top's global route 10, detailed route 15, first trim 11 and its ECO
passes 13 and 11, beside sign-off runs. In the build of commit 87615b2,
with a second build beside it for its first hour and a half, the lane's
detailed route took 53 minutes and its hold ECO 17; the top of commit
15a0f72 took 17 minutes in global route, 24 in detailed route and 29 in its
first trim, before its first ECO pass stalled. `make handoff` then collects both levels' views with a manifest,
and `make liberty-check` and `make boundary-timing` give the lane's Liberty
against the lane and the lane budgets in the four placements.

Other targets: `make lane` and `make top` (through detailed placement),
`make route-trial`, `make check`, `make images`, `make coverage`.
`python3 model/gen_cases.py` rewrites the model's cases in `tests/cases/`, and
`python3 tb/make_cases.py` the bench's limits case beside them.
