Power by gate-level activity in every tile
==========================================

The block's power was measured on release 1.0's databases, the clean build at commit 6e75a9f, which equals the release build at f250bc3: the top's ``build/flow/dcv/results/asap7/dcv/base`` and the tile's ``build/flow/results/asap7/dcv_tile/base``, each ``6_final.v`` and ``6_final.spef``. The scripts were those of this change, run from a clone with the databases read in place. ``make power-ratios`` gave the SS figures and ``make power-measure`` with ``make power-reports`` the TT ones, each in its own work folder, both at ``nice -n 10`` on 2 threads. Until now the timer spread the RTL's register activity through the tiles' logic, which gave 568.2 mW at full load at TT against sign-off's 253.0 mW.

Method
------

- The RTL bench runs ``workload``, ``idle`` and ``mask`` as before, each first in full to read its window and then again to dump the window's activity. In that second run a writer bound into ``dcv_tile`` (``scripts/power_ratios.sv``) also writes every pin of each of the 16 tile instances at every falling clock edge, from time zero to the window's end.
- One Verilator build of the final tile netlist, with its hold buffers and clock tree, serves all 48 tile runs. The cell models are the kit's RVT Verilog, renamed for the L and SL cells. ``SDFHx1`` and ``ICGx2`` have zero-delay models of their own (``scripts/power_cells.sv``), because the kit builds its sequential cells from UDP tables that Verilator does not read.
- Each tile run is driven from its own tile's pin dump and compares ``result_data`` with the RTL's at every falling edge after the tile's reset. A mismatch stops the measurement with the first one printed. ``scan_out`` is not compared, since the RTL holds it at zero until layout stitches the chains. ``scan_in[1]`` takes the tile's own ``scan_out[0]``, as in the top.
- The run's SAIF holds every tile net over the window. In a zero-delay run a pin has its net's activity, so the timer sets each net's toggle rate and duty on every connected leaf pin of the tile, in the same session as the top and with the tile's SPEF. Every one of the 95,541 pins of each tile was set in every run (1,528,656 per run). On the 314 pins of each tile's clock network the timer keeps its own clock activity, as in sign-off's power check. The top keeps the RTL activity on its registers, clock gates, SRAM outputs and inputs.
- ``read_saif`` was not used. OpenSTA's SAIF reader stops with a syntax error at an instance name that holds a ``/``, and 22,746 of the tile's 29,136 cells have such names from the flattened hierarchy.

Every tile run matched the RTL: 30,899 cycles compared in each tile in ``workload``, 10,853 in ``idle`` and 10,031 in ``mask``.

Tile 0 against sign-off
-----------------------

Sign-off's tile check runs the tile netlist in place of tile 0 in the whole ``workload`` run, from time zero to the bench's end at 30,987 ns, at TT. For the same span the RTL bench was run once more with its pin dump to the end, and tile 0's gate-level run counted from time zero. The tile alone, with sign-off's port driver and load, then gives sign-off's figure. The block's figure is 9.0% higher only because it is taken over the job's window. The tile-alone rows come from a probe session, not committed: OpenSTA with the tile's netlist and SPEF, the TT libraries, a 1 ns propagated clock, ``BUFx4`` drivers and 4 fF loads, and the net activity set on the pins as ``scripts/power_ratios.tcl`` sets it.

.. list-table::
   :header-rows: 1

   * - tile 0 at TT
     - span of ``workload``
     - ports
     - power
   * - sign-off's tile check
     - 0 to 30,987 ns
     - ``BUFx4`` driver, 4 fF load
     - 10.886 mW
   * - this method, tile alone
     - 0 to 30,986 ns
     - ``BUFx4`` driver, 4 fF load
     - 10.888 mW
   * - this method, tile alone
     - 2,772 to 30,942 ns (the job)
     - ``BUFx4`` driver, 4 fF load
     - 11.861 mW
   * - this method, in the block
     - 2,772 to 30,942 ns
     - the top's drivers and loads
     - 11.863 mW

The first 2,772 ns hold the reset and the weight load, during which the multipliers are still.

Each tile
---------

Power in mW of each tile, from its own gate-level run. Tile t computes output channel t. The half-masked job stops channels 8 to 15.

.. list-table::
   :header-rows: 1

   * - tile
     - ``workload`` TT
     - ``workload`` SS
     - ``idle`` SS
     - ``mask`` SS
   * - 0
     - 11.863
     - 10.647
     - 1.756
     - 7.271
   * - 1
     - 11.744
     - 10.548
     - 1.755
     - 7.356
   * - 2
     - 11.866
     - 10.647
     - 1.756
     - 4.482
   * - 3
     - 5.958
     - 5.833
     - 1.756
     - 7.249
   * - 4
     - 11.741
     - 10.550
     - 1.756
     - 7.277
   * - 5
     - 11.687
     - 10.511
     - 1.756
     - 7.271
   * - 6
     - 11.736
     - 10.549
     - 1.755
     - 7.252
   * - 7
     - 11.863
     - 10.645
     - 1.757
     - 7.250
   * - 8
     - 11.867
     - 10.644
     - 1.756
     - 1.780
   * - 9
     - 11.882
     - 10.663
     - 1.755
     - 1.780
   * - 10
     - 5.951
     - 5.827
     - 1.756
     - 1.780
   * - 11
     - 11.834
     - 10.622
     - 1.755
     - 1.783
   * - 12
     - 11.724
     - 10.540
     - 1.755
     - 1.784
   * - 13
     - 11.874
     - 10.650
     - 1.757
     - 1.779
   * - 14
     - 11.701
     - 10.523
     - 1.756
     - 1.780
   * - 15
     - 11.703
     - 10.524
     - 1.757
     - 1.779

Tiles 3 and 10 draw half of the others at full load, since the workload's weights barely use their channels. In ``mask``, tile 2 draws 4.5 mW for the same reason. At TT an idle tile draws 0.99 mW and a masked one 1.00 mW.

Full load against sign-off
--------------------------

.. list-table::
   :header-rows: 1

   * - part, TT, ``workload``
     - sign-off
     - this method
   * - 16 tiles
     - 174.18 mW (16 x 10.886)
     - 176.99 mW
   * - top's own cells
     - 29.26 mW
     - 28.71 mW
   * - SRAMs, Liberty view
     - 34.34 mW
     - 33.88 mW
   * - SRAMs, specification figure
     - 15.20 mW
     - 15.20 mW
   * - block
     - 252.99 mW
     - 254.78 mW

The block comes out 1.79 mW (0.7%) above sign-off, made up of:

- +0.02 mW from the method itself, tile 0 over sign-off's span (16 x 0.0015 mW).
- +15.57 mW from the span, each tile over the job alone rather than the whole run (16 x 0.973 mW on tile 0).
- +0.03 mW from the tile's ports in the block rather than sign-off's driver and load (16 x 0.002 mW).
- -12.82 mW from each tile's own activity against tile 0's: -11.82 mW in tiles 3 and 10, -1.00 mW in the other 13.
- -0.56 mW in the top's own cells, whose activity the timer propagates from the RTL run where sign-off simulates the top's netlist.
- -0.46 mW in the SRAMs' Liberty view, from the activity on their pins.

Ratios
------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - TT
     - SS, earlier method
   * - idle standard cells / full-load standard cells
     - at most 15%
     - **18.0% (FAIL)**
     - 10.0%
     - 7.4%
   * - half-masked / full load, SRAMs included
     - at most 62%
     - 56.8%
     - 51.8%
     - 36.1%
   * - top's cells and SRAMs / full load
     - guide, about 16%
     - 31.5%
     - 30.5%
     - 14.9%

``make power-ratios`` now fails on release 1.0's databases, with exit status 1 on the idle ratio:

::

  idle_pct          18.0%    15.0%  FAIL     idle standard-cell power / workload standard-cell power (limit from specification, Power targets)
  mask_pct          56.8%    62.0%  PASS     half-masked power / workload power, SRAMs included (limit from specification, Power targets)
  top_share_pct     31.5%    16.0%  OVER     top cells and SRAMs / workload power (limit from specification, Power targets)

The idle power itself has not moved: 33.19 mW of standard cells at SS, against 33.2 mW by the earlier method, because at idle no register in the tiles' data path toggles for either method to spread. The ratio rose because full load fell from 446.4 mW to 184.5 mW of standard cells. The corner and the method were kept, and nothing was changed to meet the limit. What draws the idle power at SS:

.. list-table::
   :header-rows: 1

   * - part of idle, SS
     - power
     - share
   * - leakage, tiles
     - 16.41 mW
     - 49%
   * - leakage, top
     - 0.99 mW
     - 3%
   * - tiles' clock tree on the free-running clock (110 cells a tile), switching and internal
     - 10.55 mW
     - 32%
   * - tiles' registers on the free-running clock (52 a tile), clock pins
     - 0.86 mW
     - 3%
   * - tiles' clock gates (46 a tile)
     - 0.27 mW
     - 1%
   * - top's own cells, switching and internal
     - 4.11 mW
     - 12%
   * - idle standard cells
     - 33.19 mW
     - 100%

The tile's parts come from tile 0 alone with its idle activity at SS (1.755 mW, against 1.756 mW in the block), each cell classed by the activity at its clock pin or output. Behind closed gates the tiles' clock tree and registers draw leakage only. The top was not taken apart. The kit's leakage at SS is about six and a half times its TT value (16.41 against 2.51 mW in the idle tiles), which is the main reason the ratio passes at TT.

Glitches
--------

The tile runs have no delays, so glitch power is not in the figures. Icarus Verilog ran tile 0 with delays from the same pin dump. The cell models were the kit's RVT Verilog (renamed as above) with behavioural ``SDFHx1`` and ``ICGx2`` models that have a clock-to-output path. OpenSTA wrote the SDF from the tile's final netlist and SPEF at TT. For Icarus the SDF was converted to nanoseconds with each entry's maximum, each conditional path was folded into one path with the largest of its delays, the timing checks were dropped, and the names that hold ``.``, ``[``, ``]``, ``/`` or ``$`` were renamed alike in the SDF and a copy of the netlist, since Icarus takes an escaped ``.`` as a level of hierarchy. With ``-ginterconnect`` Icarus then applied every cell delay and all but 2 of the 66,594 wire delays. A pulse narrower than a cell's delay is filtered, as checked on one inverter. The run matched the RTL's outputs.

.. list-table::
   :header-rows: 1

   * - tile 0, TT, ``workload`` 2,772 to 3,272 ns
     - toggles on tile nets
     - power
     - combinational
   * - zero delay (Icarus, equal to Verilator on every net to one toggle)
     - 2.33 M
     - 7.38 mW
     - 4.31 mW
   * - cell and wire delays from the SDF
     - 3.11 M
     - 9.22 mW
     - 6.00 mW

Over these 500 cycles the delays add 25% to the tile's power, 1.68 mW in the combinational logic and 0.16 mW in the registers. An earlier run of the same cycles, in which the XOR and XNOR cells (whose paths are all conditional) and the renamed cells kept no delay and the wires none, gave 12.9 mW, so the figure depends on the delay model and is an estimate only. Annotating the SDF takes Icarus about 17 minutes and the 3,272 cycles about 2 more, so the other tiles, the rest of the job and the other modes were not run, and the budgets carry no glitch figure. The probe scripts of this section (SDF conversion, renaming, Icarus bench, VCD counting) were run outside the repository and are not committed.

Run time
--------

``make power-measure`` at TT in an empty work folder, at ``nice -n 10`` beside other builds, took 30 min 15 s at a peak of 7.4 GB:

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - clock-gating share (hand-off reports only)
     - 0.1
   * - RTL bench build (Verilator, 2 threads)
     - 5.2
   * - tile bench build (Verilator, 2 threads)
     - 4.6
   * - three RTL runs, each in full and then with its dumps
     - 0.5
   * - 48 tile runs, two at a time (27 s for a ``workload`` tile)
     - 4.5
   * - timer session
     - 15.1
   * - in all
     - 30.3

In the timer session, reading the libraries, both netlists, the 17 SPEF files and the constraints takes about 7 minutes, gathering the tile pins by net 1.2 minutes, and each run about 3.3 minutes. ``make power-ratios`` runs the same steps without the clock-gating share. At SS it took 18 min 21 s with both benches already built, and 22 min 36 s once more after a change to the tile bench's messages had it rebuilt. Both runs gave the same figures.

Checks that fail
----------------

``make power-fail`` gained two bad inputs, both built from the last ``power-ratios`` run. A copy of the tile netlist with the drivers of ``result_data[0]`` and ``result_data[1]`` swapped (``tests/cases/power/swap_result_bits.py``) is run against tile 0's pins of ``mask`` and must stop with exit status 2 on the first mismatch. A copy of the run's figures with one pin of tile 5 left without activity in ``idle`` (``tests/cases/power/drop_tile_pins.py``) must be refused with exit status 2. On the SS run above ``make power-fail`` passed, with these lines among its logs:

::

  ERROR tile run: tile0: gate-level outputs differ from the RTL run, first at 3035.0 ns: result_data 21, RTL 22, see .../bad/tile/tile.log
  ERROR power ratios cannot be judged: idle: 1 of 95541 cell pins of g_tile[5].u_tile took no activity from its gate-level run

Not run
-------

- The FF corner.
- Glitches beyond tile 0's first 500 cycles of ``workload``.
- A gate-level run of the top, whose combinational activity is still propagated.
- A whole ``make signoff``. ``make power-reports-fail`` was run and fails on each of its bad inputs as before.
