# Lane partition settings

set top_module pme_lane
set clock_period 1176
set rtl_files [lsort [glob -nocomplain $root_dir/rtl/pme_pkg.sv $root_dir/rtl/pme_lane*.sv $root_dir/rtl/pme_sram_*.sv]]
set blackboxes {}

# Floorplan
set core_utilization 0.53
set core_aspect 1.4
set core_margin 1.08
set macro_halo 2.0
set pin_channel 14.0
set pin_edge bottom
set channel_mouth 15.0

# Routing
set min_layer M2
set max_layer M5
set max_fanout 32
set min_clock_layer M4
# One layer only: no place puts a mirrored copy's M3 and M5 pins on track together
set pin_layers_vertical {M5}
set pin_layers_horizontal {M4}

# Placement
set place_density 0.62
