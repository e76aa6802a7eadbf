# Timing view of the placed block at one corner; the slow session writes the LEF too
source [file join [file dirname [info script]] openroad.tcl]

# One corner a session: with several loaded, the fast view takes slow clock-to-output times
set corner $::env(CORNER)
read_stage 6_dplace $corner
read_constraints views
estimate_parasitics -placement

# The top adds the source latency of its own tree
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib

if {$corner eq [lindex $corner_names 0]} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
