# The lane's Liberty of one corner against the routed lane's own timing, in sta
set root_dir [file dirname [file dirname [file normalize [info script]]]]
set ::env(DESIGN) pme_lane
source $root_dir/flow/common.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set corner [setting CORNER ""]
set lane_dir [setting LANE_DIR $root_dir/build/pme_lane]
set liberty [setting LIBERTY $lane_dir/views/pme_lane_$corner.lib]
set netlist [setting NETLIST $lane_dir/final.v]
set spef [setting SPEF $lane_dir/views/pme_lane_$corner.spef]
set sdc $root_dir/constraints/pme_lane_views.sdc
set report_path [setting REPORT [setting CHECKS_DIR $root_dir/build/checks]/liberty/liberty_pme_lane_$corner.txt]
# Setup, hold and insertion arcs come out of the same timing as ours and agree to the printed digit.
# The limit serves the output tables, which lump the port wire into the load and so drop its own
# delay. 5 ps stays under the top's 8 ps hold uncertainty, and 3% under the 5% derate that the
# top puts on the lane's arcs.
set tolerance_ps [setting TOLERANCE_PS 5]
set tolerance_percent [setting TOLERANCE_PERCENT 3]
set supplies {VDD VSS}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Liberty
# Tables by pin: {pin {direction D arcs {{type T related R tables {NAME {template .. index_1 .. index_2 .. values ..}}} ..}}}.
# Made for the group-a-line layout that write_timing_model writes.
proc quoted_rows {body} {
  return [lmap row [regexp -all -inline {"[^"]*"} $body] {
    lmap word [split [string trim $row {"}] ,] { string trim $word }
  }]
}

proc read_liberty_tables {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {\\[ \t]*\n} $text { } text

  set templates {}
  set pins {}
  set stack {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
      set parent [lindex $stack end 0]
      lappend stack [list $group $name]
      if {$group eq "lu_table_template"} {
        set template [dict create]
      } elseif {$group eq "pin"} {
        set pin $name
        dict set pins $pin [dict create direction "" arcs {}]
      } elseif {$group eq "timing" && $parent eq "pin"} {
        set arc [dict create type "" related "" tables {}]
      } elseif {$parent eq "timing"} {
        set table [dict create template $name]
      }
      continue
    }
    if {$line eq "\}"} {
      lassign [lindex $stack end] group name
      set parent [lindex $stack end-1 0]
      set stack [lrange $stack 0 end-1]
      if {$group eq "lu_table_template"} {
        dict set templates $name $template
      } elseif {$group eq "timing" && $parent eq "pin"} {
        dict set pins $pin arcs [concat [dict get $pins $pin arcs] [list $arc]]
      } elseif {$parent eq "timing"} {
        dict set arc tables $group $table
      }
      continue
    }
    set group [lindex $stack end 0]
    set parent [lindex $stack end-1 0]
    if {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line -> key value]} {
      if {$group eq "lu_table_template" && [string match variable_* $key]} {
        dict set template $key $value
      } elseif {$group eq "pin" && $key eq "direction"} {
        dict set pins $pin direction $value
      } elseif {$group eq "timing" && $key in {timing_type related_pin}} {
        dict set arc [dict get {timing_type type related_pin related} $key] $value
      }
    } elseif {[regexp {^(index_1|index_2|index_3|values)\s*\((.*)\)\s*;?$} $line -> key body]} {
      set rows [quoted_rows $body]
      if {$key ne "values"} {
        set rows [lindex $rows 0]
      }
      if {$group eq "lu_table_template"} {
        dict set template $key $rows
      } elseif {$parent eq "timing"} {
        dict set table $key $rows
      }
    }
  }
  if {[llength $stack] != 0} {
    error "$path ends inside group [lindex $stack end]"
  }
  return [list $templates $pins]
}

# Lower index and fraction along one axis; beyond the ends the outer segment is extended
proc bracket {axis value} {
  set count [llength $axis]
  if {$count == 1} {
    return {0 0.0}
  }
  set low 0
  while {$low < $count - 2 && $value > [lindex $axis [expr {$low + 1}]]} {
    incr low
  }
  set x0 [lindex $axis $low]
  set x1 [lindex $axis [expr {$low + 1}]]
  return [list $low [expr {($value - $x0) / ($x1 - $x0)}]]
}

proc table_value {table templates point} {
  set values [dict get $table values]
  set template [dict get $table template]
  if {$template eq "scalar"} {
    return [lindex $values 0 0]
  }
  if {![dict exists $templates $template]} {
    error "no lu_table_template $template"
  }
  set axes {}
  foreach number {1 2 3} {
    if {![dict exists $templates $template variable_$number]} {
      break
    }
    set variable [dict get $templates $template variable_$number]
    if {![dict exists $point $variable]} {
      error "no representative value for table variable $variable"
    }
    set index [expr {[dict exists $table index_$number] ? [dict get $table index_$number] : [dict get $templates $template index_$number]}]
    lappend axes [concat [bracket $index [dict get $point $variable]] [list $index]]
  }
  if {[llength $axes] == 1} {
    lassign [lindex $axes 0] i f
    set row [lindex $values 0]
    if {[llength $row] == 1} {
      return [lindex $row 0]
    }
    return [expr {(1 - $f) * [lindex $row $i] + $f * [lindex $row [expr {$i + 1}]]}]
  }
  if {[llength $axes] == 2} {
    lassign [lindex $axes 0] i f
    lassign [lindex $axes 1] j g
    set i1 [expr {[llength [lindex $axes 0 2]] > 1 ? $i + 1 : $i}]
    set j1 [expr {[llength [lindex $axes 1 2]] > 1 ? $j + 1 : $j}]
    return [expr {(1 - $f) * (1 - $g) * [lindex $values $i $j] + (1 - $f) * $g * [lindex $values $i $j1]
                  + $f * (1 - $g) * [lindex $values $i1 $j] + $f * $g * [lindex $values $i1 $j1]}]
  }
  error "table on template $template has [llength $axes] variables"
}

# sta side
# Data needed at an input relative to the clock at clk, as write_timing_model defines it: the
# port-to-pin delay less the capture clock's latency plus the library check, maximized over
# every endpoint. Uncertainty is left to the top.
proc input_requirements {port} {
  set found {}
  set others {}
  set most 100000
  foreach edge {rise fall} {
    foreach delay {max min} {
      set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count $most \
        -endpoint_path_count 2 -unique_paths_to_endpoint]
      if {[llength $ends] >= $most} {
        error "[get_full_name $port] reaches $most endpoints or more, so some were not timed"
      }
      foreach end $ends {
        if {[$end is_output_delay] || [$end is_path_delay]} {
          lappend others [get_full_name [$end pin]]
          continue
        }
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set data [expr {[ps [$end data_arrival_time]] - $start}]
        set latency [ps [$end target_clk_delay]]
        set margin [ps [$end margin]]
        set value [expr {$delay eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
        set check [dict get {max setup min hold} $delay]
        set key [list ${check}_[dict get {^ rising v falling} [[$end target_clk_edge] transition]] $edge]
        if {![dict exists $found $key] || $value > [lindex [dict get $found $key] 0]} {
          dict set found $key [list $value [get_full_name [$end pin]]]
        }
      }
    }
  }
  return [list $found [lsort -unique $others]]
}

# Clock to output at the port's own load, from the clock edge that launches it
proc output_delays {port} {
  set found {}
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$end path] tag] -> clock mark]} {
        error "no launching clock on the path to [get_full_name $port]"
      }
      set clock_edge [dict get {^ rise v fall} $mark]
      set value [expr {[ps [$end data_arrival_time]] - [ps [[sta::find_clock $clock] time $clock_edge]]}]
      dict set found [list [dict get {rise rising_edge fall falling_edge} $clock_edge] $edge] \
        [list $value [get_full_name [get_property [lindex [get_property $end points] 0] pin]]]
    }
  }
  return $found
}

# Smallest and largest insertion at the clock's sinks, as report_clock_latency gives them
proc clock_insertions {clock} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 4
  set text [sta::redirect_string_end]
  set found {}
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from to]} {
      set edge [expr {$from eq $to ? $to : ""}]
    } elseif {$edge ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> early late]} {
      dict set found [list min_clock_tree_path $edge] [list $early ""]
      dict set found [list max_clock_tree_path $edge] [list $late ""]
    }
  }
  if {[dict size $found] != 4} {
    error "report_clock_latency gave no rise and fall insertion for $clock"
  }
  return $found
}

proc check {} {
  global corner lane_dir liberty netlist spef sdc report_path tolerance_ps tolerance_percent supplies
  global root_dir corner_names

  if {$corner ni $corner_names} {
    error "CORNER must be one of $corner_names"
  }
  foreach path [list $liberty $netlist $spef $sdc] {
    if {![file isfile $path]} {
      error "no file $path"
    }
  }
  lassign [read_liberty_tables $liberty] templates pins
  if {[dict size $pins] == 0} {
    error "$liberty has no pins"
  }

  # Routed lane with its parasitics and the views' constraints
  foreach lib [concat [stdcell_libs $corner] [sram_libs]] {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design pme_lane
  set ::mode [setting MODE func]
  set ::clock_tree_built 1
  read_sdc $sdc
  if {![info exists ::pme::lane_load]} {
    error "the SDC sets no pme::lane_load"
  }
  set load $::pme::lane_load
  # The views' SDC takes the load off the outputs, as the Liberty's tables carry it; the
  # netlist is timed at the same load that the tables are read at. OpenSTA puts a port's
  # set_load on its net only when the SPEF is read after it.
  set_load $load [all_outputs]
  read_spef $spef
  set_clock_latency -source 0 [all_clocks]
  # write_timing_model sets the SDC's derates aside, so they are cleared here too
  unset_timing_derate

  # Representative point: each port's own slew from its driving cell, the clock's slew at clk and
  # the lane's output load
  set clock_port [get_ports clk]
  set clock_slew [get_property $clock_port slew_max_rise]

  # Comparison, arc by arc
  set rows {}
  set problems 0
  set compared 0
  set worst {0.0 none}
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] $port
  }
  set netlist_ports [dict keys $ports]
  set names [lsort -unique [concat $netlist_ports [dict keys $pins]]]
  foreach name $names {
    if {$name in $supplies && $name ni $netlist_ports} {
      continue
    }
    if {$name ni $netlist_ports} {
      lappend rows [list $name - - - - - "no port in the netlist" ""]
      incr problems
      continue
    }
    set port [dict get $ports $name]
    set direction [get_property $port direction]
    set others {}
    if {$name eq "clk"} {
      set timed [clock_insertions clk]
    } elseif {$direction eq "input"} {
      lassign [input_requirements $port] timed others
    } else {
      set timed [output_delays $port]
    }
    foreach other $others {
      lappend rows [list $name - - - - - "path to $other not compared" ""]
      incr problems
    }

    if {[dict exists $pins $name] && [dict get $pins $name direction] ne $direction} {
      lappend rows [list $name - - - - - "[dict get $pins $name direction] in the Liberty" ""]
      incr problems
    }

    set tables {}
    if {[dict exists $pins $name]} {
      foreach arc [dict get $pins $name arcs] {
        if {[dict get $arc related] ni {clk ""}} {
          lappend rows [list $name [dict get $arc type] - - - - "arc from [dict get $arc related] not compared" ""]
          incr problems
          continue
        }
        set type [dict get $arc type]
        foreach {table edge} {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall} {
          if {[dict exists $arc tables $table]} {
            dict set tables [list $type $edge] [dict get $arc tables $table]
          }
        }
      }
    }
    if {[dict size $tables] == 0 && [dict size $timed] == 0} {
      lappend rows [list $name - - - - - "no arc in the Liberty and no path in sta" ""]
      incr problems
      continue
    }

    set slews [dict create rise [get_property $port slew_max_rise] fall [get_property $port slew_max_fall]]
    foreach key [lsort -unique [concat [dict keys $tables] [dict keys $timed]]] {
      lassign $key type edge
      set point [dict create total_output_net_capacitance $load related_pin_transition $clock_slew \
        input_net_transition $clock_slew constrained_pin_transition [dict get $slews $edge]]
      if {![dict exists $tables $key]} {
        lassign [dict get $timed $key] value where
        lappend rows [list $name $type $edge - [format %.2f $value] - "no arc in the Liberty" $where]
        incr problems
        continue
      }
      set modelled [table_value [dict get $tables $key] $templates $point]
      if {![dict exists $timed $key]} {
        lappend rows [list $name $type $edge [format %.2f $modelled] - - "no path in sta" ""]
        incr problems
        continue
      }
      lassign [dict get $timed $key] value where
      set difference [expr {$modelled - $value}]
      set limit [expr {max($tolerance_ps, abs($value) * $tolerance_percent / 100.0)}]
      set status ok
      if {abs($difference) > $limit} {
        set status [format "over %.2f" $limit]
        incr problems
      }
      incr compared
      if {abs($difference) >= abs([lindex $worst 0])} {
        set worst [list $difference "$name $type $edge"]
      }
      lappend rows [list $name $type $edge [format %.2f $modelled] [format %.2f $value] [format %+.2f $difference] $status $where]
    }
  }

  # Report
  set sha [lindex [exec sha256sum $liberty] 0]
  file mkdir [file dirname $report_path]
  set report [open $report_path w]
  puts $report "Lane Liberty against the routed lane, corner $corner, mode $::mode"
  puts $report "liberty  $liberty"
  puts $report "sha256   $sha"
  puts $report "netlist  $netlist"
  puts $report "spef     $spef"
  puts $report "sdc      $sdc, derates cleared, clock source latency 0"
  puts $report [format "point    port slew from its driving cell, clock slew %.2f ps, output load %s fF" $clock_slew $load]
  puts $report "limit    $tolerance_ps ps or $tolerance_percent% of the sta value, whichever is larger"
  puts $report ""
  puts $report [format "%-16s %-20s %-4s %10s %10s %9s  %-12s %s" port arc edge liberty_ps sta_ps diff_ps status "sta path end or start"]
  foreach row $rows {
    puts $report [format "%-16s %-20s %-4s %10s %10s %9s  %-12s %s" {*}$row]
  }
  puts $report ""
  set summary [format "%d arcs compared, worst difference %+.2f ps (%s)" $compared {*}$worst]
  puts $report $summary
  set verdict [expr {$problems == 0 ? "PASS" : $problems == 1 ? "FAIL, 1 problem" : "FAIL, $problems problems"}]
  puts $report "liberty pme_lane $corner: $verdict"
  close $report

  set missed [lsearch -all -inline -not -exact -index 6 $rows ok]
  puts "liberty pme_lane $corner, [llength $missed] rows not within the limit"
  foreach row [lrange $missed 0 19] {
    puts [format "%-16s %-20s %-4s %10s %10s %9s  %s" {*}[lrange $row 0 6]]
  }
  puts $summary
  puts "report in $report_path"
  puts "liberty pme_lane $corner: $verdict"
  return [expr {$problems == 0}]
}

# A check that stops early still leaves its verdict
if {[catch {check} passed]} {
  set message $passed
  file mkdir [file dirname $report_path]
  set report [open $report_path a]
  puts $report "liberty pme_lane $corner: FAIL, $message"
  close $report
  puts "liberty pme_lane $corner: FAIL, $message"
  exit 1
}
exit [expr {$passed ? 0 : 1}]
