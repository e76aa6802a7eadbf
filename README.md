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

**The design is not signed off at either level.** Both levels are routed to
GDS with no DRC or LVS violation. The figures below come from a build of
commit 942bc8c in a fresh build folder: the lane's stages up to detailed
placement were taken from the build folder of commit 65395e9 (made by `make`
of commit c6a1854, whose scripts for those stages run the same, at the same
4 threads), and the lane from its clock stage and the whole top, from
synthesis, were made by `make` of 942bc8c. That commit gives the lane's clock
nets that span window channels a buffer at each channel's mouth, since the
SRAMs block the lane's only horizontal clock layer and one such net ran
154.6 um round a bank; it hangs one SRAM buffer on a tree net at most and
balances the tree again after the SRAM buffers
([runs/lane_channel_clocks.rst](runs/lane_channel_clocks.rst)). Commit
64cbaa9 before it gives each lane a `ctl_reverse` register of its own. The
lane's three Liberty views in `views/` and [runs/signoff.csv](runs/signoff.csv)
were written from this build; our own checks ran on it.

- The lane ends SIGNOFF OPEN with 28 checks passed. Its only open item is the
  die-area goal (15,837 um2 against 13,000), since the lane stands at 31.2%
  start utilization: three floorplans toward the specification's 53% were
  tried and none routes ([runs/lane_lying_trial.rst](runs/lane_lying_trial.rst)).
- The top ends SIGNOFF OPEN with 26 checks passed. Open are the static IR
  drop (a `tool:` row), the lane's open verdict (`levels`) and the die-area
  goal (87,165 um2 against 82,100). Setup, hold, clock slew and data slew pass
  in both modes at every corner.

Both runs were made with `signoff run --record`, which renewed their rows of
[runs/signoff.csv](runs/signoff.csv), so their record checks do not apply.
Release 1.0 is commit 4b5f4be, signed off at neither level; its figures and
exit reports are in [runs/top_release_build.rst](runs/top_release_build.rst).
Since then the top's hold, clock slew and data slew have been closed, the
skew has fallen from 151.7 to 85.0 ps at SS and meets at every corner, and
the lane's hold at FF has risen from 2.2 to 9.9 ps. Every miss is in
[signoff/pending](signoff/pending) with its figure and cause.

## Targets and results

Unless a row says otherwise, each figure is from the build of commit
942bc8c described above: `signoff` at each level, or the named make
target of our own checks on the same build. Slack is signoff's, after
extraction, at every mode and corner.

| target | specification | measured | from |
|---|---|---|---|
| core clock, lane | 1176 ps, every mode and corner | setup +71.0 ps (func SS, `read_swap` to `target_patch[174]`), hold +24.4 ps SS, +15.8 TT, +9.9 FF; shift +2181.0 / +9.9 ps | signoff, lane |
| core clock, top | 1176 ps, every mode and corner | setup +75.9 ps (func SS, `in_valid` to `u_stream_in.ready_q`); hold +18.2 ps SS, +12.3 TT, +10.0 FF in both modes | signoff, top |
| flat timing across both levels | no violation | setup +67.3 ps (func SS); hold +18.2 ps SS, +12.3 TT, +9.9 FF; across the lane edges hold is at least +15.4 ps at FF | `make flat-timing`, `make boundary-timing` |
| lane budgets in four placements | each side within its budget | every crossing path meets; top side -9.1 ps setup at SS (`u_lane1/ctl_key[27]`; -5.7 ps on `u_lane2/ctl_key[27]`, every other port within), lane side -12.8 ps hold at FF on `win_offset` (missed); both sides hold at TT | `make boundary-timing` |
| steady throughput | at least 485.5 Mpixel/s | 486.04 Mpixel/s | signoff bench, run `workload` |
| whole-pass throughput | at least 484.0 Mpixel/s | 484.75 Mpixel/s | signoff bench, run `workload` |
| lane cells | about 21,000 (ceiling 42,000) | 15,324 synthesized, 17,466 routed | signoff, lane |
| top cells | about 13,500 (ceiling 27,000) | 13,591 synthesized, 17,046 routed | signoff, top |
| lane start utilization | 53% | 31.2% (missed) | `make physical-targets`, lane floorplan trials |
| die area | lane at most 13,000 um2, top at most 82,100 um2 | lane 15,837, top 87,165 (missed) | signoff goals |
| lane outline | 1.4:1, about 95 x 133 um | 101.3 x 156.3 um, 1.54:1 | signoff, lane |
| die | about 205 x 370 um | 209.1 x 416.9 um | signoff, top |
| tap spread | at most 15 ps | 6.7 ps SS, 3.3 TT, 3.1 FF | `make clock-targets` |
| insertion delay | at most 595 ps | 507.5 ps SS, 382.5 TT, 312.0 FF | `make clock-targets` |
| clock skew, flops and SRAMs | at most 100 ps | 85.0 ps SS, 67.4 TT, 57.8 FF; the lane's registers span 30.4 ps at SS (61.4 in the build of commit 65395e9) | `make clock-targets` |
| clock slew at register pins | at most 60 ps at TT | top: worst 47.9 ps; lane 21.4 ps | signoff clocks |
| data slew | at most 320 ps | top: worst 222.2 ps at SS; lane 268.7 ps | signoff electrical |
| hold buffers | under 10% of cell area | lane 4.1%, top 6.8% (1,789 cells, 182.5 of 2,693.6 um2) | `make physical-targets` |
| SLVT share | at most 25% of cells | lane 8.6%, top 6.4% | `make physical-targets` |
| idle standard-cell power | at most 15% of full load | 4.0% (1.043 of 26.039 mW at TT) | `make idle-power` |
| static IR drop | 0.5% lane, 2.0% top, 2.5% together | lane 0.34%; top 4.70% VDD, 4.70% VSS by signoff (open, `tool:`); top 0.75% VDD, 1.71% VSS with the lanes' current along their straps, 1.09% and 2.05% with the lane | signoff ir, `make ir-sum` ([record](runs/top_ir_spread.rst)) |
| lane Liberty against the lane | within 5 ps or 3% | `win_offset[10]` clock-to-output short by 15.48 ps at SS (12.59 allowed), 10.96 at TT (8.82) and 8.49 at FF (6.77), and `win_offset[13]` by 6.83 ps at FF (missed); 935 to 937 of 938 arcs within at each corner | `make liberty-check` in `make handoff` ([record](runs/lane_views_parasitics.rst)) |
| hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels, with a manifest | 67 files; both LEFs match their GDS; the lane Liberty matches the committed views, and its check against the lane misses on the arcs above | `make handoff` |
| scan shift | every chain | 3 lane chains of 632, 3 top chains of 1,248 and 84 on `clk_reg`, all pass | `make scan-sim` |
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
routing, which bring the tap spread within 15 ps at every corner; the top's
timing in every mode and corner, flat and in signoff; the top's clock slew at
TT and data slew; the clock skew over every flop and SRAM at every corner,
after the lane's clock nets that spanned window channels were split at the
channels' mouths; hold buffers under 10% at both levels; insertion delay,
SLVT share, idle power, our IR sum and the four-state run.

Open, each with its figure in [signoff/pending](signoff/pending):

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
  corner (15.48 ps short of the lane's own timing at SS against 12.59
  allowed) and of `win_offset[13]` at FF. In the build of commit 65395e9 only
  `win_offset[10]` at FF was over, by 0.07 ps; why the arc grew with the new
  clock tree was not traced.
- The lane budgets in the four placements: every crossing path meets flat,
  and `ctl_reverse`, 301.7 ps over in the build of commit 65395e9, is within
  now that each lane has its own register. The top's share misses by 9.1 ps
  at SS on `u_lane1/ctl_key[27]` (5.7 ps on `u_lane2`), and the lane's share
  by 12.8 ps of hold at FF on 57 `win_offset` ports, which the lane's own
  sign-off passes with +20.8 ps against the same budget; both sides hold at
  TT. A limit on wire length at the top's placement bought 47 ps on the
  broadcast wires for 6.8% more cell area and was not taken
  ([runs/top_wire_limit_trial.rst](runs/top_wire_limit_trial.rst)).
- Mutant survivors that no pin shows: three in the lane and three at the top,
  each with its reason in [tb/README.rst](tb/README.rst).

Weaknesses found in this build, not misses: hold at FF ends at 9.9 ps in
the lane's signoff and in the flat timing, under the flow's 10 ps margin,
since the reroute after each hold repair costs a few ps; the top's setup
slack fell from +157.9 to +75.9 ps at SS, now on the path from the `in_valid`
port; and the lane's stages up to detailed placement in this build came
from another build folder (see the status above), so a clean `make` of
942bc8c was not run as one piece.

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
passes 13 and 11, beside sign-off runs. `make handoff` then collects both levels' views with a manifest,
and `make liberty-check` and `make boundary-timing` give the lane's Liberty
against the lane and the lane budgets in the four placements.

Other targets: `make lane` and `make top` (through detailed placement),
`make route-trial`, `make check`, `make images`, `make coverage`.
`python3 model/gen_cases.py` rewrites the model's cases in `tests/cases/`, and
`python3 tb/make_cases.py` the bench's limits case beside them.
