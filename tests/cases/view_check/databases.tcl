set lef [file join $::env(FLOW_HOME) platforms asap7 lef]
set case [file dirname [file normalize [info script]]]
set design $::env(CASE_DESIGN)

# LIBRARIES
read_lef $lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef/fakeram_256x64.lef
read_lef $case/dcv_tile.lef

# NETLIST
# The top is linked without the tile's netlist, so that the tiles stay blocks.
if {$design eq "dcv"} {
  read_verilog [file join $case .. flat dcv.v]
} else {
  read_verilog $case/dcv_tile.v
}
link_design $design
write_db $::env(CASE_WORK)/$design.odb
