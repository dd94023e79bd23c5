Alkmaar-DCV specification
=========================

Alkmaar-DCV is the transposed-convolution engine of the stereo-depth SoC's cost-volume decoder. It upsamples each hourglass stage of the disparity cost volume with one stride-two 3x3x3 transposed convolution, from 32 input channels to 16 output channels, followed by requantization, a skip connection and ReLU. It is built for ASAP7 at 1.0 GHz in the SS corner (0.63 V, 100 C), with about 430,000 placed cells and twelve SRAM macros.

Sixteen identical tiles each own one output channel. A spine between the tile columns holds the SRAMs, the stream loaders, the phase scheduler, the fan-out registers, the result path and the register port. The ports, registers and stream formats are given in the Alkmaar-DCV interface document and are not repeated here.

Arithmetic
----------

The block uses padding 1 and output padding 1, as the hourglass decoders of stereo networks do, so a W x H x D coarse volume gives a 2W x 2H x 2D fine volume. Along one axis, fine index o takes coarse index i and kernel tap k where o = 2i - 1 + k:

- an even o = 2m takes (k = 1, i = m);
- an odd o = 2m + 1 takes (k = 0, i = m + 1) and (k = 2, i = m).

A neighbour at i = W (or H or D) lies outside the volume and reads as zero. The eight output phases (px, py, pz), numbered p = px + 2py + 4pz, therefore have 1, 2, 2, 4, 2, 4, 4 and 8 taps, 27 in all.

Tile c computes for every fine voxel:

- acc = sum over the phase's taps and the 32 input channels of x * w, signed 8 x 8 products in a 24-bit accumulator. The largest sum is 8 x 32 x 2^14 = 2^22, so the accumulator never overflows;
- q = sat8((acc * mult[c] + 2^(shift[c] - 1)) >>> shift[c]), with mult an unsigned 16-bit value, shift 0 to 31, and no rounding term when shift is 0. This rounds half up;
- y = relu(sat8(q + skip)), where skip is the INT8 skip voxel of the same fine position.

A masked channel gives y = 0. The Python model in model/dcv_model.py is the reference, and the RTL is bit-exact against it. The model computes the result both from the scatter definition of the transposed convolution and by the hardware's walk below, and its self-test compares the two.

Schedule
--------

The coarse volume is walked in windows. Window (y, z) holds the four coarse rows (y, z), (y+1, z), (y, z+1) and (y+1, z+1), numbered r = dy + 2dz, and produces the fine rows 2y, 2y+1 in planes 2z, 2z+1. A strip is 16 consecutive positions x0 to x0+15 of a window, and it needs the 17 columns x0 to x0+16. Strips follow windows in (z, y) raster order and x0 ascending inside a window, so a job has H x D x W/16 strips.

For each strip the scheduler runs the eight phases in order, for each phase its taps, and for each tap the 16 positions, one position a cycle. Along each axis a phase of parity 0 has the single tap (k = 1, d = 0) and a phase of parity 1 has (k = 0, d = 1) followed by (k = 2, d = 0), where d is the coarse offset. A phase's taps are the product of its three axis lists, z outermost. Tap index t = 9kz + 3ky + kx addresses the weights. A strip takes 16 x 27 = 432 cycles, and tap weights change every 16 cycles.

An issue (strip, tap, position s) reads the coarse voxel (x0 + s + dx, row r = dy + 2dz) and sends it to all 16 tiles. The tap reads zero when x0 + s + dx >= W, y + dy >= H or z + dz >= D. Such an issue does no SRAM read, and the tiles isolate their multiplier operands for it.

Accumulator s of each tile holds position s of the current phase. The first tap of a phase overwrites accumulator s and drains its old value, which is position s of the previous phase, to the requantizer in the same cycle. No shadow copy of the accumulators is needed.

Drain rules:

- A live flag records whether the accumulators hold a phase that has not been drained. It is cleared at job start, set when a phase issues, and cleared when a drain-only pass issues.
- The drain writes of a phase that begins with the flag clear are suppressed. This covers the first phase of a job and the first phase after a drain-only pass, whose accumulators hold zeros.
- Whenever the live flag is set and the next phase cannot issue, because the next strip is not ready or the job has ended, the scheduler issues a 16-cycle drain-only pass. Its issues have isolated operands and overwrite the accumulators with zero. A finished phase therefore never waits for the next input.

A strip starts only when its 17 columns are stored in its strip buffer pair, its 128 skip voxels are stored, and its half of the output reorder buffer is free, which means that the strip two before it has been sent completely. Once started, a strip runs its 432 issues without a stall, and every drain of it then finds its skip data and its output space. Strip n+1's condition is evaluated a cycle ahead, so consecutive strips run with no bubble.

The drained voxel of phase (px, py, pz) and position s has the local raster index v = 64pz + 32py + 2s + px within its strip. That index addresses the skip buffer and the output reorder buffer, and the output packer reads the strip's voxels in order of v, which is the stream order of the interface.

Weights
~~~~~~~

Each tile holds current-tap and next-tap weight registers. During positions 0 to 7 of every tap the scheduler reads the eight 512-bit words (t', k = 0 to 7) of the next tap t' and loads four weights a cycle into each tile's next-tap register. At position 0 of every tap the next-tap weights become current. The next tap of a strip's last tap is the first tap of the following strip, and the first tap of a job is loaded before its first strip.

The block keeps one weight set (216 of 256 words). The coarse loader therefore holds a weight beat with ``coarse_tready`` low until the running job's last weight read, which comes during the last strip's second-to-last tap. A layer change costs the 1,728 weight beats.

A started job stays pending until a coarse voxel beat waits at the head of the stream. A weight set that comes first is taken while the job is pending, and the job begins after its last beat. Because ``coarse_tready`` is a flop, the loader raises it for the job's next voxel beat before that beat shows its kind, which keeps the stream at one beat a cycle. The stream order therefore has to put the job's voxel beats ahead of the next weight set.

Requantization parameters are written to the QUANT registers and loaded into each tile's parameter register over the weight port when the job starts. Masked tiles receive no control for the whole job, so their clock gates stay closed. Their result bytes are forced to zero where the top captures them, from a copy of MASK taken at start, because a gated tile keeps its last result.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - macro
     - count
     - use
   * - ``fakeram_256x128``
     - 4
     - Coarse strip buffer, pairs 0 and 1. Strip n uses pair n mod 2. The two macros of a pair at one address hold one 32-channel voxel, channels 0 to 15 in macro h = 0. The word of row r and column x - x0 is at address 32r + (x - x0), 68 of 256 words.
   * - ``fakeram_256x128``
     - 4
     - Weights. Word (t, k) at address 8t + k is 512 bits, four bytes (input channels 4k to 4k+3) for each of the 16 tiles. Macro q holds tiles 4q to 4q+3, the tiles of its quadrant.
   * - ``fakeram_256x64``
     - 2
     - Skip buffer. The two macros at one address hold one 16-channel fine voxel, channels 0 to 7 in macro 0. Two strips of 128 voxels at address 128 x (n mod 2) + v.
   * - ``fakeram_256x64``
     - 2
     - Output reorder buffer, organized as the skip buffer.

The strip buffer pairs alternate by strip rather than by window. The loader therefore writes one pair while the array reads the other, and a wide job needs no arbitration. The coarse stream repeats the column shared by two strips, which costs 272 beats of every 432-cycle strip at most.

The skip and output macros are single-port. Each takes 128 drain accesses and 128 stream accesses a strip (256 of 432 cycles). Drain accesses are known seven and fourteen cycles ahead from the drain delay line and take priority. The skip loader and the output packer use the remaining cycles behind small FIFOs, so a read and a write never share a cycle.

The fakeram models have only typical timing views. Their timing carries a 10% derate, and every figure that rests on them is an estimate.

Pipeline
--------

Cycle i is the cycle in which the scheduler's issue register drives the SRAM address.

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - event
     - cycle
     - path
   * - activation and weight read
     - i
     - strip buffer pair, weight macros
   * - read data registered
     - i + 1
     - centre registers in the spine
   * - row registers
     - i + 2
     - one per tile row and side; tile control stands at the tile port
   * - tile input registers
     - i + 3
     - act_data and wgt_data stand at the tile port
   * - skip read
     - i + 7
     - skip buffer, then centre and row registers
   * - skip byte at the tile
     - i + 10
     - control cycle + 8
   * - result at the tile port
     - i + 12
     - control cycle + 10
   * - output reorder buffer write
     - i + 14
     - after a row collector and a centre register

The activation bus reaches all 16 tiles in the same cycle, four register stages after the SRAM read. Inside a tile, the operand register, the products, two adder-tree stages, the accumulators, two requantizer multiplier stages, the shift and saturation, and the skip add with ReLU each take one cycle.

Throughput
----------

The workload job is 16 x 8 x 8 (1,024 coarse voxels, 64 strips) with its weights loaded. The bound is 28 x 1,024 = 28,672 cycles from the first coarse voxel beat accepted to the last fine beat accepted. The budget is:

- the first strip's columns: 256 beats at W = 16, and 272 at W >= 32, together with its 256 skip beats on the other stream;
- compute: 64 strips x 432 = 27,648 cycles, with no bubble at a phase, strip or window change. Each later strip loads its 256 to 272 beats during the 432 cycles of the strip before it;
- the final drain-only pass (16 cycles), the 14-cycle drain pipeline, and the last strip's 256 output beats.

The sum is about 28,190 cycles, about 480 under the bound. A 64 x 4 x 4 job has the same number of strips and meets the same bound, because its first strip also needs only 272 beats. The testbench measures both.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``clk``
     - ``clk``
     - 1.0 ns (func), 5.0 ns (shift)
     - everything but the register port's handshake side
   * - ``cfg_clk``
     - ``cfg_clk``
     - 5.0 ns
     - register port handshake side

The clocks are asynchronous, and the register port is the only crossing. ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` are captured in ``cfg_clk`` registers at the port, and the request level is synchronized into ``clk``. The core performs the access and raises its acknowledge, which is synchronized back. ``reg_rdata`` and ``reg_ack`` are driven from ``cfg_clk`` registers, loaded when the synchronized acknowledge arrives. Only the held-stable address, data and read data cross between the two sides without a synchronizer, bounded to one ``clk`` period.

Each reset is synchronous, active low, and synchronized into the other domain, where it clears that side's handshake flops. The port side has four states: idle, forward, retry and done.

- A request is accepted in idle only while neither side is in reset and the core's acknowledge is low.
- In forward, the synchronized acknowledge completes the transfer. A core reset seen first sends the port to retry, which raises the same request again once the core has left reset.
- In done, ``reg_ack`` stays high until ``reg_req`` falls, and a core reset does not disturb it.

A transfer in flight at a core reset is therefore acknowledged exactly once. After its own reset the port ignores ``reg_req`` until it has seen it low, so a transfer in flight at a ``cfg_rst_n`` is never acknowledged.

Minimum reset lengths:

- ``rst_n``: 32 ``clk`` cycles. The reset passes two pipeline flops and a per-row flop to the tiles, the pipelines then clear within 14 cycles, and the port side sees the core-reset flag through its synchronizer within three ``cfg_clk`` cycles (15 ns), early enough to drop its request before the core leaves reset.
- ``cfg_rst_n``: 8 ``cfg_clk`` cycles (40 ns). The core side sees the flag within three ``clk`` cycles, and the port side has dropped its request level long before the reset ends.

What each reset does alone is given in the interface document. In short, ``rst_n`` aborts the job, clears the registers and the stream buffers, leaves the weight memory undefined and keeps the port state, while ``cfg_rst_n`` resets only the port side.

Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 200 MHz and ``scan_en`` is 1. Every flop is a scan flop, chains never mix clock domains, and clock gates take ``scan_en`` on their test enable.

Scan ports in each mode: in ``shift`` every scan port takes 40% of the 5 ns period at the tester's side (2.0 ns). In ``func``, where ``scan_en`` is 0, the scan inputs carry no function: every scan flop loads its functional input, and the RTL, which leaves ``scan_in`` unread because the chains are stitched in layout, is what sign-off's equivalence check compares the netlist against with ``scan_en`` = 0. So ``scan_in`` has no setup requirement in ``func`` (a setup false path, its setup being timed in ``shift``) and keeps its hold check, with 400 ps at the tester's side. ``scan_out`` keeps 40% of the 1 ns period in ``func``: a chain's last flop is a functional register, and whether the SoC samples ``scan_out`` in functional operation is for the SoC to say, so the block does not assume it.

Clock gating and operand isolation
----------------------------------

Clock gates are ``ICGx2_ASAP7_75t_L`` cells behind the wrapper ``dcv_clock_gate``. Every register bank has a gate whose enable comes from a flop one cycle earlier. In the tiles these enable flops are registered once per cluster, on a leaf balanced with the gated flops, so no enable path crosses the spine into a gate. A synchronous reset reaches a gated flop only while its gate is open, so the local reset is ORed into every enable. At least 95% of the flops sit behind gates.

The 512 multipliers see their activation operands through AND gates driven by a registered operand-live flag. Zero taps, drain-only passes and idle cycles therefore do not toggle the multiplier arrays. The activation fan-out in the spine is gated by the read-valid bits in the same way, because the half-masked layer's power bound holds only while the top's share of full-load power stays under about 16%.

Levels, floorplan and budgets
-----------------------------

.. list-table::
   :header-rows: 1

   * - level
     - design
     - instances
   * - tile
     - ``dcv_tile``
     - 16, one master, west columns flipped (MY)
   * - top
     - ``dcv``
     - 1

The outline is a rectangle about 1.2 times taller than wide. The spine runs north to south in the middle, with four tile columns, two on each side, of four tiles each. Plain channels between tiles are at most 12 um. Input streams enter on the north edge. The output stream, the register port, the clocks, the resets and the scan pins leave on the south edge.

Tile t sits in quadrant q = t / 4 (north-west, north-east, south-west, south-east), next to the weight macro q that holds its bytes. Inside the quadrant, tile t uses row (t mod 4) / 2 and column t mod 2, counted from the spine. The tile's pins are on its master's west edge, so east tiles face the spine directly and flipped west tiles do too. Outer tiles are reached over the inner tiles on M6.

The spine holds two macro columns, east in R0 and west in MY, with pins facing the logic between them. From north to south they hold the skip buffer, the weights of the northern quadrants, the four strip buffer macros, the weights of the southern quadrants and the output reorder buffer, which is 420 um of macros in each column. The loaders sit behind the north pins, and the output packer, the register port and the clock entry behind the south pins.

The outline is derived from the first synthesis, and the floorplan scripts print the derivation:

- Tile: 3,322 um2 of cells with scan flops at 54% utilization gives a core of 62.0 x 99.4 um at an aspect of 1.6, and a die of 64.2 x 101.5 um (6,513 um2) with a 1.08 um margin, inside the tile's outline goal of 6,700 um2, the outline that 58% utilization of the placed cells gives. The outline is derived below the plan's 58% because the clock tree, the hold buffers and the repair add about 9% of cells after the floorplan; derived at 58%, the final tile held 63.6%.
- Height: each macro column is 421.9 um with its gaps. Four tile rows must span it, so the channel between rows would be (421.9 - 4 x 101.5) / 3 = 5.3 um; it is raised to its least width of 8.64 um, which gives a row pitch of 110.16 um on the 2.16 um grid. The core is 3 x 110.16 + 101.5 = 432.0 um tall, and the macro columns end 5.0 um inside it.
- Width: each side holds two tile columns 8.64 um apart, a 4.3 um gap to the macro column and the 16.7 um macro, 158.0 um in all. At a height of 1.2 times the width the logic strip between the macro columns would be 432.0 / 1.2 - 2 x 158.0 = 44.0 um; it is held at its least width of 49.2 um, so the core is 365.5 x 432.0 um. With the 2.16 um margin on each side the die is 369.8 x 436.3 um, 161,348 um2, inside the top's outline goal of 165,000 um2 for sixteen tiles at 58% utilization around the macro spine.

A tile shorter than 96 um would leave the macro columns taller than four tile rows, and the macros would then go into three or four columns.

Tiles route on M1 to M5 with their supply on M5. The top routes on M1 to M7, over the tiles on M6 and M7, and M8 and M9 carry its power mesh.

Clock budget (SS, flat): at most 600 ps from the ``clk`` pin to every flop and SRAM clock pin, with skew under 100 ps. The path from the south pin to the far pin of a north outer tile is about 510 um. The plan gives 330 ps to the tile clock pins and 250 ps inside a tile, leaving 20 ps. This needs a hand-built trunk and H-tree on M7 and M6 with BUFx12f or larger every 130 um or so, since the platform's clock wire estimate would give 750 ps. The top's own sinks, the spine flops, port registers and SRAM clock pins, are balanced to the tile flops' arrival, not to the tile pins.

IR budget: 3% of the supply per rail, shared as 0.5% inside a tile and 2.5% at the top, because the drops add. The top's drop is taken from the SoC's bump array over the block, each rail's bumps on a 50 um grid, as feed points on the M9 straps under each 16 um pad. Macro power for IR is 1.5 mW per 256x128 and 0.8 mW per 256x64.

Power targets: idle standard-cell power at most 15% of full load, the half-masked 8-channel layer at most 62% of full load, at least 95% of flops behind clock gates, and SLVT at most 35% of cells. The plan took masked tiles at 5 to 10% of an active tile, and with that the half-masked ratio stays under 62% only while the top's share of full-load power is under about 16%. With every tile at its own gate-level activity, release 1.0's masked tiles draw 13.5% of an active tile at TT and 25.7% at SS, where leakage weighs more, and the top's share is 31.5% at SS, and the half-masked ratio is 56.8% at SS, within its limit. Idle power is 18.0% of full load at SS by that method, more than half of it leakage.

Size estimates: 26,000 cells a tile and 14,000 of the top's own, 430,000 placed. The ceilings on the synthesized count are twice each estimate, 52,000 cells a tile and 28,000 of the top's own, because synthesis settings alone move the count by about half. The lane count is the sizing parameter ``LANES``, planned at 32 (16 to 32 allowed, and at 16 a tap would take two cycles). The first synthesis gave 24,569 cells a tile at 32 lanes and 17,887 of the top's own in the placement runs, about 411,000 in all before clock tree and repair buffers, so ``LANES`` stays at 32. The frozen RTL synthesizes to 25,765 cells a tile, because each lane's product register stands alone.

Tile input budget
-----------------

The top launches every data and control input of a tile (``act_data``, ``wgt_data``, ``skip_data`` and ``ctrl``) from a spine register. The tile's constraints count these inputs from the tile's reference register, the register that ``at_mean_arrival`` picks when the tile is timed alone at one corner, and give them a minimum input delay, the tile input budget. The budget is 20 ps in both modes and at every corner. It is set once, as ``spine_min`` in the tile's constraints.

Timed alone, the tile launches such an input at the reference register's early clock latency from the tile's clock pin, plus the budget. The budget must never make this launch later than the data arrives in flat timing, counted from the clock edge at the tile's clock pin. Flat timing links the tile netlists into the routed top and, for every data and control pin of every tile instance, in both modes and at SS and FF, takes the budget that the top delivers as:

- the pin's earliest data arrival, with the early derates,
- less the latest clock arrival at the tile's clock pin, with the late derates, taken at the earliest load of the clock net inside the tile,
- less the reference register's early clock latency from the tile's clock pin, in a session of the tile alone at the same corner,
- plus the clock reconvergence pessimism that the flat hold check removes for the clock path shared by the launching register and the tile.

OpenSTA keeps a separate arrival for each launching register's clock path, so every arrival takes the credit of its own common clock path, as the hold check does. Flat timing fails when the least of these figures falls below the budget in the tile's constraints of the mode.

On release 1.0's databases the least figure is 24.7 ps, at FF in both modes, on ``wgt_data[1]`` of tile 2, with 7.13 ps of credit. Every spine register that drives a tile input parts from the tile's clock path at ``clock_trunk_2``. The inner tiles set the figure, because their row registers stand close by in the spine and the register's clock-to-output and a short wire only just cover the derates on the two clock latencies. The outer tiles keep at least 39.6 ps at FF, and every pin keeps at least 70.0 ps at SS.

Reset and scan keep a minimum input delay of 0:

- ``scan_en`` is held constant in both modes, so no path starts at it.
- The scan inputs do not come from spine registers, and they arrive before the reference register. ``scan_in[0]`` of tile t is driven from the top's ``scan_in[t]``, which itself has a minimum input delay of 0. By the figure above it gets only 4.8 ps at FF on tile 10, which is still before the late clock at that tile's reference register in flat timing. ``scan_in[1]`` comes from the tile's own ``scan_out[0]``, launched inside the tile, so the figure does not apply to it.
- ``rst_n`` gets at least 75.6 ps at FF, but it is one pin a tile, and each tile keeps its own short hold chain behind it, so a budget would save next to nothing there. The flat check covers the data and control pins only.

RTL freeze
----------

The RTL is frozen at commit 8d51b01, with 99.4% of lines and 99.1% of branches covered by the testbench. A later change to ``rtl/`` needs a reason from a report, a review or a failing test, named in its commit message. The coverage check runs in CI with the other function checks.
