# Final database, netlist and DEF from the routed block, then extracted figures
source [file join [file dirname [info script]] openroad.tcl]

# The last routed stage: the detailed route, or an ECO on it
set source_stage [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "9_route"}]
read_stage $source_stage {SS FF}
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Extraction drops the router's patches, so it comes after the database is written
set ::clock_tree_built 1
read_constraints
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/final.spef
}
report_figures final
