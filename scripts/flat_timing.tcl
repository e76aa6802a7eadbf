# Flat timing of the block: the top's netlist with the lane netlist under all four lanes,
# one mode and one corner a session in sta
set root_dir [file dirname [file dirname [file normalize [info script]]]]
set ::env(DESIGN) pme_top
source $root_dir/flow/common.tcl
source $root_dir/scripts/own_verdict.tcl

set checks_dir [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "$root_dir/build/checks"}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "$root_dir/build/pme_top/final.spef"}]

proc names {objects} {
  return [lmap object $objects { get_full_name $object }]
}

proc required {path} {
  if {![file isfile $path]} {
    error "flat timing: no file $path"
  }
  return $path
}

# Parasitics of the nets that cross a lane pin, merged into one network a net
proc spef_unit {value unit} {
  return [expr {$value * [dict get {F 1.0 PF 1e-12 FF 1e-15 NF 1e-9 UF 1e-6 OHM 1.0 KOHM 1e3 MOHM 1e6} [string toupper $unit]]}]
}

# Header, units, name map and the D_NET blocks that keep_net accepts, by the first CONN lines
proc spef_read {path keep_net} {
  set channel [open $path]
  set header {}
  set names {}
  set blocks {}
  set section header
  set units {}
  while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set section net
      set block [list $line]
      continue
    }
    switch $section {
      header {
        if {[string match {\*NAME_MAP*} $line]} {
          set section names
        } elseif {[string match {\*PORTS*} $line]} {
          set section ports
        } else {
          lappend header $line
          if {[regexp {^\*(C|R)_UNIT\s+(\S+)\s+(\S+)} $line -> kind value unit]} {
            dict set units $kind [spef_unit $value $unit]
          }
        }
      }
      names {
        if {[regexp {^\*(\d+)\s+(\S+)} $line -> index name]} {
          dict set names $index $name
        } elseif {[string match {\*PORTS*} $line]} {
          set section ports
        }
      }
      net {
        lappend block $line
        if {[string match {\*END*} $line]} {
          if {[{*}$keep_net $block $names]} {
            lappend blocks $block
          }
          set section between
        }
      }
    }
  }
  close $channel
  if {[dict size $units] != 2} {
    error "flat timing: no C_UNIT or R_UNIT in $path"
  }
  return [list $header $units $names $blocks]
}

# SPEF escapes with backslashes, so lines are split on white space, never read as Tcl lists
proc spef_words {line} {
  return [regexp -all -inline {\S+} $line]
}

proc spef_name {token names} {
  if {[regexp {^\*(\d+)(.*)$} $token -> index rest]} {
    if {![dict exists $names $index]} {
      error "flat timing: SPEF name *$index is not mapped"
    }
    return "[dict get $names $index]$rest"
  }
  return $token
}

proc is_port_net {block names} {
  return [expr {[lsearch -glob $block {\*P *}] >= 0}]
}

proc crosses_lane {block names} {
  foreach line [lrange $block 2 end] {
    if {![string match {\*I *} $line]} {
      break
    }
    if {[string match u_lane?:* [spef_name [lindex [spef_words $line] 1] $names]]} {
      return 1
    }
  }
  return 0
}

# Sections of a block with every name resolved: net, total, conn, cap, res
proc spef_parse {block names} {
  lassign [spef_words [lindex $block 0]] - net total
  set net [spef_name $net $names]
  set parsed [dict create net $net total $total conn {} cap {} res {}]
  set part conn
  foreach line [lrange $block 1 end] {
    switch -glob -- $line {
      {\*CONN*} { set part conn }
      {\*CAP*} { set part cap }
      {\*RES*} { set part res }
      {\*END*} { break }
      {} {}
      default {
        set words [lmap word [spef_words $line] { spef_name $word $names }]
        if {$part ne "conn"} {
          set words [lrange $words 1 end]
        }
        dict lappend parsed $part $words
      }
    }
  }
  return $parsed
}

# One network for each net that crosses a lane pin. OpenSTA looks a driver's parasitics up on
# the top's net, even for a driver inside a lane, so the lane's port nets are joined to the
# top's nets at the pin, which becomes an inner node.
proc write_crossing_spef {top_path lane_path out} {
  lassign [spef_read $top_path crosses_lane] header top_units top_names top_blocks
  lassign [spef_read $lane_path is_port_net] - lane_units lane_names lane_blocks
  set cap_scale [expr {[dict get $lane_units C] / [dict get $top_units C]}]
  set res_scale [expr {[dict get $lane_units R] / [dict get $top_units R]}]

  set ports {}
  foreach block $lane_blocks {
    set parsed [spef_parse $block $lane_names]
    foreach entry [dict get $parsed conn] {
      if {[lindex $entry 0] eq "*P"} {
        dict set ports [lindex $entry 1] $parsed
      }
    }
  }

  set channel [open $out w]
  foreach line $header {
    if {[string match {\*DESIGN *} $line]} {
      set line {*DESIGN "pme_top"}
    }
    puts $channel $line
  }
  set merged 0
  foreach block $top_blocks {
    set top [spef_parse $block $top_names]
    set top_net [dict get $top net]

    # Lane pins on the net
    set pins {}
    foreach entry [dict get $top conn] {
      lassign $entry kind name
      if {$kind eq "*I" && [regexp {^(u_lane\d):(.+)$} $name -> lane port]} {
        if {![dict exists $ports $port]} {
          error "flat timing: $lane_path has no net on port $port"
        }
        lappend pins $lane $port
      }
    }

    # Inner nodes of the top's part keep their index, each lane's part is offset by a million
    set conn {}
    set caps {}
    set resistors {}
    set total [dict get $top total]
    foreach entry [dict get $top conn] {
      if {![regexp {^u_lane\d:} [lindex $entry 1]]} {
        lappend conn $entry
      }
    }
    set rename_top [list apply {{node top_net} {
      if {[regexp {^u_lane(\d):(.+)$} $node -> index port]} {
        return "$top_net:[expr {($index + 1) * 1000000 + 999999}]"
      }
      return $node
    }} ]
    foreach entry [dict get $top cap] {
      lappend caps [lmap word $entry { expr {[string is double $word] && ![string match *:* $word] ? $word : [{*}$rename_top $word $top_net]} }]
    }
    foreach entry [dict get $top res] {
      lassign $entry from to value
      lappend resistors [list [{*}$rename_top $from $top_net] [{*}$rename_top $to $top_net] $value]
    }

    foreach {lane port} $pins {
      set part [dict get $ports $port]
      set lane_net [dict get $part net]
      set index [string range $lane 6 end]
      set offset [expr {($index + 1) * 1000000}]
      set rename_lane [list apply {{node lane port lane_net top_net offset} {
        if {$node eq $port} {
          return "$top_net:[expr {$offset + 999999}]"
        }
        if {[string equal -length [string length $lane_net:] $lane_net: $node] && [string is integer -strict [string range $node [string length $lane_net:] end]]} {
          return "$top_net:[expr {$offset + [string range $node [string length $lane_net:] end]}]"
        }
        if {[string first : $node] < 0} {
          return "$lane:$node"
        }
        return "$lane/$node"
      }} ]
      set total [expr {$total + [dict get $part total] * $cap_scale}]
      foreach entry [dict get $part conn] {
        if {[lindex $entry 0] eq "*P"} {
          continue
        }
        lappend conn [lreplace $entry 1 1 "$lane/[lindex $entry 1]"]
      }
      foreach entry [dict get $part cap] {
        set value [expr {[lindex $entry end] * $cap_scale}]
        set nodes [lmap node [lrange $entry 0 end-1] { {*}$rename_lane $node $lane $port $lane_net $top_net $offset }]
        lappend caps [concat $nodes $value]
      }
      foreach entry [dict get $part res] {
        lassign $entry from to value
        lappend resistors [list [{*}$rename_lane $from $lane $port $lane_net $top_net $offset] \
          [{*}$rename_lane $to $lane $port $lane_net $top_net $offset] [expr {$value * $res_scale}]]
      }
    }

    puts $channel "\n*D_NET $top_net $total\n*CONN"
    foreach entry $conn {
      puts $channel [join $entry " "]
    }
    puts $channel "*CAP"
    set count 0
    foreach entry $caps {
      puts $channel "[incr count] [join $entry " "]"
    }
    puts $channel "*RES"
    set count 0
    foreach entry $resistors {
      puts $channel "[incr count] [join $entry " "]"
    }
    puts $channel "*END"
    incr merged
  }
  close $channel
  return $merged
}

# Where the top's SPEF is missing, an openroad session with EXTRACT set writes one from the
# routed database to TOP_SPEF and stops. The platform has one set of rules for every corner.
if {[info exists ::env(EXTRACT)] && $::env(EXTRACT) ne ""} {
  set database [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "$root_dir/build/pme_top/final.odb"}]
  if {![info exists ::env(TOP_SPEF)]} {
    set top_spef $checks_dir/pme_top/pme_top.spef
  }
  read_db [required $database]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  file mkdir [file dirname $top_spef]
  write_spef $top_spef
  puts "flat timing: parasitics of $database in $top_spef"
  exit 0
}

# OpenROAD reads a netlist only onto a database with a technology, so the timing runs in sta
if {[info commands ::ord::get_db] ne ""} {
  error "flat timing: run the timing in sta; openroad serves only to extract (EXTRACT=1)"
}

foreach name {CORNER SIGNOFF_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
if {$corner ni $corner_names || $mode ni {func shift}} {
  error "flat timing: no corner $corner or mode $mode"
}
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "$root_dir/build/pme_top/final.v"}]
set lane_netlist [expr {[info exists ::env(LANE_NETLIST)] ? $::env(LANE_NETLIST) : "$root_dir/build/pme_lane/views/pme_lane.v"}]
set lane_spef [expr {[info exists ::env(LANE_SPEF)] ? $::env(LANE_SPEF) : "$root_dir/build/pme_lane/views/pme_lane_$corner.spef"}]
foreach path [list $top_netlist $lane_netlist $top_spef $lane_spef] {
  required $path
}
set work_dir $checks_dir/flat_timing
file mkdir $work_dir

# Libraries, netlists and parasitics
foreach lib [concat [stdcell_libs $corner] [sram_libs]] {
  read_liberty [required $lib]
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design pme_top

set lanes [lsort [names [get_cells u_lane*]]]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  error "flat timing: lanes found are '$lanes'"
}
foreach lane $lanes {
  if {[get_property [get_cells $lane] ref_name] ne "pme_lane" || [llength [get_cells $lane/*]] == 0} {
    error "flat timing: $lane is not linked to the lane netlist"
  }
}
# A net that crosses a lane pin would be timed on the top's part of its wire alone, so the
# two parts are joined into one network
read_spef $top_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}
set crossing_spef $work_dir/crossing_${mode}_${corner}_[pid].spef
set crossing_nets [write_crossing_spef $top_spef $lane_spef $crossing_spef]
read_spef $crossing_spef

# Constraints of the mode, on the built tree. Sign-off holds scan_en at 1 in shift, which times no
# path from it; here it is left free in shift, so that its paths meet the shift budget as well.
set ::clock_tree_built 1
set ::pme_scan_en_free [expr {$mode eq "shift"}]
read_sdc $root_dir/constraints/pme_top.sdc
unset ::pme_scan_en_free

# A load set by the SDC is timed right only once the SPEF is read again
read_spef $top_spef
read_spef $crossing_spef
file delete $crossing_spef

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat timing: parasitic annotation report not understood: $annotation"
}

if {[info exists flat_load_only] && $flat_load_only} {
  return
}

# Figures in ps
set figures {}
proc figure {name value} {
  global figures
  lappend figures [list $name $value]
}

proc slack_of {path_end} {
  set slack [get_property $path_end slack]
  if {$slack eq "" || ![string is double $slack]} {
    error "flat timing: no slack on a path end"
  }
  return $slack
}

# Worst path of a group; a group with no path can't be judged
proc worst_path {label delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    error "flat timing: no $delay path for $label"
  }
  return [lindex $paths 0]
}

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value]} {
    error "flat timing: slack totals not read ($setup_wns $setup_tns $hold_wns $hold_tns)"
  }
}
figure setup_wns_ps $setup_wns
figure setup_tns_ps $setup_tns
figure hold_wns_ps $hold_wns
figure hold_tns_ps $hold_tns
figure unannotated_drivers $unannotated
figure partially_unannotated_drivers $partial
figure joined_nets $crossing_nets

# Lane edges: every lane pin but its clock, by direction
set edge_rows {}
set inputs_all {}
set outputs_all {}
foreach lane $lanes {
  set inputs [lmap pin [get_pins $lane/* -filter "direction == input"] {
    expr {[get_full_name $pin] eq "$lane/clk" ? [continue] : $pin}
  }]
  set outputs [get_pins $lane/* -filter "direction == output"]
  if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    error "flat timing: $lane has no pins"
  }
  lappend inputs_all {*}$inputs
  lappend outputs_all {*}$outputs
  foreach {direction pins} [list in $inputs out $outputs] {
    set setup [slack_of [worst_path "$lane $direction" max -through $pins]]
    set hold [slack_of [worst_path "$lane $direction" min -through $pins]]
    figure ${lane}_${direction}_setup_ps $setup
    figure ${lane}_${direction}_hold_ps $hold
    lappend edge_rows [format "%-8s %-4s %10.1f %10.1f" $lane $direction $setup $hold]
  }
}

# Handoff: a lane's winner into the handoff registers, and those registers into the next lane
set handoff_cells [lmap cell [all_registers -cells] { expr {[string match *handoff* [get_full_name $cell]] ? $cell : [continue]} }]
if {[llength $handoff_cells] == 0} {
  error "flat timing: no handoff registers (*handoff*) in $top_netlist"
}
set handoff_data [get_pins -of_objects $handoff_cells -filter "direction == input && is_clock == 0"]
set handoff_clocks [get_pins -of_objects $handoff_cells -filter "is_clock == 1"]
set handoff_groups [list \
  handoff_in [list -through $outputs_all -to $handoff_data] \
  handoff_out [list -from $handoff_clocks -through $inputs_all]]
foreach {name selection} $handoff_groups {
  figure ${name}_setup_ps [slack_of [worst_path $name max {*}$selection]]
  figure ${name}_hold_ps [slack_of [worst_path $name min {*}$selection]]
}

# Worst edges overall
set edge_groups [list top_to_lane [list -through $inputs_all] lane_to_top [list -through $outputs_all]]
foreach {name selection} $edge_groups {
  figure ${name}_setup_ps [slack_of [worst_path $name max {*}$selection]]
  figure ${name}_hold_ps [slack_of [worst_path $name min {*}$selection]]
}

# Report: totals, edge table and the worst paths of each group
set stem $work_dir/flat_${mode}_$corner
set report [open $stem.rpt w]
puts $report "flat timing, mode $mode, corner $corner"
puts $report "netlists $top_netlist, $lane_netlist"
puts $report "parasitics $top_spef, $lane_spef under each lane, $crossing_nets nets joined across lane pins"
puts $report "$unannotated unannotated and $partial partially unannotated drivers"
if {$mode eq "shift"} {
  puts $report "scan_en left free from its port"
}
puts $report ""
puts $report [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts $report [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
puts $report ""
puts $report "inter-partition slack through the lane pins, ps"
puts $report [format "%-8s %-4s %10s %10s" lane pins setup hold]
puts $report [join $edge_rows "\n"]
close $report

foreach {name selection} [concat $edge_groups $handoff_groups] {
  foreach delay {max min} {
    report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} \
      -digits 1 {*}$selection >> $stem.rpt
  }
}
report_checks -path_delay max -group_path_count 5 -digits 1 >> $stem.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $stem.rpt

set handle [open $stem.figures w]
foreach entry $figures {
  lassign $entry name value
  puts $handle [expr {[string match *_ps $name] ? [format "%s %.1f" $name $value] : "$name $value"}]
}
close $handle

puts [exec cat $stem.figures]
puts [format "flat timing %s %s: setup WNS %.1f ps, hold WNS %.1f ps, %s" $mode $corner $setup_wns $hold_wns \
  [own::judge pme_top_flat_timing [expr {$setup_wns >= 0 && $hold_wns >= 0}]]]
puts "report in $stem.rpt"
own::finish "flat timing $mode $corner"
