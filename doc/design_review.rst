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
   * - R11-1
     - A 10 ps hold margin taken from the flow-to-sign-off offset of ``BUFx2`` chains leaves about -4 ps flat at FF. Release 1.0's flat worst is +1.2 ps at ``coarse_tdata[59]`` with 15 ps, flat timing counts the port budgets from a register 11.7 ps away from sign-off's, and ``HB4xp67`` slows by about 4.3 ps per fF against 1.4 for ``BUFx2``.
     - serious
     - Each level's margin comes from the offset between the flow's last repair and flat timing, measured with the cells that the repair then uses. The kit's hold buffers and the margin were tried on routed tiles carried into flat timing at FF. ``BUFx2`` stays, and both levels take 12 ps. Flat timing counts the port budgets from sign-off's register.
     - ``runs/hold_trials.rst`` (trials A and B, flat at FF in release 1.0's top; release 1.0's offsets of both levels), ``runs/tile_input_min.rst`` (flat reference), ``make flat-timing`` at SS and FF in both modes on the release 1.1 build
   * - R11-2
     - A tile view written at the slew that the top gives today (265 ps at ``scan_in[0]``, where the first hold buffer takes 84.9 ps against 30.0 ps at a sharp edge) is optimistic in hold once the top's repair sharpens that edge, and a check at the same slew passes by construction.
     - serious
     - Setup and the late clock-to-output are written at ``max_transition`` (320 ps), hold and the early clock-to-output at the kit's first slew index (5 ps), with the derates counted, for the tile views and the hand-off models alike.
     - ``make view-check`` (every tile pin, setup at SS and hold at FF, both modes) and ``make view-check-models`` (every port of ``dcv`` at both slew ends), with release 1.0's views as failing cases in ``runs/view_check.rst`` and an old-style view and a 270 ps hold view in ``make view-check-cases``
   * - R11-3
     - A tile data-input ``-min`` of 30 ps fails the tile's own ``sdc`` check under the ``"*"`` port entry ``[0.0, 0.55]``, and loosening ``"*"`` also loosens ``scan_in``, which is -5.0 ps without its hold chain. Nothing ties the figure to the top's earliest arrival in both modes and at SS and FF.
     - serious
     - Named port entries keep ``scan_in``, ``scan_en`` and ``rst_n`` at 0. The figure, 20 ps, is derived from the top's earliest arrival at the tile pins against the tile's reference register in both modes at SS and FF, and written once in each tile constraint file. Flat timing fails when the top delivers less.
     - the tile's ``sdc`` check (20 of 20 items on the trials' sign-off timing group), the budget check in ``make flat-timing`` with its failing case in ``make flat-fail``, ``runs/tile_input_min.rst``
   * - R11-4
     - Gate-level tile activity lowers full-load power, so the idle ratio (7.4% at SS) may pass 15% and the top's share may push the half-masked ratio past 62%. Sign-off counts all 16 tiles at tile 0's 10.89 mW, so no per-tile sum can match its total within a few percent.
     - serious
     - Every tile is simulated at gate level from its own pin dump, tile 0 is compared with sign-off's tile figure, the ratios stay at SS, and a miss is a design item fixed at its cause.
     - ``make power-ratios`` by the new method on release 1.0's databases (``runs/power_method.rst``: idle 18.0%, a miss fixed by the tile's leakage recovery) and on the release 1.1 recording build (``runs/record_11.rst``: idle 14.0%, half-masked 56.7% at SS)
   * - R11-5
     - Halving the hold buffers takes about 3.7% off a tile's cell area and up to 8% off the top's, beyond ``record``'s 2%, so the clean build's release run fails ``record`` if the figures are renewed only after it.
     - serious
     - A full 1.1 build is recorded in its own sign-off folder and committed first, then the clean build runs at that commit and must repeat its databases.
     - ``record`` in the clean build's release runs of both levels
