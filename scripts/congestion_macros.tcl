# Die and macro boxes of a database, in um, for congestion_map.py
source [file join [file dirname [info script]] .. flow openroad.tcl]

read_kit SS
read_db $::env(DB)
set block [ord::get_db_block]
set file [open $::env(OUT) w]
set die [$block getDieArea]
puts $file "die [dbu_um [$die xMin]] [dbu_um [$die yMin]] [dbu_um [$die xMax]] [dbu_um [$die yMax]]"
foreach inst [block_macros $block] {
  set box [$inst getBBox]
  puts $file "macro [$inst getName] [dbu_um [$box xMin]] [dbu_um [$box yMin]] [dbu_um [$box xMax]] [dbu_um [$box yMax]]"
}
close $file
