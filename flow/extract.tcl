# Parasitics of the routed block, for the ECO. Extraction drops the router's patches
# from the database, so it runs in a session of its own that writes no database.
source [file join [file dirname [info script]] openroad.tcl]

set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "9_route"}]
read_stage $stage SS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
