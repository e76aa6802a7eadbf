# Top power grid, M1 to M9, fed from bumps on M9
source [file join [file dirname [info script]] openroad.tcl]

read_stage 3_scan SS
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and straps in the strip, a mesh over everything from M6 up. VDD and VSS
# alternate half a bump pitch apart on M8 and M9.
set half_pitch [expr {$bump_pitch / 2}]
define_pdn_grid -name core -pins {}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$half_pitch - 1.6}] -pitch $bump_pitch -offset [expr {$half_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$half_pitch - 1.6}] -pitch $bump_pitch -offset [expr {$half_pitch / 2}]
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

# Bumps: block pins where each rail's M9 straps cross its own M8 straps, so every
# rail has a square grid of one bump pitch, VDD and VSS half a pitch apart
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
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set half_bump [um [expr {$bump_size / 2}]]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  foreach strap [rail_shapes $net $m9] {
    foreach cross [rail_shapes $net $m8] {
      set y [expr {([$cross yMin] + [$cross yMax]) / 2}]
      if {$y < [$strap yMin] || $y > [$strap yMax]} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 [$strap xMin] [expr {max([$strap yMin], $y - $half_bump)}] \
        [$strap xMax] [expr {min([$strap yMax], $y + $half_bump)}]
      $pin setPlacementStatus FIRM
    }
  }
}

# The platform gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

check_supplies
write_db $build_dir/4_pdn.odb
