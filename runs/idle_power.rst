Idle power: threshold-flavour recovery on the tile
==================================================

At SS the block's idle standard-cell power must stay within 15% of its full-load standard-cell power (specification, Power targets). On release 1.0's databases it came out at 18.0%, with the tiles' leakage and their free-running clock tree as the two largest parts (Power by gate-level activity in every tile, Ratios). We took the leakage at its cause. Most of it is in the tile's logic cells of the super-low threshold flavour, and many of them sit on paths with slack to spare. A new flow script, ``flow/dcv_tile/power_recovery.tcl``, moves those cells one flavour slower on the routed tile. The corner and the power method were kept.

Cause
-----

Tile 0 alone, with its own ``idle`` activity at SS, on the release 1.1 tile before recovery (the r11 build's ``6_final.v`` and ``6_final.spef``). The classes are taken from each cell's clock pin or output, as in the power method. Power in mW:

.. list-table::
   :header-rows: 1

   * - cells of tile 0
     - count
     - leakage
     - switching and internal
   * - logic, SLVT
     - 7,676
     - 0.747
     - 0
   * - logic, LVT
     - 2,078
     - 0.033
     - 0
   * - logic, RVT
     - 14,609
     - 0.026
     - 0
   * - registers (all LVT)
     - 2,014
     - 0.047
     - 0.054
   * - clock gates
     - 46
     - 0.002
     - 0.017
   * - clock buffers and inverters
     - 557
     - 0.166
     - 0.655
   * - tile
     -
     - 1.021
     - 0.725

A logic SLVT cell leaks about 97 nW at SS, an LVT one 16 nW and an RVT one 2 nW. The 7,676 SLVT logic cells are 28% of the tile's cells and give 73% of its leakage.

Recovery
--------

The script runs on ``5_route.odb`` with the extracted parasitics read for both corners and the flow's constraints (``dcv_tile.flow.sdc``, scan enable free), read after the parasitics. It follows the top's threshold-flavour ECO. A cell's ``_R``, ``_L`` and ``_SL`` masters share size, pins and obstructions, so ``replace_cell`` leaves every wire in place, and the summed wire length of all nets is compared before the database is written.

- Candidates are the SLVT and LVT cells none of whose pins is on the clock network, which leaves out the tree's buffers, the clock gates and every register. They are ranked by the leakage saved at SS, taken from the kit's Liberty as the mean over each cell's leakage states.
- Each round moves every candidate one flavour slower (SL to L, L to R) whose pins all keep ``TILE_POWER_SETUP_MARGIN`` (10 ps) of setup. Cells with 30 ps more than that (``TILE_POWER_BATCH_SLACK``) are swapped 2,000 at a time. The others are swapped one at a time, each with an incremental timing check of its pins for setup and for hold against the tile's worst hold before the run.
- After each batch, the paths below the setup margin or below the starting worst hold and the nets above the flow's slew limit (30% under the Liberty limit, 224 ps) are searched, and the batch's cells on those nets go back. This catches a swap that slows a path through its changed input load rather than through itself.
- Rounds repeat until one keeps no swap, at most six. The script stops with an error if the worst setup or hold ends below where it started, or if a wire changed.

Note that one session with both corners takes the port budgets from the register nearest the mean clock arrival at both corners, where the stage reports take it at each. The script's own worst slacks (1.7 ps setup, 6.1 ps hold) therefore differ from the reports' by a few ps.

What was run
------------

Every run used the scripts of commit 0b987ab from a clone, with the databases read in place, at ``nice -n 5``.

- The tile of the release 1.1 build (``r11-build``: ``5_route.odb``, ``6_final.odb``, ``6_final.v`` and ``6_final.spef``; ``5_route.odb`` and ``6_final.odb`` are byte-identical), copied to a work folder. Its constraints are those of commit 0b987ab.
- ``power_recovery.tcl`` through the platform flow's ``run`` target on the tile's ``config.mk``, with ``TILE_POWER_SPEF`` set to the build's ``6_final.spef``, ``TILE_POWER_SETUP_MARGIN=10`` and ``TILE_POWER_BATCH_SLACK=30``, on 1 thread. It took 50 minutes at 1.1 GB.
- In a session of its own, as the flow's final stage does, the new database's netlist was written without physical-only cells and its parasitics extracted with OpenRCX.
- The flow's stage reports (``flow/scripts/report_corner.tcl``, each corner alone, ``func`` and ``flow``) and cell report (``flow/scripts/report_cells.tcl``) on both tiles.
- ``scripts/power_ratios.py`` at SS with release 1.0's top (``6_final.v`` and ``6_final.spef`` of the clean build at commit 6e75a9f) around each tile's netlist and SPEF, with the same arguments as ``make power-ratios``. The run before recovery used 1 thread and took 38 minutes. The run after it used 2 threads in the same work folder and reused the RTL bench.
- Tile 0 alone at SS and TT with its ``idle`` activity from those runs, for the leakage by class and the clock tree (a probe session, not committed).

Results
-------

.. list-table::
   :header-rows: 1

   * - release 1.1 tile, SS unless named
     - before recovery
     - after recovery
   * - cells one flavour slower
     -
     - 14,414 swaps in 6 rounds
   * - SLVT / LVT / RVT share of cells
     - 30.2% / 15.5% / 54.3%
     - 2.4% / 17.7% / 79.9%
   * - worst setup, SS, ``func``
     - 10.0 ps
     - 9.6 ps
   * - worst setup, SS, ``flow``
     - 6.9 ps
     - 6.9 ps
   * - worst hold, FF, ``func`` and ``flow``
     - 8.5 ps
     - 9.4 ps
   * - worst hold, SS
     - 19.9 ps
     - 30.4 ps
   * - clock insertion spread, SS / FF
     - 23.1 / 20.7 ps
     - 23.1 / 20.7 ps
   * - pins above 224 ps of slew (script's session)
     - 14
     - 14
   * - tile 0 leakage, idle, SS
     - 1.021 mW
     - 0.310 mW
   * - tile 0 leakage, idle, TT
     - 0.157 mW
     - 0.040 mW
   * - 16 tiles' leakage, idle, SS (block)
     - 16.34 mW
     - 4.97 mW
   * - block, idle standard cells
     - 33.06 mW
     - 21.67 mW
   * - block, full-load standard cells
     - 178.62 mW
     - 158.52 mW
   * - idle ratio (limit 15%)
     - 18.5% (FAIL)
     - **13.7% (PASS)**
   * - half-masked ratio (limit 62%)
     - 57.5%
     - 56.5%

On release 1.0's databases the same method gave 33.19 mW idle, 184.47 mW full load and 18.0%. The release 1.1 tile before recovery already draws 5.8 mW less at full load, from its fewer hold buffers, which raises its idle ratio to 18.5%.

The recovery takes 11.39 mW off the idle power, 11.37 mW of it tile leakage (16.34 to 4.97 mW). Full load falls by 20.10 mW in the tiles: 7.82 mW of leakage, 11.59 mW of internal power, which is lower in the slower flavours, and 0.70 mW of switching. The ratio passes at 13.7%, with 1.3 points to spare. The half-masked ratio moves from 57.5% to 56.5%. Every gate-level tile run of the recovered netlist matched the RTL on every compared cycle (30,899 in ``workload``, 10,853 in ``idle`` and 10,031 in ``mask``).

Setup at SS in ``func`` came out at 9.6 ps, 0.4 ps under the 10 ps margin and under the 10.0 ps the tile had. The script's own session did not see this as a new miss, because its port budgets differ from the one-corner reports, as noted above. The stage should therefore take its final check from a one-corner session of each corner, or run with 1 ps more margin. Hold at FF rose from 8.5 to 9.4 ps and the clock tree is untouched, so the insertion figures are equal.

Report lines before recovery:

::

  idle_pct          18.5%    15.0%  FAIL     idle standard-cell power / workload standard-cell power (limit from specification, Power targets)
  mask_pct          57.5%    62.0%  PASS     half-masked power / workload power, SRAMs included (limit from specification, Power targets)
  top_share_pct     32.3%    16.0%  OVER     top cells and SRAMs / workload power (limit from specification, Power targets)

After recovery:

::

  idle_pct          13.7%    15.0%  PASS     idle standard-cell power / workload standard-cell power (limit from specification, Power targets)
  mask_pct          56.5%    62.0%  PASS     half-masked power / workload power, SRAMs included (limit from specification, Power targets)
  top_share_pct     35.4%    16.0%  OVER     top cells and SRAMs / workload power (limit from specification, Power targets)

From the recovery session:

::

  POWER RECOVERY round 0: 9664 cells swapped in batches, 77 one at a time, 9033 kept one flavour slower, 669 taken back after the path and slew search
  POWER RECOVERY round 1: 6126 cells swapped in batches, 1937 one at a time, 4454 kept one flavour slower, 2030 taken back after the path and slew search
  POWER RECOVERY round 5: 402 cells swapped in batches, 2429 one at a time, 1 kept one flavour slower, 402 taken back after the path and slew search
  POWER RECOVERY slew: 14 pins above 224 ps, 14 before
  POWER RECOVERY: wires unchanged, length 2352801

From round 2 on, about 400 cells with room at their own pins are swapped and taken back in every round, because they load nets of paths that were under the margin before the run. The one-at-a-time checks of about 2,400 cells a round take most of the 50 minutes, for 138 swaps kept in rounds 3 to 5.

The free-running clock tree
---------------------------

On tile 0 at idle, SS, the tree ahead of the clock gates is 110 cells and draws 0.672 mW, or 10.76 mW in the 16 tiles. Behind the closed gates the tree draws leakage only.

.. list-table::
   :header-rows: 1

   * - free-running cells of one tile
     - count
     - power, one tile
     - 16 tiles
   * - ``BUFx12f_ASAP7_75t_SL``, tree buffers
     - 52
     - 0.495 mW
     - 7.92 mW
   * - ``BUFx4f_ASAP7_75t_SL``, balance buffers ahead of the clock gates
     - 54
     - 0.168 mW
     - 2.69 mW
   * - ``BUFx8``, ``CKINVDCx14`` and two inverters at the root
     - 4
     - 0.010 mW
     - 0.15 mW
   * - clock pins of the 52 ungated registers
     -
     - 0.055 mW
     - 0.87 mW
   * - clock pins of the 46 clock gates
     -
     - 0.018 mW
     - 0.29 mW

A smaller buffer list was estimated by swapping the 52 free-running ``BUFx12f`` for ``BUFx8`` on the same wires. Tile 0 then drew 0.130 mW less at idle (2.07 mW in the block), but the registers' insertion spread at SS grew from 23.1 to 65.5 ps, and the worst hold of that session (SS, ``func``) fell from 24.3 to -10.0 ps. The saving is therefore available only from a tree built again with that list and balanced again, and its skew is not known without that build. The balance buffers cost 2.69 mW at idle. Without them the tree builder leaves the registers behind one gate up to 40 ps from those of the next (the tile's flow settings, clock tree), which the hold repair would then have to absorb.

The tree's 557 buffers and inverters also leak 0.166 mW a tile at SS (2.66 mW in the block), 53% of the tile's leakage after recovery, since all but 34 small inverters are SLVT or LVT. They were left out of the recovery because a flavour swap in the tree moves insertion delays.

A clock gate for the whole tile, closed when the tile has no job or is masked, would stop the 110 tree cells, the ungated registers' clock pins and the clock gates' clock pins. That is about 0.74 mW a tile less at idle, 11.9 mW in the block, while full load is unchanged because the gate is then open. This needs an RTL change, which was not made. The limit does not need it, since the recovery alone reaches 13.7%. With the gate alone, the release 1.1 tile's idle ratio would come to about (33.06 - 11.9) / 178.62 = 11.8%, and with the gate and the recovery to about (21.67 - 11.9) / 158.52 = 6.2%. Those figures assume the gate's own cell and enable logic draw nothing.

Not run
-------

- Sign-off's timing and power checks on the recovered tile, its views, and flat timing of the top with it. The ``shift`` mode was timed only through the ``flow`` constraints.
- The FF corner's power, and the TT ratio with ``make power-measure``.
- The power ratios of the stage as the flow now runs it. ``make tile-power tile-final`` (commit 9725c28) ran on a copy of the same tile's routed databases, with the recovery limited to three rounds (``TILE_POWER_ROUNDS``): extraction took 1 minute and the recovery 27.8 minutes on 1 thread beside the top's detailed route, with 14,276 moves kept, the wires unchanged and the same 14 pins above the slew bound. The final stage's reports then gave +10.0 ps of setup at SS in ``func`` (+6.9 ps in ``flow``), +9.4 ps of hold at FF and 2.4% SLVT. The six rounds above kept 138 moves more. ``make power-ratios`` on this database, with release 1.0's top around it, gave an idle ratio of 13.7% and a half-masked ratio of 56.5% at SS, both within their limits, and every gate-level tile run matched the RTL.
- A bad input that the script's checks must refuse (a database extracted in place, or a margin that no swap can meet).
- The clock tree estimates are probes on tile 0 with the tree's wires unchanged, not builds.
