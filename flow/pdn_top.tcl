# Top power grid, M1 to M9, fed from bumps on M9
source [file join [file dirname [info script]] openroad.tcl]

read_stage 3_scan SS
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and straps in the strip, a mesh over everything from M6 up. M8 and M9 may be
# at most 2 um wide, so each carries many straps. M8 alternates VDD and VSS every
# half strap pitch. On M9 each rail has three straps under its bump column, the two
# rails' columns half a bump pitch apart. pdngen drops M9 straps closer than about
# 4 um to each other without a message, so the column's straps stand a full strap
# pitch apart.
set half_pitch [expr {$bump_pitch / 2}]
set top_strap_width 1.6
set top_strap_pitch 5.4
set column_straps 3
define_pdn_grid -name core -pins {}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $top_strap_width \
  -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] -pitch $top_strap_pitch -offset 1.0
for {set strap 0} {$strap < $column_straps} {incr strap} {
  set offset [expr {$half_pitch / 2 + ($strap - $column_straps / 2) * $top_strap_pitch}]
  add_pdn_stripe -grid core -layer M9 -width $top_strap_width \
    -spacing [expr {$half_pitch - $top_strap_width}] -pitch $bump_pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break V6 and V8 spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lane supply pins are their M5 straps; SRAM pins run on M4
define_pdn_grid -name lanes -macro -cells pme_lane -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid lanes -layers {M5 M6}
define_pdn_grid -name srams -macro -cells $sram_masters -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# Bumps: a square grid of one bump pitch for each rail, VDD and VSS half a pitch
# apart both ways. Each bump is one pin with a box on every strap of its column
# under the pad, so the feed is spread over the pad.
proc rail_shapes {net layer} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
        lappend shapes $shape
      }
    }
  }
  return $shapes
}

set tech [ord::get_db_tech]
set m9 [$tech findLayer M9]
set half_bump [um [expr {$bump_size / 2}]]
set core [$block getCoreArea]
foreach net_name {VDD VSS} first_row [list [expr {$half_pitch / 2}] [expr {$half_pitch * 1.5}]] {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT

  # Columns: straps less than a pad apart
  set straps [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} [rail_shapes $net $m9]]
  set columns {}
  foreach strap $straps {
    if {[llength $columns] > 0 && [$strap xMin] - [[lindex $columns end end] xMax] < 2 * $half_bump} {
      lset columns end [concat [lindex $columns end] [list $strap]]
    } else {
      lappend columns [list $strap]
    }
  }

  foreach column $columns {
    set y_min [tcl::mathfunc::max {*}[lmap strap $column { $strap yMin }]]
    set y_max [tcl::mathfunc::min {*}[lmap strap $column { $strap yMax }]]
    for {set y [expr {[$core yMin] + [um $first_row]}]} {$y <= $y_max} {incr y [um $bump_pitch]} {
      if {$y < $y_min} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      foreach strap $column {
        odb::dbBox_create $pin $m9 [$strap xMin] [expr {max($y_min, $y - $half_bump)}] \
          [$strap xMax] [expr {min($y_max, $y + $half_bump)}]
      }
      $pin setPlacementStatus FIRM
    }
  }
}

# The platform gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

check_supplies
write_db $build_dir/4_pdn.odb
