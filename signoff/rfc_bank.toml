include = "signoff/rfc_bank.limits.toml"
design = "designs/rfc_bank.json"

# The layout folder; -D layout=FOLDER judges a saved copy while the flow goes on.
[vars]
layout = "build/rfc_bank"

[files]
synth = "$layout/synth/rfc_bank.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Partition budget, the same at all eight positions: inputs arrive at 55 % of the period and
# outputs leave by 45 %.
[[timing.port]]
name = "*"
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rfc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfc_bank.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"


# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "four-phase request and acknowledge of the ring node's register crossing, each through rfc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.packet"]
reason = "the held packet (address and write data) stays still while the core takes the request that rfc_sync delivers, into the read register or the register written"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_hold"]
to = ["u_ring_node.packet"]
reason = "the held read value stays still while the ring side takes the acknowledge that rfc_sync delivers"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_node.u_ring_running_sync.first_stage"]
reason = "the ring reset enters the core domain through rfc_sync, so that both of its edges are synchronised"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ring_node.u_core_running_sync.first_stage"]
reason = "the core reset enters the ring domain through rfc_sync, so that both of its edges are synchronised"
