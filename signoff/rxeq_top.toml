include = ["signoff/rxeq_top.limits.toml", "signoff/rxeq_top.power.toml"]
design = "design.json"
patience = 4

[vars]
tile_views = "build/tile/views"

[files]
synth = "build/top/results/asap7/rxeq_top/base/1_2_yosys.v"
odb = "build/top/6_final.odb"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxeq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxeq_top.shift.sdc"]

[[macro]]
name = "rxeq_tile"
lef = "$tile_views/rxeq_tile.lef"
gds = "build/tile/6_final.gds"
lib = { slow = "$tile_views/rxeq_tile_ss.lib", fast = "$tile_views/rxeq_tile_ff.lib", typical = "$tile_views/rxeq_tile_tt.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into thirteen chains after placement"

# CROSSINGS
# The configuration crossings and the two reset pins (doc/crossings.rst,
# Crossings). Nothing else crosses between cfg_clk and clk.
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_engine.request_q", "u_cfg_regs.code_q"]
reason = "four-phase handshake: the request is a level held until the engine sees the code move, and the two-bit code changes one bit per clk edge, so every value seen was sent; each enters a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1_q", "u_reset_sync.stage2_q"]
reason = "the clk reset pin asserts asynchronously and is released on the second clk edge by rxeq_reset_sync"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage1_q", "u_cfg_reset_sync.stage2_q"]
reason = "the cfg_clk reset pin asserts asynchronously and is released on the second cfg_clk edge by rxeq_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_engine.address_q", "u_cfg_engine.opcode_tag_q[6]", "u_cfg_engine.write_data_q"]
reason = "held request fields: loaded only while no request is raised and the code reads 00, and used only in the access cycle that the synchronized request starts, more than two clk periods later"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.read_data_q", "u_cfg_regs.bad_addr_q"]
reason = "held read data and address check: loaded in the access cycle only, and sampled by the engine after the synchronized code reads 01, at least two cfg_clk periods later"

# The register-stage proof must fail when one tile's window reads a sample of another age.
[[fault]]
name = "window_stage_skew"
build = "python3 tests/faults/stage_skew.py build/top/1_synth.v"
command = "make check-stages"
needs = ["build/top/1_synth.v"]
says = "reaches tiles from two flops"

# Port budgets beyond the specification's. Scan ports get 30% of their
# clock's period outside in both modes, and in the shift mode the other
# ports keep their functional budgets (doc/floorplan.rst, Top).
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 0.39]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
