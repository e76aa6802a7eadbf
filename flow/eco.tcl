# Timing and slew ECO on the routed block, with its extracted parasitics
source [file join [file dirname [info script]] openroad.tcl]

# Margins on extracted parasitics for what the reroute of the touched nets may add. The
# repair sees new nets through wire load models only (EST-0027), and a trial round on the
# first routed top with a 10 ps hold margin came out at -24.8 ps once extracted again.
set eco_slew_margin 10
set eco_setup_margin 5.0
set eco_hold_margin 30.0

read_stage 9_route {SS FF}
set ::clock_tree_built 1
read_constraints
apply_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set block [ord::get_db_block]
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/9_route.spef
}
report_figures 10_eco_before

# Where each cell stands now, so that the nets of what moves can be rerouted
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose

# Only new and resized cells may move, so the routing of the rest stands
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength [$block getInsts]] cells, [dict size $touched] nets rerouted"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build_dir/reports/10_eco.drc.rpt -verbose 1

filler_placement [fill_cells]
global_connect
check_placement -verbose
write_db $build_dir/10_eco.odb
