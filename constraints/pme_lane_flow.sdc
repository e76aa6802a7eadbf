# PME lane for the flow: scan_en stays free
set ::pme_scan_en_free 1
source [file join [file dirname [info script]] pme_lane.sdc]
unset -nocomplain ::pme_scan_en_free
