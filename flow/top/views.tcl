# ----------------------------------------------------------------------------
# views.tcl    Timing views of the tile and the SRAMs
# ----------------------------------------------------------------------------
# The tile has a view for each corner; the SRAMs have one typical view, which
# serves every corner.

foreach corner {SS TT FF} {
    read_liberty -corner $corner $::env(TILE_VIEWS)/ffe_tile_$corner.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
}
