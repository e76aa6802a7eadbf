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

# The top holds each lane input to its budget here already, so that the repairs below
# (and the final route's layer choice) see it; before, only the ECO set the budgets, and on
# the top of commit 8dcc337 it found 94 lane inputs up to 141.9 ps past them on the routed
# wires, which its repair could not rebuffer (RSZ-0075)
set block [ord::get_db_block]
set budget_tag "global route"
source [file join [file dirname [info script]] lane_budgets.tcl]

# A level with SRAMs clocked ahead of their registers sizes their clock buffers here, on the
# parasitics of global route, before the repairs measure hold against them. A buffer that
# grew is legalized and its nets routed again.
if {[info exists sram_route_lead]} {
  source [file join [file dirname [info script]] sram_clock_tune.tcl]
  global_route {*}$::route_flags -start_incremental
  set lines [tune_sram_clocks $sram_route_lead]
  detailed_placement
  global_route {*}$::route_flags -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/8_groute.sram_clocks.rpt
  # After a cell swap on global-route parasitics the repairs stop (EST-0104, inconsistent
  # parasitics state) unless the parasitics are estimated once from placement first
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  lappend lines "" "after legalization and incremental route:"
  lappend lines {*}[report_sram_leads $sram_route_lead]
  set file [open $build_dir/reports/8_groute.sram_clocks.txt w]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]
}

# Repairs move cells, so each is followed by legalization and a reroute of what moved.
# A level that sets route_repair_parasitics to placement runs repair_design on placement
# parasitics, inside the incremental route: on the top with its 320 ps design slew limit,
# repair_design on global-route parasitics stopped the router in both of its calls on
# GRT-0183 (heap underflow in 3D maze routing, on the plain two-pin net _05605_), and on
# placement parasitics outside the incremental route the detailed placement after it
# crashed (runs/clock_trims_and_hold_budget.rst). The lane repairs on global-route
# parasitics, as its signed-off builds did.
set cap_margin [expr {[info exists route_cap_margin] ? $route_cap_margin : 0}]
set repair_on_placement [expr {[info exists route_repair_parasitics] && $route_repair_parasitics eq "placement"}]
if {$repair_on_placement} {
  estimate_parasitics -placement
  global_route {*}$::route_flags -start_incremental
  repair_design -slew_margin $route_slew_margin -cap_margin $cap_margin
} else {
  repair_design -slew_margin $route_slew_margin -cap_margin $cap_margin
  global_route {*}$::route_flags -start_incremental
}
detailed_placement
global_route {*}$::route_flags -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/8_groute.repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -verbose
repair_hold $hold_margin
if {$repair_on_placement} {
  global_route {*}$::route_flags -start_incremental
  if {[info exists route_repair_after_hold] && $route_repair_after_hold} {
    estimate_parasitics -placement
    repair_design -slew_margin $route_slew_margin -cap_margin $cap_margin
  }
} else {
  if {[info exists route_repair_after_hold] && $route_repair_after_hold} {
    repair_design -slew_margin $route_slew_margin -cap_margin $cap_margin
  }
  global_route {*}$::route_flags -start_incremental
}
detailed_placement
global_route {*}$::route_flags -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/8_groute.repair_timing.rpt

# The incremental router lays each net that the repairs made on the lowest layers with room,
# whatever its length: on the top of commit 8dcc337 a 115 um net between two repeaters of
# a lane input ran on M2 and the next one 97 um on M3, and u_lane2/fill_data[55] took
# 267 ps from its register's inverter to the lane's pin at SS, against 105 ps for the
# unbuffered net that the first, resistance-aware route laid on M4 to M7 on the build of
# commit ac5748c. A probe route of every net from scratch on that stage's database laid
# the first of those nets on M4. A level that sets route_final_full routes every net once
# more from scratch here, with its own flags.
if {[info exists route_final_full] && $route_final_full} {
  utl::teeStringBegin
  global_route {*}$::route_flags -allow_congestion -congestion_report_file $build_dir/reports/8_groute.final.rpt -verbose
  set log [utl::teeStringEnd]
  if {![regexp -line {^Total\s.*\s(\d+)\s*$} $log line overflow]} {
    error "no usage table in the final global route report"
  }
}

# The kit has no antenna diode cell, so violations are only reported here and
# judged after the detailed route
check_placement -verbose
check_antennas -report_file $build_dir/reports/8_groute.antennas.rpt

estimate_parasitics -global_routing
if {[info exists sram_route_lead]} {
  set lines [list "" "after the repairs, flavours only:" {*}[tune_sram_clocks $sram_route_lead 0]]
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  lappend lines "" "at the end of the stage:" {*}[report_sram_leads $sram_route_lead]
  set file [open $build_dir/reports/8_groute.sram_clocks.txt a]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]
}
report_clock_tree 8_groute
report_figures 8_groute
set file [open $build_dir/reports/8_groute.figures a]
puts $file "overflow $overflow"
close $file
write_guides $build_dir/8_groute.guide
write_db $build_dir/8_groute.odb
