Coarse loader fix: layout and sign-off of both levels
=====================================================

This build lays out both levels again with the coarse loader's fix, the hand-off's shift constraints resolved as sign-off resolves them, and the tile's leakage recovery at a 30 fF output load, all in their first full build.

Changes in the build
--------------------

- Coarse loader (0c0ceb3). A started job stays pending until a coarse voxel beat waits at the head of the coarse stream, and a weight set that comes first is taken while the job is pending. Before, a START with no set open let the job run at once on the old weights. The flow control then took the first beat of the new set as the job's and held ``coarse_tready`` at 0 for good. The testbench's ``layers`` run now starts three jobs ahead of their weight sets and checks at the port that no weight beat is taken between a job's first and last voxel beat. The run stops after two of three jobs on the RTL before the fix and passes on the fixed RTL. The 16 x 8 x 8 and 64 x 4 x 4 jobs keep 28,199 and 28,214 cycles.
- Hand-off shift constraints (c17f7bd). While the shift mode is read, the scan enable is held on the scan flops' SE pins and the tiles' ``scan_en`` pins, so the gated registers stay clocked.
- Top clock tree (1f53ccb). This machine's OpenROAD stops ``insert_buffer`` with EST-0104 (inconsistent parasitics state) once clock pins have been moved in the database. The slew repair now estimates parasitics again after it moves sinks onto a shared leaf. The failure was reproduced on this build's ``4_1_tree.odb`` with one moved pin, and the same script passed with the estimate added.

A weight set offered ahead of a running job's last coarse voxel beat may have one beat taken in place of a voxel beat, after which the job cannot finish until ``rst_n``; when the loader is ahead of the stream, the beat is held instead. The requirements carry the weights on the coarse stream between layers, so the specification makes that order forbidden input, and the item that ``signoff/pending`` held for it at this build was removed after it. ``coarse_tready`` is a flop, and a path from ``coarse_tuser`` to it does not fit the coarse ports' budgets. The three cells that such a path needs at least (input buffer, AOI21, output buffer), timed at SS with no wire against 450 ps in and 450 ps out, gave -10.6 ps in LVT and +3.4 ps in SLVT.

Build
-----

``make signoff`` ran in a fresh clone beside the locked files, with ``build/`` a new empty folder. The tile's stages were built first at 70c8e13. The tile's inputs there are the same files as at 1f53ccb, which the stage keys confirm. The first ``make signoff``, at b078ef4, stopped in the top's tree stage at EST-0104. The second, at 1f53ccb, kept the tile's stages by their keys and built the top from synthesis.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - tile: synthesis, floorplan, placement, report, tree
     - 11.0
   * - tile: route
     - 23.0
   * - tile: leakage recovery, final, views
     - 11.1
   * - tile sign-off (release, 6 cores, beside the top's build)
     - 12.3
   * - top: synthesis to global route
     - 18.3
   * - top: detailed route
     - 46.3
   * - top: Vt ECO and final
     - 5.3
   * - top sign-off (release, 13 cores)
     - 31.9
   * - own checks and hand-off views, beside the top's sign-off
     - 44.7

The tile's stages took 45 minutes and the top's 70. With the top's sign-off, the own checks and the hand-off views after them, side by side for 45 minutes, the stages came to 2 h 40 min. The first attempt's top stages and the tile's sign-off beside them took 16 minutes more before the stop.

Results
-------

The tile signs off against the release bars: ``SIGNOFF PASS dcv_tile: 28 passed``, ``record`` 21 of 21. The top passes every check of its release run but ``record``::

    FAIL  record       21 of 22 items passed, 0 s
            fail cell_area_um2: 4488.2, recorded as 4592.5 (within 91.8)

Its figures were then recorded from the same databases by a run of their own (``--record``, which sign-off refuses beside ``--release``) and committed in ``runs/signoff.csv``. A second release run of the top on the same databases judged them (section Second release run).

.. list-table::
   :header-rows: 1

   * - figure
     - this build
     - recording build at 967350a
   * - tile setup, hold
     - +10.0 ps, +9.4 ps
     - +10.0 ps, +9.4 ps
   * - tile power
     - 9.903 mW
     - 9.903 mW
   * - top setup, hold
     - +24.2 ps, +2.4 ps
     - +11.6 ps, +4.1 ps
   * - top power
     - 235.7 mW
     - 236.8 mW
   * - top cell area
     - 4,488.2 um2
     - 4,592.5 um2
   * - top wire length
     - 753,380 um
     - 765,031 um
   * - hold buffers, tile and top
     - 1,500 and 7,623, 31,623 over the chip
     - 1,500 and 8,304, 32,304
   * - placed cells without taps
     - 464,358
     - 465,448
   * - flat timing
     - setup +10.0 ps at SS, hold +6.2 ps at FF
     - setup -2.9 ps at SS, hold +5.1 ps at FF
   * - flat clock
     - 464.4 ps insertion, 87.8 ps skew
     - 460.5 ps, 70.7 ps
   * - idle and half-masked power at SS
     - 13.8% and 56.6%
     - 14.0% and 56.7%

The worst paths at sign-off:

- Tile setup at SS: ``g_operand[1].operand_q[38]`` to ``u_dot/g_product[1].g_lane[4].product_q[14]``, +10.0 ps, the leakage recovery's margin.
- Tile hold at FF: ``u_accumulators/g_accumulator[11].accumulator_q[15]`` to ``g_accumulator[10].accumulator_q[15]``, +9.4 ps.
- Top setup at SS: ``coarse_tuser`` to the coarse loader's walk clock gate, +24.2 ps.
- Top hold at FF: tile 14's ``result_data`` to ``u_result_path/g_row[7].row_result[0]``, +2.4 ps.

In flat timing, the worst setup path at SS is the tile's own multiplier path above, in tile 11, and the worst hold path at FF is ``u_act_fanout/g_row[7].row_act[207]`` to ``u_wgt_fanout/g_quadrant[3].lanes[11]``, +6.2 ps. The least tile input budget is 24.8 ps, at tile 0's ``wgt_data[30]`` (20 ps allowed). Every other own check passes: clock gating 97.78%, SLVT 3.08%, the view check at every tile pin and at every port of the hand-off models, the channels and tile utilization (56.7%), and both scan flushes.

Hand-off shift constraints
--------------------------

The written ``dcv.shift.sdc`` now counts the register port's budgets from ``u_regs/u_cfg/read_data_q[28]``, the register that sign-off's shift-mode constraints take at each corner, and the same one as in ``dcv.func.sdc``. The hand-off script held the enable at 6,202 pins, the SE pins of 6,186 scan flops and the 16 tiles' ``scan_en``. The ``clk`` budgets count from ``u_wgt_fanout/g_quadrant[2].lanes[71]`` in both modes, while sign-off takes a different register near the mean at each corner, because the hand-off read the three corners in one session. The arrival difference between the two registers was not measured, and the next section removes the difference.

Hand-off constraints by corner
------------------------------

Sign-off reads each mode at each corner in a session of its own, so its ``clk`` budgets count from a different register at each corner: ``u_act_fanout/g_row[2].row_act[235]`` at SS, ``g_row[3].row_act[161]`` at TT and ``g_row[1].row_act[213]`` at FF, in both modes. At 65c8721 the hand-off writes each mode once for each corner, each in a session with that corner's libraries alone, and ``make handoff-publish`` compares every port budget and its reference register with sign-off's effective constraints of the same mode and corner (``scripts/handoff_sdc_check.py``). ``make handoff`` at 65c8721 on the same databases and sign-off reports (17 minutes)::

    PASS hand-off databases: 14 files, as judged by sign-off of dcv, dcv_tile
    PASS .../dcv.func.slow.sdc: 648 budgets as in build/signoff/dcv/timing/func/SS/effective.sdc, reference pins u_act_fanout/g_row[2].row_act[235]$_DFF_P_/CLK, u_regs/u_cfg/read_data_q[28]$_SDFF_PN0_/CLK
    PASS .../dcv.func.typical.sdc: 648 budgets as in build/signoff/dcv/timing/func/TT/effective.sdc, reference pins u_act_fanout/g_row[3].row_act[161]$_DFF_P_/CLK, ...
    PASS .../dcv.func.fast.sdc: 648 budgets as in build/signoff/dcv/timing/func/FF/effective.sdc, reference pins u_act_fanout/g_row[1].row_act[213]$_DFF_P_/CLK, ...
    PASS .../dcv.shift.slow.sdc, dcv.shift.typical.sdc, dcv.shift.fast.sdc: the same registers
    wrote /work/rel12/build/handoff/MANIFEST.txt: 27 files

The six SDC files take the place of ``dcv.func.sdc`` and ``dcv.shift.sdc``. Against the hand-off of the previous section, every other file is byte for byte the same, the power reports included. Each new file differs from the former file of its mode only in the ``clk`` reference register and in one pair of SRAM derates that the former wrote once for each corner it had loaded. The check failed the former files (484 of 648 budgets with another reference register at each corner) and fails the bad cases in ``tests/cases/handoff``.

Second release run
------------------

With the recorded figures committed (45c1e6a), the tile's release run was repeated on its database (``SIGNOFF PASS dcv_tile: 28 passed``, ``record`` 21 of 21). It ran beside the top's second release run and emptied its own sign-off folder while the top's run read it, so that top run found no judged tile and no tile power::

    FAIL  levels       0 of 1 items passed, 0 s
            fail dcv_tile: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       21 of 22 items passed, 0 s
            fail power_mw: 77.268, recorded as 235.71 (within 4.71)

Every other check of that run passed. A third release run of the top, alone on the same databases at 45c1e6a, signed it off::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dcv: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff-publish`` then published the hand-off from the judged databases of both levels (``MANIFEST.txt``, 23 files).

Not run
-------

- ``drc`` covers the windows that its seed draws, not the whole layout.
- Glitch power is left out of the power figures, as before.
