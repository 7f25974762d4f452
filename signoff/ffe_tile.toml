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

[[inserted]]
hold             = { scan_en = 0, scan_mode = 0 }
ports            = ["scan_in*", "scan_out*"]
stage            = "layout"
reason           = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# Generated view of the tile
[[rebuilt]]
committed        = "doc/views/ffe_tile_stub.v"
built            = "build/handoff/ffe_tile/ffe_tile_stub.v"
