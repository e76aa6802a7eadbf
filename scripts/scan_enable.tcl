# scan_en against its shift budget, from the level's port to every SE pin, at one corner in sta
set root_dir [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set level [setting LEVEL ""]
if {$level ni {pme_lane pme_top}} {
  error "scan enable: LEVEL must be pme_lane or pme_top"
}

# The top is read flat, with the lane netlist under every lane; flat_timing.tcl leaves scan_en free
# in shift. The lane is read alone, with its own constraints.
set ::env(SIGNOFF_MODE) shift
if {$level eq "pme_top"} {
  set flat_load_only 1
  source $root_dir/scripts/flat_timing.tcl
  set cells [get_cells -hierarchical *]
} else {
  set ::env(DESIGN) pme_lane
  source $root_dir/flow/common.tcl
  source $root_dir/scripts/own_verdict.tcl
  set corner [setting CORNER ""]
  if {$corner ni $corner_names} {
    error "scan enable: CORNER must be one of $corner_names"
  }
  set checks_dir [setting CHECKS_DIR $root_dir/build/checks]
  set netlist [setting LANE_NETLIST $root_dir/build/pme_lane/views/pme_lane.v]
  set spef [setting LANE_SPEF $root_dir/build/pme_lane/views/pme_lane_$corner.spef]
  foreach path [list $netlist $spef] {
    if {![file isfile $path]} {
      error "scan enable: no file $path"
    }
  }
  foreach lib [concat [stdcell_libs $corner] [sram_libs]] {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design pme_lane
  set ::clock_tree_built 1
  set ::pme_scan_en_free 1
  read_sdc $root_dir/constraints/pme_lane.sdc
  unset ::pme_scan_en_free
  read_spef $spef
  set cells [get_cells *]
}
set mode shift
set work_dir $checks_dir/scan_enable
file mkdir $work_dir

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# SE pins of scan flops and clock gates
set flop_pins {}
set gate_pins {}
foreach cell $cells {
  set master [get_property $cell ref_name]
  if {![string match SDF* $master] && ![string match ICG* $master]} {
    continue
  }
  set pin [get_pins -quiet [get_full_name $cell]/SE]
  if {[llength $pin] != 1} {
    error "scan enable: [get_full_name $cell] ($master) has no SE pin"
  }
  if {[string match SDF* $master]} {
    lappend flop_pins $pin
  } else {
    lappend gate_pins $pin
  }
}
set se_pins [concat $flop_pins $gate_pins]
if {[llength $flop_pins] == 0 || [llength $gate_pins] == 0} {
  error "scan enable: [llength $flop_pins] scan flops and [llength $gate_pins] clock gates found"
}

# Every SE pin must hang on the port's tree and be timed from it, for setup and for hold
set port [get_ports scan_en]
set reached {}
foreach pin [get_fanout -from $port -flat -endpoints_only] {
  dict set reached [get_full_name $pin] 1
}
set unreached {}
set untimed {}
set setup_worst {}
set hold_worst {}
foreach pin $se_pins {
  set name [get_full_name $pin]
  if {![dict exists $reached $name]} {
    lappend unreached $name
    continue
  }
  set setup [tcl::mathfunc::min [get_property $pin slack_max_rise] [get_property $pin slack_max_fall]]
  set hold [tcl::mathfunc::min [get_property $pin slack_min_rise] [get_property $pin slack_min_fall]]
  if {![finite $setup] || ![finite $hold]} {
    lappend untimed $name
    continue
  }
  if {$setup_worst eq "" || $setup < [lindex $setup_worst 0]} {
    set setup_worst [list $setup $name]
  }
  if {$hold_worst eq "" || $hold < [lindex $hold_worst 0]} {
    set hold_worst [list $hold $name]
  }
}
if {$setup_worst eq ""} {
  error "scan enable: no SE pin is timed from scan_en"
}

# Latest arrival at an SE pin, from the port's budget on
set paths [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  error "scan enable: no setup path from scan_en"
}
set path_end [lindex $paths 0]
set arrival [get_property [lindex [get_property $path_end points] end] arrival]
set required [expr {$arrival + [get_property $path_end slack]}]

set ok [expr {[llength $unreached] == 0 && [llength $untimed] == 0 && [lindex $setup_worst 0] >= 0 && [lindex $hold_worst 0] >= 0}]
set figures [list se_pins [llength $se_pins] scan_flop_pins [llength $flop_pins] clock_gate_pins [llength $gate_pins] \
  unreached [llength $unreached] untimed [llength $untimed] \
  setup_wns_ps [lindex $setup_worst 0] hold_wns_ps [lindex $hold_worst 0] \
  worst_arrival_ps $arrival worst_required_ps $required]

set stem $work_dir/scan_enable_${level}_$corner
set handle [open $stem.figures w]
foreach {name value} $figures {
  puts $handle [expr {[string match *_ps $name] ? [format "%s %.1f" $name $value] : "$name $value"}]
}
close $handle

set report [open $stem.rpt w]
puts $report "scan_en of $level in shift at $corner, left free from its port"
puts $report [format "%d SE pins: %d scan flops, %d clock gates; %d not on the port's tree, %d untimed" \
  [llength $se_pins] [llength $flop_pins] [llength $gate_pins] [llength $unreached] [llength $untimed]]
foreach name [lrange [concat $unreached $untimed] 0 19] {
  puts $report "  $name"
}
puts $report [format "worst setup %.1f ps at %s, worst hold %.1f ps at %s" {*}$setup_worst {*}$hold_worst]
close $report
report_checks -from $port -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $stem.rpt
report_checks -from $port -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $stem.rpt

puts [exec cat $stem.figures]
puts [format "scan enable %s %s: %d SE pins, %d off the tree, %d untimed; setup WNS %.1f ps, hold WNS %.1f ps; %s" \
  $level $corner [llength $se_pins] [llength $unreached] [llength $untimed] [lindex $setup_worst 0] [lindex $hold_worst 0] \
  [own::judge ${level}_scan_enable $ok]]
puts "report in $stem.rpt"
own::finish "scan enable $level $corner"
