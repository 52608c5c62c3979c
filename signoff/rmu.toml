include = "signoff/rmu.limits.toml"
design = "design.json"

[vars]
top_build = "build/top"

[files]
synth = "$top_build/synth.v"
def = "$top_build/final.def"
gds = "$top_build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rmu.sdc"]
vars = { RMU_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rmu.sdc"]
vars = { RMU_MODE = "shift" }

[[macro]]
name = "rmu_tile"
lef = "build/tile/rmu_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/rmu_tile_slow.lib", fast = "build/tile/rmu_tile_fast.lib", typical = "build/tile/rmu_tile_typical.lib" }

# in shift mode the functional ports keep their functional budgets against clk
[[timing.port]]
name = ["hdr_valid", "hdr_data*"]
modes = ["shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["em_*"]
modes = ["shift"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["res_*", "hdr_ready"]
modes = ["shift"]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.370]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous reset pins, each entering a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_config.ack", "u_config.ready_count*"]
reason = "four-phase request and acknowledge, and core_ready into the APB domain"

[[crossing]]
scheme = "other"
from = ["u_apb.request_wdata"]
to = ["scan_out*"]
modes = ["func"]
reason = "the APB segment's last flop drives scan_out[0], which carries shift data only and is not read in functional mode"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_addr", "u_apb.request_wdata", "u_apb.request_write", "u_config.response_rdata", "u_config.response_error"]
reason = "held stable while the synchronized request or acknowledge that qualifies them is high"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "one lock-up latch where each scan chain passes from a tile to the top's own segment, open on the low phase of clk"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow after synthesis"

# each rail fed at its own bumps only: the points under each 50 um bump on the M9 straps,
# written by the top's grid stage (flow/top/grid.tcl) into build/top/power_sources.toml
[power]
sources.VDD = [["M9", 33.580, 36.080], ["M9", 43.580, 36.080], ["M9", 33.580, 136.080], ["M9", 43.580, 136.080], ["M9", 33.580, 236.080], ["M9", 43.580, 236.080], ["M9", 83.580, 86.080], ["M9", 93.580, 86.080], ["M9", 83.580, 186.080], ["M9", 93.580, 186.080], ["M9", 133.580, 36.080], ["M9", 143.580, 36.080], ["M9", 133.580, 136.080], ["M9", 143.580, 136.080], ["M9", 133.580, 236.080], ["M9", 143.580, 236.080], ["M9", 183.580, 86.080], ["M9", 193.580, 86.080], ["M9", 183.580, 186.080], ["M9", 193.580, 186.080], ["M9", 233.580, 36.080], ["M9", 243.580, 36.080], ["M9", 233.580, 136.080], ["M9", 243.580, 136.080], ["M9", 233.580, 236.080], ["M9", 243.580, 236.080]]
sources.VSS = [["M9", 38.580, 86.080], ["M9", 28.580, 86.080], ["M9", 38.580, 186.080], ["M9", 28.580, 186.080], ["M9", 88.580, 36.080], ["M9", 78.580, 36.080], ["M9", 88.580, 136.080], ["M9", 78.580, 136.080], ["M9", 88.580, 236.080], ["M9", 78.580, 236.080], ["M9", 138.580, 86.080], ["M9", 128.580, 86.080], ["M9", 138.580, 186.080], ["M9", 128.580, 186.080], ["M9", 188.580, 36.080], ["M9", 178.580, 36.080], ["M9", 188.580, 136.080], ["M9", 178.580, 136.080], ["M9", 188.580, 236.080], ["M9", 178.580, 236.080], ["M9", 238.580, 86.080], ["M9", 228.580, 86.080], ["M9", 238.580, 186.080], ["M9", 228.580, 186.080]]
