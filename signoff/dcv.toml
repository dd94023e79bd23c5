include = ["signoff/dcv.limits.toml", "flow/dcv/dcv.power.toml"]
design = "designs/dcv.json"
patience = 4

# The flow variant under sign-off (DCV_VARIANT of the make targets)
[vars]
variant = "base"

[files]
synth = "build/flow/dcv/results/asap7/dcv/$variant/1_2_yosys.v"
odb = "build/flow/dcv/results/asap7/dcv/$variant/6_final.odb"
gds = "build/flow/dcv/results/asap7/dcv/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/dcv.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/dcv.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "dcv_tile"
lef = "build/flow/views/dcv_tile/dcv_tile.lef"
gds = "build/flow/results/asap7/dcv_tile/base/6_final.gds"
lib = { slow = "build/flow/views/dcv_tile/dcv_tile_slow.lib", fast = "build/flow/views/dcv_tile/dcv_tile_fast.lib", typical = "build/flow/views/dcv_tile/dcv_tile_typical.lib" }

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["reg_rdata[31]"]
reason = "no register of the register map has a field in bit 31, so read data bit 31 is always 0"

[[allow]]
what = "unread_input"
names = ["coarse_tlast", "skip_tlast", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the coarse and skip loaders count beats and ignore tlast (interface, coarse and skip streams), and write data bits 31 to 22 hold no register field"

# CROSSINGS
# The register port is the only crossing between the clocks (specification,
# clocks and resets).
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_cfg.state_q[0]", "u_regs.u_core.core_ack"]
reason = "the request level into clk and the acknowledge into cfg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_regs.u_cfg.cfg_reset_flag", "u_regs.u_core.core_reset_flag"]
reason = "each side's reset flag enters the other clock through that side's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_cfg.hold_addr", "u_regs.u_cfg.hold_we", "u_regs.u_cfg.hold_wdata"]
reason = "cfg_clk holding registers, loaded when a request is accepted and read in clk only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.read_hold"]
reason = "clk read-data holding register, loaded before the acknowledge and read in cfg_clk only after the acknowledge has passed its synchronizer"

[[crossing]]
scheme = "other"
from = ["g_tile[*].u_tile.result_data"]
reason = "a tile's result is a clk register inside the hardened tile (its Liberty view gives clk-to-result arcs), read by the clk result path: no crossing, but the search takes a macro's output as asynchronous"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
to = ["g_tile[*].u_tile.scan_in"]
reason = "with scan_en at 0 the scan inputs carry no function, so the SDC times only their hold in func: equiv proves each level's final netlist equal to its synthesized one, in which scan_in reaches only the tiles' unread scan_in pins, and the chains are timed in shift at 200 MHz"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout scripts after synthesis"

# Port budgets that the specification leaves to the implementation: resets and
# scan in functional mode, and every port in scan shift mode at 200 MHz, where
# the streams keep their functional budgets and slow ports take 40% of the period.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "cfg_rst_n"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "coarse_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "skip_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "fine_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The SoC side of every port: a BUFx4 driver and 10 fF of load.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[power]
workload = "test=workload"
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram_256x64 = 0.8
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
