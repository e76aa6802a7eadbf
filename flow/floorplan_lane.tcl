# Lane floorplan
source [file join [file dirname [info script]] openroad.tcl]

read_kit SS
read_verilog $build_dir/1_synth.v
link_design $top_module
set block [ord::get_db_block]
set db [ord::get_db]

# Cell area as it will be after the scan swap
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [dbu_um [$master getWidth]] * [dbu_um [$master getHeight]]}]
}

# Window banks by index, and the reference SRAM
set windows {}
set references {}
foreach inst [block_macros $block] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64" && [regexp {u_win(\d+)} [$inst getName] -> bank]} {
    lappend windows [list $bank $inst]
  } elseif {$master eq "fakeram7_64x256"} {
    lappend references $inst
  } else {
    error "unexpected macro [$inst getName] ($master)"
  }
}
set windows [lmap pair [lsort -integer -index 0 $windows] { lindex $pair 1 }]
if {[llength $windows] != 8 || [llength $references] != 1} {
  error "expected 8 window banks and 1 reference SRAM, found [llength $windows] and [llength $references]"
}
set reference [lindex $references 0]

set window_width [dbu_um [[[lindex $windows 0] getMaster] getWidth]]
set window_height [dbu_um [[[lindex $windows 0] getMaster] getHeight]]
set reference_width [dbu_um [[$reference getMaster] getWidth]]
set reference_height [dbu_um [[$reference getMaster] getHeight]]

# Window block: bank 2p+w holds row phase p, word parity w. Phases 0 and 1 share the
# west channel and 2 and 3 the east one; even words sit west of their channel (MY, pins
# east) and odd words east of it (R0, pins west). The two pairs stand back to back.
set back_gap [expr {2 * $macro_halo}]
set block_width [expr {4 * $window_width + 2 * $pin_channel + $back_gap}]
set block_height [expr {2 * $window_height + $window_stack_gap}]

# Macro origins in a core of the given size. The reference SRAM stands in the south-east
# corner with its pins west, so the datapath band stays whole west of it and the east
# channel opens onto it above the SRAM.
proc macro_layout {core_width core_height} {
  global windows reference window_width window_height reference_width reference_height
  global pin_channel back_gap block_width window_stack_gap
  set offset [expr {($core_width - $block_width) / 2}]
  set layout {}
  foreach inst $windows bank {0 1 2 3 4 5 6 7} {
    set phase [expr {$bank / 2}]
    set word [expr {$bank % 2}]
    set pair [expr {$phase / 2}]
    set level [expr {$phase % 2}]
    set column [expr {2 * $pair + $word}]
    set x [expr {$offset + $column * $window_width + ($pair + $word) * $pin_channel + $pair * $back_gap}]
    set y [expr {$core_height - (2 - $level) * $window_height - (1 - $level) * $window_stack_gap}]
    lappend layout [list $inst [expr {$word ? "R0" : "MY"}] $x $y $window_width $window_height north]
  }
  lappend layout [list $reference R0 [expr {$core_width - $reference_width}] 0 $reference_width $reference_height south]
  return $layout
}

# Core area under macros and halos; the height does not change it
proc blocked_area {core_width} {
  global macro_halo
  set core_height 1000
  set rects {}
  foreach macro [macro_layout $core_width $core_height] {
    lassign $macro inst orient x y width height
    lappend rects [list [expr {max(0, $x - $macro_halo)}] [expr {max(0, $y - $macro_halo)}] \
      [expr {min($core_width, $x + $width + $macro_halo)}] [expr {min($core_height, $y + $height + $macro_halo)}]]
  }
  return [union_area $rects]
}

proc place_macros {} {
  global block macro_halo
  set core [$block getCoreArea]
  set x0 [dbu_um [$core xMin]]
  set y0 [dbu_um [$core yMin]]
  set height [dbu_um [$core dy]]
  # Origins on the M3 and site grid across and on the M4 pin tracks upward, inside the core
  set top [expr {floor(($y0 + $height) / 0.048 + 1e-6) * 0.048}]
  set bottom [expr {ceil($y0 / 0.048 - 1e-6) * 0.048}]
  foreach macro [macro_layout [dbu_um [$core dx]] $height] {
    lassign $macro inst orient x y width macro_height anchor
    set y [expr {$anchor eq "north" ? $top - ($height - $y) : $bottom + $y}]
    $inst setOrient $orient
    $inst setLocation [um [expr {$x0 + [snap $x 0.108]}]] [um $y]
    $inst setPlacementStatus FIRM
    if {[$inst getHalo] eq "NULL"} {
      set halo [um $macro_halo]
      odb::dbBox_create $inst $halo $halo $halo $halo
    }
  }
}

# Outline: the window block sets the width unless the aspect asks for more; the height
# gives the target utilization, with at least a clear mouth for the east channel.
# A first pass measures the tap cells' share of the free area.
set tap_share 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set free_area [expr {$cell_area / ($core_utilization - $tap_share)}]
  set core_width [expr {max($block_width + 0.216, sqrt(($free_area + [blocked_area $block_width]) / $core_aspect))}]
  set core_width [expr {ceil($core_width / 0.108 - 1e-6) * 0.108}]
  set utilization_height [expr {($free_area + [blocked_area $core_width]) / $core_width}]
  set macro_height [expr {$block_height + 3 * $macro_halo + $channel_mouth + $reference_height + 0.1}]
  set core_height [expr {ceil(max($utilization_height, $macro_height) / $row_height) * $row_height}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      odb::dbInst_destroy $inst
    }
  }
  initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  place_macros
  tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + [dbu_um [$master getWidth]] * [dbu_um [$master getHeight]]}]
    }
  }
  lassign [utilization $block] measured cells free
  set tap_share [expr {$tap_area / $free}]
  puts [format "pass %d: core %.2f x %.2f um, taps %.1f um2 (%.2f%% of free area)" \
    $pass $core_width $core_height $tap_area [expr {100 * $tap_share}]]
}

source $platform_dir/openRoad/make_tracks.tcl

# Every pin on the south edge, so one assignment serves R0, MY, R180 and MX, and
# none under the reference SRAM. Pins stand at least four M5 tracks apart: at two, 56 of
# the 247 crowded into the 6 um at the east end of the edge, and win_offset[10]'s wire ran
# 27.2 um with 22 vias from a buffer 7.6 um away, so its Liberty arc came out 21.6 ps short
# of the lane's own timing at SS; at four, every arc lies within 6.7 ps at each corner.
set pins [lmap bterm [$block getBTerms] { $bterm getName }]
set pin_end [dbu_um [expr {[[$reference getBBox] xMin] - [um $macro_halo]}]]
set_io_pin_constraint -region $pin_edge:0-$pin_end -pin_names $pins
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance 2 -min_distance 4 -min_distance_in_tracks

# Outline and utilization, the scan swap still to come
lassign [utilization $block] measured cells free
set file [open $build_dir/reports/floorplan.txt w]
puts $file [format "die_um %.3f x %.3f" $die_width $die_height]
puts $file [format "core_um %.3f x %.3f" $core_width $core_height]
puts $file [format "aspect %.2f" [expr {$die_height / $die_width}]]
puts $file [format "cell_area_after_scan_um2 %.1f" $cell_area]
puts $file [format "tap_area_um2 %.1f" $tap_area]
puts $file [format "free_area_um2 %.1f" $free]
puts $file [format "utilization_after_scan %.3f" [expr {($cell_area + $tap_area) / $free}]]
puts $file [format "height_from_utilization_um %.2f" $utilization_height]
puts $file [format "height_from_macros_um %.2f" $macro_height]
close $file
puts [exec cat $build_dir/reports/floorplan.txt]

check_macros
write_db $build_dir/2_floorplan.odb
