# Late clock cells below a root net, hung on earlier nets of their own tree. Sourced by the
# lane's clock stage.

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_cell_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Tree cells, their depth, the clock gate (or root) above their input and the registers below
proc walk_tree {net gate depth} {
  global tree_cells
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    # An SRAM hung on the tree is no register, and its clock leads on purpose
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential] && ![is_clock_gate $inst]} {
      lappend found [$inst getName]/[[$iterm getMTerm] getName]
      continue
    }
    set output [$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "Y"}]]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set below_gate [expr {[is_clock_gate $inst] ? [$inst getName] : $gate}]
    set registers [walk_tree [$output getNet] $below_gate [expr {$depth + 1}]]
    dict set tree_cells [$inst getName] [list $depth $gate $registers [$output getNet]]
    lappend found {*}$registers
  }
  return $found
}

proc late_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [sta::find_pin $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc late_spread {pins} {
  set values [lmap pin $pins { get_property [sta::find_pin $pin] arrival_max_rise }]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc refresh_nets {args} {
  foreach net $args {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}

proc subtree_nets {name} {
  global tree_cells
  set nets [list [lindex [dict get $tree_cells $name] 3]]
  foreach iterm [[lindex $nets 0] getITerms] {
    set child [[$iterm getInst] getName]
    if {![$iterm isOutputSignal] && [dict exists $tree_cells $child]} {
      lappend nets {*}[subtree_nets $child]
    }
  }
  return $nets
}

# Each clock cell whose registers are late by more than the tolerance is hung on an earlier
# tree net below the same clock gate, the highest cells first, where that narrows the spread
# of all the registers below the root. A net may take a cell within the reach and under the
# fanout bound. Cells whose names match the pattern neither move nor take others. Early
# groups are left alone: hung lower, they slowed the nets that took them, and the lane's
# spread grew from 60.2 to 83.7 ps. Returns the spread before and after, and the moves.
set balance_tolerance 8.0
set balance_reach 40.0
set balance_fanout 24
set balance_tries 10
proc balance_late_cells {root_net label {fixed_pattern {}}} {
  global tree_cells block balance_tolerance balance_reach balance_fanout balance_tries
  set tree_cells {}
  set all_registers [walk_tree $root_net root 0]
  set balance_start [late_spread $all_registers]
  set balance_moves 0
  foreach round {1 2 3} {
    set tree_cells {}
    walk_tree $root_net root 0
    set mean [late_mean $all_registers]
    set moved 0
    foreach entry [lsort -integer -index 1 [lmap {name info} $tree_cells { list $name [lindex $info 0] }]] {
      set name [lindex $entry 0]
      lassign [dict get $tree_cells $name] depth gate registers output
      if {[llength $registers] == 0 || $fixed_pattern ne {} && [string match $fixed_pattern $name]} {
        continue
      }
      set offset [expr {[late_mean $registers] - $mean}]
      if {$offset <= $balance_tolerance} {
        continue
      }
      set inst [$block findInst $name]
      set input [clock_cell_input $inst]
      set current [$input getNet]
      set current_driver [clock_driver $current]
      if {$current_driver eq "NULL"} {
        continue
      }
      set current_arrival [get_property [sta::find_pin [[$current_driver getInst] getName]/[[$current_driver getMTerm] getName]] arrival_max_rise]
      set own [subtree_nets $name]
      lassign [$inst getLocation] x y
      set ranked {}
      dict for {other info} $tree_cells {
        lassign $info other_depth other_gate other_registers net
        set other_inst [$block findInst $other]
        if {$other_gate ne $gate || [is_clock_gate $other_inst] || $net eq $current || $net in $own} {
          continue
        }
        if {$fixed_pattern ne {} && [string match $fixed_pattern $other]} {
          continue
        }
        if {[llength [$net getITerms]] > $balance_fanout} {
          continue
        }
        # An SRAM's own clock net takes no registers
        if {[llength [lmap iterm [$net getITerms] { expr {[[[$iterm getInst] getMaster] isBlock] ? 1 : [continue]} }]] > 0} {
          continue
        }
        lassign [$other_inst getLocation] other_x other_y
        set distance [dbu_um [expr {abs($other_x - $x) + abs($other_y - $y)}]]
        if {$distance > $balance_reach} {
          continue
        }
        set arrival [get_property [sta::find_pin $other/Y] arrival_max_rise]
        set estimate [expr {$offset + $arrival - $current_arrival + 0.25 * $distance}]
        if {$estimate < $offset - 2.0} {
          lappend ranked [list [expr {abs($estimate)}] $net]
        }
      }
      set best [list [late_spread $all_registers] $current]
      foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$balance_tries - 1}]] {
        set net [lindex $candidate 1]
        $input disconnect
        $input connect $net
        refresh_nets $current $net
        set trial [late_spread $all_registers]
        if {$trial < [lindex $best 0] - 0.5} {
          set best [list $trial $net]
        }
        $input disconnect
        $input connect $current
        refresh_nets $current $net
      }
      if {[lindex $best 1] ne $current} {
        $input disconnect
        $input connect [lindex $best 1]
        refresh_nets $current [lindex $best 1]
        incr moved
      }
    }
    incr balance_moves $moved
    puts [format "clock balance %s: round %d, registers' mean %.1f ps, spread %.1f ps, %d cells hung elsewhere" \
      $label $round $mean [late_spread $all_registers] $moved]
    if {$moved == 0} {
      break
    }
  }
  set balance_end [late_spread $all_registers]
  puts [format "clock balance %s: register spread %.1f ps before, %.1f ps after, %d moves" \
    $label $balance_start $balance_end $balance_moves]
  return [list $balance_start $balance_end $balance_moves $all_registers]
}
