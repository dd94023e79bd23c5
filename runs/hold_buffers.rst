Hold buffers at both levels, and why
====================================

Taken apart on the seventh run's databases: the top at commit 7de3815 (``build/flow/dcv/results/asap7/dcv/base``) and the tile of the fourth tile run at commit c50dc82 (``build/flow/results/asap7/dcv_tile/base``). Every database was opened read-only. The probe scripts named below were run outside the repository and are not committed.

What was run on which database
------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - database and constraints
     - how
   * - hold buffers and the pins at the end of each chain
     - top ``3_place.odb`` against ``4_cts.odb``; tile ``3_place.odb`` against ``4_cts.odb``; ``6_final.odb`` and top ``5_1_grt.odb`` for the later ones
     - ``ident.py`` (OpenDB): instances named ``hold<N>`` that ``4_cts`` has and ``3_place`` does not; each chain followed through hold buffers only to its end pins
   * - endpoints behind each end pin
     - the same state as the timing below
     - OpenSTA ``find_fanout_pins`` (endpoints only), needed where a chain ends on a gate input (top: 1,720 of 7,714 end pins)
   * - top hold paths before the repair
     - ``4_1_balanced.odb``, which ``flow/dcv/clock_tree.tcl`` writes after the tree, balance, spine delay and clock-slew buffers and right before ``repair_timing``; constraints ``4_cts.sdc`` (the flow SDC as read by that stage, with the reference pins it chose); both corners; placement parasitics with the clock on M5, as in the stage
     - ``top_decomp.tcl``; check: worst hold -72.64 ps and TNS -42,182.8 ps, both as in ``4_1_cts.log``
   * - tile hold paths before the repair
     - the tile flow writes no database between its clock balance and the repair, so ``4_cts.odb`` with its 3,608 hold buffers taken out again in memory (the output net's pins moved to the input net); ``4_cts.sdc``; both corners
     - ``load_tile.tcl``, ``decomp.tcl``; check: worst -45.461 ps as in the log, 2,336 endpoints below the margin against the log's 2,337, TNS -6,346.9 against -6,659.5 ps. The same removal on the top's ``4_cts.odb`` gave -72.64 ps, TNS -41,907.8 ps and 6,345 endpoints against 6,365
   * - decomposition
     - the same, three times: with the flow's derates, with the clock paths' derate set aside (``set_timing_derate -clock 1.0``), and with no derate
     - per endpoint at its worst corner: OCV on the clock paths = first slack difference, OCV on the data path = second; library hold, nominal skew (capture less launch less the nominal CRPR), data delay and the 10 ps uncertainty from the no-derate paths
   * - repair replays
     - top ``4_1_balanced.odb`` + ``4_cts.sdc``; tile as above
     - ``repair_timing`` with the stage's arguments and ``DONT_USE_CELLS``, other margins, in memory only; the top's replay at 15 ps gives 10,521 buffers for 6,364 endpoints, exactly the flow's; the tile's at 20 ps gives 3,544 against the flow's 3,608
   * - sign-off hold slack per endpoint
     - ``build/signoff/dcv/timing`` and ``build/signoff/dcv_tile/timing``, ``{func,shift}/{FF,TT,SS}/sta.tsv`` of sign-off's recording run
     - read, worst over modes and corners
   * - power
     - routed top and tiles flat: ``6_final.v`` and ``6_final.spef`` of both levels, TT Liberty, ``dcv.func.sdc``, the sustained workload's activity ``build/power/workload.activity`` (from ``scripts/power_ratios.py``'s RTL simulation), annotated as ``scripts/power_ratios.tcl`` does (40,720 of 40,725 points)
     - ``power_tt.tcl`` (OpenSTA, 7 min); the top's figure was checked against sign-off's own per-instance table ``build/signoff/dcv/power/instances.tsv`` (TT, workload): 1.759 mW there, 1.760 mW here

The figures of 6,502 endpoints, -71.4 ps and 10,874 buffers quoted until now come from an earlier route run (``runs/dcv_route.rst``, the first section). The seventh run's ``4_1_cts.log`` has 6,364 endpoints, -72.6 ps before the repair and 10,521 buffers, and global route added 305 buffers for 335 endpoints.

How many, and their share
-------------------------

All hold buffers are ``BUFx2_ASAP7_75t_R`` (0.0729 um2). That is the smallest buffer ``DONT_USE_CELLS`` leaves: ``*xp*`` also rules out the kit's hold buffers ``HB1xp67`` to ``HB4xp67``.

.. list-table::
   :header-rows: 1

   * - level
     - hold buffers (tree + global route)
     - area
     - share of cells
     - power at TT, workload
   * - top
     - 10,826 (10,521 + 305)
     - 789.2 um2, 16.7% of the top's 4,733.0 um2 of cells
     - 30.0% of 36,027
     - 1.76 mW, 6.1% of the top's own cells (28.8 mW)
   * - one tile
     - 3,656 (3,608 + 48)
     - 266.5 um2, 7.4% of 3,620.2 um2
     - 12.5% of 29,136
     - 0.667 mW in an active tile (1.9 to 2.0% of about 34 mW); 0.496 mW in tiles 3 and 10, which the workload barely uses (7.6% of 6.5 mW)
   * - chip
     - 69,322
     - 5,053.6 um2, 8.1% of 62,656 um2 of standard cells
     - 13.8% of 502,203
     - 12.1 mW, 2.2% of the flat run's 553.2 mW (standard cells of both levels and the SRAMs' Liberty power; sign-off's 253.2 mW counts the tiles and SRAMs by its own macro figures, so the two totals do not compare)

The tiles hold 84% of the chip's hold buffers. Power is measured, not estimated: the sustained workload's activity at TT on routed parasitics.

Top: classes and causes
-----------------------

6,365 endpoints had less than the 15 ps margin at either corner before the repair (the repair's own count is 6,364). The 10,521 tree-stage buffers are shared out over the classes of the endpoints behind them: a buffer that serves endpoints of several classes is split equally between them. Slack is the flow's, at the endpoint's worst corner. Means of the parts at the same corner:

- data: launch clock pin to endpoint.
- skew: capture clock less launch clock, less the nominal CRPR.
- OCV: the derates' cost on the clock paths and on the data path.
- need: 15 ps less the slack, the delay that the repair had to add.

With them, slack = data - skew - hold - 10 - OCV.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - buffers
     - um2
     - mW (TT)
     - slack mean / worst
     - data
     - skew
     - lib. hold
     - OCV clock / data
     - need
     - margin alone (slack >= 0)
   * - scan SI, launched by a top flop
     - 4,795
     - 6,628
     - 483.2
     - 1.06
     - +4.5 / -66.7
     - 32.8
     - 3.6
     - 5.4
     - 7.7 / 1.6
     - 10.5
     - 3,084 (64%)
   * - SRAM inputs (``fakeram_*``)
     - 552
     - 2,420
     - 176.4
     - 0.35
     - -33.4 / -49.4
     - 68.1
     - 18.9
     - 50.0
     - 19.2 / 3.4
     - 48.4
     - 27 (5%)
   * - register D from an input port
     - 423
     - 709
     - 51.7
     - 0.16
     - -25.7 / -49.2
     - 38.1
     - 10.9
     - 3.9
     - 37.0 / 1.9
     - 40.7
     - 65 (15%)
   * - register D from a top flop
     - 592
     - 666
     - 48.5
     - 0.11
     - +6.1 / -9.6
     - 49.2
     - 8.0
     - 4.2
     - 18.5 / 2.5
     - 8.9
     - 473 (80%)
   * - scan SI from an input port (chain heads)
     - 3
     - 12
     - 0.9
     - 0.00
     - -38.8 / -72.6
     - 30.7
     - 19.2
     - 4.6
     - 34.1 / 1.5
     - 53.8
     - 0
   * - tile inputs (``dcv_tile`` pins)
     - 0
     - 0
     - 
     - 
     - all above the margin
     - 
     - 
     - 
     - 
     - 
     - 
   * - register launched by a tile or an SRAM output
     - 0
     - 0
     - 
     - 
     - all above the margin
     - 
     - 
     - 
     - 
     - 
     - 
   * - no repaired endpoint behind the chain
     - 
     - 86
     - 6.3
     - 0.02
     - 
     - 
     - 
     - 
     - 
     - 
     - 

The 305 buffers of global route were not split into classes. 157 of them extend chains that the tree stage started, and their other ends are 71 SI pins, 3 D pins and gate inputs. The 86 chains without a repaired endpoint behind them end on SI pins (72) and gate inputs (14), whose endpoints met the margin before the repair.

Distribution of the flow's slack before the repair (ps):

.. code-block:: text

   class                          -80..-60 -60..-45 -45..-30 -30..-15 -15..0  0..15
   scan SI from top flop                 1        3       15      204   1488   3083
   register D from top flop              0        0        0        0    119    473
   SRAM input                            0       60      345       91     29     27
   register D from input port            0       20      215      100     23     65
   scan SI from input port               1        0        1        0      1      0

Causes by class:

- **Scan SI from a top flop** (63% of the buffers). The scan hop from one flop's QN to the next flop's SI is 32.8 ps of clock-to-output and a short wire. Against it stand 5.4 ps of library hold, 10 ps of uncertainty, about 9 ps of OCV and the 15 ps margin. 3,084 of these 4,795 endpoints met hold with nothing added and were buffered for the margin alone (their mean slack was +10.9 ps, the need 4.1 ps). The other 1,711 are hops between clock branches, with mean skew 7.9 ps and clock OCV 14.9 ps. The worst is ``u_act_fanout/g_row[6].row_act[4]`` to ``u_result_path/drain_write_address[7]/SI``: launch clock 296.2 ps and capture clock 392.3 ps at FF. Sign-off's functional mode times these checks as well: the kit's scan flop has an unconditional SI hold check besides its ``when SE`` arcs, and sign-off's worst hold path in ``func`` is an SI. These buffers also toggle in functional mode, with the data on the QN to SI wire (1.06 mW).
- **SRAM inputs** (23%). The cause is the macro's Liberty. ``fakeram_256x64.lib`` and ``fakeram_256x128.lib`` give every input a flat 50 ps hold (and 50 ps setup). On top of that come 18.9 ps of skew (the SRAM clock pins are about as late as the launching registers, since both are balanced to about 484 ps at SS) and 19.2 ps of OCV over the uncommon clock paths. 525 of the 552 would fail without any margin. They take 6.9 buffers each, at about 7 ps a buffer. Most of them are ``wd_in`` (256 from ``u_coarse_loader/write_data``, 128 from ``u_result_path/drain_write_data``, 128 from ``u_skip_loader`` voxels), and 40 are ``addr_in`` (36) or ``ce_in`` (4).
- **Register D from an input port** (7%). These are ``skip_tdata`` (256), ``coarse_tdata`` (128), ``reg_wdata``/``reg_addr`` (34) and a few others. The cause is how the SDC states the inputs: ``-min 0`` relative to ``at_mean_arrival``'s reference register. The reference pin's clock latency is derated early by 5% over its whole length, and CRPR gives no credit against the capture, which is derated late. That costs 37.0 ps on average, most of the need, and more at SS, where the latency is longer: 236 of the 423 are worst at SS. Without any derate, ``skip_tdata[61]`` to ``u_skip_loader/hold[61]`` has -2.1 ps at SS, and -49.2 ps with the derates.
- **Register D from a top flop** (6%). These are the fan-out stages (``lanes`` to ``row_weights``, ``quant_q`` to ``lanes``, ``centre_act`` to ``row_act``, ``skip_centre`` to ``row_skip``), which cross clock branches: clock OCV 18.5 ps and skew 8.0 ps against 49 ps of data. 473 of 592 were buffered for the margin alone.
- **Tile inputs and tile or SRAM launches**: none. At the tree stage every tile input pin and every path launched from a tile or an SRAM output had more than the margin. At sign-off the tile input pins keep at least 60.4 ps of hold slack at FF on data and control pins and 51.4 ps on ``scan_in``, and the SRAM read paths 150.5 ps.

Report lines, the flow's constraints, before the repair (launch clock, arrival, capture clock, uncertainty, CRPR, library hold, slack, in ps):

.. code-block:: text

   SI   row_act[232] -> row_act[235]/SI            FF  297.6  331.2  335.6  10.0  -28.6   6.7    +7.5  (no derate: +19.9)
   SI   row_act[4] -> drain_write_address[7]/SI    FF  296.2  328.2  392.3  10.0  -12.6   5.2   -66.7  (no derate: -39.7)
   SRAM drain_write_data[116] -> g_output[1] wd_in[52]
                                                   FF  284.4  332.9  341.7  10.0  -19.4  50.0   -49.4  (no derate: -29.5)
   port skip_tdata[61] -> u_skip_loader/hold[61]/D SS  423.7  452.8  488.8  10.0    0.0   3.2   -49.2  (no derate: -2.1)
   D    lanes[112] -> row_weights[48]/D            FF  285.9  331.5  330.8  10.0  -19.3   2.9    +7.2  (no derate: +26.5)
   head scan_in[16] -> fine_tdata[53]/SI           SS  423.7  434.3  491.3  10.0    0.0   5.6   -72.6  (the stage's worst)

The full reports are ``top_examples.rpt``.

Tile: classes and causes
------------------------

2,336 endpoints had less than the 20 ps margin. Their 3,608 buffers, with the power of tile 0 (an active tile):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - buffers
     - um2
     - mW (TT)
     - slack mean / worst
     - data
     - skew
     - lib. hold
     - OCV clock / data
     - need
     - margin alone
   * - scan SI from a tile flop
     - 1,643
     - 2,090
     - 152.4
     - 0.22
     - +10.0 / -8.1
     - 33.3
     - 2.5
     - 4.8
     - 4.3 / 1.7
     - 10.0
     - 1,500 (91%)
   * - register D from an input port
     - 431
     - 1,267
     - 92.4
     - 0.44
     - -13.3 / -31.6
     - 26.2
     - 11.0
     - 3.2
     - 14.0 / 1.3
     - 33.3
     - 100 (23%)
   * - register D from a tile flop
     - 259
     - 234
     - 17.1
     - 0.01
     - +12.6 / +1.7
     - 39.1
     - 2.5
     - 4.5
     - 7.6 / 2.0
     - 7.4
     - 259 (100%)
   * - scan_in and scan_en to their flops
     - 3
     - 10
     - 0.8
     - 0.00
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - no repaired endpoint behind the chain
     - 
     - 6
     - 0.4
     - 0.00
     - 
     - 
     - 
     - 
     - 
     - 
     - 

- **Scan SI** (58% of the buffers). The same short QN to SI hops as at the top. 91% of them were buffered for the 20 ps margin alone.
- **Input ports** (35% of the buffers, 66% of their power, since ``act_data`` and ``wgt_data`` toggle with the data). These are ``act_data`` to ``g_operand[*].operand_q`` (256), ``wgt_data`` to ``next_weight_q``, ``mult_q`` and ``shift_q`` (147), ``skip_data``, ``ctrl`` and ``rst_n``. The cause is the same constraint as at the top: ``-min 0`` against the mean-arrival register (``flow/sdc/dcv_tile.func.sdc``), with the capture 11 ps later than that reference and 14 ps of early and late derate on the reference latency. 165 of the 431 are worst at SS. In the top, these pins have room: the chains add 18 to 71 ps behind a pin (median 50 ps at FF, 4_cts with against without them), and the top's sign-off has at least 60.4 ps of hold slack at FF at the tiles' data and control pins (51.4 ps at ``scan_in``). Taking a pin's largest chain off its slack leaves at least +8.6 ps on every data pin of all 16 tiles, and -5.0 ps on ``scan_in[0]``. This is a lower bound.
- **Tile flops' D pins**. All 259 met hold with nothing added and were buffered for the margin alone.

Report lines, tile, before its repair:

.. code-block:: text

   SI   product_q[1] -> next_weight_q[16]/SI   FF  108.6  146.9  126.0  10.0  -4.9  3.7  +12.2  (no derate: +22.4)
   port act_data[113] -> operand_q[49]/D       SS  164.5  190.6  196.7  10.0   0.0  3.4  -19.5  (no derate:  -0.1)
   port skip_data[3] -> skip_q[3]/D            SS  164.5  186.8  205.4  10.0   0.0  3.0  -31.6  (no derate: -12.0)
   D    next_weight_q[25] -> current_weight_q[57]/D
                                               FF  105.4  142.1  120.4  10.0  -6.0  4.4  +13.3  (no derate: +22.7)

Why there are so many
---------------------

At both levels most hold buffers sit on paths that met hold without them:

- The margin. At the top, 3,084 SI and 473 D endpoints had a positive slack and were buffered only to reach 15 ps. In the tile, 1,500 SI and all 259 flop D endpoints were buffered only to reach 20 ps.
- The buffer's step. One ``BUFx2_R`` adds about 7 to 15 ps. After the repair the repaired endpoints sit at a median of 24.2 ps (top) and 28.9 ps (tile) on placement estimates, about 9 ps above the margin.
- Sign-off's room. The repaired endpoints keep a median hold slack at sign-off of about 25 ps at the top (worst +7.4 ps) and 28 to 37 ps in the tile (worst +15.6 ps).

Paths that truly fail need fewer buffers: the real misses of the top replayed with no margin take 4,361 buffers. They come from three places:

- The SRAMs' 50 ps hold.
- The input ports' ``-min 0`` against a derated reference latency.
- Scan and fan-out hops across clock branches, where clock OCV reaches 15 to 20 ps.

Neither the clock tree's skew in general nor the 10 ps uncertainty is the main cause. The nominal skew after CRPR is 2.5 to 3.6 ps on the scan hops and the tile's flop-to-flop paths, and 8 to 19 ps on the top's other classes.

Cheap fixes and their expected effect
-------------------------------------

Counts below are from replaying the tree stage's ``repair_timing`` in memory (the top's replay reproduces the flow's 10,521). Nothing was carried on to global route, route or sign-off, and the power figures for the variants are estimates: each class's measured power per buffer times a model of the class's count that agrees with the replayed totals within 1%.

.. list-table::
   :header-rows: 1

   * - change
     - top tree stage (flow 10,521, 767.0 um2)
     - tile tree stage (replay 3,544, 258.4 um2)
   * - margin 10 ps
     - 6,883, 501.8 um2 (-35%); hold-buffer power about 1.1 mW against 1.7 (estimate)
     - 1,810, 131.9 um2 (-49%); about 0.41 mW a tile against 0.67 (estimate)
   * - margin 5 ps
     - 5,532, 403.3 um2 (-47%)
     - 1,293, 94.3 um2 (-64%)
   * - margin 3 ps
     - 5,051, 368.2 um2 (-52%)
     - not replayed
   * - margin 0
     - 4,361, 317.9 um2 (-59%)
     - not replayed
   * - hold buffers ``HB*xp67`` allowed, margin kept
     - 5,922 (5,796 ``HB4xp67``), 600.7 um2 (-22% area)
     - 2,017, 205.9 um2 (-20% area)
   * - ``HB*xp67`` and margin 10 ps
     - 3,708, 374.9 um2
     - 1,095, 111.8 um2
   * - tile data inputs (``act_data``, ``wgt_data``, ``skip_data``, ``ctrl``) at ``-min 30`` ps
     - 
     - 2,731, 199.1 um2 at 20 ps; 1,066, 77.7 um2 at 10 ps
   * - SRAMs clocked about 50 ps early (not replayed)
     - removes most of the SRAM class's 2,420 buffers (176 um2, 0.35 mW)
     - 

- **Margin.** This is the cheapest change: one number in each ``config.mk``, ``HOLD_SLACK_MARGIN``, which ORFS reads at the tree stage and again at global route. The room comes from the same databases: over the repaired endpoints, sign-off's slack less the slack right after the tree-stage repair is at least -11.2 ps at the top (1% below -6.1, median +0.5) and at least -9.1 ps in the tile (1% below -5.7, median 0.0). So 10 ps leaves the worst at about -1 ps at the top and about +1 ps in the tile, before global route's repair (the same margin, on global-route parasitics) and the top's threshold-flavour ECO (3 ps, swaps only) act. 5 ps would leave some -5 ps misses to them. Expected effect at 10 ps in both: about 35,800 hold buffers on the chip instead of about 67,200 in the replays (-47%), about 4.5 mW less at TT (estimate), and 3,638 fewer cells in the top's tree stage. A run of both levels to sign-off would have to confirm the hold slack.
- **The kit's hold buffers.** ``HB4xp67`` gives more delay for its area, so the chains get shorter. The cost is one ``DONT_USE_CELLS`` exception, for the hold repair only; ``*xp*`` keeps the weak cells out everywhere else. Their power and their slew at sign-off were not measured.
- **The tile's input budget.** The top's sign-off shows that the tile's ``-min 0`` is about 50 to 60 ps pessimistic at the data pins. A minimum input delay set from the top's shortest spine to tile path, for example 30 ps, removes 813 buffers a tile at 20 ps (13,000 on the chip). It has to stay below the top's room: the lower bound above is +8.6 ps even without any of the chains.
- **SRAM hold.** The fakeram views' flat 50 ps is a generator placeholder, not a measured figure. A real SRAM's hold would change this class entirely. On this layout, the SRAM clock pins could be tapped about 50 ps earlier than the registers (useful skew) without harm: sign-off keeps at least 222.7 ps of setup at the SRAM inputs at SS, and the SRAM read paths keep 150.5 ps of hold at FF. This was not replayed.
- **Input ports of the top.** These are 709 buffers. Without any derate these paths have +13.2 ps on average (a need of 1.8 ps); the 37 ps of derate on the reference latency makes the rest. A reference-free ``-min`` (the mean latency as a number) or the derate taken off the reference would remove most of them. Whether that is right for the SoC's budget is a constraint decision, not a layout one.
- Reordering the scan chains by clock leaf after the tree would cut the worst SI hops (up to 96 ps between launch and capture clock with the derates). Most SI buffers are for the margin, though, so on its own it saves little.

Estimated and not run
---------------------

- **Measured:** the hold buffers' counts, areas and classes; the timing parts; and power at TT with the sustained workload (flat STA on routed parasitics; the top's figure agrees with sign-off's table).
- **Estimated:** each variant's power. Each variant's sign-off slack is inferred from the estimate-to-sign-off offsets above, not run.
- **Rebuilt, not saved by the flow:** the tile's pre-repair state, by taking the buffers out of ``4_cts.odb``. The check on the top shows this is within 1% of the saved state.
- **Attribution:** buffers are assigned to endpoints through the STA's fan-out from each chain's end pin. A buffer shared between classes is split evenly.
- **Not run:** global route, route, ECO or sign-off of any variant; the early SRAM clock; scan reordering; the power of ``HB4xp67`` chains.
