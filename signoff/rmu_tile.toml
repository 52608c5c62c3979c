include = "signoff/rmu_tile.limits.toml"
design = "designs/rmu_tile.json"

[files]
synth = "build/tile/synth.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rmu_tile.sdc"]
vars = { RMU_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rmu_tile.sdc"]
vars = { RMU_MODE = "shift" }

# port budgets of the tile, shared with the top's spine paths as the plan derives them
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["key_*", "cfg_write", "cfg_read", "cfg_addr*", "cfg_wdata*", "rst_n"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["match_*", "cfg_rdata*"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.35]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow after synthesis"
