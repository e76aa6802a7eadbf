# Lane clock tree, SRAM clocks ahead of the registers, repair after the tree
source [file join [file dirname [info script]] openroad.tcl]

read_stage 6_dplace {SS FF}
read_constraints
apply_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set block [ord::get_db_block]

# SRAM clock pins come off the net before the tree is built. On one tree with the
# registers they would be balanced to the registers, and we want them early.
set sram_pins {}
foreach inst [block_macros $block] {
  set pin [$inst findITerm clk]
  lappend sram_pins $pin
  $pin disconnect
}

clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffer_cells \
  -sink_clustering_enable -repair_clock_nets

# The port budgets follow the tree once it is built
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# The window SRAMs block every layer up to M4, the lane's only horizontal one for clocks,
# so a clock wire from one window channel to another goes round a bank. On the lane of
# commit 65395e9 one builder net fed six leaves in the two outer upper channels through
# 154.6 um of wire (114.4 um of half-perimeter), and those leaves came out 30 ps later
# than the rest once routed, against 14 ps at this stage. A clock net with loads in two
# channels or more gives each channel other than its driver's a buffer of its own at
# the channel's mouth below the macros, so that its wires meet below the banks.
proc window_channel {macros x y} {
  set left {}
  set right {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {$y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    if {[$box xMax] <= $x && ($left eq {} || [$box xMax] > [[$left getBBox] xMax])} {
      set left $inst
    }
    if {[$box xMin] >= $x && ($right eq {} || [$box xMin] < [[$right getBBox] xMin])} {
      set right $inst
    }
  }
  if {$left eq {} || $right eq {}} {
    return {}
  }
  set x0 [[$left getBBox] xMax]
  set x1 [[$right getBBox] xMin]
  # The channel runs down to the lowest macro of either column
  set bottom [[$left getBBox] yMin]
  foreach inst $macros {
    set box [$inst getBBox]
    if {abs([$box xMax] - $x0) < [um 0.5] || abs([$box xMin] - $x1) < [um 0.5]} {
      set bottom [expr {min($bottom, [$box yMin])}]
    }
  }
  return [list $x0 $x1 $bottom]
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set channel_macros [block_macros $block]
set channel_master [[ord::get_db] findMaster $clock_root_cell]
set channel_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set channel [window_channel $channel_macros {*}[iterm_centre $iterm]]
    if {$channel ne {}} {
      dict lappend groups $channel $iterm
    }
  }
  if {$driver eq "NULL" || [dict size $groups] < 2} {
    continue
  }
  set own [window_channel $channel_macros {*}[iterm_centre $driver]]
  dict for {channel iterms} $groups {
    if {$channel eq $own} {
      continue
    }
    lassign $channel x0 x1 bottom
    set name clkbuf_channel_$channel_buffers
    set buffer [odb::dbInst_create $block $channel_master $name]
    $buffer setLocation [expr {($x0 + $x1) / 2 - [um 0.5]}] [expr {$bottom - [um 2.0]}]
    $buffer setPlacementStatus PLACED
    set below [odb::dbNet_create $block clk_channel_$channel_buffers]
    $below setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $below
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $below
    puts [format "channel clocks: %s takes %d loads of %s in the channel at x %.1f-%.1f um" $name \
      [llength $iterms] [$net getName] [dbu_um $x0] [dbu_um $x1]]
    incr channel_buffers
  }
  # A plain buffer left driving only channel buffers goes, and they take its input, so
  # that the leaves keep their depth in the tree
  set master [[$driver getInst] getMaster]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  set input [[$driver getInst] findITerm A]
  if {[string match BUF* [$master getName]] && $input ne "NULL" && [$input getNet] ne "NULL"
      && [llength $loads] > 0 && [llength [lsearch -all -inline -not [lmap iterm $loads {
        string match clkbuf_channel_* [[$iterm getInst] getName]
      }] 1]] == 0} {
    set above [$input getNet]
    set gone [$driver getInst]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $above
    }
    puts [format "channel clocks: %s removed, its channel buffers on %s" [$gone getName] [$above getName]]
    odb::dbInst_destroy $gone
    odb::dbNet_destroy $net
  }
}
puts "channel clocks: $channel_buffers buffers"
estimate_parasitics -placement

# The builder balances the gated trees and its own register tree only coarsely: on the lane
# of release 1.0 the groups below the clock pin spread from 22 ps early to 35 ps late here,
# and from 23 ps early to 61 ps late once routed
source [file join [file dirname [info script]] clock_balance.tcl]
set all_registers [lindex [balance_late_cells [[$block findBTerm clk] getNet] lane] 3]

# Each SRAM gets a buffer beside its clock pin, fed from the tree net whose driver
# comes closest to the registers' mean arrival less the lead. Wire and buffer are
# first estimated at 25 ps and 0.25 ps a micron, then corrected from what is measured.
set flop_arrival [mean_pin_arrival [register_clock_pins $block] max]
set target [expr {$flop_arrival - $sram_clock_lead}]
set tree_nets {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"
      && [[$output getNet] getSigType] eq "CLOCK"} {
    lappend tree_nets [list [$output getNet] [$inst getName]/Y {*}[$inst getLocation]]
  }
}
set tree_nets [lmap entry $tree_nets {
  linsert $entry 2 [pin_clock_arrival [lindex $entry 1] max]
}]
puts [format "sram clocks: %d tree nets, registers at %.1f ps, target %.1f ps" [llength $tree_nets] $flop_arrival $target]

set sram_master [[ord::get_db] findMaster $sram_clock_cell]
set sram_buffers {}
foreach pin $sram_pins {
  set inst [$pin getInst]
  set box [$pin getBBox]
  set macro [$inst getBBox]
  if {[$box xMin] + [$box xMax] < [$macro xMin] + [$macro xMax]} {
    set x [expr {[$macro xMin] - [um 3.0]}]
  } else {
    set x [expr {[$macro xMax] + [um 3.0]}]
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set buffer [odb::dbInst_create $block $sram_master clkbuf_sram_[$inst getName]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_sram_[$inst getName]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lappend sram_buffers [list $buffer $x $y [$inst getName]/clk 0.0]
}

# Each entry: buffer, position, SRAM pin name, correction and raw estimate
# A tree net takes one SRAM buffer at most: with four on one net, and their wires out to
# the SRAMs, the registers below it came out late and the spread went from 24.1 to 50.4 ps
proc hang_sram_buffers {} {
  global sram_buffers tree_nets target
  set hung {}
  set taken {}
  foreach entry $sram_buffers {
    lassign $entry buffer x y sram_pin correction
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    set best ""
    set best_error 1e9
    foreach tree $tree_nets {
      lassign $tree net pin arrival tree_x tree_y
      if {$net in $taken} {
        continue
      }
      set distance [dbu_um [expr {abs($tree_x - $x) + abs($tree_y - $y)}]]
      set estimate [expr {$arrival + 25.0 + 0.25 * $distance}]
      set error [expr {abs($estimate + $correction - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best $net
        set best_estimate $estimate
      }
    }
    $input connect $best
    lappend taken $best
    lappend hung [list $buffer $x $y $sram_pin $correction $best_estimate]
  }
  set sram_buffers $hung
}

# Corrections can overshoot where tree nets are sparse, so the round with the
# smallest worst error is kept. The target follows the registers' mean, which the
# SRAM buffers' load on the tree nets moves (by 11 ps on the lane of release 1.0).
set best_error 1e9
foreach round {1 2 3 4} {
  set target [expr {[late_mean $all_registers] - $sram_clock_lead}]
  hang_sram_buffers
  estimate_parasitics -placement
  set report {}
  set worst 0.0
  set hung {}
  set sram_buffers [lmap entry $sram_buffers {
    lassign $entry buffer x y sram_pin correction estimate
    set measured [pin_clock_arrival $sram_pin max]
    set source [[[$buffer findITerm A] getNet] getName]
    lappend hung [list $buffer $source]
    lappend report [format "round %d %s from %s arrival_ps %.1f target_ps %.1f" $round $sram_pin $source $measured $target]
    set worst [expr {max($worst, abs($measured - $target))}]
    list $buffer $x $y $sram_pin [expr {($correction + $measured - $estimate) / 2.0}]
  }]
  puts [join $report "\n"]
  if {$worst < $best_error} {
    set best_error $worst
    set best_hung $hung
    set sram_report $report
  }
}
foreach pair $best_hung {
  lassign $pair buffer source
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [$block findNet $source]
}
estimate_parasitics -placement

# The tree nets lie 20 ps apart or more near the SRAMs, so each buffer then takes the
# size and flavour that brings its SRAM nearest the target
set target [expr {[late_mean $all_registers] - $sram_clock_lead}]
set sram_masters [lmap name [concat {*}[lmap size {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8} {
  lmap vt $vt_flavours { string cat ${size}_ASAP7_75t_$vt }
}]] { [ord::get_db] findMaster $name }]
set sram_report {}
foreach pair $best_hung {
  lassign $pair buffer source
  set sram_pin [[[lindex [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }] 0] getInst] getName]/clk
  set best {}
  foreach master $sram_masters {
    $buffer swapMaster $master
    refresh_nets [$block findNet $source]
    set measured [get_property [sta::find_pin $sram_pin] arrival_max_rise]
    if {$best eq {} || abs($measured - $target) < abs([lindex $best 1] - $target)} {
      set best [list $master $measured]
    }
  }
  $buffer swapMaster [lindex $best 0]
  refresh_nets [$block findNet $source]
  lappend sram_report [format "%s from %s by %s arrival_ps %.1f target_ps %.1f" $sram_pin $source \
    [[lindex $best 0] getName] [lindex $best 1] $target]
}
puts [join $sram_report "\n"]
# The SRAM buffers still load the nets that they hang on and make the registers below
# them late (spread 39.0 ps, from 24.1), so the balance runs again (23.1 ps)
balance_late_cells [[$block findBTerm clk] getNet] lane_after_srams
detailed_placement
estimate_parasitics -placement

estimate_parasitics -placement
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_tree 7_cts
report_figures 7_cts
set file [open $build_dir/reports/7_cts.sram_clocks.txt w]
puts $file [join $sram_report "\n"]
close $file
write_db $build_dir/7_cts.odb
