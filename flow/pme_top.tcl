# Top level settings

set top_module pme_top
set clock_period 1176
set rtl_files [lsort [glob -nocomplain $root_dir/rtl/*.sv]]
set blackboxes {pme_lane}
# Each lane's ctl_key has a register of its own (see the sequencer)
set kept_registers {ctl_key_lane}

# The lanes as hard blocks, from the routed lane's views
set lane_dir [file join [file dirname $build_dir] pme_lane views]
set block_lefs [list $lane_dir/pme_lane.lef]
proc block_libs {corner} {
  global lane_dir
  return [list $lane_dir/pme_lane_$corner.lib]
}

# The lanes tie their scan outputs low until their chains are stitched, so the lane
# view has no arc to them
set unconstrained_waived [list {scan_out\[[4-9]\]} {scan_out\[1[0-5]\]}]

# Floorplan
set strip_height 100.0
set lane_channel 6.0
set core_margin 1.08
set macro_halo 2.0
set field_channel 14.0
set west_pins {clk rst_n clk_reg rst_reg_n reg_* in_* scan_*}
set east_pins {out_*}

# Power: each rail's bumps on a square grid
set bump_pitch 50.0
set bump_size 16.0

# Routing
set min_layer M2
set max_layer M7
set max_fanout 32
set min_clock_layer M4
set pin_layers_vertical {M5 M7}
set pin_layers_horizontal {M4 M6}

# Placement
set place_density 0.65

# Global route: capacity kept back on every layer for the detailed router
set routing_adjustment 0.25
# Every global route of the top, incremental ones too, runs resistance-aware. Without it
# the router sent clock nets of the strip round the field SRAMs and over the lanes: on
# the placement of commit 091490f, the strip gate _21305_'s net to its branch buffers
# took 257 um for 76 um of half-perimeter, and the latest register came to 746.0 ps at SS
# against 550.3 ps with the flag (runs/top_resistance_aware_route.rst)
set route_flags {-resistance_aware}
set hold_margin 10.0
# Hold repair may use the kit's delay cells
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Repair after global route keeps margins for what extraction adds. The first routed
# top lost 38 ps of setup from global route to extraction, and its long nets in the
# strip came out with half as much capacitance again, so 178 pins went over the slew
# limit (up to 501 ps against 320 ps).
set route_slew_margin 50
set route_cap_margin 30
set route_setup_margin 15.0
# Hold buffers on long nets (an input port's, 72 fF on a BUFx2) broke the slew limit
# after the first repair, so repair_design runs again after hold repair
set route_repair_after_hold 1
# Both repair_design calls of global route run on placement parasitics (see
# flow/global_route.tcl): with the design slew limit of the top's SDC, on global-route
# parasitics they stopped the router on GRT-0183
set route_repair_parasitics placement
# The repaired netlist is routed once more from scratch at the end of global route (see
# flow/global_route.tcl), so that the repeaters' nets get the resistance-aware layers
set route_final_full 1

# The fill broadcast's registers in a fence in the middle channel of the strip, between the
# field SRAM pairs and just north of the clock root. Each of their nets reaches the same pin
# of all four lanes, whose fill pins lie 20 to 66 um in from the west and east edges; left
# to the placer, the registers sat by the input stream (x of 4.6 to 52.3 um), and the nets
# to the east lanes ran up to 184 um across (build of commit ad2cdc4), past the lanes' input
# budget. From the middle channel the pins of both sides are 29 to 94 um away across
# (runs/top_fill_fence.rst).
set place_fence {fill_*}
set fence_density 0.4
set fence_gap 6.0
proc place_fence_box {block area} {
  global macro_halo fence_density fence_gap
  set west [$block findInst u_field.u_field3.u_macro]
  set east [$block findInst u_field.u_field2.u_macro]
  if {$west eq "NULL" || $east eq "NULL"} {
    error "place fence: field SRAMs u_field3 and u_field2 not found"
  }
  set x0 [expr {[dbu_um [[$west getBBox] xMax]] + $macro_halo}]
  set x1 [expr {[dbu_um [[$east getBBox] xMin]] - $macro_halo}]
  set die [$block getDieArea]
  set centre [expr {([dbu_um [$die yMin]] + [dbu_um [$die yMax]]) / 2.0}]
  # Rows of 0.27 um; the box starts a gap above the root, which stands at the die's centre
  set y0 [expr {ceil(($centre + $fence_gap) / 0.27) * 0.27}]
  set y1 [expr {$y0 + ceil($area / $fence_density / ($x1 - $x0) / 0.27) * 0.27}]
  return [list $x0 $y0 $x1 $y1]
}

# The field SRAMs' clock buffers take, in the ECO pass that leaves the rest of the clock
# alone (flow/eco.tcl, 14_hold), the size and flavour whose lead at SS on the extracted
# wires comes nearest this target. The clock stage hangs them 50 ps ahead on placement
# parasitics, and the trims below the taps move their drivers after it: on the build of
# commit ad2cdc4 u_field3 led its 267 registers by 55.2 ps at SS against the budget's 50. The
# target leaves 10 ps for the reroute of the buffer's nets, which moved one lane SRAM by
# 6.9 ps after the same choice (runs/lane_sram_clock_tune.rst).
set sram_eco_lead 40.0
