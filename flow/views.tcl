# Hand-off views of a routed level at one corner; the slow session writes LEF and netlist too
source [file join [file dirname [info script]] openroad.tcl]

# One corner a session: with several loaded, the fast view takes slow clock-to-output times
set corner $::env(CORNER)
read_stage final $corner
set ::clock_tree_built 1
read_constraints views
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/views/${design}_$corner.spef

# Extraction alone leaves timing on estimated wires, so the arcs come from the SPEF read back
read_spef $build_dir/views/${design}_$corner.spef

# Mean register latency, which the top's taps are built to
set block [ord::get_db_block]
set latency [mean_pin_arrival [register_clock_pins $block] max]
set file [open $build_dir/views/clock_latency_$corner.txt w]
puts $file [format "corner %s latency_ps %.1f" $corner $latency]
close $file
report_clock_tree views_$corner

# The top adds the source latency of its own tree
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/views/${design}_$corner.lib

if {$corner eq [lindex $corner_names 0]} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
  write_verilog $build_dir/views/$design.v
}
