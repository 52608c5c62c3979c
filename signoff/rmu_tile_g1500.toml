include = "signoff/rmu_tile_g1500.limits.toml"
design = "designs/rmu_tile_g1500.json"

# the 1,500 MHz speed grade of the tile (doc/plan.rst, "Speed grades"): the released
# grade's synthesized netlist, laid out at 666.6 ps in the released outline
[files]
synth = "build/tile/synth.v"
def = "build/g1500/tile/final.def"
gds = "build/g1500/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rmu_tile.sdc"]
vars = { RMU_MODE = "func", RMU_GRADE = "g1500" }

[[mode]]
name = "shift"
sdc = ["constraints/rmu_tile.sdc"]
vars = { RMU_MODE = "shift", RMU_GRADE = "g1500" }

# port budgets of the tile at this grade, the released grade's share of the period
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["key_*", "cfg_write", "cfg_read", "cfg_addr*", "cfg_wdata*", "rst_n"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["match_*", "cfg_rdata*"]
output_ns = [0.0, 0.315]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.315]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow after synthesis"

# feed points where the top's M7 straps cross the tile's M6 straps, written by
# scripts/tile_feed_points.py; the grade keeps the released outline and both grids,
# so the points are those of the released grade
[power]
sources.VDD = [["M6", 8.748, 1.350], ["M6", 17.388, 1.350], ["M6", 26.028, 1.350], ["M6", 34.668, 1.350], ["M6", 43.308, 1.350], ["M6", 8.748, 5.670], ["M6", 17.388, 5.670], ["M6", 26.028, 5.670], ["M6", 34.668, 5.670], ["M6", 43.308, 5.670], ["M6", 8.748, 9.990], ["M6", 17.388, 9.990], ["M6", 26.028, 9.990], ["M6", 34.668, 9.990], ["M6", 43.308, 9.990], ["M6", 8.748, 14.310], ["M6", 17.388, 14.310], ["M6", 26.028, 14.310], ["M6", 34.668, 14.310], ["M6", 43.308, 14.310], ["M6", 8.748, 18.630], ["M6", 17.388, 18.630], ["M6", 26.028, 18.630], ["M6", 34.668, 18.630], ["M6", 43.308, 18.630], ["M6", 8.748, 22.950], ["M6", 17.388, 22.950], ["M6", 26.028, 22.950], ["M6", 34.668, 22.950], ["M6", 43.308, 22.950], ["M6", 8.748, 27.270], ["M6", 17.388, 27.270], ["M6", 26.028, 27.270], ["M6", 34.668, 27.270], ["M6", 43.308, 27.270], ["M6", 8.748, 31.590], ["M6", 17.388, 31.590], ["M6", 26.028, 31.590], ["M6", 34.668, 31.590], ["M6", 43.308, 31.590], ["M6", 8.748, 35.910], ["M6", 17.388, 35.910], ["M6", 26.028, 35.910], ["M6", 34.668, 35.910], ["M6", 43.308, 35.910], ["M6", 8.748, 40.230], ["M6", 17.388, 40.230], ["M6", 26.028, 40.230], ["M6", 34.668, 40.230], ["M6", 43.308, 40.230], ["M6", 8.748, 44.550], ["M6", 17.388, 44.550], ["M6", 26.028, 44.550], ["M6", 34.668, 44.550], ["M6", 43.308, 44.550], ["M6", 8.748, 48.870], ["M6", 17.388, 48.870], ["M6", 26.028, 48.870], ["M6", 34.668, 48.870], ["M6", 43.308, 48.870], ["M6", 8.748, 53.190], ["M6", 17.388, 53.190], ["M6", 26.028, 53.190], ["M6", 34.668, 53.190], ["M6", 43.308, 53.190], ["M6", 8.748, 57.510], ["M6", 17.388, 57.510], ["M6", 26.028, 57.510], ["M6", 34.668, 57.510], ["M6", 43.308, 57.510], ["M6", 8.748, 61.830], ["M6", 17.388, 61.830], ["M6", 26.028, 61.830], ["M6", 34.668, 61.830], ["M6", 43.308, 61.830], ["M6", 8.748, 66.150], ["M6", 17.388, 66.150], ["M6", 26.028, 66.150], ["M6", 34.668, 66.150], ["M6", 43.308, 66.150], ["M6", 8.748, 70.470], ["M6", 17.388, 70.470], ["M6", 26.028, 70.470], ["M6", 34.668, 70.470], ["M6", 43.308, 70.470], ["M6", 8.748, 74.790], ["M6", 17.388, 74.790], ["M6", 26.028, 74.790], ["M6", 34.668, 74.790], ["M6", 43.308, 74.790], ["M6", 8.748, 79.110], ["M6", 17.388, 79.110], ["M6", 26.028, 79.110], ["M6", 34.668, 79.110], ["M6", 43.308, 79.110], ["M6", 8.748, 83.430], ["M6", 17.388, 83.430], ["M6", 26.028, 83.430], ["M6", 34.668, 83.430], ["M6", 43.308, 83.430], ["M6", 8.748, 87.750], ["M6", 17.388, 87.750], ["M6", 26.028, 87.750], ["M6", 34.668, 87.750], ["M6", 43.308, 87.750], ["M6", 8.748, 92.070], ["M6", 17.388, 92.070], ["M6", 26.028, 92.070], ["M6", 34.668, 92.070], ["M6", 43.308, 92.070], ["M6", 8.748, 96.390], ["M6", 17.388, 96.390], ["M6", 26.028, 96.390], ["M6", 34.668, 96.390], ["M6", 43.308, 96.390]]
sources.VSS = [["M6", 6.588, 3.510], ["M6", 15.228, 3.510], ["M6", 23.868, 3.510], ["M6", 32.508, 3.510], ["M6", 41.148, 3.510], ["M6", 6.588, 7.830], ["M6", 15.228, 7.830], ["M6", 23.868, 7.830], ["M6", 32.508, 7.830], ["M6", 41.148, 7.830], ["M6", 6.588, 12.150], ["M6", 15.228, 12.150], ["M6", 23.868, 12.150], ["M6", 32.508, 12.150], ["M6", 41.148, 12.150], ["M6", 6.588, 16.470], ["M6", 15.228, 16.470], ["M6", 23.868, 16.470], ["M6", 32.508, 16.470], ["M6", 41.148, 16.470], ["M6", 6.588, 20.790], ["M6", 15.228, 20.790], ["M6", 23.868, 20.790], ["M6", 32.508, 20.790], ["M6", 41.148, 20.790], ["M6", 6.588, 25.110], ["M6", 15.228, 25.110], ["M6", 23.868, 25.110], ["M6", 32.508, 25.110], ["M6", 41.148, 25.110], ["M6", 6.588, 29.430], ["M6", 15.228, 29.430], ["M6", 23.868, 29.430], ["M6", 32.508, 29.430], ["M6", 41.148, 29.430], ["M6", 6.588, 33.750], ["M6", 15.228, 33.750], ["M6", 23.868, 33.750], ["M6", 32.508, 33.750], ["M6", 41.148, 33.750], ["M6", 6.588, 38.070], ["M6", 15.228, 38.070], ["M6", 23.868, 38.070], ["M6", 32.508, 38.070], ["M6", 41.148, 38.070], ["M6", 6.588, 42.390], ["M6", 15.228, 42.390], ["M6", 23.868, 42.390], ["M6", 32.508, 42.390], ["M6", 41.148, 42.390], ["M6", 6.588, 46.710], ["M6", 15.228, 46.710], ["M6", 23.868, 46.710], ["M6", 32.508, 46.710], ["M6", 41.148, 46.710], ["M6", 6.588, 51.030], ["M6", 15.228, 51.030], ["M6", 23.868, 51.030], ["M6", 32.508, 51.030], ["M6", 41.148, 51.030], ["M6", 6.588, 55.350], ["M6", 15.228, 55.350], ["M6", 23.868, 55.350], ["M6", 32.508, 55.350], ["M6", 41.148, 55.350], ["M6", 6.588, 59.670], ["M6", 15.228, 59.670], ["M6", 23.868, 59.670], ["M6", 32.508, 59.670], ["M6", 41.148, 59.670], ["M6", 6.588, 63.990], ["M6", 15.228, 63.990], ["M6", 23.868, 63.990], ["M6", 32.508, 63.990], ["M6", 41.148, 63.990], ["M6", 6.588, 68.310], ["M6", 15.228, 68.310], ["M6", 23.868, 68.310], ["M6", 32.508, 68.310], ["M6", 41.148, 68.310], ["M6", 6.588, 72.630], ["M6", 15.228, 72.630], ["M6", 23.868, 72.630], ["M6", 32.508, 72.630], ["M6", 41.148, 72.630], ["M6", 6.588, 76.950], ["M6", 15.228, 76.950], ["M6", 23.868, 76.950], ["M6", 32.508, 76.950], ["M6", 41.148, 76.950], ["M6", 6.588, 81.270], ["M6", 15.228, 81.270], ["M6", 23.868, 81.270], ["M6", 32.508, 81.270], ["M6", 41.148, 81.270], ["M6", 6.588, 85.590], ["M6", 15.228, 85.590], ["M6", 23.868, 85.590], ["M6", 32.508, 85.590], ["M6", 41.148, 85.590], ["M6", 6.588, 89.910], ["M6", 15.228, 89.910], ["M6", 23.868, 89.910], ["M6", 32.508, 89.910], ["M6", 41.148, 89.910], ["M6", 6.588, 94.230], ["M6", 15.228, 94.230], ["M6", 23.868, 94.230], ["M6", 32.508, 94.230], ["M6", 41.148, 94.230]]

# hand-off views, written by make views GRADE=g1500 from the routed tile
[[rebuilt]]
committed = "views/g1500/rmu_tile/*.lib"
built = "build/g1500/views/rmu_tile/*.lib"

[[rebuilt]]
committed = "views/g1500/rmu_tile/*.lef"
built = "build/g1500/views/rmu_tile/*.lef"

[[rebuilt]]
committed = "views/g1500/rmu_tile/*.sdc"
built = "build/g1500/views/rmu_tile/*.sdc"

# the project's own checks on the grade's build, each failing on a fault planted in it
[[fault]]
name = "floorplan_pin_north"
build = "sh tests/cases/plant.sh pin_north g1500"
command = "sh tests/cases/check.sh floorplan_tile g1500"
says = "FAIL  signal pins on the south edge only"
needs = ["build/g1500/tile/place.def"]

[[fault]]
name = "routed_violation"
build = "sh tests/cases/plant.sh router_violation_tile g1500"
command = "sh tests/cases/check.sh routed_tile g1500"
says = "FAIL  router violations: 1"

[[fault]]
name = "scan_enable_tied"
build = "sh tests/cases/plant.sh scan_enable g1500"
command = "sh tests/cases/check.sh scan g1500"
says = "FAIL: scan shift check failed"
needs = ["build/g1500/tile/final.v", "build/g1500/top/final.v"]

[[fault]]
name = "reset_lost"
build = "sh tests/cases/plant.sh reset_tile g1500"
command = "sh tests/cases/check.sh reset g1500"
says = "FAIL: reset check failed"
needs = ["build/g1500/tile/final.v", "build/g1500/top/final.v"]

[[fault]]
name = "view_arc_shifted"
build = "sh tests/cases/plant.sh shifted_arc g1500"
command = "sh tests/cases/check.sh views g1500"
says = "FAIL  key_a[0] setup_rising"

[[fault]]
name = "utilization_low"
build = "sh tests/cases/plant.sh small_synthesis g1500"
command = "sh tests/cases/check.sh utilization g1500"
says = "FAIL  starting utilization"
needs = ["build/g1500/tile/final.def"]
