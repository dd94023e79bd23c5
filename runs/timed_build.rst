Clean build of both levels within five hours at commit 6e75a9f
==============================================================

``make signoff`` ran in a fresh clone of commit 6e75a9f beside the working checkout, with ``build/`` a link to an empty folder under ``/var/cache``, on the 15-core, 47 GB machine. It built both levels from the RTL to GDS, judged each level against sign-off's release bars (``signoff run --release``, with ``lock``, ``goals`` and ``record``), ran every own check on the final databases and wrote the hand-off. It ran from 08:14:40 to 12:43:15 UTC on 27 December, **4 h 28 min 35 s**, and ended with status 0: **SIGNOFF PASS dcv_tile** and **SIGNOFF PASS dcv** against the release bars, every own check passing, and 23 hand-off files in the manifest.

What changed since the release build at f250bc3
-----------------------------------------------

Only the order of the steps after the top's final stage (``flow/signoff.mk``, ``flow/power.mk``). The release build ran them one after another, 98.7 minutes from the top's final database to the end: the top's sign-off on 13 cores with the own checks in one stream of two threads beside it (73.5 minutes, the longer of the two), then the hand-off views and power reports (25.2 minutes). Now:

- the own checks run in two streams beside the top's sign-off, the flat timing checks (``own-checks-flat``) and the rest (``own-checks-rest``);
- the hand-off views, netlists with supplies, resolved SDC and the power measurement (``make handoff-views``) follow the second stream, still beside sign-off, after recording the SHA-256 of every file they read;
- both streams run at ``nice -n 10``, so that sign-off keeps its 13 cores;
- after sign-off, ``make handoff-publish`` checks that no file changed since the views were written from it, checks each database against its level's sign-off report as before, copies the views, writes the power reports from the measured figures with sign-off's power figure, and writes the manifest.

No stage's inputs changed, so neither level's flow did. Both levels' databases equal those of the release build byte for byte (``cmp`` of ``5_route.odb``, ``6_final.odb`` and ``6_final.v`` at each level). The SPEF files differ only in their ``*DATE`` line, and the GDS files only in the write times of the library and of each structure (a record-by-record comparison with those times masked; same size, same 3,675,029 and 9,800,734 records).

The hand-off test (``tests/cases/handoff/run.sh``, in ``make test``) gained a case: publishing must stop, and leave no hand-off folder, when a file changed after the views were written from it. It was seen to fail with the digest gate taken out of ``handoff-publish``. The new hand-off was also run once before the build on the release build's databases in scratch folders (``make handoff HANDOFF_WORK=... HANDOFF=...``): every view and report equalled the release hand-off's, apart from the paths that the power reports quote and the order of two ``set_timing_derate`` lines in the resolved shift SDC.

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
     - release build
   * - tile synthesis, floorplan, placement, placement reports
     - 8
     - 08:14:41
     - 08:26:19
     - 11.6
     - 11.3
   * - tile clock tree
     - 8
     - 08:26:20
     - 08:31:24
     - 5.1
     - 5.1
   * - tile global and detailed route (detailed route on 14)
     - 8, 14
     - 08:31:24
     - 09:18:04
     - 46.7
     - 42.7
   * - tile final stage and views
     - 8
     - 09:18:05
     - 09:25:30
     - 7.4
     - 7.8
   * - tile sign-off with the release bars, beside the top's build
     - 6
     - 09:25:30
     - 09:48:53
     - 23.4
     - 24.3
   * - top synthesis, floorplan, placement
     - 8
     - 09:25:30
     - 09:42:06
     - 16.6
     - 16.0
   * - top clock tree with its hold repair
     - 8
     - 09:42:07
     - 09:48:29
     - 6.4
     - 7.3
   * - top global route with its repairs
     - 8
     - 09:48:29
     - 10:09:27
     - 21.0
     - 19.6
   * - top detailed route and fill
     - 13
     - 10:09:27
     - 11:39:47
     - 90.3
     - 101.0
   * - top threshold-flavour ECO
     - 8
     - 11:39:48
     - 11:42:04
     - 2.3
     - 2.5
   * - top final stage (GDS, parasitics, reports, picture)
     - 8
     - 11:42:05
     - 11:50:29
     - 8.4
     - 9.5
   * - top sign-off with the release bars
     - 13
     - 11:50:29
     - 12:43:09
     - 52.7
     - 70.5
   * - own checks, flat stream (flat clock, flat timing in two modes at SS and FF), beside sign-off
     - 2, nice 10
     - 11:50:29
     - 12:32:59
     - 42.5
     - 73.5 (one stream)
   * - own checks, other stream (gating, threshold flavours, power ratios, channels, scan), beside sign-off
     - 1 to 2, nice 10
     - 11:50:29
     - 12:15:05
     - 24.6
     -
   * - hand-off views and power measurement, beside sign-off
     - 2, nice 10
     - 12:15:05
     - 12:41:13
     - 26.1
     - 25.2 (after sign-off)
   * - hand-off publication (digest checks, copies, power reports, manifest)
     - 1
     - 12:43:09
     - 12:43:15
     - 0.1
     -

The critical path was the tile's build (70.8 minutes), the top's build (145 minutes) and the top's sign-off (52.7 minutes). Beside the build the machine ran CI on a fresh clone of the same commit (``.ci/run`` with an empty HOME, at ``nice -n 19``, 08:14 to 08:38, exit 0) and one run of the new hand-off on the release build's databases (08:15 to 08:36, 2 threads, ``nice -n 10``), both over the tile's first stages; nothing ran beside the top's build or its sign-off. The tile's route took 4 minutes longer than in the release build, under that load. Of the 53 minutes gained over the release build (5 h 22 min), about 28 are the steps that the release build ran after its top's sign-off (the hand-off, 25.2 minutes, and the own checks' last 2.9), which now run beside it. The rest is the top's detailed route, 10.7 minutes faster, and its sign-off, 17.8 minutes faster; in the release build a recording run and a second release run shared the machine with them and the own checks ran at normal priority, here nothing did but the two streams at ``nice -n 10``. The router's passes and their violation counts were the same (9,944, 1,062, 702, 31, 7, 7, 0). How much of those 28 minutes each cause gave was not separated.

Tile
----

Sign-off (``signoff run signoff/dcv_tile.toml --release -j 6``, 09:25 to 09:48): **SIGNOFF PASS dcv_tile**, release bars, 28 checks passed, among them ``lock``, ``goals`` and ``record`` (every recorded figure equal to ``runs/signoff.csv``); frozen, macros, antenna, rebuilt, levels and faults not applicable. Every figure of its report equals the release build's but the RTL simulation's run time: setup +42.4 ps (``func`` at SS) and hold +15.6 ps (FF) over both modes and three corners, 8,166 timed endpoints, 10.89 mW at TT, IR drop 0.17%, 92,756 um of wire, ``drc`` 0 violations on 36 of 77 windows, die 6,512.7 um2 against the goal of 6,700, utilization 59.3%.

Top
---

Sign-off (``signoff run signoff/dcv.toml --release -D variant=base -j 13``, 11:50 to 12:43, ``drc`` the longest at 52.6 minutes): **SIGNOFF PASS dcv**, release bars, 30 checks passed, among them ``lock``, ``crossings``, ``goals`` (die 161,347.6 um2 against 165,000) and ``record`` (every recorded figure equal to ``runs/signoff.csv`` as committed at 6e75a9f); frozen, antenna, rebuilt and faults not applicable.

- Setup +4.2 ps (``func`` at SS) and hold +7.3 ps (FF) over both modes and three corners, 37,940 timed endpoints.
- IR drop 1.35% (worst rail), 253.0 mW at TT, 776,725 um of wire and 337,384 vias, ``drc`` 0 violations on 326 of the 1,628 windows; ``lvs``, ``routing``, ``electrical`` and ``clocks`` pass.
- 4,743.0 um2 of the top's own cells, 17,859 synthesized.

The worst paths of each level, from this build's sign-off reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` in each level's output folder); they are the release build's, since the databases are the same. The tile's worst setup path is a multiply-accumulate into an accumulator register, and its worst hold path a scan hop behind a hold buffer (the same in both modes):

.. code-block:: text

   Startpoint: issue_position_5[0]$_DFF_P_                                  (dcv_tile, func, SS)
   Endpoint: u_accumulators/g_accumulator[12].accumulator_q[23]$_DFF_P_
    16    9.9776    0.1103    0.0677    1.0516 ^ u_accumulators/_2430_/Y (AO221x1_ASAP7_75t_SL)
                    0.1103    0.0010    1.0526 ^ u_accumulators/g_accumulator[12].accumulator_q[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                        1.0526   data arrival time
                                        1.0949   data required time
                                        0.0424   slack (MET)

   Startpoint: g_operand[1].operand_q[47]$_DFF_P_                           (dcv_tile, func and shift, FF)
   Endpoint: quant_enable_q$_DFF_P_
     1    0.7920    0.0063    0.0192    0.1551 v hold2228/Y (BUFx2_ASAP7_75t_R)
                    0.0063    0.0001    0.1552 v quant_enable_q$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                        0.1552   data arrival time
                                        0.1396   data required time
                                        0.0156   slack (MET)

The top's worst setup path is the skip stream's valid into a clock-gate enable, and its worst hold path a scan hop into the coarse loader's holding register (the same in both modes):

.. code-block:: text

   Startpoint: skip_tvalid (input port clocked by clk)                      (dcv, func, SS)
   Endpoint: u_skip_loader/g_entry[2].u_cg_entry/u_icg
     1   17.5368    0.0261    0.0231    1.1861 ^ u_skip_loader/g_entry[2].u_cg_entry/place9780/Y (BUFx6f_ASAP7_75t_SL)
                    0.1206    0.0388    1.2249 ^ u_skip_loader/g_entry[2].u_cg_entry/u_icg/ENA (ICGx2_ASAP7_75t_L)
                                        1.2249   data arrival time
                                        1.2291   data required time
                                        0.0042   slack (MET)

   Startpoint: u_act_fanout/g_row[2].row_act[97]$_DFF_P_                    (dcv, func and shift, FF)
   Endpoint: u_coarse_loader/write_data[59]$_DFFE_PP_
     1    1.9078    0.0088    0.0185    0.3109 v hold20990/Y (BUFx2_ASAP7_75t_R)
                    0.0089    0.0005    0.3113 v u_coarse_loader/write_data[59]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                        0.3113   data arrival time
                                        0.3040   data required time
                                        0.0073   slack (MET)

Own checks, in the two streams beside the top's sign-off: clock gating 97.78% (limit 95%), SLVT share 26.72% (limit 35%), flat clock insertion 460.5 ps and skew 85.5 ps at SS, flat timing ``func`` setup +25.7 ps at SS and hold +1.2 ps at FF and ``shift`` setup +101.8 ps at SS and hold +1.2 ps at FF, power ratios at SS idle 7.4% and half-masked 36.1%, tile utilization 59.3% with the channels in plan, and the scan shift simulations of both levels. All pass, with the release build's figures.

Hand-off: ``PASS hand-off databases: 14 files, as judged by sign-off of dcv, dcv_tile``; 23 files in ``MANIFEST.txt``; power at TT 4.0% idle and 32.8% half-masked, as in the release hand-off. Every view equals the release hand-off's, but for the dated files named above, the power reports' paths and the order of two derate lines in the resolved shift SDC.

``runs/signoff.csv`` was renewed from this build's databases by recording runs of both levels after the build (``signoff run signoff/dcv.toml --record --only bench,size,placement,routing,power,timing -D variant=base -j 8`` from the working checkout and the same for ``signoff/dcv_tile.toml`` on 6 jobs from a second clone, each with its own output folder, 12:47 to 13:02). They wrote 20 figures of the top and 19 of the tile, and the file came out equal to the committed one, so it is unchanged.

Not run
-------

- Drc covers 326 of the top's 1,628 windows and 36 of the tile's 77, those that sign-off's seed draws.
- The thread counts of the flow's stages were not changed: the top's detailed route stays on 13 threads, though two cores are idle once the tile's sign-off has ended, because a different count could route differently.
- No second clean build was made to measure how much the build time varies with the machine's load.
