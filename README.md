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

FIGURES_TABLE

## What is closed and what is open

STATUS_TEXT

## Tools

The project needs the tools on this machine's PATH: `signoff` (the project's
sign-off command; only its `SIGNOFF PASS` counts as signed off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Python 3 with NumPy, GNU make,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Running

The test command is `make ci` (what `.ci/run` calls). It runs the model's
self-test, `signoff run --only lock,design,bench,mutants` at both levels, the
lane flow through global placement with its failure checks, the floorplan
and scan check, and `signoff run --early` at both levels.

Other targets: `make lane` and `make top` (through detailed placement),
`make route-trial`, `make abstract`, `make check`, `make images`.
`python3 model/gen_cases.py` rewrites the cases in `tests/cases/`.
