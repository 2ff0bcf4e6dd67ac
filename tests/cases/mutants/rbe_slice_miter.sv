// The unmutated slice in its proof environment beside a mutated copy that
// takes the same inputs. Every output of the two is compared in every cycle,
// and so is every write to a macro. The invariants make the comparison
// inductive.
module rbe_slice_miter (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         send,
  input  logic         extra_wake,
  input  logic         send_cmd,
  input  logic [3:0]   send_slot,
  input  logic [4:0]   send_num,
  input  logic [7:0]   send_coef,
  input  logic         send_fold_p,
  input  logic         send_fold_q,
  input  logic [255:0] send_data,
  input  logic         drain_ready,
  input  logic         done_ready,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in
);

  // unmutated slice in its environment
  logic         beat_credit;
  logic         drain_valid;
  logic [3:0]   drain_slot;
  logic         drain_which;
  logic [4:0]   drain_beat;
  logic         drain_last;
  logic [255:0] drain_data;
  logic         done_valid;
  logic [3:0]   done_slot;
  logic [3:0]   scan_out;

  rbe_slice_env u_env (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .send        (send),
    .extra_wake  (extra_wake),
    .send_cmd    (send_cmd),
    .send_slot   (send_slot),
    .send_num    (send_num),
    .send_coef   (send_coef),
    .send_fold_p (send_fold_p),
    .send_fold_q (send_fold_q),
    .send_data   (send_data),
    .beat_credit (beat_credit),
    .drain_valid (drain_valid),
    .drain_ready (drain_ready),
    .drain_slot  (drain_slot),
    .drain_which (drain_which),
    .drain_beat  (drain_beat),
    .drain_last  (drain_last),
    .drain_data  (drain_data),
    .done_valid  (done_valid),
    .done_ready  (done_ready),
    .done_slot   (done_slot),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // mutated slice on the same pins
  logic         mutant_credit;
  logic         mutant_drain_valid;
  logic [3:0]   mutant_drain_slot;
  logic         mutant_drain_which;
  logic [4:0]   mutant_drain_beat;
  logic         mutant_drain_last;
  logic [255:0] mutant_drain_data;
  logic         mutant_done_valid;
  logic [3:0]   mutant_done_slot;
  logic [3:0]   mutant_scan_out;

  mutant_rbe_slice u_mutant (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .wake        (send | extra_wake),
    .beat_valid  (u_env.beat_valid & u_env.rst_port_n),
    .beat_cmd    (u_env.beat_cmd),
    .beat_slot   (u_env.beat_slot),
    .beat_num    (u_env.beat_num),
    .beat_coef   (u_env.beat_coef),
    .beat_fold_p (u_env.beat_fold_p),
    .beat_fold_q (u_env.beat_fold_q),
    .beat_data   (u_env.beat_data),
    .beat_credit (mutant_credit),
    .drain_valid (mutant_drain_valid),
    .drain_ready (drain_ready),
    .drain_slot  (mutant_drain_slot),
    .drain_which (mutant_drain_which),
    .drain_beat  (mutant_drain_beat),
    .drain_last  (mutant_drain_last),
    .drain_data  (mutant_drain_data),
    .done_valid  (mutant_done_valid),
    .done_ready  (done_ready),
    .done_slot   (mutant_done_slot),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (mutant_scan_out)
  );

  // The first cycle is a reset from any state. Registers that the invariants
  // compare in every cycle are taken as equal after it, which is the
  // equivalence check's choice of registers that no reset sets as well.
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (!scan_en);
    assume (!test_mode);
    if (!started) begin
      assume (!core_rst_n);
      assume (!u_env.u_reset_sync.stage3);
      assume (!u_env.u_slice.u_reset_sync.stage3);
      assume (!u_mutant.u_reset_sync.stage3);
    end
  end

  // outputs
  always_comb begin
    if (started) begin
      same_credit: assert (beat_credit == mutant_credit);
      same_drain: assert ({drain_valid, drain_slot, drain_which, drain_beat, drain_last, drain_data}
                       == {mutant_drain_valid, mutant_drain_slot, mutant_drain_which, mutant_drain_beat,
                           mutant_drain_last, mutant_drain_data});
      same_done: assert ({done_valid, done_slot} == {mutant_done_valid, mutant_done_slot});
      same_scan: assert (scan_out == mutant_scan_out);
    end
  end

  // Macros: the same writes, the same row at an edge that both take, and the
  // same word out after such an edge. An edge counts only with ce_in high.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic golden_edge;
      logic mutant_edge;
      logic both_edges;

      assign golden_edge = u_env.u_slice.gate_enable
                         & u_env.u_slice.g_bank[bank].u_bank.g_macro[half].u_sram.u_macro.ce_in;
      assign mutant_edge = u_mutant.gate_enable
                         & u_mutant.g_bank[bank].u_bank.g_macro[half].u_sram.u_macro.ce_in;

      always_ff @(posedge core_clk) begin
        both_edges <= golden_edge & mutant_edge;
      end

      always_comb begin
        if (started) begin
          if (both_edges) begin
            assume (u_env.u_slice.g_bank[bank].u_bank.g_macro[half].u_sram.u_macro.rd_out
                 == u_mutant.g_bank[bank].u_bank.g_macro[half].u_sram.u_macro.rd_out);
          end
          same_edge: assert (golden_edge == mutant_edge);
          if (golden_edge) begin
            same_pins: assert (u_env.u_slice.g_bank[bank].u_bank.g_macro[half].u_sram.u_macro.we_in
                            == u_mutant.g_bank[bank].u_bank.g_macro[half].u_sram.u_macro.we_in
                            && u_env.u_slice.g_bank[bank].u_bank.g_macro[half].u_sram.u_macro.addr_in
                            == u_mutant.g_bank[bank].u_bank.g_macro[half].u_sram.u_macro.addr_in);
            if (u_env.u_slice.g_bank[bank].u_bank.g_macro[half].u_sram.u_macro.we_in) begin
              same_write: assert (u_env.u_slice.g_bank[bank].u_bank.g_macro[half].u_sram.u_macro.wd_in
                               == u_mutant.g_bank[bank].u_bank.g_macro[half].u_sram.u_macro.wd_in);
            end
          end
        end
      end
    end
  end

  `include "rbe_slice_invariants.svh"

endmodule
