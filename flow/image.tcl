# Picture of a placed or routed block, drawn by KLayout from its DEF
source [file join [file dirname [info script]] openroad.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_dplace"}]
set name [dict get {6_dplace placed final routed} $stage]
read_stage $stage SS
write_def $build_dir/$stage.image.def
file mkdir $root_dir/doc/images
exec $::env(PYTHON_EXE) $flow_dir/image.py $build_dir/$stage.image.def $root_dir/doc/images/${design}_$name.png \
  $tech_lef {*}[cell_lefs] {*}$block_lefs
