# Global placement and electrical repair
source [file join [file dirname [info script]] openroad.tcl]

read_stage 4_pdn SS
read_constraints
check_constraints
apply_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
set block [ord::get_db_block]

# A level may fence a set of registers (place_fence in its settings: instance patterns, and
# a proc place_fence_box that returns the box in um from the block). The placer puts them
# inside and every other cell outside (an exclusive region) in global placement; the region
# is taken off again before the database is written (see below).
if {[info exists place_fence]} {
  set fenced {}
  set fenced_area 0.0
  foreach inst [$block getInsts] {
    foreach pattern $place_fence {
      if {[string match $pattern [$inst getName]]} {
        lappend fenced $inst
        set master [$inst getMaster]
        set fenced_area [expr {$fenced_area + [dbu_um [$master getWidth]] * [dbu_um [$master getHeight]]}]
        break
      }
    }
  }
  if {[llength $fenced] == 0} {
    error "place fence: no instance matches $place_fence"
  }
  lassign [place_fence_box $block $fenced_area] x0 y0 x1 y1
  set region [odb::dbRegion_create $block place_fence]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  set group [odb::dbGroup_create $region place_fence]
  foreach inst $fenced {
    $group addInst $inst
  }
  puts [format "place fence: %d instances, %.1f um2, in (%.2f, %.2f) - (%.2f, %.2f), %.0f%% of its area" \
    [llength $fenced] $fenced_area $x0 $y0 $x1 $y1 [expr {100.0 * $fenced_area / (($x1 - $x0) * ($y1 - $y0))}]]
}

global_placement -timing_driven -routability_driven -density $place_density

# Port buffers, then slew, capacitance and fanout. The SDC sets no fanout limit; ours
# splits scan_en, the reset and the slot enable, which reach every register.
estimate_parasitics -placement
buffer_ports
set_max_fanout $max_fanout [current_design]
repair_design

# The fence has done its work once the placer has spread the cells: legalization moves them
# by a few sites at most. It is taken off here, since check_placement crashed on it
# (vector::_M_range_check in detail_place.tcl after a clean legalization, OpenROAD 26Q2).
if {[info exists place_fence]} {
  foreach inst $fenced {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Cells are not on rows before legalization, so the grid is checked without them
check_macros
check_supplies -floorplanning
report_figures 5_gplace
write_db $build_dir/5_gplace.odb
