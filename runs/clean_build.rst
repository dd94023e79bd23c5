Clean build of both levels at commit cbcb351
============================================

``make signoff`` ran in a fresh clone of commit cbcb351 beside the working checkout, with ``build/`` a link to an empty folder under ``/var/cache``, on the 15-core, 47 GB machine. It built both levels from the RTL to GDS, signed off each level with ``record`` judged, ran every own check on the final databases and wrote the hand-off views of that commit. It ran from 18:03:58 to 23:15:38, 5 h 12 min, 12 minutes over the 5 hours it was meant to fit, and ended with status 2: the tile signed off, the top's sign-off failed on one check (``crossings``, mended in the configuration and passed on the same databases since), and one own check missed (flat clock skew, 101.2 ps against 100 ps).

What changed since the seventh run
----------------------------------

- Scan ports in ``func``. ``scan_in`` has no setup requirement in functional mode (``set_false_path -setup -from [get_ports {scan_in[*]}]`` in ``flow/sdc/dcv.func.sdc``) and keeps its hold check. With ``scan_en`` at 0 every scan flop loads its functional input, and the RTL leaves ``scan_in`` unread, since the chains are stitched in layout. At each level sign-off's ``equiv`` check proves the final netlist with ``scan_en`` = 0 equal, register by register and at the tiles' inputs, to the synthesized netlist, in which ``scan_in[0..15]`` only reach the tiles' own unread ``scan_in`` pins and ``scan_in[16..19]`` reach nothing. Those two proofs are the reason for the exception. (Its ``rtl`` check, against the RTL itself, leaves 66 of the tile's 6,050 compare points in ``u_dot`` to 20,000 random cycles.) The setup of the scan inputs is timed in ``shift``, where the chains run at 200 MHz. ``scan_out`` stays timed in ``func`` at 400 ps, because a chain's last flop is a functional register and whether the SoC samples the port in functional operation is not the block's to prove. The specification gives the same rule under clocks, resets and modes.
- The flow's 60 ps patch on ``scan_in[0..15]`` (``flow/sdc/dcv.flow.sdc``) is gone. It covered a gap in the tile's timing view, whose cause is now known (``runs/tile_views.rst``): each tile input has one setup value, written at an ideal edge and without derates, in front of a slew-sensitive hold buffer. The gap reaches every input class, ``act_data`` and ``wgt_data`` included, by up to 66.1 ps at SS on the seventh run, where flat timing keeps at least 183.6 ps of setup slack on every tile input. Flat timing, which ``make signoff`` runs, stands as the check. The view script's fix is described in that record and was not applied.
- Detailed route runs on 14 threads in the tile and 13 in the top (8 before), and the top's sign-off on 13 beside the own checks; every other stage stays on 8.
- The locked limits gained the outline goals, 6,700 um2 a tile and 165,000 um2 for the top.

With the scan inputs out of setup in ``func``, the top's tree stage ended its setup repair at +3.6 ps with no violation, where the seventh run's ended at -54.4 ps on ``scan_in[0]`` of tile 5 with four endpoints it could not repair. Its hold repair inserted 10,579 buffers for 6,300 endpoints (10,521 for 6,364).

Stage times
-----------

All times UTC on 26 December, from the lines that ``make signoff`` prints at each step (``signoff: started`` and so on).

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - start
     - end
     - minutes
   * - tile synthesis, floorplan, placement, placement reports
     - 8
     - 18:03:58
     - 18:16:28
     - 12.5
   * - tile clock tree
     - 8
     - 18:16:29
     - 18:21:51
     - 5.4
   * - tile global and detailed route (detailed route 43 min on 14)
     - 8, 14
     - 18:21:51
     - 19:11:30
     - 49.7
   * - tile final stage and views
     - 8
     - 19:11:30
     - 19:17:30
     - 6.0
   * - tile sign-off, beside the top's build
     - 6
     - 19:17:30
     - 19:37:12
     - 19.7
   * - top synthesis, floorplan, placement
     - 8
     - 19:17:30
     - 19:31:31
     - 14.0
   * - top clock tree with its hold repair
     - 8
     - 19:31:32
     - 19:37:29
     - 6.0
   * - top global route with its repairs
     - 8
     - 19:37:29
     - 20:01:11
     - 23.7
   * - top detailed route and fill
     - 13
     - 20:01:11
     - 21:41:02
     - 99.9
   * - top threshold-flavour ECO
     - 8
     - 21:41:02
     - 21:42:58
     - 1.9
   * - top final stage (GDS, parasitics, reports, picture)
     - 8
     - 21:42:59
     - 21:50:10
     - 7.2
   * - top sign-off, with the own checks beside it
     - 13 and 2
     - 21:50:10
     - 23:13:19
     - 83.2
   * - hand-off views of commit cbcb351
     - 1
     - 23:13:35
     - 23:15:38
     - 2.1

The machine also ran other work during the build: probes of the hold buffers and of the tile's view on 2 threads each until about 19:25, a mutants run on 3 jobs, CI on a fresh clone at low priority from 19:37 to 20:02, and a recording run (20:09 to 20:28) and a release run (20:29 to 21:23) of the tile's sign-off on 3 jobs, and from 21:51 a recording run of the top's figures on 3 jobs and from 22:08 a release run of the top's sign-off on 8, beside the top's own sign-off. The tile's detailed route took 720% of a core on 14 threads and the top's 1,135% on 13.

Tile
----

The tile's results came out byte for byte those of the fourth tile run (``cmp`` of ``5_route.odb``, ``6_final.odb``, ``6_final.v``, the LEF and the three Liberty views; the GDS and SPEF differ in their headers). Detailed route on 14 threads repeated the 8-thread run's passes exactly (5,762, 686, 433, 2 and 0 violations) in 43 min against 52.

Sign-off (``signoff run signoff/dcv_tile.toml -j 6``, 19:17 to 19:37): **SIGNOFF PASS dcv_tile**, 28 checks passed, among them ``lock``, ``goals`` and ``record`` (21 of 21 figures within 2% of ``runs/signoff.csv``); frozen, macros, antenna, rebuilt, levels and faults not applicable.

- Setup +42.4 ps (``func`` at SS) and hold +15.6 ps (``func`` and ``shift`` at FF) over both modes and three corners, 8,166 timed endpoints.
- 10.89 mW at TT on its own testbench activity, IR drop 0.17%, 92,756 um of wire and 252,137 vias, ``drc`` 0 violations on 36 of the 77 windows.
- Die 64.152 x 101.520 um, 6,512.7 um2 against the goal of 6,700; 3,620.2 um2 of cells in a core of 6,159.5 um2.

The worst setup path runs from an issue-position flop through the accumulator's adder to an accumulator bit, and the worst hold path is a scan hop through one hold buffer:

.. code-block:: text

   Startpoint: issue_position_5[0]$_DFF_P_
   Endpoint: u_accumulators/g_accumulator[12].accumulator_q[23]$_DFF_P_
     29   29.4123    0.1772    0.1794    0.4899 ^ u_accumulators/_1421_/Y (INVx3_ASAP7_75t_R)
     16    9.9776    0.1103    0.0677    1.0516 ^ u_accumulators/_2430_/Y (AO221x1_ASAP7_75t_SL)
                                         1.0526   data arrival time
                                         1.0949   data required time
                                         0.0424   slack (MET)

   Startpoint: g_operand[1].operand_q[47]$_DFF_P_      (func, FF)
   Endpoint: quant_enable_q$_DFF_P_
      2    4.5442    0.0312    0.0371    0.1359 v g_operand[1].operand_q[47]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      1    0.7920    0.0063    0.0192    0.1551 v hold2228/Y (BUFx2_ASAP7_75t_R)
                     0.0063    0.0001    0.1552 v quant_enable_q$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                         0.1396   data required time
                                         0.0156   slack (MET)

A second sign-off of the same database with ``--release`` (``signoff run signoff/dcv_tile.toml --release -j 3``, from the checkout at commit 9da783e, whose testbench has the added reset stimuli, 20:29 to 21:23) also gave **SIGNOFF PASS dcv_tile**, 28 checks passed, ``record`` 21 of 21. A recording run (``--record --only bench,size,placement,routing,power,timing``) wrote the tile's 19 figures into ``runs/signoff.csv``; they equal those already there, as the databases are the same.

Top
---

- Clock tree: setup repair ended at +3.6 ps with no violation (above), and hold repair inserted 10,579 buffers for 6,300 endpoints.
- Global route: no overflow, 842,412 um, 13.2% of the M2 to M7 resource (M6 15.9%). Its repair found 83 slew violations and inserted 142 buffers in 81 nets (78 in 47 on the seventh run), found no setup violation and inserted 334 hold buffers for 410 endpoints.
- Detailed route on 13 threads: 10,142, 1,040, 650, 29, 5, 5 and 0 violations in seven passes, 1 h 39 min (2 h 19 min on 8 threads in the seventh run), 28.0 GB at most, 781,134 um and 338,543 vias.
- Threshold-flavour ECO: worst setup +4.3 ps and hold +5.7 ps in its own view; it made one cell faster, and left both figures as they were. No driver within 5% of its slew limit.
- Final report with the flow's constraints at SS: worst setup -6.6 ps, ``skip_tvalid`` into the skip loader's entry gate enable, against a port budget counted from another reference register than sign-off's (sign-off: +3.3 ps on the same path).

Sign-off of the clean build (``signoff run signoff/dcv.toml -D variant=base -j 13``, 21:50 to 23:13, ``drc`` the longest at 83 minutes with other runs beside it): **SIGNOFF FAIL dcv**, 29 checks passed and one failed, ``crossings``:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 134 s
         fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[9] (asynchronous) to g_tile[9].u_tile.scan_in[0] (clk).

The crossings check takes an input with a false path as asynchronous, so the new setup false path on ``scan_in`` made each ``scan_in[N]`` into tile N's ``scan_in[0]`` an unlisted crossing. The timing checks had been run on the new constraints before the build (``--only timing``), the crossings check had not. ``signoff/dcv.toml`` now lists them as a static crossing in ``func`` with the reason above (commit 5d2297b), and ``signoff run --only crossings`` on the same databases then passed, 8 of 8 items. Every other check passed: ``lock``, ``goals`` (die 161,347.6 um2 against 165,000) and ``record`` (22 of 22 figures within 2% of the seventh run's) among them.

- Setup +3.3 ps (``func`` at SS) and hold +6.9 ps (``func`` and ``shift`` at FF) over both modes and three corners, 37,940 timed endpoints.
- IR drop 1.29% on VDD and 1.35% on VSS, 253.2 mW at TT, 781,157 um of wire, ``drc`` 0 violations on 326 of the 1,628 windows, ``lvs``, ``routing``, ``electrical`` and ``clocks`` pass.
- 4,756.4 um2 of the top's own cells, 17,859 synthesized.

A release run of the top (``signoff run signoff/dcv.toml --release -j 8``) on the same databases, from the checkout at commit 5d2297b with the crossing listed, ran from 22:08 to 23:32 beside this sign-off: **SIGNOFF PASS dcv**, 30 checks passed (frozen, antenna, rebuilt and faults not applicable), ``crossings`` 8 of 8 and ``record`` 22 of 22 among them, with the figures above.

A recording run on the same databases (``--record --only bench,size,placement,routing,power,timing -j 3``, 21:51 to 22:24) wrote the top's figures into ``runs/signoff.csv``: setup, hold, wire length, cell area and power moved, each within the 2% that ``record`` allows.

The worst setup path is the skip stream's valid into a clock-gate enable, and the worst hold path a result register into an output SRAM, whose view asks for 50 ps of hold:

.. code-block:: text

   Startpoint: skip_tvalid (input port clocked by clk)          (func, SS)
   Endpoint: u_skip_loader/g_entry[2].u_cg_entry/u_icg
                                 0.5000    0.9518 ^ input external delay
                                            0.0033   slack (MET)

   Startpoint: u_result_path/drain_write_data[75]$_DFF_P_       (func, FF)
   Endpoint: g_output[1].u_sram/u_macro
       1    0.6998    0.0110    0.0257    0.2908 v u_result_path/drain_write_data[75]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       1    0.7905    0.0054    0.0137    0.3046 v hold20178/Y (BUFx2_ASAP7_75t_R)
       2    1.7457    0.0078    0.0133    0.3179 v hold19064/Y (BUFx2_ASAP7_75t_R)
                                            0.3642   data arrival time
                                 0.0500    0.3574   library hold time
                                            0.0069   slack (MET)

Own checks (``make own-checks`` within ``make signoff``, 21:50 to 23:13):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flops behind clock gates
     - 97.78% of 38,410 (pass)
   * - SLVT share
     - 26.72% (pass)
   * - flat clock at SS
     - insertion 375.3 to 476.4 ps (pass), skew **101.2 ps (fails the 100 ps target)**: tile flops 375.3 to 413.2 ps, top flops 396.7 to 476.4 ps, SRAM pins 412.8 to 434.9 ps
   * - flat timing, ``func`` and ``shift``
     - ``func`` setup +24.3 ps at SS and hold +1.2 ps at FF, ``shift`` setup +78.4 ps at SS and hold +1.2 ps at FF (pass)
   * - power ratios at SS
     - idle 7.4%, half-masked 36.1%, the top's share of full load 14.9% (pass)
   * - tile utilization and channels
     - 59.3%; columns 8.42 to 8.86 um, rows 8.64 um, tile to SRAM column 4.10 to 4.45 um (pass)
   * - scan shift simulations
     - the tile's two chains of 1,007 flops and the top's chains 16 to 19 (pass)

The skew miss comes from a single flop. ``u_result_path/drain_write_address[7]`` arrives at 476.4 ps, 17.6 ps after the next latest sink, because the tree stage's slew fix (``flow/dcv/clock_slew.tcl``) gave it a BUFx12f of its own (``clock_slew_8``) on the result path's line clock, which adds that buffer's delay to one sink alone. The other 38,345 sinks span 83.5 ps. The seventh run had its latest sink on the same net at 457.9 ps without such a buffer. The miss stands in ``signoff/pending``; the next run should have the slew fix drive a group of sinks or upsize the leaf's driver rather than buffer a lone sink. Flat hold at FF is +1.2 ps, on ``coarse_tdata[59]`` into the coarse loader's holding register, where flat timing counts the port budget from a register 11.7 ps away from sign-off's reference (``runs/tile_views.rst``).

Cells over both levels
----------------------

``make cell-census`` (``scripts/cell_census.py``) sorts the placed cells of both final databases by the step that put them there, from the names that each step gives its cells. Fill and decap cells are left out.

.. list-table::
   :header-rows: 1

   * - class
     - a tile
     - 16 tiles
     - top
     - both levels
     - share
   * - synthesized logic (after the flow's buffer removal and resizing)
     - 24,174
     - 386,784
     - 17,768
     - 404,552
     - 76.2%
   * - hold buffers
     - 3,656
     - 58,496
     - 10,913
     - 69,409
     - 13.1%
   * - repair buffers (placement, ports, global route)
     - 749
     - 11,984
     - 6,075
     - 18,059
     - 3.4%
   * - clock tree (tree, balance, trunk and slew buffers)
     - 557
     - 8,912
     - 1,170
     - 10,082
     - 1.9%
   * - scan enable tree
     - 0
     - 0
     - 282
     - 282
     - 0.1%
   * - taps and end caps
     - 1,106
     - 17,696
     - 10,826
     - 28,522
     - 5.4%
   * - placed cells
     - 30,242
     - 483,872
     - 47,034
     - 530,906
     -
   * - placed cells without taps
     - 29,136
     - 466,176
     - 36,208
     - 502,384
     -

The specification's estimate was 26,000 cells a tile and 14,000 of the top's own, 430,000 placed. Synthesis gives 25,765 a tile and 17,859 for the top (sign-off ``size``), 430,099 in all. The growth to 502,384 placed cells without taps is almost all hold buffers (69,409), then repair buffers (18,059) and the clock tree (10,082), less the synthesized buffers that the flow removes.

Findings settled with this build
--------------------------------

- Scan ports in ``func`` and the 60 ps patch: above.
- Hold buffers: ``runs/hold_buffers.rst`` splits the top's and the tile's hold endpoints by class and cause, with their area and power. A 10 ps margin at both levels would remove about 47% of them, but the replays put the top's worst hold near -1 ps before the later repairs, so it needs a run of both levels to sign-off. That run was not made before this build, which keeps the margins of 15 ps (top) and 20 ps (tile).
- Tests of the build scripts: ``make test`` no longer runs the stage-key tests (``tests/cases/stage_key`` is removed). The SDC guard, the written-SDC check and the hand-off's database check keep their bad-input cases in ``make test``.
- Surviving mutants: the core reset run gained a reset in a job's final drain and resets between the two beats of a word. None of the six survivors fails them, and each row of ``runs/function.rst`` says why no port shows it. The testbench change came after commit cbcb351, so this build's sign-off judged the earlier testbench; the changed one passed ``design``, ``bench``, ``coverage`` and ``mutants`` with the same six survivors (``runs/function.rst``).

Not run
-------

- Drc covers 326 of the top's 1,628 windows and 36 of the tile's 77, those that sign-off's seed draws.
- No ECO mends the skew miss, because a mended database would no longer be this clean build's. The next run goes at the slew fix.
- The hold-margin change and the tile view's fix (``runs/hold_buffers.rst``, ``runs/tile_views.rst``) were not carried into this build.
- This build's own sign-off judged the testbench of commit cbcb351; the changed core reset run was judged by the release runs and by the function checks of ``runs/function.rst``.
- ``make signoff`` ended before the new hand-off target existed at its commit; the release's hand-off views were written by ``make handoff`` of a later commit from the same databases (``doc/release.rst``).
- No gate-level power simulation of the whole block, so the hand-off's power reports and sign-off's power figure differ by a factor of 2.2 (``doc/integration.rst``).
