// Slice with the smallest environment that keeps the beat channel's rules.
// A beat or command enters only against a credit and after wake was high in
// the cycle before, and nothing is sent while the environment's own reset
// synchronizer holds it. Credits may be spent in the cycle they return, which
// is sooner than the top spends them. Every other input is free.
module rbe_slice_env (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // beat channel, before the environment's register
  input  logic         send,
  input  logic         extra_wake,
  input  logic         send_cmd,
  input  logic [3:0]   send_slot,
  input  logic [4:0]   send_num,
  input  logic [7:0]   send_coef,
  input  logic         send_fold_p,
  input  logic         send_fold_q,
  input  logic [255:0] send_data,
  output logic         beat_credit,

  // drain channel
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [3:0]   drain_slot,
  output logic         drain_which,
  output logic [4:0]   drain_beat,
  output logic         drain_last,
  output logic [255:0] drain_data,

  // slot-done report
  output logic         done_valid,
  input  logic         done_ready,
  output logic [3:0]   done_slot,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // reset of the sending side
  logic rst_sync_n;
  logic rst_port_n;

  rbe_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n),
    .rst_port_n (rst_port_n)
  );

  // credits
  logic       allowed;
  logic [3:0] credits;

  assign allowed = send & rst_port_n & ((credits != 4'd0) | beat_credit);

  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      credits <= 4'd8;
    end else begin
      credits <= credits - {3'd0, allowed} + {3'd0, beat_credit};
    end
  end

  // channel register
  logic         beat_valid;
  logic         beat_cmd;
  logic [3:0]   beat_slot;
  logic [4:0]   beat_num;
  logic [7:0]   beat_coef;
  logic         beat_fold_p;
  logic         beat_fold_q;
  logic [255:0] beat_data;

  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= allowed;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_cmd    <= send_cmd;
    beat_slot   <= send_slot;
    beat_num    <= send_num;
    beat_coef   <= send_coef;
    beat_fold_p <= send_fold_p;
    beat_fold_q <= send_fold_q;
    beat_data   <= send_data;
  end

  rbe_slice u_slice (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .wake        (send | extra_wake),
    .beat_valid  (beat_valid & rst_port_n),
    .beat_cmd    (beat_cmd),
    .beat_slot   (beat_slot),
    .beat_num    (beat_num),
    .beat_coef   (beat_coef),
    .beat_fold_p (beat_fold_p),
    .beat_fold_q (beat_fold_q),
    .beat_data   (beat_data),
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

endmodule
