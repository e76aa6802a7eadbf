# PME lane for the flow: scan_en stays free
set ::pme_scan_en_free 1
source [file join [file dirname [info script]] pme_lane.sdc]
unset -nocomplain ::pme_scan_en_free

# scan_en only moves in shift, and is held at 0 in func. The flow keeps it free so that shift paths
# through the ICGs are timed, and gives paths from it four func periods so that it spends no buffers
# on a func-period budget that sign-off never applies. With the 300 ps feedthrough in the input delay,
# that leaves 4704 - 770 - 35 = 3899 ps from the pin to an SE pin, looser than the shift budget of
# 5000 - 2300 - 35 = 2665 ps, so the flow does not hold scan_en to its shift budget:
# scripts/scan_enable.tcl times that on the routed design at every corner.
if {$pme::mode eq "func"} {
    set_multicycle_path -setup 4 -from [get_ports scan_en]
    set_multicycle_path -hold 3 -from [get_ports scan_en]
}
