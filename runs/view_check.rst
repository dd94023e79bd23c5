Timing views against the netlist
================================

The top times its 16 tiles by the tile's Liberty view (``dcv_tile_slow.lib``, ``_typical`` and ``_fast``), and an SoC will time ``dcv`` by the hand-off models ``dcv_slow.lib``, ``dcv_typical.lib`` and ``dcv_fast.lib``. Both come from ``write_timing_model``, which writes one scalar setup and hold value for each input and a clock-to-output table for each output, measured at an ideal edge with the derates set aside. The record "The tile view against flat timing at the tile pins" showed that this makes the top's view of the tile up to 66 ps optimistic in setup. This record describes how the views are written now, the own check that compares them with flat timing, and the runs of both on release 1.0's databases (the clean build at 6e75a9f).

How the views are written
-------------------------

Each view is still written in a session of its own for each corner, from a constraint file without a driving cell, and ``write_timing_model`` still writes the model. ``scripts/view_check_margins.tcl`` then measures every check and clock-to-output arc again in the same session and writes the measured values in place of the writer's. ``flow/dcv_tile/views.tcl`` does this for the tile views, and ``flow/dcv/handoff.tcl`` for the block's hand-off models.

- The slew range is that of the kit's cell libraries: the first index of their delay tables (5 ps) and their least ``max_transition`` (320 ps), in each corner. Every input of both kinds of view now carries ``max_transition : 320``. The block models had none before.
- Setup is measured with the data at 320 ps and the clock at 5 ps, hold with the data at 5 ps and the clock at 320 ps. Each value is the margin as the writer defines it (data delay from the pin, less the capture clock's delay, plus the library check) with the 5% derates on, because the integrating level never derates a check. A value keeps the larger of the writer's and the measured one.
- The late clock-to-output is measured with the clock at 320 ps and the early one with the clock at 5 ps, both without the derates, because the integrating level derates the view's arcs as it derates any cell's (sign-off requires 5% on every cell). Each output now has two clock-to-output arcs. The early one is marked ``min_delay_arc`` and carries an SDF condition of its own, because OpenSTA keeps only one of two arcs with the same pins, role and condition; a timer then takes the later arc for setup and the earlier for hold.
- The tile's outputs are measured at each of the seven loads of the writer's tables (1.44 to 92.16 fF) and with no load. The late arc takes the arrival and slew at each load. The early arc takes those with no load at every load, because ``scan_out[1]`` is driven over a 9 fF wire inside the tile, and with the load lumped at the pin the early arc came out up to 18 ps later than flat timing at the top's loads.
- The block's outputs are measured at the 10 fF of the constraints and the writer's tables are moved to that arrival. The parasitics are read again after the writer, since the timer keeps the nets' reduced models from the writer's run at no load, which the restored load does not reach (without it the late arc of ``skip_tready`` came out 46 ps early).
- The block's inputs keep the port budgets of the functional constraints, because each margin counts from the port's own arrival.

A tile view now takes about 5 minutes a corner on 2 threads (about 2.5 minutes without the loads) and a block model about 3 minutes.

The check
---------

``make view-check`` times the top in eight sessions, one after another on 2 threads, and compares them at every tile pin (16 tiles, 324 pins each):

- Top by the views: ``openroad`` with the kit's libraries, the tile view of the corner, the top's ``6_final.odb`` and ``6_final.spef``, and ``flow/sdc/dcv.MODE.sdc`` read after ``set clock_tree_built 1``, as sign-off reads them. About a minute each.
- Flat: ``load_flat_design`` of ``scripts/flat_sta.tcl`` (top netlist, 16 tile netlists and both SPEF files) in ``sta``, 6 GB. A flat session took 6 to 8 minutes in ``shift`` and 11 to 14 in ``func``, of which 5 to 7 measure the block's ports (below).

Setup is compared at SS and hold at FF, in ``func`` and ``shift``. A pin's slack is the worst slack of the paths through it: at an input, in the view the slack of its check, flat the worst at the loads of its net inside the tile; at an output, the worst at the loads its net reaches outside the tile. The check fails (exit 1) when a pin's slack by the view exceeds its flat slack by more than 1 ps, or when the view leaves untimed a pin that flat timing times, and lists the worst pins. A missing file, a session that stops or an unread line gives exit 2.

Both sides count the port budgets from the same registers. The top by the views chooses them as sign-off does (``at_mean_arrival``, with the tiles and SRAMs left out as macros), and the flat sessions take the same pins instead of choosing their own, so the flat reference's tile flops play no part. On release 1.0's databases these are ``u_result_path/g_row[4].row_skip[13]$_DFF_P_`` at SS and ``u_act_fanout/g_row[6].row_act[22]$_DFF_P_`` at FF for ``clk`` and ``u_regs/u_cfg/read_data_q[16]$_SDFF_PN0_`` for ``cfg_clk``, the registers of sign-off's effective constraints in both modes. In ``shift`` both sides hold the scan enable at the scan flops' SE pins rather than at the port, as the flat timing script does, because OpenSTA passes no clock through a clock gate whose test enable is held at 1 (sign-off lifts the gates' conditions in its own copy of the kit's libraries instead).

The flat ``func`` sessions also measure the block's ports, with the driving cells of the constraints held back until then: every setup margin at SS with the data at 320 ps and the clock at 5 ps, every hold margin at FF the other way round, and the late (SS, clock at 320 ps) and early (FF, clock at 5 ps) arrival at every output, all with the derates and the constraints' 10 fF. ``make view-check-models`` compares the hand-off models with these, once ``make handoff-views`` has written them. A model's check must not be smaller than the measured margin, and its clock-to-output arcs, taken at 10 fF and derated by 5%, must not be later (late) or earlier (early) than the measured arrival, each by more than 1 ps. Margins count from the port and arrivals from the clock edge at ``clk`` or ``cfg_clk``, which is the model's own reference, so no port budget enters the comparison.

Its first run on release 1.0's databases, with all eight sessions, took 41.6 minutes beside two trial builds on 14 threads.

Results on release 1.0's databases
----------------------------------

All runs read the top's and the tile's ``6_final`` databases of the clean build at 6e75a9f (``clean3-build``), from the working tree at a802baf with the files of this change. The old views are release 1.0's tile views (``flow/views/dcv_tile``) and hand-off models (``handoff``). The new ones were written by the scripts of this change from the same databases into a scratch folder: the tile views from the tile's ``6_final.odb`` and ``6_final.spef``, then the hand-off models from the top's, reading the new tile views. Each flat session ran once and served both sets of views, since both chose the same registers.

With the old views the check fails: 14,524 pin values over both modes are more than 1 ps optimistic, the data inputs (``act_data``, ``wgt_data``, ``skip_data``, ``ctrl``) by 48 to 63 ps in setup at SS and 7 to 11 ps in hold at FF. With the new views it passes, every tile pin by the views reading at least 3.5 ps (hold) and 13.4 ps (setup) below its flat slack. The top's worst slack at the tile pins, in ps (``func``):

  ===========  =====  ========  ========  ========  ========  ========  ========
  pin class    pins   setup SS  setup SS  setup SS  hold FF   hold FF   hold FF
                      old view  new view  flat      old view  new view  flat
  ===========  =====  ========  ========  ========  ========  ========  ========
  act_data     4,096  +341.2    +262.2    +295.1    +73.6     +58.7     +69.4
  wgt_data     512    +420.3    +340.8    +369.3    +65.2     +50.1     +60.1
  skip_data    128    +408.5    +328.8    +377.0    +72.2     +57.1     +68.1
  ctrl         208    +456.6    +374.6    +426.2    +70.1     +54.1     +65.8
  rst_n        16     +239.6    +159.8    +195.2    +128.0    +111.3    +125.0
  scan_in[0]   16     untimed   untimed   untimed   +58.5     +43.4     +55.8
  scan_in[1]   16     +709.0    +605.2    +711.7    +82.8     +62.0     +87.3
  result_data  112    +505.5    +483.6    +498.6    +7.9      -7.4      +5.0
  scan_out[0]  16     +709.0    +605.2    +711.7    +82.8     +62.0     +87.3
  scan_out[1]  16     +74.2     +18.0     +62.5     +80.1     +67.4     +84.0
  ===========  =====  ========  ========  ========  ========  ========  ========

The largest difference of a pin's slack by the view from its flat slack in each class, in ps (positive where the view is optimistic):

  ===========  ==============  ==============  ==============  ==============
  pin class    setup SS, old   setup SS, new   hold FF, old    hold FF, new
  ===========  ==============  ==============  ==============  ==============
  act_data     +62.5           -16.6           +9.9            -6.1
  wgt_data     +61.0           -17.8           +9.0            -6.0
  skip_data    +58.8           -19.0           +7.3            -7.9
  ctrl         +48.1           -32.3           +10.5           -5.9
  rst_n        +45.9           -33.9           +4.1            -12.6
  scan_in[0]   +47.5 (shift)   -30.3 (shift)   +3.5            -11.6
  scan_in[1]   -2.7            -106.5          -4.6            -25.3
  result_data  +14.0           -13.4           +5.6            -3.5
  scan_out[0]  -2.7            -106.5          -4.6            -25.3
  scan_out[1]  +17.8           -44.5           +1.4            -5.2
  scan_en      +19.4 (shift)   -78.4 (shift)   -53.2 (shift)   -69.2 (shift)
  ===========  ==============  ==============  ==============  ==============

``shift`` gives the same differences as ``func`` at every pin that both time. Its setup slacks are 4,000 ps higher (a 5 ns period), and it also times the setup of ``scan_in[0]`` and both checks of ``scan_en``, which ``func`` holds at 0.

The tile's outputs need the second clock-to-output arc. With the old views, whose single arc is the late arrival at an ideal clock edge, ``result_data`` was 14.0 ps optimistic in setup and 5.6 ps in hold, and ``scan_out[1]`` 17.8 ps in setup. ``scan_out[0]`` feeds the same tile's ``scan_in[1]`` through the top's netlist, and that pair was 2.7 ps (setup) and 4.6 ps (hold) pessimistic with the old views on this database, not the 27.7 ps of hold gap of the earlier record, which was taken on an earlier top with other constraints. With the new views the pair reads 106.5 ps and 25.3 ps below flat, since neither the view's arc nor its check can credit the clock path common to the two flops inside the tile.

The pessimism costs hold at the result path. With the new views the top's hold at FF reads -7.4 ps on ``result_data[3]`` of tile 10 (flat +7.7 ps, old view +10.7 ps) and is negative on 26 of the 112 timed ``result_data`` pins, because the early arc is taken with no load outside the tile. The top built with these views would buffer those paths. Setup keeps at least 18.0 ps (``scan_out[1]``) at the tile pins.

The hand-off models against the full netlist, as the largest error of each port class, before (release 1.0's hand-off) and after (written by this change from the new tile views), in ps (positive where the model is optimistic):

  ==================  =================  =================  ================  ================
  ports               setup SS           late clock to      hold FF           early clock to
                      before / after     output, SS         before / after    output, FF
  ==================  =================  =================  ================  ================
  coarse_t*           +96.7 / +0.0       +43.4 / -0.1       +30.5 / +0.0      -2.0 / +0.1
  skip_t*             +94.5 / +0.0       +91.9 / +0.0       +29.7 / +0.0      -26.8 / +0.0
  fine_t*             +98.8 / +0.0       +34.7 / +0.1       +27.4 / +0.0      +10.7 / +0.0
  reg_*               +76.5 / +0.0       +28.4 / +0.1       +13.9 / +0.0      +3.5 / +0.0
  rst_n, cfg_rst_n    +87.2 / +0.0                          +27.0 / +0.0
  scan_in                                                   +29.7 / +0.0
  scan_out                               +85.2 / -0.0                         +8.1 / +0.0
  ==================  =================  =================  ================  ================

The new models match the netlist to 0.1 ps at the ports that the top's own registers serve, because the measurement counts the same paths. The ``scan_out`` and ``scan_in`` ports that reach the tiles read up to 51.9 ps (late) and 34.8 ps (early) pessimistic, as the tile views do.

Report lines, old views:

.. code-block:: text

   14524 values where the view is more than 1.0 ps optimistic, worst first:
         +62.5  g_tile[9].u_tile/act_data[224] (setup, slow, func)  (view +491.7, netlist +429.3)
         +62.4  g_tile[9].u_tile/act_data[224] (setup, slow, shift)  (view +4491.7, netlist +4429.3)
         +62.1  g_tile[1].u_tile/act_data[230] (setup, slow, shift)  (view +4522.9, netlist +4460.7)
   VIEW CHECK FAIL

New views:

.. code-block:: text

   hold at fast, func: 5136 timed tile pins
   pin class      tiles   pins  view worst  flat worst   gap max  gap median
   result_data    inner     56        -7.4        +5.0     -10.3       -14.9
   result_data    outer     56        +2.4       +25.0      -3.5        -7.7
   port budgets of clk count from u_act_fanout/g_row[6].row_act[22]$_DFF_P_/CLK (fast, func)
   VIEW CHECK PASS: no view is more than 1.0 ps optimistic

The check's bad inputs (``make view-check-cases``) are a top with two small tiles, each with two hold buffers behind its input and a buffer in front of its output. Views written by ``views.tcl`` pass. Views written as the release's were fail with ``q`` 38.6 ps optimistic in setup and ``d`` 5.3 ps in setup and 3.8 ps in hold, and views with hold and the early clock-to-output taken at a 270 ps edge fail with ``q`` 13.7 ps optimistic in hold.

Not run or not covered
----------------------

- The top was not rebuilt or signed off with the new views, so neither the top's repair nor sign-off has seen them.
- The typical corner, hold at SS and setup at FF were not compared.
- The block models' clock-to-output arcs were compared at the constraints' 10 fF only, and their tables follow the writer's load slope elsewhere. The tile views were measured at every load of their tables.
- Input-to-output combinational arcs are written by the writer from the late arrival alone and are not measured again. Neither level has one today.
- The check does not compare the clock tree arcs of the views (``min_clock_tree_path``, ``max_clock_tree_path``), which no timing check uses.
- The block's ports are measured in the flat sessions by the same procedure that writes the models, so that comparison shows the model's error against the full netlist but would not show a fault in the procedure itself. The tile pins are compared by ordinary slacks, independent of it.
- The flat sessions load the same design as the four of ``make flat-timing``, and neither check uses the other's sessions.
