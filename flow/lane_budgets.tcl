# Lane input budgets on the top, sourced at the global level by the stages that repair
# timing on it (flow/global_route.tcl, flow/eco.tcl) once its parasitics are estimated or
# read. It reads $block and writes its messages under $budget_tag. A level without lanes
# gets no exceptions.
# Lane input budgets. The lane is closed against its own SDC, which has every strip input
# arrive 400 ps (pme::lane_input) after the mean clock at the lane's registers; the top sees
# only the lane's Liberty setup at the pin, hundreds of ps looser. On the build of commit
# 64a87cf, u_lane2's fill_data[45] ended 12.6 ps past its budget at SS after the ECO
# (scripts/boundary_timing.tcl), on a path with a 114 ps hold cell from global route ahead
# of the fork to all four lanes, and nothing in the ECO held it. Each strip input of a lane
# therefore gets a maximum delay that puts its required time at the budget point: the
# capture clock's early arrival at the lane's pin at SS, plus the lane's own latency and the
# budget, less a margin. The boundary check takes the point from the flat tree, and on that
# build it lay 12.9 ps earlier than this one: the lane's registers sat 220.6 ps behind its
# pin there against the 230.2 ps of the lane alone, and the derate down to the lane's first
# clock load was 3.3 ps more; the lane's port wire added 1.6 ps. The margin covers those.
# The repairs below then keep to the budget.
set lane_budget_margin 15.0
set lane_budget_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pme_lane"} {
    continue
  }
  if {![info exists lane_latency_ss]} {
    set clock_report_procs_only 1
    source [file join [file dirname [info script]] clock_report.tcl]
    set lane_latency_ss [lindex [lane_latency SS 0] 0]
  }
  set lane [$inst getName]
  set pins [get_pins -quiet [lmap pattern {rst ctl_* fill_* cur_offset* nbr_offset*} { string cat $lane/ $pattern }]]
  set pins [lmap pin $pins { expr {[get_property $pin direction] eq "input" ? $pin : [continue]} }]
  # The capture clock's arrival at the lane's pin, from a setup path to one of its inputs
  sta::redirect_string_begin
  report_checks -path_delay max -format full_clock_expanded -corner SS -to [lindex $pins 0]
  set text [sta::redirect_string_end]
  set capture {}
  foreach line [split $text "\n"] {
    if {[regexp "^\\s+\[-0-9.\]+\\s+(\[-0-9.\]+) \\^ [string map {. \\.} $lane]/clk " $line -> time]} {
      set capture $time
    }
  }
  if {$capture eq ""} {
    error "$budget_tag: no capture clock at $lane/clk in the setup path to [get_full_name [lindex $pins 0]]"
  }
  set budget [expr {$capture - $pme::clk_period + $lane_latency_ss + $pme::lane_input - $lane_budget_margin}]
  foreach pin $pins {
    # The required time that the clock gives now, less the budget's, comes off the period
    set required {}
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      set slack [get_property $pin slack_max_$edge]
      if {[string is double -strict $arrival] && [string is double -strict $slack] && abs($slack) < 1e9} {
        lappend required [expr {$arrival + $slack}]
      }
    }
    if {[llength $required] == 0} {
      continue
    }
    set tighter [expr {[tcl::mathfunc::min {*}$required] - $budget}]
    if {$tighter > 0} {
      set_max_delay [expr {$pme::clk_period - $tighter}] -to $pin
      incr lane_budget_pins
    }
  }
  puts [format "%s: %s, capture clock at its pin %.1f ps, budget point %.1f ps at SS" $budget_tag $lane \
    [expr {$capture - $pme::clk_period}] $budget]

  # The hold side: the lane's SDC lets a strip input change no earlier than the mean clock at
  # the lane's registers (minimum input delay 0), and the top's hold repair saw only the
  # lane's Liberty hold constraint at the pin, which allows for the lane's own data path and
  # is looser. On the build of commit 470a477, u_lane1's cur_offset[9] changed 1.0 ps before
  # its budget point at FF (scripts/boundary_timing.tcl) with 35.3 ps of flat hold slack. Each
  # strip input therefore gets a minimum delay, per edge, that puts its hold required time at
  # the budget point at the fast corner, where hold binds: the capture clock's late arrival at
  # the lane's pin, plus the lane's latency at that corner. A minimum delay adds to the
  # Liberty hold constraint (a probe on the database of that build: required 266.6 ps at FF
  # with none, 416.6 with 150), so it is the gap between the two. One value serves every
  # corner, and the gap grows with the lane's latency faster than the Liberty constraint does
  # (151.9 ps at SS against 59.0 at FF on u_lane1/cur_offset[9] of that build): on the build
  # of commit ada22b7, which set the larger of the two, the ECO read hold at -80.4 ps at FF
  # on u_lane0/fill_data[9] and its repair gave up. At SS the fast corner's gap leaves the
  # requirement before the slow corner's budget point. On that build the point
  # taken so lay 7.9 ps after the boundary check's at FF (the lane's registers, flat, sat
  # 123.1 ps behind its pin, midway between early and late, and the derate down to the
  # lane's first clock load was 11.4 ps); the hold repair's margin comes on top. All pins are
  # read first, since each exception makes the next query time the block again.
  set fast [lindex $::loaded_corners end]
  sta::redirect_string_begin
  report_checks -path_delay min -format full_clock_expanded -corner $fast -to [lindex $pins 0]
  set text [sta::redirect_string_end]
  set late {}
  foreach line [split $text "\n"] {
    if {[regexp "^\\s+\[-0-9.\]+\\s+(\[-0-9.\]+) \\^ [string map {. \\.} $lane]/clk " $line -> time]} {
      set late $time
    }
  }
  if {$late eq ""} {
    error "$budget_tag: no capture clock at $lane/clk in the hold path to [get_full_name [lindex $pins 0]] at $fast"
  }
  set hold_point [expr {$late + [lindex [lane_latency $fast 0] 0]}]
  puts [format "%s: %s, capture clock at its pin %.1f ps, hold budget point %.1f ps at %s" $budget_tag $lane $late $hold_point $fast]
  foreach pin $pins {
    foreach edge {rise fall} {
      foreach path [find_timing_paths -path_delay min -corner $fast -${edge}_to $pin -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        if {[string is double -strict $slack] && abs($slack) < 1e9 && $hold_point - ($arrival - $slack) > 0} {
          lappend hold_budgets [list $pin $edge [expr {$hold_point - ($arrival - $slack)}]]
        }
      }
    }
  }
}
puts "$budget_tag: $lane_budget_pins lane inputs held to their budget"
set lane_hold_budgets 0
foreach entry [expr {[info exists hold_budgets] ? $hold_budgets : {}}] {
  lassign $entry pin edge delay
  set_min_delay $delay -${edge}_to $pin
  incr lane_hold_budgets
}
puts "$budget_tag: $lane_hold_budgets lane input edges held to their hold budget"
