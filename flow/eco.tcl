# Timing and slew ECO on the routed block, with its extracted parasitics
source [file join [file dirname [info script]] openroad.tcl]
source [file join [file dirname [info script]] route_access.tcl]

# Margins on extracted parasitics for what the reroute of the touched nets may add. With
# a 30 ps hold margin the repair could not reach it on part of 5,017 endpoints, and its
# tries and rollbacks left 5,828 cells renamed or moved, so the margin is the flow's own.
set eco_slew_margin 10
set eco_setup_margin 5.0
set eco_hold_margin $hold_margin

set source_stage [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "9_route"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "10_eco"}]
# A pass with ECO_CLOCK_SIZING = 0 leaves every clock cell as it is, so that its hold
# repair is measured on the clock arrivals that it ends with
set clock_sizing [expr {[info exists ::env(ECO_CLOCK_SIZING)] ? $::env(ECO_CLOCK_SIZING) : 1}]
read_stage $source_stage {SS FF}
set ::clock_tree_built 1
# The port budgets take their reference pin from the clock arrivals when the SDC is read,
# so the SPEF comes first, as in sign-off, and again after the SDC's loads. Read before
# the SPEF, the budgets hung on another pin, and input ports that the repair left at +10 ps
# missed hold by 3.1 ps at FF once extracted.
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/$source_stage.spef
}
read_constraints
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/$source_stage.spef
}
apply_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set block [ord::get_db_block]
set db [ord::get_db]
report_figures ${eco_stage}_before

set budget_tag eco
source [file join [file dirname [info script]] lane_budgets.tcl]

# Register clocks, on a level that sets a goal for them, in the pass that leaves the rest of
# the clock alone, before its hold repair. The trim changes flavours only, ahead of the
# snapshot below and of the incremental route, so that the trimmed cells keep their wires:
# the incremental route drops the wires of every net whose cell changes while it runs.
if {!$clock_sizing && [info exists register_trim_goal]} {
  source [file join [file dirname [info script]] register_clock_trim.tcl]
  set register_trim_lines [trim_register_clocks $register_trim_goal 4]
  puts [join $register_trim_lines "\n"]
}

# Where each cell stands now, so that the nets of what moves can be rerouted
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route {*}$::route_flags -start_incremental

# A register that the trim could not reach gets a buffer of its own, a new cell that is placed
# and routed with the rest below
if {!$clock_sizing && [info exists register_trim_goal]} {
  lappend register_trim_lines "" "registers on nets that feed clock cells too:" {*}[buffer_lone_registers]
  lappend register_trim_lines [format "spread of all registers at SS now %.1f ps" [trim_spread [concat $trim_all [dict keys $trim_lone]]]]
  set file [open $build_dir/reports/$eco_stage.register_clocks.txt w]
  puts $file [join $register_trim_lines "\n"]
  close $file
  puts [join [lrange $register_trim_lines end-3 end] "\n"]
}

# SRAM clocks, on a level that clocks its SRAMs ahead of their registers, in the pass that
# leaves the rest of the clock alone, before its hold repair: global route sizes each SRAM's
# clock buffer on its own parasitics, with early and late taken over both corners, and
# detailed routing moves the result: on the lane of the build that brought in this step, the
# leads at SS went from 33.3 to 46.8 ps at the end of global route to 23.1 to 59.7 ps once
# extracted (runs/lane_sram_clock_tune.rst). Here each buffer takes
# the size and flavour that bring its lead at SS nearest the target on the extracted
# parasitics; the nets of a buffer that changed are routed again below.
# A level may set its own target here (sram_eco_lead); the lane takes its global route's.
set sram_eco_target [expr {[info exists sram_eco_lead] ? $sram_eco_lead : ([info exists sram_route_lead] ? $sram_route_lead : "")}]
if {!$clock_sizing && $sram_eco_target ne ""} {
  source [file join [file dirname [info script]] sram_clock_tune.tcl]
  set lines [tune_sram_clocks $sram_eco_target 1 SS {}]
  lappend lines "" "after the choice, on the extracted wires:" {*}[report_sram_leads $sram_eco_target SS]
  set file [open $build_dir/reports/$eco_stage.sram_clocks.txt w]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]
}

# Clock pins over 60 ps of slew: signoff's limit holds at TT, and the slow corner loaded
# here has the larger slew, so it is held there. The driver of each net with such a pin
# goes up a size, in two rounds at most.
set clock_slew_limit 60.0
set clock_sizes {
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
  {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
}
proc larger_clock_cell {master} {
  global clock_sizes db
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} [$master getName] all size suffix]} {
    return NULL
  }
  foreach ladder $clock_sizes {
    set index [lsearch -exact $ladder $size]
    if {$index >= 0 && $index < [llength $ladder] - 1} {
      return [$db findMaster [lindex $ladder [expr {$index + 1}]]$suffix]
    }
  }
  return NULL
}
foreach round [expr {$clock_sizing ? {1 2} : {}}] {
  set drivers {}
  foreach pin [concat [register_clock_pins $block] [lmap inst [$block getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] ? "[$inst getName]/CLK" : [continue]}
  }]] {
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew eq "" || $slew <= $clock_slew_limit} {
      continue
    }
    set net [[$block findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set resized 0
  dict for {name inst} $drivers {
    set larger [larger_clock_cell [$inst getMaster]]
    if {$larger ne "NULL"} {
      $inst swapMaster $larger
      incr resized
    }
  }
  puts "eco: clock slew round $round, [dict size $drivers] drivers over the limit, $resized resized"
  if {$resized == 0} {
    break
  }
}

repair_design -slew_margin $eco_slew_margin

# repair_design times the nets that it checks on wire-load models (EST-0027), not on the
# extracted wires: a hold buffer that drove 33.7 fF of wire kept 370 ps of slew at its
# load against 320. The driver of each pin over the limit on the extracted wires goes up
# a size, a hold buffer to a BUFx4, in two rounds at most.
set data_sizes {
  {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
proc larger_data_cell {master} {
  global data_sizes db
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} [$master getName] all size suffix]} {
    return NULL
  }
  if {[string match HB* $size]} {
    return [$db findMaster BUFx4$suffix]
  }
  foreach ladder $data_sizes {
    set index [lsearch -exact $ladder $size]
    if {$index >= 0 && $index < [llength $ladder] - 1} {
      return [$db findMaster [lindex $ladder [expr {$index + 1}]]$suffix]
    }
  }
  return NULL
}
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line all pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
foreach round {1 2} {
  set violators [slew_violators]
  set resized 0
  foreach name $violators {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      # The database keeps the brackets of bus bits escaped
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
    }
    if {$iterm eq "NULL"} {
      error "eco: no pin $name in the database"
    }
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set larger [larger_data_cell [$inst getMaster]]
      if {$larger eq "NULL"} {
        puts "eco: no larger cell for [$inst getName] ([[$inst getMaster] getName]), which drives $name"
      } else {
        $inst swapMaster $larger
        incr resized
      }
    }
  }
  puts "eco: data slew round $round, [llength $violators] pins over the limit, $resized drivers resized"
  if {$resized == 0} {
    break
  }
}
# A new net that the repair buffers must be built from global routes, which this session
# has only for the nets that it reroutes: on the top of commit 8dcc337 each rebuffering try
# failed (RSZ-0075), and one stopped the stage (RSZ-0074, no route to one of the pins of
# _00894_). The repair then runs again with sizing and the other moves that keep the nets.
if {[catch {repair_timing -setup -setup_margin $eco_setup_margin -verbose} message]} {
  puts "eco: setup repair stopped ($message); it runs again without buffering"
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -verbose
}
repair_hold $eco_hold_margin

# repair_timing -hold can stop on an endpoint that it reads worse than the extraction does
# and undo its buffers (RSZ-0064): one pass stopped at -12.4 ps on an SI pin that read
# +7.6 ps extracted, with 5 of 266 endpoints mended. The pass that leaves the clock as it
# is ends with its own repair: each endpoint still under the hold margin gets the
# smallest delay cell that covers its deficit at FF, inserted at the pin, where its
# setup slack allows twice that cell's delay and 20 ps more, in three rounds at most.
if {!$clock_sizing} {
  set pin_hold_cells {}
  foreach {cell delay} {HB1xp67 11.6 HB2xp67 18.2 HB3xp67 25.6 HB4xp67 33.8} {
    lappend pin_hold_cells [list ${cell}_ASAP7_75t_R $delay]
  }
  set pin_hold_count 0
  foreach round {1 2 3} {
    set ends [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max [expr {$eco_hold_margin - 0.5}]]
    # Path ends go stale once a cell is inserted, so their pins and deficits come first
    set needs [lmap end $ends {
      list [get_property $end endpoint] [expr {$eco_hold_margin - [get_property $end slack]}]
    }]
    set added 0
    set skipped 0
    foreach need $needs {
      lassign $need pin deficit
      set choice [lindex $pin_hold_cells end]
      foreach entry $pin_hold_cells {
        if {[lindex $entry 1] >= $deficit} {
          set choice $entry
          break
        }
      }
      lassign $choice cell delay
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || $setup < 2 * $delay + 20} {
        incr skipped
        continue
      }
      unset_dont_use [get_lib_cells $cell]
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_pin_hold_$pin_hold_count \
        -net_name eco_pin_hold_net_$pin_hold_count
      set_dont_use [get_lib_cells $cell]
      incr pin_hold_count
      incr added
    }
    puts "eco: pin hold round $round, [llength $needs] endpoints under the margin, $added delay cells, $skipped left for setup"
    if {$added == 0} {
      break
    }
  }
}

# Lane scan inputs: flat timing across both levels read their hold up to 46 ps worse at FF
# than the lane's view does (u_lane3 scan_in[2]: 37.6 ps in the view, -8.1 ps flat), so
# each keeps 70 ps of hold slack here, a delay buffer at a time
set lane_scan_hold 70.0
set delay_cell BUFx2_ASAP7_75t_R
set scan_buffers 0
foreach round {1 2 3 4 5 6} {
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pme_lane"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![string match scan_in* $name] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/$name]
      if {[get_property $pin slack_min] < $lane_scan_hold} {
        insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_scan_hold_$scan_buffers \
          -net_name eco_scan_hold_net_$scan_buffers
        incr scan_buffers
        incr added
      }
    }
  }
  if {$added == 0} {
    break
  }
}
puts "eco: $scan_buffers delay buffers at the lanes' scan inputs"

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
# Resized clock cells stand FIRM and must move too, or they overlap their neighbours
set released {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "FIRM" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend released $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $released {
  $inst setPlacementStatus FIRM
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
# Signal nets that the detailed router left with violations are routed again too: the
# lane's router once ended on a short at an SRAM's read pin. The report escapes the
# brackets of a bus bit as the database names it.
# Rerouted alone, or with the nets of every pin within 4 um, that net ended on the same
# short over the SRAM's edge, next to another net's 29 um wire along that edge. Every
# signal net whose pins span a violation, within 4 um, goes with it.
set drc_report $build_dir/reports/$source_stage.drc.rpt
set drc_nets 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set text [read $channel]
  close $channel
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend names $name
  }
  set reach [um 4.0]
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [expr {[um $x0] - $reach}] [expr {[um $y0] - $reach}] [expr {[um $x1] + $reach}] [expr {[um $y1] + $reach}]]
  }
  if {[llength $boxes] > 0} {
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] == 0} {
        continue
      }
      set rects [lmap iterm [$net getITerms] { $iterm getBBox }]
      set x0 [tcl::mathfunc::min {*}[lmap rect $rects { $rect xMin }]]
      set y0 [tcl::mathfunc::min {*}[lmap rect $rects { $rect yMin }]]
      set x1 [tcl::mathfunc::max {*}[lmap rect $rects { $rect xMax }]]
      set y1 [tcl::mathfunc::max {*}[lmap rect $rects { $rect yMax }]]
      foreach box $boxes {
        if {$x1 >= [lindex $box 0] && $x0 <= [lindex $box 2] && $y1 >= [lindex $box 1] && $y0 <= [lindex $box 3]} {
          lappend names [$net getName]
          break
        }
      }
    }
  }
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] $net
      incr drc_nets
    }
  }
}
# Nets whose pin lost its access point in an earlier run of this stage
set access_nets 0
dict for {name net} [access_nets $eco_stage] {
  if {![dict exists $touched $name]} {
    dict set touched $name $net
    incr access_nets
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength [$block getInsts]] cells, [dict size $touched] nets rerouted, $drc_nets of them for router violations, $access_nets for pins without access"
global_route {*}$::route_flags -end_incremental -allow_congestion

# A pin that an added cell now crowds can lose its access point (DRT-1231), also on a net
# that the ECO did not touch; the stage then runs again (flow/route_access.tcl)
detailed_route_or_exit $eco_stage -output_drc $build_dir/reports/$eco_stage.drc.rpt -verbose 1

filler_placement [fill_cells]
global_connect
check_placement -verbose
write_db $build_dir/$eco_stage.odb
