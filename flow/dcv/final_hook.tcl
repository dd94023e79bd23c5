# AHEAD OF THE FINAL REPORT, which writes the database, netlist and SPEF
source $::env(DCV_SCRIPTS)/names.tcl
source $::env(DCV_SCRIPTS)/layer_rc.tcl
