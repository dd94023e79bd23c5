# CORNERS
define_corners slow typical fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib [list {*}$::env(TC_NLDM_LIB_FILES) {*}$::env(DCV_SRAM_LIBS) $::env(DCV_TILE_VIEWS)/dcv_tile_typical.lib] {
  read_liberty -corner typical $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The mode's SDC places its port budgets at the mean clock arrival of the
# routed tree, through procedures of the sign-off installation. It is read on
# the final database with its parasitics at every corner and written out
# again, so that each budget names its reference register pin in plain SDC.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_OUT)
