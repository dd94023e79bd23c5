Alkmaar-DCV integration notes
=============================

Alkmaar-DCV is delivered as one hard macro for the cost-volume decoder of the stereo-depth SoC. It is fed and drained by the SoC's DMA over three 64-bit AXI4-Stream ports and is set up by the control processor over a four-phase register port. This note gives what the SoC must provide around the block. Port timing and behaviour are in the Alkmaar-DCV interface document.

DMA
---

The DMA gathers the coarse volume, the skip volume and the weights into the stream orders of the interface document and scatters the fine stream back. For each job it must:

- send the layer's weight set (1,728 beats, ``coarse_tuser`` = 1) ahead of the job's coarse voxels, before or after the START write, or skip it when the layer's weights are already loaded (never for the first job after ``rst_n``);
- send the coarse voxels window by window and strip by strip, repeating the column shared by two strips (17 columns a strip, 16 for a window's last strip) and leaving out rows outside the volume;
- send each strip's 128 skip voxels in the strip's local raster order, fine x first;
- accept 256 fine beats a strip, with ``fine_tlast`` on each strip's last beat.

The coarse stream carries each coarse row up to four times, because every window holds four rows. At most 272 coarse beats and 256 skip beats are needed every 432 cycles, so a DMA that keeps both streams at one beat a cycle whenever ``tready`` is high never limits throughput. How far the block runs ahead while ``fine_tready`` is low is given in the interface document (Requests that meet).

A layer change costs the 1,728 weight beats, which the block accepts only after the running job's last weight read. The next set must follow the job's last coarse voxel beat. Otherwise one weight beat may be taken in place of a voxel beat, and the job cannot finish until ``rst_n``.

Register programming
--------------------

1. Write SIZE, MASK and QUANT_0 to QUANT_15.
2. Write 1 to CONTROL.START.
3. Start the DMA channels. Weights, if sent, must come first on the coarse stream.
4. Poll STATUS.BUSY, or count the fine strips, until the job ends.

The DMA channels may also be started before step 2. The job takes any weight set that reaches the head of the coarse stream ahead of its voxels, and begins after the set's last beat.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - source
     - requirement
   * - ``clk``
     - SoC core PLL, 1.0 GHz
     - south edge at x = 184.9 um; the block's tree takes at most 464.4 ps from the pin to a flop or SRAM clock pin at SS (budget 600 ps), with 87.8 ps of skew over all sinks (target under 100 ps), by ``make flat-clock`` on the build at commit 1f53ccb
   * - ``cfg_clk``
     - SoC peripheral clock, 200 MHz
     - asynchronous to ``clk``, south edge
   * - ``rst_n``
     - SoC reset controller, synchronous to ``clk``
     - low for at least 32 ``clk`` cycles, with both clocks running
   * - ``cfg_rst_n``
     - register-bus reset, synchronous to ``cfg_clk``
     - low for at least 8 ``cfg_clk`` cycles, shared with the register master, and at power-up asserted before ``rst_n`` is released
   * - ``scan_en``
     - SoC test controller
     - 0 in functional operation, 1 in scan shift with both clocks at 200 MHz

``rst_n`` aborts a job, clears the registers and the stream buffers and leaves the weight memory undefined, so the next job must have a full weight set ahead of its voxels on the stream. The register master should not write CONTROL while it resets the core, because a START in flight at that moment can be repeated after the reset. ``cfg_rst_n`` resets only the register port. Both resets are taken through the block's own synchronizers into the other clock, so once both have acted after power-up the SoC needs no reset sequencing between them beyond the minimum lengths.

Pins
----

All signal pins are on M5, within the 45 um strip between the two SRAM columns (x = 162.3 to 207.4 um). The supply enters on the M9 straps.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - ``coarse_*`` and ``skip_*``, each group in bit order
   * - south, at the centre
     - ``clk``, with 4.3 um kept free on either side for its trunk
   * - south, west of ``clk``
     - ``cfg_clk``, ``cfg_rst_n``, ``reg_*``, ``scan_in[19:0]``, ``scan_out[19:0]``
   * - south, east of ``clk``
     - ``fine_*`` in bit order, ``rst_n``, ``scan_en``

Port timing
-----------

Port budgets are the SoC's side of each path, counted from the mean clock arrival at the block's registers, and are given in ``flow/sdc/dcv.func.sdc`` and ``flow/sdc/dcv.shift.sdc``. Each port is driven by a BUFx4 and loads 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - ``func`` (``clk`` 1.0 GHz, ``cfg_clk`` 200 MHz)
     - ``shift`` (both 200 MHz)
   * - ``coarse_*``
     - 450 ps in and out
     - 450 ps
   * - ``skip_*``
     - 500 ps
     - 500 ps
   * - ``fine_*``
     - 400 ps
     - 400 ps
   * - ``rst_n``
     - 450 ps
     - 450 ps
   * - ``reg_*``, ``cfg_rst_n``
     - 2.0 ns in, 2.25 ns out, on ``cfg_clk``
     - the same
   * - ``scan_in``
     - hold only (no function with ``scan_en`` at 0)
     - 2.0 ns
   * - ``scan_out``
     - 400 ps
     - 2.0 ns

The repository's SDC files set each budget against the register nearest the mean clock arrival through a helper of the sign-off tool (``at_mean_arrival``). That register differs between corners (``row_act[235]``, ``row_act[161]`` and ``row_act[213]`` of the activation fan-out for ``clk`` at SS, TT and FF in the present build), so the hand-off has one SDC file for each mode and corner. Each is the mode's constraints as read on the final database with that corner alone, as sign-off reads them, with each budget's reference written out, and ``make handoff-publish`` stops unless every budget and reference equals the one in sign-off's run of that mode and corner. The Liberty models carry the same budgets as the arcs' setup and hold values.

In the shift mode, the hand-off's ``dcv.shift.*.sdc`` files hold the scan enable at 1 on the SE pin of every scan flop and on each tile's ``scan_en`` pin, not on the ``scan_en`` port. OpenSTA passes no clock edge through the kit's ICG cells while their test enable is held at 1, so with the port held, every register behind a clock gate would be unclocked without a warning and the budgets would count from the ungated registers alone. The SoC's own shift-mode constraints must hold the enable the same way when the block is timed with the kit's libraries.

Power
-----

The block has one supply, VDD and VSS at 0.63 V in the SS corner (0.7 V typical), fed from the SoC's bump array over the block. Each rail's bumps lie on a 50 um grid, VSS half a pitch from VDD in both directions, and each bump reaches the M9 straps under its 16 um pad at the pad's lower edge, centre and upper edge (378 feed points on VDD and 336 on VSS). The IR figures below assume exactly this pattern, with ideal supplies at the bumps. The block's budget is 2.5% at the top level and 0.5% inside each tile, so the SoC's own drop to the bumps is outside it. M8 and M9 carry the block's mesh, and the SoC must not route over the block on those layers.

.. list-table::
   :header-rows: 1

   * - mode (activity of the named testbench run)
     - budget at TT
     - of which standard cells
     - of which the 16 tiles
     - at SS
   * - full load, sustained 16 x 8 x 8 workload (``workload``)
     - 237.3 mW
     - 188.3 mW
     - 160.9 mW
     - 206.8 mW
   * - idle, clocks running and streams empty (``idle``)
     - 67.7 mW
     - 18.7 mW
     - 13.9 mW
     - 70.8 mW
   * - half-masked 8-channel layer (``mask``)
     - 125.4 mW
     - 76.3 mW
     - 60.9 mW
     - 117.1 mW

Each figure is the top plus the 16 tiles, measured on the databases of the build at commit 1f53ccb (run record "Coarse loader fix: layout and sign-off of both levels") with the routed parasitics of both levels. Every net of every tile takes its activity from a zero-delay run of the final tile netlist, driven cycle by cycle from that tile's pins in the RTL run of the mode, with the tile's outputs checked against the RTL at every cycle. The top's registers, clock gates, SRAM outputs and inputs take the RTL run's activity, and the timer carries it through the top's own logic. The SRAM power is the kit's fakeram Liberty view plus the specification's 1.5 mW for each 256x128 macro and 0.8 mW for each 256x64, so every figure that includes the macros is an estimate. ``make power-ratios`` (SS) and the hand-off's power reports (TT) measure them this way. The run record "Power by gate-level activity in every tile" gives each tile's figure and the split against sign-off.

The budgets leave out:

- Glitch power. The tile runs have no delays. A run of tile 0 with the TT cell and wire delays of its final netlist, over the first 500 cycles of the sustained job, gave that tile 9.2 mW against 7.4 mW without delays (25% more), nearly all of the difference in the combinational logic. The other tiles and the rest of the job were not run, so nothing is added for it.
- Gate-level activity in the top. The timer propagates the top's combinational activity from its registers. On release 1.0's databases the top's own cells came to 28.7 mW at full load this way, against 29.3 mW in sign-off's gate-level run.
- The FF corner.

The full-load budget is 1.6 mW (0.7%) above sign-off's power figure of 235.7 mW, which its static IR check used. Sign-off counts every tile at tile 0's figure over the whole run (9.90 mW, reset and weight loading included), where the block's figure takes each tile over the job alone, 10.79 mW for tile 0. Tiles 3 and 10, whose channels the workload barely uses, draw 5.4 mW each. Idle and the half-masked layer have no sign-off figure.

At SS, idle standard-cell power is 13.8% of full load (specification: at most 15%) and the half-masked layer 56.6% (at most 62%). The tile's leakage recovery, which moves cells with timing margin to slower threshold voltages, brings the idle figure under its limit.

Static IR drop at full load is 1.28% on VDD and 1.53% on VSS, with sign-off's power figure spread over the layout.

Layout
------

The die is 369.8 x 436.3 um. Signals route on M2 to M7 inside the block, tiles on M2 to M5 under the top's M6 and M7 routes. The SoC must keep its own routes off the block on M1 to M9.

Views
-----

``make handoff`` writes the views into ``build/handoff`` from the databases that sign-off judged, and stops if a database differs from them. ``MANIFEST`` there lists each file with its SHA-256, the database it came from and the commit.

.. list-table::
   :header-rows: 1

   * - file
     - contents and use
   * - ``dcv.gds``
     - the top's layout with the tile's layout in it; the SRAM cells are empty, as the kit's fakeram macros have no layout
   * - ``dcv_tile.gds``
     - the tile's layout alone
   * - ``dcv.lef``, ``dcv_tile.lef``
     - abstracts for placement and routing at the next level, with pins and obstructions on every layer the block uses
   * - ``dcv_slow.lib``, ``dcv_typical.lib``, ``dcv_fast.lib``
     - timing models of the block at SS, TT and FF, written from the functional constraints without the input driver, with the block's clock insertion inside the arcs from ``clk``. Each setup check and late clock-to-output arc is measured with the data or clock at 320 ps, each hold check and early clock-to-output arc at 5 ps, with the 5% derates on the checks, so the model bounds the netlist over the slews it allows (``max_transition`` 320 ps on every input). The tile's models (``dcv_tile_*.lib``) are written the same way and are those the top was timed with
   * - ``dcv.v``, ``dcv_tile.v``
     - the final netlists; ``dcv.v`` instantiates ``dcv_tile`` sixteen times and the SRAM macros by their kit names
   * - ``dcv.pg.v``, ``dcv_tile.pg.v``
     - the same netlists with VDD and VSS on every cell, for supply-aware simulation and LVS at the next level
   * - ``dcv.spef``, ``dcv_tile.spef``
     - parasitics of each level; the kit has one RC set, so one file serves every corner
   * - ``dcv.func.slow.sdc``, ``dcv.func.typical.sdc``, ``dcv.func.fast.sdc``, and the same for ``shift``
     - each mode's constraints as read on the final database at SS, TT and FF, with every budget resolved against a register pin of this layout, so they hold for this database only
   * - ``power/``
     - the power reports of the three testbench runs and their summary (see Power)
   * - ``MANIFEST.txt``
     - each file with its SHA-256, its source database and the commit, and the notes on what the views leave out

Known limitations
-----------------

- The SRAMs are the kit's abstract fakeram models, with a typical timing view only (derated by 10% at SS and FF) and no layout, so every path through a macro and the macro power are estimates.
- Sign-off's DRC check covers a sample of the layout's windows (326 of 1,628 of the top's and 36 of 77 of the tile's), not the whole die.
- The timing models are pessimistic where the netlist's own edge is sharper or slower than the bound they take. On release 1.0's databases the block's models came within 0.1 ps of the netlist at both slew ends and the tile's models were 3.5 ps or more below flat timing in hold at every tile pin, up to 25 ps on the tile's own scan hop (``runs/view_check.rst``). The release's own hand-off models, written before this method, were up to 98.8 ps optimistic in setup at the block's ports.
- IR drop is static, with the bump pattern above, on sign-off's power figure.
