Ambanja-EKF specification
=========================

Ambanja-EKF tracks the state of polarization of a dual-polarization coherent
receiver after its 2x2 MIMO equalizer. The equalizer sends eight
dual-polarization symbols per valid cycle on a 256-bit bus. The tracker
derotates each symbol by the current Jones matrix, slices it to 64-QAM, and
accumulates the information-form contributions of a three-angle rotation
state. Once per block it solves a 3x3 system with process noise, rotates the
Jones matrix by the solved increment, and sends a 160-bit state word to the
derotator. While the lanes write a block into their buffers, they also sum
fourth-order moments of its raw symbols, and the top estimates from them how
far the channel has turned since the previous block. When that preview
finds a large step, the block is derotated with the preview's matrix, so the
tracker follows transients of up to 0.25 rad per block.

This page is the specification that the RTL, the reference model in
``model/`` and the testbench are written from. Where a bit-level rule is
given here, the reference model implements exactly that rule, and the RTL
must give the same state words.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - SRAMs
   * - Top
     - ``ekf_tracker``
     - 1
     - none
   * - Lane partition
     - ``ekf_lane``
     - ``NUM_LANES``
     - 3 each

``NUM_LANES`` is a parameter of ``ekf_tracker`` with a legal range of 6 to 8
and a default of 6. The default comes from the first synthesis of both levels
(``runs/synthesis_first.rst``): a lane counted 31,800 cells and the top
60,300 cells of its own, so six lanes give about 250,000 cells, seven about
282,000 and eight about 314,000, and six lie nearest the planned total of
209,000. Lane ``i`` takes symbol position ``i``
(``sym_data[32i+31:32i]``). Positions at or above ``NUM_LANES`` are not used,
and their bits are ignored. The derivative ``ekf_tracker8`` is the same
tracker with eight lanes, so it uses every symbol position.

The lane contains ``lane_buffer``, ``lane_derotate``, ``lane_slicer``,
``lane_stats``, ``lane_contrib``, ``lane_preview`` and ``lane_ctrl``. The top contains
``top_ingress``, ``cfg_parser``, ``reduce_stage``, ``reduce_root``,
``ekf_solver``, ``preview_solver``, ``jones_rebuild``, ``jm_broadcast``,
``state_out`` and ``band_stage`` (the register stages in the south band at the quarter
points, which repeat block control, settings and reset to the lanes). Every
SRAM is a ``fakeregfile_64x64`` behind the wrapper ``sram_64x64``, and every
clock gate is an ``ICGx1_ASAP7_75t_R`` behind the wrapper ``clock_gate``.

Clocks, reset and modes
-----------------------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Port
     - Period
     - Uncertainty (setup / hold)
     - Mode
   * - ``core_clk``
     - ``clk``
     - 909 ps (1.1 GHz)
     - 27 ps / 8 ps
     - ``func``
   * - ``scan_clk``
     - ``clk``
     - 10 ns (100 MHz)
     - 27 ps / 8 ps
     - ``shift``

Both levels have one clock port. The chip's clock controller selects the core
or the scan shift clock ahead of the block. In ``func`` the port ``scan_en``
is 0, and in ``shift`` it is 1. The shift constraints hold the scan flops'
``SE`` pins at 1 rather than the port, because a clock gate whose ``SE`` is
held at 1 has no clock arc in the timer, and the registers behind it would
go untimed. The design has one clock domain and no asynchronous input.

``rst_n`` is synchronous and active low. It is registered at the top's pin
and sent to the lanes through two more register stages, and each lane
registers it once more at its pin, so a lane sees the reset four cycles after
the pin does. The minimum reset length is 8 cycles of ``clk``, which covers
that pipeline with margin. Every clock gate is open while its registers are
in reset.

After ``rst_n`` rises at the pin, each lane writes the initial variance
0x0001_0000 into all 64 words of both statistics SRAMs, one word per cycle. The top is
*ready* 80 cycles after the first cycle in which it samples ``rst_n`` high.
Before that, the following apply:

* Symbols are discarded. They form no block and are not counted as drops.
* Configuration packets are parsed from the first cycle after the reset ends,
  so a register write in that cycle takes effect.
* Bit 0 of register ``STATUS`` reads 0.

Test access
-----------

Every register is a scan register of the ``SDFH`` family. Each lane has two
chains (``scan_in[1:0]``, ``scan_out[1:0]``) and the top has two of its own,
so ``ekf_tracker`` has ``2*NUM_LANES + 2`` chains. Chains ``2i`` and ``2i+1``
are those of lane ``i``, and the last two are the top's. Scan ports are
declared in the RTL with tied outputs and stitched after placement.
``scan_en`` goes straight to its loads at both levels, without a register,
because a registered enable would make the first shift edge a capture.

Clock gating
------------

Every clock gate is a ``clock_gate`` wrapper with ``scan_en`` on its test
enable, so every gate is open in ``shift``. In ``func`` a gate passes an edge
of ``clk`` only in a cycle whose enable, as listed below, was set before the
edge, or in a cycle of reset. The reset term makes every gate open for the
whole reset, so that every register behind it takes its reset value, and
registers without a reset are loaded there as well. There is one exception:
the symbol data gates of ``top_ingress`` have no reset term, because their
registers have no reset, and they are open in reset only because the band
stage holds ``symbol_load`` at 1 then.

While its enable is low, a gate's registers hold their value and a gated
memory holds its read data. The last column says whether anything reads
them then. Where something does, the design relies on the gate for that
value, and the RTL checks that the value holds.

The RTL carries three assertions for each gate, named after the instance
without its ``u_`` prefix. ``NAME_edge`` fails when the gated clock rises in
a cycle whose enable, reset term and ``scan_en`` were all low. ``NAME_reset``
fails when a cycle that started in reset gave no gated edge. ``NAME_hold``
fails when a value that the last column marks as read changes after a cycle
whose enable was low. They run in every bench run from the point at which
the bench arms the design's assertions. ``make gate-faults`` forces each
gate's enable open or shut in a copy of the wrapper and checks that each of
these assertions fails (``runs/clock_gating.rst``).

The other assertions hold in ``func`` only, so a testbench keeps them off
while ``scan_en`` is 1 and until the reset that follows.

``ekf_lane`` (paths from the lane):

.. list-table::
   :header-rows: 1
   :widths: 24 26 22 28

   * - Gate
     - Clocks
     - Enable
     - While the enable is low
   * - ``u_matrix_gate``
     - ``matrix``
     - ``jm_valid``, a new matrix at the lane's pins
     - Holds. The derotator reads it for every symbol of the block.
   * - ``u_pipeline_gate``
     - The registers of ``lane_derotate`` and ``lane_slicer``, and the
       forwarding and product registers of ``lane_stats`` and
       ``lane_contrib``
     - A symbol in one of the first six drain stages (``stage_valid[5:0]``)
     - Holds. Nothing reads them until the next symbol's stage valid.
   * - ``u_buffer.u_memory_gate``
     - The buffer SRAM and ``high_half``
     - A symbol write (``write_enable``) or an issue (``issue``)
     - Holds. The read data is used only in the cycles of an issue.
   * - ``u_stats.u_memory_gate``
     - Both statistics SRAMs
     - A statistics read (``stage_valid[3]``), a write-back
       (``stage_valid[5]``) or an initialization write
     - Holds. The read data is used only in the cycle after a read.
   * - ``u_contrib.u_accumulator_gate``
     - The nine block accumulators
     - A contribution to accumulate (``stage_valid[6]``)
     - Holds. The next contribution of the block adds to it.
   * - ``u_contrib.u_result_gate``
     - The nine result registers on ``acc_*``
     - ``result_load``, the last contribution of a block, or a preview beat
       (``beat_send``)
     - Holds. The top reads ``acc_*`` after ``acc_valid``.
   * - ``u_preview.u_pipeline_gate``
     - The preview's product and operand registers
     - A symbol write of a previewed block (``preview_write``) or one of
       the two stages after it
     - Holds. Nothing reads them until the next symbol's stage valid.
   * - ``u_preview.u_accumulator_gate``
     - The 16 preview sums
     - A product to accumulate (``stage_valid[2]``)
     - Holds. The beats and the next symbol of the block read them.
   * - ``u_preview.u_hold_gate``
     - ``held``, the second beat's eight sums
     - The block's last symbol in the accumulators (``stage_last[2]``)
     - Holds. The second beat reads them, after a pulse of block sums if
       one comes first.
   * - ``u_ctrl.u_counter_gate``
     - ``stat_blocks`` and ``stat_drops``
     - A block's first symbol, accepted or dropped
     - Holds. The top copies them for read-backs at any time, and their own
       load conditions hold them too.

``ekf_tracker`` (paths from the top; band, reduction and entry gates repeat
in each instance):

.. list-table::
   :header-rows: 1
   :widths: 24 26 22 28

   * - Gate
     - Clocks
     - Enable
     - While the enable is low
   * - ``u_ingress.u_counter_gate``
     - ``block_count`` and ``drop_count``
     - ``block_first``
     - Holds. Read by read-backs and by the block queue.
   * - ``u_ingress.g_symbol[i].u_gate``
     - ``lane_sym_data`` of lane ``i``
     - ``symbol_load[i]``, a copy of ``symbol_next`` from the band stage
     - Holds. The lane reads it with its symbol valid.
   * - ``u_ingress.g_entry[k].u_gate``
     - Block queue entry ``k``
     - An accepted first symbol (``block_first`` and ``block_accept``)
       while ``tail_index`` points at the entry
     - Holds. Read by the beat, decision and head pointers until the
       block's state word pops it.
   * - ``u_west_band.u_settings_gate``, ``u_east_band.u_settings_gate``
     - ``lane_length``, ``lane_alpha``, ``lane_enable`` and ``lane_preview``
     - ``block_first``, accepted or dropped
     - Holds. The lanes read them for the whole block.
   * - ``u_west_band.g_packet.u_gate``
     - ``packet_data``
     - ``packet_load``
     - Holds. The parser reads it with ``packet_valid`` in the next cycle.
   * - ``u_west_band.u_stat_gate``, ``u_east_band.u_stat_gate``
     - ``lane_blocks`` and ``lane_drops``
     - ``stat_load``, a packet or a waiting read-back
     - Holds. Not read, because a read-back pops only while requests wait.
   * - ``u_west_band.u_word_gate``, ``u_east_band.u_word_gate``
     - ``lane_word``
     - ``readback_pop``
     - Holds. The state word reads it in the cycle after the pop.
   * - ``u_parser.u_register_gate``
     - ``block_length``, ``lane_enable``, ``alpha``, ``proc_noise``,
       ``det_floor``, ``p_clamp`` and ``preview_limit``
     - A write packet (``packet_valid`` with ``OPCODE_WRITE``)
     - Holds. Read by every block and by read-backs.
   * - ``u_parser.u_readback_gate``
     - ``readback_address`` and ``readback_data``
     - ``readback_pop``
     - Holds. The state word reads it in the cycle after the pop.
   * - ``g_west[j].g_outer.u_stage.u_gate`` and the other reduction stages
     - ``sums`` and ``sums_kind``
     - ``upstream_valid``
     - Holds. The next stage reads it, and the root reads the last stage of
       each half until the block fires.
   * - ``g_west[j].g_inner.u_stage.g_delay.g_step[i].u_gate`` and the same
       in ``g_east``, in every stage but the outer one
     - ``delay_sums[i]``, the lane's sums ``i`` cycles late
     - ``step_valid[i]``, the lane's ``acc_valid`` ``i - 1`` cycles late
     - Holds. Not read, since the next step or the stage's adder reads it in
       the next cycle only.
   * - ``g_west_hold.u_gate`` (seven lanes only)
     - ``sums``, the west half's sums
     - The west half's last stage valid
     - Holds. The root reads it with the east half's sums in the next cycle,
       and again while it waits for the prior.
   * - ``u_root.u_gate``
     - ``lambda_a11`` to ``lambda_a23`` and ``lambda_b1`` to ``lambda_b3``
     - A block's sums valid or waiting, with ``prior_ready``
     - Holds. The solver reads them after ``lambda_valid``.
   * - ``u_root.g_beat[h].u_gate``
     - ``beat_hold[h]``, the eight sums of beat ``h``
     - Beat ``h`` at the root (``beat_load[h]``)
     - Holds. The preview solver takes both beats when the top hands it the
       sums.
   * - ``u_solver.u_block_gate``
     - ``proc_noise``, ``det_floor`` and ``p_clamp`` of the block
     - ``lambda_valid``
     - Holds. Read by the hold test in step 7 and the prior in step 11.
   * - ``u_solver.u_lm_gate``
     - ``lm_row`` and ``shift_l``
     - ``lambda_valid`` or ``prior_step[0]``
     - Holds. Read by the products in step 3 and the hold stage in step 7.
   * - ``u_solver.u_cm_gate``
     - ``cm`` and ``shift_c``
     - ``solve_step[3]`` or ``prior_step[3]``
     - Holds. Read by the products in step 6 and the hold stage in step 7.
   * - ``u_solver.u_bm_gate``
     - ``bm`` and ``shift_b``
     - ``lambda_valid``
     - Holds. Read by the products in step 3 and the hold stage in step 7.
   * - ``u_solver.u_vector_shift_gate``
     - ``shift_u``
     - ``solve_step[6]``
     - Holds. Not read, since step 7 reads it in the next cycle only.
   * - ``u_solver.u_hold_gate``
     - ``hold``, ``scale_shift`` and ``solve_exponent``
     - ``solve_step[7]`` or ``prior_step[7]``
     - Holds. Read by the output, posterior and prior stages in steps 11
       and 12.
   * - ``u_solver.u_output_gate``
     - ``delta1`` to ``delta3``, ``held``, ``p_exponent`` and ``p_trace``
     - ``solve_step[11]``
     - Holds. ``state_out`` reads them when it sends the state word.
   * - ``u_solver.u_posterior_gate``
     - ``posterior[0]`` to ``posterior[5]`` and ``exponent``
     - ``solve_step[11]`` of a block that is not held
     - Holds. Read by the prior, the trace of a held block and the next
       solve.
   * - ``u_solver.u_off_diagonal_gate``
     - ``prior_a12``, ``prior_a13`` and ``prior_a23``
     - ``prior_step[11]`` with ``hold`` low
     - Holds. The root reads them with the next block.
   * - ``u_solver.u_diagonal_gate``
     - ``prior_a11``, ``prior_a22`` and ``prior_a33``
     - ``prior_step[12]`` with ``hold`` low
     - Holds. The root reads them with the next block.
   * - ``u_solver.u_reciprocal.u_seed_gate``
     - ``seed`` and the seed's pipeline registers
     - ``seed_load``, step 6 of a solve or a prior
     - Holds. The Newton correction reads ``seed`` in step 8.
   * - ``u_solver.u_reciprocal.u_error_gate``
     - ``error``
     - ``error_load``, step 7 of a solve or a prior
     - Holds. Not read, since step 8 reads it in the next cycle only.
   * - ``u_solver.u_prior.u_noise_gate``
     - ``noise``, ``limit_enable``, ``limit`` and ``limit_mask``
     - ``noise_load`` (``solve_step[11]``)
     - Holds. Not read, since the sum stage reads them in the next cycle
       only.
   * - ``u_solver.u_prior.u_sum_gate``
     - ``sum`` and ``clamped``
     - ``sum_load`` (``solve_step[12]``)
     - Holds. Read-backs and the state word read ``clamped`` until the next
       prior.
   * - ``u_solver.u_products.u_multiplicand_gate``
     - ``multiplicand_high`` and ``multiplicand_low``
     - The cofactor, determinant or seed phase
     - Holds. The correction phase reads the seed phase's multiplicands.
   * - ``u_solver.u_products.u_multiplier_gate``
     - ``multiplier``
     - Any operand phase
     - Holds. Not read, since the products read it in the next cycle only.
   * - ``u_solver.u_products.u_product_gate``
     - ``high`` and ``low``
     - Any product phase
     - Holds. Not read, since the sums read them in the next cycle only.
   * - ``u_solver.u_products.u_shared_gate``
     - Sums 0, 1, 2, 4, 6 and 7
     - Any sum phase
     - Holds. The correction adds to the seed sums, and the solver reads
       the final sums in steps 11 and 12.
   * - ``u_solver.u_products.u_single_gate``
     - Sums 3, 5 and 8
     - The seed or correction sum phase
     - Holds. Read as for the shared sums.
   * - ``u_rebuild.u_square_gate``
     - ``square_high`` and ``square_low``
     - ``stage[5]``, ``norm_start`` or ``norm_phase[2:0]``, while the matrix
       elements are squared in turn
     - Holds. The norm sum reads the last square in ``norm_phase[3]``.
   * - ``u_rebuild.u_norm_gate``
     - ``norm``
     - ``norm_phase[3:0]``, while the squares are summed
     - Holds. The norm step reads it in ``norm_phase[4]``.
   * - ``u_rebuild.u_step_gate``
     - ``norm_step``
     - ``norm_phase[4]``
     - Holds. Stages 1 and 3 of every later update read it.
   * - ``u_rebuild.u_base_gate``
     - The base matrix, the matrix of the last decided block
     - ``commit``, a block's matrix decided
     - Holds. Both passes, the norm step and the preview solver's frame read
       it until the next decision.
   * - ``u_rebuild.u_stage1_gate``
     - ``delta_square``, ``delta_high`` and ``delta_low``
     - ``start``, a loop pass or a fired preview's pass
     - Holds. Stage 2 reads them in ``stage[1]``.
   * - ``u_rebuild.u_stage2_gate``
     - ``rotation_loss``, ``rho_i``, ``sigma_r`` and ``sigma_i``
     - ``stage[1]``
     - Holds. Stage 3 reads them in ``stage[2]``.
   * - ``u_rebuild.u_stage3_gate``
     - ``rho_r``, ``cross_high`` and ``cross_low``
     - ``stage[2]``
     - Holds. Stage 4 reads them in ``stage[3]``.
   * - ``u_rebuild.u_stage4_gate``
     - ``rho_high``, ``rho_low`` and ``cross_sum``
     - ``stage[3]``
     - Holds. The rounding into the state reads them in ``stage[4]``.
   * - ``u_rebuild.u_loop_gate``
     - The loop pass's ``p`` and ``q`` and its negated parts
     - ``stage[4]`` of a loop pass
     - Holds. Read by the state word, the broadcast and the next decision.
   * - ``u_rebuild.u_preview_gate``
     - The preview pass's matrix and its negated parts
     - ``preview_stage[4]``, ``stage[4]`` of a preview pass
     - Holds. Read by the broadcast with the block's go and by the next
       decision when the preview fired.
   * - ``u_angle_gate``
     - ``angle1`` to ``angle3``, the copy of the preview's angles beside
       the Jones update
     - ``angles_valid``, the cycle after the solver's angles are loaded
     - Holds. Read by the preview pass, which starts at the verdict or
       later.
   * - ``u_broadcast.u_west_gate``, ``u_broadcast.u_east_gate``
     - ``west_data`` and ``east_data``
     - ``jm_valid``
     - Holds. The lanes of each half load it with ``jm_valid`` in the next
       cycle.
   * - ``u_state.u_word_gate``
     - ``st_data``
     - ``word_valid`` or ``readback_valid``
     - Holds. The last word stays on ``st_data``.
   * - ``u_preview.u_frame_gate``
     - ``frame_inputs``, the frame's ``p`` and ``q``
     - ``frame_valid``
     - Holds. The frame program reads it in its steps.
   * - ``u_preview.u_sums_gate``
     - The normalized preview sums, ``block_symbols`` and ``block_limit``
     - ``sums_valid``, the beats handed to the solver
     - Holds. The block program and the fire test read them until the
       verdict.
   * - ``u_preview.u_engine.u_follow_gate``
     - ``write_block`` and ``write_step``, the program step of each result
     - A program running, or its last result in flight (``write_valid[0]``)
     - Holds. Not read, since the write of a result reads them in the next
       cycle only.
   * - ``u_preview.u_engine.g_rows[k].u_gate`` (9 gates) and
       ``g_quartic[k].u_gate`` (20)
     - ``rows[k]``, the Stokes rows ``r``, and ``quartic[k]``, the
       coefficients ``E``, ``F``, ``G`` and ``H``
     - ``load_rows[k]`` or ``load_quartic[k]``, the frame program's write of
       that term
     - Holds. Every block program reads them until the next frame.
   * - ``u_preview.u_engine.g_terms[k].u_gate`` (9 gates)
     - ``terms[k]``, the block terms ``v`` and the frame program's
       intermediate terms
     - ``load_terms[k]``
     - Holds. Later steps of the same program read them.
   * - ``u_preview.u_engine.g_covariance[k].u_gate`` (5 gates) and
       ``g_sums[k].u_gate`` (4)
     - ``covariance[k]``, the terms ``C``, and ``sums[k]``, the terms ``e``
     - ``load_covariance[k]`` or ``load_sums[k]``
     - Holds. The pairs are formed from them when the CORDICs start.
   * - ``u_preview.u_engine.g_multiplier[m].u_multiplier.u_operand_gate``
       (6 gates)
     - ``a``, ``b`` and the step's flags
     - ``issue``, a product issued to the multiplier
     - Holds. Not read, since the products read them in the next cycle
       only.
   * - ``u_preview.u_engine.g_multiplier[m].u_multiplier.u_product_gate``
       (6 gates)
     - ``high``, ``low`` and the flags
     - ``operand_valid``
     - Holds. Not read, since the sum reads them in the next cycle only.
   * - ``u_preview.u_engine.g_multiplier[m].u_multiplier.u_sum_gate``
       (6 gates)
     - ``accumulator``
     - ``product_valid``
     - Holds. The next product of the same sum adds to it.
   * - ``u_preview.g_cordic[k].u_cordic.u_iterate_gate`` (3 gates)
     - ``x``, ``y`` and ``angle``
     - ``start`` or ``busy``
     - Holds. The fire test takes the angle in the cycle after the last
       step.
   * - ``u_preview.u_test.u_beta_gate``
     - ``beta``
     - ``start``, the CORDICs done
     - Holds. Read by the square stage and, at the verdict, by the preview
       pass.
   * - ``u_preview.u_test.u_square_gate``
     - ``squares``
     - ``square_valid``
     - Holds. Not read, since the compare reads it in the next cycle only.

No hold is checked where the last column says that nothing reads the
registers while the enable is low (the lane's pipeline and both memories,
the band's ``u_stat_gate``, and the solver's pipeline registers ``shift_u``,
``error``, ``noise``, ``multiplier`` and the products), nor for the lane's
counters, whose own load conditions hold them as well. There the gate saves
power only, and the edge and reset checks cover it. The preview's pipeline
in the lane, the reduction's delay steps and every gate of ``u_preview`` but
``u_engine.u_follow_gate`` are the exception: their hold is checked too. The
follow registers and ``u_angle_gate``'s copy of the angles take values that
change only in cycles that their enables already cover, so a gate forced
open loads what they hold, and no hold check could fail there.

Ports
-----

``ekf_tracker``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, or the scan shift clock in ``shift``
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``2*NUM_LANES+2``
     - scan chain ends
   * - ``sym_valid``
     - in
     - 1
     - ``sym_data`` holds symbols or a configuration packet
   * - ``sym_data``
     - in
     - 256
     - eight symbols, or a configuration packet when ``sb_cfg`` is 1
   * - ``sb_cfg``
     - in
     - 1
     - marks a configuration packet (with ``sym_valid``)
   * - ``st_valid``
     - out
     - 1
     - ``st_data`` holds a state or read-back word for one cycle
   * - ``st_data``
     - out
     - 160
     - state word or read-back word; keeps the last word while ``st_valid``
       is 0, except in reset, where it is loaded with a read-back word (see
       ``doc/interface.rst``)

``ekf_lane`` (every input except ``clk``, ``scan_en`` and ``scan_in`` is
registered at the pin, and every output comes from a register):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - pipelined synchronous reset from the top
   * - ``sym_valid``
     - in
     - 1
     - a symbol of an accepted block is on ``sym_data``
   * - ``sym_data``
     - in
     - 32
     - the lane's symbol
   * - ``cfg_first``
     - in
     - 1
     - the first symbol of a block (accepted or dropped) is in this cycle
   * - ``cfg_accept``
     - in
     - 1
     - with ``cfg_first``, the block is accepted
   * - ``cfg_enable``
     - in
     - 1
     - with ``cfg_first``, this lane is enabled for the block
   * - ``cfg_length``
     - in
     - 7
     - with ``cfg_first``, the block length (1 to 64)
   * - ``cfg_alpha``
     - in
     - 4
     - with ``cfg_first``, the variance update shift (1 to 8)
   * - ``cfg_preview``
     - in
     - 1
     - with ``cfg_first``, the block is previewed
   * - ``jm_valid``
     - in
     - 1
     - a new Jones matrix is on ``jm_data``
   * - ``jm_data``
     - in
     - 128
     - Jones matrix
   * - ``jm_go``
     - in
     - 1
     - with ``jm_valid``, a previewed block may issue with this matrix
   * - ``acc_valid``
     - out
     - 1
     - one-cycle pulse, sums are on ``acc_*``
   * - ``acc_kind``
     - out
     - 2
     - with ``acc_valid``: ``00`` the block's sums, ``10`` and ``11`` the
       first and second preview beat
   * - ``acc_a11`` ... ``acc_a23``
     - out
     - 6 x 32
     - information matrix sums
   * - ``acc_b1`` ... ``acc_b3``
     - out
     - 3 x 32
     - information vector sums
   * - ``stat_blocks``
     - out
     - 16
     - accepted blocks seen, wrapping
   * - ``stat_drops``
     - out
     - 16
     - dropped blocks seen, saturating
   * - ``stat_ready``
     - out
     - 1
     - statistics initialization done
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - scan chain ends

``acc_*`` and ``acc_kind`` keep their values from one ``acc_valid`` to the
next. Each sum fits 29 bits (see Contributions), each preview sum 19 bits
(see Preview sums), and the port carries it sign-extended to 32.

Symbol and packet formats
-------------------------

Each 32-bit symbol holds two complex samples in 8-bit two's complement.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - ``x1`` real (X polarization)
   * - 15:8
     - ``x1`` imaginary
   * - 23:16
     - ``x2`` real (Y polarization)
   * - 31:24
     - ``x2`` imaginary

A cycle with ``sym_valid`` = 1 and ``sb_cfg`` = 1 carries a configuration
packet instead of symbols. It forms no symbol and does not count toward a
block. ``sb_cfg`` is ignored while ``sym_valid`` is 0.

.. list-table::
   :header-rows: 1

   * - Bits of ``sym_data``
     - Field
   * - 7:0
     - opcode: ``0x01`` write, ``0x02`` read, others ignored
   * - 15:8
     - register address
   * - 47:16
     - write data (ignored for a read)
   * - 255:48
     - ignored

A write to an address that is not writable, and a packet with another
opcode, are ignored. A read of an address that is not listed returns 0.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``BLOCK_LEN``
     - RW
     - 64
     - block length, bits 6:0; a written 0 is taken as 1 and a value over 64
       as 64
   * - 0x01
     - ``LANE_EN``
     - RW
     - 0xFF
     - lane enables, bits 7:0; bits at or above ``NUM_LANES`` read back as
       written and have no effect
   * - 0x02
     - ``ALPHA``
     - RW
     - 4
     - variance update shift, bits 3:0; 0 is taken as 1 and values over 8 as 8
   * - 0x04
     - ``PROC_NOISE``
     - RW
     - 0x001E_4000
     - process noise ``q``: mantissa bits 15:0, exponent bits 21:16;
       ``q = mantissa * 2^-exponent`` in covariance units
   * - 0x05
     - ``DET_FLOOR``
     - RW
     - 16
     - determinant floor, bits 6:0, as a base-2 logarithm in information
       units cubed
   * - 0x06
     - ``P_CLAMP``
     - RW
     - 8
     - covariance diagonal clamp, bits 7:0 signed, as a base-2 logarithm in
       covariance units
   * - 0x07
     - ``PREVIEW_LIMIT``
     - RW
     - 0x00F6_3E80 (16,137,856)
     - preview test limit, bits 31:0; 0xFFFF_FFFF turns the preview off
   * - 0x10
     - ``STATUS``
     - R
     - ``NUM_LANES`` in bits 11:8
     - bit 0 ready; bits 11:8 ``NUM_LANES``
   * - 0x11
     - ``BLOCK_COUNT``
     - R
     - 0
     - accepted blocks, 32 bits, wrapping
   * - 0x12
     - ``DROP_COUNT``
     - R
     - 0
     - dropped blocks, 32 bits, saturating
   * - 0x13
     - ``HOLD_COUNT``
     - R
     - 0
     - blocks whose angles were held at the determinant floor, 32 bits,
       saturating
   * - 0x14
     - ``CLAMP_COUNT``
     - R
     - 0
     - blocks in which a covariance diagonal was clamped, 32 bits, saturating
   * - 0x15
     - ``PREVIEW_COUNT``
     - R
     - 0
     - blocks issued with a preview matrix, 32 bits, saturating
   * - 0x20 + i
     - ``LANE_BLOCKS[i]``
     - R
     - 0
     - lane i ``stat_blocks``
   * - 0x30 + i
     - ``LANE_DROPS[i]``
     - R
     - 0
     - lane i ``stat_drops``

A write keeps the register's bits (6:0 for ``BLOCK_LEN``, and so on) and then
applies the range rule, so a written 0x80 gives ``BLOCK_LEN`` 1. A read
returns the stored bits with the upper bits 0. Every register returns to its
reset value when ``rst_n`` is low. Lane
registers at ``i`` at or above ``NUM_LANES`` read 0.

Blocks
------

The valid symbol cycles after *ready* are cut into blocks. A block starts
with the first symbol after *ready*, or with the symbol after the last one of
the previous block, and holds ``BLOCK_LEN`` symbols, with ``BLOCK_LEN`` as it
stands when that first symbol arrives. Every configuration value that a block
uses is taken when its first symbol arrives: the length, the lane enables,
``ALPHA``, ``PROC_NOISE``, ``DET_FLOOR``, ``P_CLAMP`` and ``PREVIEW_LIMIT``. A
packet in cycle ``t`` therefore applies to every block whose first symbol
arrives in a cycle after ``t``.

A block is *previewed* when ``N = BLOCK_LEN * n`` is at least 256, with
``n`` the number of lanes enabled for the block, ``PREVIEW_LIMIT`` is not
0xFFFF_FFFF, and the last block accepted since reset, if there is one, has
at least 21 symbols (see Lane sequencing). A previewed block sends its preview sums to the top, waits for
the top's verdict before it issues (see Lane sequencing), and may be
derotated with the preview's matrix (see Preview). Every other block is
processed without a preview, with no beats and no wait.

A block whose first symbol arrives in cycle ``t`` is accepted when no block
was accepted in a cycle ``t'`` with ``t - t' < max(N' + 32, F)``, where
``N'`` is the length of the block accepted at ``t'``. The floor ``F`` is 68
cycles with six lanes and 69 with seven or eight (see Lane sequencing).
Otherwise the whole block is dropped: its symbols are discarded,
``DROP_COUNT`` counts it, and it gives no state word. Every lane counts the
block in ``stat_blocks`` or ``stat_drops`` whatever its enable. At the
highest input rate (two valid cycles in three) with 64-symbol blocks, first
symbols are 96 cycles apart, so every block is accepted.

Accepted blocks are numbered from 0 after each reset. The lanes process them
in order, each with the Jones matrix that the previous accepted block
produced, or with the preview's matrix when the block's preview fires. The
first block after reset uses the identity unless its preview fires.

A lane that is disabled for a block stops its datapath clock, takes no
symbol into its SRAMs, leaves its statistics unchanged, and its sums are not
added. It still sequences the block, so that all lanes stay in step. A block
with every lane disabled gives a state word with a zero increment.

Lane sequencing
---------------

The lane writes the symbols of an accepted block into one bank of its buffer
SRAM, two symbols a word, and alternates banks from block to block. It
starts to issue the block, one symbol per cycle, once the whole block is in
the bank and it holds the Jones matrix of the previous accepted block (the
identity for the first block after reset). The length, enable, ``ALPHA`` and
``cfg_preview`` of the block move with it from the write side to the issue
side. The last issued symbol's contribution reaches the accumulators ``D``
cycles later, and ``acc_valid`` then pulses for one cycle with the block's
sums. The next ``jm_valid`` brings the matrix for the next block.

The lane keeps two flags. ``matrix_ready`` is set by ``jm_valid``, and
``go_ready`` by ``jm_valid`` with ``jm_go``. Both are cleared when a block's
last symbol issues. After reset ``matrix_ready`` is 1 and ``go_ready`` is 0.
A block that is not previewed issues on ``matrix_ready``, whatever ``jm_go``
was. A previewed block issues only on ``go_ready``, so it waits for the
top's verdict on it, and the first block after reset waits for a go too.
Each ``jm_valid`` loads ``jm_data``, so a block issues with the last matrix
that arrived before it started.

After the last symbol of a previewed block is written, the lane sends its
preview sums in two beats on ``acc_*``, with ``acc_valid`` set and
``acc_kind`` 10 and then 11. The beats take the first two cycles in which
the lane does not pulse ``acc_valid`` for its block sums, so a block's sums
may come between the two beats. Every lane sends the beats of a previewed
block in the same cycles, a disabled lane with every value 0.

A bank is released when its block starts to issue, and a later block's
writes into it trail the issue's reads. Every block is written into the bank
of the block accepted two before it, so it must not reach the lane before
that block starts to issue. The lane takes a first symbol 4 cycles after it
is at the pins.

A block that is not previewed starts to issue 5 cycles after its last symbol
is at the pins, or in the cycle in which the loop's matrix of the block
before it reaches the lanes, if that is later. That matrix arrives
``N' - 1 + D + L`` cycles after the block before started to issue, where
``N'`` is the length of that block. A previewed block whose last symbol is at
the pins in cycle ``l`` starts to issue at the later of ``l + P`` and the
cycle of that matrix. ``P`` is 45 cycles with six lanes and 46 with seven or
eight, and is made up as follows, with ``E`` the number of lanes in the east
half (3 with six lanes, 4 with seven or eight):

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - The last symbol reaches the ingress
     - 2
   * - The lanes send the beats, the reduction sums them, and the top hands
       them to the preview solver
     - ``8 + E``
   * - The preview solver gives its verdict
     - 25
   * - The preview pass through the Jones matrix update, or a wait of the
       same length when the preview does not fire
     - 5
   * - The broadcast register and the lane's pin register
     - 2

The top hands the beats on at this distance from the last symbol in every
case, even when they arrived a cycle earlier, so ``P`` does not depend on
the data. ``doc/pipeline.rst`` gives these steps register by register.

The preview works in the frame of the matrix of the block before, so the
solver takes a block's sums only once that matrix is decided and the solver
has worked out the frame's terms from it. The matrix is decided at least
two cycles before the block before starts to issue, in cycle ``s'``, and
the frame terms are ready by cycle ``s' + 18``, so the sums can wait for
them, and the verdict then comes in cycle ``s' + 43`` at the latest. The loop's
increment of the block before comes in cycle ``s' + N' - 8 + D + L``, which
is later when ``N'`` is at least 21 (``D + L`` is at least 31). A block is
therefore previewed only when the block before has at least 21 symbols.
The verdict then never waits past that increment, and every previewed
block starts to issue at exactly the later of its two terms. A block of
fewer than 21 symbols is never previewed itself (``20 * 8 < 256``), so
the rule takes the preview only from the first block after such a block.
The runs ``short_before``, ``short_before_l7`` and ``short_before_l8``
send blocks of 1 to 24 symbols behind a previewed block, each followed by a
block at the acceptance floor.

The preview pass and the loop pass share the Jones matrix update. A fired
preview's verdict and the loop's increment of the block before can come in
one cycle, which is when the two terms above are equal. The preview pass
then takes the update first and the loop pass follows one cycle later. The
lanes still get the block's matrix in the cycle that the rule above gives,
so no issue time moves, and only the state word of the block before leaves
one cycle late.

The latest issue start belongs to a block that waits for a previewed
64-symbol block whose last symbol came in the cycle before the waiting
block's first symbol ``t``. The waiting block then starts to issue in cycle
``t - 1 + P + 63 + D + L``. The second block after it arrives in cycle
``t + 2F`` at the earliest and reaches the lane in cycle ``t + 2F + 4``,
which must come after that issue start. Bank reuse therefore needs

``2F >= P + 59 + D + L``

Other cases leave more room. A block that waits behind a block that also
waited starts earlier than this bound, because accepted first symbols are at
least ``N' + 32`` cycles apart while their issue starts follow by
``N' - 1 + D + L``, at least one cycle less. A block longer than ``F - 32``
symbols only widens the spacing. A block that does not wait starts to issue
no later than ``P`` cycles after its last symbol, and the second block after
it reaches the lane at least ``F + 4`` cycles after the next block's first
symbol, which is later.

.. list-table::
   :header-rows: 1

   * - Lanes
     - ``P``
     - ``D + L``
     - ``F``
     - Cycles to spare, ``2F - (P + 59 + D + L)``
   * - 6
     - 45
     - 31
     - 68
     - 1
   * - 7 or 8
     - 46
     - 32
     - 69
     - 1

The floor depends only on ``NUM_LANES`` and holds for every block, previewed
or not. The run ``bank_reuse_l8`` drives the worst case at eight lanes, a
previewed 64-symbol block followed by 16-symbol blocks first 68 cycles apart
(every second one is dropped) and then 69 apart. Two assertions in the lane
check the reuse: a block is accepted only into a bank whose issue has
started, and writes into a bank stay behind its reads.

Lane datapath
-------------

Notation: ``>>>`` is an arithmetic shift right (rounding toward minus
infinity), ``>>`` a logical one, ``satN(v)`` clamps ``v`` to the range of an
N-bit two's complement number, and ``msb(v)`` is the position of the highest
1 bit of a positive ``v``.

Derotation
~~~~~~~~~~

The Jones matrix has four complex elements in Q2.14 (``16384`` is 1.0):

.. list-table::
   :header-rows: 1

   * - Bits of ``jm_data``
     - Element
   * - 15:0, 31:16
     - ``J11`` real, imaginary
   * - 47:32, 63:48
     - ``J12`` real, imaginary
   * - 79:64, 95:80
     - ``J21`` real, imaginary
   * - 111:96, 127:112
     - ``J22`` real, imaginary

``y = J x`` in full precision, then
``y = sat12((s + 2048) >>> 12)`` for each of the four real sums ``s``, so
that ``y`` has two fraction bits against the input. Write
``y1 = a1 + j b1`` and ``y2 = a2 + j b2``.

Slicing
~~~~~~~

For each real component ``c`` of ``y``: ``k = clamp(c >>> 6, -4, 3)``, the
decision is ``d = 64k + 32``, and the error is ``e = c - d``. The error fits
12 bits. The constellation point of polarization ``p`` is
``8 * (k_real + 4) + (k_imag + 4)``, which addresses that polarization's
statistics SRAM.

Statistics
~~~~~~~~~~

Each word of a statistics SRAM holds two unsigned variances with eight
fraction bits, in units of the squared ``y`` LSB: ``v_re`` in bits 31:0 and
``v_im`` in bits 63:32. For each symbol and each of the four real
components, with ``a = ALPHA`` of the block:

* ``v`` is the variance of that point and component after every earlier
  symbol of the lane, in issue order, has updated it;
* ``t = (e * e << 8) >> a``;
* the new variance is ``v - (v >> a) + t``, written back to the same point.

The weight of the component is taken from ``v`` before this symbol's update:
``L = msb(v | 1)``, ``f = ((v << 2) >> L) & 3``, ``m = {14, 12, 10, 9}[f]``
and ``sh = clamp(L - 12, 0, 15)``.

Initialization writes 0x0001_0000 (a standard deviation of 16 ``y`` LSBs, or
four input LSBs)
into both halves of every word of both SRAMs. A variance can't overflow: with ``v`` below 2^32 and ``t`` below
``2^30 >> a``, the new value stays below 2^32.

Consecutive symbols hit one point often, so the statistics path forwards
every update still in flight to a later read of the same point and SRAM.
The RTL must never use read data from a cycle in which the SRAM also writes
that address, since the macro returns unknown data then.

Contributions
~~~~~~~~~~~~~

Each real component ``r`` (four per symbol) has a Jacobian row ``g`` (three
entries, the derivatives of that component for small rotations
``exp(j*theta_k*S_k)`` applied after ``J``, with ``S_k`` the Pauli matrices)
and an error ``e``:

.. list-table::
   :header-rows: 1

   * - Component
     - ``g1``
     - ``g2``
     - ``g3``
     - ``e``
   * - ``a1``
     - ``-b1``
     - ``-b2``
     - ``a2``
     - ``e(a1)``
   * - ``b1``
     - ``a1``
     - ``a2``
     - ``b2``
     - ``e(b1)``
   * - ``a2``
     - ``b2``
     - ``-b1``
     - ``-a1``
     - ``e(a2)``
   * - ``b2``
     - ``-a2``
     - ``a1``
     - ``-b1``
     - ``e(b2)``

The negated entries are formed in 13 bits so that ``-(-2048)`` is exact.
With that component's weight ``m`` and ``sh``, and the shift
``w = sh + 6``, the symbol adds

* ``sum over components of (g_j * g_k * m) >>> w`` to ``A_jk`` for
  ``jk`` in 11, 22, 33, 12, 13, 23;
* ``- sum over components of (g_k * e * m) >>> w`` to ``B_k`` for ``k`` in
  1, 2, 3.

Only ten distinct products of the four ``y`` values and twelve products with
the errors occur, so the weight is applied after the product.

Each of the nine accumulators is cleared at the block's first issued
symbol. The sums can't overflow: a term is at most
``2048 * 2048 * 14 / 64`` in magnitude, which is below 2^20, so a symbol adds
less than 2^22 and a block of 64 symbols less than 2^28. The accumulators
are therefore 29 bits wide and need no saturation.

Preview sums
~~~~~~~~~~~~

For a previewed block, an enabled lane sums 16 fourth-order moments of the
raw symbols as it writes them into its buffer, before any derotation. With
``a1, b1, a2, b2`` the four fields of a symbol (section Symbol and packet
formats) and ``qk(v) = sat6((v + 2^(k-1)) >>> k)``:

1. Each field is rounded to 6 bits, ``u = sat6((c + 2) >>> 2)``.
2. The ten products ``a1a1``, ``b1b1``, ``a2a2``, ``b2b2``, ``a1b1``,
   ``a2b2``, ``a1a2``, ``b1b2``, ``a1b2`` and ``b1a2`` are exact.
3. The Stokes operands are ``s1 = q6(a1a1 + b1b1 - a2a2 - b2b2)``,
   ``s2 = q6(2(a1a2 + b1b2))`` and ``s3 = q6(2(a1b2 - b1a2))``. The complex
   operands are ``z1 = (q5(a1a1 - b1b1), q5(2 a1b1))``,
   ``z2 = (q5(a2a2 - b2b2), q5(2 a2b2))`` and
   ``w = (q5(a1a2 - b1b2), q5(a1b2 + b1a2))``, which stand for ``x1^2``,
   ``x2^2`` and ``x1 x2``.
4. The sums are cleared at the block's first symbol and add exactly:
   ``P_jk = sum of s_j * s_k`` for ``jk`` in 11, 22, 33, 12, 13, 23, and the
   complex ``Q4 = sum z1*z1``, ``Q3 = sum z1*w``, ``Q2 = sum w*w``,
   ``Q1 = sum w*z2`` and ``Q0 = sum z2*z2``.

A disabled lane adds nothing, so its sums stay 0. Over all 2^24 values of
the rounded fields, ``|s_j * s_k|`` is at most 1,024 and each part of a
``Q`` term at most 1,984, so a block of 64 symbols gives ``P`` sums within
65,536 (18 bits) and ``Q`` parts within 126,976 (19 bits are kept).

Each value is sent sign-extended to 32 bits:

.. list-table::
   :header-rows: 1

   * - Port
     - Beat 0 (``acc_kind`` 10)
     - Beat 1 (``acc_kind`` 11)
   * - ``acc_a11``, ``acc_a22``, ``acc_a33``
     - ``P11``, ``P22``, ``P33``
     - ``Q3`` real, ``Q3`` imaginary, ``Q2`` real
   * - ``acc_a12``, ``acc_a13``, ``acc_a23``
     - ``P12``, ``P13``, ``P23``
     - ``Q2`` imaginary, ``Q1`` real, ``Q1`` imaginary
   * - ``acc_b1``, ``acc_b2``, ``acc_b3``
     - ``Q4`` real, ``Q4`` imaginary, 0
     - ``Q0`` real, ``Q0`` imaginary, 0

Top datapath
------------

Reduction
~~~~~~~~~

``Lambda_jk = Prior_jk + sum of A_jk`` over the lanes enabled for the block,
and ``B_k = sum of B_k`` over the same lanes, in exact integer arithmetic.
Each stage of the reduction adds one bit, so no sum wraps.

The preview beats travel down the same reduction with their ``acc_kind``.
The root sums them over the block's enabled lanes, without a prior, and
keeps them apart from the block sums. With eight lanes the ``P`` sums fit
21 bits and the ``Q`` parts 22 bits.

Solve
~~~~~

All products below are exact integer products.

1. ``sL`` is the smallest shift of at least 0 that brings all six
   ``Lambda_jk >>> sL`` into 18-bit two's complement; these are ``Lm``.
   ``sB`` does the same for the three ``B_k``, giving ``Bm``.
2. Cofactors of ``Lm`` (symmetric, ``Lm_kj = Lm_jk``):
   ``C11 = Lm22*Lm33 - Lm23^2``, ``C22 = Lm11*Lm33 - Lm13^2``,
   ``C33 = Lm11*Lm22 - Lm12^2``, ``C12 = Lm13*Lm23 - Lm12*Lm33``,
   ``C13 = Lm12*Lm23 - Lm13*Lm22``, ``C23 = Lm12*Lm13 - Lm11*Lm23``.
   ``sC`` brings all six into 18 bits, giving ``Cm``.
3. ``D = Lm11*Cm11 + Lm12*Cm12 + Lm13*Cm13`` and
   ``U_k = sum over j of Cm_kj * Bm_j``. ``sU`` brings the three ``U_k``
   into 18 bits, giving ``Um``.
4. The block is *held* when ``D <= 0``, or when
   ``msb(D) + 3*sL + sC < DET_FLOOR``. A held block has a zero increment,
   keeps the previous posterior covariance, and counts in ``HOLD_COUNT``.
5. Reciprocal: ``n = msb(D)``; ``Dm = D >>> (n - 17)`` when ``n >= 17``,
   else ``D << (17 - n)``, so ``2^17 <= Dm < 2^18``. ``i = Dm >> 11``,
   ``x0 = floor(2^25 / (2i + 1))``, ``e0 = (2^36 - Dm*x0) >> 18``,
   ``R = (x0 * e0) >> 17``. ``R`` approximates ``2^35 / Dm``.
6. Increment, in units of 2^-16 rad: with
   ``s = sU + sB - sL - 18 - n + 16``, ``delta_k = (Um_k * R) << s`` when
   ``s >= 0`` and ``(Um_k * R) >>> -s`` otherwise, then clamped to
   ``[-8192, 8192]`` (0.125 rad).
7. Posterior covariance (not held): ``Pm_jk = sat18((Cm_jk * R) >>> 18)``
   with the exponent ``eP = -n - sL``, so that ``P = Pm * 2^eP`` in
   covariance units (the inverse of the information units of the sums).

Jones matrix update
~~~~~~~~~~~~~~~~~~~

The Jones matrix is kept as two complex numbers ``p = pr + j pi`` and
``q = qr + j qi`` in Q2.14, with ``J = [[p, -conj(q)], [q, conj(p)]]``.
After reset ``p = 1`` and ``q = 0``.

1. ``N = pr^2 + pi^2 + qr^2 + qi^2`` from the current ``p`` and ``q``, and
   ``s = (3 * 2^28 - N) >>> 13`` (Q.16, one Newton step toward unit norm).
2. ``n2 = delta1^2 + delta2^2 + delta3^2``. In Q.16:
   ``rho_r = 65536 - (n2 >> 17)``, ``rho_i = delta1``,
   ``sigma_r = -delta3``, ``sigma_i = delta2``.
3. Each of ``rho_r``, ``rho_i``, ``sigma_r`` and ``sigma_i`` is scaled:
   ``x = (x * s) >>> 16``.
4. With ``rnd16(x) = sat16((x + 2^15) >>> 16)``:

   * ``pr' = rnd16(rho_r*pr - rho_i*pi - sigma_r*qr - sigma_i*qi)``
   * ``pi' = rnd16(rho_r*pi + rho_i*pr - sigma_r*qi + sigma_i*qr)``
   * ``qr' = rnd16(sigma_r*pr - sigma_i*pi + rho_r*qr + rho_i*qi)``
   * ``qi' = rnd16(sigma_r*pi + sigma_i*pr + rho_r*qi - rho_i*qr)``

This is ``J' = R(delta) J``, the rotation applied after the current matrix,
which is the frame in which the lanes form their Jacobian. The preview's
``beta`` goes through the same steps with increments of up to 16384, so
``n2`` is two bits wider than for ``delta``. A held block
still applies step 1, so the norm is corrected every block.

The broadcast matrix is ``J11 = p``, ``J12 = -conj(q)``, ``J21 = q`` and
``J22 = conj(p)``, with each negation saturated to 16 bits.

Next prior
~~~~~~~~~~

The prior of the next block is ``(P + q*I)^-1`` in the units of the sums,
with ``q`` from the block's ``PROC_NOISE``.

1. With ``t = -exponent - eP``: ``qP = min(mantissa << t, 2^31 - 1)`` when
   ``t >= 0``, else ``qP = mantissa >> -t``. This is ``q`` in units of
   ``2^eP``.
2. ``S = Pm + qP*I`` as 33-bit integers at exponent ``eP``.
3. Clamp: with ``c = P_CLAMP - eP``, and only when ``c <= 31``, each
   ``S_kk`` at or above ``2^max(c, 0)`` is set to that value, and the other
   entries of row and column ``k`` to 0. When any diagonal is clamped,
   ``CLAMP_COUNT`` counts once, and the state word of the next accepted
   block (the one that uses this prior) has its clamped bit set.
4. ``S`` is inverted by steps 1, 2, 3 and 5 of the solve (shift ``sS``,
   cofactors ``CS`` with shift ``sCS``, determinant ``DS``, ``nS``, ``RS``).
5. With ``u = -18 - nS - sS - eP``: ``Prior_jk = sat35((CSm_jk * RS) << u)``
   when ``u >= 0``, else ``sat35((CSm_jk * RS) >>> -u)``.

If ``DS <= 0`` (which a clamp or rounding can cause) the previous prior is
kept.

Preview
~~~~~~~

The preview estimates the error ``beta`` of ``M_prev``, the Jones matrix
that the previous accepted block used (the identity after reset), against
the channel of a previewed block, modulo the symmetries of 64-QAM. It works
on the block's reduced preview sums in the frame of ``M_prev``. Below,
``rnd_s(v) = (v + 2^(s-1)) >>> s``, every product is exact, and a complex
value is rounded part by part.

1. Normalize: ``Pa_jk = P_jk << 2``. ``sP`` is the smallest shift of at
   least 0 that brings all 16 values (six ``Pa`` and ten ``Q`` parts)
   ``>>> sP`` into 18 bits, giving ``c_jk = Pa_jk >>> sP`` and
   ``m_i = Q_i >>> sP``.
2. Frame terms, from ``M_prev = (p, q)`` in Q2.14. Each is ``rnd14`` of the
   exact sum that defines it, in 18 bits (Q4.14):

   * Stokes rows, from the ten products ``prpr``, ``pipi``, ``qrqr``,
     ``qiqi``, ``prpi``, ``prqr``, ``prqi``, ``piqr``, ``piqi`` and
     ``qrqi``: ``r11 = rnd14(prpr + pipi - qrqr - qiqi)``,
     ``r12 = rnd14(-2(prqr - piqi))``, ``r13 = rnd14(-2(prqi + piqr))``,
     ``r21 = rnd14(2(prqr + piqi))``, ``r22 = rnd14(prpr - pipi - qrqr + qiqi)``,
     ``r23 = rnd14(2(prpi - qrqi))``, ``r31 = rnd14(2(prqi - piqr))``,
     ``r32 = rnd14(-2(prpi + qrqi))`` and
     ``r33 = rnd14(prpr - pipi + qrqr - qiqi)``.
   * With ``a = p`` and ``b = -conj(q) = (-qr, qi)``:
     ``alpha0 = rnd14(a*a)``, ``alpha1 = rnd14(2*a*b)``,
     ``alpha2 = rnd14(b*b)``, ``g = rnd14(a*conj(b))``,
     ``gamma1 = rnd14(pr^2 + pi^2 - qr^2 - qi^2)`` (real),
     ``gamma0 = -g`` and ``gamma2 = conj(g)``.
   * ``K0 = rnd14(alpha0*alpha0)``, ``K1 = rnd14(2 alpha0*alpha1)``,
     ``K2 = rnd14(alpha1*alpha1 + 2 alpha0*alpha2)``,
     ``K3 = rnd14(2 alpha1*alpha2)``, ``K4 = rnd14(alpha2*alpha2)``.
   * ``L0 = rnd14(alpha0*gamma0)``,
     ``L1 = rnd14(alpha0*gamma1 + alpha1*gamma0)``,
     ``L2 = rnd14(alpha0*gamma2 + alpha1*gamma1 + alpha2*gamma0)``,
     ``L3 = rnd14(alpha1*gamma2 + alpha2*gamma1)``,
     ``L4 = rnd14(alpha2*gamma2)``.
   * Without a product: ``Kb_n = (-1)^n conj(K_(4-n))`` and
     ``Lb_n = -(-1)^n conj(L_(4-n))``, then ``E_n = K_n + Kb_n``,
     ``F_n = K_n - Kb_n``, ``G_n = L_n + Lb_n`` and ``H_n = Lb_n - L_n``.

   With ``y = M_prev x``, ``sum y1^4 = sum over n of K_n Q_(4-n)``, and
   ``Kb``, ``L`` and ``Lb`` give ``sum y2^4``, ``sum y1^3 y2`` and
   ``sum y1 y2^3`` in the same way.
3. Block terms, with ``cm`` the symmetric 3x3 matrix of ``c``:
   ``v_bi = rnd14(sum over j of cm_ij * r_bj)`` for ``b`` and ``i`` in 1 to
   3, ``C_ab = rnd14(sum over i of r_ai * v_bi)`` for ``ab`` in 11, 22, 33,
   12 and 13, and, with sums over ``n`` from 0 to 4,
   ``e1y = rnd14(-Im sum F_n m_(4-n))``, ``e1x = rnd14(-Re sum E_n m_(4-n))``,
   ``e2 = rnd14(Im sum G_n m_(4-n))`` and ``e3 = rnd14(Re sum H_n m_(4-n))``.
4. Pairs ``(y, x)``: axis 1 ``(e1y >>> 1, e1x >>> 1)``, axis 2
   ``((C13 + e2) >>> 1, (C33 - C11) >>> 1)``, axis 3
   ``((e3 - C12) >>> 1, (C22 - C11) >>> 1)``.
5. Angles: ``theta = cordic(y, x)`` in units of 2^-18 rad. When ``x < 0``,
   ``(x, y, angle)`` first becomes ``(y, -x, Q)`` if ``y >= 0`` and
   ``(-y, x, -Q)`` otherwise, with ``Q = round(pi/2 * 2^18)``, and starts
   at ``(x, y, 0)`` otherwise. Then for ``i`` from 0 to 13, with
   ``A_i = round(atan(2^-i) * 2^18)``: if ``y > 0``,
   ``(x, y, angle)`` becomes ``(x + (y >>> i), y - (x >>> i), angle + A_i)``,
   else ``(x - (y >>> i), y + (x >>> i), angle - A_i)``. In units of 2^-16
   rad, like ``delta``, ``beta1 = clamp(-rnd4(theta1))``,
   ``beta2 = clamp(rnd4(theta2))`` and ``beta3 = clamp(rnd4(theta3))``, each
   clamped to ``[-16384, 16384]`` (0.25 rad).
6. Test: with ``d_k = sat12(beta_k >>> 4)``, the preview *fires* when
   ``N * (d1^2 + d2^2 + d3^2) > PREVIEW_LIMIT`` as an unsigned 32-bit
   compare. ``N`` is at most 512 and ``|d_k|`` at most 1,024, so the
   product stays below 2^31. The reset limit, 0x00F6_3E80, fires for 384
   symbols when ``d1^2 + d2^2 + d3^2`` exceeds 205^2 (0.05 rad), and scales
   as ``1/sqrt(N)``.
7. Select: when the preview fires, the block's matrix is ``R(beta) M_prev``,
   made by the Jones matrix update with ``beta`` in place of ``delta`` and
   the norm step of ``M_prev``. That matrix becomes the top's Jones matrix,
   the block's prior is the reset prior (the identity), and
   ``PREVIEW_COUNT`` counts the block. Otherwise the block's matrix is
   ``R(delta) M_prev`` with the previous block's increment, as for a block
   that is not previewed. The previous block's state word always carries
   ``R(delta) M_prev``.

The widths below hold for every value of ``c`` and ``m`` in 18 bits and
every ``M_prev`` with ``pr^2 + pi^2 + qr^2 + qi^2`` at most 1.01 in Q2.14
units (the update keeps the norm within 0.9998 and 1.0089 with ``beta`` at
its clamp). With that norm ``n``, ``|alpha0| + |alpha1| + |alpha2|`` is
``(|p| + |q|)^2``, at most ``2n``, so ``sum |K_n|`` is at most ``4n^2`` (4.08)
and ``sum |L_n|`` at most ``2 sqrt(2) n^2``. Each row of ``r`` has the
length ``n``.

.. list-table::
   :header-rows: 1

   * - Value
     - Bound
     - Largest found
     - Bits
   * - ``r``, ``K``, ``L``, ``E``, ``F``, ``G``, ``H``
     - 4.08 * 2^14 = 66,847
     - 49,988
     - 18
   * - ``v``
     - ``sqrt(3) * 1.01 * 2^17`` = 229,300
     - 229,104
     - 19
   * - ``C``
     - ``3 * 1.01^2 * 2^17`` = 401,200
     - 400,457
     - 20
   * - ``e``
     - ``8 * sqrt(2) * 1.01^2 * 2^17`` = 1,513,000
     - 959,200
     - 22
   * - Pair ``y`` and ``x``
     - 957,000 (``y`` of axes 2 and 3), 757,000 (axis 1), 401,200 (``x``
       of axes 2 and 3)
     - 667,582
     - 21
   * - CORDIC ``x`` and ``y``
     - 1.6468 times the pair's magnitude, 1,762,000
     - 1,278,106
     - 22
   * - CORDIC angle
     - ``Q`` plus the sum of ``A_i``, 868,800
     -
     - 21

The largest values found are the corners of ``c`` and ``m`` against 3,000
random frames and the identity. The reference model checks each width on
every block.

After reset the prior is the identity (``Prior_kk = 1``, others 0), and the
posterior covariance is ``Pm = 2^16 * I`` with ``eP = -16``.

State word and read-back
------------------------

One state word is sent for each accepted block, in block order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 159:158
     - type, ``00``
   * - 157:146
     - block number, modulo 4096
   * - 145
     - held
   * - 144
     - clamped: the prior computed for the block had a clamped diagonal,
       also when the preview replaced that prior
   * - 143:136
     - lane enables used by the block, with bits at or above
       ``NUM_LANES`` 0
   * - 135:128
     - ``eP``, 8-bit two's complement
   * - 127:112, 111:96
     - ``pr``, ``pi`` after the update
   * - 95:80, 79:64
     - ``qr``, ``qi`` after the update
   * - 63:48, 47:32, 31:16
     - ``delta1``, ``delta2``, ``delta3``
   * - 15:0
     - ``sat16((Pm11 + Pm22 + Pm33) >>> 4)``

A block's ``delta`` is the increment against the matrix that the block
used, which is the preview's matrix when the preview fired. A derotator
that integrates the increments instead of reading ``p`` and ``q`` misses the
preview's steps.

A read packet queues a read-back word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 159:158
     - type, ``01``
   * - 157:150
     - register address
   * - 149:32
     - 0
   * - 31:0
     - register value, sampled two cycles before the word is on
       ``st_data`` (three for ``LANE_BLOCKS`` and ``LANE_DROPS``)

A state word always wins the output, and a read-back is sent in the first
cycle after its request is parsed in which no state word is sent. The
read-back queue holds four requests, and a read that finds it full is lost.
Under the bus's rate limit of two valid cycles in three, with state words at
least 30 cycles apart, the queue never holds more than two requests and
none is lost. A request is parsed four cycles after its packet is at the
pins, so its read-back word is on ``st_data`` at most seven cycles after
the packet. Only a burst of about 100 back-to-back packets that meets several
state words can fill it. Counter values are only
predictable when no block is in flight, and tests read them then.

Tracking rate
-------------

The tracker follows a rotation of the state of polarization of up to
0.25 rad of Jones rotation per block of 64 symbols per lane. At the highest
input rate a block takes 96 cycles, or 87.3 ns at 1.1 GHz, so this is 0.5 rad
on the Poincare sphere per block, or 5.7 Mrad/s in Stokes space. It covers
the fastest transients of 5.1 Mrad/s (0.2225 rad of Jones rotation per block)
reported in "Field measurements of SOP transients in OPGW, with time and
location correlation to lightning strikes" (Optics Express 25(9), 2017).

These figures hold with ``BLOCK_LEN`` 64, six to eight lanes enabled, and a
channel that is constant within each block. The residual is the angle of
``J H``, the state word's matrix times the block's channel, from the nearest
of the eight SU(2) symmetries of 64-QAM. The lightning runs hold the channel
within 0.06 rad of the identity for 30 blocks, turn it by 0.2225 rad a block
along a random axis in blocks 30 to 34, and hold it for 200 more blocks. The
preview fires on each moving block. While the tracker follows, the residual
stays below 0.05 rad, the testbench's limit, and from the block after the
rotation it returns to about 0.01 rad, the level that the runs' noise of
1.5 input LSB leaves.

.. list-table:: Lightning runs in the reference model (``model/gen_cases.py``)
   :header-rows: 1

   * - Run
     - Lanes
     - Largest residual from block 30 (rad)
     - Largest residual over the last 20 blocks (rad)
     - Blocks fired
   * - ``lightning_a``
     - 6
     - 0.0102
     - 0.0033
     - 10
   * - ``lightning_a_l7``
     - 7
     - 0.0084
     - 0.0036
     - 8
   * - ``lightning_a_l8``
     - 8
     - 0.0075
     - 0.0030
     - 6
   * - ``lightning_b``
     - 6
     - 0.0042
     - 0.0035
     - 10
   * - ``lightning_b_l7``
     - 7
     - 0.0051
     - 0.0028
     - 11
   * - ``lightning_b_l8``
     - 8
     - 0.0039
     - 0.0026
     - 8

At rest the preview fires now and then on the noise of the constellation
(blocks 67, 68, 76, 99 and 100 of ``lightning_a``). Such a preview lands
within the decision-directed capture, and the block's own solve removes the
rest. The model test ``test_steady_rotation_with_preview``
(``tests/test_model.py``) turns the channel by 0.25 rad a block for 50
blocks, along six random axes at six lanes and six at eight. The preview
fires on every block. At eight lanes the residual is at most 0.0221 rad. At
six lanes it stays below 0.05 rad in 299 of the 300 blocks, and one block
reaches 0.131 rad, which the next block's solve removes.

A faster transient is not followed while it lasts. Once the rotation is
again 0.25 rad per block or less, the tracker locks within three blocks on
one of the eight symmetries. The runs ``recovery`` and ``recovery_l8`` turn
the channel by 0.5 rad a block in blocks 30 to 34 and hold it for 60 more
blocks. The residual is below 0.01 rad from block 35 on (at most 0.0038 rad
at six lanes and 0.0036 rad at eight), and the testbench checks 0.01 rad from
block 37.

Below 256 symbols per block, after a block of fewer than 21 symbols, or
with ``PREVIEW_LIMIT`` at 0xFFFF_FFFF, the preview is off, and the
decision-directed loop alone follows about 0.06 rad a block. In the model test ``test_loop_follows_without_preview`` at six lanes
(six random axes, 50 blocks each), the residual stays below 0.05 rad at
0.06 rad a block with blocks of 32, 40 and 64 symbols and at 0.05 rad a block
with 16 symbols. At 0.07 rad a block with 32 symbols, lock is lost on every
axis.

Pipeline and latency
--------------------

The lane drain ``D`` runs from the last symbol's issue (its SRAM read enters
the derotator) to its contribution in the accumulators. The loop ``L`` runs
from that last contribution to the new Jones matrix registered in every lane.
The requirement bounds ``D + L`` by 32 cycles, and the block of 64 symbols
must finish in 96. RTL assertions check ``L`` against its budget and
``64 + D + L <= 96`` whenever the root did not wait for the prior.

With six lanes ``D`` is 7 and ``L`` is 24, so a 64-symbol block takes 95
cycles. With seven or eight lanes ``L`` is 25, ``D + L`` is exactly 32, and
``64 + D + L`` is exactly 96, so the derivative ``ekf_tracker8`` keeps up
with the highest input rate with no cycle to spare. The tables of ``D`` and
``L`` register by register are kept in ``doc/pipeline.rst``, next to the RTL
that implements them.

The next prior is ready 14 cycles after the increment, and the next block's
sums can reach the root 19 cycles after it at the earliest, so the root
never waits under the acceptance rule. It still waits for the prior as an
interlock. Consecutive state words are at least 30 cycles apart: a block
that waits in the lanes for the previous matrix takes at least
``1 + D + L`` cycles after it.

The preview runs beside the loop and adds nothing to ``D`` or ``L``. A
previewed block's state word leaves ``P - 5`` cycles later than it would
without the preview, unless the block waits for the loop anyway. At the
highest input rate with 64-symbol blocks, the preview sets the issue time,
two cycles after the loop's matrix with six lanes and one cycle after it
with seven or eight, and the state words still leave every 96 cycles.

Floorplan
---------

The block is a 7:1 strip. From south to north it holds the south band, the
row of lanes and the spine. Lanes 0 to 2 stand west of the central region
and lanes 3 to 5 east of it, all in R0, with a 4.32 um channel beside every
lane. The central region holds ``cfg_parser``, ``reduce_root``,
``ekf_solver``, ``jones_rebuild`` and ``state_out``. The band holds the
input, reset and configuration registers, with each lane's symbol registers
under that lane, and the spine holds the ``reduce_stage`` and
``jm_broadcast`` registers at the quarter points. Lanes block M1 to M6, so
every east-west top signal runs in the band or the spine.

.. list-table::
   :header-rows: 1

   * - Part
     - Size
     - Rule
   * - Channel
     - 4.32 um
     - 80 sites and 90 M5 tracks, so that every lane's pins lie on the top's
       tracks
   * - South band
     - 9.18 um
     - half the M2, M4 and M6 tracks for its 121 wires, at least 9 um
   * - Spine
     - 27 um
     - half the tracks for its 448 wires, at least 27 um, which the first
       global route needed at the broadcast copies
   * - Lane
     - 116.64 x 96.66 um
     - 54% utilization on the placed scan netlist, width and height as below
   * - Central region
     - 198.72 um
     - what the 7:1 strip leaves, at least 1.1 times the central units' need
       at 60%
   * - Block
     - 933.984 x 133.92 um
     - 7:1

The lane's area is fixed by its utilization: 5,223 um2 of cells with scan
flops, three SRAMs of 234 um2 and the taps fill 53.9% of a core of
11,066 um2. Its shape is derived from the strip. With lane die height ``H``
and width ``W``, band ``b``, spine ``s``, channel ``c`` and core margins
``m_x`` and ``m_y``, the strip leaves the central region

``central = 7 (H + b + s + 2 m_y) - 6 W - 8 c - 2 m_x``

and the central units, 9,915 um2 with scan flops as the top's synthesis
estimates them with the preview solver, need ``9915 / (0.6 H)`` at 60%. A lower lane makes the whole
strip shorter and smaller, so the flow takes the widest lane, and with it
the lowest, at which ``central`` is at least 1.1 times that need. The margin
leaves room for the cells that repair adds. The lane's width is a whole
number of 4.32 um, the pitch of the top's M7 strap pairs, so that every lane
lies alike under the M7 straps. That is also a whole number of 0.054 um
sites and of 0.048 um M5 tracks. At 116.64 um the lane is 96.66 um high
(11,274 um2, within the 11,275 um2 goal), and the central region is
198.72 um against 171.0 um needed at 60% (188.1 um with the margin). The
top's own synthesis gives the central units 9,894 um2, which need 172.8 um
at that height.

In a lane, symbols enter at the south edge and contributions and the Jones
matrix cross the north edge, with ``clk`` in the middle of the north edge.
The buffer SRAM stands at the south edge beside the symbol pins, and the two
statistics SRAMs at the west and east edges halfway up, each mirrored so
that its pins face the logic. In front of each SRAM's pins 3.7 um are kept
free of logic for the hold buffers that its inputs need.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a late functional fix can
be made in the metal layers alone. Each group can carry a small fix on its
own. Its cells stand side by side in one row, 5.02 um wide (1.36 um2).

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - inverter, or the select inverter of a 2:1 mux
   * - ``BUFx2_ASAP7_75t_L``
     - 2
     - buffer or delay
   * - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - two-input gates
   * - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - 1 each
     - three-input gates
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - with one inverter, a 2:1 mux (the kit has no mux cell)
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 1
     - flip-flop
   * - ``TIELOx1_ASAP7_75t_L``
     - 2
     - tie cells for the group's 24 inputs, 12 each

Every master is LVT, the design's own flavour, and none is of a class that
the kit update bans (the smallest SLVT drive of each function, four-input
AOI and OAI cells), so every spare stays legal through the ECO and after it.

Every input is tied low through a tie cell of its own group, so that no gate
input floats or sits on a supply rail, and a fix only has to cut a tie wire.
The outputs are left unconnected and load nothing. The flip-flop has its
clock and data tied low as well, so it is no sink of the clock tree and is on
no scan chain. A fix that uses it connects its clock to the nearest leaf of
the tree, and that flip-flop then stays outside scan test. Every spare is
named ``spare_<group>_<cell>`` (``spare_7_nand1``), so that checks can select
them by the prefix ``spare_``.

The groups are placed after the scan swap and before global placement,
fixed, so that the placer spreads the design's cells around them. Repair and
sizing may not touch the gates and tie cells. The flip-flops are left free of
that mark, because the tree builder stops on a flip-flop that it may not
touch, but being fixed and off every clock, no step changes them. The ECO's
sign-off configuration checks that every spare keeps its master and place.

A fix routes from a spare to the nets that it changes and back. At 25 um of
routing distance from the nearest group, the wires add at most 50 um, about
8.7 fF (the load of ten gate inputs) and 7 ps of wire delay at the flow's
signal RC (32.3 ohm/um, 0.173 fF/um). Every point of the core where logic
may go is therefore kept within 25 um of a group. Over a box of width ``W``
and height ``H``, a grid of ``n`` by ``m`` groups meets a reach ``a`` when
``W / (2 n) + H / (2 m) <= a``, and the fewest groups that meet it are
taken. The grids aim at 22.5 um, because each group moves from its grid
point to the nearest free slot, and the flow fails the placement if any
point ends up further than 25 um.

.. list-table::
   :header-rows: 1

   * - Level
     - Where
     - Box
     - Groups
   * - Lane
     - grid over the core, around the three SRAMs and the datapath
     - 115.776 x 95.58 um
     - 4 x 6
   * - Lane
     - in front of each SRAM's pins, past its keep-out
     - 
     - 3
   * - Top
     - spine, at its mid-height along every lane's north edge
     - 933.12 x 26.0 um
     - 50 x 1
   * - Top
     - south band, at its mid-height along every lane's south edge
     - 933.12 x 8.18 um
     - 26 x 1
   * - Top
     - central region
     - 198.72 x 96.66 um
     - 8 x 5

A lane thus holds 27 groups and the top 116. Groups stay out of macro halos,
the SRAMs' pin keep-outs and the channels beside the lanes, which hold the
lanes' wires, repeaters and clock buffers. They may stand inside a register
region, whose registers are placed around them. The spares take 0.33% of
the lane's core and 0.13% of the top's, so the lane's utilization is
reported for the design's own cells (the 54% above, on the scan netlist)
and separately with the spares.

Power grid
----------

M1 and M2 carry the rails. In a lane, M5 straps of 0.12 um at a 5.4 um pitch
join the rails to M6 straps of 0.288 um at 5.4 um, which are the lane's
supply pins, and M5 straps at a 1.08 um pitch feed the SRAMs' M4 rails. The
top repeats the M5 and M6 straps over its own cells and adds three layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch of a VDD and VSS pair
     - Rule
   * - M7
     - 0.544 um
     - 4.32 um
     - the widest M7 wire; a strap of each rail 1.08 um from every lane's
       centre, landing on every lane M6 strap of its rail that it crosses
   * - M8
     - 2.0 um
     - 6.0 um
     - the widest M8 wire at its 1.0 um wide-wire spacing
   * - M9
     - 2.0 um
     - 6.0 um
     - as M8; the chip's bumps land on the M9 straps

The static drop limit of 3% of the supply is split into 0.75% for the lane
and 2.25% for the top, because the drops add. The top carries six lanes of
about 31 mW each and its own cells of about 5 mW. The drop analysis draws
each lane's current at one node on the lane's M6 strap nearest its centre,
and the drop along that strap grows by about 2.8 mV for each micron to the
nearest M7 strap of the rail, which sets the M7 pitch and offset. Each SRAM
counts 2.5 mW.

Eight-lane derivative
---------------------

``ekf_tracker8`` is the tracker with eight lanes, a second top level beside
the six-lane ``ekf_tracker``. Its RTL is the wrapper
``rtl/tracker8/ekf_tracker8.sv``, which instantiates ``ekf_tracker`` as
``u_tracker`` with ``NUM_LANES`` = 8 and has the same ports, with 18 scan
chains. Every symbol position of the bus is used. The lane is the lane after
the kit update ECO, used as it is, with its GDS, abstract and timing views.
The derivative is built on the updated kit from its first synthesis: every
step reads the update's wire values, extraction rules and list of banned
cells, and there is no ECO step. Its rules of function differ from the
six-lane top's in three places only, all set by ``NUM_LANES``: the acceptance
floor of 69 cycles (section *Blocks*), the previewed block's issue delay
``P`` of 46 cycles (section *Lane sequencing*) and ``L`` of 25 cycles
(section *Pipeline and latency*).

The floorplan follows the six-lane rules. Four lanes stand west and four
east of the central region, all in R0, with a 4.32 um channel beside every
lane, ten in all. The floorplan script reads the lane's size from its
abstract and the central units' area from the netlist, and sizes the
central region from that need at the lane's height, rounded up to a whole
number of 4.32 um so that lanes 4 to 7 stay on the M5 tracks and under the
M7 straps. The strip's 7:1 aspect then sets the height, and the height above
the band and the lanes goes to the spine.

.. list-table::
   :header-rows: 1

   * - Part
     - Size
     - Rule
   * - Lane row
     - 976.32 um
     - eight lanes of 116.64 um and ten channels of 4.32 um
   * - Central region
     - 177.12 um
     - 10,034.5 um2 of central units with scan flops at 60% of 96.66 um
       (173.0 um), rounded up to 41 times 4.32 um
   * - South band
     - 9.18 um
     - half the M2, M4 and M6 tracks for its 156 wires, at least 9 um
   * - Spine
     - 58.32 um
     - what the 7:1 strip leaves, at least the 27 um that its 448 wires need
   * - Block
     - 1,154.304 x 165.24 um
     - 6.99:1, 190,737 um2 against the goal of at most 189,403 um2

Pins follow the data flow as in the six-lane top: each lane's 32 symbol bits
under that lane on the south edge, ``clk``, ``rst_n``, ``scan_en``,
``sym_valid`` and ``sb_cfg`` south of the central region, ``st_*`` north of
it, and the scan ports on the south edge, each lane's chain ends under the
lane's own scan pins.

The clock enters near the middle of the south edge, and the far lanes'
clock pins are 601 and 640 um away (Manhattan). The derivative's tree is a
designed trunk with the tree builder's tree of the top's own registers
beside it:

* A root buffer at ``clk`` drives two branches.
* The lanes' branch rises to a centre point in the spine, 3 um above the
  lanes, splits there into a west and an east half, each half into two
  pairs of lanes, and each pair into one tap per lane, straight above the
  lane's ``clk`` pin. Each branch point lies halfway between the points
  that it feeds, so every lane's pin is behind the same seven buffers and the
  same length of wire, repeated about every 120 um.
* The second branch feeds the top's registers and clock gates. The tree
  builder builds the branches behind the clock gates first and then the
  rest, which balances every gate by the time behind it.
* The trunk's cells are fixed at their points. The top's branch is then
  delayed at the root by buffers until the lanes' registers (each lane pin's
  arrival plus the lane's insertion delay) sit at the top registers' mean,
  halfway between the slow and the fast corner.

The targets are those of the six-lane top: skew at most 40 ps inside the
top and 50 ps across a lane boundary, lane insertion at most 200 ps, and
the port registers within 30 ps of the mean arrival. The power grid, the
bump model and the spare plan are the six-lane top's, applied to the
derivative's outline by the same scripts.

Kit update
----------

A late update of the PDK arrives after the first sign-off, and the ECO
databases of both levels must meet it. You apply it with ``make kit-update``,
which runs ``scripts/kit_update.py`` on copies under ``build/kit/``, so the
installed kit stays as shipped and the first closed databases still rebuild on
it.

The update bans two classes of cells at both levels:

- The smallest drive of each function in the SLVT library. Cells are grouped
  by the Boolean functions of their outputs, and sequential cells also by
  their flip-flop, latch or state table and their pins. In each group the
  cells with the lowest drive in their name (``xp33`` is 0.33) are banned,
  and the script confirms from the Liberty delay tables that they are the
  group's weakest. Area does not order drive in this kit (``INVxp33``,
  ``INVxp67`` and ``INVx1`` have the same area). A function with one drive
  only loses its SLVT cell, and the LVT and RVT cells remain.
- Every single-stage inverting AND-OR or OR-AND cell with four inputs, in
  every Vt. These are the AOI22, AOI211, AOI31, OAI22, OAI211 and OAI31
  families, ``A2O1A1I`` and ``O2A1O1I``. A cell is in this class when its
  output is the complement of a formula that reads each of its four inputs
  once and contains both an AND and an OR. ``NAND4`` and ``NOR4`` have one
  level only and stay allowed.

Both rules are applied to the functions in the kit's Liberty, not to cell
names, because names do not group cells by function. ``HB1xp67`` to
``HB4xp67`` are buffers, for example, and ``CKINVDC`` cells are inverters,
so each joins the group of its function. The rules then also follow the kit
if it changes.

The generated list is committed as ``flow/banned_cells.txt``, one cell a line
under a comment that names its class. It holds 132 cells: 92 of the smallest
SLVT drive, 48 four-input AOI and OAI cells (16 in each Vt), and 8 that are
both. Do not edit it by hand. You write it with
``scripts/kit_update.py --update-list``, and ``make kit-update`` fails when it
no longer matches the kit.
``scripts/banned_cells.py`` counts the banned instances in a DEF or a netlist,
and ``make check-banned-lane`` and ``make check-banned-top`` run it on the ECO
databases, which must hold none.

The update also raises wire capacitance, and leaves resistance as it was:

.. list-table::
   :header-rows: 1

   * - Layers
     - Capacitance increase
   * - M1 to M3
     - 10%
   * - M4 to M7
     - 6%
   * - M8 and M9
     - none

The increase applies to the layer RC that the flow sets (``build/kit/setRC.tcl``)
and to the extraction rules (``build/kit/rcx_patterns.rules``), which serve
every corner. In the layer RC, the average signal and clock wire values stand
for every layer and take the larger increase of 10%. In the rules, the
coupling and ground columns of every table of metal 1 to 7 are scaled, and the
resistance tables and column are kept. The script compares the entries of both
files before and after. The ECO sign-off configurations
(``signoff/ekf_lane_eco.toml`` and ``signoff/ekf_tracker_eco.toml``) extract
every corner with the scaled rules, and ECO scripts read
``build/kit/dont_use.tcl``, which sets ``kit_banned_cells`` from the list.
