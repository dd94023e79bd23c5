# NETLISTS OF A FINAL DATABASE
# The netlist without supplies is written as the flow's final stage writes
# 6_final.v, so the two can be compared; the one with supplies keeps every
# cell, the physical-only ones (taps, fill, decaps) among them.
source $::env(SCRIPTS_DIR)/util.tcl
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

write_verilog -remove_cells [find_physical_only_masters] $::env(VIEW_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEW_PG_NETLIST)
