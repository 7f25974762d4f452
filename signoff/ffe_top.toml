# --------------------------------------------------------------------------
# ffe_top.toml    Sign-off configuration of the top level
# --------------------------------------------------------------------------
include          = "signoff/ffe_top.limits.toml"
design           = "designs/ffe_top.json"
patience         = 4

[files]
synth            = "build/top/synth/ffe_top.v"
def              = "build/top/final.def"
gds              = "build/top/final.gds"

[[mode]]
name             = "func"
sdc              = ["constraints/ffe_top_func.sdc"]

[[mode]]
name             = "shift"
sdc              = ["constraints/ffe_top_shift.sdc"]

[[macro]]
name             = "fakeram_256x64"
model            = ["tb/models/fakeram_256x64.v"]

[[macro]]
name             = "fakeram7_256x256"
model            = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name             = "ffe_tile"
lef              = "build/tile/views/ffe_tile.lef"
gds              = "build/tile/final.gds"
lib              = { SS = "build/tile/views/ffe_tile_SS.lib", TT = "build/tile/views/ffe_tile_TT.lib", FF = "build/tile/views/ffe_tile_FF.lib" }

[[inserted]]
hold             = { scan_en = 0, scan_mode = 0 }
ports            = ["scan_in*", "scan_out*"]
stage            = "layout"
reason           = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

[[crossing]]
scheme           = "reset"
from             = ["rst_n", "ring_rst_n"]
modes            = ["func"]
reason           = "asynchronous resets pass three-stage synchronizers in their own domain"

# Scan ports in both modes, and the functional budgets held in shift mode too
[[timing.port]]
name             = ["scan_in*", "scan_out*"]
input_pct        = [0.0, 20.0]
output_pct       = [0.0, 20.0]

[[timing.port]]
name             = ["pcs_*"]
modes            = ["shift"]
input_ns         = [0.0, 0.445]

[[timing.port]]
name             = ["ser_*"]
modes            = ["shift"]
output_ns        = [0.0, 0.355]

[[timing.port]]
name             = ["trn_*"]
modes            = ["shift"]
input_ns         = [0.0, 0.490]
output_ns        = [0.0, 0.445]

[[timing.port]]
name             = ["ring_*"]
modes            = ["shift"]
input_ns         = [0.0, 4.0]
output_ns        = [0.0, 4.0]
