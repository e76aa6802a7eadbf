# Kit, libraries and shared settings of the PME flow

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set design $::env(DESIGN)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root_dir/build/$design"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Kit
set platform_dir /opt/orfs/flow/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set row_height 0.270

# Threshold flavours, the first for flops and clock buffers
set vt_flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set first_vt [lindex $vt_flavours 0]
set tap_cell TAPCELL_ASAP7_75t_$first_vt
set tie_high_cell "TIEHIx1_ASAP7_75t_$first_vt H"
set tie_low_cell "TIELOx1_ASAP7_75t_$first_vt L"
set buffer_cell BUFx2_ASAP7_75t_$first_vt
set clock_gate_cell ICGx1_ASAP7_75t_$first_vt

# DFFHQx4 has no scan twin, so flops map to DFFHQN only
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# Reset synchronizer flops stay out of the chains
set scan_keep_out DFFASRHQN*

# Macros with only a typical view
set sram_masters {fakeram_256x64 fakeram7_64x256 fakeram7_256x256}

# Corners: SS maps and times, TT and FF for the views
set corner_names {SS TT FF}

proc stdcell_libs {corner} {
  global lib_dir vt_flavours vt_names
  set files {}
  foreach vt $vt_flavours {
    set name [dict get $vt_names $vt]
    lappend files $lib_dir/asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
  }
  return $files
}

proc flop_lib {corner} {
  global lib_dir vt_names first_vt
  return $lib_dir/asap7sc7p5t_SEQ_[dict get $vt_names $first_vt]_${corner}_nldm_220123.lib
}

proc sram_libs {} {
  global lib_dir sram_masters
  return [lmap master $sram_masters { string cat $lib_dir/$master.lib }]
}

proc cell_lefs {} {
  global lef_dir vt_flavours sram_masters
  set files [lmap vt $vt_flavours { string cat $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
  foreach master $sram_masters {
    lappend files $lef_dir/$master.lef
  }
  return $files
}

# Hardened blocks, none by default
set block_lefs {}
proc block_libs {corner} {
  return {}
}

# Level settings; SETTINGS points elsewhere only to test the checks
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$flow_dir/$design.tcl"}]
source $settings_file

# Filler and decap cells of every flavour in use
proc fill_cells {} {
  global vt_flavours
  set cells {}
  foreach vt $vt_flavours {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend cells ${name}_ASAP7_75t_$vt
    }
  }
  return $cells
}
