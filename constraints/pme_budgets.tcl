# Mode, clock figures and port budgets of both levels, in ps and fF

namespace eval pme {

    # Mode: signoff names it in SIGNOFF_MODE, a flow may set ::mode, and func is the default
    variable mode func
    if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
        set mode $::env(SIGNOFF_MODE)
    } elseif {[info exists ::mode]} {
        set mode $::mode
    }
    if {$mode ni {func shift}} {
        error "pme constraints: no mode '$mode' (func or shift)"
    }

    # Variants, set by the wrapper files before they source a level's SDC
    variable scan_en_free [expr {[info exists ::pme_scan_en_free] && $::pme_scan_en_free}]
    variable clock_driver [expr {![info exists ::pme_clock_driver] || $::pme_clock_driver}]
    variable scan_en_clk_only [expr {[info exists ::pme_scan_en_clk_only] && $::pme_scan_en_clk_only}]

    # Clocks
    variable clk_period [dict get {func 1176 shift 5000} $mode]
    variable clk_reg_period 5000
    variable setup_uncertainty 35
    variable hold_uncertainty 8

    # Top ports
    variable port_input [dict get {func 470 shift 2000} $mode]
    variable port_output [dict get {func 530 shift 2250} $mode]
    variable register_input [dict get {func 2500 shift 2000} $mode]
    variable register_output [dict get {func 2500 shift 2250} $mode]
    variable port_driver BUFx4_ASAP7_75t_R
    variable port_load 5

    # Lane ports on strip registers, in both modes
    # The lane holds its outputs 50 ps past its mean clock edge, which covers the hold time, skew and OCV of
    # the strip registers that take them. The load is 130 um of strip wire and a register pin for setup,
    # and for hold a register pin beside the lane's pin, as the top places the handoff and winner
    # registers: with the full load, hold at FF read 22 ps better in the lane alone than at the top.
    variable lane_input 400
    variable lane_output 400
    variable lane_output_hold -50
    variable lane_load 23
    variable lane_load_min 1

    # The top's share of a lane scan port, wired through the strip to the top's pins
    variable scan_feedthrough 300
}
