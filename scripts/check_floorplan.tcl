# Floorplan and scan targets, held against a placed database and the flow settings
source [file join [file dirname [info script]] .. flow openroad.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_dplace"}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/$stage.odb"}]
read_kit SS
read_db $database
set block [ord::get_db_block]
puts "checking $database with $settings_file"

# Targets from the specification's floorplan
set targets {
  pme_lane {utilization 0.53 tolerance 0.02 max_layer M5 aspect 1.4 channel 7.0}
  pme_top {max_layer M7 supply_layer M9 lane_channel 12.0 strip_height 100.0 bump_pitch 50.0}
}
set target [dict get $targets $design]

source [file join [file dirname [info script]] own_verdict.tcl]

set failures 0
set misses 0
proc result {name ok detail} {
  global failures misses design
  set reason [own::pending_reason ${design}_$name]
  if {!$ok && $reason ne ""} {
    puts [format "%-14s %-4s %s (pending: %s)" $name "MISS" $detail $reason]
    incr misses
    return
  }
  puts [format "%-14s %-4s %s" $name [expr {$ok ? "ok" : "FAIL"}] $detail]
  if {!$ok} {
    incr failures
  }
}

proc near {value reference tolerance} {
  return [expr {abs($value - $reference) <= $tolerance}]
}

# Side of an instance that its signal pins are on
proc pin_side {inst} {
  set box [$inst getBBox]
  set sums {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set distances [list \
      west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    dict incr sums $nearest
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $sums] 0]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [dbu_um [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros [block_macros $block]

# Utilization: the start, as the scan stage measured it, and now
lassign [utilization $block] now cells free
set property [odb::dbDoubleProperty_find $block start_utilization]
if {[dict exists $target utilization]} {
  if {$property eq "NULL"} {
    result utilization 0 "no start utilization recorded in the database"
  } else {
    set start [$property getValue]
    result utilization [near $start [dict get $target utilization] [dict get $target tolerance]] \
      [format "start %.3f, now %.3f, target %.2f" $start $now [dict get $target utilization]]
  }

  # Outline: long side over short side, and the long side across
  set aspect [expr {double(max([$die dx], [$die dy])) / min([$die dx], [$die dy])}]
  set lying [expr {[$die dx] > [$die dy]}]
  result aspect [expr {$lying && [near $aspect [dict get $target aspect] 0.15]}] \
    [format "%.2f, %s, target about %.1f wider than tall" $aspect \
      [expr {$lying ? "wider than tall" : "taller than wide"}] [dict get $target aspect]]
} else {
  result utilization 1 [format "%.3f of the free strip area (no target)" $now]
}

# Keep-outs: a halo on every macro, and no cell in one
set missing {}
set intruders 0
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [dbu_um [$halo xMin]] < $macro_halo - 1e-3 || [dbu_um [$halo yMin]] < $macro_halo - 1e-3 ||
      [dbu_um [$halo xMax]] < $macro_halo - 1e-3 || [dbu_um [$halo yMax]] < $macro_halo - 1e-3} {
    lappend missing [$inst getName]
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - [$halo xMin]}]
  set y0 [expr {[$box yMin] - [$halo yMin]}]
  set x1 [expr {[$box xMax] + [$halo xMax]}]
  set y1 [expr {[$box yMax] + [$halo yMax]}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
      continue
    }
    set other [$cell getBBox]
    if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
      incr intruders
    }
  }
}
result halos [expr {[llength $missing] == 0 && $intruders == 0}] \
  "[llength $macros] macros, [llength $missing] without a halo of $macro_halo um, $intruders cells inside halos"

# Macro orientation: nothing turned by 90 degrees
set turned [lmap inst $macros { expr {[$inst getOrient] in {R0 MY MX R180} ? [continue] : [$inst getName]} }]
result orientation [expr {[llength $turned] == 0}] "turned: [expr {[llength $turned] ? $turned : {none}}]"

# Facing pairs: in each row of equal SRAMs, pins east then west across a channel.
# Gives the errors and the channel widths.
proc facing_pairs {insts} {
  set rows {}
  foreach inst $insts {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set errors {}
  set gaps {}
  dict for {y row} $rows {
    set row [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $row]
    if {[llength $row] % 2} {
      lappend errors "odd row at y [dbu_um $y]"
      continue
    }
    foreach {west east} $row {
      set gap [dbu_um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      lappend gaps $gap
      if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
        lappend errors "[$west getName] ([pin_side $west]) and [$east getName] ([pin_side $east]) [format %.2f $gap] um apart"
      }
    }
  }
  return [list $errors $gaps]
}

proc span {values} {
  if {[llength $values] == 0} {
    return "none"
  }
  return [format "%.2f to %.2f um" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set pin_failures {}
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {$design eq "pme_lane"} {
  set windows [lmap inst $macros { expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? $inst : [continue]} }]
  lassign [facing_pairs $windows] errors gaps
  set least [dict get $target channel]
  set equal [expr {[llength $gaps] == 4 && [tcl::mathfunc::max {*}$gaps] - [tcl::mathfunc::min {*}$gaps] <= 0.5}]
  set wide [expr {[llength $gaps] > 0 && [tcl::mathfunc::min {*}$gaps] >= $least - 1e-3}]
  result window_pairs [expr {[llength $windows] == 8 && [llength $errors] == 0 && $equal && $wide}] \
    [format "%d window SRAMs, %s, channels %s, equal within 0.5 and at least %.0f um" [llength $windows] \
      [expr {[llength $errors] ? [join $errors {; }] : {two facing pairs a row}}] [span $gaps] $least]

  # Reference SRAM in the north row beside the windows, pins west onto a channel of its own
  set top_edge [dbu_um [$core yMax]]
  set north [lmap inst $windows { expr {$top_edge - [dbu_um [[$inst getBBox] yMax]] < 1.0 ? $inst : [continue]} }]
  set references [lmap inst $macros { expr {[[$inst getMaster] getName] eq "fakeram7_64x256" ? $inst : [continue]} }]
  if {[llength $references] != 1} {
    result reference 0 "[llength $references] reference SRAMs, [llength $north] window SRAMs on the north edge"
  } else {
    set reference [lindex $references 0]
    set box [$reference getBBox]
    set side [pin_side $reference]
    set below_top [expr {$top_edge - [dbu_um [$box yMax]]}]

    # Clear width west of it at its height, to the next macro or the core edge
    set clear [dbu_um [expr {[$box xMin] - [$core xMin]}]]
    set neighbour "the core edge"
    foreach inst $macros {
      set other [$inst getBBox]
      if {$inst eq $reference || [$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin] || [$other xMin] >= [$box xMin]} {
        continue
      }
      set gap [dbu_um [expr {[$box xMin] - [$other xMax]}]]
      if {$gap < $clear} {
        set clear $gap
        set neighbour [$inst getName]
      }
    }

    # Paired: the reference SRAM east of every window; split: between the pairs
    set west_of [llength [lmap inst $windows { expr {[[$inst getBBox] xMax] <= [$box xMin] ? $inst : [continue]} }]]
    set arrangement [expr {$west_of == 8 ? "paired" : $west_of == 4 ? "split" : "$west_of window SRAMs west of it"}]
    if {$below_top >= 1.0} {
      set arrangement "not in the macro row"
    }
    result reference [expr {[llength $north] == 4 && $below_top < 1.0 && $side eq "west" && $clear >= $least - 1e-3}] \
      [format "%d window SRAMs on the north edge, reference %.2f um below the core top with pins %s, %.2f um clear west of it to %s (at least %.0f), %s" \
        [llength $north] $below_top $side $clear $neighbour $least $arrangement]
  }

  # Every signal pin on the south edge
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box yMin] != [$die yMin]} {
      lappend pin_failures [$bterm getName]
    }
  }
  result pins [expr {[llength $pin_failures] == 0}] \
    "[llength [$block getBTerms]] pins, [llength $pin_failures] off the south edge [lrange $pin_failures 0 5]"
} else {
  # Lanes in the corners, pin edges toward the strip
  set expected {0 {R0 north west south} 1 {MY north east south} 2 {R180 south east north} 3 {MX south west north}}
  set die_center [list [dbu_um [expr {([$die xMin] + [$die xMax]) / 2}]] [dbu_um [expr {([$die yMin] + [$die yMax]) / 2}]]]
  set lanes {}
  set errors {}
  foreach inst $macros {
    if {[regexp {u_lane(\d+)$} [$inst getName] -> index]} {
      dict set lanes $index $inst
      lassign [dict get $expected $index] orient vertical horizontal side
      lassign [center $inst] x y
      set at_vertical [expr {$y > [lindex $die_center 1] ? "north" : "south"}]
      set at_horizontal [expr {$x > [lindex $die_center 0] ? "east" : "west"}]
      if {[$inst getOrient] ne $orient || $at_vertical ne $vertical || $at_horizontal ne $horizontal || [pin_side $inst] ne $side} {
        lappend errors "[$inst getName] [$inst getOrient] $at_vertical-$at_horizontal pins [pin_side $inst]"
      }
    }
  }
  result lanes [expr {[dict size $lanes] == 4 && [llength $errors] == 0}] \
    "[dict size $lanes] lanes, [expr {[llength $errors] ? [join $errors {; }] : {NW R0, NE MY, SE R180, SW MX, pins toward the strip}}]"

  # Channels between west and east lanes in each row, and the strip between the rows
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set rows {north {} south {}}
  foreach inst [dict values $lanes] {
    dict lappend rows [expr {[lindex [center $inst] 1] > [dbu_um $middle] ? "north" : "south"}] [$inst getBBox]
  }
  set channels {}
  dict for {row boxes} $rows {
    if {[llength $boxes] == 2} {
      lassign [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $boxes] west east
      lappend channels [dbu_um [expr {[$east xMin] - [$west xMax]}]]
    }
  }
  result channels [expr {[llength $channels] == 2 && [tcl::mathfunc::max {*}$channels] <= [dict get $target lane_channel]}] \
    [format "%s between west and east lanes, at most %.0f" [span $channels] [dict get $target lane_channel]]

  set north_boxes [dict get $rows north]
  set south_boxes [dict get $rows south]
  if {[llength $north_boxes] && [llength $south_boxes]} {
    set strip_top [tcl::mathfunc::min {*}[lmap box $north_boxes { $box yMin }]]
    set strip_bottom [tcl::mathfunc::max {*}[lmap box $south_boxes { $box yMax }]]
  } else {
    set strip_top $middle
    set strip_bottom $middle
  }
  set strip [dbu_um [expr {$strip_top - $strip_bottom}]]
  result strip [near $strip [dict get $target strip_height] 10] \
    [format "%.2f um between %d north and %d south lanes, about %.0f" $strip [llength $north_boxes] [llength $south_boxes] [dict get $target strip_height]]

  # Mirror symmetry of every macro about both axes
  set asymmetric {}
  foreach inst $macros {
    lassign [center $inst] x y
    foreach {mx my} [list [expr {2 * [lindex $die_center 0] - $x}] $y $x [expr {2 * [lindex $die_center 1] - $y}]] {
      set found 0
      foreach other $macros {
        lassign [center $other] ox oy
        if {[$other getMaster] eq [$inst getMaster] && [near $ox $mx 0.5] && [near $oy $my 0.5]} {
          set found 1
        }
      }
      if {!$found} {
        lappend asymmetric [$inst getName]
      }
    }
  }
  result symmetry [expr {[llength $asymmetric] == 0}] "[llength $macros] macros, asymmetric: [expr {[llength $asymmetric] ? [lsort -unique $asymmetric] : {none}}]"

  # Field SRAMs in one row within the strip, in facing pairs
  set fields [lmap inst $macros { expr {[[$inst getMaster] getName] eq "fakeram7_256x256" ? $inst : [continue]} }]
  lassign [facing_pairs $fields] errors gaps
  foreach gap $gaps {
    if {![near $gap $field_channel 0.5]} {
      lappend errors [format "a channel of %.2f um" $gap]
    }
  }
  set field_rows [llength [lsort -unique [lmap inst $fields { [$inst getBBox] yMin }]]]
  set inside [llength [lmap inst $fields { expr {[[$inst getBBox] yMin] > $strip_bottom && [[$inst getBBox] yMax] < $strip_top ? $inst : [continue]} }]]
  result field_pairs [expr {[llength $fields] == 4 && $field_rows == 1 && $inside == 4 && [llength $errors] == 0}] \
    [format "%d field SRAMs in %s, %d in the strip, %s, channels %s, about %.1f" [llength $fields] \
      [expr {$field_rows == 1 ? "one row" : "$field_rows rows"}] $inside \
      [expr {[llength $errors] ? [join $errors {; }] : {two facing pairs}}] [span $gaps] $field_channel]

  # Ports west and east within the strip
  set sides {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    set west [expr {[llength [lmap pattern $west_pins { expr {[string match $pattern $name] ? 1 : [continue]} }]] > 0}]
    set edge [expr {$west ? [$die xMin] : [$die xMax]}]
    set on_edge [expr {$west ? [$box xMin] == $edge : [$box xMax] == $edge}]
    if {!$on_edge || [$box yMin] < $strip_bottom || [$box yMax] > $strip_top} {
      lappend pin_failures $name
    }
    dict incr sides [expr {$west ? "west" : "east"}]
  }
  result pins [expr {[llength $pin_failures] == 0}] \
    "$sides, [llength $pin_failures] off their edge or outside the strip [lrange $pin_failures 0 5]"

  # Bumps: each rail's nearest neighbours at most a bump pitch apart
  set errors {}
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      lappend errors "$net_name has no bumps"
      continue
    }
    set points [lmap pin [$bterm getBPins] { set box [$pin getBBox]; list [$box xCenter] [$box yCenter] }]
    set worst 0
    foreach point $points {
      set nearest 1e9
      foreach other $points {
        if {$other ne $point} {
          set nearest [expr {min($nearest, hypot([lindex $other 0] - [lindex $point 0], [lindex $other 1] - [lindex $point 1]))}]
        }
      }
      set worst [expr {max($worst, $nearest)}]
    }
    set layers [lsort -unique [lmap pin [$bterm getBPins] { [[lindex [$pin getBoxes] 0] getTechLayer] getName }]]
    if {[dbu_um $worst] > [dict get $target bump_pitch] + 0.01 || $layers ne [dict get $target supply_layer]} {
      lappend errors [format "%s: %d bumps on %s, %.1f um apart" $net_name [llength $points] $layers [dbu_um $worst]]
    } else {
      lappend errors [format "%s %d on %s at %.1f um" $net_name [llength $points] $layers [dbu_um $worst]]
    }
  }
  result bumps [expr {![string match "*apart*" $errors] && ![string match "*no bumps*" $errors]}] [join $errors {, }]
}

# Scan: every flop a scan flop but the synchronizers, and the chains once stitched
set plain {}
set scan_flops {}
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $scan_keep_out $master]} {
    incr kept
  } elseif {[string match SDF* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $master]} {
    lappend plain [$inst getName]
  }
}
# A flop that shifts its own output, through buffers or not, is not on a chain yet
proc driver_through_buffers {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set own 0
set open_enable 0
foreach flop $scan_flops {
  set input [[$flop findITerm SI] getNet]
  if {$input ne "NULL" && [driver_through_buffers $input] eq $flop} {
    incr own
  }
  if {[[$flop findITerm SE] getNet] eq "NULL"} {
    incr open_enable
  }
}
result scan [expr {[llength $plain] == 0 && $open_enable == 0}] \
  "[llength $scan_flops] scan flops, $kept synchronizer flops kept out, [llength $plain] plain flops, $open_enable without SE"
if {$own == [llength $scan_flops]} {
  result chains 1 "not stitched yet: every scan flop shifts its own output"
} else {
  # Trace each chain from its scan_in bit through buffers and inverters
  set visited {}
  set traced 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set frontier [list [$bterm getNet]]
    while {[llength $frontier] > 0} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI" && ![dict exists $visited [$inst getName]]} {
          dict set visited [$inst getName] 1
          incr traced
          lappend frontier [[$inst findITerm QN] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master] && [$iterm isInputSignal]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend frontier [$output getNet]
            }
          }
        }
      }
    }
  }
  result chains [expr {$traced == [llength $scan_flops]}] "$traced of [llength $scan_flops] scan flops reached from scan_in"
}

# Routing layers: the settings' range, with pins and supply wires within it
set tech [ord::get_db_tech]
set top_level [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
set settings_level [[$tech findLayer $max_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
if {[dict exists $target supply_layer]} {
  set supply_level [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
} else {
  set supply_level $top_level
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $supply_level} {
        lappend high [$net getName]
      }
    }
  }
}
result layers [expr {$settings_level == $top_level && [llength $high] == 0}] \
  "settings $min_layer-$max_layer, target top [dict get $target max_layer], [llength [lsort -unique $high]] nets or pins above it"

if {$failures > 0} {
  error "$failures floorplan checks failed"
}
puts [expr {$misses ? "floorplan checks pass but for $misses pending misses" : "all floorplan checks pass"}]
