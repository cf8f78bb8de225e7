include = "signoff/nordend_rfc.limits.toml"
design = "designs/nordend_rfc.json"

[files]
synth = "build/nordend_rfc/synth/nordend_rfc.v"
def = "build/nordend_rfc/final.def"
gds = "build/nordend_rfc/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "rfc_bank"
lef = "build/rfc_bank/final/rfc_bank.lef"
gds = "build/rfc_bank/final.gds"
lib = { slow = "build/rfc_bank/final/rfc_bank_SS.lib", typical = "build/rfc_bank/final/rfc_bank_TT.lib", fast = "build/rfc_bank/final/rfc_bank_FF.lib" }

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
