include = ["signoff/nordend_rfc.limits.toml", "signoff/nordend_rfc.bumps.toml"]
design = "designs/nordend_rfc.json"

# The timing audit of the func mode at SS had not finished after 60 minutes at patience 3 in run
# top_full_2, which stopped the clocks, sdc, constrained and exceptions checks.
patience = 8

# The layout folders; -D layout=FOLDER -D bank_layout=FOLDER judge saved copies while the flow goes on.
[vars]
layout = "build/nordend_rfc"
bank_layout = "build/rfc_bank"

[files]
synth = "$layout/synth/nordend_rfc.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "rfc_bank"
lef = "$bank_layout/abstract/rfc_bank.lef"
gds = "$bank_layout/final.gds"
lib = { slow = "$bank_layout/final/rfc_bank_SS.lib", typical = "$bank_layout/final/rfc_bank_TT.lib", fast = "$bank_layout/final/rfc_bank_FF.lib" }

# Clock, reset and scan pins, and the interface budgets again in the shift mode.
[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fetch_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "wb_*"
modes = ["shift"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 1.4]
output_ns = [0.0, 1.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/nordend_rfc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nordend_rfc.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

[[allow]]
what = "constant_output"
names = ["axi_awlen*", "axi_awsize*", "axi_awburst*", "axi_awcache*", "axi_awprot*", "axi_wlast", "axi_arlen*", "axi_arsize*", "axi_arburst*", "axi_arcache*", "axi_arprot*"]
reason = "fixed AXI fields: single-beat 32-byte INCR writes, 16-beat 32-byte INCR reads, normal non-cacheable bufferable, unprivileged secure data"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]"]
reason = "aligned addresses: every write beat is a 32-byte word and every read burst a 512-byte run of a row, so the low address bits are zero"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "every read burst has 16 beats, which the fill engine counts itself"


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
to = ["u_reset_tree.u_ring_reset_sync.first_stage", "u_reset_tree.u_ring_reset_sync.sync_rst_n"]
reason = "the ring reset pin asserts asynchronously and is released through rfc_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_tree.u_core_reset_sync.first_stage", "u_reset_tree.u_core_reset_sync.sync_rst_n"]
reason = "the core reset pin asserts asynchronously and is released through rfc_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_reset_tree.top_ring_rst_n"]
to = ["u_ring_node.u_ring_running_sync.first_stage"]
reason = "the ring reset enters the core domain through rfc_sync, so that both of its edges are synchronised"

[[crossing]]
scheme = "reset"
from = ["u_reset_tree.top_rst_n"]
to = ["u_ring_node.u_core_running_sync.first_stage"]
reason = "the core reset enters the ring domain through rfc_sync, so that both of its edges are synchronised"

[[crossing]]
scheme = "other"
from = ["u_reset_tree.bank_rst_n", "u_reset_tree.bank_ring_rst_n"]
to = ["u_bank*.rst_n", "u_bank*.ring_rst_n"]
reason = "each partition takes each reset on its own clock and brings it into the other domain through its own rfc_sync, which the partition's own crossing entries cover"
