Tile placement at 1.0 GHz
=========================

Runs ``tile-synth`` to ``tile-place`` of ``dcv_tile``, from the tile RTL of commit 67cd431 (one isolation flag), on 4 threads.

Synthesis settings
------------------

The first synthesis ran with the platform's stock adder map (FAx1 and HAxp5 cells) and ABC's pass inside ``synth``. The tile came out 26% smaller but missed setup after placement:

.. code-block:: text

   stock adders:   20,251 cells   2,259 um2   WNS -133.6 ps   TNS -16.65 ns
   empty map, -noabc: 24,569 cells   3,060 um2   WNS  +31.1 ps   TNS   0

The multiplier and adder-tree paths mapped through the full-adder cells are ripple chains at SS. The flow keeps the empty adder map and ``SYNTH_ARGS = -noabc``, which map the 8 x 8 products and the tree as Booth and carry-lookahead logic.

Result
------

- 24,569 synthesized cells: 22,514 logic, 2,007 flops, 46 clock gates, 2 ties. This is 5.5% under the plan's 26,000, so ``LANES`` stays at 32.
- Outline from the scan cell area (3,206.6 um2) at 58%: core 58.8 x 94.2 um, die 61.0 x 96.4 um. All 324 signal pins on the west edge on M4.
- Placed: 23,928 cells, 57.3% utilization with taps, two scan chains of 1,004 and 1,003 flops.
- Setup at SS with 5% OCV and 30 ps uncertainty, ideal clocks: WNS +31.1 ps, TNS 0 (+74.0 ps without the derate).
- Hold at FF before any repair: -10.4 ps, from ``scan_in`` straight to a scan input.
- SLVT share 26.6% of cells after placement.

The 30 worst paths all start at the isolation flag ``live_q``, which fans out to 512 AND gates through a buffer tree of about 240 ps before a 550 ps multiply. The flag is now held in eight kept copies, one for every four lanes. The next run measures the change.

Not run here: clock tree, routing, and hold repair.
