# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk cfg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have only a typical view, so their arcs take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# MODE
# Scan shifting is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# CLK: COARSE STREAM
set coarse_inputs [get_ports {coarse_tdata[*] coarse_tvalid coarse_tlast coarse_tuser}]
set_input_delay {*}$core -max 450 $coarse_inputs
set_input_delay {*}$core -min 0 $coarse_inputs
set_output_delay {*}$core -max 450 [get_ports coarse_tready]
set_output_delay {*}$core -min 0 [get_ports coarse_tready]

# CLK: SKIP STREAM
set skip_inputs [get_ports {skip_tdata[*] skip_tvalid skip_tlast}]
set_input_delay {*}$core -max 500 $skip_inputs
set_input_delay {*}$core -min 0 $skip_inputs
set_output_delay {*}$core -max 500 [get_ports skip_tready]
set_output_delay {*}$core -min 0 [get_ports skip_tready]

# CLK: FINE STREAM
set fine_outputs [get_ports {fine_tdata[*] fine_tvalid fine_tlast}]
set_input_delay {*}$core -max 400 [get_ports fine_tready]
set_input_delay {*}$core -min 0 [get_ports fine_tready]
set_output_delay {*}$core -max 400 $fine_outputs
set_output_delay {*}$core -min 0 $fine_outputs

# CLK: RESET
# The reset comes from the logic that drives the streams and takes the coarse
# stream's budget.
set_input_delay {*}$core -max 450 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# CLK: SCAN
# Scan ports are given 40% of the clock period at the tester's side, in every mode.
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain <= 18} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 400 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 400 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# In functional mode scan_en is 0, every scan flop loads its functional input and
# the scan inputs carry no function: the RTL leaves scan_in unread (the chains are
# stitched in layout), and sign-off's equivalence check compares the netlist with
# scan_en = 0 against that RTL. Their setup is timed in shift mode, where the
# chains run at 200 MHz; here they keep only their hold check. The scan outputs
# stay timed: a chain's last flop is a functional register, and whether the SoC
# samples scan_out in functional mode is not the block's to prove.
set_false_path -setup -from [get_ports {scan_in[*]}]

# CFG_CLK: REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] cfg_rst_n}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$config -max 2000 $register_inputs
set_input_delay {*}$config -min 0 $register_inputs
set_output_delay {*}$config -max 2250 $register_outputs
set_output_delay {*}$config -min 0 $register_outputs

# CFG_CLK: SCAN
set_input_delay {*}$config -max 2000 [get_ports {scan_in[19]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$config -max 2000 [get_ports {scan_out[19]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[19]}]

# CROSSINGS BETWEEN CFG_CLK AND CLK
# Each exception names pins at one end and a clock at the other. A clock start
# with -through pins is applied by the timer, but the sign-off path search finds
# no path under it and reports the exception as matching none (runs/dcv_route.rst).
# The synchronizers' first stages are found by full name, which a flat and a
# hierarchical netlist share. An empty pin list would widen an exception to a
# whole clock, so it stops here.
set sync_first {}
foreach pin [get_pins -quiet -hierarchical *meta*/D] {
  if {[string match *_sync/meta* [get_full_name $pin]]} {
    lappend sync_first $pin
  }
}
if {[llength $sync_first] == 0} {
  error "crossing exceptions: no pin matches *_sync/meta*/D"
}
foreach pattern {*hold_we*/CLK *hold_addr*/CLK *hold_wdata*/CLK *read_hold*/CLK} {
  if {[llength [get_pins -quiet -hierarchical $pattern]] == 0} {
    error "crossing exceptions: no pin matches $pattern"
  }
}
# Requests, acknowledges and reset flags enter the other clock through a two-flop
# synchronizer. The path to its first stage is bounded to one clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] \
  -to $sync_first
# The clocks are asynchronous, so the synchronizer inputs have no hold check.
set_false_path -hold -from [get_clocks cfg_clk] \
  -to $sync_first
# The same bound for the flags that cross from clk to cfg_clk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] \
  -to $sync_first
# No hold check on those synchronizer inputs either.
set_false_path -hold -from [get_clocks clk] \
  -to $sync_first

# The cfg_clk holding registers for write direction, address and data load only
# when a request is accepted, and clk logic reads them only after the request has
# passed its synchronizer, so they are stable there. Bounded to one clk period.
set_max_delay 1000 -ignore_clock_latency \
  -from [get_pins -hierarchical {*hold_we*/CLK *hold_addr*/CLK *hold_wdata*/CLK}] -to [get_clocks clk]
# Stable when read, so the holding registers have no hold check into clk.
set_false_path -hold \
  -from [get_pins -hierarchical {*hold_we*/CLK *hold_addr*/CLK *hold_wdata*/CLK}] -to [get_clocks clk]

# The clk read-data holding register is loaded before the acknowledge and is read
# by cfg_clk only after the acknowledge has passed its synchronizer. Bounded to one
# clk period.
set_max_delay 1000 -ignore_clock_latency \
  -from [get_pins -hierarchical *read_hold*/CLK] -to [get_clocks cfg_clk]
# Stable when read, so the read-data holding register has no hold check into cfg_clk.
set_false_path -hold \
  -from [get_pins -hierarchical *read_hold*/CLK] -to [get_clocks cfg_clk]
