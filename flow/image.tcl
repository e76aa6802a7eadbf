# Picture of a placed or routed block, or of the top's H-tree, drawn by KLayout from its DEF
source [file join [file dirname [info script]] openroad.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_dplace"}]
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "layout"}]
set image_dir [expr {[info exists ::env(IMAGE_DIR)] ? $::env(IMAGE_DIR) : "$root_dir/doc/images"}]
set name [expr {$view eq "tree" ? "htree" : [dict get {6_dplace placed final routed} $stage]}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

set marks {}

# Macros, and cells that carry no logic
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set master_name [$master getName]
    if {[$master isBlock]} {
      lappend marks "block $master_name"
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* $master_name]
              || [string match FILLER* $master_name]} {
      lappend marks "physical $master_name"
    }
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend marks "clock [$net getName]"
  }
}

# H-tree of the top: from the clock pin through the trunk, the root, the gates and the
# branch buffers to the lane pins and the taps, where the local trees begin
proc tree_walk {net} {
  global marks
  lappend marks "tree [$net getName]"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if {[$iterm isOutputSignal]} {
      continue
    }
    set gate [expr {[string match ICG* [[$inst getMaster] getName]] && [string match *u_gate_* $inst_name]}]
    if {!$gate && ![regexp {^clock_(trunk_[0-9]+|root|[a-z]+[0-9]*_(all|n|s|ne|nw|se|sw)_[0-9]+)_buf$} $inst_name]} {
      continue
    }
    lappend marks "tree_cell $inst_name"
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        tree_walk [$output getNet]
      }
    }
  }
}

if {$view eq "tree"} {
  set first [$block findInst clock_trunk_0_buf]
  if {$first eq "NULL"} {
    error "$design has no scripted H-tree (no clock_trunk_0_buf)"
  }
  tree_walk [[$first findITerm A] getNet]
}

# The picture names the database it was drawn from
set source [file normalize $build_dir/$stage.odb]
if {[string first $root_dir/ $source] == 0} {
  set source [string range $source [string length $root_dir/] end]
}
set title [expr {$view eq "tree" ? "$design H-tree" : "$design $name"}]

# The DEF and the marks go to a scratch folder, so that a build read by others stays untouched
set scratch [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] image_[pid]]
file mkdir $scratch $image_dir
set failed [catch {
  write_def $scratch/$stage.def
  set file [open $scratch/marks.txt w]
  puts $file [join $marks "\n"]
  close $file
  exec $::env(PYTHON_EXE) $flow_dir/image.py $scratch/$stage.def $image_dir/${design}_$name.png \
    --lef $tech_lef {*}[cell_lefs] {*}$block_lefs --marks $scratch/marks.txt --view $view \
    --title $title $source 2>@1
} message]
file delete -force $scratch
if {$failed} {
  error $message
}
puts $message
