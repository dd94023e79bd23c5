# EXTRACTION FOR THE LEAKAGE RECOVERY
# The routed and filled database's parasitics are written as SPEF in a session
# that writes no database, since extraction in place changes its wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_before.spef
