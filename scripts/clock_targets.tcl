# Clock tree targets across both levels at one corner, on the flat block in func
set ::env(SIGNOFF_MODE) func
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set tap_spread_target 15.0
set insertion_target 595.0
set skew_target 100.0
set sram_lead_target 50.0
set local_spread_target 30.0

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

proc spread {values} {
  return [lindex [summary $values] end]
}

# Taps: the driver of each of the top's tap nets (clock_tap_BRANCH_QUADRANT), as the top's
# clock stage names them
set leaves {}
set tap_nets {}
foreach net [lsort [names [get_nets -quiet clock_tap_*]]] {
  if {![regexp {^clock_tap_[a-z]+_[ns][ew]$} $net]} {
    continue
  }
  set drivers [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "clock targets: tap net $net has [llength $drivers] drivers"
  }
  lappend leaves $net [lindex [clock_arrival $drivers] 0]
  lappend tap_nets $net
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
set tap_spread [spread $leaf_arrivals]

# Sinks of clk in the whole block: flops and SRAM clock pins, lanes included, clock gates left out
set groups {}
set late_all {}
set sink_level {}
set sink_arrival {}
foreach pin [all_registers -clock_pins -clock clk] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  lassign [clock_arrival $pin] arrival late
  set level [expr {[regexp {^(u_lane[0-3])/} [get_full_name $pin] -> lane] ? $lane : "top"}]
  set kind [expr {[string match fakeram* $cell] ? "srams" : "flops"}]
  dict lappend groups "$level $kind" $arrival
  dict set sink_level [get_full_name $pin] [list $level $kind]
  dict set sink_arrival [get_full_name $pin] $arrival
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
set flop_skew [spread $flops]

# SRAM lead: each SRAM's clock pin against the mean of the registers that drive its inputs,
# as the clock stages of both levels place it
set lead_rows {}
set leads {}
foreach pin [all_registers -clock_pins -clock clk] {
  set name [get_full_name $pin]
  if {![dict exists $sink_level $name] || [lindex [dict get $sink_level $name] 1] ne "srams"} {
    continue
  }
  set level [lindex [dict get $sink_level $name] 0]
  set inputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
  # get_fanin crashes (signal 11) when the list holds output pins
  set facing {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set start_name [get_full_name $start]
    if {[dict exists $sink_arrival $start_name] && [get_property $start direction] eq "input"} {
      lappend facing [dict get $sink_arrival $start_name]
    }
  }
  if {[llength $facing] == 0} {
    error "clock targets: no registers on clk drive $name"
  }
  set facing_mean [expr {[tcl::mathop::+ {*}$facing] / [llength $facing]}]
  set lead [expr {$facing_mean - [dict get $sink_arrival $name]}]
  dict lappend leads $level $lead
  lappend lead_rows [format "%-40s %6d %10.1f %10.1f %8.1f" $name [llength $facing] $facing_mean \
    [dict get $sink_arrival $name] $lead]
}

# Clock pins below a net, through buffers, inverters and clock gates. Anything else on the
# tree is returned apart, so that it is seen rather than dropped.
proc pins_below {net} {
  global sink_level
  set found {}
  set other {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[dict exists $sink_level $name]} {
      lappend found $name
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(BUF|INV|ICG|HB)} [get_property $cell ref_name]]} {
      lappend other $name
      continue
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set below [get_nets -quiet -of_objects $output]
      if {$below ne ""} {
        lassign [pins_below $below] more strays
        lappend found {*}$more
        lappend other {*}$strays
      }
    }
  }
  return [list $found $other]
}

# Strip trees: each top sink against the arrival at its own tap
set tap_rows {}
set local_flops {}
set local_all {}
set placed {}
set strays {}
foreach net $tap_nets {
  set tap_arrival [dict get $leaves $net]
  lassign [pins_below [get_nets $net]] pins other
  lappend strays {*}$other
  set tap_flops {}
  set tap_all {}
  foreach name $pins {
    set local [expr {[dict get $sink_arrival $name] - $tap_arrival}]
    lappend tap_all $local
    if {[lindex [dict get $sink_level $name] 1] eq "flops"} {
      lappend tap_flops $local
    }
    dict set placed $name $net
  }
  if {[llength $tap_flops] == 0} {
    error "clock targets: no registers below $net"
  }
  lappend local_flops {*}$tap_flops
  lappend local_all {*}$tap_all
  lassign [summary $tap_flops] tap_count tap_low tap_high tap_mean tap_spread_below
  lappend tap_rows [format "%-24s %8.1f %6d %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $net $tap_arrival \
    $tap_count [expr {[llength $tap_all] - $tap_count}] $tap_low $tap_mean $tap_high $tap_spread_below [spread $tap_all]]
}
set off_tap [lmap name [dict keys $sink_level] {
  expr {[lindex [dict get $sink_level $name] 0] eq "top" && ![dict exists $placed $name] ? $name : [continue]}
}]
set strip_spread [spread $local_flops]
set strip_spread_all [spread $local_all]

# Lane trees: each lane's sinks against the arrival at its clock pin
set lane_rows {}
set lane_spreads {}
foreach lane $lanes {
  set pin_arrival [dict get $leaves $lane/clk]
  set lane_flops [lmap value [dict get $groups "$lane flops"] { expr {$value - $pin_arrival} }]
  set lane_srams [lmap value [dict get $groups "$lane srams"] { expr {$value - $pin_arrival} }]
  lassign [summary $lane_flops] lane_count lane_low lane_high lane_mean lane_spread
  set lane_spread_all [spread [concat $lane_flops $lane_srams]]
  dict set lane_spreads $lane [list $lane_spread $lane_spread_all]
  lappend lane_rows [format "%-10s %8.1f %6d %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $lane $pin_arrival \
    $lane_count [llength $lane_srams] $lane_low $lane_mean $lane_high $lane_spread $lane_spread_all]
}
set lane_spread_max [tcl::mathfunc::max {*}[lmap {lane values} $lane_spreads { lindex $values 0 }]]
set lead_max [tcl::mathfunc::max {*}[concat {*}[dict values $leads]]]

# Report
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

lappend lines "strip trees: registers and SRAMs against their tap, ps" \
  [format "%-24s %8s %6s %6s %8s %8s %8s %8s %8s" tap arrival flops srams min mean max spread spread_all] \
  {*}$tap_rows ""
if {[llength $off_tap] > 0} {
  lappend lines "[llength $off_tap] top sinks below no tap: [join [lrange $off_tap 0 9] {, }]" ""
}
if {[llength $strays] > 0} {
  lappend lines "[llength $strays] pins on the strip trees that are neither sinks nor clock cells:\
    [join [lrange $strays 0 9] {, }]" ""
}
lappend lines "lane trees: registers and SRAMs against the lane's clock pin, ps" \
  [format "%-10s %8s %6s %6s %8s %8s %8s %8s %8s" lane pin flops srams min mean max spread spread_all] \
  {*}$lane_rows ""
lappend lines "SRAM lead: mean of the registers that drive each SRAM, less its clock arrival, ps" \
  [format "%-40s %6s %10s %10s %8s" sram drivers registers sram lead] {*}$lead_rows ""

# Figure, value, target and the pending key of a miss
set verdicts [list tap_spread_ps $tap_spread $tap_spread_target pme_top_tap_spread \
  insertion_max_ps $high $insertion_target pme_top_insertion_delay skew_ps $skew $skew_target pme_top_skew]
foreach level [concat top $lanes] {
  lappend verdicts sram_lead_${level}_ps [tcl::mathfunc::max {*}[dict get $leads $level]] $sram_lead_target \
    [expr {$level eq "top" ? "pme_top_sram_lead" : "pme_lane_sram_lead"}]
}
dict for {lane values} $lane_spreads {
  lappend verdicts lane_spread_${lane}_ps [lindex $values 0] $local_spread_target pme_lane_register_spread
}
lappend verdicts strip_spread_ps $strip_spread $local_spread_target pme_top_strip_spread
foreach {name value target key} $verdicts {
  lappend lines [format "%s %.1f (target at most %.0f, %s)" $name $value $target [own::judge $key [expr {$value <= $target}]]]
}
lappend lines [format "insertion_late_max_ps %.1f (latest late arrival, for reference)" $late_max]
lappend lines [format "skew_flops_ps %.1f (flops alone, the SRAMs being clocked early on purpose)" $flop_skew]
dict for {lane values} $lane_spreads {
  lappend lines [format "lane_spread_${lane}_with_srams_ps %.1f (registers and SRAMs)" [lindex $values 1]]
}
lappend lines [format "strip_spread_with_srams_ps %.1f (registers and SRAMs)" $strip_spread_all]
lappend lines [format "skew_parts_ps %.1f (largest SRAM lead, lane or strip spread, and tap spread added up)" \
  [expr {$lead_max + max($lane_spread_max, $strip_spread) + $tap_spread}]]

set stem $work_dir/clock_targets_$corner
set handle [open $stem.txt w]
puts $handle [join $lines "\n"]
close $handle

set figures [list taps $taps lane_pins [llength $lanes] tap_spread_ps $tap_spread insertion_max_ps $high \
  skew_ps $skew sinks $count insertion_late_max_ps $late_max skew_flops_ps $flop_skew]
foreach level [concat top $lanes] {
  lassign [summary [dict get $leads $level]] - lead_low lead_high lead_mean
  lappend figures sram_lead_${level}_ps $lead_high sram_lead_${level}_min_ps $lead_low sram_lead_${level}_mean_ps $lead_mean
}
dict for {lane values} $lane_spreads {
  lappend figures lane_spread_${lane}_ps [lindex $values 0] lane_spread_${lane}_with_srams_ps [lindex $values 1]
}
lappend figures strip_spread_ps $strip_spread strip_spread_with_srams_ps $strip_spread_all \
  strip_sinks_off_tap [llength $off_tap]
set handle [open $stem.figures w]
foreach {name value} $figures {
  puts $handle [expr {[string match *_ps $name] ? [format "%s %.1f" $name $value] : "$name $value"}]
}
close $handle
puts [join $lines "\n"]

# H-tree table: each leaf's arrival, the spread and the insertion at every corner measured so
# far, one column a corner
set handle [open $work_dir/htree_$corner.figures w]
dict for {name arrival} $leaves {
  puts $handle [format "%s %.1f" $name $arrival]
}
puts $handle [format "leaf_spread %.1f" $tap_spread]
puts $handle [format "leaf_max %.1f" [tcl::mathfunc::max {*}$leaf_arrivals]]
puts $handle [format "insertion_max %.1f" $high]
close $handle

set columns {}
foreach name $corner_names {
  set path $work_dir/htree_$name.figures
  if {![file exists $path]} {
    continue
  }
  set handle [open $path]
  set values {}
  foreach line [split [string trim [read $handle]] "\n"] {
    dict set values {*}[regexp -all -inline {\S+} $line]
  }
  close $handle
  lappend columns $name $values
}
set rows [list [format "%-24s" leaf_ps] {*}[lmap {name values} $columns { format %8s $name }]]
set rows [list [join $rows ""]]
foreach key [dict keys [dict get $columns $corner]] {
  set row [format "%-24s" $key]
  foreach {name values} $columns {
    append row [format %8s [expr {[dict exists $values $key] ? [dict get $values $key] : "-"}]]
  }
  lappend rows $row
}
set handle [open $work_dir/htree.txt w]
puts $handle "H-tree leaves of the flat block: arrival at each strip tap's driver and at each lane's clock pin,"
puts $handle "their spread, the latest leaf and the latest sink (insertion), ps; a corner not yet run is left out"
puts $handle ""
puts $handle [join $rows "\n"]
close $handle
puts "H-tree table in $work_dir/htree.txt"

own::finish "clock targets $corner"
