# Clock tree targets across both levels at one corner, on the flat block in func
set ::env(SIGNOFF_MODE) func
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set tap_spread_target 15.0
set insertion_target 595.0
set skew_target 100.0

# Rising edge midway between early and late, as the top's own clock report takes it
proc clock_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e9 || abs($early) > 1e9} {
    error "clock targets: [get_full_name $pin] has no clock arrival"
  }
  return [list [expr {($late + $early) / 2.0}] $late]
}

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]]
}

# Taps: the driver of each of the top's tap nets (clock_tap_BRANCH_QUADRANT), as the top's
# clock stage names them
set leaves {}
foreach net [lsort [names [get_nets -quiet clock_tap_*]]] {
  if {![regexp {^clock_tap_[a-z]+_[ns][ew]$} $net]} {
    continue
  }
  set drivers [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "clock targets: tap net $net has [llength $drivers] drivers"
  }
  lappend leaves $net [lindex [clock_arrival $drivers] 0]
}
set taps [expr {[llength $leaves] / 2}]
if {$taps == 0} {
  error "clock targets: no tap nets clock_tap_* in $top_netlist"
}

# A lane's clock pin has no timing node of its own in a flat netlist, so its arrival is taken
# at the lane's first load on that net, a buffer beside the pin
foreach lane $lanes {
  set loads [lmap pin [get_pins -quiet -of_objects [get_nets $lane/clk] -filter "direction == input"] {
    expr {[string match $lane/* [get_full_name $pin]] ? $pin : [continue]}
  }]
  if {[llength $loads] == 0} {
    error "clock targets: nothing inside $lane on its clock pin"
  }
  set arrivals [lmap pin $loads { lindex [clock_arrival $pin] 0 }]
  lappend leaves $lane/clk [tcl::mathfunc::min {*}$arrivals]
}
set leaf_arrivals [dict values $leaves]
set tap_spread [expr {[tcl::mathfunc::max {*}$leaf_arrivals] - [tcl::mathfunc::min {*}$leaf_arrivals]}]

# Sinks of clk in the whole block: flops and SRAM clock pins, lanes included, clock gates left out
set groups {}
set late_all {}
foreach pin [all_registers -clock_pins -clock clk] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  lassign [clock_arrival $pin] arrival late
  set level [expr {[regexp {^(u_lane[0-3])/} [get_full_name $pin] -> lane] ? $lane : "top"}]
  set kind [expr {[string match fakeram* $cell] ? "srams" : "flops"}]
  dict lappend groups "$level $kind" $arrival
  lappend late_all $late
}
foreach group {{top flops} {top srams}} {
  if {![dict exists $groups $group]} {
    error "clock targets: no $group on clk"
  }
}
foreach lane $lanes {
  if {![dict exists $groups "$lane flops"] || ![dict exists $groups "$lane srams"]} {
    error "clock targets: no flops or SRAMs of $lane on clk"
  }
}
set all [concat {*}[dict values $groups]]
lassign [summary $all] count low high mean skew
set late_max [tcl::mathfunc::max {*}$late_all]
set flops [concat {*}[dict values [dict filter $groups key {* flops}]]]
set flop_skew [lindex [summary $flops] end]

set lines [list "clock targets, corner $corner, mode func, flat" ""]
lappend lines [format "%-24s %10s" leaf arrival_ps]
dict for {name arrival} $leaves {
  lappend lines [format "%-24s %10.1f" $name $arrival]
}
lappend lines "" [format "%-16s %6s %8s %8s %8s %8s" sinks count min_ps max_ps mean_ps spread_ps]
foreach group [lsort [dict keys $groups]] {
  lappend lines [format "%-16s %6d %8.1f %8.1f %8.1f %8.1f" $group {*}[summary [dict get $groups $group]]]
}
lappend lines [format "%-16s %6d %8.1f %8.1f %8.1f %8.1f" all $count $low $high $mean $skew] ""
set verdicts {}
foreach {name value target} [list tap_spread_ps $tap_spread $tap_spread_target insertion_max_ps $high $insertion_target \
                               skew_ps $skew $skew_target] {
  set met [expr {$value <= $target}]
  lappend verdicts $met
  lappend lines [format "%s %.1f (target at most %.0f, %s)" $name $value $target [expr {$met ? "met" : "missed"}]]
}
lappend lines [format "insertion_late_max_ps %.1f (latest late arrival, for reference)" $late_max]
lappend lines [format "skew_flops_ps %.1f (flops alone, the SRAMs being clocked early on purpose)" $flop_skew]

set stem $work_dir/clock_targets_$corner
set handle [open $stem.txt w]
puts $handle [join $lines "\n"]
close $handle
set handle [open $stem.figures w]
puts $handle [format "taps %d\nlane_pins %d\ntap_spread_ps %.1f\ninsertion_max_ps %.1f\nskew_ps %.1f\nsinks %d\ninsertion_late_max_ps %.1f\nskew_flops_ps %.1f" \
  $taps [llength $lanes] $tap_spread $high $skew $count $late_max $flop_skew]
close $handle
puts [join $lines "\n"]
