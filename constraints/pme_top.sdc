# PME top level, modes func and shift
source [file join [file dirname [info script]] pme_budgets.tcl]

# Clocks
# clk and clk_reg are asynchronous, but they are not put in clock groups, because the crossings
# between them keep a bound.
create_clock -name clk -period $pme::clk_period [get_ports clk]
create_clock -name clk_reg -period $pme::clk_reg_period [get_ports clk_reg]

source [file join [file dirname [info script]] pme_common.sdc]

# Drivers and loads
if {$pme::clock_driver} {
    set_driving_cell -lib_cell $pme::port_driver -pin Y [all_inputs]
} else {
    set_driving_cell -lib_cell $pme::port_driver -pin Y [all_inputs -no_clocks]
}
set_load $pme::port_load [all_outputs]

# Data slew: the kit's cells carry a 320 ps limit on every pin, but a lane's Liberty view gives
# its input pins none, so no repair and no slew check saw the slew that the top delivers
# there. On the build of commit ac5748c the top drove lane inputs with up to 636.6 ps at SS
# (u_lane2/fill_data[24]), 102 pins over 320 ps, and u_lane2's fill_data[97] missed its
# budget by 11.2 ps. A limit on the design holds every pin to the same 320 ps, the lanes'
# pins too; it is no tighter than the kit's on any other pin.
set_max_transition 320 [current_design]

# Port budgets count from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_clock [at_mean_arrival clk_reg]

# Input stream
set stream_inputs [get_ports {in_valid in_data* in_last}]
set_input_delay {*}$core -max $pme::port_input $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max $pme::port_output [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# Output stream
set stream_outputs [get_ports {out_valid out_data* out_last}]
set_output_delay {*}$core -max $pme::port_output $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs
set_input_delay {*}$core -max $pme::port_input [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register_clock -max $pme::register_input $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_clock -max $pme::register_output $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Scan: chain 3 runs on clk_reg, every other chain on clk
set scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                           scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core -max $pme::port_input $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_input_delay {*}$register_clock -max $pme::port_input [get_ports {scan_in[3]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[3]}]

# In shift scan_en also enables chain 3 on clk_reg, so it keeps the same budget against that clock.
# Sign-off holds it at 1 in shift; our own shift checks leave it free and time both, but for the
# lanes' budgets, which count against clk alone.
if {$pme::mode eq "shift" && !$pme::scan_en_clk_only} {
    set_input_delay {*}$register_clock -max $pme::port_input -add_delay [get_ports scan_en]
    set_input_delay {*}$register_clock -min 0 -add_delay [get_ports scan_en]
}

set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                            scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core -max $pme::port_output $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
set_output_delay {*}$register_clock -max $pme::port_output [get_ports {scan_out[3]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[3]}]

# Resets
# The zero input delays only anchor the bounds below
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]

# rst_n and rst_reg_n are asynchronous and reach only the reset synchronizers' SETN and RESETN pins.
# Each is bounded by one period of its own clock, counted from the pin, so that an assertion acts within
# a cycle.
set_max_delay -ignore_clock_latency $pme::clk_period -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $pme::clk_reg_period -from [get_ports rst_reg_n]

# At release the second flop of each synchronizer still sees its reset value, so only the first flop can
# go metastable, and the second one resolves it. No hold or removal check applies.
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# Register port crossings
# The request and acknowledge cross on two-flop synchronizers, and the command, write data and read data
# that they qualify are held while the request is up. A bound of one destination period on every crossing
# path settles held data at least a cycle before the synchronized bit can select it.
set_max_delay -ignore_clock_latency $pme::clk_period -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $pme::clk_reg_period -from [get_clocks clk] -to [get_clocks clk_reg]

# Hold means nothing between unrelated edges. A first stage may go metastable by design, and held data
# does not change while it is selected.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
