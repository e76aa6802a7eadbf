# Scan chains stitched in placement order
source [file join [file dirname [info script]] openroad.tcl]

read_stage 5_gplace SS
set block [ord::get_db_block]

# Own chains of each level by scan port bit, with the clock port that feeds them.
# The top's bits 4 to 15 belong to the lanes.
set chain_clocks [dict get {
  pme_lane {0 clk 1 clk 2 clk}
  pme_top {0 clk 1 clk 2 clk 3 clk_reg}
} $design]

# First stage of every bit synchronizer
set sync_first_stages {*_sync.stage_q*}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Port at the root of a net, through buffers, inverters and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Flops whose D a net reaches through buffers and inverters
proc flops_on {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend flops {*}[flops_on $output]
      }
    }
  }
  return $flops
}

proc center {box} {
  return [list [dbu_um [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Scan flops by clock
set flops {}
set domain {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [source_port [[$inst findITerm CLK] getNet]]
  if {$clock ni [dict values $chain_clocks]} {
    error "[$inst getName]: clock from '$clock' feeds no chain"
  }
  if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    error "[$inst getName]: SE is not on scan_en"
  }
  lappend flops $inst
  dict set domain $inst $clock
}

# A synchronizer's two stages move as one unit, first stage ahead, so that no
# chain ends on a first stage and its QN net gains only the second stage's SI
set paired {}
set units {}
foreach inst $flops {
  if {![string match $sync_first_stages [$inst getName]]} {
    continue
  }
  set second [flops_on [[$inst findITerm QN] getNet]]
  if {[llength $second] != 1} {
    error "synchronizer stage [$inst getName] feeds [llength $second] flops"
  }
  set second [lindex $second 0]
  if {[dict get $domain $second] ne [dict get $domain $inst]} {
    error "synchronizer [$inst getName] changes clock"
  }
  lappend units [list $inst $second]
  dict set paired $inst 1
  dict set paired $second 1
}
foreach inst $flops {
  if {![dict exists $paired $inst]} {
    lappend units [list $inst]
  }
}

# Splits units sorted by the first coordinate into groups of the target sizes.
# A pair that would overfill a group waits for the next group.
proc split_units {units targets} {
  set groups {}
  foreach target $targets {
    set group {}
    set size 0
    while {$size < $target} {
      set index 0
      while {$index < [llength $units] && $size + [llength [lindex $units $index 2]] > $target} {
        incr index
      }
      if {$index == [llength $units]} {
        break
      }
      lappend group [lindex $units $index]
      incr size [llength [lindex $units $index 2]]
      set units [lreplace $units $index $index]
    }
    lappend groups $group
  }
  if {[llength $units] > 0} {
    error "[llength $units] scan units fit no chain"
  }
  return $groups
}

# A chain's region in strips along the pin edge, walked out from the edge and
# back (an even count), the strip count set by the region's shape
proc serpentine {units} {
  set count [llength $units]
  set laterals [lmap unit $units { lindex $unit 0 }]
  set depths [lmap unit $units { lindex $unit 1 }]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$laterals] - [tcl::mathfunc::min {*}$laterals])}]
  set length [expr {max(1.0, [tcl::mathfunc::max {*}$depths] - [tcl::mathfunc::min {*}$depths])}]
  set strips [expr {max(2, 2 * round(sqrt($count * $width / (3.0 * $length)) / 2))}]
  set strips [expr {min($strips, 2 * (($count + 1) / 2))}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -real -index 1 $direction [lrange $units $first $last]]
  }
  return $order
}

set die [$block getDieArea]
set die_x0 [dbu_um [$die xMin]]
set die_y0 [dbu_um [$die yMin]]
set die_x1 [dbu_um [$die xMax]]
set die_y1 [dbu_um [$die yMax]]

# Chains of each clock. Units are placed by lateral position along the pin edge
# and depth from it, and each chain gets one slice along the edge.
set chains {}
foreach clock [lsort -unique [dict values $chain_clocks]] {
  set members [lsort -integer [dict keys [dict filter $chain_clocks value $clock]]]
  set sum_x 0.0
  set sum_y 0.0
  set pins {}
  foreach chain $members {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL"} {
        error "$top_module has no port $port"
      }
      lassign [center [$bterm getBBox]] x y
      dict set pins $port [list $x $y]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set pin_x [expr {$sum_x / (2 * [llength $members])}]
  set pin_y [expr {$sum_y / (2 * [llength $members])}]
  set edges [dict create west [expr {$pin_x - $die_x0}] east [expr {$die_x1 - $pin_x}] \
    south [expr {$pin_y - $die_y0}] north [expr {$die_y1 - $pin_y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]

  set placed {}
  set size 0
  foreach unit $units {
    if {[dict get $domain [lindex $unit 0]] ne $clock} {
      continue
    }
    lassign [center [[lindex $unit 0] getBBox]] x y
    switch $edge {
      west { lappend placed [list $y [expr {$x - $die_x0}] $unit] }
      east { lappend placed [list $y [expr {$die_x1 - $x}] $unit] }
      south { lappend placed [list $x [expr {$y - $die_y0}] $unit] }
      north { lappend placed [list $x [expr {$die_y1 - $y}] $unit] }
    }
    incr size [llength $unit]
  }
  set lateral_index [expr {$edge in {west east} ? 1 : 0}]

  set ranked [lsort -real -index 1 [lmap chain $members {
    list $chain [lindex [dict get $pins "scan_in\[$chain\]"] $lateral_index]
  }]]
  set targets {}
  for {set rank 0} {$rank < [llength $members]} {incr rank} {
    lappend targets [expr {$size / [llength $members] + ($rank < $size % [llength $members])}]
  }
  set groups [split_units [lsort -real -index 0 $placed] $targets]

  # The walk starts on the scan_in side of the slice and ends on the scan_out side
  foreach entry $ranked group $groups {
    set chain [lindex $entry 0]
    if {[llength $group] == 0} {
      error "chain $chain on $clock is empty"
    }
    set in_lateral [lindex [dict get $pins "scan_in\[$chain\]"] $lateral_index]
    set out_lateral [lindex [dict get $pins "scan_out\[$chain\]"] $lateral_index]
    set direction [expr {$in_lateral <= $out_lateral ? "-increasing" : "-decreasing"}]
    set order {}
    foreach entry [serpentine [lsort -real -index 0 $direction $group]] {
      lappend order {*}[lindex $entry 2]
    }
    dict set chains $chain [list $clock $order]
  }
}

# Coverage and balance
set chained 0
dict for {chain entry} $chains {
  incr chained [llength [lindex $entry 1]]
}
if {$chained != [llength $flops] || [llength [lsort -unique [concat {*}[lmap {chain entry} $chains { lindex $entry 1 }]]]] != $chained} {
  error "[llength $flops] scan flops but $chained chain places"
}
foreach clock [lsort -unique [dict values $chain_clocks]] {
  set lengths {}
  dict for {chain entry} $chains {
    if {[lindex $entry 0] eq $clock} {
      lappend lengths [llength [lindex $entry 1]]
    }
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "chains on $clock are not balanced: $lengths"
  }
}

# Stitching: scan_in, each flop's QN to the next SI, the last QN to scan_out
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] clock order
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  # Synthesis may leave logic on an unused scan_in; it would load the chain
  if {[llength [$previous getITerms]] > 0} {
    error "scan_in\[$chain\] already drives [[[lindex [$previous getITerms] 0] getInst] getName]"
  }
  foreach inst $order {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  if {[string match $sync_first_stages [[lindex $order end] getName]]} {
    error "chain $chain ends on synchronizer stage [[lindex $order end] getName]"
  }

  # The RTL ties scan_out low, through an output buffer or straight from a tie cell
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set driver [driver_of $net]
  set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
  if {[string match BUF* $master]} {
    set input [[$driver getInst] findITerm A]
    set tie [driver_of [$input getNet]]
    if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
      error "scan_out\[$chain\] is not tied"
    }
    $input disconnect
    $input connect $previous
  } elseif {[string match TIE* $master]} {
    $port disconnect
    $port connect $previous
  } else {
    error "scan_out\[$chain\] has an unexpected driver '$master'"
  }
}

# Tie cells left without loads
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

# Each chain traced back from scan_out to scan_in, through the output buffer
proc trace_chain {block chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set order {}
  while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength $order] > 100000} {
      error "chain $chain breaks at net [$net getName]"
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set order [linsert $order 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* [[$inst getMaster] getName]] && [llength $order] == 0} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "chain $chain passes through [$inst getName]"
    }
  }
  return $order
}

set summary [open $build_dir/reports/scan_chains.txt w]
set listing [open $build_dir/reports/scan_chain_order.txt w]
puts $summary [format "%-6s %-8s %7s %9s  %-s" chain clock length wire_um "first / last"]
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] clock order
  set traced [trace_chain $block $chain]
  if {$traced ne $order} {
    error "chain $chain as connected differs from its planned order"
  }
  lassign [center [[$block findBTerm "scan_in\[$chain\]"] getBBox]] x y
  set wire 0.0
  foreach inst $order {
    lassign [center [$inst getBBox]] next_x next_y
    set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]
    lassign [list $next_x $next_y] x y
  }
  lassign [center [[$block findBTerm "scan_out\[$chain\]"] getBBox]] next_x next_y
  set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]
  puts $summary [format "%-6d %-8s %7d %9.1f  %s / %s" $chain $clock [llength $order] $wire \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  set position 0
  foreach inst $order {
    puts $listing "$chain [incr position] [$inst getName]"
  }
}
puts $summary "tie_cells_removed $removed"
close $summary
close $listing
puts [exec cat $build_dir/reports/scan_chains.txt]

write_db $build_dir/5_stitch.odb
write_verilog -remove_cells {TAPCELL*} $build_dir/5_stitch.v
