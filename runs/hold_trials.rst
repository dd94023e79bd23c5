Hold-buffer trials of the tile, and the margins of both levels
==============================================================

Release 1.0 has 69,322 hold buffers, 13.8% of its placed cells, and 84% of them sit in the 16 tiles (``runs/hold_buffers.rst``). We tried the cheap fixes of that record on the tile, routed, and carried each trial into flat timing at FF inside release 1.0's top. The margins of both levels were then set from the offsets that these runs and release 1.0's databases show between the flow's hold slack and flat timing.

What was run
------------

Both trials started from release 1.0's placed tile (``3_place.odb`` of the clean build at commit 6e75a9f) and ran the tile's clock tree, global and detailed route, final stage and views on 7 threads each, side by side. Each then had sign-off's timing group (``signoff run signoff/dcv_tile.toml --only timing``) and one flat session at FF in ``func`` with release 1.0's top netlist and SPEF around the trial's tile netlist and SPEF.

- Trial A: data and control inputs at ``-min 30`` ps (``act_data``, ``wgt_data``, ``skip_data``, ``ctrl``), hold margin 10 ps, ``BUFx2_ASAP7_75t_R`` as the hold buffer as before.
- Trial B: as A, with the kit's hold buffers ``HB1xp67`` to ``HB4xp67`` (regular threshold only) freed for the tree stage's hold repair alone. Global route's repair kept ``DONT_USE_CELLS`` and used ``BUFx2``.

Per-endpoint hold slack was dumped three times for each run: the flow's own view after global route's repair (``5_1_grt.odb`` routed again globally, FF, the flow SDC with scan enable free), sign-off's ``timing/func/FF/sta.tsv``, and the flat session. The offset of an endpoint is its flat slack less the other figure, with the worst of the 16 tile copies taken for tile endpoints. These probe scripts were run outside the repository.

Results
-------

.. list-table::
   :header-rows: 1

   * - tile
     - release 1.0
     - trial A
     - trial B
   * - hold cells, tree stage + global route
     - 3,656 (3,608 + 48)
     - 1,127 (1,086 + 41)
     - 1,040 (1,009 + 31)
   * - their cell area (um2)
     - 266.5
     - 82.2
     - 105.2 (1,009 HB4xp67)
   * - cells without taps and fill
     - 29,136
     - 26,610
     - 26,520
   * - standard-cell area (um2)
     - 3,620.2
     - 3,436.0
     - 3,458.7
   * - SLVT share
     - 28.0%
     - 30.6%
     - 30.7%
   * - flow hold after global route, FF (ps)
     - +19.1 (margin 20)
     - +9.9
     - +10.0
   * - sign-off setup at SS / hold at FF (ps)
     - +42.4 / +15.6
     - +4.0 / +7.1
     - +31.9 / +6.3
   * - flat hold at FF, worst tile endpoint (ps)
     - +13.6
     - +7.1
     - +6.3
   * - flat hold at FF, worst input-captured endpoint (ps)
     - +60.1 (``next_weight_q``)
     - +23.7 (``operand_q``)
     - not read
   * - flat less global route, worst over endpoints within 25 ps (ps)
     - -10.8
     - -6.8
     - -6.0
   * - flat less sign-off, worst tile endpoint (ps)
     - -2.0
     - -2.0
     - -2.1

The kit's hold buffers save 8% of the hold cells and cost 28% more of their area, since the repair takes ``HB4xp67`` (0.102 um2 against 0.073 for ``BUFx2``) wherever one ``BUFx2`` would have served. Their flat offset is no better. We keep ``BUFx2``.

Trial A's setup slack of +4.0 ps at SS is an accumulator path behind a 29-fanout inverter (``u_accumulators/_1421_``, 221 ps), which neither the margin nor the input budget touches. Trial B has +31.9 ps on the same logic. The difference comes from the tree stage's setup repair on another placement of hold buffers and from routing on 7 threads, and a build on the project's own thread counts will show its own figure.

The flat sessions also show hold misses at the top's result path (``u_result_path/g_row[7].row_result[1]`` -1.2 ps with trial A, -0.6 ps with trial B). These paths come from the tiles' ``result_data`` and were repaired by release 1.0's top against release 1.0's tile view, not against the trial tiles. The top of release 1.1 is built and repaired against its own tile's views.

Margins
-------

- **Tile.** Near the margin, flat hold came out at most 10.8 ps below the flow's slack after global route on release 1.0 (margin 20) and 6.8 ps below on trial A (margin 10), with ``BUFx2`` in both. Flat timing and the tile's sign-off agree within 2.1 ps. We set the margin to 12 ps, which covers the larger offset.
- **Top.** Against release 1.0's sign-off at FF in ``func``, flat hold is within 0.9 ps on 13,389 of the top's 13,848 timed endpoints. Of the other 459, about 400 are registers behind input ports, which read up to 7.8 ps worse because flat timing counted the port budgets from a tile register, and 57 are result-path registers behind the tiles' ``result_data``, 1.0 to 3.9 ps worse, where the tile view's early clock-to-output was optimistic. Once flat timing counts the budgets from sign-off's register and the views bound the netlist, the offset that matters is the flow's own. Global route's repair at 15 ps left +6.5 ps on extracted parasitics before the threshold-flavour ECO, an offset of 8.5 ps, and that ECO mends the remainder up to 3 ps. We set the margin to 12 ps.
- **Input budget.** With ``-min 30`` the inputs' hold buffers drop from 1,267 to a few hundred per tile, and flat hold at the input-captured registers stays at +23.7 ps or more at FF in trial A. Flat timing of release 1.0 then showed the earliest data input only 24.7 ps after the tile's reference register at FF with its reconvergence credit, and 17.6 ps without it (``runs/tile_input_min.rst``), so 30 ps would be optimistic at that pin. The release 1.1 build takes 20 ps.

Not run
-------

- The trials' flat sessions at SS and in ``shift``. The top on either trial tile. Power of either trial.
- A trial at the chosen 12 ps. The release 1.1 build is the first run at these margins.
- The early SRAM clock. Clocking the SRAM pins about 50 ps ahead of the registers would remove most of the SRAM inputs' 2,420 hold buffers at the top, but it would also widen the flat clock skew, which counts the SRAM clock pins against the 100 ps target (85.5 ps in release 1.0).
- Scan reordering by clock leaf. Most SI buffers were for the margin alone (``runs/hold_buffers.rst``).
