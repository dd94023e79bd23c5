Release build of both levels at commit f250bc3
==============================================

``make signoff`` ran in a fresh clone of commit f250bc3 beside the working checkout, with ``build/`` a link to an empty folder under ``/var/cache``, on the 15-core, 47 GB machine. It built both levels from the RTL to GDS, judged each level against sign-off's release bars (``signoff run --release``, with ``lock``, ``goals`` and ``record``), ran every own check on the final databases and wrote the hand-off views. It ran from 01:13:05 to 06:34:36 UTC, 5 h 22 min, 22 minutes over the 5 hours it was meant to fit, and ended with status 0: **SIGNOFF PASS dcv_tile** and **SIGNOFF PASS dcv** against the release bars, every own check passing (the flat clock skew at 85.5 ps), and 23 hand-off files in the manifest.

What changed since the clean build at cbcb351
---------------------------------------------

- The tree stage's clock-slew repair (``flow/dcv/clock_slew.tcl``, called from ``flow/dcv/clock_tree.tcl``) groups the slow register clock pins by the clock root that their leaf nets share, the gated clock's or the port's net, instead of by leaf net. A group's sinks on other leaves of that root are moved onto the leaf that holds most of them and share one buffer. At cbcb351 the tree builder had left one flop of the result path's line clock, ``u_result_path/drain_write_address[7]``, as the only slow sink of its leaf, 6 um from nine slow sinks of another leaf of the same gate. It got a BUFx12f of its own, arrived 17.6 ps after every other sink of ``clk`` and took the flat skew to 101.2 ps.
- ``make signoff`` runs both levels' sign-off with ``--release`` (``SIGNOFF_FLAGS`` in ``flow/signoff.mk``), so that this build gives the release's verdict itself.
- The flat skew's row in ``signoff/pending`` was removed at that commit, which left the list empty.

Nothing else changed in either level's flow. The tile's stages have the same inputs as at cbcb351 and gave the same results byte for byte (``cmp`` of ``5_route.odb``, ``6_final.odb`` and ``6_final.v``).

The fix was tried once before the build, on the placed top of the cbcb351 build (the tree stage alone, ``make dcv-cts`` in a scratch build folder). The tree stage then put 10 slew buffers where it had put 16, and its worst register clock slew at SS on placement parasitics was 44.8 ps (45.5 ps before). A probe session, not committed, listed the latest register clock arrivals on the stage's ``4_1_balanced.odb`` at SS on placement parasitics: the latest was the merged group of 17 line-clock sinks at 646.4 to 647.1 ps, where the cbcb351 tree had the lone flop at 671.5 ps and the two groups beside it at about 644 ps. The probe's arrivals count from the ideal clock edge with the flow's derates and are for comparison only; the build's figures below come from ``make flat-clock``.

Stage times
-----------

All times UTC on 27 December, from the lines that ``make signoff`` prints at each step.

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - start
     - end
     - minutes
   * - tile synthesis, floorplan, placement, placement reports
     - 8
     - 01:13:05
     - 01:24:21
     - 11.3
   * - tile clock tree
     - 8
     - 01:24:21
     - 01:29:24
     - 5.1
   * - tile global and detailed route (detailed route on 14)
     - 8, 14
     - 01:29:24
     - 02:12:04
     - 42.7
   * - tile final stage and views
     - 8
     - 02:12:04
     - 02:19:52
     - 7.8
   * - tile sign-off with the release bars, beside the top's build
     - 6
     - 02:19:52
     - 02:44:09
     - 24.3
   * - top synthesis, floorplan, placement
     - 8
     - 02:19:53
     - 02:35:55
     - 16.0
   * - top clock tree with its hold repair
     - 8
     - 02:35:55
     - 02:43:16
     - 7.3
   * - top global route with its repairs
     - 8
     - 02:43:17
     - 03:02:51
     - 19.6
   * - top detailed route and fill
     - 13
     - 03:02:51
     - 04:43:49
     - 101.0
   * - top threshold-flavour ECO
     - 8
     - 04:43:50
     - 04:46:22
     - 2.5
   * - top final stage (GDS, parasitics, reports, picture)
     - 8
     - 04:46:23
     - 04:55:55
     - 9.5
   * - top sign-off with the release bars, with the own checks beside it
     - 13 and 2
     - 04:55:55
     - 06:06:28
     - 70.5
   * - own checks (gating, threshold flavours, flat clock, flat timing, power ratios, channels, scan)
     - 2
     - 04:55:55
     - 06:09:22
     - 73.5
   * - hand-off views and power reports
     - 2
     - 06:09:22
     - 06:34:36
     - 25.2

Beside the build the machine ran CI on a fresh clone of f250bc3 (01:13 to 01:48, 8 jobs, over the tile's first stages), a recording run of the top's figures on 3 jobs (05:19 to 05:47) and, from 06:07, a second release run of the top on 10 jobs (below), the last two beside the top's sign-off and the hand-off. The longest steps are the top's detailed route with fill (1 h 41 min) and the top's sign-off (70 min, nearly all of it ``drc``); the runs beside the build were not separated from the 22 minutes over the target.

Tile
----

The tile's databases equal those of the clean build at cbcb351 and of the fourth tile run, so its figures are theirs.

Sign-off (``signoff run signoff/dcv_tile.toml --release -j 6``, 02:19 to 02:44): **SIGNOFF PASS dcv_tile**, release bars, 28 checks passed, among them ``lock``, ``goals`` and ``record``; frozen, macros, antenna, rebuilt, levels and faults not applicable.

- Setup +42.4 ps (``func`` at SS) and hold +15.6 ps (``func`` and ``shift`` at FF) over both modes and three corners, 8,166 timed endpoints.
- 10.89 mW at TT on its own testbench activity, IR drop 0.17%, 92,756 um of wire and 252,137 vias, ``drc`` 0 violations on 36 of the 77 windows.
- Die 64.152 x 101.520 um, 6,512.7 um2 against the goal of 6,700; 3,620.2 um2 of cells in a core of 6,159.5 um2, 59.3% utilization.

The worst setup and hold paths are those of ``runs/clean_build.rst``.

Top
---

- Clock tree: the slew repair put 10 buffers on 7 clock roots for 55 slow register clock pins (worst 132.1 ps at SS before it, 44.8 ps after), moving 18 sinks onto a neighbouring leaf of their own gated clock; 16 buffers on 13 leaf nets at cbcb351. Spine registers at SS on placement parasitics 461.2 to 525.4 ps (559.5 ps at cbcb351). Setup repair inserted one buffer and hold repair 10,578 buffers for 6,300 endpoints (10,579 for 6,300).
- Global route: no overflow, 836,829 um, 13.1% of the M2 to M7 resource (M6 16.1%). Its repair found 56 slew violations and inserted 84 buffers in 54 nets (142 in 81 at cbcb351), found no setup violation and inserted 336 hold buffers for 396 endpoints.
- Detailed route on 13 threads: 9,944, 1,062, 702, 31, 7, 7 and 0 violations in seven passes, 1 h 36 min, 28.0 GB at most, 777,607 um and 337,384 vias.
- Threshold-flavour ECO: worst setup -3.7 ps and hold +6.5 ps in its own view before; three cells made faster, after which setup was +3.1 ps and hold +6.5 ps. No driver within 5% of its slew limit.
- Final report with the flow's constraints at SS: worst setup -6.3 ps, against port budgets counted from another reference register than sign-off's, as at cbcb351 (-6.6 ps there, +3.3 ps at sign-off).

Sign-off of the release build (``signoff run signoff/dcv.toml --release -D variant=base -j 13``, 04:55 to 06:06, ``drc`` the longest at 70 minutes): **SIGNOFF PASS dcv**, release bars, 30 checks passed, among them ``lock``, ``crossings`` (8 of 8), ``goals`` (die 161,347.6 um2 against 165,000) and ``record`` (22 of 22); frozen, antenna, rebuilt and faults not applicable.

- Setup +4.2 ps (``func`` at SS) and hold +7.3 ps (``func`` and ``shift`` at FF) over both modes and three corners, 37,940 timed endpoints.
- IR drop 1.28% on VDD and 1.35% on VSS, 253.0 mW at TT, 776,725 um of wire and 337,384 vias, ``drc`` 0 violations on 326 of the 1,628 windows; ``lvs``, ``routing``, ``electrical`` and ``clocks`` pass.
- 4,743.0 um2 of the top's own cells, 17,859 synthesized.

The ``record`` check of this run did not read ``runs/signoff.csv`` as committed at f250bc3. A recording run on the same databases (``signoff run signoff/dcv.toml --record --only bench,size,placement,routing,power,timing -j 3``, 05:19 to 05:47, in the same clone) wrote the new figures into that clone's ``runs/signoff.csv`` before the release run reached ``record`` at 06:06, so ``record`` compared the run with its own figures. The committed figures of cbcb351 and this run's lie within the 2% that ``record`` allows of each other: cell area 4,756.4 and 4,743.0 um2, wire 781,157 and 776,725 um, power 253.16 and 252.99 mW, setup +3.3 and +4.2 ps and hold +6.9 and +7.3 ps (a slack may move 20 ps); every other figure is unchanged. A second release run of the top on the same databases, from the clone with ``runs/signoff.csv`` restored to f250bc3 and no other change in its tree (``signoff run signoff/dcv.toml --release -D variant=base -j 10``, 06:07 to 07:17 with its own output folder), gave **SIGNOFF PASS dcv**, 30 checks passed, with ``record`` 22 of 22 against the committed figures (cell area 4,743 recorded as 4,756.4, within 95.1; wire 776,720 as 781,160, within 15,600; power 252.99 as 253.16 mW, within 5.06; setup 0.004202 as 0.003335 ns and hold 0.007284 as 0.006882 ns, within 0.02). Its other figures equal the first run's.

The worst setup path is the skip stream's valid into a clock-gate enable, as at cbcb351, and the worst hold path a scan hop into the coarse loader's holding register:

.. code-block:: text

   Startpoint: skip_tvalid (input port clocked by clk)          (func, SS)
   Endpoint: u_skip_loader/g_entry[2].u_cg_entry/u_icg
                                 0.5000    0.9512 ^ input external delay
     1   17.5368    0.0261    0.0231    1.1861 ^ u_skip_loader/g_entry[2].u_cg_entry/place9780/Y (BUFx6f_ASAP7_75t_SL)
                    0.1206    0.0388    1.2249 ^ u_skip_loader/g_entry[2].u_cg_entry/u_icg/ENA (ICGx2_ASAP7_75t_L)
                                           1.2249   data arrival time
                                           1.2291   data required time
                                           0.0042   slack (MET)

   Startpoint: u_act_fanout/g_row[2].row_act[97]$_DFF_P_        (func, FF)
   Endpoint: u_coarse_loader/write_data[59]$_DFFE_PP_
     2    2.6466    0.0211    0.0339    0.2924 v u_act_fanout/g_row[2].row_act[97]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                    0.0089    0.0005    0.3113 v u_coarse_loader/write_data[59]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                           0.3040   data required time
                                           0.0073   slack (MET)

Own checks (``make own-checks`` within ``make signoff``, 04:55 to 06:09, beside the top's sign-off):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flops behind clock gates
     - 97.78% of 38,410 (pass)
   * - SLVT share
     - 26.72% (pass)
   * - flat clock at SS
     - insertion 375.0 to 460.5 ps (pass), skew 85.5 ps (pass): tile flops 375.0 to 410.1 ps, top flops 394.7 to 460.5 ps, SRAM pins 414.9 to 436.9 ps
   * - flat timing, ``func`` and ``shift``
     - ``func`` setup +25.7 ps at SS and hold +1.2 ps at FF, ``shift`` setup +101.8 ps at SS and hold +1.2 ps at FF (pass)
   * - power ratios at SS
     - idle 7.4%, half-masked 36.1%, the top's share of full load 14.9% (pass)
   * - tile utilization and channels
     - 59.3%; columns 8.42 to 8.86 um, rows 8.64 um, tile to SRAM column 4.10 to 4.45 um (pass)
   * - scan shift simulations
     - the tile's two chains of 1,007 flops and the top's chains 16 to 19 (2,037, 2,037, 2,036 and 76 flops) (pass)

The latest sinks of ``clk`` are now the merged group of the result path's line clock, ``u_result_path/stage_valid[14]`` at 460.5 ps and ``drain_write_address[7]`` at 460.4 ps, 1.7 ps after that group's latest sink at cbcb351 (458.8 ps), where the lone flop was at 476.4 ps.

Cells over both levels
----------------------

``make cell-census`` on the two final databases: 502,321 placed cells without taps (530,843 with them), of which 404,548 synthesized logic, 69,410 hold buffers (13.8% of the cells without taps), 17,999 repair buffers, 10,082 clock-tree cells and 282 scan-enable buffers. The top has 36,145 without taps (36,208 at cbcb351); the tiles are unchanged.

Not run
-------

- Drc covers 326 of the top's 1,628 windows and 36 of the tile's 77, those that sign-off's seed draws.
- The hold-margin change and the tile view's fix (``runs/hold_buffers.rst``, ``runs/tile_views.rst``) were not carried into this build.
- No gate-level power simulation of the whole block, so the hand-off's power reports and sign-off's power figure differ (``doc/integration.rst``).


