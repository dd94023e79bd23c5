# CONSTRAINTS AFTER THE SCAN SWAP
# The floorplan step's hook (flow/scripts/scan_swap.tcl) creates every flop
# again as its scan twin, after the step has read the constraints. The timer
# then drops those flops' pins from the crossing exceptions, and the SDC that
# the step writes for the later steps had the emptied ends left out: bounds and
# hold exemptions over whole clocks, and options with no objects, which the next
# step could not read. This session reads the swapped database with the
# project's constraints, so that their pin patterns find the scan flops, writes
# the step's SDC again and checks its exceptions.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DCV_HOME)/flow/dcv/sdc_check.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db {*}[hier_options] $::env(RESULTS_DIR)/$::env(STAGE_ODB)
log_cmd read_sdc $::env(SDC_FILE)
set output $::env(RESULTS_DIR)/$::env(STAGE_SDC)
write_sdc -no_timestamp $output
set count [check_sdc_exceptions $output]
utl::info FLW 961 "$::env(STAGE_SDC) written again: $count exceptions, each naming pins or ports"
