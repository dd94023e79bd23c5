include = "signoff/dcv_tile.limits.toml"
design = "designs/dcv_tile.json"

[files]
synth = "build/flow/results/asap7/dcv_tile/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dcv_tile/base/6_final.odb"
gds = "build/flow/results/asap7/dcv_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/dcv_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/dcv_tile.shift.sdc"]

# The tile is tested where it stands, in the top's bench, which holds the SRAMs.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout scripts after synthesis"

[[allow]]
what = "constant_output"
names = ["result_data[7]"]
reason = "the result is a ReLU output of an INT8 value, so its sign bit is always 0"

# Partition budgets, derived from the top's floorplan in the specification's
# clock and floorplan sections: every tile port is driven from or captured by a
# spine register over up to 230 um of wire.
[[timing.port]]
name = "*"
input_ns = [0.02, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# The data and control inputs arrive at least 20 ps after the tile's reference
# register (specification, tile input budget). The scan inputs arrive before
# it, and the reset, one pin a tile, keeps its own hold buffers.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.55]
