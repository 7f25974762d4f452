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
