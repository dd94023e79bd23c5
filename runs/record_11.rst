The release 1.1 recording build
===============================

This build is the first with every layout change of release 1.1, the tile's leakage recovery (``tile-power``, ``runs/idle_power.rst``) among them. It ran ``make signoff`` in a fresh clone of commit 967350a beside the locked files, with an empty ``build/``, on 15 cores, 23:46 on 27 December to 04:31 (4 h 45 min) UTC. Its purpose is to record both levels' figures in ``runs/signoff.csv`` with sign-off runs of their own, so that the clean build of the release, a later ``make signoff`` from a fresh clone at the commit that holds those figures, can judge them with ``record``.

``make signoff`` ran with ``SIGNOFF_FLAGS="--release --record"``, and sign-off refused that pair at once at both levels ("CI and releases compare figures with the record; write it in a run of your own", status 2). Both levels' layouts, every own check and the hand-off views still ran as ``make signoff`` orders them. Each level's figures were then recorded by a run of its own (``signoff run ... --record``) in a folder of its own, at the point where ``make signoff`` would have started that level's sign-off: the tile beside the top's build, on 6 cores, and the top once its build had ended, on 13 cores. The stage times below are therefore those of ``make signoff`` with the recording runs in place of the release runs.

Stage times
-----------

All times UTC on 27 and 28 December, from the lines that ``make signoff`` prints at each step, and from the recording runs' own logs. The machine carried nothing else until 01:56; from then on a release run of the tile on 2 cores at a lower priority ran beside the top's build (below), and from 03:59 the trial of the load fix.

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - start
     - end
     - minutes
   * - tile synthesis, floorplan, placement, placement reports
     - 8
     - 23:46:03
     - 23:56:22
     - 10.3
   * - tile clock tree
     - 8
     - 23:56:23
     - 00:01:51
     - 5.5
   * - tile global and detailed route (detailed route on 14)
     - 8, 14
     - 00:01:52
     - 00:50:27
     - 48.6
   * - tile leakage recovery (``tile-power``)
     - 8
     - 00:50:28
     - 01:01:36
     - 11.1
   * - tile final stage
     - 8
     - 01:01:37
     - 01:06:06
     - 4.5
   * - tile views, three corners
     - 8
     - 01:06:06
     - 01:14:19
     - 8.2
   * - tile recording run of sign-off, beside the top's build
     - 6
     - 01:29:40
     - 01:50:49
     - 21.2
   * - top synthesis, floorplan, placement
     - 8
     - 01:14:19
     - 01:25:02
     - 10.7
   * - top clock tree with its hold repair
     - 8
     - 01:25:02
     - 01:30:19
     - 5.3
   * - top global route with its repairs
     - 8
     - 01:30:20
     - 01:53:33
     - 23.2
   * - top detailed route and fill
     - 13
     - 01:53:34
     - 03:23:13
     - 89.7
   * - top threshold-flavour ECO
     - 8
     - 03:23:13
     - 03:24:58
     - 1.8
   * - top final stage (GDS, parasitics, reports, picture)
     - 8
     - 03:24:59
     - 03:31:49
     - 6.8
   * - top recording run of sign-off
     - 13
     - 03:31:54
     - 04:26:46
     - 54.9
   * - own checks, flat stream (flat clock, flat timing in two modes at SS and FF), beside sign-off
     - 2, nice 10
     - 03:31:49
     - 04:03:18
     - 31.5
   * - own checks, view check at every tile pin, beside sign-off
     - nice 10
     - 03:31:49
     - 04:10:23
     - 38.6
   * - own checks, the rest (gating, flavours, power ratios, channels, scan simulations)
     - nice 10
     - 03:31:49
     - 03:56:33
     - 24.7
   * - hand-off views and power measurement, then the check of the hand-off models
     - 2, nice 10
     - 03:56:33
     - 04:31:00
     - 34.4
   * - ``make signoff`` as a whole (sign-off runs refused)
     -
     - 23:46:03
     - 04:31:03
     - 285.0

The tile's recovery took 11.1 minutes here against 27.8 on a loaded machine in its first run. With the two recording runs standing where ``make signoff`` puts the release runs, the build would have ended at about 04:34, 4 h 48 min after it began: within the 5 hours of the release, with about 12 minutes to spare. The top's detailed route (89.7 minutes) and its sign-off run (54.9 minutes, of which 54.8 in ``drc``) are the two longest steps.

Databases
---------

The tile's stages up to and including its detailed route gave databases equal byte for byte to those of the first release 1.1 build (``cmp`` by SHA-256 of ``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb`` and ``5_2_route.odb``), and its recovery gave a ``5_4_power.odb`` equal to that of the stage's first run through make (``runs/idle_power.rst``). The flow repeats at its fixed thread counts.

Tile
----

The recording run (``signoff run signoff/dcv_tile.toml --record``, 01:29 to 01:50) gave **SIGNOFF PASS dcv_tile**, 27 checks passed with ``lock`` among them, and wrote 19 figures to ``runs/signoff.csv``. A release run on the same database (``signoff run signoff/dcv_tile.toml --release``, on 2 cores, 01:56 to 03:00), with the clone's ``signoff/pending`` holding the project's own idle-power row, gave **SIGNOFF PASS dcv_tile**, 28 checks, ``record`` 19 of 19 against the figures just recorded.

.. list-table::
   :header-rows: 1

   * - tile
     - release 1.0
     - first 1.1 build
     - this build
   * - setup at SS / hold at FF, sign-off (ps)
     - +42.4 / +15.6
     - +10.0 / +9.4
     - +10.0 / +9.4
   * - hold buffers
     - 3,656
     - 1,500
     - 1,500
   * - cell area, sign-off (um2)
     - 3,620.2
     - 3,463.1
     - 3,463.1
   * - SLVT / LVT / RVT share of the cells without taps and fill
     - 28.0 / 14.4 / 57.7%
     - 30.2 / 15.5 / 54.3%
     - 2.4 / 18.2 / 79.4%
   * - leakage at SS in the recovery's session (mW)
     -
     - 0.693
     - 0.225
   * - power at TT, sign-off (mW)
     - 10.886
     - 10.462
     - 9.903
   * - wire (um)
     - 92,756
     - 86,227
     - 86,227

The recovery moved 14,276 cells one flavour slower in three rounds, every wire in place. The worst setup path at SS now runs from ``g_operand[1].operand_q[38]`` into ``u_dot/g_product[1].g_lane[4].product_q[14]``, +10.0 ps, the recovery's margin, and many multiplier paths stand at that figure. The worst hold path at FF is the scan hop from ``u_accumulators/g_accumulator[11].accumulator_q[15]`` to ``g_accumulator[10].accumulator_q[15]``, +9.4 ps.

Top
---

The top's detailed route ended with 0 violations. The threshold-flavour ECO found the flow's view at +10.4 ps of setup and +4.3 ps of hold, moved 13 cells one flavour faster and left +12.4 ps and +4.3 ps.

The recording run (``signoff run signoff/dcv.toml --record``, every check, 03:31 to 04:26) gave **SIGNOFF PASS dcv**, 29 checks passed with ``lock``, ``drc``, ``lvs`` and ``ir`` among them, and wrote 20 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - top
     - release 1.0
     - first 1.1 build
     - this build
   * - setup / hold, sign-off, worst over both modes and three corners (ps)
     - +4.2 / +7.3
     - +9.7 / +0.4
     - +11.6 / +4.1
   * - cell area of the top's own cells (um2)
     - 4,743.0
     - 4,559.9
     - 4,592.5
   * - wire (um)
     - 776,725
     - 760,632
     - 765,031
   * - power at TT, sign-off (mW)
     - 253.0
     - 245.2
     - 236.8
   * - static IR drop, VDD / VSS
     - 1.28 / 1.35%
     -
     - 1.39 / 1.27%

The worst setup path at SS runs from the ``coarse_tvalid`` port to ``u_coarse_loader/write_data[57]``, +11.6 ps. The worst hold path at FF runs from tile 8's ``result_data[5]`` to ``u_result_path/g_row[4].row_result[5]``, +4.1 ps, the class of path that the tile's view reads pessimistically (``runs/view_check.rst``).

Hold buffers and placed cells of both final databases (``make cell-census``):

.. list-table::
   :header-rows: 1

   * - level
     - release 1.0
     - this build
   * - tile, each of 16
     - 3,656
     - 1,500
   * - top
     - 10,826
     - 8,304
   * - chip
     - 69,322, 13.8% of 502,203 placed cells without taps
     - 32,304, 6.9% of 465,448
   * - their area over the chip (um2)
     - 5,053.6
     - 2,355 (from the counts; every hold buffer here is a ``BUFx2``)

Own checks
----------

Within ``make signoff``, on these databases:

.. code-block:: text

   PASS clock gating 97.78% (limit 95%)
   PASS SLVT share 3.11% (limit 35%)
   FLAT CLOCK PASS: insertion 460.5 ps, skew 70.7 ps
   FLAT TIMING FAIL: slow func, negative setup slack          (-2.9 ps, below)
   FLAT TIMING PASS: fast func                                 (hold +5.1 ps)
   FLAT TIMING PASS: slow shift
   FLAT TIMING PASS: fast shift
   Least tile input budget 22.8 ps at g_tile[2].u_tile/wgt_data[23], spine_min 20 ps (FF)
   idle_pct          14.0%    15.0%  PASS
   mask_pct          56.7%    62.0%  PASS
   PASS tile utilization: 56.7% (3,495 of 6,160 um2 core, fill and decap left out), plan 58 +- 3
   PASS tile column channel, tile row channel, tile to SRAM column
   PASS every chain shifts the pattern (tile), chains 16 to 19 shift the pattern (top)
   VIEW CHECK PASS: no view is more than 1.0 ps optimistic     (every tile pin, both modes)
   VIEW CHECK PASS: no view is more than 1.0 ps optimistic     (hand-off models, every port of dcv)

The idle ratio passes at 14.0% at SS, with the tiles' leakage recovered, against 18.0% on release 1.0's databases by the same method. The worst flat hold path at FF runs from ``u_result_path/skip_centre[85]`` to ``u_result_path/g_row[5].row_skip[5]``, +5.1 ps: a short path between two spine registers, repaired by the top's flow to its 12 ps margin, which flat timing reads 7 ps lower.

Hand-off
--------

``make signoff``'s last step refused to publish, since neither level had a report in the folders of the release runs. ``make handoff-publish`` was then run with the two recording runs' reports in their place (``HANDOFF_DCV_REPORT`` and ``HANDOFF_TILE_REPORT``): every database matched the digest that its report holds, and it wrote the 23 files and the manifest. Power at TT by the method of section 1 of the release plan (``runs/power_method.rst``), top plus 16 tiles, against release 1.0's:

.. list-table::
   :header-rows: 1

   * - mode
     - release 1.0 (mW)
     - this build (mW)
     - of which the tiles
   * - full load (``workload``)
     - 254.8
     - 238.3
     - 160.9
   * - idle
     - 69.6
     - 68.2
     - 13.9
   * - half-masked layer (``mask``)
     - 131.9
     - 126.0
     - 60.9

The full-load figure is 1.5 mW (0.6%) above sign-off's 236.8 mW. At TT the idle ratio is 10.1% and the half-masked 52.9%.

Flat setup at SS: cause and fix
-------------------------------

Flat timing at SS in ``func`` read -2.9 ps in tile 8 and -2.4 ps in tile 0, from ``g_operand[3].operand_q[63]`` to ``u_dot/g_product[3].g_lane[7].product_q[14]``, where the tile alone reads +10.0 ps or more. The path leaves the flop through ``scan_output1112``, the buffer that the tile flow puts on the net of each scan output (``flow/dcv_tile/scan_outputs.tcl``). That buffer drives both the ``scan_out[1]`` port and the functional inverter behind the chain's last flop, so the functional path carries whatever the top hangs on the port. The tile's constraints load every output with 4 fF; in the top, tile 8's ``scan_out[1]`` has 5.7 fF of wire, and the buffer's net reaches 16.3 fF in flat timing, with a 135 ps slew. The recovery, timed at 4 fF, had moved that buffer from ``_L`` to ``_R`` and the path's other cells with it, down to its 10 ps margin. Before the recovery (first 1.1 build) the path kept enough slack, and flat timing at SS passed at +9.7 ps.

The top's wires on the tile outputs, from the top's SPEF (wire only, pins left out): up to 5.7 fF on ``scan_out`` (median 0.2 fF) and up to 24.5 fF on ``result_data`` (median 4.7 fF, ``result_data[7]`` of tile 9).

The recovery now times every output at 30 fF (``TILE_POWER_PORT_LOAD``), a bound on those wires and their pins, so a path that shares a net with a port keeps its margin under the top's load. A trial ran the changed stage on this build's routed tile (``5_3_fillcell.odb``) and the tile's final stage in a scratch folder, then flat timing at SS in ``func`` with this build's top: it moved 14,271 cells (5 fewer), left ``scan_output1112`` at ``_L``, and flat setup at SS came to +10.0 ps, in the multiplier of tile 12, which the tile alone gives as well. With this build's top around the trial's tile, flat timing passed in both modes at SS and FF (``func``: setup +10.0 ps at SS, hold +5.1 ps at FF; least tile input budget 22.8 ps at FF), and ``make power-ratios`` gave idle 14.0% and half-masked 56.7% at SS, as in this build. The trial's tile, with its views written, had a recording run of sign-off of its own in the scratch folder: **SIGNOFF PASS dcv_tile**, 26 checks (``lock`` not applicable there), with the setup, hold, area and wire of this build's tile and 9.90281 mW against 9.90278. ``runs/signoff.csv`` keeps this build's figures, which the trial's tile matches within ``record``'s 2%. The top was not rebuilt around the trial's tile, and its views would move the top's layout a little.

Changes to ``make signoff`` after this build
---------------------------------------------

The build came to about 12 minutes inside the release's 5 hours, and the top's detailed route alone has taken between 90 and 103 minutes in earlier builds. Two steps now run side by side, with no change to any database or view:

- The tile's three views (``tile-views``) are written in three sessions at once, each still on one corner. On this build's tile (the trial's scratch folder) they took 3.6 minutes against 8.2, and every view and the LEF equalled those written one after another (``cmp``). With one session made to fail, the stage failed.
- The other own checks and the hand-off views with the power measurement run as two streams rather than one. Run so on this build's databases in the recording clone, they ended after 15.9 and 28.3 minutes (against 24.7 and 34.4 one after the other beside sign-off), with the same ratios (idle 14.0%, half-masked 56.7%) and hand-off power reports, models, constraints and netlists equal to those of the build (``cmp``).

Every tile stage's key covers the tile's flow files, so the change to the views' recipe reruns the tile's stages in a build folder kept from before it, with the same results.

Not run
-------

- No release run of the top: sign-off refuses ``--release`` with ``--record``, so the top ran once, recording. The tile had a release run after its recording run.
- These databases do not pass flat timing at SS, so they are not the release's. The load fix changes the tile's recovery and so both levels' databases from the tile's ``tile-power`` stage on; no full build has it yet.
- The top was not rebuilt around the trial's tile, so no database of the top has the load fix's tile views.
