The first build of release 1.1
==============================

This build carries every layout change of release 1.1: the tile's data and control inputs at a 20 ps input budget (``runs/tile_input_min.rst``), hold margins of 12 ps at both levels with ``BUFx2`` (``runs/hold_trials.rst``), and the tile views written at both slew ends with the derates counted (``runs/view_check.rst``). It ran in a clone of the repository under ``/var/cache`` with an empty ``build/``, by ``make build-tile`` and ``make build-dcv``, at the project's own thread counts. The tile's layout stages ran at commit 543ab96 and its views, written at commit 20560b9, are the only tile stage whose inputs changed between the two. The top ran at 20560b9. Each level then had a recording run of sign-off in a folder of its own. Beside the build the machine ran CI on a fresh clone, the power and idle-power probes and flat sessions, on up to 6 threads at a lower priority.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - start
     - end
     - minutes
   * - tile synthesis, floorplan, placement, placement reports
     - 8
     - 18:06:15
     - 18:19:43
     - 13.5
   * - tile clock tree
     - 8
     - 18:19:43
     - 18:24:44
     - 5.0
   * - tile global and detailed route
     - 8, 14
     - 18:24:45
     - 19:22:37
     - 57.9
   * - tile final stage
     - 8
     - 19:22:37
     - 19:27:15
     - 4.6
   * - tile views, three corners
     - 8
     - 19:33:08
     - 19:41:11
     - 8.1
   * - tile recording run of sign-off, beside the top's build
     - 5
     - 19:41:11
     - 20:14:05
     - 32.9
   * - top synthesis, floorplan, placement
     - 8
     - 19:41:11
     - 19:59:56
     - 18.8
   * - top clock tree with its hold repair
     - 8
     - 19:59:57
     - 20:07:29
     - 7.5
   * - top global route with its repairs
     - 8
     - 20:07:30
     - 20:35:49
     - 28.3
   * - top detailed route and fill
     - 13
     - 20:35:50
     - 22:22:56
     - 107.1
   * - top threshold-flavour ECO
     - 8
     - 22:22:56
     - 22:24:49
     - 1.9
   * - top final stage (GDS, parasitics, reports, picture)
     - 8
     - 22:24:49
     - 22:32:49
     - 8.0

The tile's views now take 8.1 minutes against 1.5, because each corner measures every check and clock-to-output arc again at both slew ends and at each load of the tables.

Tile
----

The recording run (``signoff run signoff/dcv_tile.toml --record``, 19:41 to 20:14) gave **SIGNOFF PASS dcv_tile**, 26 checks passed. ``lock`` was not applicable, since the clone has no locked files beside it, and ``record`` wrote its 19 figures to ``runs/signoff.csv`` instead of comparing them.

.. list-table::
   :header-rows: 1

   * - tile
     - release 1.0
     - release 1.1 build
   * - setup at SS / hold at FF, sign-off (ps)
     - +42.4 / +15.6
     - +10.0 / +9.4
   * - hold buffers, tree stage + global route
     - 3,656 (3,608 + 48)
     - 1,500 (1,447 + 53)
   * - their area (um2)
     - 266.5
     - 109.4
   * - cells without taps and fill
     - 29,136
     - 26,980
   * - cell area, sign-off (um2)
     - 3,620.2
     - 3,463.1
   * - SLVT / LVT / RVT share
     - 28.0 / 14.4 / 57.7%
     - 30.2 / 15.5 / 54.3%
   * - wire (um)
     - 92,756
     - 86,227
   * - power at TT, sign-off (mW)
     - 10.886
     - 10.462
   * - detailed route violations
     - 0
     - 0

The worst setup path at SS (``func``) runs from ``issue_position_5[0]`` through the 29-fanout select inverter of the accumulators to ``u_accumulators/g_accumulator[12].accumulator_q[23]``, +10.0 ps, the same path as in the trials. The worst hold path at FF runs from ``issue_first_4`` to ``drain_enable_q``, +9.4 ps. The hold buffers' share of the tile's cells fell from 12.5% to 5.6%.

Top
---

The top's detailed route ended with 0 violations. Before the threshold-flavour ECO, the flow's view on extracted parasitics had -23.2 ps of setup and +3.5 ps of hold. The ECO moved 33 cells one flavour faster and left +9.9 ps of setup and +3.5 ps of hold, with every wire in place.

Hold buffers and placed cells of both final databases (``make cell-census``):

.. list-table::
   :header-rows: 1

   * - level
     - release 1.0
     - release 1.1 build
   * - tile, each of 16
     - 3,656
     - 1,500
   * - top, tree stage + global route
     - 10,826 (10,521 + 305)
     - 8,423 (8,155 + 268)
   * - chip
     - 69,322, 13.8% of 502,203 placed cells without taps
     - 32,423, 7.0% of 465,308
   * - placed cells without taps
     - 502,203
     - 465,308

The chip's hold buffers are 47% of release 1.0's, within the target of 34,600.

The top's recording run (``signoff run signoff/dcv.toml --record --only bench,size,placement,routing,power,timing``, 22:33 to 22:50) passed its 13 checks and wrote 20 figures to ``runs/signoff.csv``. The other checks, ``drc`` and ``lvs`` among them, were not run on this top.

.. list-table::
   :header-rows: 1

   * - top
     - release 1.0
     - release 1.1 build
   * - setup / hold, sign-off, worst over both modes and three corners (ps)
     - +4.2 / +7.3
     - +9.7 / +0.4
   * - cell area of the top's own cells (um2)
     - 4,743.0
     - 4,559.9
   * - wire (um)
     - 776,725
     - 760,632
   * - power at TT, sign-off (mW)
     - 253.0
     - 245.2

The worst hold path at FF runs from tile 14's ``result_data[1]`` to ``u_result_path/g_row[7].row_result[1]``, +0.4 ps. The tile's view now takes its early clock-to-output with no load on the pin, which on release 1.0's databases read this class of path 7 to 12 ps below flat timing (``runs/view_check.rst``). Own checks of this build (``make own-checks`` at commit 236df0d, beside the recording run):

.. code-block:: text

   PASS clock gating 97.78% (limit 95%)
   PASS SLVT share 28.85% (limit 35%)
   FLAT CLOCK PASS: insertion 465.2 ps, skew 88.8 ps
   FLAT TIMING PASS: slow func     setup +9.7 ps, hold +26.7 ps
   FLAT TIMING PASS: fast func     setup +183.1 ps, hold +5.7 ps (g_weight[3].u_sram/u_macro)
   Least tile input budget 22.5 ps at g_tile[0].u_tile/act_data[121], spine_min 20 ps (FF)
   Least tile input budget 64.0 ps at g_tile[2].u_tile/skip_data[5], spine_min 20 ps (SS)

   FLAT TIMING PASS: slow shift
   idle_pct          18.6%    15.0%  FAIL     (this tile has no leakage recovery)
   mask_pct          57.6%    62.0%  PASS
   PASS tile utilization: 56.7% (3,495 of 6,160 um2 core, fill and decap left out), plan 58 +- 3
   PASS tile column channel, tile row channel, tile to SRAM column
   PASS every chain shifts the pattern (tile), chains 16 to 19 shift the pattern (top)
   FLAT TIMING PASS: fast shift
   VIEW CHECK PASS: no view is more than 1.0 ps optimistic

``make own-checks`` therefore failed on the idle ratio alone. The recording clone's script printed a status of 0 for it, because the status was read after another command, so the failure was taken from the log's make lines. ``make view-check-models`` was not run, since no hand-off models were written from this build.

Flat timing puts the result path of tile 14 above the worst, which is now an SRAM input at +5.7 ps. The tile's input budget holds with 2.5 ps to spare at FF.

Not run
-------

- Nothing in this build has the tile's leakage recovery, which came after it (``runs/idle_power.rst``), so its idle ratio is that of the tile before recovery, 18.6% at SS with its own top (18.5% with release 1.0's top).
- The tile's ``lock`` check, since the clone had no locked files beside it.
- The build did not run through ``make signoff``, and its time is not that of a clean build: the tile's layout ran once at the earlier input budget of 30 ps and was stopped in detailed route, and the machine carried trial runs and helpers' sessions beside it.
