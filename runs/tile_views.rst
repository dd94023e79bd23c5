The tile view against flat timing at the tile pins
==================================================

This record compares the top's view of the tile inputs with flat timing, to find why flat timing gave ``scan_in[N]`` into tile N less setup slack than the top's own view. The databases are those of the seventh run (top at commit 7de3815, ``build/flow/dcv/results/asap7/dcv/base``, 6_final ``.odb``, ``.v`` and ``.spef``) on the tile of the fourth tile run (commit c50dc82, ``build/flow/results/asap7/dcv_tile/base``, with its views in ``build/flow/views/dcv_tile``). Nothing in the repository was changed.

- Top view: ``openroad`` with the kit's libraries of the three flavours, the tile's Liberty view of the corner, ``6_final.odb`` and the top's ``6_final.spef``, the constraints read after ``set clock_tree_built 1``, as sign-off reads them. At ``func`` SS with the constraints of commit 5744a41 it gives sign-off's setup slack at all 4,992 timed tile pins to within 0.01 ps.
- Flat: the loading of the flat timing script (``load_flat_design``), the top netlist with the 16 tile netlists and both SPEF files, ``sta`` on 2 threads, about 9 minutes for each session.
- Tile alone: ``openroad`` with the tile's final database, ``dcv_tile.views.sdc`` and the tile's SPEF, read as the view script reads them. Without derates and with an ideal input edge it gives the view's ``scan_in[0]`` setup value to the last digit (17.08 ps).

The ``scan_in`` paths use the constraints of commit 5744a41, in which ``scan_in`` still has a setup check in ``func``. The other pins use those at HEAD. The two files differ only in the ``scan_in`` false path, and the slack of every other tile pin came out the same in both views with either file.

Cause
-----

The tile's view holds one scalar setup and hold value for each input, written by ``write_timing_model``. That value is measured with the input at time 0 on an ideal edge (the views' SDC sets neither a driving cell nor an input transition) and without the derates, which the command sets aside while it writes the model. Every timed tile input except ``scan_in[1]`` (4,976 of 4,992 pins) has a hold buffer (``BUFx2_ASAP7_75t_R``) right behind the pin as its only load, and the delay of that buffer depends strongly on its input slew. The top's view therefore misses the slow edge at the first buffer and the 5% derates on the data and clock paths inside the tile.

``scan_in[0]`` of tile 0 shows this most clearly. The first hold buffer takes 84.9 ps flat, with a 265 ps edge at its input. When the view was written, the same buffer saw 0.75 ps and took 30.0 ps. The chain behind it (three more hold buffers to the scan flop's SI) takes 127.8 ps in both views.

  ===========  =====  ==========  ===========  ==========  =====  ============  ===================
  path         tile   slew at     top view     flat        gap    first hold    flat margin behind
               place  pin (ps)    slack (ps)   slack (ps)  (ps)   buffer (ps)   the pin / view (ps)
  ===========  =====  ==========  ===========  ==========  =====  ============  ===================
  scan_in[0]   inner  265         +116.2       +60.0       56.2   84.9          85.9 / 17.1
  scan_in[5]   outer  62          +66.2        +46.5       19.7   51.0          49.1 / 17.1
  scan_in[8]   inner  31          +218.3       +209.3      9.1    38.2          38.4 / 16.7
  scan_in[15]  outer  58          +249.2       +231.7      17.5   46.4          46.3 / 16.7
  ===========  =====  ==========  ===========  ==========  =====  ============  ===================

The flat margin behind the pin is the data delay from the pin to SI, less the capture clock's delay from the tile's clock pin to the flop, plus the flop's setup time. The view's scalar value stands for the same quantity. For tile 0, the tile alone splits the 68.8 ps difference as follows:

- 55.7 ps from the 265 ps input edge instead of an ideal one, almost all in the first hold buffer.
- 17.5 ps from the 5% derates inside the tile (14.7 ps at an ideal edge).
- -6.3 ps from the ideal clock edge at the view's clock pin. The top delivers about 40 ps there, which delays the tile's clock and gives the view some pessimism.
- 1.9 ps left over.

Flat timing then gets 11.7 ps back on every path launched from a port. Its port budgets count from ``g_tile[13].u_tile/u_requant/rounded_q[40]`` (443.4 ps late), while sign-off's count from ``u_coarse_loader/hold[1]`` (455.2 ps). The budget procedure leaves macros out of the mean only in an OpenROAD session, so in the flat ``sta`` session the tile flops join the mean. With 1.1 ps from the clock's arrival at the tile pin, this gives the 56.2 ps gap.

The other candidates do not hold:

- The slew is within the tables. The largest slew at a timed tile pin is 268 ps at SS (258 ps at FF), below the last index of the kit's tables (320 ps) and below the view's ``max_transition``. The view's check has no table to leave, since it is scalar. It was measured at 0.75 ps, below the kit's first index of 5 ps.
- The pin load is modelled correctly. The tile's net from the pin to the hold buffer adds 0.25 ps, and the view's pin capacitance (1.29 fF on ``scan_in[0]``) covers it. At every pin, slew and arrival agree between the two views to within 1.4 ps of slew and a median of 0.24 ps of arrival.

The same gap at the other pins
------------------------------

Every input class of every tile shows the gap, because every data input has a hold buffer behind it. The gap grows with the slew at the pin: 17 to 30 ps below 50 ps of slew, 36 ps median at 50 to 100 ps, 44 ps at 100 to 150 ps, 53 ps at 150 to 200 ps and 56 to 66 ps at 200 to 250 ps (SS, setup, HEAD constraints, 4,960 pins). Inner tiles are those beside the centre column (0, 2, 4, 6, 8, 10, 12 and 14), outer tiles those at the die's edges.

  ===========  =====  =====  ======================  ============  ==============  ============
  pin class    tiles  pins   setup gap at SS,        flat worst    hold gap at     flat worst
                             max / median (ps)       setup (ps)    FF, max (ps)    hold (ps)
  ===========  =====  =====  ======================  ============  ==============  ============
  act_data     inner  2,048  62.5 / 42.3             +387.6        10.3            +61.2
  act_data     outer  2,048  66.1 / 43.9             +312.5        8.0             +74.6
  wgt_data     inner  256    60.6 / 39.6             +350.0        5.5             +58.4
  wgt_data     outer  256    48.2 / 27.7             +358.7        8.7             +72.0
  skip_data    inner  64     56.1 / 43.0             +431.0        5.8             +55.3
  skip_data    outer  64     55.3 / 32.8             +391.2        8.4             +72.7
  ctrl         inner  104    47.1 / 34.4             +492.1        6.6             +57.0
  ctrl         outer  104    46.9 / 24.6             +438.1        9.9             +73.1
  rst_n        all    16     49.4 / 39.5             +183.6        4.7             +106.2
  scan_in[0]   all    16     56.2 / 25.2 (5744a41)   +46.5         8.0             +46.9
  scan_in[1]   all    16     35.6 / 35.3             +673.4        27.7            +55.1
  ===========  =====  =====  ======================  ============  ==============  ============

A positive gap means that the top's view has more slack than flat timing. The largest setup gap at a data pin is 66.1 ps, on ``act_data[224]`` of tile 1, which has 245 ps of slew at the pin and keeps 418.9 ps of slack flat. The worst flat setup slack on any tile pin at HEAD is 183.6 ps (``rst_n`` of tile 1), so the gap reaches ``act_data`` and ``wgt_data`` in full but costs nothing in this run. At FF the slow edge adds delay to the hold path, which offsets most of the derate share, so the hold gap stays at or below 10.3 ps on the data pins. ``scan_in[1]`` is fed by the tile's own ``scan_out[0]``. Its 27.7 ps hold gap comes partly from the view's clock-to-output arc, which the model writer builds from the late arrival only. Flat hold slack on the tile pins is at least 46.9 ps.

Report lines, flat, ``func`` at SS, ``scan_in[0]`` into tile 0:

.. code-block:: text

   Fanout     Cap    Slew   Delay    Time   Description
                          400.00  843.44 v input external delay
        1   36.95   17.60   38.75  964.08 v wire26910/Y (BUFx16f_ASAP7_75t_R)
                   265.38   88.44 1052.52 v g_tile[0].u_tile/hold4775/A (BUFx2_ASAP7_75t_R)
        1    2.23   28.76   84.94 1137.47 v g_tile[0].u_tile/hold4775/Y (BUFx2_ASAP7_75t_R)
                    20.14    0.80 1265.27 v g_tile[0].u_tile/g_operand[0].operand_q[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                    17.10    1.66 1371.73 ^ g_tile[0].u_tile/g_operand[0].operand_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                          -16.48 1325.25   library setup time
                                   59.98   slack (MET)

The same path in the top's view ends at the tile pin (1,063.98 ps, slew 264.65 ps) against the tile's clock pin at 1,227.21 ps, with the view's ``-17.08`` as its setup time, for a slack of 116.15 ps.

A fix in the view script
------------------------

Two additions to ``flow/dcv_tile/views.tcl``, ahead of ``write_timing_model``, would make the view bound flat timing:

- ``set_input_transition -max 320`` on the data inputs, which is the view's own slew limit. The hold values stay at the ideal edge, which is the safe side for hold.
- Setup and hold values measured with the derates in place, since the command sets the derates aside. For each input and edge this takes the worst path end from the input at time 0 (``find_timing_paths``), with the margin as the command defines it, and writes it in place of the scalar value, in the same way as the script already adds ``max_transition``.

Both were tried on copies of the slow and fast views, timed the top with them and compared the result with flat timing.

- With both changes, the top's view is pessimistic at every timed tile pin. At SS the setup gap is -14.6 to -71.4 ps and the worst top-view setup slack on a tile pin is 146.0 ps (``rst_n``). ``scan_in[0]`` of tile 5 would read -14.5 ps with the constraints of commit 5744a41, but it has no setup check in ``func`` at HEAD.
- At FF the hold gap on the data pins is at most +1.2 ps (``ctrl``). ``scan_in[1]`` keeps 19.6 ps from the clock-to-output arc.
- The input transition alone, without the derates, still leaves 4.6 ps on ``act_data[224]`` of tile 1.

Not done
--------

- The view script was not changed, and neither the views nor the top were rebuilt or signed off with the fix.
- Only ``func`` was compared, setup at SS and hold at FF. ``shift``, the typical corner, hold at SS and setup at FF were not run.
- The tile outputs (``result_data``, ``scan_out``) were not compared, except through ``scan_in[1]``.
- The slow view written by the probe from the same database matches the repository's view in every input value. It differs by about 11 ps in the 18 ``result_data`` clock-to-output values, and the cause of that was not found.
- The flat port budgets' reference (a tile flop, 11.7 ps before sign-off's) is left as it is.
