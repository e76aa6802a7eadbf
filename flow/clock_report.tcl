# Clock tree figures of the top at one corner
if {![info exists clock_report_procs_only]} {
  source [file join [file dirname [info script]] openroad.tcl]
}

set lane_latency_default [expr {[info exists ::env(LANE_LATENCY)] ? $::env(LANE_LATENCY) : 250.0}]
set leaf_spread_target 15.0
set insertion_target 595.0
set skew_target 100.0

# The lane's latency below its clock pin, one line a corner, as the lane's views stage
# writes it. LANE_LATENCY stands in only while the file does not exist.
proc lane_latency {corner default} {
  global lane_dir
  set file [file join [file dirname $lane_dir] reports clock_latency.txt]
  if {![file exists $file]} {
    if {[info exists ::env(LANE_LATENCY)]} {
      return [list $default "given, $file not written yet"]
    }
    error "no lane latency: $file is missing and LANE_LATENCY is not set"
  }
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^corner\s+(\S+)\s+latency_ps\s+([0-9]+(?:\.[0-9]*)?)\s*$} $line -> name value]} {
      error "$file: cannot read '$line'"
    }
    if {$name eq $corner} {
      return [list $value "from $file"]
    }
  }
  error "$file has no line for corner $corner"
}

# Late arrival of the rising clock edge at a pin, as the lane counts its latency
proc clock_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  if {$late eq "" || abs($late) > 1e9} {
    error "[get_full_name $pin] has no clock arrival"
  }
  return $late
}

proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

# H-tree leaves: the driver of each strip tap net, and each lane's clock pin
proc tree_leaves {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [lsort -command by_name [$block getNets]] {
    if {![regexp {^clock_tap_([a-z]+_[ns][ew])$} [$net getName] -> name]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves tap_$name [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  foreach inst [lsort -command by_name [block_macros $block]] {
    if {[[$inst getMaster] getName] ne "pme_lane"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend leaves [$inst getName] [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $leaves
}

proc summary {name values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%-12s %6d %8.1f %8.1f %8.1f %8.1f" $name [llength $values] $low $high \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]]
}

proc verdict {value target {scope ""}} {
  return [format "%.1f (target %.0f, %s%s)" $value $target [expr {$value <= $target ? "met" : "missed"}] \
    [expr {$scope eq "" ? "" : ", $scope"}]]
}

proc write_clock_report {file corner lane_latency latency_source} {
  global leaf_spread_target insertion_target skew_target
  set leaves [tree_leaves]
  set taps [llength [lsearch -all [dict keys $leaves] tap_*]]
  set lanes [expr {[dict size $leaves] - $taps}]
  if {$taps == 0 || $lanes == 0} {
    error "clock report: $taps strip taps and $lanes lane pins found, so the tree is missing"
  }

  set lines [list "corner $corner" "lane_latency_ps [expr {$lane_latency eq {} ? "-" : $lane_latency}] ($latency_source)" ""]
  lappend lines [format "%-24s %10s" leaf arrival_ps]
  set arrivals {}
  dict for {name pin} $leaves {
    set arrival [clock_arrival $pin]
    lappend arrivals $arrival
    lappend lines [format "%-24s %10.1f" $name $arrival]
  }
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  lappend lines "" "leaf_spread_ps [verdict $spread $leaf_spread_target]" ""

  # Sinks of clk; a lane's flops count at its pin plus its latency
  set groups {flops {} srams {} lane_flops {}}
  foreach pin [all_registers -clock_pins -clock clk] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$cell eq "pme_lane"} {
      dict lappend groups lane_flops $arrival
    } elseif {[string match fakeram* $cell]} {
      dict lappend groups srams $arrival
    } else {
      dict lappend groups flops $arrival
    }
  }
  dict for {group values} $groups {
    if {[llength $values] == 0} {
      error "clock report: no $group on clk"
    }
  }
  lappend lines [format "%-12s %6s %8s %8s %8s %8s" sinks count min_ps max_ps mean_ps spread_ps]
  lappend lines [summary flops [dict get $groups flops]] [summary srams [dict get $groups srams]]
  set all [concat [dict get $groups flops] [dict get $groups srams]]
  if {$lane_latency ne {}} {
    set lane_flops [lmap value [dict get $groups lane_flops] { expr {$value + $lane_latency} }]
    lappend lines [summary lane_flops $lane_flops]
    set all [concat $all $lane_flops]
    set scope all
  } else {
    lappend lines [format "%-12s %6d %8s (no lane latency at this corner)" lane_flops [llength [dict get $groups lane_flops]] -]
    set scope top_only
  }
  lappend lines [summary $scope $all]
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  lappend lines "" "insertion_max_ps [verdict $high $insertion_target $scope]" \
    "skew_ps [verdict [expr {$high - $low}] $skew_target $scope]"

  set register_clock [lmap pin [all_registers -clock_pins -clock clk_reg] { clock_arrival $pin }]
  if {[llength $register_clock] > 0} {
    lappend lines "" [format "%-12s %6s %8s %8s %8s %8s" sinks count min_ps max_ps mean_ps spread_ps] \
      [summary clk_reg $register_clock]
  }

  set handle [open $file w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
}

# One corner a session, on the built tree
if {![info exists clock_report_procs_only]} {
  set corner $::env(CORNER)
  read_stage 7_cts $corner
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -placement
  lassign [lane_latency $corner $lane_latency_default] latency source
  write_clock_report $build_dir/reports/clock_tree_$corner.txt $corner $latency $source
}
