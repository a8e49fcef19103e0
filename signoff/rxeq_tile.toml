include = "signoff/rxeq_tile.limits.toml"
design = "designs/rxeq_tile.json"

[files]
synth = "build/tile/results/asap7/rxeq_tile/base/1_2_yosys.v"
odb = "build/tile/6_final.odb"
gds = "build/tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxeq_tile.func.sdc", "constraints/rxeq_tile.func_mode.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxeq_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into two chains after placement"

# Tile port budgets: 60% of the period outside the tile (doc/floorplan.rst)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Committed for integration by make release-views.
[[rebuilt]]
committed = "views/rxeq_tile.lef"
built = "build/tile/views/rxeq_tile.lef"

[[rebuilt]]
committed = "views/rxeq_tile_ss.lib"
built = "build/tile/views/rxeq_tile_ss.lib"

[[rebuilt]]
committed = "views/rxeq_tile_ff.lib"
built = "build/tile/views/rxeq_tile_ff.lib"
