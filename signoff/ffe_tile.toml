# --------------------------------------------------------------------------
# ffe_tile.toml    Sign-off configuration of the hardened tile
# --------------------------------------------------------------------------
include          = "signoff/ffe_tile.limits.toml"
design           = "designs/ffe_tile.json"

[files]
synth            = "build/synth/ffe_tile/synth.v"
def              = "build/tile/final.def"
gds              = "build/tile/final.gds"

[[mode]]
name             = "func"
sdc              = ["constraints/ffe_tile_func.sdc"]

[[mode]]
name             = "shift"
sdc              = ["constraints/ffe_tile_shift.sdc"]

# Tile port budgets: 60% of the period is left to the top on both sides.
[[timing.port]]
name             = ["*"]
input_pct        = [0, 60]
output_pct       = [0, 60]
driver           = "BUFx2_ASAP7_75t_R"
load_ff          = 5.0

[[macro]]
name             = "fakeram_256x64"
model            = ["tb/models/fakeram_256x64.v"]

[[macro]]
name             = "fakeram7_256x256"
model            = ["tb/models/fakeram7_256x256.v"]

[[inserted]]
hold             = { scan_en = 0, scan_mode = 0 }
ports            = ["scan_in*", "scan_out*"]
stage            = "layout"
reason           = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

[[extra_bench]]
top              = "ffe_tile_tb"
files            = ["rtl/ffe_pkg.sv", "rtl/ffe_clock_gate.sv", "rtl/ffe_tile_select.sv",
                    "rtl/ffe_tile_sum.sv", "rtl/ffe_tile_quant.sv", "rtl/ffe_tile.sv",
                    "tb/models/icg_cell.v", "tb/ffe_tile_tb.sv"]
timescale        = "1ns/1ps"
plusargs         = ["+seed=1", "+seed=2"]
