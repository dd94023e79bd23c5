# Alkmaar-DCV

Alkmaar-DCV is the transposed-convolution engine of a stereo-depth SoC's cost-volume decoder. Each job is one stride-two 3x3x3 transposed convolution from 32 INT8 input channels to 16 INT8 output channels, with per-channel requantization, a saturating skip add and ReLU, bit-exact against the Python model in `model/`. Sixteen identical tiles, one per output channel, each run a 32-lane dot product into 16 strip accumulators. A central spine holds the twelve SRAM macros, the stream loaders, the phase scheduler, the fan-out registers and a four-phase register port on its own clock. The block is built for ASAP7 at 1.0 GHz in the SS corner, about 430,000 placed cells.

![Routed top of the build at commit 1f53ccb, drawn from its GDS by scripts/layout_image.py](runs/dcv_loader_build.png)

Release 1.0 comes from one clean build: `make signoff` in a fresh clone of commit f250bc3 with an empty `build/`, both levels from the RTL to GDS, judged against sign-off's release bars, in 5 h 22 min on 15 cores (`runs/release_build.rst`). Both levels sign off there: `SIGNOFF PASS dcv_tile` (28 checks) and `SIGNOFF PASS dcv` (30 checks), with `lock` and the outline goals judged, and every own check passes. The hand-off views and power reports come from those databases (`doc/release.rst`). A second clean build, at commit 6e75a9f, repeated its databases byte for byte in 4 h 28 min (`runs/timed_build.rst`).

The present design adds to release 1.0 the coarse loader's fix for a START written ahead of the weight set, tile timing views and hand-off models that bound the netlist at both slew ends (`runs/view_check.rst`), one power figure per mode with every tile at its own gate-level activity (`runs/power_method.rst`), half of release 1.0's hold buffers (`runs/hold_trials.rst`, `runs/tile_input_min.rst`) and the tile's leakage recovery (`runs/record_11.rst`). Its build at commit 1f53ccb (`runs/loader_build.rst`), from an empty `build/`, signs off both levels against the release bars, passes every own check and publishes the hand-off from the judged databases. No release tag has been set on it.

## Targets

Measured on the build at commit 1f53ccb (`runs/loader_build.rst`), with release 1.0's figure (`runs/release_build.rst`) beside each row that changed.

| target | limit | measured | release 1.0 | source |
| --- | --- | --- | --- | --- |
| function | bit-exact against the model | 12 of 12 testbench runs pass, power-intent checks pass | the same | sign-off `bench`, `tb/run_power.sh` |
| sustained throughput, 16 x 8 x 8 | at most 28,672 cycles | 28,199 cycles | the same | testbench `workload` |
| sustained throughput, 64 x 4 x 4 | at most 28,672 cycles | 28,214 cycles | the same | testbench `wide` (`runs/function.rst`) |
| coverage | 90% lines and branches | 99.4% lines, 99.1% branches | the same | sign-off `coverage` |
| clock, tile | 1.0 ns at SS, 5% OCV, 30 ps uncertainty | setup +10.0 ps, hold +9.4 ps over both modes and three corners | +42.4 ps, +15.6 ps | sign-off `slack` |
| clock, top | 1.0 ns at SS, 5% OCV, 30 ps uncertainty | setup +24.2 ps, hold +2.4 ps over both modes and three corners, tiles by their timing models; flat with the tile netlists: +10.0 ps setup at SS, +6.2 ps hold at FF | +4.2 ps, +7.3 ps; flat +4.2 ps, +5.0 ps | sign-off `slack`, `make flat-timing` |
| outline, tile | at most 6,700 um2 | 6,512.7 um2 (64.152 x 101.520 um) | the same | sign-off `goals` |
| outline, top | at most 165,000 um2 | 161,347.6 um2 (369.792 x 436.320 um) | the same | sign-off `goals` |
| tile utilization | 58 +- 3% | 56.7% on the final database (outline derived at 54%) | 59.3% | `make check-channels` |
| cells | about 26,000 a tile and 14,000 of the top's own, 430,000 placed; synthesized at most 52,000 and 28,000 | 25,765 a tile and 17,856 of the top's own synthesized; 464,358 placed over both levels without taps, 31,623 of them hold buffers | 17,859 of the top's own; 502,321 placed, 69,322 hold buffers | sign-off `size`, `make cell-census` |
| flops behind clock gates | at least 95% | 97.78% of 38,410 flops, flat | the same | `make check-gating` |
| SLVT share | at most 35% of cells | 3.08%, flat | 26.72% | `make check-vt` |
| clock insertion, flat | at most 600 ps at SS | 464.4 ps at most | 460.5 ps | `make flat-clock` |
| clock skew, flat | under 100 ps | 87.8 ps | 85.5 ps | `make flat-clock` |
| idle power | at most 15% of full load | 13.8% at SS, with every tile at its own gate-level activity | 18.0% by the same method (7.4% by the release's) | `make power-ratios` |
| half-masked layer power | at most 62% of full load | 56.6% at SS | 56.8% by the same method (36.1% by the release's) | `make power-ratios` |
| static IR drop | 2.5% top, 0.5% tile | top 1.28% on VDD and 1.53% on VSS; tile 0.16% | top 1.28% and 1.35%; tile 0.17% | sign-off `ir` |
| plain channels between tiles | at most 12 um | 8.64 um between rows, 8.42 to 8.86 um between columns | the same | `make check-channels` |

## Status

Closed: the specification, the interface, the model and its vectors, the RTL of both levels, the self-checking testbench with its power-intent checks, constraints for both modes at both levels, both levels from RTL to GDS in one build, both levels' sign-off against the release bars, every own check, the hand-off views with their manifest and power reports, the integration notes, release 1.0 (tag `v1.0` on commit f250bc3, `doc/release.rst`) and CI.

The build at commit 1f53ccb (`runs/loader_build.rst`):

- `make signoff` in a fresh clone with an empty `build/`. The tile's stages ran first, at 70c8e13, whose tile inputs are those of 1f53ccb by their stage keys. The top's tree stage stopped once on this machine's OpenROAD (EST-0104 after pins were moved in the database), which 1f53ccb mends. The second `make signoff` kept the tile's stages and built the top from synthesis. The tile's stages took 45 minutes and the top's 70, and the top's sign-off, the own checks and the hand-off views 45 more, 2 h 40 min in all.
- `SIGNOFF PASS dcv_tile` (28 checks, `record` 21 of 21). The top's release run passed every check but `record`, because its cell area fell 2.3% below the recorded 4,592.5 um2. Its figures were recorded from the same databases in a run of their own (`SIGNOFF PASS dcv`, 29 checks) and committed in `runs/signoff.csv`. A second release run of the top failed `levels` and `record` because a repeated tile release run emptied the tile's sign-off folder while it ran. A third, alone on the same databases at 45c1e6a, gave `SIGNOFF PASS dcv` (30 checks, `record` 22 of 22), and `make handoff-publish` published the hand-off, 23 files (`runs/loader_build.rst`).
- Every own check passes: flat timing in both modes at SS and FF, the flat clock, the view check at every tile pin and block port, clock gating, SLVT, the power ratios, the channels and both scan flushes.
- The hand-off has one SDC file for each mode and corner, written as sign-off reads them. Its shift constraints count every budget from a clocked register, and at 65c8721 every budget and reference register of the six files equals sign-off's for the same mode and corner. `make handoff` at 65c8721 published 27 files from the same databases (`runs/loader_build.rst`).

Open:

- The tile's constraints and sign-off entry load every output with 4 fF, while the top hangs up to 24.5 fF of wire on `result_data` and 5.7 fF on `scan_out`. Only the leakage recovery, which times every output at 30 fF, and flat timing see the larger load inside the tile.
- The top's hold slack at sign-off is +2.4 ps at FF, on tile 14's `result_data` into the result path.
- Glitch power is left out of the budgets. A timed run of tile 0 over 500 cycles of the sustained job gave 25% more than the zero-delay run.
- Sign-off's `drc` check covers the windows that its seed draws, not the whole layout.
- The six surviving mutants of the sign-off draw have no test that sees them; each row of `runs/function.rst` says why.
- The top's detailed route stays on 13 threads, though two cores are idle once the tile's sign-off has ended, because a different thread count could route differently (`runs/timed_build.rst`).

## Use

The test command, which CI runs:

```
make test
```

It runs the model's self-tests, the tests of the constraints' guard on crossing exceptions, of the check of the flow's written SDC and of the hand-off's database check, the sign-off function checks (lock, design, testbench, coverage, mutants) on the top, the power-intent checks, the tile flow through global placement with its floorplan and log checks, and early sign-off of both levels. It takes about 25 minutes on 8 cores.

Sign-off of both levels from a clean checkout, to GDS, with the project's own checks, the hand-off views and the power reports (about 2 h 40 min on 15 cores at commit 1f53ccb, `runs/loader_build.rst`; `make` alone does the same). It judges both levels against sign-off's release bars (`SIGNOFF_FLAGS=` gives the judged run alone):

```
make signoff
```

`make signoff` and `make` build a stage only when the content of its inputs has changed since it last succeeded: `scripts/stage_key.py` keeps a key for each stage in `build/flow/keys/`, a digest of the level's input files and the tools' versions, so a build that stopped goes on from the last finished stage, and a stage run by hand drops its own key and the later ones. `make handoff` writes the views of both levels into `build/handoff/` (GDS, LEF, Liberty for each corner, netlists with and without supplies, SPEF, SDC for each mode and corner, power reports and `MANIFEST.txt`) in two steps: `make handoff-views` writes them and measures power in `build/handoff-work/`, recording the digest of every file it reads, and `make handoff-publish` fills `build/handoff/` only when none of those files has changed since and each final database is the one that its level's sign-off judged. `make signoff` runs the first step and the own checks, in two streams, beside the top's sign-off, and the second after it. The flow also runs stage by stage, each stage restarting from the saved database of the stage before:

```
make tile-synth tile-floorplan tile-place tile-report tile-cts tile-route tile-power tile-final tile-views
make dcv-synth dcv-floorplan dcv-place dcv-cts dcv-grt dcv-route dcv-vt-eco dcv-final handoff
```

The own checks of the targets that sign-off does not measure run on the final databases: `make check-gating check-vt flat-clock flat-timing view-check power-ratios check-channels sim-scan sim-scan-top`, and `make view-check-models` once `make handoff-views` has written the block's models. `make checks-fail flat-fail power-fail power-reports-fail sim-scan-top-fail vt-eco-fail power-sources-fail` shows each failing on a bad input (`checks-fail` includes the view check's bad views).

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
