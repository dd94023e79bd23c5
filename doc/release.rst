Alkmaar-DCV release 1.0
=======================

Release 1.0 is the transposed-convolution block of the specification, built on ASAP7 at 1.0 GHz in the SS corner as sixteen hardened tiles and the top around the twelve SRAM macros. Its databases come from one clean build at commit f250bc3, which the annotated tag ``v1.0`` marks. Both levels pass sign-off's release bars on them, and every own check of the targets passes.

Build and sign-off
------------------

The databases come from ``make signoff`` in a fresh clone of commit f250bc3 with an empty ``build/``, both levels from the RTL to GDS on 15 cores, 01:13 to 06:35 UTC on 27 December (``runs/release_build.rst``). ``make signoff`` at that commit judges each level with ``signoff run --release``, in which nothing may be open, and ``signoff/pending`` is empty there. The commits after it change the records, the documents and ``runs/signoff.csv``; none of them is an input of either level's flow.

.. list-table::
   :header-rows: 1

   * - level
     - release run in the clean build (commit f250bc3)
     - figures
   * - tile ``dcv_tile``
     - SIGNOFF PASS, 28 checks
     - setup +42.4 ps, hold +15.6 ps, die 6,512.7 um2 (goal 6,700), IR drop 0.17%
   * - top ``dcv``
     - SIGNOFF PASS, 30 checks
     - setup +4.2 ps, hold +7.3 ps, die 161,347.6 um2 (goal 165,000), IR drop 1.28% and 1.35%

Both runs judged ``lock``, the outline goals and ``record``. The top's ``record`` in the build read ``runs/signoff.csv`` after a recording run beside it had renewed it from the same databases; a second release run of the top on the same databases, with the file as committed at f250bc3 (06:07 to 07:17), gave SIGNOFF PASS, 30 checks, ``record`` 22 of 22 (``runs/release_build.rst``). Setup and hold cover both modes and three corners, the top timing the tiles by their timing models.

The own checks ran on the same databases within ``make signoff``: clock gating 97.78%, SLVT share 26.72%, clock insertion 460.5 ps and skew 85.5 ps at SS, flat timing in both modes (``func`` setup +25.7 ps at SS and hold +1.2 ps at FF), the power ratios at SS (idle 7.4%, half-masked 36.1%), tile utilization (59.3%), the channels and the scan shift simulations of both levels. All pass.

A later clean build at commit 6e75a9f, which changed only the order of ``make signoff``'s last steps, gave the same databases byte for byte in 4 h 28 min, with both levels passing the release bars and every own check (``runs/timed_build.rst``).

The earlier clean build at commit cbcb351 (``runs/clean_build.rst``) missed the skew target by 1.2 ps, because of one flop behind a clock-slew buffer of its own; the tree stage's slew repair now shares such buffers across the leaves of one gated clock.

Hand-off
--------

``make handoff``, the last step of the same ``make signoff`` (06:09 to 06:35), wrote the views from the release build's databases after checking each against the digest in its level's release report. ``MANIFEST.txt`` in the hand-off folder lists every file with its SHA-256, its source database and the commit. The databases are:

.. list-table::
   :header-rows: 1

   * - database
     - SHA-256
   * - top ``6_final.odb``
     - ``f9ad082509d5e1a6c1eb7ca6a8769fe230d7dc30f22675f4758221bd7167cfab``
   * - top ``6_final.gds``
     - ``034076589cf685b610cb79bc40e808f6ecea2570a8525d709c500d825029d2b8``
   * - tile ``6_final.odb``
     - ``c2ea9353e2f790b3241fe7287aeec4348e66aaaa78aefd793c7f3049b5db99f5``
   * - tile ``6_final.gds``
     - ``5dcc33d1fc96b2cdb8a27b37554160f92e56ea7a5a6d21b11da5c4b35bbd9826``

The manifest lists 23 files, among them the power reports at TT (full load 568.2 mW, idle 69.6 mW, half-masked 186.5 mW; idle 4.0% and half-masked 32.8% of full load), and ties each netlist and SPEF to its level's database.

The views leave out or estimate the following:

- The SRAMs are the kit's abstract fakeram macros, with a typical timing view only and no layout.
- Sign-off's DRC check covers a sample of the windows of each layout (326 of 1,628 of the top's and 36 of the tile's 77).
- IR drop is static, with ideal supplies at the SoC's bump pattern given in the integration notes.
- The power reports give a full-load figure about 2.2 times sign-off's (568.2 against 253.0 mW), because the timer spreads register activity through the tiles' logic where sign-off counts each tile at its own gate-level figure (integration notes, Power).

Open items
----------

None of these is a missed target or an open sign-off item.

- Hold margin at FF is +7.3 ps at sign-off and +1.2 ps flat.
- The six surviving mutants of the sign-off draw (``runs/function.rst``).
- The tile's timing model is up to 66 ps optimistic in setup at its inputs, and flat timing covers it (``runs/tile_views.rst``).
- Hold buffers are 13.8% of the placed cells without taps. A 10 ps margin would remove about half of them and awaits a run of both levels (``runs/hold_buffers.rst``).
- No gate-level power run of the whole block, so the power reports and sign-off's power figure differ, and sign-off's IR drop rests on the lower one.
- Sign-off's DRC check is sampled.
