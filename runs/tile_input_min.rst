The tile's input minimum against flat timing
============================================

The tile's constraints give the data and control inputs (``act_data``, ``wgt_data``, ``skip_data``, ``ctrl``) a minimum input delay of ``spine_min`` against the tile's reference register, 30 ps from commit 4a2a40a and 20 ps from commit 543ab96. This record measures how much of that the top delivers, in flat timing of release 1.0's databases (the clean build at commit 6e75a9f, equal to the release build at f250bc3): the top's and the tile's ``6_final.v`` and ``6_final.spef``, and the tile's ``6_final.odb``. The figures do not depend on ``spine_min``. The flat timing script is that of this change. Nothing was built or signed off.

The rule
--------

Timed alone, the tile launches such an input at its reference register's early clock latency, counted from the tile's clock port, plus ``spine_min``. For the tile alone to be no more optimistic than flat timing, path by path, the flat data must arrive no earlier than that, counted from the late clock at the tile's clock pin, once the flat hold check's reconvergence credit is given back. So the budget that the top delivers at a pin is:

.. code-block:: text

   budget = earliest data arrival at the pin (early derates)
          - latest clock arrival at the tile's clock pin (late derates)
          - reference register's early clock latency in the tile alone
          + reconvergence credit of the launching register and the tile

The first version of the check took the pin's earliest arrival less the late clock at the tile's reference register in flat timing. That counts the whole clock latency inside the tile once early and once late, and gives no credit, so it asked the top for about 20 ps more than the tile alone uses.

The terms are taken as follows:

- The arrival is taken at the loads of the pin's net inside the tile, the least over the loads.
- A hierarchical pin has no arrival in the flat graph, so the earliest load of the clock net inside the tile stands in for the tile's clock pin (``delaybuf_13_clk/A`` on every tile, 2.1 ps before ``clkbuf_0_clk/A`` on tile 2 at FF). Any load lies behind the pin on the same wire, so this leans to the safe side by that load's wire delay.
- The early latency comes from the session of the tile alone that the check already starts for the reference register's name, at the same corner and in the same mode.
- OpenSTA keeps one arrival for each launching register's clock path (the tag's CRPR pin). For each such arrival the check walks the launching clock path and the tile's clock path from the clock port, takes the last pin they share, and credits the late less the early clock arrival there, which is how the hold check computes it. The credit is therefore exact for every arrival, without a path search per pin. On each tile's least pin the check asks OpenSTA for the hold path from the launching register through that pin and stops (status 2) if its reconvergence pessimism differs from the credit by more than 0.02 ps. It agreed on all 16 tiles in every session that was run.

Every one of the 4,944 pins takes its credit at ``clock_trunk_2/Y``, the point where the spine's clock and the 16 tiles' clock part. The credit is 10.66 ps at SS and 7.13 ps at FF. At FF an earlier search of the worst hold path through each of the 1,168 pins of tiles 0 to 3 gave the same credit in about 15 minutes, where the check takes 33 s for all pins.

What was run
------------

.. list-table::
   :header-rows: 1

   * - step
     - how
   * - tile's reference register
     - ``openroad``, the tile's ``6_final.odb`` and ``6_final.spef`` with the kit's Liberty of one corner and the tile's constraints of each mode, the pin that ``at_mean_arrival clk`` gives and its early and late latency, four sessions with the first check. The check's own session of the tile alone, in ``sta`` on ``6_final.v``, gets the same pins and early latencies.
   * - tile inputs, flat
     - ``scripts/flat_sta.tcl`` as ``make flat-timing`` runs it, ``func`` at FF and SS and ``shift`` at FF, ``sta`` on 2 threads, about 8 minutes each. A wrapper outside the repository ran the script and then wrote every pin's figure and the late clock at each tile's reference register.
   * - reset and scan inputs
     - the same at FF in ``func``, with copies of ``dcv_tile.func.sdc`` outside the repository that give ``rst_n`` and the scan inputs the ``spine_min`` as well, first both scan inputs and then ``scan_in[0]`` only
   * - bad inputs
     - ``make flat-fail``
   * - before
     - the figures of the first version of the check, on the same databases

Reference registers
-------------------

.. list-table::
   :header-rows: 1

   * - corner
     - tile alone, both modes
     - early / late, tile alone (ps)
     - late in flat, 16 tiles (ps)
   * - SS
     - ``g_next_weight[4].next_weight_q[12]``
     - 161.6 / 190.5
     - 419.6 to 429.0
   * - FF
     - ``u_requant/scaled_low_q[12]``
     - 104.6 / 122.9
     - 296.1 to 305.0

These are the pins in sign-off's effective constraints of the tile at SS and FF. In ``shift`` the tile alone needs the scan enable held at the scan flops' SE pins, as the flat session holds it. With the enable on the port, OpenSTA stops the clock at every gate, and ``at_mean_arrival`` picked ``load_enable_q[0]`` among the 52 ungated registers. A flat session cannot pick the same register by the same rule, since the registers nearest the mean lie within 0.01 ps of each other and the clock edge that the top delivers at the tile pin reorders them, so the check takes the name from the tile alone.

Result
------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - least (ps)
     - pin
     - median (ps)
     - pins below 30 ps
   * - ``func`` SS
     - 70.0
     - ``g_tile[0].u_tile/act_data[62]``
     - 122.2
     - 0 of 4,944
   * - ``func`` FF
     - 24.7
     - ``g_tile[2].u_tile/wgt_data[1]``
     - 56.6
     - 40 of 4,944
   * - ``shift`` FF
     - 24.7
     - as ``func``, at every pin
     - 56.6
     - 40 of 4,944

By class at FF in ``func`` (inner tiles are 0, 2, 4, 6, 8, 10, 12 and 14, beside the spine):

.. list-table::
   :header-rows: 1

   * - inputs
     - pins
     - least (ps)
     - least, inner / outer tiles (ps)
     - median (ps)
     - below 30 ps
     - least at SS (ps)
   * - ``ctrl``
     - 208
     - 29.5 (tile 0, ``ctrl[11]``)
     - 29.5 / 51.7
     - 53.1
     - 1
     - 73.4
   * - ``act_data``
     - 4,096
     - 24.9 (tile 0, ``act_data[62]``)
     - 24.9 / 39.6
     - 56.7
     - 18
     - 70.0
   * - ``wgt_data``
     - 512
     - 24.7 (tile 2, ``wgt_data[1]``)
     - 24.7 / 47.0
     - 54.9
     - 20
     - 70.3
   * - ``skip_data``
     - 128
     - 29.2 (tile 0, ``skip_data[7]``)
     - 29.2 / 47.7
     - 64.1
     - 1
     - 72.6

The 40 pins below 30 ps at FF are all on tiles 0, 2 and 4: 19 ``wgt_data`` and 6 ``act_data`` pins of tile 2 from 24.7 ps, 8 pins of tile 0 from 24.9 ps and 7 pins of tile 4 from 26.2 ps. The lowest:

.. code-block:: text

   24.7  g_tile[2].u_tile/wgt_data[1]      26.2  g_tile[4].u_tile/act_data[64]
   24.9  g_tile[0].u_tile/act_data[62]     26.3  g_tile[2].u_tile/wgt_data[9]
   25.0  g_tile[2].u_tile/wgt_data[31]     27.2  g_tile[2].u_tile/wgt_data[25]
   26.1  g_tile[2].u_tile/wgt_data[3]      27.5  g_tile[2].u_tile/wgt_data[14]

   least by tile at FF
        0: 24.9   1: 46.5   2: 24.7   3: 43.9   4: 26.2   5: 43.6   6: 32.1   7: 39.6
        8: 31.1   9: 55.2  10: 36.3  11: 56.9  12: 35.8  13: 46.3  14: 40.2  15: 48.3

Before and after, on the same databases and pins:

.. list-table::
   :header-rows: 1

   * - 
     - first check
     - this check
   * - least at FF
     - 4.8 ps
     - 24.7 ps
   * - least at SS
     - 42.8 ps
     - 70.0 ps
   * - pins below 20 ps at FF
     - 515
     - 0
   * - pins below 30 ps at FF
     - 1,606
     - 40
   * - median at FF
     - 36.8 ps
     - 56.6 ps
   * - ``make flat-timing`` at 20 ps
     - fails at FF in both modes
     - passes

Of the 19.9 ps between the two rules on ``wgt_data[1]`` of tile 2, 12.8 ps comes from the tile's clock latency to its reference register, 117.3 ps late in flat timing against 104.6 ps early in the tile alone, and 7.13 ps is the credit. The path, flat at FF in ``func`` (hold path to the flop behind the pin, from the first check's reports):

.. code-block:: text

   Delay    Time   Description
    0.77  261.46 ^ u_wgt_fanout/g_row[1].row_weights[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   29.64  291.10 ^ u_wgt_fanout/g_row[1].row_weights[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   13.94  305.04 v u_wgt_fanout/_2227_/Y (INVx1_ASAP7_75t_R)
   20.32  325.37 v g_tile[2].u_tile/hold1795/Y (BUFx2_ASAP7_75t_R)
   ...
   -7.13  308.50   clock reconvergence pessimism
           60.08   slack (MET)

The data reaches ``hold1795/A``, the first cell behind the pin, at 307.0 ps. The late clock reaches ``delaybuf_13_clk/A`` at 184.9 ps, and the tile alone's early latency is 104.6 ps, so the budget is 307.0 - 184.9 - 104.6 + 7.1 = 24.7 ps.

Reset and scan
--------------

At FF in ``func``, with a copy of the tile's constraints that gives these inputs ``spine_min`` as well:

.. list-table::
   :header-rows: 1

   * - input
     - driven from
     - pins
     - first check (ps)
     - this check (ps)
   * - ``rst_n``
     - the reset's row register in the spine
     - 16
     - 55.8 (tile 14) and above
     - 75.6 (tile 14) and above, 7.13 of it credit
   * - ``scan_in[0]``
     - the top's ``scan_in`` port of the tile's number, through buffers
     - 16
     - -7.8 (tile 10), 4.0 (tile 14), 23.2 and above
     - 4.8 (tile 10), 16.6 (tile 14), 35.6 and above, no credit
   * - ``scan_in[1]``
     - the tile's own ``scan_out[0]``
     - 16
     - -5.8 to -7.1, every tile
     - not measured, see below

``scan_in[0]`` comes from a top port whose own minimum input delay is 0, so it has no launching register and no credit, and it reaches tile 10 before the late clock at that tile's reference register. ``scan_in[1]`` is launched by a register of the same tile, whose clock path shares the tile's own tree with the capturing flop beyond the tile's clock pin, so the rule does not apply to it. Given ``spine_min`` on all scan inputs, the check stopped with status 2 on it:

.. code-block:: text

   FLAT CANNOT RUN: the credit from g_tile[1].u_tile/u_requant/quant_q[7]$_SDFF_PP0_/CLK through g_tile[1].u_tile/scan_in[1] is 22.634 ps, where its hold path takes 39.150 ps

The scan inputs therefore keep 0. ``scan_en`` is held constant in both modes and starts no path. The reset has room, but it is one pin a tile with its own short hold chain behind it.

Port budgets in the flat session
--------------------------------

The top's port budgets count from ``at_mean_arrival``'s register. Sign-off opens the top with the tiles and SRAMs as macros, which that procedure leaves out of the mean. In the flat ``sta`` session the tile flops joined the mean, and the budgets counted from a tile flop. The flat script now restricts the register search to the top's own registers while the top's constraints are read: 6,186 of 38,422 register clock pins, the same count as sign-off's sinks. The port budgets now count from sign-off's pins in every mode.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - flat before: reference, early / late (ps)
     - flat now and sign-off: reference, early / late (ps)
   * - ``clk`` SS
     - ``g_tile[3].u_tile/u_dot/g_product[3].g_lane[4].product_q[6]``, 367.5 / 429.7
     - ``u_result_path/g_row[4].row_skip[13]``, 391.9 / 451.2
   * - ``clk`` FF
     - ``g_tile[13].u_tile/g_next_weight[4].next_weight_q[16]``, 260.6 / 301.0
     - ``u_act_fanout/g_row[6].row_act[22]``, 268.4 / 308.5
   * - ``cfg_clk``
     - 
     - ``u_regs/u_cfg/read_data_q[16]``

The reference's midpoint moves 7.6 ps later at FF and 22.9 ps later at SS. Worst slack, flat against sign-off of the top (tiles by their views), in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - flat before, setup / hold
     - flat now, setup / hold
     - sign-off, setup / hold
   * - ``func`` SS
     - +25.7 / +20.9
     - +4.2 / +32.3
     - +4.2 / +32.3
   * - ``func`` FF
     - +159.1 / +1.2
     - +151.6 / +5.0
     - +151.6 / +7.3
   * - ``shift`` SS
     - +101.8 / +20.9
     - +101.8 / +32.3
     - +101.8 / +32.3
   * - ``shift`` FF
     - +437.5 / +1.2
     - +437.5 / +5.0
     - +437.5 / +7.3

Hold at FF in ``func`` on the port paths that were the flat worst:

.. list-table::
   :header-rows: 1

   * - path
     - flat before (ps)
     - flat now (ps)
     - sign-off (ps)
   * - ``scan_in[16]`` to ``u_output_packer/fine_tdata[61]/SI``
     - +1.2
     - +9.06
     - +9.06
   * - ``coarse_tdata[44]`` to ``u_coarse_loader/hold[44]/D``
     - +1.8
     - +9.63
     - +9.63
   * - ``coarse_tdata[59]``, ``[60]``, ``[63]`` to ``hold[N]/D``
     - +2.2, +2.5, +3.5
     - +10.06, +10.38, +11.32
     - +10.06, +10.38, +11.32

``make flat-clock``, which reads the constraints in the same way, still gives the release's insertion of 460.5 ps and skew of 85.5 ps. The flat worst hold at FF is now +5.0 ps, from ``g_tile[14].u_tile/u_requant/result_q[1]`` to ``u_result_path/g_row[7].row_result[1]/D``, a path launched inside a tile, which sign-off times through the tile's view at +7.9 ps. The flat worst setup at SS, +4.2 ps from ``skip_tvalid`` to ``u_skip_loader/g_entry[2].u_cg_entry/u_icg``, is sign-off's worst setup path.

The check
---------

``make flat-timing`` compares each mode and corner's least figure with ``spine_min``, read from the tile's constraints of the mode together with the ports that take it. It fails (status 1) naming the pin, and a pin it cannot measure stops it with status 2. The session of the tile alone that gives the reference register and its early latency takes about 30 s, and the pins about 35 s. The check prints each tile's clock entry, late arrival, credit and common clock pin, then the least figure by class. At FF in ``func`` on release 1.0's databases:

.. code-block:: text

   Tile reference register u_requant/scaled_low_q[12]$_DFF_P_/CLK, early clock latency 104.55 ps, from the tile alone (32 s)
   Tile               Clock entry                        Late (ps)  Credit (ps)  Common clock pins
   g_tile[2].u_tile   g_tile[2].u_tile/delaybuf_13_clk/A     184.9  7.13-7.13   clock_trunk_2/Y
   Inputs           Pins   Least (ps)  Pin
   ctrl[*]           208         29.5  g_tile[0].u_tile/ctrl[11]
   act_data[*]      4096         24.9  g_tile[0].u_tile/act_data[62]
   wgt_data[*]       512         24.7  g_tile[2].u_tile/wgt_data[1]
   skip_data[*]      128         29.2  g_tile[0].u_tile/skip_data[7]
   Least tile input budget 24.7 ps at g_tile[2].u_tile/wgt_data[1], spine_min 20 ps (446 s)
   FLAT TIMING PASS: fast func

``make flat-fail`` passes, each check failing on its bad input. The good tile's input gets 79.5 ps at SS (10.51 ps of it credit at the top's clock root buffer), so the bad budget went from 50 ps to 90 ps:

.. code-block:: text

   good_clock.rpt:FLAT CLOCK PASS: insertion 156.6 ps, skew 62.3 ps
   good_timing.rpt:FLAT TIMING PASS: slow func
   missing_timing.rpt:FLAT CANNOT RUN: the session of the tile alone stops: cannot read .../cases/missing.spef
   optimistic_timing.rpt:FLAT TIMING FAIL: slow func, tile input g_tile[0].u_tile/d budget 79.5 ps, below spine_min 90 ps
   renamed_timing.rpt:FLAT CANNOT RUN: the session of the tile alone stops: read_sdc reports: Warning 366: dcv_tile_renamed.sdc line 24, port 'data' not found.
   skewed_clock.rpt:FLAT CLOCK FAIL: skew 276.3 ps not under 100 ps
   slow_timing.rpt:FLAT TIMING FAIL: slow func, negative setup slack
   unannotated_timing.rpt:FLAT CANNOT RUN: 2 loaded drivers without parasitics, first g_tile\[0\].u_tile/first_q/QN

Not done
--------

- ``make flat-timing`` itself was not run. ``func`` at SS and FF and ``shift`` at FF ran the same script through the wrapper, and ``shift`` at SS did not run. ``shift`` at FF gives the same figure as ``func`` at every pin, as both did at both corners with the first check. The ``func`` sessions ran the script before a last rename of local variables in the tile input loop, ``shift`` and ``make flat-fail`` ran it as it stands.
- The rule assumes that the tile's clock latency behind its clock pin is no longer in flat timing than in the tile alone, which depends on the edge at the tile pin, and the tile alone takes that edge from its driving cell. The flat late latency from ``delaybuf_13_clk/A`` to the reference register is 116.7 to 117.9 ps on the 16 tiles at FF and 177.3 to 179.0 ps at SS, against 122.9 ps and 190.5 ps from the clock port in the tile alone, so it holds for the reference register. The other capturing flops were not compared.
- The typical corner was not measured. Reset and scan were measured at FF in ``func`` only.
- The tile flow reads its constraints at both corners at once, where ``at_mean_arrival`` may pick another register than at one corner. That pick was not compared.
- The consistency stop between the credit and OpenSTA's hold path was seen to fire only on ``scan_in[1]`` above, which is no case in ``make flat-fail``.
