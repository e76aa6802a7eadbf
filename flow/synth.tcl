# Synthesis at the slow corner
yosys -import
source [file join [file dirname [info script]] common.tcl]

if {[llength $rtl_files] == 0} {
  error "no RTL for $top_module"
}
file mkdir $build_dir/reports

# Cells and macros
set libs [concat [stdcell_libs SS] [sram_libs]]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --threads $threads --top $top_module]
foreach master $sram_masters {
  lappend slang_args --blackboxed-module $master
}
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $top_module

# Registers that the RTL copies on purpose, one copy a destination, are kept, so that
# merging equal cells does not fold the copies into one (set in the level's settings)
if {[info exists kept_registers] && [llength $kept_registers] > 0} {
  yosys proc
  yosys flatten
  foreach name $kept_registers {
    select -set kept w:*$name %ci1 t:\$*dff* %i
    set flops [tee -q -s result.string select -list @kept]
    if {[llength $flops] == 0} {
      error "kept register $name: no flop drives a wire of that name"
    }
    setattr -set keep 1 @kept
    log "kept register $name: [llength $flops] flop cells"
  }
}

# Coarse synthesis, flat
synth -flatten -noabc -run :fine -extra-map $platform_dir/../common/lcu_kogge_stone.v
synth -top $top_module -noabc -run fine:
chformal -remove
delete t:\$print
opt -purge

# Registers keep their RTL names, one bit each
splitnets
renames -wire
opt_clean -purge

# Clock gates with a scan enable, tied low until the scan step
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# Flops
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [flop_lib SS] {*}$dont_use_args
opt
setundef -zero

# Logic, mapped for delay over all three flavours, each output loaded with about
# four buffer inputs as the platform assumes
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $buffer_cell"
puts $file "set_load 3.898"
close $file
set liberty_args {}
foreach lib [stdcell_libs SS] {
  lappend liberty_args -liberty $lib
}
abc -script $flow_dir/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $clock_period

# Clean netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf $buffer_cell A Y
tee -o $build_dir/reports/synth_check.txt check
check -assert -mapped

# Reports
set stat_args {}
foreach lib $libs {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$stat_args

# Cell count by flavour; SLVT must stay a quarter of the cells at most
proc count_cells {pattern} {
  return [llength [tee -q -s result.string select -list {*}$pattern]]
}
set cells [count_cells "t:*_ASAP7_75t_*"]
set file [open $build_dir/reports/synth_cells.txt w]
puts $file [format "%-8s %6d" cells $cells]
foreach vt $vt_flavours {
  set count [count_cells "t:*_ASAP7_75t_$vt"]
  puts $file [format "%-8s %6d %5.1f%%" [dict get $vt_names $vt] $count [expr {100.0 * $count / $cells}]]
}
puts $file [format "%-8s %6d" flops [count_cells "t:DFF*_ASAP7_75t_* t:SDF*_ASAP7_75t_*"]]
puts $file [format "%-8s %6d" gates [count_cells "t:ICG*_ASAP7_75t_*"]]
puts $file [format "%-8s %6d" macros [count_cells "t:fakeram*"]]
close $file
log [exec cat $build_dir/reports/synth_cells.txt]
set slvt [count_cells "t:*_ASAP7_75t_SL"]
if {$slvt > 0.25 * $cells} {
  error "SLVT cells are [format %.1f [expr {100.0 * $slvt / $cells}]]% of the netlist, above 25%"
}

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
