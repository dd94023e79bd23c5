Runs
====

Setup figures are at SS (0.63 V, 100 C) with 5% OCV and 30 ps uncertainty, hold at FF. Clocks are ideal before the clock tree.

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - tile
     - 67cd431 (stock adders)
     - placement
     - -133.6
     - -16,650
     - not run
     - not run
     - not run
     - 2,259 (cells)
     - tile_place.rst
   * - tile
     - 67cd431
     - placement
     - +31.1
     - 0
     - -10.4 (not repaired)
     - not run
     - not run
     - 3,176 (cells)
     - tile_place.rst
   * - top
     - f42cfce
     - placement
     - -366.0
     - -1,056
     - -18.4 (not repaired)
     - 0 (trial)
     - not run
     - 111,217 (with macros)
     - dcv_place.rst
   * - top
     - 4900808
     - placement
     - +35.1
     - 0
     - -18.3 (not repaired)
     - 0 (trial)
     - not run
     - 111,217 (with macros)
     - dcv_place.rst
   * - tile
     - 78decca
     - GDS, sign-off
     - +17.5
     - 0
     - +6.7
     - 0
     - 0 (router), drc check PASS
     - 3,428 (cells)
     - tile_route.rst
   * - tile
     - 78decca
     - GDS, sign-off
     - +18.1
     - 0
     - +3.7
     - 0
     - 0 (router)
     - 3,428 (cells)
     - tile_route.rst
   * - tile
     - 8d51b01
     - GDS, sign-off
     - +61.4
     - 0
     - +18.2
     - 0
     - 0 (router), drc check PASS
     - 3,616 (cells)
     - tile_route.rst
   * - top
     - d92697a
     - global route (detailed route open)
     - +0.3 (flow constraints, global route)
     - 0
     - repaired, 11,562 hold buffers
     - 0
     - 10 M4 spacing markers after 20 passes (stopped)
     - 116,074 (with macros, after the tree)
     - dcv_route.rst
   * - top
     - ee4027c
     - GDS, sign-off (SIGNOFF FAIL, 7 checks)
     - +11.1 (sign-off, SS, tile by its Liberty view); flat -7.7 at scan_in[5]
     - 0 (sign-off)
     - +2.2 (sign-off, FF)
     - 0
     - 0 (router), drc check PASS on 310 of 1,548 windows
     - 36,154 top cells placed; 408,415 both levels
     - dcv_route.rst
   * - top (v2)
     - e4fb906 and later
     - GDS, sign-off (SIGNOFF FAIL: slack; clocks open)
     - -19.4 (sign-off, SS, scan_in[4] into tile 4); flat -58.1
     - -19.4 (sign-off)
     - -3.4 (sign-off, FF, 17 endpoints)
     - 0
     - 0 (router), drc check PASS on 310 of 1,548 windows
     - 35,831 top cells placed
     - dcv_route.rst
   * - top (v2vt)
     - f0470d7 (the third run's routed database and the threshold-flavour ECO)
     - GDS, sign-off (SIGNOFF OPEN: 28 pass, clocks open)
     - +6.0 (sign-off, all corners); flat -14.1 at scan_in[4]
     - 0 (sign-off)
     - +2.5 (sign-off, all corners)
     - 0
     - 0 (router); routing and lvs checks PASS
     - 35,831 top cells placed
     - dcv_route.rst
   * - top (v3)
     - d6c74ee (sign-off at a03ef07)
     - GDS, threshold-flavour ECO, sign-off (SIGNOFF FAIL: ir 2.80% on VSS; clocks passes)
     - +9.2 (sign-off, all corners); flat +18.6
     - 0
     - +4.9 (sign-off, all corners); flat +4.9
     - 0
     - 0 (router); routing, lvs and drc checks PASS
     - 4,768 um2 of the top's own cells
     - dcv_route.rst
   * - tile (clean run)
     - a03ef07 (tile inputs unchanged to 0938e68)
     - GDS, sign-off (SIGNOFF PASS)
     - +61.4 (sign-off)
     - 0
     - +18.2 (sign-off)
     - 0
     - 0 (router); byte for byte the third tile run
     - 3,616 (cells)
     - dcv_route.rst
   * - top (clean run, variant base)
     - 579fb60 (make signoff from a clean checkout)
     - GDS, threshold-flavour ECO, sign-off stopped after electrical failed (one pin, 330.1 ps against 320)
     - passes all 36 slack items at sign-off; flat -0.5 at scan_out[5]
     - 0 (sign-off)
     - passes (sign-off); flat +2.9
     - 0
     - 0 (router); routing, lvs, ir checks PASS
     - not recorded
     - dcv_route.rst
   * - top (clean run after the ECO of 0938e68)
     - 0938e68 (ECO and later stages by hand on the clean run's routed database)
     - GDS, sign-off (SIGNOFF PASS dcv, 29 checks)
     - +10.5 (sign-off, all corners); flat +19.1
     - 0
     - +2.9 (sign-off, all corners); flat +2.9
     - 0
     - 0 (router); drc PASS on 310 of 1,548 windows
     - 4,712.9 um2 of the top's own cells
     - dcv_route.rst
   * - tile (sixth run)
     - dcae8a6 (make signoff, stages kept by their keys)
     - sign-off (SIGNOFF PASS)
     - +61.4 (sign-off)
     - 0
     - +18.2 (sign-off)
     - 0
     - 0 (router)
     - 3,616 (cells)
     - dcv_route.rst
   * - top (sixth run, variant base)
     - dcae8a6 (make signoff from synthesis in a fresh clone)
     - GDS, threshold-flavour ECO, sign-off (SIGNOFF PASS dcv, 29 checks)
     - +10.5 (sign-off, all corners)
     - 0
     - +2.9 (sign-off, all corners)
     - 0
     - 0 (router); drc PASS on 310 of 1,548 windows
     - 4,712.9 um2 of the top's own cells
     - dcv_route.rst
   * - tile (fourth run, outline at 54%)
     - 601ab6e, c50dc82 (views with the 320 ps input limit)
     - GDS, sign-off (SIGNOFF PASS dcv_tile, 25 checks, recording run)
     - +42.4 (sign-off)
     - 0
     - +15.6 (sign-off)
     - 0
     - 0 (router)
     - 3,620 (cells), 58.8% of the core
     - tile_route.rst
   * - top on the tile at 54% (first attempt)
     - 810ce5e
     - global route: its repair stopped at detailed placement (34 buffers without a site)
     - not reached
     - not reached
     - not reached
     - 0 after 17 passes
     - not reached
     - not recorded
     - dcv_route.rst
   * - top on the tile at 54% (second attempt)
     - e4a751e
     - global route: its repair stopped at detailed placement (11 buffers without a site)
     - not reached
     - not reached
     - not reached
     - 0 after 12 passes
     - not reached
     - not recorded
     - dcv_route.rst
   * - top on the tile at 54% (seventh run, variant base)
     - 7de3815 (make build-dcv from synthesis; tile kept by its keys)
     - GDS, threshold-flavour ECO (no swap), sign-off (SIGNOFF PASS dcv, 28 checks, recording run)
     - +10.0 (sign-off, all corners); flat +21.7
     - 0
     - +7.4 (sign-off, all corners); flat +5.4
     - 0 after 4 passes
     - 0 (router); drc PASS on 326 of 1,628 windows
     - 4,733.1 um2 of the top's own cells
     - dcv_route.rst
   * - tile and top (eighth run)
     - 4dbcb86 (make signoff, every stage kept by its key)
     - sign-off of both levels (SIGNOFF PASS dcv_tile, 27 checks; SIGNOFF PASS dcv, 30 checks; record judged at both)
     - tile +42.4, top +10.0 (sign-off)
     - 0
     - tile +15.6, top +7.4 (sign-off)
     - 0
     - 0 (router); drc PASS on 36 of 77 and 326 of 1,628 windows
     - as the fourth tile run and the seventh top run
     - dcv_route.rst
   * - tile and top (clean build)
     - cbcb351 (make signoff in a fresh clone, empty build/)
     - GDS and sign-off of both levels (SIGNOFF PASS dcv_tile, 28 checks; SIGNOFF FAIL dcv on crossings alone; with the crossing listed at 5d2297b, SIGNOFF PASS dcv in the release run, as for the tile), own checks (flat skew 101.2 ps misses)
     - tile +42.4, top +3.3 (sign-off); flat +24.3
     - 0
     - tile +15.6, top +6.9 (sign-off); flat +1.2
     - 0
     - 0 (router); drc PASS on 36 of 77 and 326 of 1,628 windows
     - 4,756.4 um2 of the top's own cells
     - clean_build.rst
   * - tile and top (release build)
     - f250bc3 (make signoff in a fresh clone, empty build/, release bars)
     - GDS and sign-off of both levels (SIGNOFF PASS dcv_tile, 28 checks; SIGNOFF PASS dcv, 30 checks; both --release), own checks (flat skew 85.5 ps)
     - tile +42.4, top +4.2 (sign-off); flat +25.7
     - 0
     - tile +15.6, top +7.3 (sign-off); flat +1.2
     - 0
     - 0 (router); drc PASS on 36 of 77 and 326 of 1,628 windows
     - 4,743.0 um2 of the top's own cells
     - release_build.rst
   * - tile and top (clean build within five hours)
     - 6e75a9f (make signoff in a fresh clone, empty build/, release bars; 4 h 28 min)
     - GDS and sign-off of both levels (SIGNOFF PASS dcv_tile, 28 checks; SIGNOFF PASS dcv, 30 checks; both --release), own checks (flat skew 85.5 ps); databases equal to the release build's
     - tile +42.4, top +4.2 (sign-off); flat +25.7
     - 0
     - tile +15.6, top +7.3 (sign-off); flat +1.2
     - 0
     - 0 (router); drc PASS on 36 of 77 and 326 of 1,628 windows
     - 4,743.0 um2 of the top's own cells
     - timed_build.rst
   * - tile (hold trial A: inputs at -min 30, margin 10, BUFx2)
     - 4a2a40a's constraints on release 1.0's placed tile, 7 threads
     - GDS, sign-off timing group, flat hold at FF in release 1.0's top
     - +4.0 (sign-off)
     - 0
     - +7.1 (sign-off); tile endpoints flat +7.1
     - 0
     - 0 (router)
     - 3,436.0 um2 of cells, 1,127 hold buffers
     - hold_trials.rst
   * - tile (hold trial B: as A, with HB*xp67 at the tree stage)
     - as trial A
     - GDS, sign-off timing group, flat hold at FF in release 1.0's top
     - +31.9 (sign-off)
     - 0
     - +6.3 (sign-off); tile endpoints flat +6.3
     - 0
     - 0 (router)
     - 3,458.7 um2 of cells, 1,040 hold cells
     - hold_trials.rst
   * - tile and top (first release 1.1 build, no leakage recovery)
     - 543ab96 (tile layout), 20560b9 (tile views and top)
     - GDS of both levels; SIGNOFF PASS dcv_tile (recording run); top recording run of timing, power, placement, routing, size and bench (13 checks pass); own checks pass but the idle ratio
     - tile +10.0, top +9.7 (sign-off); flat +9.7
     - 0
     - tile +9.4, top +0.4 (sign-off); flat +5.7
     - 0
     - 0 (router); drc not run on the top
     - 4,559.9 um2 of the top's own cells; 32,423 hold buffers over both levels
     - build_11.rst
   * - tile and top (release 1.1 recording build, with the leakage recovery)
     - 967350a, ``make signoff`` in a fresh clone, 4 h 45 min
     - GDS of both levels; SIGNOFF PASS dcv_tile and SIGNOFF PASS dcv (recording runs, every check), SIGNOFF PASS dcv_tile in a release run; own checks pass but flat timing at SS; hand-off of 23 files
     - tile +10.0, top +11.6 (sign-off); flat -2.9 at SS (+10.0 in the trial of the load fix)
     - 0 (sign-off); -5.3 flat at SS over 2 endpoints in tiles 8 and 0
     - tile +9.4, top +4.1 (sign-off); flat +5.1
     - 0
     - 0 (router and sign-off ``drc``, 326 of 1,628 windows)
     - 4,592.5 um2 of the top's own cells; 32,304 hold buffers over both levels; idle 14.0% at SS
     - record_11.rst
   * - tile and top (coarse loader fix, hand-off shift constraints)
     - tile stages at 70c8e13, top and sign-off at 1f53ccb, ``make signoff`` in a fresh clone, 2 h 40 min
     - GDS of both levels; SIGNOFF PASS dcv_tile (release); the top's first release run fails ``record`` alone (cell area 2.3% below), SIGNOFF PASS dcv in a recording run and then in a release run (30 checks) on the same databases; every own check passes; hand-off views (27 files at 65c8721, an SDC file for each mode and corner, every budget as sign-off's)
     - tile +10.0, top +24.2 (sign-off); flat +10.0 at SS
     - 0
     - tile +9.4, top +2.4 (sign-off); flat +6.2
     - 0
     - 0 (router and sign-off ``drc``, sampled windows)
     - 4,488.2 um2 of the top's own cells; 31,623 hold buffers over both levels; idle 13.8% at SS
     - loader_build.rst
