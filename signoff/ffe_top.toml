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

# Supply pads of 16 um stand on a 50 um grid for each rail, the ground grid
# offset by half a pitch. Each pad feeds the M9 straps of its rail that run
# under it, at its middle and 6 um either side.
[power]
sources.VDD = [
    ["M9", 17.54, 19.0], ["M9", 17.54, 25.0], ["M9", 17.54, 31.0], ["M9", 27.54, 19.0], ["M9", 27.54, 25.0], ["M9", 27.54, 31.0],
    ["M9", 17.54, 69.0], ["M9", 17.54, 75.0], ["M9", 17.54, 81.0], ["M9", 27.54, 69.0], ["M9", 27.54, 75.0], ["M9", 27.54, 81.0],
    ["M9", 17.54, 119.0], ["M9", 17.54, 125.0], ["M9", 17.54, 131.0], ["M9", 27.54, 119.0], ["M9", 27.54, 125.0], ["M9", 27.54, 131.0],
    ["M9", 17.54, 169.0], ["M9", 17.54, 175.0], ["M9", 17.54, 181.0], ["M9", 27.54, 169.0], ["M9", 27.54, 175.0], ["M9", 27.54, 181.0],
    ["M9", 17.54, 219.0], ["M9", 17.54, 225.0], ["M9", 17.54, 231.0], ["M9", 27.54, 219.0], ["M9", 27.54, 225.0], ["M9", 27.54, 231.0],
    ["M9", 67.54, 19.0], ["M9", 67.54, 25.0], ["M9", 67.54, 31.0], ["M9", 77.54, 19.0], ["M9", 77.54, 25.0], ["M9", 77.54, 31.0],
    ["M9", 67.54, 69.0], ["M9", 67.54, 75.0], ["M9", 67.54, 81.0], ["M9", 77.54, 69.0], ["M9", 77.54, 75.0], ["M9", 77.54, 81.0],
    ["M9", 67.54, 119.0], ["M9", 67.54, 125.0], ["M9", 67.54, 131.0], ["M9", 77.54, 119.0], ["M9", 77.54, 125.0], ["M9", 77.54, 131.0],
    ["M9", 67.54, 169.0], ["M9", 67.54, 175.0], ["M9", 67.54, 181.0], ["M9", 77.54, 169.0], ["M9", 77.54, 175.0], ["M9", 77.54, 181.0],
    ["M9", 67.54, 219.0], ["M9", 67.54, 225.0], ["M9", 67.54, 231.0], ["M9", 77.54, 219.0], ["M9", 77.54, 225.0], ["M9", 77.54, 231.0],
    ["M9", 117.54, 19.0], ["M9", 117.54, 25.0], ["M9", 117.54, 31.0], ["M9", 127.54, 19.0], ["M9", 127.54, 25.0], ["M9", 127.54, 31.0],
    ["M9", 117.54, 69.0], ["M9", 117.54, 75.0], ["M9", 117.54, 81.0], ["M9", 127.54, 69.0], ["M9", 127.54, 75.0], ["M9", 127.54, 81.0],
    ["M9", 117.54, 119.0], ["M9", 117.54, 125.0], ["M9", 117.54, 131.0], ["M9", 127.54, 119.0], ["M9", 127.54, 125.0], ["M9", 127.54, 131.0],
    ["M9", 117.54, 169.0], ["M9", 117.54, 175.0], ["M9", 117.54, 181.0], ["M9", 127.54, 169.0], ["M9", 127.54, 175.0], ["M9", 127.54, 181.0],
    ["M9", 117.54, 219.0], ["M9", 117.54, 225.0], ["M9", 117.54, 231.0], ["M9", 127.54, 219.0], ["M9", 127.54, 225.0], ["M9", 127.54, 231.0],
    ["M9", 167.54, 19.0], ["M9", 167.54, 25.0], ["M9", 167.54, 31.0], ["M9", 177.54, 19.0], ["M9", 177.54, 25.0], ["M9", 177.54, 31.0],
    ["M9", 167.54, 69.0], ["M9", 167.54, 75.0], ["M9", 167.54, 81.0], ["M9", 177.54, 69.0], ["M9", 177.54, 75.0], ["M9", 177.54, 81.0],
    ["M9", 167.54, 119.0], ["M9", 167.54, 125.0], ["M9", 167.54, 131.0], ["M9", 177.54, 119.0], ["M9", 177.54, 125.0], ["M9", 177.54, 131.0],
    ["M9", 167.54, 169.0], ["M9", 167.54, 175.0], ["M9", 167.54, 181.0], ["M9", 177.54, 169.0], ["M9", 177.54, 175.0], ["M9", 177.54, 181.0],
    ["M9", 167.54, 219.0], ["M9", 167.54, 225.0], ["M9", 167.54, 231.0], ["M9", 177.54, 219.0], ["M9", 177.54, 225.0], ["M9", 177.54, 231.0],
    ["M9", 217.54, 19.0], ["M9", 217.54, 25.0], ["M9", 217.54, 31.0], ["M9", 227.54, 19.0], ["M9", 227.54, 25.0], ["M9", 227.54, 31.0],
    ["M9", 217.54, 69.0], ["M9", 217.54, 75.0], ["M9", 217.54, 81.0], ["M9", 227.54, 69.0], ["M9", 227.54, 75.0], ["M9", 227.54, 81.0],
    ["M9", 217.54, 119.0], ["M9", 217.54, 125.0], ["M9", 217.54, 131.0], ["M9", 227.54, 119.0], ["M9", 227.54, 125.0], ["M9", 227.54, 131.0],
    ["M9", 217.54, 169.0], ["M9", 217.54, 175.0], ["M9", 217.54, 181.0], ["M9", 227.54, 169.0], ["M9", 227.54, 175.0], ["M9", 227.54, 181.0],
    ["M9", 217.54, 219.0], ["M9", 217.54, 225.0], ["M9", 217.54, 231.0], ["M9", 227.54, 219.0], ["M9", 227.54, 225.0], ["M9", 227.54, 231.0],
    ["M9", 267.54, 19.0], ["M9", 267.54, 25.0], ["M9", 267.54, 31.0], ["M9", 277.54, 19.0], ["M9", 277.54, 25.0], ["M9", 277.54, 31.0],
    ["M9", 267.54, 69.0], ["M9", 267.54, 75.0], ["M9", 267.54, 81.0], ["M9", 277.54, 69.0], ["M9", 277.54, 75.0], ["M9", 277.54, 81.0],
    ["M9", 267.54, 119.0], ["M9", 267.54, 125.0], ["M9", 267.54, 131.0], ["M9", 277.54, 119.0], ["M9", 277.54, 125.0], ["M9", 277.54, 131.0],
    ["M9", 267.54, 169.0], ["M9", 267.54, 175.0], ["M9", 267.54, 181.0], ["M9", 277.54, 169.0], ["M9", 277.54, 175.0], ["M9", 277.54, 181.0],
    ["M9", 267.54, 219.0], ["M9", 267.54, 225.0], ["M9", 267.54, 231.0], ["M9", 277.54, 219.0], ["M9", 277.54, 225.0], ["M9", 277.54, 231.0],
    ["M9", 317.54, 19.0], ["M9", 317.54, 25.0], ["M9", 317.54, 31.0], ["M9", 327.54, 19.0], ["M9", 327.54, 25.0], ["M9", 327.54, 31.0],
    ["M9", 317.54, 69.0], ["M9", 317.54, 75.0], ["M9", 317.54, 81.0], ["M9", 327.54, 69.0], ["M9", 327.54, 75.0], ["M9", 327.54, 81.0],
    ["M9", 317.54, 119.0], ["M9", 317.54, 125.0], ["M9", 317.54, 131.0], ["M9", 327.54, 119.0], ["M9", 327.54, 125.0], ["M9", 327.54, 131.0],
    ["M9", 317.54, 169.0], ["M9", 317.54, 175.0], ["M9", 317.54, 181.0], ["M9", 327.54, 169.0], ["M9", 327.54, 175.0], ["M9", 327.54, 181.0],
    ["M9", 317.54, 219.0], ["M9", 317.54, 225.0], ["M9", 317.54, 231.0], ["M9", 327.54, 219.0], ["M9", 327.54, 225.0], ["M9", 327.54, 231.0],
    ["M9", 367.54, 19.0], ["M9", 367.54, 25.0], ["M9", 367.54, 31.0], ["M9", 377.54, 19.0], ["M9", 377.54, 25.0], ["M9", 377.54, 31.0],
    ["M9", 367.54, 69.0], ["M9", 367.54, 75.0], ["M9", 367.54, 81.0], ["M9", 377.54, 69.0], ["M9", 377.54, 75.0], ["M9", 377.54, 81.0],
    ["M9", 367.54, 119.0], ["M9", 367.54, 125.0], ["M9", 367.54, 131.0], ["M9", 377.54, 119.0], ["M9", 377.54, 125.0], ["M9", 377.54, 131.0],
    ["M9", 367.54, 169.0], ["M9", 367.54, 175.0], ["M9", 367.54, 181.0], ["M9", 377.54, 169.0], ["M9", 377.54, 175.0], ["M9", 377.54, 181.0],
    ["M9", 367.54, 219.0], ["M9", 367.54, 225.0], ["M9", 367.54, 231.0], ["M9", 377.54, 219.0], ["M9", 377.54, 225.0], ["M9", 377.54, 231.0],
    ["M9", 417.54, 19.0], ["M9", 417.54, 25.0], ["M9", 417.54, 31.0], ["M9", 427.54, 19.0], ["M9", 427.54, 25.0], ["M9", 427.54, 31.0],
    ["M9", 417.54, 69.0], ["M9", 417.54, 75.0], ["M9", 417.54, 81.0], ["M9", 427.54, 69.0], ["M9", 427.54, 75.0], ["M9", 427.54, 81.0],
    ["M9", 417.54, 119.0], ["M9", 417.54, 125.0], ["M9", 417.54, 131.0], ["M9", 427.54, 119.0], ["M9", 427.54, 125.0], ["M9", 427.54, 131.0],
    ["M9", 417.54, 169.0], ["M9", 417.54, 175.0], ["M9", 417.54, 181.0], ["M9", 427.54, 169.0], ["M9", 427.54, 175.0], ["M9", 427.54, 181.0],
    ["M9", 417.54, 219.0], ["M9", 417.54, 225.0], ["M9", 417.54, 231.0], ["M9", 427.54, 219.0], ["M9", 427.54, 225.0], ["M9", 427.54, 231.0],
]
sources.VSS = [
    ["M9", 42.54, 44.0], ["M9", 42.54, 50.0], ["M9", 42.54, 56.0], ["M9", 52.54, 44.0], ["M9", 52.54, 50.0], ["M9", 52.54, 56.0],
    ["M9", 42.54, 94.0], ["M9", 42.54, 100.0], ["M9", 42.54, 106.0], ["M9", 52.54, 94.0], ["M9", 52.54, 100.0], ["M9", 52.54, 106.0],
    ["M9", 42.54, 144.0], ["M9", 42.54, 150.0], ["M9", 42.54, 156.0], ["M9", 52.54, 144.0], ["M9", 52.54, 150.0], ["M9", 52.54, 156.0],
    ["M9", 42.54, 194.0], ["M9", 42.54, 200.0], ["M9", 42.54, 206.0], ["M9", 52.54, 194.0], ["M9", 52.54, 200.0], ["M9", 52.54, 206.0],
    ["M9", 92.54, 44.0], ["M9", 92.54, 50.0], ["M9", 92.54, 56.0], ["M9", 102.54, 44.0], ["M9", 102.54, 50.0], ["M9", 102.54, 56.0],
    ["M9", 92.54, 94.0], ["M9", 92.54, 100.0], ["M9", 92.54, 106.0], ["M9", 102.54, 94.0], ["M9", 102.54, 100.0], ["M9", 102.54, 106.0],
    ["M9", 92.54, 144.0], ["M9", 92.54, 150.0], ["M9", 92.54, 156.0], ["M9", 102.54, 144.0], ["M9", 102.54, 150.0], ["M9", 102.54, 156.0],
    ["M9", 92.54, 194.0], ["M9", 92.54, 200.0], ["M9", 92.54, 206.0], ["M9", 102.54, 194.0], ["M9", 102.54, 200.0], ["M9", 102.54, 206.0],
    ["M9", 142.54, 44.0], ["M9", 142.54, 50.0], ["M9", 142.54, 56.0], ["M9", 152.54, 44.0], ["M9", 152.54, 50.0], ["M9", 152.54, 56.0],
    ["M9", 142.54, 94.0], ["M9", 142.54, 100.0], ["M9", 142.54, 106.0], ["M9", 152.54, 94.0], ["M9", 152.54, 100.0], ["M9", 152.54, 106.0],
    ["M9", 142.54, 144.0], ["M9", 142.54, 150.0], ["M9", 142.54, 156.0], ["M9", 152.54, 144.0], ["M9", 152.54, 150.0], ["M9", 152.54, 156.0],
    ["M9", 142.54, 194.0], ["M9", 142.54, 200.0], ["M9", 142.54, 206.0], ["M9", 152.54, 194.0], ["M9", 152.54, 200.0], ["M9", 152.54, 206.0],
    ["M9", 192.54, 44.0], ["M9", 192.54, 50.0], ["M9", 192.54, 56.0], ["M9", 202.54, 44.0], ["M9", 202.54, 50.0], ["M9", 202.54, 56.0],
    ["M9", 192.54, 94.0], ["M9", 192.54, 100.0], ["M9", 192.54, 106.0], ["M9", 202.54, 94.0], ["M9", 202.54, 100.0], ["M9", 202.54, 106.0],
    ["M9", 192.54, 144.0], ["M9", 192.54, 150.0], ["M9", 192.54, 156.0], ["M9", 202.54, 144.0], ["M9", 202.54, 150.0], ["M9", 202.54, 156.0],
    ["M9", 192.54, 194.0], ["M9", 192.54, 200.0], ["M9", 192.54, 206.0], ["M9", 202.54, 194.0], ["M9", 202.54, 200.0], ["M9", 202.54, 206.0],
    ["M9", 242.54, 44.0], ["M9", 242.54, 50.0], ["M9", 242.54, 56.0], ["M9", 252.54, 44.0], ["M9", 252.54, 50.0], ["M9", 252.54, 56.0],
    ["M9", 242.54, 94.0], ["M9", 242.54, 100.0], ["M9", 242.54, 106.0], ["M9", 252.54, 94.0], ["M9", 252.54, 100.0], ["M9", 252.54, 106.0],
    ["M9", 242.54, 144.0], ["M9", 242.54, 150.0], ["M9", 242.54, 156.0], ["M9", 252.54, 144.0], ["M9", 252.54, 150.0], ["M9", 252.54, 156.0],
    ["M9", 242.54, 194.0], ["M9", 242.54, 200.0], ["M9", 242.54, 206.0], ["M9", 252.54, 194.0], ["M9", 252.54, 200.0], ["M9", 252.54, 206.0],
    ["M9", 292.54, 44.0], ["M9", 292.54, 50.0], ["M9", 292.54, 56.0], ["M9", 302.54, 44.0], ["M9", 302.54, 50.0], ["M9", 302.54, 56.0],
    ["M9", 292.54, 94.0], ["M9", 292.54, 100.0], ["M9", 292.54, 106.0], ["M9", 302.54, 94.0], ["M9", 302.54, 100.0], ["M9", 302.54, 106.0],
    ["M9", 292.54, 144.0], ["M9", 292.54, 150.0], ["M9", 292.54, 156.0], ["M9", 302.54, 144.0], ["M9", 302.54, 150.0], ["M9", 302.54, 156.0],
    ["M9", 292.54, 194.0], ["M9", 292.54, 200.0], ["M9", 292.54, 206.0], ["M9", 302.54, 194.0], ["M9", 302.54, 200.0], ["M9", 302.54, 206.0],
    ["M9", 342.54, 44.0], ["M9", 342.54, 50.0], ["M9", 342.54, 56.0], ["M9", 352.54, 44.0], ["M9", 352.54, 50.0], ["M9", 352.54, 56.0],
    ["M9", 342.54, 94.0], ["M9", 342.54, 100.0], ["M9", 342.54, 106.0], ["M9", 352.54, 94.0], ["M9", 352.54, 100.0], ["M9", 352.54, 106.0],
    ["M9", 342.54, 144.0], ["M9", 342.54, 150.0], ["M9", 342.54, 156.0], ["M9", 352.54, 144.0], ["M9", 352.54, 150.0], ["M9", 352.54, 156.0],
    ["M9", 342.54, 194.0], ["M9", 342.54, 200.0], ["M9", 342.54, 206.0], ["M9", 352.54, 194.0], ["M9", 352.54, 200.0], ["M9", 352.54, 206.0],
    ["M9", 392.54, 44.0], ["M9", 392.54, 50.0], ["M9", 392.54, 56.0], ["M9", 402.54, 44.0], ["M9", 402.54, 50.0], ["M9", 402.54, 56.0],
    ["M9", 392.54, 94.0], ["M9", 392.54, 100.0], ["M9", 392.54, 106.0], ["M9", 402.54, 94.0], ["M9", 402.54, 100.0], ["M9", 402.54, 106.0],
    ["M9", 392.54, 144.0], ["M9", 392.54, 150.0], ["M9", 392.54, 156.0], ["M9", 402.54, 144.0], ["M9", 402.54, 150.0], ["M9", 402.54, 156.0],
    ["M9", 392.54, 194.0], ["M9", 392.54, 200.0], ["M9", 392.54, 206.0], ["M9", 402.54, 194.0], ["M9", 402.54, 200.0], ["M9", 402.54, 206.0],
    ["M9", 442.54, 44.0], ["M9", 442.54, 50.0], ["M9", 442.54, 56.0], ["M9", 452.54, 44.0], ["M9", 452.54, 50.0], ["M9", 452.54, 56.0],
    ["M9", 442.54, 94.0], ["M9", 442.54, 100.0], ["M9", 442.54, 106.0], ["M9", 452.54, 94.0], ["M9", 452.54, 100.0], ["M9", 452.54, 106.0],
    ["M9", 442.54, 144.0], ["M9", 442.54, 150.0], ["M9", 442.54, 156.0], ["M9", 452.54, 144.0], ["M9", 452.54, 150.0], ["M9", 452.54, 156.0],
    ["M9", 442.54, 194.0], ["M9", 442.54, 200.0], ["M9", 442.54, 206.0], ["M9", 452.54, 194.0], ["M9", 452.54, 200.0], ["M9", 452.54, 206.0],
]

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
name             = ["ring_in_*", "ring_out_*"]
modes            = ["shift"]
input_ns         = [0.0, 4.0]
output_ns        = [0.0, 4.0]

# Reset ports in shift mode, where the bypass carries them to every reset
# register: the scan inputs' test budget against their own clock
[[timing.port]]
name             = ["rst_n", "ring_rst_n"]
modes            = ["shift"]
input_pct        = [0.0, 20.0]

# Ring bridge
[[crossing]]
scheme           = "synchroniser"
from             = ["u_bridge.request_toggle", "u_bridge.acknowledge_toggle"]
reason           = "the bridge's request and acknowledge toggles each pass a two-flop synchronizer"

[[crossing]]
scheme           = "qualified"
from             = ["u_bridge.held_address", "u_bridge.held_data", "u_bridge.held_write"]
reason           = "the held access is stable while the request toggle is raised, and the main side loads it only after the synchronized toggle changes"

[[crossing]]
scheme           = "qualified"
from             = ["u_bridge.returned_status", "u_bridge.returned_data"]
reason           = "the response is written with the acknowledge toggle and the ring side takes it only after the synchronized toggle changes"

# Generated views of the top
[[rebuilt]]
committed        = "doc/views/ser_pin_order.csv"
built            = "build/handoff/ffe_top/ser_pin_order.csv"

[[rebuilt]]
committed        = "doc/views/ffe_top_stub.v"
built            = "build/handoff/ffe_top/ffe_top_stub.v"
