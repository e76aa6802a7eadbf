Floorplan check on bad inputs
=============================

``make check`` runs the floorplan check on each level's placed database with
the flow settings; ``DB=`` and ``SETTINGS=`` point it at another database or
settings file. It stops with an error when any target fails. On the present
lane it fails only the utilization, which is 27.6% at the start against 53%
(see the lane reference SRAM record). The top passes every check.

A copy of the lane settings with ``max_layer M6``:

::

  SETTINGS=/tmp/pme_lane_wrong_layer.tcl DESIGN=pme_lane openroad -exit scripts/check_floorplan.tcl
  layers         FAIL settings M2-M6, target top M5, 0 nets or pins above it
  Error: check_floorplan.tcl, 384 2 floorplan checks failed

A copy of the placed lane with ``u_win3`` turned to R90 by odb:

::

  DB=/tmp/pme_lane_rotated.odb DESIGN=pme_lane openroad -exit scripts/check_floorplan.tcl
  halos          FAIL 9 macros, 0 without a halo of 2.0 um, 661 cells inside halos
  orientation    FAIL turned: u_window.u_win3.u_macro
  window_pairs   FAIL 8 window SRAMs, u_window.u_win3.u_macro (south) and u_window.u_win2.u_macro (east) -30.67 um apart
  reference      FAIL 3 window SRAMs on the north edge, reference below them with pins west (core centre west)
  Error: check_floorplan.tcl, 384 5 floorplan checks failed

=============  =====  =============  ===========
check          lane   wrong layer    turned SRAM
=============  =====  =============  ===========
utilization    FAIL   FAIL           FAIL
layers         ok     FAIL           ok
orientation    ok     ok             FAIL
halos          ok     ok             FAIL
window pairs   ok     ok             FAIL
reference      ok     ok             FAIL
=============  =====  =============  ===========

The same turned macro also stops the flow itself. ``check_macros``, which the
floorplan and both placement stages run, reports:

::

  illegal macros: u_window.u_win3.u_macro is turned to R90; u_window.u_win3.u_macro
  lies outside the core; u_window.u_win2.u_macro overlaps u_window.u_win3.u_macro

and a lane SDC with one ``set_false_path -from [get_ports no_such_port]`` added
stops ``read_constraints``:

::

  constraints name objects that do not exist: [WARNING STA-0366] port 'no_such_port' not found.

The scan check has not yet seen stitched chains, so its chain trace is
untested.
