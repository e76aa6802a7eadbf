# PME top level: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 13,500 cells of the top's own logic
cells = 27000

[limits]
# The 2.5% static drop is shared: 0.5% inside a lane, 2.0% at the top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 4.5

# Functional core clock, 850 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Register port clock, asynchronous to clk
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

# Scan shift at 200 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

# Register port data, on clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every other port in func, the streams among them, on clk
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift: 40% in and 45% out, as in func
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Steady pass throughput, 4 pixels every 7 cycles, stalls counted
[[goal]]
figure = "bench_pass_mpixel_per_s"
min = 485.5

# Whole pass, first issue to last field write: stagger and drain of about 90 cycles at most
[[goal]]
figure = "bench_pass_total_mpixel_per_s"
min = 484.0

# Outline from the lanes at 53%: four lane dies of at most 13,000 um2 (about 135 x 96 um) around a
# strip as tall as the field SRAMs need (about 104 um with its channels), plain channels at most 12 um
[[goal]]
figure = "die_area_um2"
max = 82100
