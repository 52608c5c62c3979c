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
from = ["u_apb.*"]
to = ["scan_out*"]
modes = ["func"]
reason = "the APB segment's last flop drives scan_out[0], which carries shift data only and is not read in functional mode; which APB register ends the segment follows the scan stitch by location (u_apb.request_wdata in release 1.1's layouts, u_apb.apb_prdata[28] and [24] in release 1.2's at 1,350 and 1,500 MHz)"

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

# each rail fed at its own bumps only: points 2 um apart along the three M9 straps of
# the net under each 16 um pad, written by the top's grid stage (flow/top/grid.tcl)
# into build/top/power_sources.toml and copied here
[power]
sources.VDD = [["M9", 29.830, 29.080], ["M9", 29.830, 31.080], ["M9", 29.830, 33.080], ["M9", 29.830, 35.080], ["M9", 29.830, 37.080], ["M9", 29.830, 39.080], ["M9", 29.830, 41.080], ["M9", 29.830, 43.080], ["M9", 34.830, 29.080], ["M9", 34.830, 31.080], ["M9", 34.830, 33.080], ["M9", 34.830, 35.080], ["M9", 34.830, 37.080], ["M9", 34.830, 39.080], ["M9", 34.830, 41.080], ["M9", 34.830, 43.080], ["M9", 39.830, 29.080], ["M9", 39.830, 31.080], ["M9", 39.830, 33.080], ["M9", 39.830, 35.080], ["M9", 39.830, 37.080], ["M9", 39.830, 39.080], ["M9", 39.830, 41.080], ["M9", 39.830, 43.080], ["M9", 29.830, 129.080], ["M9", 29.830, 131.080], ["M9", 29.830, 133.080], ["M9", 29.830, 135.080], ["M9", 29.830, 137.080], ["M9", 29.830, 139.080], ["M9", 29.830, 141.080], ["M9", 29.830, 143.080], ["M9", 34.830, 129.080], ["M9", 34.830, 131.080], ["M9", 34.830, 133.080], ["M9", 34.830, 135.080], ["M9", 34.830, 137.080], ["M9", 34.830, 139.080], ["M9", 34.830, 141.080], ["M9", 34.830, 143.080], ["M9", 39.830, 129.080], ["M9", 39.830, 131.080], ["M9", 39.830, 133.080], ["M9", 39.830, 135.080], ["M9", 39.830, 137.080], ["M9", 39.830, 139.080], ["M9", 39.830, 141.080], ["M9", 39.830, 143.080], ["M9", 29.830, 229.080], ["M9", 29.830, 231.080], ["M9", 29.830, 233.080], ["M9", 29.830, 235.080], ["M9", 29.830, 237.080], ["M9", 29.830, 239.080], ["M9", 29.830, 241.080], ["M9", 29.830, 243.080], ["M9", 34.830, 229.080], ["M9", 34.830, 231.080], ["M9", 34.830, 233.080], ["M9", 34.830, 235.080], ["M9", 34.830, 237.080], ["M9", 34.830, 239.080], ["M9", 34.830, 241.080], ["M9", 34.830, 243.080], ["M9", 39.830, 229.080], ["M9", 39.830, 231.080], ["M9", 39.830, 233.080], ["M9", 39.830, 235.080], ["M9", 39.830, 237.080], ["M9", 39.830, 239.080], ["M9", 39.830, 241.080], ["M9", 39.830, 243.080], ["M9", 79.830, 79.080], ["M9", 79.830, 81.080], ["M9", 79.830, 83.080], ["M9", 79.830, 85.080], ["M9", 79.830, 87.080], ["M9", 79.830, 89.080], ["M9", 79.830, 91.080], ["M9", 79.830, 93.080], ["M9", 84.830, 79.080], ["M9", 84.830, 81.080], ["M9", 84.830, 83.080], ["M9", 84.830, 85.080], ["M9", 84.830, 87.080], ["M9", 84.830, 89.080], ["M9", 84.830, 91.080], ["M9", 84.830, 93.080], ["M9", 89.830, 79.080], ["M9", 89.830, 81.080], ["M9", 89.830, 83.080], ["M9", 89.830, 85.080], ["M9", 89.830, 87.080], ["M9", 89.830, 89.080], ["M9", 89.830, 91.080], ["M9", 89.830, 93.080], ["M9", 79.830, 179.080], ["M9", 79.830, 181.080], ["M9", 79.830, 183.080], ["M9", 79.830, 185.080], ["M9", 79.830, 187.080], ["M9", 79.830, 189.080], ["M9", 79.830, 191.080], ["M9", 79.830, 193.080], ["M9", 84.830, 179.080], ["M9", 84.830, 181.080], ["M9", 84.830, 183.080], ["M9", 84.830, 185.080], ["M9", 84.830, 187.080], ["M9", 84.830, 189.080], ["M9", 84.830, 191.080], ["M9", 84.830, 193.080], ["M9", 89.830, 179.080], ["M9", 89.830, 181.080], ["M9", 89.830, 183.080], ["M9", 89.830, 185.080], ["M9", 89.830, 187.080], ["M9", 89.830, 189.080], ["M9", 89.830, 191.080], ["M9", 89.830, 193.080], ["M9", 129.830, 29.080], ["M9", 129.830, 31.080], ["M9", 129.830, 33.080], ["M9", 129.830, 35.080], ["M9", 129.830, 37.080], ["M9", 129.830, 39.080], ["M9", 129.830, 41.080], ["M9", 129.830, 43.080], ["M9", 134.830, 29.080], ["M9", 134.830, 31.080], ["M9", 134.830, 33.080], ["M9", 134.830, 35.080], ["M9", 134.830, 37.080], ["M9", 134.830, 39.080], ["M9", 134.830, 41.080], ["M9", 134.830, 43.080], ["M9", 139.830, 29.080], ["M9", 139.830, 31.080], ["M9", 139.830, 33.080], ["M9", 139.830, 35.080], ["M9", 139.830, 37.080], ["M9", 139.830, 39.080], ["M9", 139.830, 41.080], ["M9", 139.830, 43.080], ["M9", 129.830, 129.080], ["M9", 129.830, 131.080], ["M9", 129.830, 133.080], ["M9", 129.830, 135.080], ["M9", 129.830, 137.080], ["M9", 129.830, 139.080], ["M9", 129.830, 141.080], ["M9", 129.830, 143.080], ["M9", 134.830, 129.080], ["M9", 134.830, 131.080], ["M9", 134.830, 133.080], ["M9", 134.830, 135.080], ["M9", 134.830, 137.080], ["M9", 134.830, 139.080], ["M9", 134.830, 141.080], ["M9", 134.830, 143.080], ["M9", 139.830, 129.080], ["M9", 139.830, 131.080], ["M9", 139.830, 133.080], ["M9", 139.830, 135.080], ["M9", 139.830, 137.080], ["M9", 139.830, 139.080], ["M9", 139.830, 141.080], ["M9", 139.830, 143.080], ["M9", 129.830, 229.080], ["M9", 129.830, 231.080], ["M9", 129.830, 233.080], ["M9", 129.830, 235.080], ["M9", 129.830, 237.080], ["M9", 129.830, 239.080], ["M9", 129.830, 241.080], ["M9", 129.830, 243.080], ["M9", 134.830, 229.080], ["M9", 134.830, 231.080], ["M9", 134.830, 233.080], ["M9", 134.830, 235.080], ["M9", 134.830, 237.080], ["M9", 134.830, 239.080], ["M9", 134.830, 241.080], ["M9", 134.830, 243.080], ["M9", 139.830, 229.080], ["M9", 139.830, 231.080], ["M9", 139.830, 233.080], ["M9", 139.830, 235.080], ["M9", 139.830, 237.080], ["M9", 139.830, 239.080], ["M9", 139.830, 241.080], ["M9", 139.830, 243.080], ["M9", 179.830, 79.080], ["M9", 179.830, 81.080], ["M9", 179.830, 83.080], ["M9", 179.830, 85.080], ["M9", 179.830, 87.080], ["M9", 179.830, 89.080], ["M9", 179.830, 91.080], ["M9", 179.830, 93.080], ["M9", 184.830, 79.080], ["M9", 184.830, 81.080], ["M9", 184.830, 83.080], ["M9", 184.830, 85.080], ["M9", 184.830, 87.080], ["M9", 184.830, 89.080], ["M9", 184.830, 91.080], ["M9", 184.830, 93.080], ["M9", 189.830, 79.080], ["M9", 189.830, 81.080], ["M9", 189.830, 83.080], ["M9", 189.830, 85.080], ["M9", 189.830, 87.080], ["M9", 189.830, 89.080], ["M9", 189.830, 91.080], ["M9", 189.830, 93.080], ["M9", 179.830, 179.080], ["M9", 179.830, 181.080], ["M9", 179.830, 183.080], ["M9", 179.830, 185.080], ["M9", 179.830, 187.080], ["M9", 179.830, 189.080], ["M9", 179.830, 191.080], ["M9", 179.830, 193.080], ["M9", 184.830, 179.080], ["M9", 184.830, 181.080], ["M9", 184.830, 183.080], ["M9", 184.830, 185.080], ["M9", 184.830, 187.080], ["M9", 184.830, 189.080], ["M9", 184.830, 191.080], ["M9", 184.830, 193.080], ["M9", 189.830, 179.080], ["M9", 189.830, 181.080], ["M9", 189.830, 183.080], ["M9", 189.830, 185.080], ["M9", 189.830, 187.080], ["M9", 189.830, 189.080], ["M9", 189.830, 191.080], ["M9", 189.830, 193.080], ["M9", 229.830, 29.080], ["M9", 229.830, 31.080], ["M9", 229.830, 33.080], ["M9", 229.830, 35.080], ["M9", 229.830, 37.080], ["M9", 229.830, 39.080], ["M9", 229.830, 41.080], ["M9", 229.830, 43.080], ["M9", 234.830, 29.080], ["M9", 234.830, 31.080], ["M9", 234.830, 33.080], ["M9", 234.830, 35.080], ["M9", 234.830, 37.080], ["M9", 234.830, 39.080], ["M9", 234.830, 41.080], ["M9", 234.830, 43.080], ["M9", 239.830, 29.080], ["M9", 239.830, 31.080], ["M9", 239.830, 33.080], ["M9", 239.830, 35.080], ["M9", 239.830, 37.080], ["M9", 239.830, 39.080], ["M9", 239.830, 41.080], ["M9", 239.830, 43.080], ["M9", 229.830, 129.080], ["M9", 229.830, 131.080], ["M9", 229.830, 133.080], ["M9", 229.830, 135.080], ["M9", 229.830, 137.080], ["M9", 229.830, 139.080], ["M9", 229.830, 141.080], ["M9", 229.830, 143.080], ["M9", 234.830, 129.080], ["M9", 234.830, 131.080], ["M9", 234.830, 133.080], ["M9", 234.830, 135.080], ["M9", 234.830, 137.080], ["M9", 234.830, 139.080], ["M9", 234.830, 141.080], ["M9", 234.830, 143.080], ["M9", 239.830, 129.080], ["M9", 239.830, 131.080], ["M9", 239.830, 133.080], ["M9", 239.830, 135.080], ["M9", 239.830, 137.080], ["M9", 239.830, 139.080], ["M9", 239.830, 141.080], ["M9", 239.830, 143.080], ["M9", 229.830, 229.080], ["M9", 229.830, 231.080], ["M9", 229.830, 233.080], ["M9", 229.830, 235.080], ["M9", 229.830, 237.080], ["M9", 229.830, 239.080], ["M9", 229.830, 241.080], ["M9", 229.830, 243.080], ["M9", 234.830, 229.080], ["M9", 234.830, 231.080], ["M9", 234.830, 233.080], ["M9", 234.830, 235.080], ["M9", 234.830, 237.080], ["M9", 234.830, 239.080], ["M9", 234.830, 241.080], ["M9", 234.830, 243.080], ["M9", 239.830, 229.080], ["M9", 239.830, 231.080], ["M9", 239.830, 233.080], ["M9", 239.830, 235.080], ["M9", 239.830, 237.080], ["M9", 239.830, 239.080], ["M9", 239.830, 241.080], ["M9", 239.830, 243.080]]
sources.VSS = [["M9", 32.330, 79.080], ["M9", 32.330, 81.080], ["M9", 32.330, 83.080], ["M9", 32.330, 85.080], ["M9", 32.330, 87.080], ["M9", 32.330, 89.080], ["M9", 32.330, 91.080], ["M9", 32.330, 93.080], ["M9", 37.330, 79.080], ["M9", 37.330, 81.080], ["M9", 37.330, 83.080], ["M9", 37.330, 85.080], ["M9", 37.330, 87.080], ["M9", 37.330, 89.080], ["M9", 37.330, 91.080], ["M9", 37.330, 93.080], ["M9", 42.330, 79.080], ["M9", 42.330, 81.080], ["M9", 42.330, 83.080], ["M9", 42.330, 85.080], ["M9", 42.330, 87.080], ["M9", 42.330, 89.080], ["M9", 42.330, 91.080], ["M9", 42.330, 93.080], ["M9", 32.330, 179.080], ["M9", 32.330, 181.080], ["M9", 32.330, 183.080], ["M9", 32.330, 185.080], ["M9", 32.330, 187.080], ["M9", 32.330, 189.080], ["M9", 32.330, 191.080], ["M9", 32.330, 193.080], ["M9", 37.330, 179.080], ["M9", 37.330, 181.080], ["M9", 37.330, 183.080], ["M9", 37.330, 185.080], ["M9", 37.330, 187.080], ["M9", 37.330, 189.080], ["M9", 37.330, 191.080], ["M9", 37.330, 193.080], ["M9", 42.330, 179.080], ["M9", 42.330, 181.080], ["M9", 42.330, 183.080], ["M9", 42.330, 185.080], ["M9", 42.330, 187.080], ["M9", 42.330, 189.080], ["M9", 42.330, 191.080], ["M9", 42.330, 193.080], ["M9", 82.330, 29.080], ["M9", 82.330, 31.080], ["M9", 82.330, 33.080], ["M9", 82.330, 35.080], ["M9", 82.330, 37.080], ["M9", 82.330, 39.080], ["M9", 82.330, 41.080], ["M9", 82.330, 43.080], ["M9", 87.330, 29.080], ["M9", 87.330, 31.080], ["M9", 87.330, 33.080], ["M9", 87.330, 35.080], ["M9", 87.330, 37.080], ["M9", 87.330, 39.080], ["M9", 87.330, 41.080], ["M9", 87.330, 43.080], ["M9", 92.330, 29.080], ["M9", 92.330, 31.080], ["M9", 92.330, 33.080], ["M9", 92.330, 35.080], ["M9", 92.330, 37.080], ["M9", 92.330, 39.080], ["M9", 92.330, 41.080], ["M9", 92.330, 43.080], ["M9", 82.330, 129.080], ["M9", 82.330, 131.080], ["M9", 82.330, 133.080], ["M9", 82.330, 135.080], ["M9", 82.330, 137.080], ["M9", 82.330, 139.080], ["M9", 82.330, 141.080], ["M9", 82.330, 143.080], ["M9", 87.330, 129.080], ["M9", 87.330, 131.080], ["M9", 87.330, 133.080], ["M9", 87.330, 135.080], ["M9", 87.330, 137.080], ["M9", 87.330, 139.080], ["M9", 87.330, 141.080], ["M9", 87.330, 143.080], ["M9", 92.330, 129.080], ["M9", 92.330, 131.080], ["M9", 92.330, 133.080], ["M9", 92.330, 135.080], ["M9", 92.330, 137.080], ["M9", 92.330, 139.080], ["M9", 92.330, 141.080], ["M9", 92.330, 143.080], ["M9", 82.330, 229.080], ["M9", 82.330, 231.080], ["M9", 82.330, 233.080], ["M9", 82.330, 235.080], ["M9", 82.330, 237.080], ["M9", 82.330, 239.080], ["M9", 82.330, 241.080], ["M9", 82.330, 243.080], ["M9", 87.330, 229.080], ["M9", 87.330, 231.080], ["M9", 87.330, 233.080], ["M9", 87.330, 235.080], ["M9", 87.330, 237.080], ["M9", 87.330, 239.080], ["M9", 87.330, 241.080], ["M9", 87.330, 243.080], ["M9", 92.330, 229.080], ["M9", 92.330, 231.080], ["M9", 92.330, 233.080], ["M9", 92.330, 235.080], ["M9", 92.330, 237.080], ["M9", 92.330, 239.080], ["M9", 92.330, 241.080], ["M9", 92.330, 243.080], ["M9", 132.330, 79.080], ["M9", 132.330, 81.080], ["M9", 132.330, 83.080], ["M9", 132.330, 85.080], ["M9", 132.330, 87.080], ["M9", 132.330, 89.080], ["M9", 132.330, 91.080], ["M9", 132.330, 93.080], ["M9", 137.330, 79.080], ["M9", 137.330, 81.080], ["M9", 137.330, 83.080], ["M9", 137.330, 85.080], ["M9", 137.330, 87.080], ["M9", 137.330, 89.080], ["M9", 137.330, 91.080], ["M9", 137.330, 93.080], ["M9", 142.330, 79.080], ["M9", 142.330, 81.080], ["M9", 142.330, 83.080], ["M9", 142.330, 85.080], ["M9", 142.330, 87.080], ["M9", 142.330, 89.080], ["M9", 142.330, 91.080], ["M9", 142.330, 93.080], ["M9", 132.330, 179.080], ["M9", 132.330, 181.080], ["M9", 132.330, 183.080], ["M9", 132.330, 185.080], ["M9", 132.330, 187.080], ["M9", 132.330, 189.080], ["M9", 132.330, 191.080], ["M9", 132.330, 193.080], ["M9", 137.330, 179.080], ["M9", 137.330, 181.080], ["M9", 137.330, 183.080], ["M9", 137.330, 185.080], ["M9", 137.330, 187.080], ["M9", 137.330, 189.080], ["M9", 137.330, 191.080], ["M9", 137.330, 193.080], ["M9", 142.330, 179.080], ["M9", 142.330, 181.080], ["M9", 142.330, 183.080], ["M9", 142.330, 185.080], ["M9", 142.330, 187.080], ["M9", 142.330, 189.080], ["M9", 142.330, 191.080], ["M9", 142.330, 193.080], ["M9", 182.330, 29.080], ["M9", 182.330, 31.080], ["M9", 182.330, 33.080], ["M9", 182.330, 35.080], ["M9", 182.330, 37.080], ["M9", 182.330, 39.080], ["M9", 182.330, 41.080], ["M9", 182.330, 43.080], ["M9", 187.330, 29.080], ["M9", 187.330, 31.080], ["M9", 187.330, 33.080], ["M9", 187.330, 35.080], ["M9", 187.330, 37.080], ["M9", 187.330, 39.080], ["M9", 187.330, 41.080], ["M9", 187.330, 43.080], ["M9", 192.330, 29.080], ["M9", 192.330, 31.080], ["M9", 192.330, 33.080], ["M9", 192.330, 35.080], ["M9", 192.330, 37.080], ["M9", 192.330, 39.080], ["M9", 192.330, 41.080], ["M9", 192.330, 43.080], ["M9", 182.330, 129.080], ["M9", 182.330, 131.080], ["M9", 182.330, 133.080], ["M9", 182.330, 135.080], ["M9", 182.330, 137.080], ["M9", 182.330, 139.080], ["M9", 182.330, 141.080], ["M9", 182.330, 143.080], ["M9", 187.330, 129.080], ["M9", 187.330, 131.080], ["M9", 187.330, 133.080], ["M9", 187.330, 135.080], ["M9", 187.330, 137.080], ["M9", 187.330, 139.080], ["M9", 187.330, 141.080], ["M9", 187.330, 143.080], ["M9", 192.330, 129.080], ["M9", 192.330, 131.080], ["M9", 192.330, 133.080], ["M9", 192.330, 135.080], ["M9", 192.330, 137.080], ["M9", 192.330, 139.080], ["M9", 192.330, 141.080], ["M9", 192.330, 143.080], ["M9", 182.330, 229.080], ["M9", 182.330, 231.080], ["M9", 182.330, 233.080], ["M9", 182.330, 235.080], ["M9", 182.330, 237.080], ["M9", 182.330, 239.080], ["M9", 182.330, 241.080], ["M9", 182.330, 243.080], ["M9", 187.330, 229.080], ["M9", 187.330, 231.080], ["M9", 187.330, 233.080], ["M9", 187.330, 235.080], ["M9", 187.330, 237.080], ["M9", 187.330, 239.080], ["M9", 187.330, 241.080], ["M9", 187.330, 243.080], ["M9", 192.330, 229.080], ["M9", 192.330, 231.080], ["M9", 192.330, 233.080], ["M9", 192.330, 235.080], ["M9", 192.330, 237.080], ["M9", 192.330, 239.080], ["M9", 192.330, 241.080], ["M9", 192.330, 243.080], ["M9", 232.330, 79.080], ["M9", 232.330, 81.080], ["M9", 232.330, 83.080], ["M9", 232.330, 85.080], ["M9", 232.330, 87.080], ["M9", 232.330, 89.080], ["M9", 232.330, 91.080], ["M9", 232.330, 93.080], ["M9", 237.330, 79.080], ["M9", 237.330, 81.080], ["M9", 237.330, 83.080], ["M9", 237.330, 85.080], ["M9", 237.330, 87.080], ["M9", 237.330, 89.080], ["M9", 237.330, 91.080], ["M9", 237.330, 93.080], ["M9", 242.330, 79.080], ["M9", 242.330, 81.080], ["M9", 242.330, 83.080], ["M9", 242.330, 85.080], ["M9", 242.330, 87.080], ["M9", 242.330, 89.080], ["M9", 242.330, 91.080], ["M9", 242.330, 93.080], ["M9", 232.330, 179.080], ["M9", 232.330, 181.080], ["M9", 232.330, 183.080], ["M9", 232.330, 185.080], ["M9", 232.330, 187.080], ["M9", 232.330, 189.080], ["M9", 232.330, 191.080], ["M9", 232.330, 193.080], ["M9", 237.330, 179.080], ["M9", 237.330, 181.080], ["M9", 237.330, 183.080], ["M9", 237.330, 185.080], ["M9", 237.330, 187.080], ["M9", 237.330, 189.080], ["M9", 237.330, 191.080], ["M9", 237.330, 193.080], ["M9", 242.330, 179.080], ["M9", 242.330, 181.080], ["M9", 242.330, 183.080], ["M9", 242.330, 185.080], ["M9", 242.330, 187.080], ["M9", 242.330, 189.080], ["M9", 242.330, 191.080], ["M9", 242.330, 193.080]]

# hand-off views, written by make views from the routed top
[[rebuilt]]
committed = "views/rmu/*.lib"
built = "build/views/rmu/*.lib"

[[rebuilt]]
committed = "views/rmu/*.lef"
built = "build/views/rmu/*.lef"

[[rebuilt]]
committed = "views/rmu/*.sdc"
built = "build/views/rmu/*.sdc"

# the bump map, written by the top's grid stage
[[rebuilt]]
committed = "views/rmu/rmu_bumps.csv"
built = "build/top/bumps.csv"

# release 1.2 recovers 10% of release 1.1's power at TT on the peak workload
# (doc/plan.rst, "Power")
[[goal]]
figure = "power_mw"
max = 58.0

# the project's own checks, each failing on a fault planted in the build
[[fault]]
name = "floorplan_channel"
build = "sh tests/cases/plant.sh wide_channel"
command = "sh tests/cases/check.sh floorplan_top"
says = "FAIL  four columns"
needs = ["build/top/place.def", "build/top/final.def"]

[[fault]]
name = "feed_point_moved"
build = "sh tests/cases/plant.sh moved_source"
command = "sh tests/cases/check.sh floorplan_top"
says = "FAIL  VDD"
needs = ["build/top/place.def"]

[[fault]]
name = "routed_violation"
build = "sh tests/cases/plant.sh router_violation_top"
command = "sh tests/cases/check.sh routed_top"
says = "FAIL  router violations: 1"

[[fault]]
name = "scan_inputs_swapped"
build = "sh tests/cases/plant.sh scan_swap"
command = "sh tests/cases/check.sh scan"
says = "FAIL: scan shift check failed"
needs = ["build/tile/final.v", "build/top/final.v"]

[[fault]]
name = "reset_lost"
build = "sh tests/cases/plant.sh reset_top"
command = "sh tests/cases/check.sh reset"
says = "FAIL: reset check failed"
needs = ["build/tile/final.v", "build/top/final.v"]

[[fault]]
name = "slvt_everywhere"
build = "sh tests/cases/plant.sh slvt"
command = "sh tests/cases/check.sh slvt"
says = "FAIL  top SLVT share"
needs = ["build/tile/final.v", "build/top/final.v"]

[[fault]]
name = "final_channel"
build = "sh tests/cases/plant.sh wide_channel"
command = "sh tests/cases/check.sh channels"
says = "FAIL  four columns"
needs = ["build/top/place.def", "build/top/final.def"]

[[fault]]
name = "top_view_arc_shifted"
build = "sh tests/cases/plant.sh top_shifted_arc"
command = "sh tests/cases/check.sh views_top"
says = "FAIL  apb_penable hold_rising rise"
needs = ["build/views/rmu/rmu_slow.lib", "build/views/check/rmu_slow.tsv", "build/views/rmu_tile/rmu_tile_slow.lib"]
