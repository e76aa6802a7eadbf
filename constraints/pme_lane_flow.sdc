# PME lane for the flow: scan_en stays free
set ::pme_scan_en_free 1
source [file join [file dirname [info script]] pme_lane.sdc]
unset -nocomplain ::pme_scan_en_free

# scan_en only moves in shift, where the clock is 5000 ps, and is held at 0 in func. The flow keeps it free
# so that shift paths through the ICGs are timed, but gives paths from it four func periods (4704 ps, under
# the shift period) so it spends no buffers on a func-period budget that sign-off never applies.
if {$pme::mode eq "func"} {
    set_multicycle_path -setup 4 -from [get_ports scan_en]
    set_multicycle_path -hold 3 -from [get_ports scan_en]
}
