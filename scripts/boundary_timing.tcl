# Lane edges in all four placements against the lane's port budgets, one mode and one corner
# a session in sta
# The lanes run on clk alone, and their budgets count against it. In shift the top's SDC also
# gives scan_en an input delay against clk_reg, for chain 3, whose early arrivals would be read
# against a lane's clock, so it is left out here.
set flat_load_only 1
set ::pme_scan_en_clk_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
unset ::pme_scan_en_clk_only

set top_def [expr {[info exists ::env(TOP_DEF)] ? $::env(TOP_DEF) : "$root_dir/build/pme_top/final.def"}]
set lane_order [expr {[info exists ::env(LANES)] ? $::env(LANES) : "u_lane0 u_lane1 u_lane2 u_lane3"}]
set work_dir $checks_dir/boundary_timing
file mkdir $work_dir

# clk and clk_reg share no period, which OpenSTA repeats on every path search. The crossings
# between them are bounded by set_max_delay in the top's SDC.
suppress_msg 1010

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc worst_slack {label delay selection} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$selection]
  if {[llength $paths] == 0} {
    error "boundary timing: no [dict get {max setup min hold} $delay] path for $label"
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![finite $slack]} {
    error "boundary timing: no slack on the worst $delay path for $label"
  }
  return $slack
}

# Lane instances, in the order in which the handoff chains them
foreach lane $lane_order {
  if {$lane ni $lanes} {
    error "boundary timing: no lane instance $lane (the netlist has $lanes)"
  }
}
if {[llength $lane_order] < 2 || [llength [lsort -unique $lane_order]] != [llength $lane_order]} {
  error "boundary timing: lane order '$lane_order' is not a chain of distinct lanes"
}

# Placement of each lane in the top's DEF
set def_orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MX90 FE MY90}
set placements {}
set channel [open [required $top_def]]
while {[gets $channel line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set centre_x [expr {($x0 + $x1) / 2.0}]
    set centre_y [expr {($y0 + $y1) / 2.0}]
  }
  if {[regexp {^\s*- (\S+) pme_lane \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name x y orient]} {
    dict set placements $name [list $x $y $orient]
  }
  if {[string match {END COMPONENTS*} $line]} {
    break
  }
}
close $channel
if {![info exists centre_x]} {
  error "boundary timing: no DIEAREA in $top_def"
}
foreach lane $lane_order {
  if {![dict exists $placements $lane]} {
    error "boundary timing: $lane is not placed in $top_def"
  }
  lassign [dict get $placements $lane] x y orient
  if {![dict exists $def_orients $orient]} {
    error "boundary timing: $lane has orientation $orient"
  }
  dict set orientation $lane [dict get $def_orients $orient]
  dict set quadrant $lane "[expr {$y >= $centre_y ? "N" : "S"}][expr {$x >= $centre_x ? "E" : "W"}]"
}

# Registers and clock gates, the top's and each lane's
set top_registers {}
set lane_registers {}
foreach cell [all_registers -cells] {
  if {[regexp {^(u_lane\d+)/} [get_full_name $cell] -> lane]} {
    dict lappend lane_registers $lane $cell
  } else {
    lappend top_registers $cell
  }
}
set top_gates {}
set lane_gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  if {[regexp {^(u_lane\d+)/} [get_full_name $cell] -> lane]} {
    dict lappend lane_gates $lane $cell
  } else {
    lappend top_gates $cell
  }
}
set top_ends [concat $top_registers $top_gates]
if {[llength $top_registers] == 0} {
  error "boundary timing: no registers in the top"
}
foreach lane $lane_order {
  if {![dict exists $lane_registers $lane]} {
    error "boundary timing: no registers in $lane"
  }
  dict set lane_ends $lane [concat [dict get $lane_registers $lane] [expr {[dict exists $lane_gates $lane] ? [dict get $lane_gates $lane] : {}}]]
}

# The lane's budgets count from the mean clock arrival at its flops, measured here in the
# flat tree, midway between early and late as at_mean_arrival takes it. SRAMs and clock
# gates are no part of that mean.
set clock_sums {}
foreach pin [all_registers -clock_pins -clock clk] {
  if {![regexp {^(u_lane\d+)/} [get_full_name $pin] -> lane]} {
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $cell] || [string match ICG* $cell]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![finite $late] || ![finite $early]} {
    error "boundary timing: [get_full_name $pin] has no clock arrival"
  }
  dict lappend clock_sums $lane [expr {($late + $early) / 2.0}]
}
foreach lane $lane_order {
  if {![dict exists $clock_sums $lane]} {
    error "boundary timing: no flop of $lane on clk"
  }
  set arrivals [dict get $clock_sums $lane]
  dict set clock_mean $lane [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Half the spread between late and early at the lane's clock pin, taken at the lane's first
# load on that net
foreach lane $lane_order {
  set spreads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $lane/clk]] {
    if {![string match $lane/*/* [get_full_name $pin]] || [get_property $pin direction] ne "input"} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[finite $late] && [finite $early]} {
      lappend spreads [list $early [expr {($late - $early) / 2.0}]]
    }
  }
  if {[llength $spreads] == 0} {
    error "boundary timing: no clock arrival inside $lane on its clock pin"
  }
  dict set clock_ocv $lane [lindex [lsort -real -index 0 $spreads] 0 1]
}

# Lane port groups as the lane's SDC budgets them: patterns, direction, max and min delay
set port_groups [list \
  strip_in {rst ctl_* fill_* cur_offset* nbr_offset*} in $pme::lane_input 0 \
  strip_out {win_valid win_offset* sts_busy} out $pme::lane_output $pme::lane_output_hold \
  scan_in {scan_en scan_in*} in [expr {$pme::port_input + $pme::scan_feedthrough}] 0 \
  scan_out {scan_out*} out [expr {$pme::port_output + $pme::scan_feedthrough}] 0]

proc port_pins {lane patterns} {
  set found {}
  foreach pin [get_pins $lane/*] {
    set port [string range [get_full_name $pin] [string length $lane/] end]
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend found $pin
        break
      }
    }
  }
  return $found
}

foreach lane $lane_order {
  set grouped 0
  foreach {group patterns direction - -} $port_groups {
    set pins [port_pins $lane $patterns]
    if {[llength $pins] == 0} {
      error "boundary timing: $lane has no pins in $group ($patterns)"
    }
    foreach pin $pins {
      if {[get_property $pin direction] ne "${direction}put"} {
        error "boundary timing: [get_full_name $pin] is no ${direction}put"
      }
    }
    dict set group_pins $lane $group $pins
    incr grouped [llength $pins]
  }
  set all [llength [get_pins $lane/*]]
  if {$grouped != $all - 1} {
    error "boundary timing: $lane has $all pins, $grouped of them in a budget group besides clk"
  }
}

# The cells on the lane's side of each port net: the first loads inside the lane on an input,
# the lane's driver on an output
proc inner_pins {port_pins direction} {
  set found {}
  foreach port_pin $port_pins {
    set name [get_full_name $port_pin]
    set lane [lindex [split $name /] 0]
    set inner [lmap pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
      expr {[string match $lane/*/* [get_full_name $pin]] && [get_property $pin direction] eq "${direction}put" ? $pin : [continue]}
    }]
    if {[llength $inner] == 0} {
      error "boundary timing: no cell inside the lane on $name"
    }
    lappend found {*}$inner
  }
  return $found
}

# Each path is split where it meets the lane's own cell on the port net, a transition at a
# time, so that the two sides add up to the slack through that pin. The budget point is the
# time the lane's SDC gives the port: the latest arrival (setup) and earliest change (hold)
# on an input, the required times on an output.
proc split_slack {pins direction setup_point hold_point {targets {}}} {
  global misses
  set lane_setup {}
  set top_setup {}
  set lane_hold {}
  set top_hold {}
  set timed 0
  array set counts {lane_setup 0 top_setup 0 lane_hold 0 top_hold 0}
  foreach pin $pins {
    set pin_timed 0
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      set slack [get_property $pin slack_max_$edge]
      if {[finite $arrival] && [finite $slack]} {
        set pin_timed 1
        set required [expr {$arrival + $slack}]
        if {$direction eq "in"} {
          lappend lane_setup [expr {$required - $setup_point}]
          lappend top_setup [expr {$setup_point - $arrival}]
        } else {
          lappend lane_setup [expr {$setup_point - $arrival}]
          if {$targets eq ""} {
            lappend top_setup [expr {$required - $setup_point}]
          }
        }
      }
      set early [get_property $pin arrival_min_$edge]
      set slack [get_property $pin slack_min_$edge]
      if {[finite $early] && [finite $slack]} {
        set pin_timed 1
        set required [expr {$early - $slack}]
        if {$direction eq "in"} {
          lappend lane_hold [expr {$hold_point - $required}]
          lappend top_hold [expr {$early - $hold_point}]
        } else {
          lappend lane_hold [expr {$early - $hold_point}]
          if {$targets eq ""} {
            lappend top_hold [expr {$hold_point - $required}]
          }
        }
      }

      # A lane output that also feeds other registers: the top side is taken on the paths
      # to the targets alone
      if {$targets ne ""} {
        foreach {delay list} {max top_setup min top_hold} {
          set paths [find_timing_paths -path_delay $delay -${edge}_through $pin -to $targets -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
          if {[llength $paths] == 0} {
            continue
          }
          set path_end [lindex $paths 0]
          set at ""
          foreach point [get_property $path_end points] {
            if {[get_property $point pin] eq $pin} {
              set at [get_property $point arrival]
            }
          }
          if {$at eq ""} {
            error "boundary timing: [get_full_name $pin] is not on its own worst path"
          }
          set slack [get_property $path_end slack]
          if {$delay eq "max"} {
            lappend $list [expr {$at + $slack - $setup_point}]
          } else {
            lappend $list [expr {$hold_point - ($at - $slack)}]
          }
        }
      }
    }
    incr timed $pin_timed
    set port [get_full_name [get_nets -of_objects $pin]]
    foreach list {top_setup lane_setup top_hold lane_hold} {
      set worst [tcl::mathfunc::min {*}[lrange [set $list] $counts($list) end] 0.0]
      if {$worst < 0 && (![dict exists $misses "$port $list"] || $worst < [dict get $misses "$port $list"])} {
        dict set misses "$port $list" $worst
      }
      set counts($list) [llength [set $list]]
    }
  }
  foreach list {lane_setup top_setup lane_hold top_hold} {
    if {[llength [set $list]] == 0} {
      error "boundary timing: no timed path on the lane's side of [get_full_name [lindex $pins 0]] and its group"
    }
  }
  return [list $timed [tcl::mathfunc::min {*}$lane_setup] [tcl::mathfunc::min {*}$top_setup] \
    [tcl::mathfunc::min {*}$lane_hold] [tcl::mathfunc::min {*}$top_hold]]
}

# Budget points of a lane port. The lane's SDC counts from the lane's own clock, with the top's
# tree out of view, so the derate on the top's tree up to the lane's clock pin (ocv) is left
# on the top side: the lane's capture is early for setup and late for hold, its launch the
# other way round.
proc budget_points {lane direction delay_max delay_min} {
  set mean [dict get $::clock_mean $lane]
  set ocv [dict get $::clock_ocv $lane]
  if {$direction eq "in"} {
    return [list [expr {$mean - $ocv + $delay_max}] [expr {$mean + $ocv + $delay_min}]]
  }
  return [list [expr {$mean + $ocv + $pme::clk_period - $pme::setup_uncertainty - $delay_max}] \
    [expr {$mean - $ocv - $delay_min + $pme::hold_uncertainty}]]
}

# Crossings of each lane: top register to lane register through an input, lane register to
# top register through an output. The scan ports run from and to the top's pins.
set rows {}
set selections {}
set misses {}
foreach lane $lane_order {
  foreach {group patterns direction delay_max delay_min} $port_groups {
    set pins [dict get $group_pins $lane $group]
    switch $group {
      strip_in { set selection [list -from $top_registers -through $pins -to [dict get $lane_ends $lane]] }
      strip_out { set selection [list -from [dict get $lane_registers $lane] -through $pins -to $top_ends] }
      scan_in { set selection [list -from [all_inputs] -through $pins -to [dict get $lane_ends $lane]] }
      scan_out { set selection [list -from [dict get $lane_registers $lane] -through $pins -to [all_outputs]] }
    }
    set label "$lane $group"
    set setup [worst_slack $label max $selection]
    set hold [worst_slack $label min $selection]
    lassign [split_slack [inner_pins $pins $direction] $direction {*}[budget_points $lane $direction $delay_max $delay_min]] \
      timed lane_setup top_setup lane_hold top_hold
    lappend rows [list $lane $group "$timed/[llength $pins]" $delay_max $delay_min $setup $top_setup $lane_setup $hold $top_hold $lane_hold]
    lappend selections $label $selection
  }
}

# Handoff, from the RTL: the top's handoff_offset registers take lane k's win_offset, enabled
# by its win_valid, and drive nbr_offset of lane k + 1. They are found as the drivers of the
# next lane's nbr_offset pins and must carry that name.
set handoff_rows {}
foreach from_lane [lrange $lane_order 0 end-1] to_lane [lrange $lane_order 1 end] {
  set neighbour_pins [port_pins $to_lane nbr_offset*]
  set winner_pins [port_pins $from_lane {win_valid win_offset*}]
  set handoff [get_fanin -to $neighbour_pins -flat -startpoints_only -only_cells]
  if {[llength $handoff] == 0} {
    error "boundary timing: nothing drives $to_lane nbr_offset"
  }
  foreach cell $handoff {
    if {![regexp {^handoff_offset\[\d+\]} [get_full_name $cell]]} {
      error "boundary timing: $to_lane nbr_offset is driven by [get_full_name $cell], no handoff register"
    }
  }
  set handoff_gates {}
  foreach pin [get_pins -of_objects $handoff -filter "is_clock == 1"] {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[string match ICG* [get_property $cell ref_name]] && $cell ni $handoff_gates} {
        lappend handoff_gates $cell
      }
    }
  }
  set handoff_ends [concat $handoff $handoff_gates]
  set pair "$from_lane > $to_lane"

  set label "handoff $pair, $from_lane win_*"
  set selection [list -from [dict get $lane_registers $from_lane] -through $winner_pins -to $handoff_ends]
  set setup [worst_slack $label max $selection]
  set hold [worst_slack $label min $selection]
  lassign [split_slack [inner_pins $winner_pins out] out \
    {*}[budget_points $from_lane out $pme::lane_output $pme::lane_output_hold] $handoff_ends] timed lane_setup top_setup lane_hold top_hold
  lappend handoff_rows [list $pair "$from_lane win_*" "$timed/[llength $winner_pins]" $pme::lane_output $pme::lane_output_hold \
    $setup $top_setup $lane_setup $hold $top_hold $lane_hold]
  lappend selections $label $selection

  set label "handoff $pair, $to_lane nbr_*"
  set selection [list -from $handoff -through $neighbour_pins -to [dict get $lane_ends $to_lane]]
  set setup [worst_slack $label max $selection]
  set hold [worst_slack $label min $selection]
  lassign [split_slack [inner_pins $neighbour_pins in] in {*}[budget_points $to_lane in $pme::lane_input 0]] \
    timed lane_setup top_setup lane_hold top_hold
  lappend handoff_rows [list $pair "$to_lane nbr_*" "$timed/[llength $neighbour_pins]" $pme::lane_input 0 \
    $setup $top_setup $lane_setup $hold $top_hold $lane_hold]
  lappend selections $label $selection
}

# Worst figures, in ps
proc worst_of {rows index} {
  return [tcl::mathfunc::min {*}[lmap row $rows { lindex $row $index }]]
}

set figures {}
foreach lane $lane_order {
  lappend figures ${lane}_orientation [dict get $orientation $lane] ${lane}_quadrant [dict get $quadrant $lane]
  lappend figures ${lane}_clock_mean_ps [dict get $clock_mean $lane] ${lane}_clock_ocv_ps [dict get $clock_ocv $lane]
  foreach {direction groups} {in {strip_in scan_in} out {strip_out scan_out}} {
    set lane_rows [lmap row $rows { expr {[lindex $row 0] eq $lane && [lindex $row 1] in $groups ? $row : [continue]} }]
    lappend figures ${lane}_${direction}_setup_ps [worst_of $lane_rows 5] ${lane}_${direction}_hold_ps [worst_of $lane_rows 8]
  }
}
set all_rows [concat $rows $handoff_rows]
lappend figures handoff_setup_ps [worst_of $handoff_rows 5] handoff_hold_ps [worst_of $handoff_rows 8]
lappend figures boundary_setup_ps [worst_of $all_rows 5] boundary_hold_ps [worst_of $all_rows 8]
lappend figures top_side_setup_ps [worst_of $all_rows 6] lane_side_setup_ps [worst_of $all_rows 7]
lappend figures top_side_hold_ps [worst_of $all_rows 9] lane_side_hold_ps [worst_of $all_rows 10]
set held [expr {[tcl::mathfunc::min {*}[lmap index {6 7 9 10} { worst_of $all_rows $index }]] >= 0}]
set met [expr {[worst_of $all_rows 5] >= 0 && [worst_of $all_rows 8] >= 0}]
lappend figures budgets_held [expr {$held ? "yes" : "no"}]

# Table
set stem $work_dir/boundary_${mode}_$corner
set format "%-8s %-5s %-3s %-10s %7s %5s %5s | %7.1f %7.1f %7.1f | %7.1f %7.1f %7.1f"
set header_format "%-8s %-5s %-3s %-10s %7s %5s %5s | %7s %7s %7s | %7s %7s %7s"
set lines [list "boundary timing, mode $mode, corner $corner" \
  "netlists $top_netlist, $lane_netlist" \
  "parasitics $top_spef, $lane_spef under each lane, $crossing_nets nets joined across lane pins" \
  "placement $top_def" "" \
  "Slack in ps. flat: worst path of the set. top: the top side against its share of the budget." \
  "lane: the lane side against the budget, from the lane's mean clock arrival (clock)," \
  "with the derate on the top's tree up to the lane's clock pin (ocv) left to the top side." \
  "Both are taken at the lane's own cell on each port net, worst over the set's pins." ""]
lappend lines [format "%-8s %-5s %-3s %7s %7s" lane orient at clock ocv]
foreach lane $lane_order {
  lappend lines [format "%-8s %-5s %-3s %7.1f %7.1f" $lane [dict get $orientation $lane] [dict get $quadrant $lane] \
    [dict get $clock_mean $lane] [dict get $clock_ocv $lane]]
}
lappend lines "" [format $header_format lane orient at set pins max min setup top lane hold top lane]
foreach row $rows {
  lassign $row lane group pins delay_max delay_min
  lappend lines [format $format $lane [dict get $orientation $lane] [dict get $quadrant $lane] $group $pins $delay_max $delay_min {*}[lrange $row 5 end]]
}
lappend lines "" [format "%-19s %-16s %7s %5s %5s | %7s %7s %7s | %7s %7s %7s" handoff "lane side" pins max min setup top lane hold top lane]
foreach row $handoff_rows {
  lassign $row pair side pins delay_max delay_min
  set side_lane [lindex $side 0]
  lappend lines [format "%-19s %-16s %7s %5s %5s | %7.1f %7.1f %7.1f | %7.1f %7.1f %7.1f" $pair \
    "$side ([dict get $orientation $side_lane])" $pins $delay_max $delay_min {*}[lrange $row 5 end]]
}
if {[dict size $misses] > 0} {
  lappend lines "" "Ports whose side misses the budget, ps" [format "%-24s %-11s %8s" port side slack]
  foreach key [lsort [dict keys $misses]] {
    lappend lines [format "%-24s %-11s %8.1f" {*}$key [dict get $misses $key]]
  }
}
set handle [open $stem.txt w]
puts $handle [join $lines "\n"]
close $handle

# Worst path of every set
set handle [open $stem.rpt w]
puts $handle "boundary timing, mode $mode, corner $corner: worst setup and hold path of each set"
close $handle
foreach {label selection} $selections {
  set handle [open $stem.rpt a]
  puts $handle "\n$label"
  close $handle
  foreach delay {max min} {
    report_checks -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -digits 1 {*}$selection >> $stem.rpt
  }
}

set handle [open $stem.figures w]
foreach {name value} $figures {
  puts $handle [expr {[string match *_ps $name] ? [format "%s %.1f" $name $value] : "$name $value"}]
}
close $handle

puts [join $lines "\n"]
puts ""
puts [format "boundary timing %s %s: worst setup %.1f ps, hold %.1f ps; top side %.1f / %.1f ps, lane side %.1f / %.1f ps against the budgets; %s, %s" \
  $mode $corner [worst_of $all_rows 5] [worst_of $all_rows 8] [worst_of $all_rows 6] [worst_of $all_rows 9] \
  [worst_of $all_rows 7] [worst_of $all_rows 10] "flat slack [own::judge pme_top_flat_timing $met]" \
  "budgets in every placement [own::judge pme_top_lane_budgets $held]"]
puts "table in $stem.txt, paths in $stem.rpt"
own::finish "boundary timing $mode $corner"
