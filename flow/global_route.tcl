# Global route, repair on its parasitics, antenna repair
source [file join [file dirname [info script]] openroad.tcl]

read_stage 7_cts {SS FF}
set ::clock_tree_built 1
read_constraints
apply_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment

# Overflow is reported and left to the detailed router, which is judged by its
# own violation count
pin_access
utl::teeStringBegin
global_route {*}$::route_flags -allow_congestion -congestion_report_file $build_dir/reports/8_groute.congestion.rpt -verbose
set log [utl::teeStringEnd]
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $log line overflow]} {
  error "no usage table in the global route report"
}
estimate_parasitics -global_routing
report_figures 8_groute_before_repair

# Repairs move cells, so each is followed by legalization and a reroute of what moved
set cap_margin [expr {[info exists route_cap_margin] ? $route_cap_margin : 0}]
repair_design -slew_margin $route_slew_margin -cap_margin $cap_margin
global_route {*}$::route_flags -start_incremental
detailed_placement
global_route {*}$::route_flags -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/8_groute.repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -verbose
repair_hold $hold_margin
if {[info exists route_repair_after_hold] && $route_repair_after_hold} {
  repair_design -slew_margin $route_slew_margin -cap_margin $cap_margin
}
global_route {*}$::route_flags -start_incremental
detailed_placement
global_route {*}$::route_flags -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/8_groute.repair_timing.rpt

# The kit has no antenna diode cell, so violations are only reported here and
# judged after the detailed route
check_placement -verbose
check_antennas -report_file $build_dir/reports/8_groute.antennas.rpt

estimate_parasitics -global_routing
report_clock_tree 8_groute
report_figures 8_groute
set file [open $build_dir/reports/8_groute.figures a]
puts $file "overflow $overflow"
close $file
write_guides $build_dir/8_groute.guide
write_db $build_dir/8_groute.odb
