# Detailed route and filler cells
source [file join [file dirname [info script]] openroad.tcl]

read_stage 8_groute {SS FF}
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
read_guides $build_dir/8_groute.guide

detailed_route -output_drc $build_dir/reports/9_route.drc.rpt -output_maze $build_dir/reports/9_route.maze.log \
  -save_guide_updates -verbose 1

# Rerouted nets can break the antenna rule again
set antenna_violations [check_antennas -report_file $build_dir/reports/9_route.antennas.rpt]
if {$antenna_violations > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $build_dir/reports/9_route.drc.rpt -verbose 1
  check_antennas -report_file $build_dir/reports/9_route.antennas.rpt
}

filler_placement [fill_cells]
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_figures 9_route
write_db $build_dir/9_route.odb
