Function checks on the RTL
==========================

``signoff run signoff/dcv.toml --only lock,design,bench,coverage,mutants -j 3 --out build/so/bench_power`` on the RTL of commit 7dbe92b, with the product registers of the dot product held per lane, and the testbench that prints the window of the half-masked job. CI repeats the same groups on every landing.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_sustained_cycles=28199 bench_workload_from_ns=2772 bench_workload_to_ns=30942
            bench_mask_from_ns=7774 bench_mask_to_ns=10074 bench_idle_from_ns=971 bench_idle_to_ns=10896

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - bar
   * - lines covered
     - 99.4% (642 of 646)
     - 90%
   * - branches covered
     - 99.1% (213 of 215)
     - 90%
   * - mutants caught, all
     - 86.7% (26 of 30, 2 more proved equivalent)
     - 85%
   * - mutants caught, control
     - 90% (18 of 20, 2 set aside)
     - 70%

The twelve testbench runs take 17 s together under Verilator. The 64 x 4 x 4 run prints 28,214 cycles against the same 28,672 bound. The mask run prints the window of its second job (MASK 0x0000FF00) from its first coarse voxel beat to its last fine beat, 7,774 to 10,074 ns, for the half-masked power figure.

Power checks
------------

The clock gating and operand isolation of the specification cannot be seen at the ports, and the sign-off testbench must not look inside the design. These checks therefore stand in a top of their own, ``dcv_power_checks``, which runs the unchanged testbench inside it and samples the gate enables of the tiles, the fan-outs and the result path on the falling clock edge. ``tb/run_power.sh`` builds it with Verilator from the design's file lists and runs the same twelve runs from flops at all ones. A run passes when it prints both BENCH PASS and POWER PASS.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - tile reset
     - After eight cycles of ``rst_n`` low, all 36 gate enables of every tile are high.
   * - quiet tile
     - With no control word at the tile port for 16 cycles, every gate enable of the tile is low and its operand-live flags are clear.
   * - masked tile
     - From the START request to the job's last fine beat, a tile whose MASK bit was set at START receives no control word and has every gate enable low.
   * - spine reset
     - After eight cycles of ``rst_n`` low, every gate of the activation, weight and skip fan-out and of the result collection is open.
   * - quiet row
     - The activation, weight and skip row registers of a tile pair are gated while both tiles of the pair are quiet.
   * - idle spine
     - The fan-out pipelines, the drain delay line and the result collection are gated while no job runs.

Every run passes on the RTL. The mask run checks 18,352 masked tile cycles, the random run 220,750.

Each check was seen to fail on copies of the RTL with one fault planted at a time. The same copies were run through the sign-off testbench alone, which passed every run with every fault.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - fault
     - check that failed
     - sign-off testbench
   * - tile ``gated_reset_q`` stuck at 0
     - quiet tile (live flags)
     - passes
   * - tile ``reset_q`` stuck at 0
     - tile reset
     - passes
   * - ``operand_enable_q`` with ``ACT_VALID`` stuck at 1
     - quiet tile
     - passes
   * - ``issue_enable_q`` stuck at 1
     - quiet tile
     - passes
   * - ``sum_enable_q`` stuck at 1
     - quiet tile
     - passes
   * - ``drain_valid_6`` or ``drain_valid_7`` stuck at 1
     - quiet tile
     - passes
   * - ``result_enable_q`` with ``reset_q`` stuck at 1
     - quiet tile
     - passes
   * - skip row 7 gate enable with the reset term stuck at 1
     - quiet row
     - passes
   * - activation fan-out reset inverted in its gate enables
     - spine reset
     - passes
   * - masked tile given the control word
     - masked tile
     - passes
   * - drain delay line gate held open
     - idle spine
     - passes
   * - ``write_address`` load condition inverted
     - none
     - passes

Surviving mutants
-----------------

The sign-off draw (seed unchanged) leaves six survivors, four in the draw over all modules and two in control logic. For each, a difference at the ports was sought and a test for it tried. Two stimuli were added to the core reset run (``+test=reset_core``), each followed by a full job checked against the model:

- a reset in the final drain of a job: the job is first run without a reset to time its last fine beat, then run again with ``rst_n`` sampled low 280 cycles before that beat. A probe of the scheduler in a local copy of the bench placed this 11 cycles into the 16-cycle final drain, so the tiles, the fan-out and the result path hold live control words, operands and results at the reset;
- a reset between the two beats of a weight word (501 beats taken) and one between the two beats of a voxel word (37 voxel beats taken, job running), each beat held back by a 400-cycle gap in the coarse stream.

Every run passes without mutants. Each survivor was then repeated on the sign-off's mutant netlist, built with the changed bench: the core reset run from eight power-on states (``+verilator+seed`` 1 to 8), and all twelve runs of the former bench from nine (seeds 1 to 9). No survivor fails any run, so all six remain survivors. No port-visible difference was found for any of them, for the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - mutant
     - test tried
     - why no test at the ports can see it
   * - ``dcv_tile.sv:33``, tile 4's ``gated_reset_q`` stuck at 0
     - reset in the final drain, then a full job (``reset_core``): passes
     - The live flags and the result register are no longer cleared by a reset. Every issue reloads the live flags in the cycle before its products, and the result register is collected only at a drain that the scheduler marks valid, which never happens before the tile has drained a new result. The first drain of every job carries no valid flag, so stale accumulators are not sent either. Caught by the quiet tile check (live flags).
   * - ``dcv_tile.sv:33``, tile 11's ``reset_q`` stuck at 0
     - reset in the final drain with drains in flight, then a full job (``reset_core``): passes
     - The tile is not reset at all: its gates are not forced open and its valid pipeline is not cleared. ``rst_n`` must be low for at least 32 cycles, and the fan-out clears the tile's control word at the first edge of the reset, so the eight-stage valid pipeline empties during the reset. A result drained in that time is not collected, because the result path's delay line is reset. The next job's preload reloads QUANT and the first tap's weights. Only a reset shorter than the interface allows could leave a valid flag in the pipeline. Caught by the tile reset check.
   * - ``dcv_tile.sv:70``, tile 12's operand gate enable with ``ACT_VALID`` stuck at 1
     - zero taps at the volume edge (``edge``) and the reset in the final drain (``reset_core``): pass
     - The operand register then loads whenever ``ACT_ZERO`` is 0, idle cycles included. It is read only through the live flag, which is set only by an issue with ``ACT_VALID`` 1 and ``ACT_ZERO`` 0, and that issue loads the register in the same cycle in both designs. This holds for any control word at the tile port, so the mutant is equivalent. Caught by the quiet tile check.
   * - ``dcv_result_path.sv:102``, skip row 7's gate enable with the reset term stuck at 1
     - channels 14 and 15 masked in one job and not in the next (``random``, MASK 0xD209 then 0x9F2D), the half-masked job (``mask``) and the reset in the final drain: pass
     - The row register then follows the skip centre register in every cycle. Tiles 14 and 15 sample it one cycle after a drain loads it, and in that cycle it holds the same skip bytes in both designs, also for drains on consecutive cycles. The two differ only while both tiles are masked, and then the tiles get no control word and sample nothing. MASK is copied at START, which is ignored while BUSY, so it cannot change under drains in flight. Caught by the quiet row check.
   * - ``dcv_act_fanout.sv:26``, the fan-out's reset inverted in its gate enables
     - reset in the final drain, with control words in the fan-out (``reset_core``): passes
     - Outside a reset the centre and row registers load in every cycle. The scheduler reads the coarse buffer for every live issue, so the row register holds that issue's voxel whenever a tile loads its operand. During a reset the gates open only on their own terms, but the control registers are still cleared, because a non-zero control word in the fan-out always has ``centre_any`` or ``tile_any`` set, which opens its gate. The flops' own resets are not changed. Only a power-on state with a control word and neither flag set could leave one through the reset, and no port sequence creates that state. Caught by the spine reset check.
   * - ``dcv_coarse_loader.sv:248``, the load condition of ``write_address`` inverted
     - resets between the two beats of a weight word and of a voxel word (``reset_core``), and words split by random coarse stalls (``random``): pass
     - The register then loads on the even beat and in the write cycle instead of on the odd beat. Both beats of a word give the same address (``weight_beat[10:3]``, or row and column), which moves only after the odd beat, and the write uses the register in the cycle after the odd beat, before the next load. Only a stream with a beat of the other kind between the two beats of a word differs, which the stream formats of the interface exclude, and the design writes a corrupt word there anyway, because both kinds share the holding register. Equivalent for every stream that the interface allows.

None of these arguments is a formal proof. The sign-off's proof, which gets 20 s of CPU time for each mutant on the flattened top, replaced none of the six, and its logs for them are empty. A proof over unconstrained inputs cannot replace the ``write_address`` mutant in any case, because streams outside the interface show it.

What was run:

- ``signoff run signoff/dcv.toml --only design,bench -j 3``: design 14 of 14, bench 16 of 16, all twelve runs pass in 14.6 to 16.6 s together over two repeats. The core reset run now takes 36,178 cycles (20,348 before). ``--only coverage`` is unchanged at 642 of 646 lines and 213 of 215 branches, and ``tb/run_power.sh`` passes all twelve runs (BENCH PASS and POWER PASS).
- The sign-off's mutant netlist, built with the former bench and with the changed one: all twelve runs with each of the six survivors from nine power-on states and without a mutant from one (660 runs, former bench), and the changed core reset run with each survivor and without a mutant from eight (56 runs). All pass.
- ``signoff run signoff/dcv.toml --only mutants -j 3`` with the changed bench, in 833 s: the same draw, the same verdicts and the same catching runs as the last top sign-off, and the same six survivors.

.. code-block:: text

   all pass 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 2 set aside)

.. list-table::
   :header-rows: 1

   * - figure
     - last top sign-off
     - changed bench
   * - mutants caught, all
     - 26 of 30
     - 26 of 30
   * - mutants caught, control
     - 18 of 20
     - 18 of 20
   * - survivors
     - 6
     - 6
   * - core reset run
     - 20,348 cycles
     - 36,178 cycles
