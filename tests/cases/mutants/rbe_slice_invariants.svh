// Invariants of the slice miter, included in its body. A register of the
// mutated slice equals its twin in the unmutated one, always or while the
// flag that makes it count is set. Registers that load in every cycle are
// compared only under their flag, since the two slices may clock them in
// different cycles. The invariants of the unmutated slice alone come after.
//
// Cases define ORDER_FIELDS_VALID where the fields of an invalid FIFO entry
// may differ, and GATE_OPENS_MORE where the mutated slice clocks in cycles in
// which the unmutated one does not.

`define GOLDEN u_env.u_slice
`define SAME_WHEN(condition, name) \
  if (started && (condition)) begin \
    assert (`GOLDEN.name == u_mutant.name); \
  end
`define SAME(name) \
  if (!started) begin \
    assume (`GOLDEN.name == u_mutant.name); \
  end else begin \
    assert (`GOLDEN.name == u_mutant.name); \
  end

// reset and wake
always_comb begin
  `SAME(u_reset_sync.stage1)
  `SAME(u_reset_sync.stage2)
  `SAME(u_reset_sync.stage3)
  `SAME(u_reset_sync.port_stage)
  `SAME(wake_held)
end

// input
always_comb begin
  `SAME(u_input.pin_valid)
  `SAME(u_input.pin_cmd)
  `SAME(u_input.pin_slot)
  `SAME(u_input.pin_num)
  `SAME(u_input.pin_coef)
  `SAME(u_input.pin_fold_p)
  `SAME(u_input.pin_fold_q)
  `SAME(u_input.pin_data)
  `SAME(u_input.write_pointer)
  `SAME(u_input.order_valid)
  `SAME(u_input.count)
  `SAME(u_input.credit)
end

for (genvar index = 0; index < 8; index++) begin : g_same_entry
  always_comb begin
    `SAME(u_input.entry_coef[index])
    `SAME(u_input.entry_data[index])
`ifdef ORDER_FIELDS_VALID
    `SAME_WHEN(`GOLDEN.u_input.order_valid[index], u_input.order_cmd[index])
    `SAME_WHEN(`GOLDEN.u_input.order_valid[index], u_input.order_slot[index])
    `SAME_WHEN(`GOLDEN.u_input.order_valid[index], u_input.order_num[index])
    `SAME_WHEN(`GOLDEN.u_input.order_valid[index], u_input.order_fold_p[index])
    `SAME_WHEN(`GOLDEN.u_input.order_valid[index], u_input.order_fold_q[index])
    `SAME_WHEN(`GOLDEN.u_input.order_valid[index], u_input.order_index[index])
`else
    `SAME(u_input.order_cmd[index])
    `SAME(u_input.order_slot[index])
    `SAME(u_input.order_num[index])
    `SAME(u_input.order_fold_p[index])
    `SAME(u_input.order_fold_q[index])
    `SAME(u_input.order_index[index])
`endif
  end
end

// fold pipeline and fold terms
always_comb begin
  `SAME(stage2_valid)
  `SAME_WHEN(`GOLDEN.stage2_valid, stage2_index)
  `SAME_WHEN(`GOLDEN.stage2_valid, stage2_select)
  `SAME_WHEN(`GOLDEN.stage2_valid, stage2_slot)
  `SAME_WHEN(`GOLDEN.stage2_valid, stage2_num)
  `SAME_WHEN(`GOLDEN.stage2_valid, u_fold.stage2_row)
  `SAME_WHEN(`GOLDEN.stage2_valid, u_fold.stage2_fold_p)
  `SAME_WHEN(`GOLDEN.stage2_valid, u_fold.stage2_fold_q)
  `SAME_WHEN(`GOLDEN.stage2_valid, u_row_valid.fold_word)
  `SAME(stage3_valid)
  `SAME(stage3_slot)
  `SAME(u_fold.stage3_bank)
  `SAME(write_row)
  `SAME(term_fold_p)
  `SAME(term_fold_q)
  `SAME(term_row_valid)
  `SAME(u_fold_term.data_held)
  `SAME(term_p)
  `SAME(term_q)
  `SAME(base_valid)
  `SAME(term_busy)
end

for (genvar k = 0; k < 8; k++) begin : g_same_multiple
  always_comb begin
    `SAME(u_fold_term.coef_multiple[k])
    `SAME(u_drain.u_solve.multiple_a[k])
    `SAME(u_drain.u_solve.multiple_b[k])
  end
end

// banks and row-valid bits
for (genvar bank = 0; bank < 4; bank++) begin : g_same_bank
  always_comb begin
    if (started && `GOLDEN.g_bank[bank].u_bank.macro_write) begin
      write_enabled: assert (`GOLDEN.g_bank[bank].u_bank.macro_enable);
    end
    `SAME(g_bank[bank].u_bank.macro_enable)
    `SAME(g_bank[bank].u_bank.macro_write)
    `SAME_WHEN(`GOLDEN.g_bank[bank].u_bank.macro_enable, g_bank[bank].u_bank.macro_row)
    `SAME(g_bank[bank].u_bank.read_pending)
    `SAME(g_bank[bank].u_bank.read_data)
    `SAME(g_bank[bank].u_bank.forward)
    `SAME(g_bank[bank].u_bank.last_data)
    `SAME(g_bank[bank].u_bank.g_macro[0].u_sram.u_macro.rd_out)
    `SAME(g_bank[bank].u_bank.g_macro[1].u_sram.u_macro.rd_out)
  end
end

always_comb begin
  `SAME(u_row_valid.row_valid)
  `SAME_WHEN(`GOLDEN.u_drain.active && `GOLDEN.u_drain.spacing == 2'd0, u_row_valid.drain_word)
end

// drain
always_comb begin
  `SAME(u_drain.active)
  `SAME(u_drain.reads_done)
  `SAME(u_drain.next_beat)
  `SAME(u_drain.slot)
  `SAME(u_drain.coef_a0)
  `SAME(u_drain.coef_b0)
  `SAME(u_drain.coef_a1)
  `SAME(u_drain.coef_b1)
  `SAME(u_drain.two)
  `SAME(u_drain.spacing)
  `SAME(u_drain.reserved)
  `SAME(u_drain.read_stage2)
  `SAME(u_drain.read_stage3)
  `SAME(u_drain.read_stage4)
  `SAME_WHEN(`GOLDEN.u_drain.read_stage2, u_drain.beat_stage2)
  `SAME_WHEN(`GOLDEN.u_drain.read_stage2, u_drain.valid_stage2)
  `SAME_WHEN(`GOLDEN.u_drain.read_stage3, u_drain.beat_stage3)
  `SAME_WHEN(`GOLDEN.u_drain.read_stage3, u_drain.valid_stage3)
  `SAME_WHEN(`GOLDEN.u_drain.read_stage4, u_drain.beat_stage4)
  `SAME_WHEN(`GOLDEN.u_drain.read_stage4, u_drain.valid_stage4)
  `SAME(u_drain.solve_busy)
  `SAME(u_drain.solve_which)
  `SAME(u_drain.solve_phase)
  `SAME(u_drain.solve_beat)
  `SAME(u_drain.u_solve.p_held)
  `SAME(u_drain.u_solve.q_held)
  `SAME(u_drain.write_pointer)
  `SAME(u_drain.read_pointer)
  `SAME(u_drain.count)
  `SAME(u_drain.u_output.held)
  `SAME(u_drain.u_output.shown)
  `SAME_WHEN(`GOLDEN.u_drain.u_output.shown, u_drain.u_output.ready_pin)
  `SAME(u_drain.u_output.port_data)
end

for (genvar index = 0; index < 4; index++) begin : g_same_result
  always_comb begin
    `SAME(u_drain.entry_data[index])
    `SAME(u_drain.entry_slot[index])
    `SAME(u_drain.entry_which[index])
    `SAME(u_drain.entry_beat[index])
    `SAME(u_drain.entry_last[index])
  end
end

// slot control
always_comb begin
  `SAME(u_ctrl.staged)
  `SAME_WHEN(`GOLDEN.u_ctrl.staged, u_ctrl.staged_slot)
  `SAME_WHEN(`GOLDEN.u_ctrl.staged, u_ctrl.staged_word)
  `SAME(u_ctrl.write_ring)
  `SAME(u_ctrl.read_pointer)
  `SAME(u_ctrl.count)
  `SAME(u_ctrl.head_ready)
  `SAME_WHEN(`GOLDEN.u_ctrl.head_ready, command_head_slot)
  `SAME_WHEN(`GOLDEN.u_ctrl.head_ready, command_coefs)
  `SAME_WHEN(`GOLDEN.u_ctrl.head_ready, command_two)
  `SAME(u_ctrl.u_done.held)
  `SAME(u_ctrl.u_done.shown)
  `SAME_WHEN(`GOLDEN.u_ctrl.u_done.shown, u_ctrl.u_done.ready_pin)
  `SAME(u_ctrl.u_done.port_data)
  `SAME(u_ctrl.slot_solving)
  `SAME(u_ctrl.pending_done)
end

for (genvar index = 0; index < 16; index++) begin : g_same_command
  always_comb begin
    `SAME(u_ctrl.queue_slot[index])
    `SAME(u_ctrl.queue_coefs[index])
    `SAME(u_ctrl.queue_two[index])
  end
end

// The unmutated slice and its environment
logic [4:0] credits_held;

assign credits_held = 5'(u_env.credits) + 5'(u_env.beat_valid) + 5'(`GOLDEN.u_input.pin_valid)
                    + 5'(`GOLDEN.u_input.count) + 5'(`GOLDEN.u_input.credit);

always_comb begin
  if (started) begin
    // both synchronizers alike, and the port stage in step with the third
    environment_reset: assert (u_env.u_reset_sync.stage1 == `GOLDEN.u_reset_sync.stage1
                            && u_env.u_reset_sync.stage2 == `GOLDEN.u_reset_sync.stage2
                            && u_env.u_reset_sync.stage3 == `GOLDEN.u_reset_sync.stage3
                            && u_env.u_reset_sync.port_stage == `GOLDEN.u_reset_sync.port_stage);
    if (core_rst_n) begin
      port_stage_with_third: assert (`GOLDEN.u_reset_sync.port_stage == `GOLDEN.u_reset_sync.stage3);
    end

    // a beat only after wake
    if (u_env.beat_valid) begin
      beat_after_wake: assert (`GOLDEN.wake_held);
    end

    // Every credit is with the environment, on the channel, in the FIFO or
    // on its way back. A credit returns at least four cycles after the pop
    // that frees it, and a beat at the head waits at most two cycles, so the
    // FIFO never holds eight.
    if (u_env.rst_sync_n) begin
      credits_kept: assert (credits_held == 5'd8);
      if (`GOLDEN.stage3_valid) begin
        credit_on_its_way: assert (u_env.credits != 4'd0 || u_env.beat_valid);
      end
    end
    if (`GOLDEN.stage2_valid) begin
      credit_after_fold: assert (`GOLDEN.u_input.credit);
    end
    fifo_below_eight: assert (`GOLDEN.u_input.count <= 4'd7);
    fifo_order_valid: assert (`GOLDEN.u_input.order_valid == 8'((9'd1 << `GOLDEN.u_input.count) - 9'd1));

  end
end

`ifdef GATE_OPENS_MORE
// With the gate closed, a clock would change no register that counts. This
// needs the rule of the slice's command queue that the top keeps.
always_comb begin
  if (started) begin
    assume (!(`GOLDEN.u_ctrl.staged && `GOLDEN.u_ctrl.count == 5'd16 && !`GOLDEN.command_pop));
    command_queue_bound: assert (`GOLDEN.u_ctrl.count <= 5'd16);
    if (`GOLDEN.u_ctrl.head_ready) begin
      command_head_held: assert (`GOLDEN.u_ctrl.count != 5'd0);
    end
    if (`GOLDEN.u_drain.u_output.shown) begin
      drain_shown_held: assert (`GOLDEN.u_drain.u_output.held);
    end
    if (`GOLDEN.u_ctrl.u_done.shown) begin
      done_shown_held: assert (`GOLDEN.u_ctrl.u_done.held);
    end
    if (`GOLDEN.u_drain.spacing != 2'd0) begin
      spacing_active: assert (`GOLDEN.u_drain.active);
    end
    if (`GOLDEN.u_drain.spacing == 2'd3) begin
      spacing_three: assert (`GOLDEN.u_drain.read_stage2);
    end
    if (`GOLDEN.u_drain.spacing == 2'd2) begin
      spacing_two: assert (`GOLDEN.u_drain.read_stage3);
    end
    if (!`GOLDEN.gate_enable) begin
      idle_quiet: assert (!`GOLDEN.u_ctrl.head_ready && !`GOLDEN.u_drain.u_output.shown
                       && !`GOLDEN.u_ctrl.u_done.shown && `GOLDEN.u_drain.spacing == 2'd0);
    end
  end
end

for (genvar bank = 0; bank < 4; bank++) begin : g_bank_quiet
  always_comb begin
    if (started) begin
      if (`GOLDEN.g_bank[bank].u_bank.macro_write) begin
        write_after_fold: assert (`GOLDEN.term_busy);
      end
      if (`GOLDEN.g_bank[bank].u_bank.macro_enable && !`GOLDEN.g_bank[bank].u_bank.macro_write) begin
        read_after_grant: assert (`GOLDEN.stage2_valid || `GOLDEN.u_drain.read_stage2);
      end
      if (`GOLDEN.g_bank[bank].u_bank.read_pending) begin
        read_data_after_read: assert (`GOLDEN.stage3_valid || `GOLDEN.u_drain.read_stage3);
      end
      if (`GOLDEN.g_bank[bank].u_bank.forward) begin
        forward_after_write: assert (`GOLDEN.term_busy);
      end
    end
  end
end
`endif
