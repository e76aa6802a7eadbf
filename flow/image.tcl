# Picture of the placed block, drawn by KLayout from its DEF
source [file join [file dirname [info script]] openroad.tcl]

read_stage 6_dplace SS
write_def $build_dir/6_dplace.def
file mkdir $root_dir/doc/images
exec $::env(PYTHON_EXE) $flow_dir/image.py $build_dir/6_dplace.def $root_dir/doc/images/${design}_placed.png \
  $tech_lef {*}[cell_lefs] {*}$block_lefs
