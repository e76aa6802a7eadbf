# Static drop of the top with each lane's current spread evenly along its supply straps
set database $::env(DB)
set signoff_dir $::env(SIGNOFF_IR)
set figures_file $::env(FIGURES)
set work_dir [file dirname $figures_file]
set nets {VDD VSS}
set lane_master pme_lane
set piece_um 5.4

# Layer resistances, supply voltage, bump shapes and instance powers are those of the
# top's sign-off IR check, read from the scripts it wrote so the two runs differ only
# in how a lane draws its current.
proc signoff_settings {path} {
  if {![file readable $path]} {
    error "ir spread: no sign-off IR script $path"
  }
  set reader [interp create -safe]
  $reader eval {namespace eval ::so {}}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^set ::so::(net|volts|ohms|sources|watts|odb) } $line]} {
      $reader eval $line
    }
  }
  close $file
  set settings {}
  foreach name {net volts ohms sources watts odb} {
    if {![$reader eval [list info exists ::so::$name]]} {
      interp delete $reader
      error "ir spread: $path sets no ::so::$name"
    }
    dict set settings $name [$reader eval [list set ::so::$name]]
  }
  interp delete $reader
  return $settings
}

foreach net_name $nets {
  set settings($net_name) [signoff_settings $signoff_dir/$net_name.tcl]
  if {[dict get $settings($net_name) net] ne $net_name} {
    error "ir spread: $signoff_dir/$net_name.tcl analyses [dict get $settings($net_name) net]"
  }
}
set first $settings([lindex $nets 0])
foreach net_name $nets {
  foreach name {volts ohms watts odb} {
    if {[dict get $settings($net_name) $name] ne [dict get $first $name]} {
      error "ir spread: the sign-off IR scripts of [join $nets { and }] differ in ::so::$name"
    }
  }
}
set volts [dict get $first volts]
set watts [dict get $first watts]

# The instance powers are looked up by name, so they only hold for the database that
# sign-off analysed.
if {![file exists $database]} {
  error "ir spread: no database $database"
}
if {[catch {exec cmp -s $database [dict get $first odb]}]} {
  error "ir spread: $database is not the layout that sign-off analysed ([dict get $first odb])"
}
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "ir spread of [$block getName] on $database"
puts "settings from $signoff_dir/{[join $nets ,]}.tcl"

# Resistances and voltages
dict for {layer ohms} [dict get $first ohms] {
  [$tech findLayer $layer] setResistance $ohms
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $volts
  }
  if {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# Cell and SRAM powers
set scene [sta::cmd_scene]
set lanes {}
set cell_watts 0.0
set loads [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} {
    continue
  }
  dict set loads $name 1
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lanes $inst
    continue
  }
  psm::set_inst_power $inst $scene [dict get $watts $name]
  set cell_watts [expr {$cell_watts + [dict get $watts $name]}]
}
if {[dict size $loads] != [dict size $watts]} {
  set missing [lmap name [dict keys $watts] { if {[dict exists $loads $name]} continue; set name }]
  error "ir spread: [llength $missing] powered instances of sign-off are not in the database, such as [lrange $missing 0 2]"
}
if {[llength $lanes] == 0} {
  error "ir spread: no $lane_master instance has a power"
}

# Lane straps in top coordinates, from the master's pin shapes and the placement
proc placed_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set x_min [$box xMin]
  set x_max [$box xMax]
  set y_min [$box yMin]
  set y_max [$box yMax]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "ir spread: [$inst getName] is placed $orient"
  }
  if {$orient in {MY R180}} {
    lassign [list [expr {$width - $x_max}] [expr {$width - $x_min}]] x_min x_max
  }
  if {$orient in {MX R180}} {
    lassign [list [expr {$height - $y_max}] [expr {$height - $y_min}]] y_min y_max
  }
  set origin [$inst getBBox]
  set dx [$origin xMin]
  set dy [$origin yMin]
  return [list [$box getTechLayer] [expr {$x_min + $dx}] [expr {$y_min + $dy}] [expr {$x_max + $dx}] [expr {$y_max + $dy}]]
}

# The solver joins a macro's terminal to the middle of each of its pin shapes, so a
# lane with whole straps as pins would draw all its current in one row. The lane is
# taken off the supply nets, its straps stay as plain wires, and each piece of a strap
# draws an even share of the lane's power at its own middle.
set piece_dbu [expr {round($piece_um * $dbu)}]
set piece_masters [dict create]
foreach net_name $nets {
  foreach lane $lanes {
    set lane_name [$lane getName]
    set shapes($net_name,$lane_name) {}
    set pieces($net_name,$lane_name) {}
    foreach pin [[[$lane getMaster] findMTerm $net_name] getMPins] {
      foreach box [$pin getGeometry] {
        set shape [placed_box $lane $box]
        lassign $shape layer x_min y_min x_max y_max
        if {$x_max - $x_min > $y_max - $y_min} {
          error "ir spread: $lane_name $net_name pin shape at $x_min $y_min is not a vertical strap"
        }
        lappend shapes($net_name,$lane_name) $shape
        set length [expr {$y_max - $y_min}]
        set count [expr {max(1, round(double($length) / $piece_dbu))}]
        for {set index 0} {$index < $count} {incr index} {
          set bottom [expr {$y_min + $index * $length / $count}]
          set top [expr {$y_min + ($index + 1) * $length / $count}]
          set master "ir_piece_${net_name}_[$layer getName]_[expr {$x_max - $x_min}]x[expr {$top - $bottom}]"
          dict set piece_masters $master [list $net_name [$layer getName] [expr {$x_max - $x_min}] [expr {$top - $bottom}]]
          lappend pieces($net_name,$lane_name) [list $master $x_min $bottom]
        }
      }
    }
  }
}

# Piece cells go in through LEF, since the timer's network only learns of masters
# that a LEF read brings in, and the solver looks every powered instance up there.
set lef_file $work_dir/ir_pieces.lef
file mkdir $work_dir
set file [open $lef_file w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
dict for {master piece} $piece_masters {
  lassign $piece net_name layer width height
  set size [format "%.3f BY %.3f" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
  set rect [format "0 0 %.3f %.3f" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
  set use [expr {$net_name eq "VSS" ? "GROUND" : "POWER"}]
  puts $file "MACRO $master\n  CLASS BLOCK ;\n  FOREIGN $master 0 0 ;\n  SIZE $size ;"
  puts $file "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer ;\n        RECT $rect ;"
  puts $file "    END\n  END $net_name\nEND $master"
}
puts $file "END LIBRARY"
close $file
read_lef $lef_file

set piece_lane [dict create]
foreach net_name $nets {
  set net [$block findNet $net_name]
  set straps [odb::dbSWire_create $net ROUTED]
  foreach lane $lanes {
    set lane_name [$lane getName]
    foreach shape $shapes($net_name,$lane_name) {
      odb::dbSBox_create $straps {*}$shape STRIPE
    }
    [$lane findITerm $net_name] disconnect
    set share [expr {[dict get $watts [string map {\\ {}} $lane_name]] / [llength $pieces($net_name,$lane_name)]}]
    set number 0
    foreach piece $pieces($net_name,$lane_name) {
      lassign $piece master x y
      set name "${lane_name}_${net_name}_piece[incr number]"
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      [$inst findITerm $net_name] connect $net
      psm::set_inst_power $inst $scene $share
      dict set piece_lane $name $lane_name
    }
    puts [format "%s %s: %d strap shapes, %d pieces of %.4g uW" $lane_name $net_name \
      [llength $shapes($net_name,$lane_name)] $number [expr {$share * 1e6}]]
  }
}
set lane_watts [tcl::mathop::+ {*}[lmap lane $lanes { dict get $watts [string map {\\ {}} [$lane getName]] }]]
puts [format "power: %.4f mW in %d lanes, %.4f mW in the other cells" [expr {$lane_watts * 1e3}] [llength $lanes] [expr {$cell_watts * 1e3}]]

# Bumps as the only sources: the net's pins become plain wires and the sign-off source
# shapes become its one pin, as in the sign-off run.
proc set_sources {net sources} {
  global block tech
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ir_spread_source]
  }
  set pin [odb::dbBPin_create $port]
  foreach source $sources {
    odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1]
  }
  $pin setPlacementStatus FIRM
}

# Analysis, one rail at a time
set figures [list "database $database" "signoff_ir $signoff_dir"]
foreach net_name $nets {
  set net [$block findNet $net_name]
  set_sources $net [dict get $settings($net_name) sources]
  set voltage_file $work_dir/$net_name.voltage.csv
  file delete $voltage_file
  utl::teeStringBegin
  set failed [catch {analyze_power_grid -net $net_name -voltage_file $voltage_file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "ir spread: analysis of $net_name failed: $message"
  }
  if {[regexp {PSM-007[123]\]} $log]} {
    error "ir spread: the solver found no node under the sources of $net_name"
  }
  if {![file exists $voltage_file]} {
    error "ir spread: no voltages for $net_name"
  }

  # Worst load: every powered cell and every strap piece
  set supply [expr {$net_name eq "VSS" ? 0.0 : $volts}]
  set worst(all) {-1}
  set worst(lane) {-1}
  set worst(cell) {-1}
  set file [open $voltage_file]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst_name - - x y voltage
    set inst_name [string map {\\ {}} $inst_name]
    if {[dict exists $piece_lane $inst_name]} {
      set kind lane
    } elseif {[dict exists $loads $inst_name]} {
      set kind cell
    } else {
      continue
    }
    set drop [expr {abs($voltage - $supply)}]
    foreach group [list all $kind] {
      if {$drop > [lindex $worst($group) 0]} {
        set worst($group) [list $drop $inst_name $x $y]
      }
    }
  }
  close $file
  if {[lindex $worst(lane) 0] < 0 || [lindex $worst(cell) 0] < 0} {
    error "ir spread: $voltage_file lacks the lane pieces or the cells of $net_name"
  }

  lassign $worst(all) drop inst_name x y
  set where [expr {[dict exists $piece_lane $inst_name] ? "[dict get $piece_lane $inst_name] strap ($inst_name)" : $inst_name}]
  puts [format "%s: worst drop %.4f %% (%.3f mV) at %s, %.3f %.3f um" $net_name [expr {100 * $drop / $volts}] [expr {$drop * 1e3}] $where $x $y]
  lappend figures [format "%s_drop_pct %.4f" $net_name [expr {100 * $drop / $volts}]]
  lappend figures [format "%s_drop_mv %.3f" $net_name [expr {$drop * 1e3}]]
  lappend figures "${net_name}_worst_instance $inst_name"
  lappend figures "${net_name}_worst_x_um $x"
  lappend figures "${net_name}_worst_y_um $y"
  foreach group {lane cell} {
    lassign $worst($group) drop inst_name x y
    lappend figures [format "%s_%s_drop_pct %.4f" $net_name $group [expr {100 * $drop / $volts}]]
    puts [format "%s: worst %s drop %.4f %% at %s, %.3f %.3f um" $net_name $group [expr {100 * $drop / $volts}] $inst_name $x $y]
  }
}
lappend figures [format "lane_power_mw %.4f" [expr {$lane_watts * 1e3}]]
lappend figures [format "cell_power_mw %.4f" [expr {$cell_watts * 1e3}]]

set file [open $figures_file w]
puts $file [join $figures \n]
close $file
puts "figures in $figures_file"
