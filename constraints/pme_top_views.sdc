# PME top for its timing views
# scan_en stays free so that its arcs are written, and the clocks have no driving cell,
# which write_timing_model would add to every arc.
set ::pme_scan_en_free 1
set ::pme_clock_driver 0
source [file join [file dirname [info script]] pme_top.sdc]
unset -nocomplain ::pme_scan_en_free ::pme_clock_driver

# The output tables are indexed by load, so a set_load here would be counted twice
set_load 0 [all_outputs]
