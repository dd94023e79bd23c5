# Alkmaar-DCV

Alkmaar-DCV is the transposed-convolution engine of a stereo-depth SoC's cost-volume decoder. Each job is one stride-two 3x3x3 transposed convolution from 32 INT8 input channels to 16 INT8 output channels, with per-channel requantization, a saturating skip add and ReLU, bit-exact against the Python model in `model/`. Sixteen identical tiles, one per output channel, each run a 32-lane dot product into 16 strip accumulators. A central spine holds the twelve SRAM macros, the stream loaders, the phase scheduler, the fan-out registers and a four-phase register port on its own clock. The block is built for ASAP7 at 1.0 GHz in the SS corner, about 430,000 placed cells.

![Routed tile with its outline at 54% (fourth run), drawn from its GDS](runs/dcv_tile_route_util54.png)

Both levels are **signed off**: `SIGNOFF PASS dcv_tile` (27 checks) and `SIGNOFF PASS dcv` (30 checks, among them slack at +10.0 ps setup and +7.4 ps hold over every mode and corner, electrical, clocks, IR, DRC, routing and LVS), on the tile with its outline derived at 54%, which ends at 59.3% utilization against 58 +- 3. The tile comes from `make build-tile` at commit c50dc82 and its recording sign-off (`runs/tile_route.rst`, fourth run); the top from `make build-dcv` at commit 7de3815, every stage from synthesis through its threshold-flavour ECO to GDS, then `make handoff`, its recording sign-off and `make own-checks`, all of which pass (`runs/dcv_route.rst`, seventh run). `make signoff` at commit 4dbcb86, on that build with every stage of both levels kept by its key, then signed off both levels with their recorded figures judged (`record`) and passed every own check (eighth run). The RTL is frozen at commit 8d51b01 (see the specification's section on RTL freeze).

![Routed top on the tile at 54% (seventh run), drawn from its GDS](runs/dcv_route_util54.png)

## Targets

Figures from the runs named in `runs/runs.rst`.

| target | limit | measured | source |
| --- | --- | --- | --- |
| function | bit-exact against the model | 12 of 12 testbench runs pass, power-intent checks pass | `signoff run --only bench`, `tb/run_power.sh` |
| sustained throughput, 16 x 8 x 8 | at most 28,672 cycles | 28,199 cycles | testbench `workload` |
| sustained throughput, 64 x 4 x 4 | at most 28,672 cycles | 28,214 cycles | testbench `wide` |
| coverage | 90% lines and branches | 99.4% lines, 99.1% branches | `runs/function.rst` |
| clock, tile | 1.0 ns at SS, 5% OCV, 30 ps uncertainty | +42.4 ps setup at SS, +15.6 ps hold at FF, routed, extracted | `runs/tile_route.rst`, fourth run (SIGNOFF PASS) |
| clock, top | 1.0 ns at SS | setup +10.0 ps and hold +7.4 ps at sign-off in every mode and corner, routed, extracted, tiles by their Liberty views (SIGNOFF PASS, seventh and eighth runs, `build/signoff/dcv`); flat, tiles by their netlists and parasitics: `func` +21.7 ps setup at SS, +5.4 ps hold at FF | `runs/dcv_route.rst` |
| cells a tile | about 26,000 | 25,765 synthesized, 29,136 routed without fill | `runs/tile_route.rst` |
| tile utilization | 58% | outline derived at 54% (53.9% at the floorplan), 59.3% on the final database | `make check-channels` |
| flops behind clock gates | at least 95% | 97.78% of 38,410 flops, flat (final top of the seventh run, final tile) | `make check-gating` |
| SLVT share | at most 35% of cells | 26.75%, flat (final top of the seventh run, final tile) | `make check-vt` |
| clock insertion, flat | at most 600 ps at SS | 457.9 ps at most, routed top of the seventh run | `make flat-clock` |
| clock skew, flat | under 100 ps | 68.8 ps, routed top of the seventh run | `make flat-clock` |
| idle power | at most 15% of full load | 7.5% on the routed top of the seventh run and the routed tile | `make power-ratios` |
| half-masked layer power | at most 62% of full load | 36.1% on the same; the top's share of full load 14.9% | `make power-ratios` |
| static IR drop | 2.5% top, 0.5% tile | tile 0.17%; top 1.53% on VDD and 1.22% on VSS (sign-off `ir`, seventh run) | sign-off `ir` |
| plain channels between tiles | at most 12 um | 8.64 um between rows, 8.42 to 8.86 um between columns | `make check-channels` |

## Status

Closed: the specification, the interface, the model and its vectors, the frozen RTL of both levels, the self-checking testbench with its power-intent checks, constraints for both modes at both levels, the tile from RTL to GDS at its planned utilization and its views (SIGNOFF PASS), the top from synthesis to a routed GDS with no router violation and a scripted threshold-flavour ECO that moves no wire (SIGNOFF PASS, seventh run), flat timing in both modes at SS and FF, flat clock insertion and skew, the power ratios, IR drop, tile utilization and channels, the own checks of the targets that sign-off does not measure, stage keys that keep a build's stages whose inputs are unchanged, the check of the flow's written SDC, and CI. The hand-off views in `build/handoff` of that build were written by `make handoff`.

Open (none is on a pending list):

- the sign-off's `drc` check ran on 326 of the top's 1,628 windows and 36 of the tile's 77, the windows that its seed draws;
- hold margin at FF is +7.4 ps at sign-off and +5.4 ps flat;
- the six surviving mutants of the sign-off draw (`runs/function.rst`).

The size estimates are 26,000 cells a tile and 14,000 of the top's own (about 430,000 placed); the limit files hold the specification's ceilings on the synthesized count, twice each estimate (52,000 and 28,000), because synthesis settings alone move the count by about half.

## Use

The test command, which CI runs:

```
make test
```

It runs the model's self-tests, the tests of the constraints' guard on crossing exceptions and of the check of the flow's written SDC, the sign-off function checks (lock, design, testbench, coverage, mutants) on the top, the power-intent checks, the tile flow through global placement with its floorplan and log checks, and early sign-off of both levels. It takes about 25 minutes on 8 cores.

Sign-off of both levels from a clean checkout, to GDS, with the hand-off views and the project's own checks (about 6 hours and a half on 15 cores: the top's stages from synthesis to GDS took 3 h 12 min at commit 7de3815, and its sign-off with the own checks beside it 75 minutes at commit 4dbcb86, `runs/dcv_route.rst`):

```
make signoff
```

`make signoff` and `make` build a stage only when the content of its inputs has changed since it last succeeded: `scripts/stage_key.py` keeps a key for each stage in `build/flow/keys/`, a digest of the level's input files and the tools' versions, so a build that stopped goes on from the last finished stage, and a stage run by hand drops its own key and the later ones. `make` alone builds both levels and the hand-off views in `build/handoff/` (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC). The flow also runs stage by stage, each stage restarting from the saved database of the stage before:

```
make tile-synth tile-floorplan tile-place tile-report tile-cts tile-route tile-final tile-views
make dcv-synth dcv-floorplan dcv-place dcv-cts dcv-grt dcv-route dcv-vt-eco dcv-final handoff
```

The own checks of the targets that sign-off does not measure run on the final databases: `make check-gating check-vt flat-clock flat-timing power-ratios check-channels sim-scan sim-scan-top`. `make checks-fail flat-fail power-fail sim-scan-top-fail vt-eco-fail power-sources-fail` shows each failing on a bad input.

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
