# Clock tree of the top
source [file join [file dirname [info script]] openroad.tcl]
set clock_report_procs_only 1
source [file join $flow_dir clock_report.tcl]

read_stage 6_dplace SS
read_constraints
apply_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set block [ord::get_db_block]
set db [ord::get_db]
set stage_start [clock seconds]

# Lane latency
lassign [lane_latency SS $lane_latency_default] lane_latency latency_source
puts [format "lane latency %.1f ps at SS (%s)" $lane_latency $latency_source]

# Free sites
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
proc mark_fixed {} {
  global block taken
  array unset taken
  array set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
    }
  }
}
mark_fixed

# Nearest free site to a cell centred on x y: {x y orient}
proc free_spot {x y width} {
  global rows taken site_width site_height
  set best {}
  set best_cost inf
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 orient
    set dy [expr {abs($row_y + $site_height / 2 - $y)}]
    if {$dy >= $best_cost} {
      continue
    }
    set gaps {}
    set gap_x0 $row_x0
    foreach interval [lsort -integer -index 0 [expr {[info exists taken($row_y)] ? $taken($row_y) : {}}]] {
      lassign $interval x0 x1
      if {$x1 <= $row_x0 || $x0 >= $row_x1} {
        continue
      }
      lappend gaps [list $gap_x0 $x0]
      set gap_x0 [expr {max($gap_x0, $x1)}]
    }
    lappend gaps [list $gap_x0 $row_x1]
    foreach gap $gaps {
      lassign $gap x0 x1
      set low [expr {$row_x0 + int(ceil(double($x0 - $row_x0) / $site_width)) * $site_width}]
      set high [expr {$row_x0 + int(floor(double($x1 - $width - $row_x0) / $site_width)) * $site_width}]
      if {$low > $high} {
        continue
      }
      set spot [expr {$row_x0 + round(($x - $width / 2.0 - $row_x0) / $site_width) * $site_width}]
      set spot [expr {min(max($spot, $low), $high)}]
      set cost [expr {abs($spot + $width / 2.0 - $x) + $dy}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $spot $row_y $orient]
      }
    }
  }
  if {$best eq {}} {
    error "no free site near [dbu_um $x] [dbu_um $y]"
  }
  return $best
}

proc place_fixed {inst x y} {
  global taken
  set width [[$inst getMaster] getWidth]
  lassign [free_spot $x $y $width] spot_x spot_y orient
  $inst setOrient $orient
  $inst setLocation $spot_x $spot_y
  $inst setPlacementStatus FIRM
  lappend taken($spot_y) [list $spot_x [expr {$spot_x + $width}]]
  return [list [expr {$spot_x + $width / 2}] [expr {$spot_y + [[$inst getMaster] getHeight] / 2}]]
}

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Buffer from a clock net to a new net of the given name. The cell takes a suffix,
# since a netlist can't give a cell and a net one name.
proc add_buffer {name master x y input} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_buf]
  place_fixed $inst $x $y
  [$inst findITerm A] connect $input
  set output [clock_net $name]
  [$inst findITerm Y] connect $output
  return [list $inst $output]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  return [centre [$iterm getInst]]
}

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc loads {net} {
  return [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? "-" : $iterm}
  }] -]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Routes as lists of waypoints
proc route_point {route s} {
  set left $s
  foreach from [lrange $route 0 end-1] to [lrange $route 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$left <= $length && $length > 0} {
      set t [expr {double($left) / $length}]
      return [list [expr {round($x0 + $t * ($x1 - $x0))}] [expr {round($y0 + $t * ($y1 - $y0))}]]
    }
    set left [expr {$left - $length}]
  }
  return [lindex $route end]
}

proc route_length {route} {
  set length 0
  foreach from [lrange $route 0 end-1] to [lrange $route 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

proc quadrant {x y} {
  global centre_x centre_y
  return [expr {$y >= $centre_y ? "n" : "s"}][expr {$x >= $centre_x ? "e" : "w"}]
}

# Root gates, lanes and clock pins
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set gates [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {u_gate_([a-z]+[0-9]*)\.} [$inst getName] -> branch]} {
    dict set gates $branch $inst
  }
}
set lane_pins [dict create]
foreach inst [block_macros $block] {
  if {[[$inst getMaster] getName] ne "pme_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set source [[driver $net] getInst]
    set branch [lindex [dict filter $gates value $source] 0]
    if {![string match lane* $branch]} {
      error "[$inst getName] clock pin is not driven by a lane gate"
    }
    dict set lane_pins $branch $iterm
  }
}
if {[lsort [dict keys $gates]] ne {always lane0 lane1 lane2 lane3 strip} || [dict size $lane_pins] != 4} {
  error "expected the gates always, strip and lane0 to lane3 with one lane each,\
    found [dict keys $gates] and [dict keys $lane_pins]"
}
set lane_quadrants [dict map {branch iterm} $lane_pins { quadrant {*}[iterm_xy $iterm] }]
if {[lsort [dict values $lane_quadrants]] ne {ne nw se sw}} {
  error "lanes are not one to a quadrant: $lane_quadrants"
}
set clock_source [[[dict get $gates always] findITerm CLK] getNet]
set clock_port [lindex [$clock_source getBTerms] 0]
puts [format "die centre %.3f %.3f, clock pin %s" [dbu_um $centre_x] [dbu_um $centre_y] [$clock_port getName]]

# Gate cluster at the centre
set gate_width [[[dict get $gates always] getMaster] getWidth]
foreach branch [dict keys $gates] {
  set inst [dict get $gates $branch]
  if {[dict exists $lane_quadrants $branch]} {
    set quadrant [dict get $lane_quadrants $branch]
    set x [expr {$centre_x + ([string index $quadrant 1] eq "e" ? 1 : -1) * $gate_width}]
    set y [expr {$centre_y + ([string index $quadrant 0] eq "n" ? 1 : -1) * $site_height}]
  } else {
    set x [expr {$centre_x + ($branch eq "strip" ? 1 : -1) * $gate_width}]
    set y $centre_y
  }
  place_fixed $inst $x $y
}

# Trunk from a buffer at the clock pin to the root buffer beside the cluster
set tree_buffer BUFx12_ASAP7_75t_$first_vt
set trunk_spacing 50.0
lassign [centre $clock_port] port_x port_y
set side [expr {$port_x < $centre_x ? -1 : 1}]
set root_x [expr {$centre_x + $side * 4 * $gate_width}]
set trunk_route [list [list $port_x $port_y] [list $root_x $port_y] [list $root_x $centre_y]]
set trunk_length [route_length $trunk_route]
set spacing [um $trunk_spacing]
set net $clock_source
set reached 0
set index 0
while {$trunk_length - $reached > 1.25 * $spacing || $index == 0} {
  set target [expr {$index == 0 ? 0 : min($reached + $spacing, $trunk_length)}]
  lassign [add_buffer clock_trunk_$index $tree_buffer {*}[route_point $trunk_route $target] $net] buffer net
  lassign [centre $buffer] x y
  set reached [expr {abs($x - $port_x) + abs($y - $port_y)}]
  incr index
}
lassign [add_buffer clock_root $tree_buffer $root_x $centre_y $net] root root_net
foreach inst [dict values $gates] {
  set pin [$inst findITerm CLK]
  $pin disconnect
  $pin connect $root_net
}
puts [format "trunk %.1f um, %d buffers and the root" [dbu_um $trunk_length] $index]

# H-tree leaves. Every leaf is the same wire length from the centre as the farthest lane pin:
# up or down the centre to the row that the lane's last buffer takes, along it, and for a strip
# tap back towards the centre line to make up the length.
set leaves {}
set length 0
set buffer_width [[$db findMaster $tree_buffer] getWidth]
dict for {branch iterm} $lane_pins {
  lassign [iterm_xy $iterm] pin_x pin_y
  set row_y [expr {[lindex [free_spot $pin_x $pin_y $buffer_width] 1] + $site_height / 2}]
  set quadrant [dict get $lane_quadrants $branch]
  dict set corridor $quadrant $row_y
  set route [list [list $centre_x $centre_y] [list $centre_x $row_y] [list $pin_x $row_y] [list $pin_x $pin_y]]
  set length [expr {max($length, [route_length $route])}]
  lappend leaves [list $branch $quadrant $route [list $pin_x $row_y]]
}

# Strip taps, mirrored about the centre
foreach branch {strip always} {
  dict set sinks $branch [loads [[[dict get $gates $branch] findITerm GCLK] getNet]]
  foreach quadrant {nw ne se sw} {
    set row_y [dict get $corridor $quadrant]
    set north [expr {[string index $quadrant 0] eq "n" ? 1 : -1}]
    set east [expr {[string index $quadrant 1] eq "e" ? 1 : -1}]
    set rise [expr {abs($row_y - $centre_y)}]
    set tap_x [expr {$centre_x + $east * ($length - 1.5 * $rise)}]
    set tap_y [expr {$centre_y + $north * $rise / 2}]
    set tap_x [expr {[lindex [free_spot $tap_x $tap_y $buffer_width] 0] + $buffer_width / 2}]
    set back [expr {$length - $rise - abs($tap_x - $centre_x)}]
    if {$back < 0 || $back > $rise} {
      error "no $branch tap in $quadrant fits the lane pins' length ([dbu_um $length] um)"
    }
    set tap_y [expr {$row_y - $north * $back}]
    set route [list [list $centre_x $centre_y] [list $centre_x $row_y] [list $tap_x $row_y] [list $tap_x $tap_y]]
    lappend leaves [list $branch $quadrant $route [list $tap_x $tap_y]]
  }
}

# H-tree nodes: one beside each gate, then equal steps along each route, shared where the
# routes of a branch coincide
set branch_spacing 45.0
set steps [expr {int(ceil($length / double([um $branch_spacing])))}]
set nodes [dict create]
foreach leaf $leaves {
  lassign $leaf branch quadrant route end
  set parent $branch
  for {set step 0} {$step <= $steps} {incr step} {
    if {$step == 0} {
      set point [centre [dict get $gates $branch]]
    } elseif {$step < $steps} {
      set point [route_point $route [expr {$step * $length / $steps}]]
    } else {
      set point $end
    }
    set key "$parent/$step:[join $point :]"
    if {![dict exists $nodes $key]} {
      dict incr children $parent
    }
    dict lappend nodes $key $quadrant
    dict set node_parent $key $parent
    dict set node_point $key $point
    set parent $key
  }
  dict set leaf_node $branch:$quadrant $key
}

# A node that feeds two takes the double-strength buffer, so that each step of every branch
# sees the same load for its drive. The lane view written before the lane has a tree gives
# its clock pin the whole clock net's load (406 fF), which takes the strong buffer too.
set pair_buffer BUFx24_ASAP7_75t_$first_vt
set lane_iterm [lindex [dict values $lane_pins] 0]
set lane_port [get_lib_pins */[[[$lane_iterm getInst] getMaster] getName]/[[$lane_iterm getMTerm] getName]]
set lane_load [get_property $lane_port capacitance]
set buffer_load [get_property [get_lib_pins */$tree_buffer/A] capacitance]
set lane_driver [expr {$lane_load > 20 * $buffer_load ? $pair_buffer : $tree_buffer}]
puts [format "lane clock pin %.1f fF, driven by %s" $lane_load $lane_driver]

# H-tree buffers, named for the quadrants below them (strip_n_1 feeds strip_nw_2 and strip_ne_2)
set node_net [dict map {branch inst} $gates { string cat [[$inst findITerm GCLK] getNet] }]
foreach key [lsort -command {apply {{a b} { expr {[llength [split $a /]] - [llength [split $b /]]} }}} [dict keys $nodes]] {
  set quadrants [lsort -unique [dict get $nodes $key]]
  set branch [lindex [split $key /] 0]
  set step [lindex [split [lindex [split $key /] end] :] 0]
  if {[llength $quadrants] == 1} {
    set label [lindex $quadrants 0]
  } elseif {[llength [lsort -unique [lmap quadrant $quadrants { string index $quadrant 0 }]]] == 1} {
    set label [string index [lindex $quadrants 0] 0]
  } else {
    set label all
  }
  if {[dict exists $children $key] && [dict get $children $key] > 1} {
    set master $pair_buffer
  } elseif {$step == $steps && [dict exists $lane_pins $branch]} {
    set master $lane_driver
  } else {
    set master $tree_buffer
  }
  lassign [dict get $node_point $key] x y
  lassign [add_buffer clock_${branch}_${label}_$step $master $x $y [dict get $node_net [dict get $node_parent $key]]] \
    inst net
  dict set node_net $key $net
}

# Lane pins and tap nets
set taps [dict create]
foreach leaf $leaves {
  lassign $leaf branch quadrant
  set net [dict get $node_net [dict get $leaf_node $branch:$quadrant]]
  if {[dict exists $lane_pins $branch]} {
    set pin [dict get $lane_pins $branch]
    $pin disconnect
    $pin connect $net
    $net rename clock_$branch
  } else {
    $net rename clock_tap_${branch}_$quadrant
    dict set taps $branch $quadrant $net
  }
}
puts [format "H-tree: %d leaves at %.1f um, %d buffers deep, %d buffers" \
  [llength $leaves] [dbu_um $length] $steps [dict size $nodes]]

# Sinks to the nearest tap of their branch. The SRAMs' clock pins stay off the tree until the
# local trees are built, as the tree builder would balance them with the registers.
set srams {}
dict for {branch iterms} $sinks {
  foreach iterm $iterms {
    $iterm disconnect
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend srams $iterm
      continue
    }
    lassign [iterm_xy $iterm] x y
    set nearest {}
    set distance inf
    dict for {quadrant net} [dict get $taps $branch] {
      lassign [centre [[driver $net] getInst]] tap_x tap_y
      set here [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$here < $distance} {
        set distance $here
        set nearest $net
      }
    }
    $iterm connect $nearest
  }
}
dict for {branch quadrants} $taps {
  set counts [dict map {quadrant net} $quadrants { llength [loads $net] }]
  puts "$branch taps: [join [lmap {quadrant count} $counts { string cat "$quadrant $count" }] {, }]"
}
puts "SRAM clock pins off the tree: [join [lmap iterm $srams { [$iterm getInst] getName }] {, }]"

# Clock cells fixed where they stand
proc fix_tree {net} {
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {!([is_gate $inst] || $cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]))} {
      continue
    }
    $inst setPlacementStatus FIRM
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        fix_tree [$output getNet]
      }
    }
  }
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Clock gates from synthesis sit by their enable logic, up to 30 um from their registers,
# and an ICGx1 there drove its tree's first buffer with 225 ps of slew once routed. Each
# one goes to the centre of what it clocks and is sized for it.
proc gate_size {count} {
  global first_vt
  set size [expr {$count >= 64 ? 4 : ($count >= 16 ? 2 : 1)}]
  return ICGx${size}_ASAP7_75t_$first_vt
}
set gates_moved 0
foreach inst [$block getInsts] {
  if {![is_gate $inst] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set points [lmap iterm [loads $output] { iterm_xy $iterm }]
  if {[llength $points] == 0} {
    continue
  }
  $inst swapMaster [$db findMaster [gate_size [llength $points]]]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  incr gates_moved
}
detailed_placement
puts "clock gates placed and sized: $gates_moved"

# Local trees: the taps, every gated net behind them, and clk_reg with its gated nets
proc gated_nets {net} {
  set found {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet] {*}[gated_nets [$output getNet]]
        }
      }
    }
  }
  return $found
}
set local_nets {}
dict for {branch quadrants} $taps {
  dict for {quadrant net} $quadrants {
    lappend local_nets $net {*}[gated_nets $net]
  }
}
set register_net [[$block findBTerm [get_full_name [get_property [get_clocks clk_reg] sources]]] getNet]

# Gated nets get trees of their own. Given a gated net, the tree builder put its first
# buffers beside the tap's root, 40 um from the registers, and the net came out 120 ps
# late once routed. The sinks are halved along the longer side until a part holds at most
# a given count within a given span, each part gets a buffer at its centre, and more than
# a few leaf buffers get a level above them the same way.
set leaf_size 32
set leaf_span 30.0
set leaf_buffer BUFx8_ASAP7_75t_$first_vt
set branch_size 6
set branch_buffer BUFx12_ASAP7_75t_$first_vt
proc split_sinks {iterms size span} {
  set points [lmap iterm $iterms { iterm_xy $iterm }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $size && [dbu_um [expr {max($width, $height)}]] <= $span} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set order [lsort -integer -index 1 [lmap iterm $iterms point $points { list $iterm [lindex $point $axis] }]]
  set half [expr {[llength $order] / 2}]
  return [concat [split_sinks [lmap entry [lrange $order 0 [expr {$half - 1}]] { lindex $entry 0 }] $size $span] \
    [split_sinks [lmap entry [lrange $order $half end] { lindex $entry 0 }] $size $span]]
}
proc buffer_parts {net iterms size span master prefix} {
  set inputs {}
  foreach part [split_sinks $iterms $size $span] {
    set points [lmap iterm $part { iterm_xy $iterm }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    foreach iterm $part {
      $iterm disconnect
    }
    lassign [add_buffer ${prefix}_[llength $inputs] $master $x $y $net] inst output
    foreach iterm $part {
      $iterm connect $output
    }
    lappend inputs [$inst findITerm A]
  }
  return $inputs
}
set gated_all [concat {*}[lmap net [concat $local_nets [list $register_net]] { gated_nets $net }]]
set gated_trees 0
proc sink_span {iterms} {
  set points [lmap iterm $iterms { iterm_xy $iterm }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [dbu_um [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]]
}

# A gated net of few registers spread wide (16 over 40 um) broke the clock slew limit at
# TT from its gate alone, so span counts as well as fanout
foreach net [lsort -unique $gated_all] {
  set gated_sinks [loads $net]
  if {[llength $gated_sinks] == 0 || [llength $gated_sinks] <= $leaf_size && [sink_span $gated_sinks] <= $leaf_span} {
    continue
  }
  set leaves [buffer_parts $net $gated_sinks $leaf_size $leaf_span $leaf_buffer clock_leaf_$gated_trees]
  if {[llength $leaves] > $branch_size} {
    buffer_parts $net $leaves $branch_size 1e6 $branch_buffer clock_branch_$gated_trees
  }
  # The gate now drives the wires to its buffers rather than a cluster of registers: an
  # ICGx1 sized for 8 registers took 91 ps to drive three leaf buffers
  set gate [[driver $net] getInst]
  if {[is_gate $gate]} {
    $gate swapMaster [$db findMaster [gate_size 64]]
  }
  incr gated_trees
}
puts "own trees on $gated_trees gated nets"

set local_gated [lsort -unique $gated_all]
set cts_nets [lmap net [concat $local_nets [list $register_net]] {
  expr {$net in $local_gated ? [continue] : [$net getName]}
}]
puts "tree builder on [llength $cts_nets] nets"

# The builder's latency balancing finds no timing path to the registers behind the gates
# (CTS-0179, one a register) and adds almost no delay, so the groups below each tap are
# balanced further down instead. Without dummy loads and with clusters of 30 it took 564
# buffers, against 665 and 261 dummy loads with its defaults. Clusters up to 80 um
# across left leaf nets of 50 um with 233 ps of clock slew at TT after routing, so
# they are kept to 40 um.
suppress_message CTS 179
clock_tree_synthesis -clk_nets $cts_nets -root_buf $tree_buffer -dont_use_dummy_load \
  -buf_list [lmap size {4 8 12} { string cat BUFx${size}_ASAP7_75t_$first_vt }] \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 40
unsuppress_message CTS 179

# The builder left some buffers across an SRAM from the registers they drive (one 40 um away,
# with 100 ps of clock slew at TT). Each buffer that drives registers alone goes back to their
# centre before legalization.
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![string match clkbuf* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set points {}
  foreach iterm [loads [$output getNet]] {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [is_gate [$iterm getInst]]} {
      set points {}
      break
    }
    lappend points [iterm_xy $iterm]
  }
  if {[llength $points] > 0} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  }
}
# The builder's clusters are bounded, but a net above them can still reach a register
# directly: one of 101 um drove a synchronizer flop with 150 ps of clock slew at TT after
# routing, and registers on nets that also drive the next level's buffers (46 to 50 um
# across) read 62 to 64 ps. Such registers move to a leaf net below the same tap, which
# keeps their arrival with the other leaves'. A leaf net takes them only while it stays
# within the builder's cluster bounds: handed to the nearest leaf regardless, 13
# registers widened one leaf net to 44 loads over 95 um and 112 ps of slew at TT. What
# no leaf net can take gets leaf buffers of its own on the net it came from.
set builder_span 45.0
set builder_cluster_size 30
set builder_cluster_span 40.0
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}
# The tap or clock gate above a builder net: registers move only between nets with the
# same enable
proc tap_above {net} {
  while {![string match clock_tap_* [$net getName]]} {
    set up [driver $net]
    if {$up eq "NULL" || [is_gate [$up getInst]] || [clock_input [$up getInst]] eq "NULL"} {
      return $net
    }
    set net [[clock_input [$up getInst]] getNet]
  }
  return $net
}
proc register_loads {net} {
  return [lmap iterm [loads $net] {
    set inst [$iterm getInst]
    expr {[[$inst getMaster] isSequential] && ![is_gate $inst] ? $iterm : [continue]}
  }]
}
set wide {}
set leaf_nets {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]] || [driver $net] eq "NULL"} {
    continue
  }
  set all_loads [loads $net]
  set registers [register_loads $net]
  if {[llength $registers] == 0} {
    continue
  }
  set span [sink_span [concat $all_loads [list [driver $net]]]]
  if {$span > $builder_span || [llength $registers] < [llength $all_loads] && $span > $leaf_span} {
    lappend wide $net
  } elseif {[llength $registers] == [llength $all_loads]} {
    dict lappend leaf_nets [tap_above $net] $net
  }
}
# Each leaf net's points (its driver and loads) and load count, as registers join it
set leaf_points {}
dict for {tap nets} $leaf_nets {
  foreach leaf $nets {
    dict set leaf_points [$leaf getName] [lmap iterm [concat [loads $leaf] [list [driver $leaf]]] { iterm_xy $iterm }]
  }
}
proc points_span {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [dbu_um [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]]
}
set registers_moved 0
set registers_buffered 0
set own_leaves 0
foreach net $wide {
  set tap [tap_above $net]
  set candidates [expr {[dict exists $leaf_nets $tap] ? [dict get $leaf_nets $tap] : {}}]
  set orphans {}
  foreach iterm [register_loads $net] {
    set point [iterm_xy $iterm]
    lassign $point x y
    set order [lsort -real -index 0 [lmap leaf $candidates {
      lassign [centre [[driver $leaf] getInst]] leaf_x leaf_y
      list [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $leaf
    }]]
    set chosen NULL
    foreach entry $order {
      set leaf [lindex $entry 1]
      set points [dict get $leaf_points [$leaf getName]]
      if {[llength $points] <= $builder_cluster_size && [points_span [concat $points [list $point]]] <= $builder_cluster_span} {
        set chosen $leaf
        dict lappend leaf_points [$leaf getName] $point
        break
      }
    }
    if {$chosen eq "NULL"} {
      lappend orphans $iterm
      continue
    }
    $iterm disconnect
    $iterm connect $chosen
    incr registers_moved
  }
  # Own leaf buffers hang one level above the wide net. Below it they added a stage of
  # their own: one for a single register came 47 ps after its tap's mean.
  if {[llength $orphans] > 0} {
    set above $net
    set up [driver $net]
    if {$up ne "NULL" && ![is_gate [$up getInst]] && [clock_input [$up getInst]] ne "NULL"} {
      set above [[clock_input [$up getInst]] getNet]
    }
    buffer_parts $above $orphans $builder_cluster_size $leaf_span $leaf_buffer clock_own_leaf_$own_leaves
    incr own_leaves
    incr registers_buffered [llength $orphans]
  }
}
puts "registers moved off wide builder nets: $registers_moved to leaf nets, $registers_buffered to own leaf buffers (on [llength $wide] nets)"

detailed_placement
foreach net [list $clock_source $register_net] {
  fix_tree $net
}
mark_fixed
# Clock nets get no wire parasitics while their clock is ideal
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers and macros behind a net, through buffers and gates
proc net_sinks {net} {
  set found {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] && ![is_gate $inst]} {
      lappend found $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[net_sinks [$output getNet]]
      }
    }
  }
  return $found
}

proc gated {net} {
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      return 1
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [gated [$output getNet]]} {
      return 1
    }
  }
  return 0
}

proc mean_arrival {iterms} {
  set arrivals [lmap iterm $iterms { clock_arrival [sta_pin $iterm] }]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Groups below a tap that can be delayed apart: each gate, and on each net the registers and
# register-only subtrees together
proc tap_groups {net} {
  if {![gated $net]} {
    return [list [list net $net]]
  }
  set groups {}
  set plain {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[is_gate $inst]} {
      lappend groups [list pins [list $iterm]]
    } elseif {[[$inst getMaster] isSequential]} {
      lappend plain $iterm
    } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
      if {[gated [$output getNet]]} {
        lappend groups {*}[tap_groups [$output getNet]]
      } else {
        lappend plain $iterm
      }
    }
  }
  if {[llength $plain] > 0} {
    lappend groups [list pins $plain]
  }
  return $groups
}

proc group_sinks {group} {
  lassign $group kind object
  if {$kind eq "net"} {
    return [net_sinks $object]
  }
  set found {}
  foreach iterm $object {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && ![is_gate $inst]} {
      lappend found $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[net_sinks [$output getNet]]
      }
    }
  }
  return $found
}

# Parasitics of the nets an edit touched
proc refresh {args} {
  foreach net $args {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}

# Pad buffer after the last pad at a tap, or right before a group's pins
proc add_pad {group name master} {
  global block db
  lassign $group kind object
  set net [clock_net $name]
  set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_buf]
  if {$kind eq "net"} {
    set input $object
    while {[llength [loads $input]] == 1 && [string match clock_pad_* [[[lindex [loads $input] 0] getInst] getName]]} {
      set input [[[[lindex [loads $input] 0] getInst] findITerm Y] getNet]
    }
    set moving [loads $input]
    lassign [iterm_xy [driver $input]] x y
  } else {
    set input [[lindex $object 0] getNet]
    set moving $object
    set points [lmap iterm $object { iterm_xy $iterm }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  }
  foreach iterm $moving {
    $iterm disconnect
    $iterm connect $net
  }
  place_fixed $inst $x $y
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  refresh $input $net
  return $inst
}

proc remove_pad {inst} {
  global taken
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  set box [$inst getBBox]
  set taken([$box yMin]) [lsearch -all -inline -not -exact $taken([$box yMin]) [list [$box xMin] [$box xMax]]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  refresh $input
}

# Moves a clock pin to the net that minimizes a cost. Candidates are ranked by their driver's
# arrival, the offset from the pin to what is aimed at and the wire to the pin; the nearest few,
# or as many as asked, are tried.
proc hang {iterm nets target offset cost {tries 0} {full 0}} {
  global wire_delay hang_tries
  if {$tries == 0} {
    set tries $hang_tries
  }
  lassign [iterm_xy $iterm] pin_x pin_y
  set ranked {}
  foreach net $nets {
    lassign [centre [[driver $net] getInst]] x y
    set distance [dbu_um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set estimate [expr {[clock_arrival [sta_pin [driver $net]]] + $offset + $wire_delay * $distance}]
    lappend ranked [list [expr {abs($estimate - $target)}] $net]
  }
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$tries - 1}]] {
    set net [lindex $candidate 1]
    set previous [$iterm getNet]
    if {$previous ne "NULL"} {
      $iterm disconnect
      refresh $previous
    }
    $iterm connect $net
    refresh $net
    if {$full} {
      estimate_parasitics -placement
    }
    set value [{*}$cost]
    if {$best eq {} || $value < [lindex $best 0]} {
      set best [list $value $net]
    }
  }
  set previous [$iterm getNet]
  $iterm disconnect
  $iterm connect [lindex $best 1]
  refresh $previous [lindex $best 1]
  if {$full} {
    estimate_parasitics -placement
  }
  return $best
}

# Spread of the registers about their mean if each sat at its group's mean (the root mean
# square). Unlike the worst group, it still falls when another group is the worst.
proc group_deviation {member_lists} {
  set means {}
  set sum 0.0
  set count 0
  foreach members $member_lists {
    set arrivals [lmap iterm $members { clock_arrival [sta_pin $iterm] }]
    set total [tcl::mathop::+ {*}$arrivals]
    lappend means [list [expr {$total / [llength $arrivals]}] [llength $arrivals]]
    set sum [expr {$sum + $total}]
    incr count [llength $arrivals]
  }
  set mean [expr {$sum / $count}]
  set squares 0.0
  foreach entry $means {
    lassign $entry value size
    set squares [expr {$squares + $size * ($value - $mean) ** 2}]
  }
  return [expr {sqrt($squares / $count)}]
}

# Distance from the target arrival, and any slew over the limit on top
proc arrival_error {iterm target slew_limit} {
  set pin [sta_pin $iterm]
  return [expr {abs([clock_arrival $pin] - $target) + max(0.0, [get_property $pin slew_max] - $slew_limit)}]
}

# Nets that buffers reach, without passing a gate
proc buffer_nets {net} {
  set found [list $net]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {$cell eq "" || ![get_property $cell is_buffer]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend found {*}[buffer_nets $output]
    }
  }
  return $found
}

# Pad nets left out, as their weak drivers slow whatever hangs on them
proc strong_nets {net} {
  return [lmap net [buffer_nets $net] {
    expr {[string match clock_pad_* [[[driver $net] getInst] getName]] ? [continue] : $net}
  }]
}

# Pads until a measured arrival reaches the target; the last one takes the size that comes closest
proc pad_group {group measure target prefix} {
  global db pad_buffer pad_sizes pad_limit pad_count
  set value [{*}$measure]
  set chain {}
  while {$value < $target && [llength $chain] < $pad_limit} {
    lappend chain [add_pad $group ${prefix}_$pad_count $pad_buffer]
    incr pad_count
    set value [{*}$measure]
  }
  if {[llength $chain] == 0} {
    return 0
  }
  set last [lindex $chain end]
  set best [list [expr {abs($value - $target)}] $pad_buffer]
  foreach size $pad_sizes {
    $last swapMaster [$db findMaster $size]
    refresh [[$last findITerm A] getNet] [[$last findITerm Y] getNet]
    set error [expr {abs([{*}$measure] - $target)}]
    if {$error < [lindex $best 0]} {
      set best [list $error $size]
    }
  }
  set name [$last getName]
  remove_pad $last
  if {abs([{*}$measure] - $target) > [lindex $best 0]} {
    add_pad $group $name [lindex $best 1]
    return [llength $chain]
  }
  return [expr {[llength $chain] - 1}]
}

set pad_buffer BUFx4_ASAP7_75t_$first_vt
set pad_sizes [lmap size {2 3 4 5 6f} { string cat BUFx${size}_ASAP7_75t_$first_vt }]
set pad_limit 20
set balance_tolerance 15.0
set wire_delay 0.5
set hang_tries 12

# Balance below each strip tap. Groups that stray from the mean of the tap's registers are
# brought to it: early groups get pads, then each late gate moves to the net of the tap's tree
# that narrows the spread of the group means most. A gate's trials are timed on a full
# estimate: with only the edited nets estimated again, and judged on the worst group, the
# gate of 139 registers in the strip's north-west quadrant stayed on a leaf net 48 ps
# behind its tap's mean, where a net one level up put it 10 ps behind. Pads at the tap then bring the mean
# insertion below it to the lane's latency.
set pad_count 0
dict for {branch quadrants} $taps {
  dict for {quadrant tap} $quadrants {
    set tap_arrival [clock_arrival [sta_pin [driver $tap]]]
    set before [expr {[mean_arrival [net_sinks $tap]] - $tap_arrival}]
    set groups {}
    foreach group [tap_groups $tap] {
      set members [group_sinks $group]
      if {[llength $members] > 0} {
        lappend groups [list $group $members [mean_arrival $members]]
      }
    }
    set reference [mean_arrival [concat {*}[lmap entry $groups { lindex $entry 1 }]]]
    set pads 0
    foreach entry $groups {
      lassign $entry group members mean
      if {$mean < $reference - $balance_tolerance} {
        incr pads [pad_group $group [list mean_arrival $members] $reference clock_pad_${branch}_$quadrant]
      }
    }
    set moved 0
    set tree [strong_nets $tap]
    set cost [list group_deviation [lmap entry $groups { lindex $entry 1 }]]
    foreach entry $groups {
      lassign $entry group members mean
      set pin [lindex $group 1 0]
      if {$mean > $reference + $balance_tolerance && [lindex $group 0] eq "pins" && [llength [lindex $group 1]] == 1
          && [is_gate [$pin getInst]]} {
        set original [$pin getNet]
        set offset [expr {$mean - [clock_arrival [sta_pin $pin]]}]
        set candidates [concat [list $original] [lsearch -all -inline -not -exact $tree $original]]
        if {[lindex [hang $pin $candidates $reference $offset $cost 0 1] 1] ne $original} {
          incr moved
        }
      }
    }
    set measure [list mean_arrival [net_sinks $tap]]
    incr pads [pad_group [list net $tap] $measure [expr {$tap_arrival + $lane_latency}] clock_pad_${branch}_$quadrant]
    set after [expr {[{*}$measure] - $tap_arrival}]
    puts [format "tap %s %s: local insertion %.1f ps, now %.1f ps, %d groups, %d gates moved, %d pad buffers" \
      $branch $quadrant $before $after [llength $groups] $moved $pads]
  }
}

estimate_parasitics -placement

# SRAM clock pins back on their branch, each through a buffer of its own beside the pin, which
# hangs on the net of the nearest tap's tree that clocks the SRAM the lead ahead of the mean
# of the registers that drive it
set sram_lead 50.0
set sram_slew 60.0
set sram_buffer BUFx8_ASAP7_75t_$first_vt
set sram_report {}
foreach iterm $srams {
  set inst [$iterm getInst]
  set branch [lindex [dict keys [dict filter $sinks script {branch iterms} { expr {$iterm in $iterms} }]] 0]
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  # get_fanin crashes (signal 11) when the list holds output pins
  set drivers {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    set master [$db findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {$master ne "NULL" && [$master isSequential] && ![$master isBlock] && [get_property $pin direction] eq "input"} {
      lappend drivers [clock_arrival $pin]
    }
  }
  if {[llength $drivers] == 0} {
    error "no registers drive [$inst getName]"
  }
  set registers [expr {[tcl::mathop::+ {*}$drivers] / [llength $drivers]}]
  set target [expr {$registers - $sram_lead}]

  set name clock_sram_[llength $sram_report]
  set buffer [odb::dbInst_create $block [$db findMaster $sram_buffer] ${name}_buf]
  lassign [place_fixed $buffer {*}[iterm_xy $iterm]] x y
  set net [clock_net $name]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  refresh $net

  set nearest {}
  dict for {quadrant tap} [dict get $taps $branch] {
    lassign [centre [[driver $tap] getInst]] tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $tap]
    }
  }
  # Every net of the tree is tried, ranked with about the buffer's own delay
  set tree [strong_nets [lindex $nearest 1]]
  set net [lindex [hang [$buffer findITerm A] $tree $target 20.0 [list arrival_error $iterm $target $sram_slew] \
    [llength $tree]] 1]
  lappend sram_report [format "%s by %s on %s: %.1f ps, target %.1f (%d registers at %.1f less %.0f)" \
    [$inst getName] $name [$net getName] [clock_arrival [sta_pin $iterm]] $target [llength $drivers] $registers $sram_lead]
}
puts [join $sram_report "\n"]
estimate_parasitics -placement

detailed_placement

# Port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set tree_runtime [expr {[clock seconds] - $stage_start}]

repair_timing -setup -verbose
repair_hold $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_figures 7_cts
report_clock_tree 7_cts
write_clock_report $build_dir/reports/clock_tree.txt SS $lane_latency $latency_source
puts "clock tree built in $tree_runtime s, stage [expr {[clock seconds] - $stage_start}] s"
write_db $build_dir/7_cts.odb
