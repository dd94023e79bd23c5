Alkmaar-DCV integration notes
=============================

Alkmaar-DCV is delivered as one hard macro for the cost-volume decoder of the stereo-depth SoC. It is fed and drained by the SoC's DMA over three 64-bit AXI4-Stream ports and is set up by the control processor over a four-phase register port. This note gives what the SoC must provide around the block. Port timing and behaviour are in the Alkmaar-DCV interface document.

DMA
---

The DMA gathers the coarse volume, the skip volume and the weights into the stream orders of the interface document and scatters the fine stream back. For each job it must:

- send the layer's weight set (1,728 beats, ``coarse_tuser`` = 1) ahead of the job's coarse voxels, or skip it when the layer's weights are already loaded;
- send the coarse voxels window by window and strip by strip, repeating the column shared by two strips (17 columns a strip, 16 for a window's last strip) and leaving out rows outside the volume;
- send each strip's 128 skip voxels in the strip's local raster order, fine x first;
- accept 256 fine beats a strip, with ``fine_tlast`` on each strip's last beat.

The coarse stream carries each coarse row up to four times, because every window holds four rows. At most 272 coarse beats and 256 skip beats are needed every 432 cycles, so a DMA that keeps both streams at one beat a cycle whenever ``tready`` is high never limits throughput. The block holds the input streams, and computes ahead by at most two strips, while ``fine_tready`` is low.

A layer change costs the 1,728 weight beats, which the block accepts only after the running job's last weight read. Queueing the next layer's weights behind the last coarse beat of a job is therefore safe.

Register programming
--------------------

1. Write SIZE, MASK and QUANT_0 to QUANT_15.
2. Write 1 to CONTROL.START.
3. Start the DMA channels. Weights, if sent, must come first on the coarse stream.
4. Poll STATUS.BUSY, or count the fine strips, until the job ends.

A START written while a weight set is still arriving takes effect after the set's last beat.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - source
     - requirement
   * - ``clk``
     - SoC core PLL, 1.0 GHz
     - enters on the south edge, with at most 600 ps of insertion inside the block (budget of the specification)
   * - ``cfg_clk``
     - SoC peripheral clock, 200 MHz
     - asynchronous to ``clk``, south edge
   * - ``rst_n``
     - SoC reset controller, synchronous to ``clk``
     - low for at least 32 ``clk`` cycles, with both clocks running
   * - ``cfg_rst_n``
     - register-bus reset, synchronous to ``cfg_clk``
     - low for at least 8 ``cfg_clk`` cycles, shared with the register master
   * - ``scan_en``
     - SoC test controller
     - 0 in functional operation, 1 in scan shift with both clocks at 200 MHz

After ``rst_n`` the weights must be sent again before the next START. The register master should not write CONTROL while it resets the core, because a START in flight at that moment can be repeated after the reset.

Power
-----

The block has one supply, VDD and VSS at 0.63 V in the SS corner, fed from the SoC's bump array over the block: each rail's bumps lie on a 50 um grid, and each bump reaches the block's M9 straps through a 16 um pad. The block's IR budget is 2.5% at the top level and 0.5% inside each tile, so the SoC's own drop to the bumps is outside it. M8 and M9 carry the block's mesh, and the SoC must not route over the block on those layers.

Layout
------

The outline is a rectangle about 1.2 times taller than wide. The input streams' pins are on the north edge and all other pins on the south edge, within the width of the central spine. Signals route on M1 to M7 inside the block.

The hand-off views are built by ``make`` (``make handoff``) from the top's final database into ``build/handoff``: GDS, netlist, SPEF, the LEF abstract, a Liberty timing model for each of the slow, typical and fast corners (each written in a session of its own), and the SDC of each mode. The block is not signed off yet: see the README for the state of the layout and the run that the views come from.
