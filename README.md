# Alkmaar-DCV

Alkmaar-DCV is the transposed-convolution engine of a stereo-depth SoC's cost-volume decoder. Each job is one stride-two 3x3x3 transposed convolution from 32 INT8 input channels to 16 INT8 output channels, with per-channel requantization, a saturating skip add and ReLU, bit-exact against the Python model in `model/`. Sixteen identical tiles, one per output channel, each run a 32-lane dot product into 16 strip accumulators. A central spine holds the twelve SRAM macros, the stream loaders, the phase scheduler, the fan-out registers and a four-phase register port on its own clock. The block is built for ASAP7 at 1.0 GHz in the SS corner, about 430,000 placed cells.

![Routed tile, drawn from its GDS](runs/dcv_tile_route.png)

The tile is **signed off** (`SIGNOFF PASS dcv_tile`), also from a clean checkout by `make signoff`, which rebuilt it byte for byte. The top is **not signed off** yet. The clean run's top (commit 579fb60, the power grid's halo mended) routed without violations; its sign-off passed every check that finished, among them `slack` (all 36 items), `clocks`, `ir` (1.36% on VDD, 1.14% on VSS), `routing` and `lvs`, except `electrical`, where one inverter driving two tiles' inputs reached 330.1 ps of slew against 320 ps; flat timing missed by 0.5 ps at `scan_out[5]`. Both are taken into the threshold-flavour ECO (commit 0938e68), and that run's ECO, final stage, sign-off and own checks are being made again on its routed database (`runs/dcv_route.rst`). The fourth run (variant `v3`) has a full sign-off that failed `ir` alone. The RTL is frozen at commit 8d51b01 (see the specification's section on RTL freeze).

![Routed top (fourth run), drawn from its GDS](runs/dcv_route_v3.png)

## Targets

Figures from the runs named in `runs/runs.rst`.

| target | limit | measured | source |
| --- | --- | --- | --- |
| function | bit-exact against the model | 12 of 12 testbench runs pass, power-intent checks pass | `signoff run --only bench`, `tb/run_power.sh` |
| sustained throughput, 16 x 8 x 8 | at most 28,672 cycles | 28,199 cycles | testbench `workload` |
| sustained throughput, 64 x 4 x 4 | at most 28,672 cycles | 28,214 cycles | testbench `wide` |
| coverage | 90% lines and branches | 99.4% lines, 99.1% branches | `runs/function.rst` |
| clock, tile | 1.0 ns at SS, 5% OCV, 30 ps uncertainty | +61.4 ps setup at SS, +18.2 ps hold at FF, routed, extracted | `runs/tile_route.rst` (SIGNOFF PASS) |
| clock, top | 1.0 ns at SS | setup +9.2 ps and hold +4.9 ps at sign-off in every mode and corner, routed, extracted, tiles by their Liberty views (fourth run, `build/signoff/dcv-v3`); flat, tiles by their netlists and parasitics: `func` +18.6 ps setup at SS, +4.9 ps hold at FF | `runs/dcv_route.rst` |
| cells a tile | about 26,000 | 25,765 synthesized, 29,078 routed without fill | `runs/tile_route.rst` |
| tile utilization | 58% | 57.9% at the floorplan, 63.6% on the final database (open) | `make check-channels` |
| flops behind clock gates | at least 95% | 97.78% of 38,410 flops, flat (final top of the fourth run, final tile) | `make check-gating` |
| SLVT share | at most 35% of cells | 26.79%, flat (final top of the fourth run, final tile) | `make check-vt` |
| clock insertion, flat | at most 600 ps at SS | 491.1 ps at most, routed top of the fourth run | `make flat-clock` |
| clock skew, flat | under 100 ps | 77.0 ps, routed top of the fourth run | `make flat-clock` |
| idle power | at most 15% of full load | 7.5% on the routed top of the fourth run and the routed tile | `make power-ratios` |
| half-masked layer power | at most 62% of full load | 36.0% on the same; the top's share of full load 15.2% | `make power-ratios` |
| static IR drop | 2.5% top, 0.5% tile | tile 0.17%; top 2.80% on VSS (19.6 mV) and 2.15% on VDD (sign-off `ir`, fourth run; open), 1.86% on the third run | sign-off `ir` |
| plain channels between tiles | at most 12 um | 10.0 um between rows, 6.3 to 6.7 um between columns | `make check-channels` |

## Status

Closed: the specification, the interface, the model and its vectors, the frozen RTL of both levels, the self-checking testbench with its power-intent checks, constraints for both modes at both levels, the tile from RTL to GDS and its views, the top from scan insertion to a routed GDS with no router violation and timing met at sign-off and flat after a scripted threshold-flavour ECO that moves no wire (fourth run, variant `v3`), its clock slew, its hand-off views in `build/handoff` (fourth run), flat clock insertion and skew, the power ratios, the own checks of the targets that sign-off does not measure, stage keys that keep a build's stages whose inputs are unchanged, and CI.

Open, each listed with its figure in `signoff/pending`:

- the top's sign-off: the clean run's first sign-off failed `electrical` (one pin at 330.1 ps against 320 ps) and flat timing missed by 0.5 ps at `scan_out[5]`; the ECO that mends both has run on that run's routed database, and its sign-off is the next result;
- `make signoff` ran from a clean checkout at commit 579fb60 through both levels' GDS, the tile's sign-off (SIGNOFF PASS) and the top's, which was stopped once `electrical` had failed. The ECO's change (commit 0938e68) is among the top's digested inputs, so `make signoff` at that commit builds the top again from synthesis (about 4 hours), which has not been run;
- the threshold-flavour ECO's own worst-slack figure reads -1,246.3 ps after its swaps while its path reports show no miss: its session's parasitics lack the nets of a cloned clock gate that the final stage renames;
- tile utilization of 63.6% on its final database against 58 +- 3 (`tile_utilization`);
- the limit files plan 52,000 cells a tile and 28,000 for the top, twice the specification's figures (`tile_cells_limit`).

## Use

The test command, which CI runs:

```
make test
```

It runs the model's self-tests, tests of the build's stage keys and of the constraints' guard on crossing exceptions, the sign-off function checks (lock, design, testbench, coverage, mutants) on the top, the power-intent checks, the tile flow through global placement with its floorplan and log checks, and early sign-off of both levels. It takes about 25 minutes on 8 cores.

Sign-off of both levels from a clean checkout, to GDS, with the hand-off views and the project's own checks (several hours on 15 cores; not yet run end to end in one go: its steps ran one by one, `runs/dcv_route.rst`):

```
make signoff
```

`make signoff` and `make` build a stage only when the content of its inputs has changed since it last succeeded: `scripts/stage_key.py` keeps a key for each stage in `build/flow/keys/`, a digest of the level's input files and the tools' versions, so a build that stopped goes on from the last finished stage, and a stage run by hand drops its own key and the later ones. `make` alone builds both levels and the hand-off views in `build/handoff/` (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC). The flow also runs stage by stage, each stage restarting from the saved database of the stage before:

```
make tile-synth tile-floorplan tile-place tile-report tile-cts tile-route tile-final tile-views
make dcv-synth dcv-floorplan dcv-place dcv-cts dcv-grt dcv-route dcv-vt-eco dcv-final handoff
```

The own checks of the targets that sign-off does not measure run on the final databases: `make check-gating check-vt flat-clock flat-timing power-ratios check-channels sim-scan sim-scan-top`. `make checks-fail flat-fail power-fail sim-scan-top-fail vt-eco-fail` shows each failing on a bad input.

Builds go to `build/`, which is best a link to a folder under `/var/cache`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with its built-in `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog and Python 3 with numpy and pytest (`requirements.txt`).

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and its power-intent checks |
| `model/` | reference model, vector generator and their tests |
| `tests/` | vectors, unit benches of the tile and the register port, scan and reset benches, bad inputs of the checks |
| `flow/` | SDC by level and mode, flow settings and hook scripts by level, make fragments |
| `designs/`, `signoff/` | sign-off configuration; the `*.limits.toml` files are the specification's limits |
| `scripts/` | own checks |
| `runs/` | run table, records, pictures and report excerpts |
