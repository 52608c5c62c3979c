# rmu_tile_g1500: the tile of the 1,500 MHz speed grade of Nisida-RMU, the same tile and outline as rmu_tile
kind = "block"
kit = "asap7"
cells = 70000                  # twice the planned 35,000 cells of one tile

[limits]
ir_drop_pct = 0.5              # the tile's share of 2.4% at the workload's power (3% at 1.25 times it)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[[goal]]
figure = "die_area_um2"        # the outline of rmu_tile: 49.896 um x 97.740 um
max = 4877
