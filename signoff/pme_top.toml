include = "signoff/pme_top.limits.toml"
design = "designs/pme_top.json"
patience = 4

[files]
synth = "build/pme_top/1_synth.v"
odb = "build/pme_top/final.odb"
gds = "build/pme_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pme_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_top.sdc"]

[[macro]]
name = "pme_lane"
lef = "build/pme_lane/views/pme_lane.lef"
gds = "build/pme_lane/final.gds"
lib = { slow = "build/pme_lane/views/pme_lane_SS.lib", typical = "build/pme_lane/views/pme_lane_TT.lib", fast = "build/pme_lane/views/pme_lane_FF.lib" }

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
