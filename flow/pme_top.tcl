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
