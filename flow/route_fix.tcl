# Router violations left at macro pins, routed again with the layer above held clear
source [file join [file dirname [info script]] openroad.tcl]

# On the lane the router reached u_win4's rd_out[31] from M5 over the SRAM's edge and
# shorted the pin's M4 stub with the macro, in every one of four reroutes with up to 426
# nets. Each violation inside a macro gets a blockage on the next layer up, 1 um around it,
# while its nets are routed again, and the blockage goes before the database is written.
set source_stage $::env(FIX_SOURCE)
set fix_stage $::env(FIX_STAGE)
read_stage $source_stage SS
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set report $build_dir/reports/$source_stage.drc.rpt
if {![file exists $report]} {
  error "route fix: no router report $report"
}
set channel [open $report]
set text [read $channel]
close $channel

set margin [um 1.0]
set blockages {}
set nets {}
foreach {match sources x0 y0 x1 y1 layer} [regexp -all -inline \
    {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
  foreach {item name} [regexp -all -inline {net:(\S+)} $sources] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
  set box [list [um $x0] [um $y0] [um $x1] [um $y1]]
  set inside 0
  foreach inst [block_macros $block] {
    set outline [$inst getBBox]
    if {[lindex $box 0] >= [$outline xMin] && [lindex $box 2] <= [$outline xMax]
        && [lindex $box 1] >= [$outline yMin] && [lindex $box 3] <= [$outline yMax]} {
      set inside 1
    }
  }
  set above [[$tech findLayer $layer] getUpperLayer]
  while {$above ne "NULL" && [$above getType] ne "ROUTING"} {
    set above [$above getUpperLayer]
  }
  if {$inside && $above ne "NULL"} {
    lappend blockages [odb::dbObstruction_create $block $above \
      [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
      [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]
  }
}
puts "route fix: [dict size $nets] nets, [llength $blockages] blockages"
if {[dict size $nets] == 0} {
  write_db $build_dir/$fix_stage.odb
  exit
}

remove_fillers
global_route -start_incremental
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build_dir/reports/$fix_stage.drc.rpt -verbose 1

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
filler_placement [fill_cells]
global_connect
check_placement -verbose
write_db $build_dir/$fix_stage.odb
