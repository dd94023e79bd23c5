# Alkmaar-DCV

Alkmaar-DCV is the transposed-convolution engine of a stereo-depth SoC's cost-volume decoder. Each job is one stride-two 3x3x3 transposed convolution from 32 INT8 input channels to 16 INT8 output channels, with per-channel requantization, a saturating skip add and ReLU, bit-exact against the Python model in `model/`. Sixteen identical tiles, one per output channel, each run a 32-lane dot product into 16 strip accumulators. A central spine holds the twelve SRAM macros, the stream loaders, the phase scheduler, the fan-out registers and a four-phase register port on its own clock. The block is built for ASAP7 at 1.0 GHz in the SS corner, about 430,000 placed cells.

![Routed top of the release build at commit f250bc3, drawn from its GDS by scripts/layout_image.py](runs/dcv_release.png)

Release 1.0 comes from one clean build: `make signoff` in a fresh clone of commit f250bc3 with an empty `build/`, both levels from the RTL to GDS, judged against sign-off's release bars, in 5 h 22 min on 15 cores (`runs/release_build.rst`). Both levels sign off there: `SIGNOFF PASS dcv_tile` (28 checks) and `SIGNOFF PASS dcv` (30 checks), with `lock` and the outline goals judged, and every own check passes, the flat clock skew at 85.5 ps among them. The hand-off views and power reports come from those databases (`doc/release.rst`), and `signoff/pending` is empty. The top's `record` check in that run read figures that a recording run beside it had just renewed from the same databases, so a second release run of the top on the same databases, with the figures committed at f250bc3, judged it again: `SIGNOFF PASS dcv`, 30 checks, `record` 22 of 22 (`runs/release_build.rst`). A second clean build, at commit 6e75a9f, where only the order of the last steps changed (the own checks and the hand-off views now run beside the top's sign-off), took 4 h 28 min, signed off both levels against the release bars and passed every own check, with databases equal to the release build's byte for byte (`runs/timed_build.rst`). The RTL is frozen at commit 8d51b01.

Release 1.1 is under way, with the RTL, the testbench and the function unchanged. It brings tile timing views and hand-off models that bound the netlist at both slew ends with the derates counted, checked against flat timing at every tile pin and block port (`make view-check`, `runs/view_check.rst`), one power figure per mode with every tile at its own gate-level activity (`runs/power_method.rst`), and the hold fixes of `runs/hold_trials.rst`: the tile's data and control inputs at a 20 ps input budget derived from flat timing (`runs/tile_input_min.rst`) and hold margins of 12 ps at both levels. By the new power method the idle ratio of release 1.0's databases is 18.0% at SS against 15%; the tile flow's leakage recovery (`tile-power`) takes it to 14.0% in the release 1.1 recording build (`runs/record_11.rst`), whose figures `runs/signoff.csv` now holds. That build signs off both levels in recording runs but misses flat timing at SS by 2.9 ps inside two tiles; the fix is committed and awaits a full build (Status).

## Targets

Measured on the release build at commit f250bc3 (`runs/release_build.rst`), unless a row names another run.

| target | limit | measured | source |
| --- | --- | --- | --- |
| function | bit-exact against the model | 12 of 12 testbench runs pass, power-intent checks pass | sign-off `bench`, `tb/run_power.sh` |
| sustained throughput, 16 x 8 x 8 | at most 28,672 cycles | 28,199 cycles | testbench `workload` |
| sustained throughput, 64 x 4 x 4 | at most 28,672 cycles | 28,214 cycles | testbench `wide` (`runs/function.rst`) |
| coverage | 90% lines and branches | 99.4% lines, 99.1% branches | sign-off `coverage` |
| clock, tile | 1.0 ns at SS, 5% OCV, 30 ps uncertainty | setup +42.4 ps, hold +15.6 ps over both modes and three corners | sign-off `slack` |
| clock, top | 1.0 ns at SS, 5% OCV, 30 ps uncertainty | setup +4.2 ps, hold +7.3 ps over both modes and three corners, tiles by their timing models; flat with the tile netlists: `func` +4.2 ps setup at SS, +5.0 ps hold at FF, with the port budgets counted from sign-off's register (+25.7 and +1.2 ps from a tile register before, `runs/tile_input_min.rst`) | sign-off `slack`, `make flat-timing` |
| outline, tile | at most 6,700 um2 | 6,512.7 um2 (64.152 x 101.520 um) | sign-off `goals` |
| outline, top | at most 165,000 um2 | 161,347.6 um2 (369.792 x 436.320 um) | sign-off `goals` |
| tile utilization | 58 +- 3% | 59.3% on the final database (outline derived at 54%) | `make check-channels` |
| cells | about 26,000 a tile and 14,000 of the top's own, 430,000 placed; synthesized at most 52,000 and 28,000 | 25,765 a tile and 17,859 of the top's own synthesized; 502,321 placed over both levels without taps (at commit cbcb351: 502,384, `runs/clean_build.rst`) | sign-off `size`, `scripts/cell_census.py` |
| flops behind clock gates | at least 95% | 97.78% of 38,410 flops, flat | `make check-gating` |
| SLVT share | at most 35% of cells | 26.72%, flat | `make check-vt` |
| clock insertion, flat | at most 600 ps at SS | 460.5 ps at most | `make flat-clock` |
| clock skew, flat | under 100 ps | 85.5 ps (101.2 ps at commit cbcb351, `runs/clean_build.rst`) | `make flat-clock` |
| idle power | at most 15% of full load | 18.0% at SS, missed, with every tile at its own gate-level activity (10.0% at TT; 7.4% at SS by the release's method, which spread register activity through the tiles' logic), `runs/power_method.rst`; 14.0% at SS in the release 1.1 recording build, with the tiles' leakage recovered (`runs/record_11.rst`) | `make power-ratios` |
| half-masked layer power | at most 62% of full load | 56.8% at SS (51.8% at TT; 36.1% by the release's method); the top's share of full load 31.5% | `make power-ratios` |
| static IR drop | 2.5% top, 0.5% tile | top 1.28% on VDD and 1.35% on VSS; tile 0.17% | sign-off `ir` |
| plain channels between tiles | at most 12 um | 8.64 um between rows, 8.42 to 8.86 um between columns | `make check-channels` |

## Status

Closed: the specification, the interface, the model and its vectors, the frozen RTL of both levels, the self-checking testbench with its power-intent checks, constraints for both modes at both levels, both levels from RTL to GDS in one clean build, both levels' sign-off against the release bars, every own check, the hand-off views with their manifest and power reports, the integration notes, release 1.0 (tag `v1.0` on commit f250bc3, `doc/release.rst`) and CI.

Release 1.1, closed so far:

- Tile views and hand-off models that bound the netlist, and `make view-check` and `make view-check-models`, which compare them with flat timing at every tile pin and block port in `make signoff`. On release 1.0's databases the old views were up to 63 ps optimistic in setup and 11 ps in hold at the tile's data pins, and the new ones are pessimistic at every pin (`runs/view_check.rst`).
- Power by gate-level activity in every tile, in `make power-ratios` and the hand-off's reports. Tile 0 gives sign-off's 10.886 mW to 0.02%, and the block 254.8 mW at full load at TT, 0.7% above sign-off's figure (`runs/power_method.rst`, integration notes).
- Flat timing counts the port budgets from sign-off's register and holds the tiles' input budget (`runs/tile_input_min.rst`).
- The first release 1.1 build of both levels (`runs/build_11.rst`, without the leakage recovery). Its tile signs off (`SIGNOFF PASS dcv_tile` in a recording run: setup +10.0 ps, hold +9.4 ps) with 1,500 hold buffers against 3,656 and 3,463.1 um2 of cells against 3,620.2. Its top routes clean and passes sign-off's timing, power, placement and routing checks in a recording run (setup +9.7 ps, hold +0.4 ps), with 8,423 hold buffers against 10,826, so the chip has 32,423 hold buffers, 47% of release 1.0's 69,322 and within the target of 34,600, and 465,308 placed cells without taps. Every own check passes on it but the idle ratio (18.6%, without the recovery), the view check and flat timing (hold +5.7 ps at FF) among them.
- The release 1.1 recording build (`runs/record_11.rst`): `make signoff` in a fresh clone of 967350a with an empty `build/`, both levels from the RTL with the leakage recovery, each level's figures recorded by a sign-off run of its own (sign-off refuses `--record` with `--release`). `SIGNOFF PASS dcv_tile` (27 checks; and 28 in a release run on the same database, `record` 19 of 19) at setup +10.0 ps, hold +9.4 ps, 9.903 mW; `SIGNOFF PASS dcv` (29 checks, `lock`, `drc`, `lvs` and `ir` among them) at setup +11.6 ps, hold +4.1 ps, 236.8 mW. The chip has 32,304 hold buffers (target 34,600) in 465,448 placed cells without taps. Idle 14.0% and half-masked 56.7% at SS, SLVT 3.11%, flat clock skew 70.7 ps, the view check at every tile pin and block port and every other own check pass, but flat timing at SS misses by 2.9 ps (Open). The hand-off from those databases gives 238.3 mW at full load, 68.2 mW idle and 126.0 mW half-masked at TT. The build took 4 h 45 min; with the release runs in place of the recording runs it would take about 4 h 48 min.

Open:

- Flat timing at SS in `func` reads -2.9 ps in the recording build, inside tiles 8 and 0 (`signoff/pending`). The path from the last flop of a scan chain into the multiplier shares the net of the `scan_out[1]` buffer, so it carries the top's load on that port, which the tile's constraints take as 4 fF and the leakage recovery timed so. The recovery now times every tile output at 30 fF, above the top's longest wire on a tile output (24.5 fF); a trial on that build's tile gave +10.0 ps flat at SS (`runs/record_11.rst`). No full build has the fix yet.
- Release 1.1's own build with that fix, its recorded figures if they move by more than `record` allows, the clean build within five hours, the hand-off from it and the tag `v1.1`. The recording build came to about 4 h 48 min with release runs in its place, 12 minutes inside the limit; `make signoff` has since been changed to write the tile's three views side by side and to run the hand-off views beside the other own checks, which took 3.6 against 8.2 minutes and 28.3 against 59 on that build's databases, with the same results (`runs/record_11.rst`).
- The tile's constraints and sign-off entry load every output with 4 fF, while the top hangs up to 24.5 fF of wire on `result_data` and 5.7 fF on `scan_out`. Only the leakage recovery and flat timing see the larger load inside the tile; the tile views time the outputs at every load of their tables.
- Glitch power is left out of the budgets. A timed run of tile 0 over 500 cycles of the sustained job gave 25% more than the zero-delay run.
- The new tile views take the early clock-to-output with no load on the pin, so at FF the top reads `result_data` hold as low as -7.4 ps where flat timing has +5.0 ps (release 1.0's databases), and the top repairs those paths with hold buffers it would not need by flat timing.
- Sign-off's `drc` check ran on 326 of 1,628 of the top's windows and 36 of the tile's 77, the windows that its seed draws.
- The six surviving mutants of the sign-off draw have no test that sees them; each row of `runs/function.rst` says why.
- The top's detailed route stays on 13 threads, though two cores are idle once the tile's sign-off has ended, because a different thread count could route differently (`runs/timed_build.rst`).

## Use

The test command, which CI runs:

```
make test
```

It runs the model's self-tests, the tests of the constraints' guard on crossing exceptions, of the check of the flow's written SDC and of the hand-off's database check, the sign-off function checks (lock, design, testbench, coverage, mutants) on the top, the power-intent checks, the tile flow through global placement with its floorplan and log checks, and early sign-off of both levels. It takes about 25 minutes on 8 cores.

Sign-off of both levels from a clean checkout, to GDS, with the project's own checks, the hand-off views and the power reports (4 h 28 min on 15 cores at commit 6e75a9f, `runs/timed_build.rst`; `make` alone does the same). It judges both levels against sign-off's release bars (`SIGNOFF_FLAGS=` gives the judged run alone):

```
make signoff
```

`make signoff` and `make` build a stage only when the content of its inputs has changed since it last succeeded: `scripts/stage_key.py` keeps a key for each stage in `build/flow/keys/`, a digest of the level's input files and the tools' versions, so a build that stopped goes on from the last finished stage, and a stage run by hand drops its own key and the later ones. `make handoff` writes the views of both levels into `build/handoff/` (GDS, LEF, Liberty for each corner, netlists with and without supplies, SPEF, SDC, power reports and `MANIFEST.txt`) in two steps: `make handoff-views` writes them and measures power in `build/handoff-work/`, recording the digest of every file it reads, and `make handoff-publish` fills `build/handoff/` only when none of those files has changed since and each final database is the one that its level's sign-off judged. `make signoff` runs the first step and the own checks, in two streams, beside the top's sign-off, and the second after it. The flow also runs stage by stage, each stage restarting from the saved database of the stage before:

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
