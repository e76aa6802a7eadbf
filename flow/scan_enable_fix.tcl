# scan_en ECO on the routed top: the loads far down the port's buffer string get a
# repeater path of their own from the port
source [file join [file dirname [info script]] openroad.tcl]
source [file join [file dirname [info script]] route_access.tcl]

# repair_design strung scan_en's 169 buffers one after the other, each with about 30 SE pins.
# The strings are fine for the SE pins, but the lanes' scan_en pins and the reset gating sat up
# to 23 buffers down: in shift at SS the top took 1520 ps to u_lane2's pin against its 300 ps
# share, and scan_en reached reg_ack, out_valid and in_ready through the gating 610, 425 and
# 178 ps past their port budgets. Each such load is taken off the string and driven through
# repeaters placed on the straight line from the port, across the strip.
set source_stage $::env(FIX_SOURCE)
set fix_stage $::env(FIX_STAGE)
read_stage $source_stage SS
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set port_name scan_en
set repeater [$db findMaster BUFx12f_ASAP7_75t_$first_vt]
set repeater_span 60.0
set string_depth 3

# A lane's pin also has a hold budget: scan_en may change there no earlier than the lane's mean
# clock. With the line's repeaters alone u_lane3's pin read 2.0 ps early at SS, against 79 ps of
# setup to spare, so each lane's path ends in two more repeaters beside its pin.
set lane_extra 2

# Loads of the port's buffer tree, with their depth in buffers
set bterm [$block findBTerm $port_name]
set port_net [$bterm getNet]
set port_box [[lindex [$bterm getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set queue [list [list $port_net 0]]
set far {}
set tree_buffers 0
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net depth
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      incr tree_buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [list [$output getNet] [expr {$depth + 1}]]
        }
      }
      continue
    }
    # SE pins stay on the strings; lane pins and logic further down than string_depth move
    if {[[$iterm getMTerm] getName] eq "SE" || $depth < $string_depth} {
      continue
    }
    lappend far [list $iterm $depth]
  }
}
if {$tree_buffers == 0 || [llength $far] == 0} {
  error "scan enable fix: $tree_buffers buffers on $port_name and no load beyond $string_depth of them"
}

# One repeater beside the port drives every path
proc place_repeater {name x y} {
  global block repeater dbu
  set inst [odb::dbInst_create $block $repeater $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

set lines [list "scan_en ECO of $source_stage: $tree_buffers buffers on the port's tree, port at $port_x $port_y" ""]
set new_insts {}
set touched [dict create [$port_net getName] $port_net]
set root [place_repeater ${port_name}_repeater_root [expr {$port_x + 2.0}] $port_y]
lappend new_insts $root
connect $root A $port_net
set root_net [odb::dbNet_create $block ${port_name}_path_root]
connect $root Y $root_net
dict set touched [$root_net getName] $root_net

set index 0
foreach entry $far {
  lassign $entry iterm depth
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set old_net [$iterm getNet]
  dict set touched [$old_net getName] $old_net
  $iterm disconnect

  # Repeaters at even steps on the line from the port to the pin, the last one beside the pin
  set span [expr {abs($x - $port_x) + abs($y - $port_y)}]
  set count [expr {max(1, int(ceil($span / $repeater_span)))}]
  set extra [expr {[[[$iterm getInst] getMaster] isBlock] ? $lane_extra : 0}]
  set driver_net $root_net
  for {set step 1} {$step <= $count + $extra} {incr step} {
    set fraction [expr {min(1.0, double($step) / $count)}]
    set inst [place_repeater ${port_name}_repeater${index}_$step \
      [expr {$port_x + ($x - $port_x) * $fraction}] [expr {$port_y + ($y - $port_y) * $fraction}]]
    lappend new_insts $inst
    connect $inst A $driver_net
    set driver_net [odb::dbNet_create $block ${port_name}_path${index}_$step]
    connect $inst Y $driver_net
    dict set touched [$driver_net getName] $driver_net
  }
  $iterm connect $driver_net
  lappend lines [format "%-32s depth %2d at %7.2f %7.2f, %3d repeaters over %6.1f um" \
    "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $depth $x $y [expr {$count + $extra}] $span]
  incr index
}

# Only the new repeaters move in legalization
remove_fillers
global_route {*}$::route_flags -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  lappend lines [format "%-28s placed at %7.2f %7.2f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

dict for {name net} [access_nets $fix_stage] {
  dict set touched $name $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
lappend lines "" "[llength $new_insts] repeaters, [dict size $touched] nets routed again"
global_route {*}$::route_flags -end_incremental -allow_congestion
detailed_route_or_exit $fix_stage -output_drc $build_dir/reports/$fix_stage.drc.rpt -verbose 1
filler_placement [fill_cells]
global_connect
check_placement -verbose

set file [open $build_dir/reports/$fix_stage.scan_enable.txt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
write_db $build_dir/$fix_stage.odb
