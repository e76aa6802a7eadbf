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

**The design is not signed off at either level.** Every figure below comes
from one build folder, the build of commit a47ab24, unless its row names
another: both levels from synthesis, the lane at 4 threads and the top at
10, then the top's scan_en ECO stage (`16_scan_en`) of commit 76d2af5,
`signoff` with `--record` (the lane's on commit a47ab24, the top's on commit
76d2af5) and our own checks on commit abc9030
([runs/scan_enable_shift.rst](runs/scan_enable_shift.rst)). The
lane's three Liberty views came out byte for byte the committed ones, and
every sign-off figure of both levels before the ECO came out as on the builds
of commits ac5748c and 31a84ec.

- **The lane** ends SIGNOFF OPEN with 28 checks passed; its only open item is
  the die-area goal (15,837 um2 against 13,000), since the lane stands at
  31.2% start utilization: three floorplans toward the specification's 53%
  were tried and none routes
  ([runs/lane_lying_trial.rst](runs/lane_lying_trial.rst)).
- **The top** ends SIGNOFF OPEN with 26 checks passed, open on the static IR
  drop (a `tool:` row, 4.70% VDD and 4.71% VSS again), the lane's open verdict (`levels`) and the die-area goal
  (87,165 um2 against 82,100); setup, hold, clock slew and data slew pass in
  both modes at every corner, the lanes' input pins included.
- Our own checks now exit non-zero on a missed target that no row of
  [signoff/pending](signoff/pending) names, and `make signoff` runs the lane
  budgets too. They pass on this build but for two pending misses: the lane's
  start utilization (31.2% against 53%) and the top's share of `u_lane2`'s
  `scan_en` budget in shift, 35.4 ps short at SS.
- `scan_en` is now timed in shift, free from its port, at both levels and
  every corner (`make scan-enable`). Before the ECO the top took 1520 ps to
  `u_lane2`'s `scan_en` pin against its 300 ps share and reached `reg_ack`
  610.1 ps past its shift budget at SS; after it the flat shift session has
  +39.9 ps at SS and every one of the top's 11,672 and the lane's 1,911 SE
  pins meets setup and hold from the port.

Release 1.0 is commit 4b5f4be, signed off at neither level; its figures and
exit reports are in [runs/top_release_build.rst](runs/top_release_build.rst).
Every miss is in [signoff/pending](signoff/pending) with its figure and cause.

## Targets and results

Each figure is from the build of commit a47ab24 with the scan_en ECO of
commit 76d2af5 (`signoff` with `--record` at both levels, our own checks on
its build folder on commit abc9030) unless the row says otherwise; the function checks ran on the current RTL. Slack is signoff's,
after extraction, at every mode and corner.

| target | specification | measured | from |
|---|---|---|---|
| core clock, lane | 1176 ps, every mode and corner | setup +29.6 ps (func SS, register to register, `read_swap` to `target_patch[162]`; +47.3 ps from `fill_data_q[35]` to `scan_out[2]`), hold +15.2 ps SS, +12.2 TT, +9.5 FF; output hold at FF +20.3 ps at 1 fF; shift +2151.3 / +9.5 ps | signoff, lane |
| core clock, top | 1176 ps, every mode and corner | setup +141.3 ps register to register (func SS, `ctl_reverse` to `ctl_row[23]`) and +52.8 ps at an output (`u_core_reset.u_second` to `out_valid`; +55.7 ps before the scan_en ECO); hold +22.4 ps SS, +16.7 TT, +9.7 FF in both modes (FF: `u_field.ram_write_data[63]` to `u_field0`'s `wd_in[63]`); shift setup +2486.0 ps with `scan_en` held at 1 | signoff, top |
| flat timing across both levels | no violation | setup +29.6 ps (func SS), +237.2 TT, +334.1 FF; in `shift`, with `scan_en` free, +39.9 ps SS (`scan_en` to `reg_ack`; -610.1 ps before the ECO), +221.4 TT, +325.3 FF; hold +15.2 ps SS, +12.2 TT, +9.5 FF in both modes | `make flat-timing` ([record](runs/scan_enable_shift.rst)) |
| `scan_en` in shift | shift budget, every SE pin, both levels | top: 11,672 SE pins from the top's pin, setup +937.2 ps SS, +1448.7 TT, +1746.7 FF, hold +96.4, +56.8, +38.0; lane alone: 1,911 SE pins, setup +1557.8 ps SS, +1804.6 TT, +1944.2 FF, hold +21.7, +10.5, +7.0 | `make scan-enable` ([record](runs/scan_enable_shift.rst)) |
| lane budgets in four placements | each side within its budget | missed on one pin: the top's share of `u_lane2/scan_en` in `shift` is 35.4 ps short at SS (+36.8 TT, +78.7 FF; 1220.4 ps short before the ECO), pending. Every other pin holds both sides in both modes at every corner: top side setup +18.8 ps at SS (`u_lane2`'s strip inputs), +115.2 TT, +155.0 FF; top side hold +11.1 ps SS, +16.6 TT, +19.1 FF; lane side setup +63.5 ps at SS, hold +15.1 ps at FF | `make boundary-timing` ([record](runs/scan_enable_shift.rst)) |
| steady throughput | at least 485.5 Mpixel/s | 486.04 Mpixel/s | signoff bench, run `workload` |
| whole-pass throughput | at least 484.0 Mpixel/s | 484.75 Mpixel/s | signoff bench, run `workload` |
| lane cells | about 21,000 (ceiling 42,000) | 15,324 synthesized, 17,840 routed | signoff, lane |
| top cells | about 13,500 (ceiling 27,000) | 13,838 synthesized, 17,556 routed | signoff, top |
| lane start utilization | 53% | 31.2% (missed) | `make physical-targets`, lane floorplan trials |
| die area | lane at most 13,000 um2, top at most 82,100 um2 | lane 15,837, top 87,165 (missed) | signoff goals |
| lane outline | 1.4:1, about 95 x 133 um | 101.3 x 156.3 um, 1.54:1 | signoff, lane |
| die | about 205 x 370 um | 209.1 x 416.9 um | signoff, top |
| tap spread | at most 15 ps | 7.5 ps SS, 1.6 TT, 5.7 FF | `make clock-targets` |
| insertion delay | at most 595 ps | 515.8 ps SS, 393.5 TT, 324.4 FF | `make clock-targets` |
| clock skew, flops and SRAMs | at most 100 ps | 60.7 ps SS, 51.8 TT, 47.5 FF; flops alone 27.0 ps at SS. Budget parts at SS: SRAM lead 45.2 ps in the lanes and 45.5 ps at the top's field SRAMs (50; 33.8 TT, 27.3 FF), tap spread 7.5 (15), each lane's registers 14.0 ps (30; 22.9 TT, 27.8 FF), the strip's trees 22.4 ps (30; 20.8 TT, 19.9 FF) | `make clock-targets` ([record](runs/top_fill_fence.rst)) |
| clock slew at register pins | at most 60 ps at TT | top: worst 49.4 ps; lane 20.9 ps | signoff clocks |
| data slew | at most 320 ps | top: worst 284.7 ps at SS, the lanes' input pins held to 320 ps by the top's SDC (none over; 256.0 ps at worst on `u_lane3/cur_offset[0]` by a probe on the build of commit 31a84ec); lane 264.0 ps (both signoff) | signoff electrical, [record](runs/top_lane_input_slew.rst) |
| hold buffers | under 10% of cell area | lane 5.4% (1,686 cells, 122.9 of 2,272.6 um2), top 7.2% (1,939 cells, 197.8 of 2,761.2 um2) | `make physical-targets` |
| SLVT share | at most 25% of cells | lane 8.7%, top 4.4% | `make physical-targets` |
| idle standard-cell power | at most 15% of full load | 4.7% (1.246 of 26.675 mW at TT) | `make idle-power` |
| static IR drop | 0.5% lane, 2.0% top, 2.5% together | lane 0.35% VDD, 0.30% VSS; top 4.70% VDD, 4.71% VSS by signoff (open, `tool:`); top 0.76% VDD, 1.71% VSS with the lanes' current along their straps, 1.10% and 2.06% with the lane | signoff ir, `make ir-sum` ([record](runs/top_ir_spread.rst)) |
| lane Liberty against the lane | within 5 ps or 3% | all 938 arcs within at each corner; worst -6.57 ps at SS (`win_offset[1]`), -4.86 TT, -3.96 FF | `make liberty-check` |
| hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels, with a manifest | 67 files; both LEFs match their GDS; the lane Liberty matches the committed views and the lane's own timing at every corner | `make handoff` |
| scan shift | every chain | all 16 chains pass (lengths in the integration notes, Scan) | `make scan-sim` |
| four-state | no X or Z on outputs after reset | pass on the current RTL | `make four-state` |
| coverage | 90% of lines and branches | lane 100% / 100%, top 100% / 99.6%, on the current RTL | signoff coverage |
| mutants | 26 of 30, 14 of 20 control | lane 29/30 and 18/20, top 28/30 and 19/20, on the current RTL | signoff mutants |

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
(findings R1 to R22); the bit-exact reference model and its cases; the whole
RTL at full size; the top-level testbench with its runs and the limits case;
coverage and mutants at both levels, in CI; constraints for `func` and
`shift` at both levels, with views variants; scan chains stitched by
placement and shifted through in our own simulation; both levels routed with
no violations, with GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF; the
lane signed off but for its die area, its views written from its extracted
parasitics and matching the lane's own timing at every corner; the lane's
outputs repaired for hold at the load that the top gives them; the lane's
clock slew, data slew, hold buffers, SLVT share and IR drop; the lane's
registers within the skew budget's 30 ps at every corner, by a flavour trim
on the extracted wires. At the top: the
scripted H-tree with three trim passes after routing, which bring the tap
spread within 15 ps and the strip's trees within their 30 ps at every
corner; the field SRAMs' clock lead within its 50 ps, by a sizing of their
clock buffers on the extracted wires; timing in every mode and corner, flat
and in signoff; clock slew at TT and data slew, the lanes' input pins
included; the clock skew over every flop and SRAM at SS, TT and FF; hold
buffers under 10%; insertion delay, SLVT share, idle power, our IR sum and
the four-state run; the lane budgets on both sides in all four placements,
both modes and every corner, with the fill broadcast's registers fenced in
the strip's middle channel and each strip input held to its budget point by
the top's global route and ECO. Our own checks fail on a missed target that
`signoff/pending` does not list, and `scan_en` is timed in `shift` from its
port to every SE pin at both levels and every corner, against `clk_reg` too
for chain 3, with the top's far loads on repeater paths of their own.

Open, each with its figure in [signoff/pending](signoff/pending):

- The top's share of `u_lane2`'s `scan_en` budget in `shift`, 35.4 ps short
  at SS (it holds at TT and FF). The scan_en ECO's 305 um repeater path to
  that pin takes 283 ps against 248 ps; the lane side and the lane's SE pins
  have over 1.5 ns to spare. Before the ECO the top missed by 1220.4 ps
  ([runs/scan_enable_shift.rst](runs/scan_enable_shift.rst)).

- The top's static IR drop by `signoff`, 4.70% VDD, 4.71% VSS, where the check
  takes each lane's 45.8 mW at one node although the lane's abstract shows
  all its straps; a `tool:` row, tried again on this build. Our own check
  spreads the current along the straps: 0.76% VDD and 1.71% VSS at the top,
  1.10% and 2.06% with the lane's 0.35% against 2.5%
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
- Mutant survivors that no pin shows: three in the lane and four at the top
  (one of them equivalent), each with its reason in
  [tb/README.rst](tb/README.rst).

Weaknesses found, not misses: the flow still gives `scan_en` four `func`
periods and no shift budget, so a new layout of the top relies on the scan_en
ECO stage and our check to meet it; the ECO places its repeaters by a fixed
span and a fixed two extra by each lane pin, not by timing; the lane's own
`scan_en` is a string of 14 buffers (1018 ps at SS), which meets with 1557.8
ps to spare; each own check was seen to fail once on a scratch limit, not on
every target it judges. Hold at FF ends at +9.5 ps in the lane and in
flat timing, and +9.7 ps at the top (on `u_field0`'s write data, where the
shorter SRAM lead takes hold margin), at or just under the flow's 10 ps
margin; the top's second ECO pass began its hold repair at +6.1 ps there,
and `repair_timing -hold` kept none of its buffers (RSZ-0064). The top's SRAM
sizing chose each buffer on the extraction before its pass (leads of 39.5 to
40.5 ps at SS); the flat check at the end reads 39.7 to 45.5 ps, after the
pass's reroute of the buffers' nets, within the room that the 40 ps target
leaves. The fence holds the
fill registers only through global placement: the placer's region crashed
`check_placement` in detailed placement, so the flow takes it off before
legalization, which moved the registers by up to 2 um out of its box. The
lane's trim slowed its early groups, so its latency at SS went from 238.4 to
248.2 ps and its ECO added 102 hold buffers, against 34. The lane's SRAM
clock sizing measures each lead against the lane's own registers, where the
flat check also counts the top's registers behind the lane's inputs (within
1.3 ps for the window SRAMs and 5.2 ps for the reference SRAM on the lane of
commit c49cca4). A routed stage can stop on a pin without access and run
again: in this build the lane's hold ECO did so once
(`u_reference.held_beat[0]`, a scan input) and the top's first ECO once
(`u_stream_in.queue_data[0][121]`, a scan input), as in the builds before.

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
`four-state`, `flat-timing`, `boundary-timing`, `scan-enable`,
`clock-targets`, `physical-targets`, `idle-power`, `ir-sum`), each of which
fails on a missed target that `signoff/pending` does not list. After the top's detailed route come two clock trim
passes (`flow/clock_trim.tcl`), the first pass of a scripted timing ECO
(`flow/eco.tcl`), a third, flavour-only trim on the ECO's wires, the second
ECO pass (it leaves the clock alone and repairs hold on the rerouted wires)
a slew stage that sizes the driver of any pin still over its limit
(`flow/slew_fix.tcl`), each on the extraction of the stage before
(`flow/extract.tcl`), and a stage that gives `scan_en`'s lane pins and reset
gating repeater paths of their own from the port (`flow/scan_enable_fix.tcl`). The top's global route sets the lane input budgets
before its repairs (`flow/lane_budgets.tcl`, which the ECO sources too) and
ends with a route of every net from scratch. The lane's detailed route is followed by its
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
first trim, before its first ECO pass stalled. In the build of commit c49cca4, beside
other builds for most of its run, the lane's detailed route took 33 minutes
and its hold ECO 18, and the top's global route 17, detailed route 24, first trim
16 and its ECO passes 27 and 18. In the build of commit 470a477 the lane's global
route took 19 minutes (10 more than before, for the SRAM clock sizing), its detailed
route 46 and its hold ECO 40 in two runs, beside a trial build for their first 50
minutes; the top's global route took 23, detailed route 23, first trim 13 and its ECO
passes 21 and 15. In the build of commit ad2cdc4 (the top from its clock stage at 10
threads, beside a lane sign-off run during its detailed route) the top's global route took
19 minutes, detailed route 21, the first trim 15 in two runs (the first stopped on a pin
without access), the ECO passes 17 and 18, and the slew stage 11. In the build of commit 31a84ec (the
top from global placement at 10 threads, nothing beside it) global placement took 1.5
minutes, the clock stage 3.5, global route 22, detailed route 21, the first trim 12, the
ECO passes 39 in two runs (the first stopped on a pin without access) and 19, and the
slew stage 1. In the build of commit a47ab24 (both levels from synthesis, beside
sign-off runs only) the lane's global route took 15 minutes, its detailed
route 36 and its hold ECO 37 in two runs (the first stopped on a pin without
access, as before), and the top's global route 19, detailed route 16, the
first trim 9, the ECO passes 30 in two runs and 14, and the scan_en stage 9.
`make handoff` then collects both levels' views with a manifest,
and `make liberty-check` and `make boundary-timing` give the lane's Liberty
against the lane and the lane budgets in the four placements.

Other targets: `make lane` and `make top` (through detailed placement),
`make route-trial`, `make check`, `make images`, `make coverage`.
`python3 model/gen_cases.py` rewrites the model's cases in `tests/cases/`, and
`python3 tb/make_cases.py` the bench's limits case beside them.
