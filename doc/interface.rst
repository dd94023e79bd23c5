Alkmaar-DCV interface
=====================

Alkmaar-DCV computes one stride-two 3x3x3 transposed convolution per job, from a coarse volume of 32 INT8 channels to a fine volume of 16 INT8 channels. It takes coarse voxels and weights on one AXI4-Stream, skip voxels on a second, and sends fine voxels on a third. A four-phase register port on its own clock sets up each job. The arithmetic, the schedule and the sizes are in the specification (Alkmaar-DCV specification). This document gives what is seen at the ports and registers.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - ``clk``
     - core reset, synchronous, active low
   * - ``cfg_clk``
     - in
     -
     - register port clock, 200 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - ``cfg_clk``
     - register port reset, synchronous, active low
   * - ``coarse_tdata[63:0]``
     - in
     - ``clk``
     - coarse voxel or weight beat
   * - ``coarse_tvalid``
     - in
     - ``clk``
     - beat valid
   * - ``coarse_tready``
     - out
     - ``clk``
     - beat accepted when both are 1
   * - ``coarse_tlast``
     - in
     - ``clk``
     - last beat of a weight set or of a job's coarse data (not used by the block)
   * - ``coarse_tuser``
     - in
     - ``clk``
     - 1 for a weight beat, 0 for a coarse voxel beat
   * - ``skip_tdata[63:0]``
     - in
     - ``clk``
     - skip voxel beat
   * - ``skip_tvalid``, ``skip_tready``
     - in, out
     - ``clk``
     - handshake
   * - ``skip_tlast``
     - in
     - ``clk``
     - last beat of a strip (not used by the block)
   * - ``fine_tdata[63:0]``
     - out
     - ``clk``
     - fine voxel beat
   * - ``fine_tvalid``, ``fine_tready``
     - out, in
     - ``clk``
     - handshake
   * - ``fine_tlast``
     - out
     - ``clk``
     - 1 on the last beat of each strip
   * - ``reg_req``
     - in
     - ``cfg_clk``
     - register request
   * - ``reg_we``
     - in
     - ``cfg_clk``
     - 1 for a write
   * - ``reg_addr[11:0]``
     - in
     - ``cfg_clk``
     - byte address
   * - ``reg_wdata[31:0]``
     - in
     - ``cfg_clk``
     - write data
   * - ``reg_ack``
     - out
     - ``cfg_clk``
     - acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - ``cfg_clk``
     - read data, valid while ``reg_ack`` is 1 after a read
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     -
     - scan chains (see `Scan`_)

All stream ports follow AXI4-Stream. A beat is transferred in a cycle in which ``tvalid`` and ``tready`` are both 1. Once the block raises ``fine_tvalid`` it keeps ``fine_tdata`` and ``fine_tlast`` stable until the beat is accepted. The block may hold any ``tready`` low for any number of cycles, and the source may hold ``tvalid`` low. Byte ``i`` of a beat is bits ``[8i+7:8i]``.

Registers
---------

Registers are 32 bits wide at byte addresses. An address that is not listed, including any address whose bits 1:0 are not zero, reads as zero and ignores writes. Fields not listed read as zero.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 46 18

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - CONTROL
     - W
     - bit 0 START: writing 1 starts a job. Reads as zero.
     - 0
   * - 0x004
     - STATUS
     - R
     - bit 0 BUSY: a job is pending or running. Bits 30:16 STRIPS: strips of the current or last job whose output has been sent.
     - 0
   * - 0x008
     - SIZE
     - RW
     - bits 1:0 WSTRIPS = W/16 - 1, bits 13:8 HEIGHT = H - 1, bits 21:16 DEPTH = D - 1
     - 0
   * - 0x00C
     - MASK
     - RW
     - bits 15:0, a 1 in bit c masks output channel c
     - 0
   * - 0x040 + 4c
     - QUANT_c (c = 0 to 15)
     - RW
     - bits 15:0 MULT (unsigned), bits 20:16 SHIFT
     - 0

Every encoding of SIZE is a legal job, so W is 16 to 64 in steps of 16 and H and D are 1 to 64.

Register port
-------------

The port uses a four-phase handshake on ``cfg_clk``. The master drives ``reg_we``, ``reg_addr`` and ``reg_wdata``, raises ``reg_req`` and keeps all four stable until ``reg_ack`` is 1. It then lowers ``reg_req``, and the block lowers ``reg_ack``. The master may hold ``reg_req`` high for any time after the acknowledge. ``reg_rdata`` is valid while ``reg_ack`` is 1 after a read, and is zero after a write. The next request may be raised once ``reg_ack`` is 0.

The request and the acknowledge each pass a two-flop synchronizer. Outside resets, ``reg_ack`` rises at most six ``cfg_clk`` cycles after ``reg_req`` rises and falls two cycles after ``reg_req`` falls. The block performs the access in the ``clk`` domain exactly once for every acknowledge, except across a core reset (see `Resets`_).

Jobs
----

A job is set up by writing SIZE, MASK and the sixteen QUANT registers and is started by writing 1 to CONTROL.START. BUSY reads 1 from that write until the last fine beat of the job has been accepted. The job works from copies of SIZE and MASK taken at the START write, and loads the QUANT values into the tiles when it begins, after any weight set that it waits for. Writes to SIZE and MASK after START, and to QUANT once the job has begun, change only the next job.

The weights of a layer are sent on the coarse stream as one weight set of 1,728 beats with ``coarse_tuser`` = 1. The block keeps one weight set, and a job runs with the set that stands ahead of its coarse voxels on the stream. After START the job waits, with BUSY at 1, until a coarse voxel beat is offered at the head of the stream. Any weight set offered before that beat, whole or in part, is taken first, so the DMA may send the set before or after the START write. The job then loads QUANT and begins. After ``rst_n`` the block holds no weight set, so the first job must have one on the stream.

During a job the block accepts weight beats only after the job's last weight read, which comes during the last strip's second-to-last tap, so a layer change costs the 1,728 weight beats. The next set must follow the job's last coarse voxel beat. Otherwise one weight beat may be taken in place of a voxel beat, and the job cannot finish until ``rst_n``.

Coarse voxel beats (``coarse_tuser`` = 0) are accepted only while a job is running. Skip beats are accepted only while a job is running. A beat that arrives earlier waits with ``tready`` low.

Stream formats
--------------

Weight set
   For tap t = 0 to 26 (t = 9kz + 3ky + kx), for word k = 0 to 7, for beat b = 0 to 7: bytes 0 to 3 hold the weights of output channel 2b for input channels 4k to 4k+3, and bytes 4 to 7 those of output channel 2b+1.

Coarse voxels
   The coarse volume is sent in windows (y, z), z outer and y inner. A window holds the four coarse rows (y, z), (y+1, z), (y, z+1) and (y+1, z+1), numbered r = 0 to 3. Each window is sent as W/16 strips. Strip xs covers positions x0 = 16xs to x0+15 and needs columns x0 to x0+16. For each column x from x0 to min(x0+16, W-1), and for each of the rows r that lie inside the volume, the voxel (x, row r) is sent as 4 beats, beat b holding input channels 8b to 8b+7. Rows outside the volume are not sent. Column x0+16 is sent twice, once at the end of its strip and once at the start of the next.

Skip and fine voxels
   For each strip, in the same order as the coarse strips, its 128 fine voxels are sent in local raster order: for fine z parity pz = 0, 1, for fine y parity py = 0, 1, for fine X from 2x0 to 2x0+31, the voxel (X, 2y+py, 2z+pz) as 2 beats, beat b holding channels 8b to 8b+7. ``fine_tlast`` is 1 on the 256th beat of every strip.

A job of W x H x D has H x D x W/16 strips, 16 x 27 = 432 cycles of compute each.

Throughput
----------

With weights loaded and the streams never stalled, a 16 x 8 x 8 job (1,024 coarse voxels, 64 strips) takes at most 28,672 cycles from the first coarse voxel beat accepted to the last fine beat accepted, and so does a 64 x 4 x 4 job. The compute alone takes 27,648 cycles.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - START while BUSY is 1
     - ignored, the running job is not affected
   * - START before or while the weight set arrives
     - the job takes the set and begins with it once a coarse voxel beat follows, BUSY is 1 from the write
   * - write to SIZE, MASK or QUANT while BUSY is 1
     - the register takes the value at once. A running job is not affected, except that QUANT written while the job still waits for its weight set reaches that job
   * - read of STATUS during a job
     - BUSY is 1 and STRIPS counts the strips sent so far
   * - weight beats after a job's last coarse voxel beat
     - held with ``coarse_tready`` low until the job's last weight read, then accepted while the job finishes
   * - weight beat before a job's last coarse voxel beat
     - forbidden. One weight beat may be taken, and the job cannot finish until ``rst_n``
   * - coarse voxel or skip beats while no job is running
     - held with ``tready`` low until a job starts
   * - coarse or skip beats beyond what the job needs
     - held until the next job starts, and taken as its data
   * - ``fine_tready`` low
     - the block keeps the beat, computes ahead by at most two strips, takes the input of at most two more, then holds the input streams
   * - any stream beat while ``rst_n`` is low
     - not accepted: every ``tready`` and ``fine_tvalid`` is 0 from the first clock edge at which ``rst_n`` is low to the first edge at which it is high again, and stays 0 until the block is ready, which for weight beats is at most four ``clk`` cycles after ``rst_n`` rises. A beat transferred in the cycle before that first edge is lost with the other buffered beats
   * - register request while either reset is active
     - not accepted once the reset has passed the other domain's synchronizer, which takes up to about 16 ns. A request accepted just before that is completed after the reset.

Resets
------

Both resets are synchronous and active low. ``rst_n`` must be held low for at least 32 ``clk`` cycles, and ``cfg_rst_n`` for at least 8 ``cfg_clk`` cycles, so that each reaches the other domain's synchronizer and clears every handshake in flight. Both clocks must run during either reset. ``cfg_clk`` may stop while no register transfer is in flight. At power-up, ``cfg_rst_n`` must be asserted before ``rst_n`` is released, because the register port's power-up state is random and could forward a transfer once the core leaves reset.

``rst_n`` alone aborts any job, clears every register to its reset value, empties the stream buffers (partly received beats are lost) and leaves the weight memory undefined, so the next job must have a full weight set ahead of its voxels on the stream. The register port keeps its state. A register transfer in flight when ``rst_n`` is asserted is acknowledged exactly once. Its access may be performed before the reset, and then cleared by it, after the reset, or both, because the port side repeats a request whose acknowledge was cleared by the reset. A START in flight is therefore able to start a job right after the reset, before any weights are loaded, so the master must not write CONTROL while it resets the core, or must reset again if BUSY reads 1 afterwards. A master that holds ``reg_req`` high after its acknowledge, across the reset, is not acknowledged again and its access is not performed again.

``cfg_rst_n`` alone resets the register port. A running job and the register values are not affected. A register transfer in flight when ``cfg_rst_n`` is asserted is never acknowledged, and its write may or may not have been performed. After the reset the port accepts a request only once it has seen ``reg_req`` low, so the master, which shares this reset, must lower ``reg_req`` during it.

Scan
----

In scan shift mode ``scan_en`` is 1 and both clocks run at 200 MHz. Chains 0 to 15 run through tiles 0 to 15, chains 16 to 18 through the top's ``clk`` flops and chain 19 through its ``cfg_clk`` flops. A chain never mixes clocks. Scan flops have only an inverted output, so data shifted out of a chain may be inverted an odd number of times, and the chain order is given by the layout's scan report. ``scan_en`` must be 0 in functional operation.
