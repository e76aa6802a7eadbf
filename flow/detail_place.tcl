# Setup repair and legal placement
source [file join [file dirname [info script]] openroad.tcl]

read_stage 5_stitch SS
read_constraints
apply_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_timing -setup -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_macros
check_supplies
report_figures 6_dplace
write_db $build_dir/6_dplace.odb
