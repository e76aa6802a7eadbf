# Lane partition settings

set top_module pme_lane
set clock_period 1176
set rtl_files [lsort [glob -nocomplain $root_dir/rtl/pme_pkg.sv $root_dir/rtl/pme_lane*.sv $root_dir/rtl/pme_sram_*.sv]]
set blackboxes {}

# Floorplan
set core_utilization 0.53
set core_aspect 1.4
set core_margin 1.08
set macro_halo 2.0
set pin_channel 14.0
set pin_edge bottom
set channel_mouth 15.0
# The upper bank's lowest read pin sits 48 nm above its edge, too close to the lower
# bank's obstruction for a wire to reach it, so the two levels stand apart. The gap
# is eight rows, the least that keeps the lower bank's pins on the M4 tracks.
set window_stack_gap 2.16

# Routing
set min_layer M2
set max_layer M5
set max_fanout 32
set min_clock_layer M4
# One layer only: no place puts a mirrored copy's M3 and M5 pins on track together
set pin_layers_vertical {M5}
set pin_layers_horizontal {M4}

# Placement
set place_density 0.62

# Clock tree
set clock_root_cell BUFx12_ASAP7_75t_$first_vt
set clock_buffer_cells [list BUFx4_ASAP7_75t_$first_vt BUFx8_ASAP7_75t_$first_vt BUFx12_ASAP7_75t_$first_vt]
# SRAM clocks lead the registers' mean by the first at the clock stage. Global route and the
# hold ECO then size each SRAM's clock buffer so that it leads the registers that drive it by
# the second, 15 ps inside the 50 ps of the skew budget for what routing moves
set sram_clock_lead 50.0
set sram_route_lead 35.0
set hold_margin 10.0
set sram_clock_cell BUFx4_ASAP7_75t_$first_vt
# The hold ECO closes up the registers' clock arrivals on the extracted wires, by flavour, to
# within this much at SS (flow/register_clock_trim.tcl); the skew budget gives a lane's own
# tree 30 ps
set register_trim_goal 15.0

# Global route: capacity kept back on every layer for the detailed router
set routing_adjustment 0.25

# Repair after global route keeps margins for what extraction adds. The lane lost
# 14 ps of setup and four pins went over the slew limit from there to extraction.
set route_slew_margin 20
set route_setup_margin 15.0
