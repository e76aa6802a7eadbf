# Register clock trim on a routed level with extracted parasitics: clock cells below the
# level's clock port change threshold flavour, so that the registers' arrivals close up. The
# flavours share one footprint and differ only in their implant layers, so nothing moves and
# no wire is routed again.
#
# The lane's clock stage balances its gated trees and its own register tree on placement
# parasitics, by moving late cells to earlier nets (flow/clock_balance.tcl). Once routed, on
# the lane of commit 470a477, its registers still spread over 46.1 ps at SS: the 256 registers
# under one clock gate arrived 14.7 ps ahead of the mean, and the leaves behind a long-wire
# buffer and a channel buffer up to 29 ps after it, against the 30 ps that the skew budget
# gives a lane's own tree. Early groups can be slowed here, unlike at the top, since the
# latest register stays where it is and the insertion delay with it.

set trim_vt_ladder {R L SL}

# The next flavour in one direction (1 faster, -1 slower), or nothing
proc trim_flavour_step {master direction} {
  global trim_vt_ladder
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> size vt]} {
    return NULL
  }
  set index [lsearch -exact $trim_vt_ladder $vt]
  set next [expr {$index + $direction}]
  if {$index < 0 || $next < 0 || $next >= [llength $trim_vt_ladder]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${size}_ASAP7_75t_[lindex $trim_vt_ladder $next]]
}

# Clock cells below a net, with their depth and the registers below each; SRAMs and the
# buffers that clock only SRAMs are left out, since SRAMs lead on purpose
proc trim_collect {net depth} {
  global trim_registers trim_depth trim_lone
  set found {}
  set cells 0
  set here {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend found [$inst getName]/[[$iterm getMTerm] getName]
      lappend here [$inst getName]/[[$iterm getMTerm] getName]
      continue
    }
    set output NULL
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
        set output [$candidate getNet]
      }
    }
    if {$output eq "NULL"} {
      continue
    }
    set registers [trim_collect $output [expr {$depth + 1}]]
    if {[llength $registers] > 0} {
      incr cells
      dict set trim_registers [$inst getName] $registers
      dict set trim_depth [$inst getName] $depth
    }
    lappend found {*}$registers
  }
  # A register on a net that also feeds clock cells with registers below them shares its driver with later registers,
  # so no flavour above it moves it alone
  if {$cells > 0} {
    foreach pin $here {
      dict set trim_lone $pin 1
    }
  }
  return $found
}

# Late arrival of the rising clock; with the slow and fast corners loaded, the slow one's
proc trim_late {pins} {
  return [lmap pin $pins { get_property [sta::find_pin $pin] arrival_max_rise }]
}

# Each round, highest cells first: a cell all of whose registers lie over the earliest
# register plus the goal takes one flavour faster, if that lowers the latest of them and
# puts none under the earliest; a cell all of whose registers lie under the latest less the
# goal takes one flavour slower, if that raises the earliest of them and puts none over the
# latest. Registers on a net that feeds clock cells too (trim_lone) count in neither: on that
# lane one such register sat 11.4 ps ahead of all others, on the net of a long-wire buffer
# whose other load led to the latest registers, and held both ends of the spread in place.
# buffer_lone_registers deals with them after. Returns the report lines.
proc trim_register_clocks {goal rounds} {
  global trim_registers trim_depth trim_lone trim_all
  set block [ord::get_db_block]
  set trim_registers {}
  set trim_depth {}
  set trim_lone {}
  set registers [trim_collect [[$block findBTerm clk] getNet] 0]
  set trim_all [lmap pin $registers { expr {[dict exists $trim_lone $pin] ? [continue] : $pin} }]
  if {[llength $trim_all] == 0} {
    error "register clock trim: no registers below the clock port"
  }
  set trim_registers [dict map {name pins} $trim_registers {
    lmap pin $pins { expr {[dict exists $trim_lone $pin] ? [continue] : $pin} }
  }]
  set values [trim_late $trim_all]
  set lines [list [format "registers %d, %d of them on nets that feed clock cells too, clock cells %d, goal %.1f ps" \
    [llength $registers] [dict size $trim_lone] [dict size $trim_registers] $goal]]
  lappend lines [format "before: %.1f to %.1f ps, spread %.1f ps (all registers %.1f ps)" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [trim_spread $registers]]
  set order [lsort -integer -index 1 [lmap {name depth} $trim_depth { list $name $depth }]]
  set changed {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set faster 0
    set slower 0
    foreach entry $order {
      set name [lindex $entry 0]
      set own_pins [dict get $trim_registers $name]
      if {[llength $own_pins] == 0} {
        continue
      }
      set values [trim_late $trim_all]
      set floor [tcl::mathfunc::min {*}$values]
      set ceiling [tcl::mathfunc::max {*}$values]
      set own [trim_late $own_pins]
      set low [tcl::mathfunc::min {*}$own]
      set high [tcl::mathfunc::max {*}$own]
      if {$low > $floor + $goal} {
        set direction 1
      } elseif {$high < $ceiling - $goal} {
        set direction -1
      } else {
        continue
      }
      set inst [$block findInst $name]
      set original [$inst getMaster]
      set master [trim_flavour_step $original $direction]
      if {$master eq "NULL"} {
        continue
      }
      $inst swapMaster $master
      set trial [trim_late $own_pins]
      set trial_low [tcl::mathfunc::min {*}$trial]
      set trial_high [tcl::mathfunc::max {*}$trial]
      if {$direction == 1 && $trial_high < $high - 0.5 && $trial_low >= $floor} {
        incr faster
      } elseif {$direction == -1 && $trial_low > $low + 0.5 && $trial_high <= $ceiling} {
        incr slower
      } else {
        $inst swapMaster $original
        continue
      }
      if {![dict exists $changed $name]} {
        dict set changed $name [$original getName]
      }
    }
    set values [trim_late $trim_all]
    lappend lines [format "round %d: %d cells faster, %d slower, %.1f to %.1f ps, spread %.1f ps" $round \
      $faster $slower [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    if {$faster + $slower == 0} {
      break
    }
  }
  lappend lines [format "after: all registers %.1f ps" [trim_spread $registers]]
  dict for {name was} $changed {
    lappend lines [format "%-40s %-22s %s" $name $was [[[$block findInst $name] getMaster] getName]]
  }
  return $lines
}

proc trim_spread {pins} {
  set values [trim_late $pins]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Each register of trim_lone that arrives before the earliest of the others gets a buffer of
# its own at its clock pin, of the size and flavour that brings it nearest their mean without
# passing the latest of them. The buffer is a new cell, so this runs where the level's flow
# places and routes new cells. Returns the report lines.
proc buffer_lone_registers {} {
  global trim_lone trim_all vt_flavours
  set values [trim_late $trim_all]
  set floor [tcl::mathfunc::min {*}$values]
  set ceiling [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set masters [lmap name [concat {*}[lmap size {BUFx2 BUFx3 BUFx4 BUFx6f} {
    lmap vt $vt_flavours { string cat ${size}_ASAP7_75t_$vt }
  }]] { [ord::get_db] findMaster $name }]
  set lines {}
  set count 0
  foreach pin [dict keys $trim_lone] {
    set was [lindex [trim_late [list $pin]] 0]
    if {$was >= $floor} {
      continue
    }
    insert_buffer -buffer_cell [[lindex $masters 0] getName] -load_pins [get_pins $pin] \
      -buffer_name clkbuf_lone_$count -net_name clk_lone_$count
    # The names given may come back with a number appended, so the buffer is found by its net
    set net [[[ord::get_db_block] findITerm $pin] getNet]
    $net setSigType CLOCK
    set buffer NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "NULL"} {
      error "register clock trim: no buffer drives $pin after insert_buffer"
    }
    set name [$buffer getName]
    set best {}
    foreach master $masters {
      $buffer swapMaster $master
      set now [lindex [trim_late [list $pin]] 0]
      if {$now <= $ceiling && ($best eq {} || abs($now - $mean) < abs([lindex $best 1] - $mean))} {
        set best [list $master $now]
      }
    }
    if {$best eq {}} {
      set best [list [lindex $masters end] [lindex [trim_late [list $pin]] 0]]
    }
    $buffer swapMaster [lindex $best 0]
    lappend lines [format "%-40s %8.1f ps, with %s %s %8.1f ps (others %.1f to %.1f, mean %.1f)" $pin $was \
      $name [[lindex $best 0] getName] [lindex $best 1] $floor $ceiling $mean]
    incr count
  }
  if {$count == 0} {
    lappend lines "no register on a shared clock net arrives before the others ([format %.1f $floor] ps)"
  }
  return $lines
}
