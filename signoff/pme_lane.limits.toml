# PME lane partition: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 21,000 cells
cells = 42000

[limits]
# The 2.5% static drop is shared: 0.5% inside a lane, 2.0% at the top
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x256 = 2.5

# Functional core clock, 850 MHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Scan shift at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

# Outline at the specification's 53% starting utilization (standard cells with taps over the core
# outside macros and halos): 2,059 um2 of cells at start, 7,174 um2 of SRAM and about 1,280 um2 of
# halos give a core of about 12,340 um2, 1.4:1, and a die of about 133 x 96 um (12,770 um2); the
# bound allows about 4% more cells for the channel datapath
[[goal]]
figure = "die_area_um2"
max = 13000
