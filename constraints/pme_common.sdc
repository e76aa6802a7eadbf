# Clock margins, derates and the scan enable, for both levels once their clocks exist

set_clock_uncertainty -setup $pme::setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $pme::hold_uncertainty [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have only a typical view, so they take 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Scan enable
# Sign-off holds scan_en at 0 in func and at 1 in shift, so it times no path from scan_en. The flow
# leaves it free, because held at 1 on the ICGs' SE pins it would stop every gated clock in OpenSTA, and
# no shift hold path would be repaired. Our own shift sessions leave it free too, so that its paths are
# timed against the shift budget.
if {!$pme::scan_en_free} {
    set_case_analysis [dict get {func 0 shift 1} $pme::mode] [get_ports scan_en]
}
