source $::env(DCV_HOME)/flow/scripts/scan_stitch.tcl
source $::env(DCV_SCRIPTS)/scan_enable_tree.tcl

# Buffers that timing-driven placement adds join no supply net until connected.
global_connect
