# Utilization, hold buffers and SLVT share of one level against the specification's targets
source [file join [file dirname [info script]] .. flow openroad.tcl]
source [file join [file dirname [info script]] own_verdict.tcl]

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/final.odb"}]
set figures_file [expr {[info exists ::env(FIGURES)] ? $::env(FIGURES) : "$root_dir/build/checks/$design/physical_targets.figures"}]
if {![file exists $database]} {
  error "physical targets: no database $database"
}
read_kit SS
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "physical targets: $database holds no block"
}
puts "physical targets of $design on $database"

set start_target [dict get {pme_lane 0.53 pme_top {}} $design]
set start_tolerance 0.02
set hold_share_target 0.10
set slvt_share_target 0.25

# Physical-only cells: fill and decap never count, taps count only towards utilization
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match FILLER* $name] || [string match DECAP* $name] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    return fill
  }
  if {[string match TAPCELL* $name] || [$master getType] eq "CORE_WELLTAP"} {
    return tap
  }
  return logic
}

set logic_cells 0
set logic_area 0.0
set tap_area 0.0
set fill_cells 0
set hold_cells 0
set hold_area 0.0
set slvt_cells 0
set slvt_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $master]
  set area [expr {[dbu_um [$master getWidth]] * [dbu_um [$master getHeight]]}]
  switch $kind {
    fill {
      incr fill_cells
    }
    tap {
      set tap_area [expr {$tap_area + $area}]
    }
    logic {
      incr logic_cells
      set logic_area [expr {$logic_area + $area}]
      # repair_timing names its hold buffers hold1, hold2, ...
      if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
      }
      if {[string match *_SL [$master getName]]} {
        incr slvt_cells
        set slvt_area [expr {$slvt_area + $area}]
      }
    }
  }
}
if {$logic_cells == 0 || $logic_area <= 0.0} {
  error "physical targets: $database has no standard cells"
}

# Utilization: cells with taps over the core outside macros and halos, at the start as
# the scan stage recorded it and now
lassign [utilization $block] - - free
if {$free <= 0.0} {
  error "physical targets: no free core area in $database"
}
set now [expr {($logic_area + $tap_area) / $free}]
set property [odb::dbDoubleProperty_find $block start_utilization]
if {$property eq "NULL"} {
  error "physical targets: $database has no start_utilization property"
}
set start [$property getValue]

set lines {}

if {$start_target eq ""} {
  lappend lines [format "start_utilization %.3f (no target at this level)" $start]
} else {
  lappend lines [format "start_utilization %.3f (target %.2f +- %.2f, %s)" $start $start_target $start_tolerance \
    [own::judge ${design}_utilization [expr {abs($start - $start_target) <= $start_tolerance}]]]
}
lappend lines [format "utilization %.3f (%.1f um2 of cells and %.1f of taps over %.1f free, no target)" \
  $now $logic_area $tap_area $free]

set hold_share [expr {$hold_area / $logic_area}]
lappend lines [format "hold_buffer_share %.4f (%d cells, %.1f of %.1f um2, target below %.2f, %s)" \
  $hold_share $hold_cells $hold_area $logic_area $hold_share_target [own::judge ${design}_hold_buffers [expr {$hold_share < $hold_share_target}]]]

set slvt_share [expr {double($slvt_cells) / $logic_cells}]
lappend lines [format "slvt_share %.4f (%d of %d cells, %.1f um2, target at most %.2f, %s)" \
  $slvt_share $slvt_cells $logic_cells $slvt_area $slvt_share_target [own::judge ${design}_slvt_share [expr {$slvt_share <= $slvt_share_target}]]]
lappend lines "excluded: $fill_cells fill and decap cells, taps except in utilization, [llength [block_macros $block]] macros"

file mkdir [file dirname $figures_file]
set handle [open $figures_file w]
puts $handle [format "start_utilization %.4f" $start]
puts $handle [format "utilization %.4f" $now]
puts $handle [format "cell_area_um2 %.1f" $logic_area]
puts $handle [format "hold_buffers %d" $hold_cells]
puts $handle [format "hold_buffer_area_um2 %.1f" $hold_area]
puts $handle [format "hold_buffer_share %.4f" $hold_share]
puts $handle [format "slvt_cells %d" $slvt_cells]
puts $handle [format "slvt_share %.4f" $slvt_share]
puts $handle [format "targets_missed %d" [expr {[llength $own::failures] + [llength $own::misses]}]]
close $handle

puts [join $lines "\n"]
puts "figures in $figures_file"
own::finish "physical targets $design"
