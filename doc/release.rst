Alkmaar-DCV release 1.0
=======================

Release 1.0 is the transposed-convolution block of the specification, built on ASAP7 at 1.0 GHz in the SS corner as sixteen hardened tiles and the top around the twelve SRAM macros. Its databases come from one clean build, and both levels pass sign-off's release bars on them. One own check misses its target by 1.2 ps (clock skew, below), so the block is not signed off for release, and the ``v1.0`` tag waits for a build that meets it.

Build and sign-off
------------------

The databases come from ``make signoff`` in a fresh clone of commit cbcb351 with an empty ``build/``, both levels from the RTL to GDS on 15 cores, 18:04 to 23:16 UTC on 26 December (``runs/clean_build.rst``). The commits after it change the sign-off configuration (one crossing listed), the testbench's core reset run, the hand-off scripts and the documents. None of them is an input of either level's flow, so every stage key stays that of the build.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off in the clean build (commit cbcb351)
     - release run (``signoff run --release``, commit 5d2297b)
   * - tile ``dcv_tile``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - top ``dcv``
     - SIGNOFF FAIL on ``crossings`` alone (16 unlisted crossings from ``scan_in`` into the tiles), 29 checks passed
     - SIGNOFF PASS, 30 checks, with that crossing listed

Both release runs judged ``record`` (21 and 22 of 22 figures within 2% of ``runs/signoff.csv``), ``lock`` and the outline goals. The top holds setup +3.3 ps and hold +6.9 ps over both modes and three corners, and the tile +42.4 ps and +15.6 ps.

The own checks ran on the same databases. Clock gating (97.78%), SLVT share (26.72%), clock insertion (476.4 ps), flat timing in both modes at SS and FF, the power ratios, tile utilization (59.3%), the channels and both scan shift simulations pass. The flat clock skew is 101.2 ps against 100 ps and stands in ``signoff/pending``: ``u_result_path/drain_write_address[7]`` sits behind a clock-slew buffer of its own and arrives 17.6 ps after every other sink.

Hand-off
--------

``make handoff`` at commit 2267b49 (23:34 to 23:55 UTC, 21 minutes with the power reports) wrote the views from the clean build's databases, after checking each against the digest in its level's release report. ``MANIFEST.txt`` in the hand-off folder lists every file with its SHA-256, its source database and the commit. The databases are:

.. list-table::
   :header-rows: 1

   * - database
     - SHA-256
   * - top ``6_final.odb``
     - ``377170cf9cac8aa9570c87d38c916fb443dee82b0b51f2da4dfaf826d74de21e``
   * - top ``6_final.gds``
     - ``370bfac282ad895b0a0b9c889fe841401ae1d27e2eade2d1828e96d78aa027b9``
   * - tile ``6_final.odb``
     - ``c2ea9353e2f790b3241fe7287aeec4348e66aaaa78aefd793c7f3049b5db99f5``
   * - tile ``6_final.gds``
     - ``1dcff5ab4b8c9a98826ed0db894a8ce166e57793249bf012f80ab3281b90f992``

The manifest lists 23 files, among them the power reports at TT (full load 568.4 mW, idle 69.6 mW, half-masked 186.6 mW; idle 4.0% and half-masked 32.8% of full load), and ties each netlist and SPEF to its level's database.

The views leave out or estimate the following:

- The SRAMs are the kit's abstract fakeram macros, with a typical timing view only and no layout.
- Sign-off's DRC check covers a sample of the windows of each layout (326 of the top's 1,628 and 36 of the tile's 77).
- IR drop is static, with ideal supplies at the SoC's bump pattern given in the integration notes.
- The power reports give 568.4 mW at full load at TT, 2.2 times sign-off's 253.2 mW, because the timer spreads register activity through the tiles' logic where sign-off counts each tile at its own gate-level figure (integration notes, Power).

Open items
----------

- The flat clock skew miss above.
- Hold margin at FF is +6.9 ps at sign-off and +1.2 ps flat.
- The six surviving mutants of the sign-off draw (``runs/function.rst``).
- The tile's timing model is up to 66 ps optimistic in setup at its inputs, and flat timing covers it (``runs/tile_views.rst``).
- Hold buffers are 13.8% of the placed cells without taps. A 10 ps margin would remove about half of them and awaits a run of both levels (``runs/hold_buffers.rst``).
- No gate-level power run of the whole block, so the power reports and sign-off's power figure differ, and sign-off's IR drop rests on the lower one.
