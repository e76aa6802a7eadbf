# Global placement and electrical repair
source [file join [file dirname [info script]] openroad.tcl]

read_stage 4_pdn SS
read_constraints
check_constraints
apply_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

global_placement -timing_driven -routability_driven -density $place_density

# Port buffers, then slew, capacitance and fanout. The SDC sets no fanout limit; ours
# splits scan_en, the reset and the slot enable, which reach every register.
estimate_parasitics -placement
buffer_ports
set_max_fanout $max_fanout [current_design]
repair_design

# Cells are not on rows before legalization, so the grid is checked without them
check_macros
check_supplies -floorplanning
report_figures 5_gplace
write_db $build_dir/5_gplace.odb
