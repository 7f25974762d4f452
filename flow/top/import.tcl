# ----------------------------------------------------------------------------
# import.tcl    Netlist linked to the cell and macro abstracts
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set out          $::env(FLOW_OUT)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L R} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(TILE_VIEWS)/ffe_tile.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_256x256.lef

read_verilog $::env(FLOW_NETLIST)
link_design ffe_top
write_db $out/import.odb
