include = "signoff/pme_lane.limits.toml"
design = "designs/pme_lane.json"
patience = 3

[files]
synth = "build/pme_lane/1_synth.v"
odb = "build/pme_lane/final.odb"
gds = "build/pme_lane/final.gds"

# The committed timing views that the top is built on
[[rebuilt]]
committed = "views/pme_lane_*.lib"
built = "build/pme_lane/views/pme_lane_*.lib"

[[mode]]
name = "func"
sdc = ["constraints/pme_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_lane.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# The top's field SRAM, for the top's bench in which the lane is tested
[[macro]]
name = "fakeram7_256x256"

# Lane port budgets. The first entry whose name and mode match binds, so the scan ports
# come before the catch-all.

# Scan, passed through the strip from and to the top's pins
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.77]
output_ns = [0.0, 0.83]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 23.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.3]
output_ns = [0.0, 2.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 23.0

# Every other port: strip registers beside the lane's pin edge (see the constraints document)
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 23.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
