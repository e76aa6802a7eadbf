# Trial global route of the placed block
source [file join [file dirname [info script]] openroad.tcl]

read_stage 6_dplace SS
read_constraints
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

utl::teeStringBegin
set iterations [expr {[info exists ::env(CONGESTION_ITERATIONS)] ? $::env(CONGESTION_ITERATIONS) : 50}]
global_route -allow_congestion -congestion_iterations $iterations \
  -congestion_report_file $build_dir/reports/congestion.rpt -verbose
set log [utl::teeStringEnd]

# Overflow from the usage table's total line
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $log line overflow]} {
  error "no usage table in the global route report"
}
estimate_parasitics -global_routing
report_figures 7_groute
set file [open $build_dir/reports/7_groute.figures a]
puts $file "overflow $overflow"
close $file
write_db $build_dir/7_groute.odb
if {$overflow > 0} {
  error "global route overflows on $overflow edges"
}
