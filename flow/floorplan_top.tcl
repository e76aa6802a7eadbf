# Top floorplan
source [file join [file dirname [info script]] openroad.tcl]

read_kit SS
read_verilog $build_dir/1_synth.v
link_design $top_module
set block [ord::get_db_block]

# Lanes and field SRAMs by index
set lanes {}
set fields {}
foreach inst [block_macros $block] {
  set master [[$inst getMaster] getName]
  if {$master eq "pme_lane" && [regexp {u_lane(\d+)$} [$inst getName] -> index]} {
    lappend lanes [list $index $inst]
  } elseif {$master eq "fakeram7_256x256" && [regexp {u_field(\d+)} [$inst getName] -> index]} {
    lappend fields [list $index $inst]
  } else {
    error "unexpected macro [$inst getName] ($master)"
  }
}
set lanes [lmap pair [lsort -integer -index 0 $lanes] { lindex $pair 1 }]
set fields [lmap pair [lsort -integer -index 0 $fields] { lindex $pair 1 }]
if {[llength $lanes] != 4 || [llength $fields] != 4} {
  error "expected 4 lanes and 4 field SRAMs, found [llength $lanes] and [llength $fields]"
}
set lane_width [dbu_um [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height [dbu_um [[[lindex $lanes 0] getMaster] getHeight]]
set field_width [dbu_um [[[lindex $fields 0] getMaster] getWidth]]
set field_height [dbu_um [[[lindex $fields 0] getMaster] getHeight]]

# Outline: two lanes across with a channel, two lanes high around the strip. The channel
# between the lanes is their two halos, so it takes no cells.
set lane_channel [expr {2 * $macro_halo}]
set core_width [expr {ceil((2 * $lane_width + $lane_channel) / 0.432) * 0.432}]
set core_height [expr {ceil((2 * $lane_height + $strip_height) / 2.16) * 2.16}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$core_margin + $core_width}]
set y1 [expr {$core_margin + $core_height}]
set strip_bottom [expr {$y0 + $lane_height}]
set strip_top [expr {$y1 - $lane_height}]

# Lanes in the corners, every pin edge facing the strip
set lane_places [list \
  [list R0 $x0 [expr {$y1 - $lane_height}]] \
  [list MY [expr {$x1 - $lane_width}] [expr {$y1 - $lane_height}]] \
  [list R180 [expr {$x1 - $lane_width}] $y0] \
  [list MX $x0 $y0]]

# Field SRAMs in one row at the strip's middle, in two facing pairs mirrored about the
# centre. SRAM j serves lane j, so the west pair holds 0 and 3 and the east pair 2 and 1.
# The centre zone takes half the width that the pairs leave.
set pair_width [expr {2 * $field_width + $field_channel}]
set zone [expr {($core_width - 2 * $pair_width) / 4}]
set field_y [expr {($strip_bottom + $strip_top - $field_height) / 2}]
set west [expr {$x0 + $zone}]
set east [expr {$x1 - $zone - $pair_width}]
set field_places [list \
  [list MY $west $field_y] \
  [list R0 [expr {$east + $field_width + $field_channel}] $field_y] \
  [list MY $east $field_y] \
  [list R0 [expr {$west + $field_width + $field_channel}] $field_y]]

foreach inst [concat $lanes $fields] place [concat $lane_places $field_places] {
  lassign $place orient x y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set halo [um $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Stream in, register port, clocks, resets and scan west, stream out east, within the strip
proc ports_matching {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}
set strip_pins [format "%.3f-%.3f" [expr {$strip_bottom + $macro_halo}] [expr {$strip_top - $macro_halo}]]
set_io_pin_constraint -region left:$strip_pins -pin_names [ports_matching $west_pins]
set_io_pin_constraint -region right:$strip_pins -pin_names [ports_matching $east_pins]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance 2 -min_distance_in_tracks

lassign [utilization $block] measured cells free
set file [open $build_dir/reports/floorplan.txt w]
puts $file [format "die_um %.3f x %.3f" $die_width $die_height]
puts $file [format "core_um %.3f x %.3f" $core_width $core_height]
puts $file [format "strip_um %.3f to %.3f" $strip_bottom $strip_top]
puts $file [format "lane_channel_um %.3f" $lane_channel]
puts $file [format "cell_area_um2 %.1f" $cells]
puts $file [format "free_area_um2 %.1f" $free]
puts $file [format "utilization %.3f" $measured]
close $file
puts [exec cat $build_dir/reports/floorplan.txt]

check_macros
write_db $build_dir/2_floorplan.odb
