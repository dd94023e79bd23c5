Design review
=============

The plan was reviewed against the requirements before any design work, and again later by reading alone. Each row gives the failing case that was shown, its severity, the fix now in the specification, and the testbench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - At W = 64, the last strip's position 15 in phase (1,0,0) reads coarse x = 64 through tap kx = 0. The address lands on the next row or on a word never written, so fine column 2W - 1 is wrong in every window.
     - serious
     - The scheduler raises a zero flag for a column outside the volume as well as a row, and the tap reads zero through operand isolation.
     - ``edge`` (W = 16 and W = 64, H = D = 1, last fine column checked), every bit-exact run
   * - DR-2
     - A 64 x 4 x 4 job loads its whole first window (1,024 beats) before computing and needs at least 28,730 cycles against 28,672.
     - serious
     - The coarse stream goes by column inside a strip, and a strip starts once its 17 columns are stored (at most 272 beats).
     - ``wide`` asserts the bound, ``workload`` prints it
   * - DR-3
     - The last phase of a job, or of a strip whose next window is late, is never drained. The job's last 64 beats never leave, and a DMA that waits for them deadlocks. A job's first phase would drain stale accumulators.
     - serious
     - A 16-cycle drain-only pass with isolated operands whenever the next phase cannot issue. Drains of a phase that begins with nothing live are suppressed.
     - end of every job, ``stall`` (coarse stream idle for 2,000 cycles at a window boundary)
   * - DR-4
     - The next layer's weights sent right behind a job's last coarse beat overwrite taps still in use, in cycles in which the single-port weight macros are read.
     - serious
     - The loader holds weight beats until the job's last weight read. The specification states the 1,728-beat layer change.
     - ``layers`` (weights right behind the last coarse beat, both jobs bit-exact)
   * - DR-5
     - ``rst_n`` low while a write's acknowledge is in the ``cfg_clk`` synchronizer: the write is performed twice and the next read takes a stale acknowledge. With ``cfg_rst_n`` low, a request passes into the core while the port side is in reset.
     - serious
     - Request captured on ``cfg_clk``, each reset synchronized into the other domain, requests forwarded only while neither side is in reset, minimum reset lengths that cover both synchronizers.
     - ``reset_core``, ``reset_cfg``, ``reset_both``
   * - DR-6
     - A masked tile keeps its last result, so a half-masked job after a full one shows the old byte in every masked channel. A synchronous reset cannot clear flops behind closed gates.
     - moderate
     - Masked channels forced to zero where the top captures results, from a copy of MASK taken at start. The local reset is ORed into every gate enable.
     - ``mask`` (half-masked layer after a full job), gate-level runs from all ones
   * - DR-7
     - The top's tree ends at the tile pins and spine sinks, about 250 ps before the tile flops, giving 200 ps of skew and hold misses on about 5,000 row-register paths at FF.
     - serious
     - The top's own sinks are balanced to the tile flops' arrival.
     - ``make flat-clock`` on the release build at commit f250bc3: tile flops 375.0 to 410.1 ps, top flops 394.7 to 460.5 ps, SRAM pins 414.9 to 436.9 ps, skew 85.5 ps against the 100 ps target; ``make flat-timing`` passes in both modes at SS and FF, sign-off hold +7.3 ps (``runs/release_build.rst``). The clean build at commit cbcb351 had 101.2 ps, from one top flop behind a clock-slew buffer of its own, which the tree stage no longer makes (``runs/clean_build.rst``). On the third run before its ECO, hold at FF was -3.4 ps at 17 endpoints. The balance is made in ``flow/dcv/clock_tree.tcl``
   * - DR-8
     - 510 um from the south pin to a north outer tile costs 545 to 620 ps with optimal repeaters and 750 ps with the platform's clock wire estimate, against a 600 ps bound.
     - serious
     - A hand-built trunk and H-tree with large buffers, 330 ps to the tile pins and 250 ps inside. The router would not hold the trunk to M6 and M7 alone (``runs/dcv_route.rst``).
     - ``make flat-clock`` at SS on the release build at commit f250bc3: insertion at most 460.5 ps against 600 (``runs/release_build.rst``); 476.4 ps on the clean build at commit cbcb351, 484.2 ps on the earlier clean run, 491.1 ps on the fourth run and 481.0 ps on the third (``runs/dcv_route.rst``)
   * - DR-9
     - Enable flops on the ungated clock beside the gates arrive 65 to 75 ps early and take most of the skew budget, and one enable flop per gate leaves 3 to 6% of a tile's flops ungated.
     - moderate
     - Enable flops clocked from a leaf balanced with the gated flops, registered once per cluster of gates.
     - ``make check-gating`` (97.78% flat), ``make flat-clock``; the top's enable registers are balanced with the groups they gate by ``flow/dcv/clock_balance.tcl``
   * - DR-10
     - ``reg_addr`` and ``reg_wdata`` captured directly by ``clk`` registers against a 2.0 ns ``cfg_clk`` input delay give -1.03 ns of slack, and ``reg_rdata`` from ``clk`` -1.28 ns. Declaring the clocks asynchronous leaves them unconstrained.
     - moderate
     - ``cfg_clk`` registers capture the request at the port and drive read data and acknowledge. The held-stable crossing is bounded by a maximum delay.
     - sign-off timing in ``func`` on the ``reg_*`` ports, crossings check
   * - R2-1
     - A 64 x 4 x 4 job's first window fills one single-port pair while strip 0 already reads it, so a read or a write is lost. Waiting for the whole window misses the bound.
     - serious
     - Strip buffer pairs alternate by strip, each pair holds one strip's 17 columns, and the stream repeats the shared column.
     - ``wide``, ``edge`` (bit-exact at W = 64)
   * - R2-2
     - With ``fine_tready`` low, strip 2 starts on its coarse data alone, and the drain-only pass that follows writes into the output half that still holds unsent strip 0. A late skip stream lets drains add skip words that have not arrived.
     - serious
     - A strip starts only when its columns and all 128 skip voxels are stored and its output half is free.
     - ``stall`` (long ``fine_tready`` stall, late skip stream)
   * - R2-3
     - After a drain-only pass in mid-job, the next strip's first phase drains the zeroed accumulators again and overwrites 16 voxels not yet sent.
     - serious
     - A live flag, set when a phase issues and cleared by a drain-only pass, suppresses the drains of any phase that begins with it clear.
     - ``stall`` (50-cycle coarse gap between strips)
   * - R2-4
     - The master holds ``reg_req`` after its acknowledge and ``rst_n`` alone is pulsed. ``reg_ack`` falls, the request is forwarded again and the write is performed and acknowledged twice.
     - serious
     - A core reset leaves the port side intact. ``reg_ack`` is held until ``reg_req`` falls, and only a request not yet acknowledged is forwarded again after the reset.
     - ``reset_core`` (master holding ``reg_req`` across the reset)
