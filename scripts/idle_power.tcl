# Standard-cell power of the flat block for one run's activity, in sta
set root_dir [file dirname [file dirname [file normalize [info script]]]]
set ::env(DESIGN) pme_top
source $root_dir/flow/common.tcl

foreach name {CORNER TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF SAIF SAIF_SCOPE POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "idle power: $name is not set"
  }
}
set corner $::env(CORNER)
foreach path [list $::env(TOP_NETLIST) $::env(LANE_NETLIST) $::env(TOP_SPEF) $::env(LANE_SPEF) $::env(SAIF)] {
  if {![file isfile $path]} {
    error "idle power: no file $path"
  }
}

proc names {objects} {
  return [lmap object $objects { get_full_name $object }]
}

# Libraries and the two netlists, linked flat
foreach lib [concat [stdcell_libs $corner] [sram_libs]] {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pme_top

set lanes [lsort [names [get_cells u_lane*]]]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  error "idle power: lanes found are '$lanes'"
}
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_SPEF)
}
set ::clock_tree_built 1
read_sdc $root_dir/constraints/pme_top.sdc

read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp -line {^\s*saif\s+(\d+)\s*$} $annotation -> annotated] || ![regexp -line {^\s*unannotated\s+(\d+)\s*$} $annotation -> unannotated]} {
  error "idle power: no pin activity read from $::env(SAIF)"
}

# Whole design, then the SRAMs alone; their difference is the standard cells
proc power_json {args} {
  sta::redirect_string_begin
  report_power -format json -digits 6 {*}$args
  return [sta::redirect_string_end]
}
proc field {text group name} {
  set pattern [format {"%s"\s*:\s*\{[^\}]*"%s"\s*:\s*([-0-9.eE+]+)} $group $name]
  if {![regexp $pattern $text -> value]} {
    error "idle power: no $group $name in the power report"
  }
  return $value
}
set design_report [power_json]
puts $design_report
set total [field $design_report Total total]
set leakage [field $design_report Total leakage]

set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $srams] != 40} {
  error "idle power: [llength $srams] SRAM instances, not 40"
}
set macro_total 0.0
set macro_leakage 0.0
foreach inst $srams {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leak inst_total
  set macro_total [expr {$macro_total + $inst_total}]
  set macro_leakage [expr {$macro_leakage + $leak}]
}

set handle [open $::env(POWER_OUT) w]
puts $handle [format "{\"total_mw\": %.6f, \"macros_mw\": %.6f, \"cells_mw\": %.6f, \"cells_leakage_mw\": %.6f, \"annotated_pins\": %d, \"unannotated_pins\": %d}" \
  [expr {$total * 1e3}] [expr {$macro_total * 1e3}] [expr {($total - $macro_total) * 1e3}] \
  [expr {($leakage - $macro_leakage) * 1e3}] $annotated $unannotated]
close $handle
