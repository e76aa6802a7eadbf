# Scan flops for plain ones, clock gates opened by the scan enable
source [file join [file dirname [info script]] openroad.tcl]

read_stage 2_floorplan SS
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set port [$block findBTerm scan_en]
  if {$port eq "NULL"} {
    error "$top_module has no scan_en port"
  }
  set scan_enable [odb::dbNet_create $block scan_en]
  $port connect $scan_enable
}

# Same drive, same flavour. Until the chains are stitched each flop shifts its own
# output, since an open SI would be an unconstrained endpoint.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_QN]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SI] connect $output
  incr swapped
}

# Clock gates whose test enable synthesis tied low
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    $pin connect $scan_enable
    incr opened
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[llength $drivers] == 1 && [string match TIELO* [lindex $drivers 0]]} {
    $pin disconnect
    $pin connect $scan_enable
    incr opened
  }
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

# Start utilization, kept for the floorplan check
lassign [utilization $block] start
odb::dbDoubleProperty_create $block start_utilization $start

set kept [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] DFF*]]
set file [open $build_dir/reports/scan.txt w]
puts $file "swapped $swapped"
puts $file "plain_flops_left $kept"
puts $file "clock_gates_on_scan_enable $opened"
puts $file [format "start_utilization %.3f" $start]
close $file
puts [exec cat $build_dir/reports/scan.txt]

write_db $build_dir/3_scan.odb
