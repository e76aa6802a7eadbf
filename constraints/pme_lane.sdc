# PME lane partition, modes func and shift
source [file join [file dirname [info script]] pme_budgets.tcl]

# Clock
create_clock -name clk -period $pme::clk_period [get_ports clk]

source [file join [file dirname [info script]] pme_common.sdc]

# Drivers and loads
set_driving_cell -lib_cell $pme::port_driver -pin Y [all_inputs -no_clocks]
if {$pme::clock_driver} {
    set_driving_cell -lib_cell $pme::port_driver -pin Y [get_ports clk]
}
set_load -max $pme::lane_load [all_outputs]
set_load -min $pme::lane_load_min [all_outputs]

# Port budgets count from the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Row control, fill, offsets and reset, from strip registers
set strip_inputs [get_ports {rst ctl_* fill_* cur_offset* nbr_offset*}]
set_input_delay {*}$outside -max $pme::lane_input $strip_inputs
set_input_delay {*}$outside -min 0 $strip_inputs

# Winners and status, to strip registers
set strip_outputs [get_ports {win_valid win_offset* sts_busy}]
set_output_delay {*}$outside -max $pme::lane_output $strip_outputs
set_output_delay {*}$outside -min $pme::lane_output_hold $strip_outputs

# Scan, passed through the strip from and to the top's pins
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max [expr {$pme::port_input + $pme::scan_feedthrough}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max [expr {$pme::port_output + $pme::scan_feedthrough}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
