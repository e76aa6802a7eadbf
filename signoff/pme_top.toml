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

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits wide at byte addresses, so the two low address bits are ignored (Interface, Register port)"

# Register port handshake between clk_reg and clk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_first", "u_core_reset.u_second"]
reason = "core reset, asserted asynchronously and released through two clk flops"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_register_reset.u_first", "u_register_reset.u_second"]
reason = "register port reset, asserted asynchronously and released through two clk_reg flops"

[[crossing]]
scheme = "synchroniser"
from = ["request", "access_ack"]
reason = "four-phase handshake: the request into clk and the acknowledge back into clk_reg, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["request_address", "request_data", "request_write"]
reason = "held by clk_reg from before the request rises until the acknowledge has risen, and read in clk only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["access_data"]
reason = "held by clk from the acknowledge until the request falls, and loaded into reg_rdata in clk_reg only once the synchronized acknowledge has risen"

