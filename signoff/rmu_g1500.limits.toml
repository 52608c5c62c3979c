# rmu_g1500: the 1,500 MHz speed grade of Nisida-RMU, the same unit, function and outline as rmu
# Port budgets keep the share of the core period that the stage's neighbours take at 1,350 MHz
# (330, 300 and 370 ps of 740.7 ps); APB and scan shift are unchanged.
kind = "block"
kit = "asap7"
cells = 50000                  # twice the planned 25,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.9              # the top's share of 2.4% at the workload's power (3% at 1.25 times it)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.6666          # crossings and asynchronous inputs, one core clock period

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6666
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = ["hdr_valid", "hdr_data*"]
modes = ["func"]
input_ns = [0.0, 0.297]        # 330 ps x 666.6 / 740.7

[[timing.port]]
name = ["hdr_ready"]           # ready to the upstream parser, registered like the result
modes = ["func"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["em_*"]
modes = ["func"]
input_ns = [0.0, 0.270]        # 300 ps x 666.6 / 740.7

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.333]       # 370 ps x 666.6 / 740.7

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 9

[[goal]]
figure = "lookups_per_ns"
value = "bench_lookups_per_cycle / period_ns"
min = 1.5

[[goal]]
figure = "die_area_um2"        # the outline of rmu: 272.16 um a side
max = 74072
