# Slew ECO on the routed top: each driver of a pin over its slew limit on the extracted
# wires, at the slow corner, takes the next larger drive of the same function, and the
# cells that grew are legalized and their nets routed again
source [file join [file dirname [info script]] openroad.tcl]
source [file join [file dirname [info script]] route_access.tcl]

# The ECO passes size only buffers and inverters for slew. On the top of commit d13ee67 an
# AND4x1 (_14561_, SLVT, the largest of the ECO's ladders had none for it) drove _14567_/A
# with 330.5 ps at SS after both passes, and sign-off's slew check failed on that pin in
# both modes. Any cell family of the kit serves here: its sizes are the masters of the same
# name and flavour that differ only in the drive after the "x", ordered by width.
set source_stage $::env(FIX_SOURCE)
set fix_stage $::env(FIX_STAGE)
read_stage $source_stage {SS FF}
set ::clock_tree_built 1
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/$source_stage.spef
}
read_constraints
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/$source_stage.spef
}
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set block [ord::get_db_block]
set db [ord::get_db]

proc violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line all pin limit slew slack]} {
      lappend pins [list $pin $limit $slew]
    }
  }
  return $pins
}

# The flow's dont-use cells are never chosen
proc usable {master} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  return 1
}

proc larger_cell {master} {
  global db
  if {![regexp {^(.+?)x([0-9p]+[A-Za-z]*)_(ASAP7_75t_[A-Z]+)$} [$master getName] all base drive suffix]} {
    return NULL
  }
  set sizes {}
  foreach lib [$db getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^[string map {. \\.} $base]x(\[0-9p\]+\[A-Za-z\]*)_${suffix}$" [$candidate getName]]
          && [$candidate getWidth] > [$master getWidth] && [usable $candidate]} {
        lappend sizes $candidate
      }
    }
  }
  if {[llength $sizes] == 0} {
    return NULL
  }
  return [lindex [lsort -command {apply {{a b} { expr {[$a getWidth] - [$b getWidth]} }}} $sizes] 0]
}

set lines [list "slew ECO of $source_stage on its extracted parasitics" ""]
set start [violators]
lappend lines "pins over their limit before: [llength $start]"
set grown {}
foreach entry $start {
  lassign $entry name limit slew
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$iterm eq "NULL"} {
    error "slew fix: no pin $name in the database"
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $grown [$inst getName]]} {
      continue
    }
    set larger [larger_cell [$inst getMaster]]
    if {$larger eq "NULL"} {
      error "slew fix: no larger cell for [$inst getName] ([[$inst getMaster] getName]), which drives $name"
    }
    lappend lines [format "%-40s %8.1f ps  %-24s %s" $name [expr {$slew * 1.0}] [[$inst getMaster] getName] [$larger getName]]
    dict set grown [$inst getName] [list $inst [$inst getMaster] $larger]
  }
}

if {[dict size $grown] > 0} {
  # The incremental route drops the wires of every net whose cell changes while it runs,
  # so the cells grow once it has started; the rest of the block stays where it is
  remove_fillers
  global_route {*}$::route_flags -start_incremental
  set locked {}
  dict for {name entry} $grown {
    lassign $entry inst original larger
    $inst swapMaster $larger
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $grown [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched {}
  dict for {name entry} $grown {
    foreach iterm [[lindex $entry 0] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} [access_nets $fix_stage] {
    dict set touched $name $net
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lappend lines "" "[dict size $grown] cells grown, [dict size $touched] nets routed again"
  global_route {*}$::route_flags -end_incremental -allow_congestion
  detailed_route_or_exit $fix_stage -output_drc $build_dir/reports/$fix_stage.drc.rpt -verbose 1
  filler_placement [fill_cells]
  global_connect
  check_placement -verbose
}

set file [open $build_dir/reports/$fix_stage.slew.txt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
write_db $build_dir/$fix_stage.odb
