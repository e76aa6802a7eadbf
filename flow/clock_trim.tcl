# Clock trim on the routed top: late branches of the H-tree and late groups below the strip's
# taps are made faster; early groups below the taps are made slower, early H-tree branches never
source [file join [file dirname [info script]] openroad.tcl]
source [file join [file dirname [info script]] route_access.tcl]

# A second pass runs on the first one's output and its own extraction, with TRIM_SIZES=0 so
# that no wire moves again: a rerouted net of a grown cell comes out shorter or longer than
# the one the trim was measured on (clock_always_s_1 went from 27.2 to 19.5 fF on the first
# routed top, and its two taps 15 ps early).
set source_stage [expr {[info exists ::env(TRIM_SOURCE)] ? $::env(TRIM_SOURCE) : "9_route"}]
set trim_stage [expr {[info exists ::env(TRIM_STAGE)] ? $::env(TRIM_STAGE) : "10_trim"}]
set allow_sizes [expr {[info exists ::env(TRIM_SIZES)] ? $::env(TRIM_SIZES) : 1}]

read_stage $source_stage $corner_names
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set block [ord::get_db_block]
set db [ord::get_db]
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/$source_stage.spef
}
set stage_start [clock seconds]

# The clock tree builder gives the root nets of the strip's local trees a non-default rule
# (double spacing). The detailed router checks wires that it reads back from the database
# against that rule at their pin access, which it did not do while routing them: on the
# routed top of commit 15a0f72, with nothing changed, one detailed-route iteration flagged
# 94 metal-spacing violations on M1 and M2 between those 29 nets and the supply rails, and
# 1 (the route's own) with the rule taken off. The trim's reroute then never ended below
# them. The rule has served once the tree is routed: every net drops it here, the wires
# stay as routed, and a net that this trim or the ECO routes again takes the default rule.
set released 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr released
  }
}
puts "clock trim: $released nets drop their non-default rule"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set leaf_target 15.0
set leaf_goal 6.0
set local_goal 25.0
set trim_rounds 4
set leaf_steps 6

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Rising clock edge at a pin in one corner, midway between early and late as the flat clock
# check takes it
proc arrival {pin corner} {
  sta::redirect_string_begin
  set failed [catch {report_arrival -scene $corner [get_pins $pin]} message]
  set text [sta::redirect_string_end]
  if {$failed || ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock trim: no rising clk arrival at $pin in $corner: $message $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# A property read gives the latest arrival over the corners, the slow one's, and takes a
# fraction of report_arrival's time, so the groups below the taps are compared on it
proc late {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc leaf_arrivals {corner} {
  global leaves
  return [dict map {name pin} $leaves { arrival $pin $corner }]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# One step faster: the next threshold flavour of the same size, or the next size of the same
# flavour. The flavours share one footprint and differ only in their implant layers.
set size_ladders {
  {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
}
set vt_ladder {R L SL}
proc faster {master {sizes 1}} {
  global size_ladders vt_ladder db
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> size vt]} {
    return {}
  }
  set options {}
  set vt_index [lsearch -exact $vt_ladder $vt]
  if {$vt_index >= 0 && $vt_index < [llength $vt_ladder] - 1} {
    lappend options ${size}_ASAP7_75t_[lindex $vt_ladder [expr {$vt_index + 1}]]
  }
  foreach ladder [expr {$sizes ? $size_ladders : {}}] {
    set index [lsearch -exact $ladder $size]
    if {$index >= 0 && $index < [llength $ladder] - 1} {
      lappend options [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_$vt
    }
  }
  return [lmap name $options { expr {[set found [$db findMaster $name]] eq "NULL" ? [continue] : $found} }]
}

set changed {}
proc swap {inst master} {
  global changed
  if {![dict exists $changed [$inst getName]]} {
    dict set changed [$inst getName] [[$inst getMaster] getName]
  }
  if {![$inst swapMaster $master]} {
    error "clock trim: [$inst getName] cannot take [$master getName]"
  }
}

# H-tree leaves: the driver of each tap net and each lane's clock pin, with the tree cells
# from the branch's gate down to each
set leaves {}
set paths {}
set tap_nets {}
set tap_names [lsort [lmap net [$block getNets] {
  expr {[regexp {^clock_tap_[a-z]+_[ns][ew]$} [$net getName]] ? [$net getName] : [continue]}
}]]
foreach name $tap_names {
  set net [$block findNet $name]
  set source [driver $net]
  dict set leaves [$net getName] [[$source getInst] getName]/[[$source getMTerm] getName]
  dict set paths [$net getName] $net
  lappend tap_nets $net
}
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [block_macros $block]] {
  if {[[$inst getMaster] getName] ne "pme_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict set leaves [$inst getName]/[[$iterm getMTerm] getName] [$inst getName]/[[$iterm getMTerm] getName]
      dict set paths [$inst getName]/[[$iterm getMTerm] getName] $net
    }
  }
}
if {[dict size $leaves] != 12} {
  error "clock trim: expected 8 taps and 4 lane pins, found [dict keys $leaves]"
}
set below {}
dict for {leaf net} $paths {
  set cells {}
  set inst [[driver $net] getInst]
  while 1 {
    set cells [linsert $cells 0 $inst]
    dict lappend below [$inst getName] $leaf
    if {[is_gate $inst]} {
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [driver [$input getNet]] eq "NULL"} {
      error "clock trim: the tree above $leaf stops at [$inst getName]"
    }
    set inst [[driver [$input getNet]] getInst]
  }
  dict set paths $leaf $cells
}

# Clock cells below the taps, with their depth and the registers below each. SRAMs are left
# out, as they are clocked early on purpose.
set cell_registers {}
set cell_depth {}
set cell_tap {}
proc collect {net tap depth} {
  global cell_registers cell_depth cell_tap
  set found {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential] && ![is_gate $inst]} {
      lappend found [$inst getName]/[[$iterm getMTerm] getName]
      continue
    }
    set output [output_net $inst]
    if {$output eq "NULL"} {
      continue
    }
    set registers [collect $output $tap [expr {$depth + 1}]]
    dict set cell_registers [$inst getName] $registers
    dict set cell_depth [$inst getName] $depth
    dict set cell_tap [$inst getName] $tap
    lappend found {*}$registers
  }
  return $found
}
set tap_registers {}
foreach net $tap_nets {
  dict set tap_registers [$net getName] [collect $net [$net getName] 0]
}

proc local_insertions {} {
  global tap_registers leaves
  set values {}
  dict for {tap registers} $tap_registers {
    set tap_arrival [late [dict get $leaves $tap]]
    foreach pin $registers {
      dict set values $pin [expr {[late $pin] - $tap_arrival}]
    }
  }
  return $values
}

proc cell_locals {name} {
  global cell_registers cell_tap leaves
  set tap_arrival [late [dict get $leaves [dict get $cell_tap $name]]]
  return [lmap pin [dict get $cell_registers $name] { expr {[late $pin] - $tap_arrival} }]
}

set start_leaves [dict create]
foreach corner $corner_names {
  dict set start_leaves $corner [leaf_arrivals $corner]
}
set start_local [spread [dict values [local_insertions]]]

# Below the taps. Local insertion is a register's arrival less its tap's. Each clock cell any
# of whose registers lies over the earliest local insertion plus the goal takes one step
# faster a round, the highest cells first, if that lowers the latest of them and leaves none
# under the earliest. Only the flavour changes here, so the local trees keep their wires: on
# the first routed top, sizes below the taps bought 2 ps more (83.0 against 85.0 ps of local
# spread) for some 150 rerouted nets. Each cell any of whose registers lies under the latest
# local insertion less the goal takes one flavour slower, if that raises the earliest of them
# and puts none over the latest: the latest register, and the insertion delay with it, stay
# where they are. Neither step can widen the spread. With faster steps alone, the strip's
# registers on the top of commit 470a477 still spread over 32.2 ps against their taps at SS
# in the flat tree, against the 30 ps of the skew budget. A step was first taken only by a
# cell all of whose registers lay past the goal; on the ECO database of the top of commit
# ac5748c that left the spread at 39.0 ps, since the latest group hung on an SLVT leaf
# buffer under an RVT branch buffer that also fed early registers. With any register past
# the goal, a probe pass there took it to 24.6 ps.
# A slower flavour drives its load more weakly. On the top of commit ac5748c the early
# groups' ICGx2 gates went from LVT to RVT, their clock pins went over the 60 ps clock slew
# limit at SS, and the first ECO sized them up a size, which moved their groups again (the
# strip's registers then spread over 37.6 ps against their taps, against 26.0 ps after the
# trim). A slower step is therefore kept only while every load of the cell stays within
# the limit that the ECO holds (flow/eco.tcl), at the slow corner, whose slew is largest.
set clock_slew_limit 60.0
proc output_slew {inst} {
  set worst 0.0
  foreach iterm [loads [output_net $inst]] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set slew [get_property [get_pins $name] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
proc slower {master} {
  global vt_ladder db
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> size vt]} {
    return NULL
  }
  set index [lsearch -exact $vt_ladder $vt]
  if {$index < 1} {
    return NULL
  }
  return [$db findMaster ${size}_ASAP7_75t_[lindex $vt_ladder [expr {$index - 1}]]]
}
set local_moves 0
set local_slowed 0
for {set round 1} {$round <= $trim_rounds} {incr round} {
  set values [dict values [local_insertions]]
  set floor [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set ceiling [expr {$floor + $local_goal}]
  set order [lsort -integer -index 1 [lmap {name depth} $cell_depth { list $name $depth }]]
  set moved 0
  set slowed 0
  foreach entry $order {
    set name [lindex $entry 0]
    if {[llength [dict get $cell_registers $name]] == 0} {
      continue
    }
    set locals [cell_locals $name]
    set inst [$block findInst $name]
    set original [$inst getMaster]
    if {[tcl::mathfunc::max {*}$locals] > $ceiling} {
      set best [list [tcl::mathfunc::max {*}$locals] $original]
      foreach master [faster $original 0] {
        swap $inst $master
        set trial [cell_locals $name]
        if {[tcl::mathfunc::min {*}$trial] >= $floor && [tcl::mathfunc::max {*}$trial] < [lindex $best 0] - 0.5} {
          set best [list [tcl::mathfunc::max {*}$trial] $master]
        }
      }
      swap $inst [lindex $best 1]
      if {[lindex $best 1] ne $original} {
        incr moved
      }
    } elseif {[tcl::mathfunc::min {*}$locals] < $latest - $local_goal} {
      set master [slower $original]
      if {$master eq "NULL"} {
        continue
      }
      swap $inst $master
      set trial [cell_locals $name]
      if {[tcl::mathfunc::min {*}$trial] > [tcl::mathfunc::min {*}$locals] + 0.5 && [tcl::mathfunc::max {*}$trial] <= $latest
          && [output_slew $inst] <= $clock_slew_limit} {
        incr slowed
      } else {
        swap $inst $original
      }
    }
  }
  incr local_moves $moved
  incr local_slowed $slowed
  puts [format "clock trim: below the taps, round %d, local insertion %.1f to %.1f ps, %d cells faster, %d slower" \
    $round $floor $latest $moved $slowed]
  if {$moved + $slowed == 0} {
    break
  }
}
set end_local [spread [dict values [local_insertions]]]

# H-tree. A leaf later than the earliest at any corner is brought towards it, a step at a
# time, on the cells of its path, by flavour or size. The cost is the sum over the corners
# of each leaf's lateness behind that corner's earliest leaf, squared, so a step that makes
# another leaf the earliest pays for it. On the first routed top, balancing at SS alone left
# 14.1 ps of spread at FF.
proc leaf_cost {} {
  global corner_names
  set cost 0.0
  foreach corner $corner_names {
    set values [dict values [leaf_arrivals $corner]]
    set earliest [tcl::mathfunc::min {*}$values]
    foreach value $values {
      set cost [expr {$cost + ($value - $earliest) ** 2}]
    }
  }
  return $cost
}
proc worst_spread {} {
  global corner_names
  return [tcl::mathfunc::max {*}[lmap corner $corner_names { spread [dict values [leaf_arrivals $corner]] }]]
}
set leaf_moves 0
for {set round 1} {$round <= $trim_rounds} {incr round} {
  set round_spread [worst_spread]
  puts [format "clock trim: H-tree, round %d, leaf spread %.1f ps at worst" $round $round_spread]
  if {$round_spread <= $leaf_goal} {
    break
  }
  set moved 0
  set arrivals [leaf_arrivals SS]
  foreach entry [lsort -real -decreasing -index 1 [lmap {name value} $arrivals { list $name $value }]] {
    set leaf [lindex $entry 0]
    for {set step 0} {$step < $leaf_steps} {incr step} {
      set cost [leaf_cost]
      set best {}
      foreach inst [dict get $paths $leaf] {
        set original [$inst getMaster]
        foreach master [faster $original $allow_sizes] {
          swap $inst $master
          set gain [expr {$cost - [leaf_cost]}]
          if {$gain > 1.0 && ($best eq {} || $gain > [lindex $best 0])} {
            set best [list $gain $inst $master]
          }
        }
        swap $inst $original
      }
      if {$best eq {}} {
        break
      }
      swap [lindex $best 1] [lindex $best 2]
      incr moved
    }
  }
  incr leaf_moves $moved
  if {$moved == 0} {
    break
  }
}

# Report: each leaf and the spreads before and after, at every corner
set end_leaves [dict create]
foreach corner $corner_names {
  dict set end_leaves $corner [leaf_arrivals $corner]
}
set lines [list "clock trim of $source_stage on its extracted parasitics, arrivals midway between early and late, ps" ""]
set header [format "%-24s" leaf]
foreach corner $corner_names {
  append header [format " %8s %8s" ${corner}_was $corner]
}
lappend lines $header
foreach leaf [dict keys $leaves] {
  set row [format "%-24s" $leaf]
  foreach corner $corner_names {
    append row [format " %8.1f %8.1f" [dict get $start_leaves $corner $leaf] [dict get $end_leaves $corner $leaf]]
  }
  lappend lines $row
}
set row [format "%-24s" leaf_spread]
foreach corner $corner_names {
  append row [format " %8.1f %8.1f" [spread [dict values [dict get $start_leaves $corner]]] \
    [spread [dict values [dict get $end_leaves $corner]]]]
}
lappend lines $row ""
lappend lines [format "local insertion spread below the taps at SS (late arrivals): %.1f ps, now %.1f ps" \
  $start_local $end_local]
lappend lines [format "cells made faster: %d below the taps, %d on the H-tree; made slower: %d below the taps" \
  $local_moves $leaf_moves $local_slowed] ""
dict for {name master} $changed {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne $master} {
    lappend lines [format "%-48s %-22s %s" $name $master $now]
  }
}
set handle [open $build_dir/reports/$trim_stage.clock.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
foreach corner $corner_names {
  set value [spread [dict values [dict get $end_leaves $corner]]]
  if {$value > $leaf_target} {
    puts [format "clock trim: leaf spread %.1f ps at %s is over the %.0f ps target" $value $corner $leaf_target]
  }
}
set trim_runtime [expr {[clock seconds] - $stage_start}]

# Cells that grew are legalized with everything else held, and the nets of whatever grew or
# moved are routed again. The incremental global route drops the wires of every net whose
# cell changes while it runs, so the grown cells go back to their old size until it has
# started, and a change of flavour alone keeps its wires.
set swapped [llength [lmap {name master} $changed {
  expr {[[[$block findInst $name] getMaster] getName] ne $master ? $name : [continue]}
}]]
set grown {}
dict for {name master} $changed {
  set inst [$block findInst $name]
  if {[[$db findMaster $master] getWidth] != [[$inst getMaster] getWidth]} {
    lappend grown $inst [$inst getMaster]
    $inst swapMaster [$db findMaster $master]
  }
}
if {[llength $grown] == 0} {
  puts "clock trim: $swapped cells changed, none grown, so nothing is routed again"
} else {
  remove_fillers
  global_route {*}$::route_flags -start_incremental
  set locked {}
  set released {}
  foreach {inst master} $grown {
    $inst swapMaster $master
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend released $inst
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $released} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $released {
    $inst setPlacementStatus FIRM
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set was [dict get $before $name]
    set bigger [expr {[dict exists $changed $name]
      && [[$db findMaster [dict get $changed $name]] getWidth] != [[$inst getMaster] getWidth]}]
    if {$bigger || [lrange $was 1 2] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  # Nets whose pin lost its access point in an earlier run of this stage
  set access_nets [access_nets $trim_stage]
  dict for {name net} $access_nets {
    dict set touched $name $net
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "clock trim: $swapped cells changed, [expr {[llength $grown] / 2}] grown, [dict size $touched] nets rerouted"
  global_route {*}$::route_flags -end_incremental -allow_congestion

  # A pin that a grown cell now crowds can lose its access point (DRT-1231), also on a net
  # that the trim did not touch; the stage then runs again (flow/route_access.tcl)
  detailed_route_or_exit $trim_stage -output_drc $build_dir/reports/$trim_stage.drc.rpt -verbose 1

  filler_placement [fill_cells]
  global_connect
  check_placement -verbose
}
puts "clock trim: trims in $trim_runtime s, stage [expr {[clock seconds] - $stage_start}] s"
write_db $build_dir/$trim_stage.odb
