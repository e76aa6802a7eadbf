# OpenROAD helpers shared by the stages
source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads
# Flags that a level gives every global_route call, incremental ones too
if {![info exists route_flags]} {
  set route_flags {}
}
file mkdir $build_dir/reports

proc um {value} {
  return [expr {round($value * 1000)}]
}

proc dbu_um {value} {
  return [expr {$value / 1000.0}]
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Kit and block views, for one corner or several (slow first)
proc read_kit {corners} {
  global tech_lef block_lefs platform_dir
  read_lef $tech_lef
  foreach lef [cell_lefs] {
    read_lef $lef
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
  source $platform_dir/liberty_suppressions.tcl
  set ::loaded_corners $corners
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [concat [stdcell_libs $corner] [sram_libs] [block_libs $corner]] {
      read_liberty {*}$option $lib
    }
  }
}

proc read_stage {stage corners} {
  global build_dir
  read_kit $corners
  read_db $build_dir/$stage.odb
}

# Hold repair, with the kit's delay cells where a level names them: the dont-use list bars
# every *xp* cell, and they give 2.6 times a BUFx2's delay at FF for 1.4 times its area
proc repair_hold {margin} {
  global hold_cells
  if {[info exists hold_cells]} {
    unset_dont_use [get_lib_cells $hold_cells]
  }
  repair_timing -hold -hold_margin $margin -verbose
  if {[info exists hold_cells]} {
    set_dont_use [get_lib_cells $hold_cells]
  }
}

proc apply_dont_use {} {
  global dont_use_cells
  set_dont_use [get_lib_cells $dont_use_cells]
}

# Constraints in one mode, with every unmatched name an error. The SDC carries the
# derates and uncertainties; its flow variant leaves scan_en free.
proc read_constraints {{variant flow}} {
  global root_dir design platform_dir
  set sdc $root_dir/constraints/${design}_$variant.sdc
  set ::mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "reading $sdc: $message"
  }
  set unmatched [regexp -all -inline -line {^.*(?:STA-036[0-9]|not found).*$} $log]
  if {[llength $unmatched] > 0} {
    error "constraints name objects that do not exist: [join $unmatched {; }]"
  }

  source $platform_dir/setRC.tcl
  # The platform's clock wire figure is 51 ohm/um; the tree will run on M5 at 19
  set_wire_rc -clock -layer M5
  return $sdc
}

# Stops on unconstrained endpoints and other setup problems. A level may waive
# unconstrained endpoints by name in its settings (unconstrained_waived).
proc check_constraints {} {
  global build_dir
  utl::teeStringBegin
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
  set log [utl::teeStringEnd]
  set file [open $build_dir/reports/check_setup.txt w]
  puts $file $log
  close $file
  if {$clean} {
    return
  }
  set waived [expr {[info exists ::unconstrained_waived] ? $::unconstrained_waived : {}}]
  set section ""
  set left {}
  foreach line [split $log "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> section]} {
      if {![string match "*unconstrained endpoint*" $section]} {
        lappend left $section
      }
    } elseif {[regexp {^\s+(\S+)$} $line -> endpoint] && [string match "*unconstrained endpoint*" $section]} {
      set matched 0
      foreach pattern $waived {
        if {[string match $pattern $endpoint]} {
          set matched 1
        }
      }
      if {!$matched} {
        lappend left $endpoint
      }
    }
  }
  if {[llength $left] > 0} {
    error "check_setup failed on [llength $left] items, see $build_dir/reports/check_setup.txt"
  }
  puts "check_setup: only waived endpoints ($waived) are unconstrained"
}

# Every supply pin on a net after global_connect, and each net a connected grid
proc check_supplies {args} {
  global build_dir
  set block [ord::get_db_block]
  global_connect
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 20} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/reports/power_grid_$net.rpt {*}$args
  }
}

# Macros inside the core, on the grid, apart, and never turned by 90 degrees
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : "-"}
  }] -]
  set errors {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend errors "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend errors "$name is turned to [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend errors "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {$first ne $second && [$first getName] < [$second getName]} {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
          lappend errors "[$first getName] overlaps [$second getName]"
        }
      }
    }
  }
  if {[llength $errors] > 0} {
    error "illegal macros: [join $errors {; }]"
  }
  puts "macros: [llength $macros] legal"
}

# Slack and area figures for the run records
proc report_figures {stage} {
  global build_dir
  set block [ord::get_db_block]
  set cells 0
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
        && ![string match DECAP* [$master getName]] && ![string match FILLER* [$master getName]]} {
      incr cells
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set hold [worst_slack -min]
  # The flow SDC leaves scan_en free, so in func it is timed at the core clock; its
  # share of the slack is shown apart
  set_false_path -from [get_ports scan_en]
  set functional_wns [worst_slack -max]
  set functional_tns [total_negative_slack -max]
  # Unsetting takes the SDC's own exceptions from scan_en too, so the SDC is read again
  unset_path_exceptions -from [get_ports scan_en]
  read_constraints
  set file [open $build_dir/reports/$stage.figures w]
  puts $file [format "wns_ps %.1f" $wns]
  puts $file [format "tns_ps %.1f" $tns]
  puts $file [format "hold_ps %.1f" $hold]
  puts $file [format "wns_without_scan_en_ps %.1f" $functional_wns]
  puts $file [format "tns_without_scan_en_ps %.1f" $functional_tns]
  puts $file [format "cells %d" $cells]
  puts $file [format "cell_area_um2 %.1f" [expr {$area / 1e6}]]
  close $file
  puts [exec cat $build_dir/reports/$stage.figures]
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/reports/$stage.hold.rpt
}

# Area of a union of rectangles {x0 y0 x1 y1}, by coordinate compression
proc union_area {rects} {
  set xs [lsort -real -unique [concat {*}[lmap rect $rects { list [lindex $rect 0] [lindex $rect 2] }]]]
  set ys [lsort -real -unique [concat {*}[lmap rect $rects { list [lindex $rect 1] [lindex $rect 3] }]]]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

proc block_macros {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Our utilization: standard cells with taps over the core outside macros and halos
proc utilization {block} {
  set core [$block getCoreArea]
  set cx0 [dbu_um [$core xMin]]
  set cy0 [dbu_um [$core yMin]]
  set cx1 [dbu_um [$core xMax]]
  set cy1 [dbu_um [$core yMax]]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cells [expr {$cells + [dbu_um [$master getWidth]] * [dbu_um [$master getHeight]]}]
    }
  }
  set blocked {}
  foreach inst [block_macros $block] {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    lassign [lmap value $margin { dbu_um $value }] left bottom right top
    lappend blocked [list \
      [expr {max($cx0, [dbu_um [$box xMin]] - $left)}] [expr {max($cy0, [dbu_um [$box yMin]] - $bottom)}] \
      [expr {min($cx1, [dbu_um [$box xMax]] + $right)}] [expr {min($cy1, [dbu_um [$box yMax]] + $top)}]]
  }
  set free [expr {($cx1 - $cx0) * ($cy1 - $cy0) - [union_area $blocked]}]
  return [list [expr {$cells / $free}] $cells $free]
}

# Clock pins of every register, by the Liberty cell's clock pin name
proc register_clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
      lappend pins [$inst getName]/CLK
    }
  }
  return $pins
}

proc macro_clock_pins {block} {
  set pins {}
  foreach inst [block_macros $block] {
    if {[$inst findITerm clk] ne "NULL"} {
      lappend pins [$inst getName]/clk
    }
  }
  return $pins
}

# Rising-edge clock arrival at a pin, early (min) or late (max), at the first corner loaded
proc pin_clock_arrival {pin_name which} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $pin_name"
  }
  sta::redirect_string_begin
  set scene [expr {[sta::multi_scene] ? [list -scene [lindex $::loaded_corners 0]] : {}}]
  set failed [catch {report_arrival {*}$scene $pin} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "report_arrival $pin_name: $message"
  }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin_name: $text"
  }
  return [expr {$which eq "min" ? $early : $late}]
}

proc mean_pin_arrival {pins which} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_clock_arrival $pin $which]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Insertion and spread of the clock at registers and macros, for the run records
proc report_clock_tree {stage} {
  global build_dir
  set block [ord::get_db_block]
  set file [open $build_dir/reports/$stage.clock.txt w]
  foreach {group pins} [list registers [register_clock_pins $block] macros [macro_clock_pins $block]] {
    if {[llength $pins] == 0} {
      continue
    }
    foreach which {max min} {
      set arrivals [lmap pin $pins { pin_clock_arrival $pin $which }]
      set sorted [lsort -real $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts $file [format "%s %s count %d min_ps %.1f mean_ps %.1f max_ps %.1f spread_ps %.1f" $group $which \
        [llength $arrivals] [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }
  }
  close $file
  puts [exec cat $build_dir/reports/$stage.clock.txt]
}
