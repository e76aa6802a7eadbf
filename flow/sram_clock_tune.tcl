# SRAM clock lead: the registers that drive an SRAM, and the sizing of its clock buffer on the
# parasitics of global route and of extraction

# Clock pins of the level's registers that drive an SRAM's inputs, its clock pin left out. The
# flat clock check (scripts/clock_targets.tcl) also counts the top's registers behind a lane's
# inputs, which the lane's database does not hold: on the lane of commit c49cca4 the leads
# read here at SS on the final lane lay within 1.3 ps of the flat check's for the window SRAMs
# and 5.2 ps for the reference SRAM.
proc sram_facing_registers {sram registers} {
  set inputs [lmap pin [get_pins -of_objects [get_cells $sram] -filter "direction == input"] {
    expr {[get_property $pin lib_pin_name] eq "clk" ? [continue] : $pin}
  }]
  set known [dict create]
  foreach pin $registers {
    dict set known $pin 1
  }
  set facing {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set name [get_full_name $start]
    if {[dict exists $known $name]} {
      lappend facing $name
    }
  }
  if {[llength $facing] == 0} {
    error "sram clocks: no register drives $sram"
  }
  return $facing
}

# Rising clock edge midway between early and late. With no corner named, early and late are
# taken over every corner loaded: with the slow and fast ones, as global route loads them, the
# slow corner's late arrival and the fast one's early, so the lead lies between the two
# corners' leads. With a corner named, both come from that corner alone, as the flat clock
# check takes them at SS.
proc sram_clock_mid {pin {corner {}}} {
  if {$corner ne {}} {
    sta::redirect_string_begin
    set failed [catch {report_arrival -scene $corner [get_pins $pin]} message]
    set text [sta::redirect_string_end]
    if {$failed || ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "sram clocks: no rising clk arrival at $pin in $corner: $message $text"
    }
    return [expr {($early + $late) / 2.0}]
  }
  set found [sta::find_pin $pin]
  set late [get_property $found arrival_max_rise]
  set early [get_property $found arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e9 || abs($early) > 1e9} {
    error "sram clocks: no clock arrival at $pin"
  }
  return [expr {($late + $early) / 2.0}]
}

proc sram_lead {sram_pin facing {corner {}}} {
  set total 0.0
  foreach pin $facing {
    set total [expr {$total + [sram_clock_mid $pin $corner]}]
  }
  return [expr {$total / [llength $facing] - [sram_clock_mid $sram_pin $corner]}]
}

# Each SRAM with its clock buffer: {sram_pin buffer}
proc sram_clock_buffers {} {
  set block [ord::get_db_block]
  set pairs {}
  foreach inst [block_macros $block] {
    # The top's lanes are macros with a clk pin too, each on a tap buffer of its own: on the
    # top of commit 9de3145 the step took those for SRAMs and made every tap buffer a BUFx2
    set clock [$inst findITerm clk]
    if {$clock eq "NULL" || ![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set sram_pin [$inst getName]/clk
    if {[$clock getNet] eq "NULL"} {
      error "sram clocks: $sram_pin is not connected"
    }
    # The lane's clock stage names the buffer clkbuf_sram_<SRAM>, the top's clock_sram_<n>_buf;
    # either way it drives the SRAM's clock pin alone
    set buffer NULL
    set loads 0
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$buffer eq "NULL" || $loads != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
      error "sram clocks: $sram_pin is not driven by a buffer of its own"
    }
    lappend pairs [list $sram_pin $buffer]
  }
  if {[llength $pairs] == 0} {
    error "sram clocks: no SRAM clock pins"
  }
  return $pairs
}

proc report_sram_leads {lead_target {corner {}}} {
  set registers [register_clock_pins [ord::get_db_block]]
  set lines [list [format "%-32s %-22s %8s %8s" sram buffer lead target]]
  foreach pair [sram_clock_buffers] {
    lassign $pair sram_pin buffer
    set facing [sram_facing_registers [string range $sram_pin 0 end-4] $registers]
    lappend lines [format "%-32s %-22s %8.1f %8.1f" [string range $sram_pin 0 end-4] \
      [[$buffer getMaster] getName] [sram_lead $sram_pin $facing $corner] $lead_target]
  }
  return $lines
}

# At the clock stage the buffers hang on tree nets by the arrivals that placement parasitics
# give. Routed, their long input wires come out otherwise: on the lane of commit c49cca4 the
# SRAMs led their registers by 33.8 to 76.3 ps at global route, against 50 ps planned at the
# clock stage, and by 32.0 to 75.5 ps once extracted. Each buffer takes here the size and
# flavour whose lead comes nearest the target on the parasitics of global route; its wires
# keep their routes. Returns the report lines.
#
# With sizes 0, only the flavour changes: the flavours share one footprint, so nothing moves
# and no wire is routed again. Global route runs such a pass after its repairs, since the
# legalization and incremental route of what the first pass grew move leads again: on the
# lane of commit f28bbb9 one SRAM went from 35.0 to 43.8 ps there.
#
# The ECO passes a corner and an empty refresh: on extracted parasitics a swap keeps them.
proc tune_sram_clocks {lead_target {sizes 1} {corner {}} {refresh {estimate_parasitics -global_routing}}} {
  global vt_flavours
  set registers [register_clock_pins [ord::get_db_block]]
  set lines [list [format "%-32s %-22s %-22s %8s %8s %8s" sram was now lead_was lead target]]
  foreach pair [sram_clock_buffers] {
    lassign $pair sram_pin buffer
    set sram [string range $sram_pin 0 end-4]
    set facing [sram_facing_registers $sram $registers]
    set original [$buffer getMaster]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_[A-Z]+$} [$original getName] -> original_size]} {
      error "sram clocks: [$buffer getName] is a [$original getName], not a buffer of the kit"
    }
    set size_list [expr {$sizes ? {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12} : [list $original_size]}]
    set masters [lmap name [concat {*}[lmap size $size_list {
      lmap vt $vt_flavours { string cat ${size}_ASAP7_75t_$vt }
    }]] {
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} {
        error "sram clocks: no cell $name"
      }
      set master
    }]
    set was [sram_lead $sram_pin $facing $corner]
    set best {}
    foreach master $masters {
      if {![$buffer swapMaster $master]} {
        error "sram clocks: [$buffer getName] cannot take [$master getName]"
      }
      # On estimated parasitics a swap leaves the nets on the buffer without parasitics until
      # they are estimated again
      eval $refresh
      set lead [sram_lead $sram_pin $facing $corner]
      if {$best eq {} || abs($lead - $lead_target) < abs([lindex $best 1] - $lead_target)} {
        set best [list $master $lead]
      }
    }
    $buffer swapMaster [lindex $best 0]
    eval $refresh
    lappend lines [format "%-32s %-22s %-22s %8.1f %8.1f %8.1f" $sram [$original getName] \
      [[lindex $best 0] getName] $was [sram_lead $sram_pin $facing $corner] $lead_target]
  }
  return $lines
}
