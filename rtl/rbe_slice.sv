// Stripe-buffer slice: folds beats of up to 16 stripes into partial P and Q
// rows held in four banks, then solves and drains the lost strips of each
// slot when its command arrives.
module rbe_slice #(
  parameter int SOLVE_BYTES = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // beat and command channel, credit flow control
  input  logic         wake,
  input  logic         beat_valid,
  input  logic         beat_cmd,
  input  logic [3:0]   beat_slot,
  input  logic [4:0]   beat_num,
  input  logic [7:0]   beat_coef,
  input  logic         beat_fold_p,
  input  logic         beat_fold_q,
  input  logic [255:0] beat_data,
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // reset and wake, on the free clock
  logic rst_sync_n;
  logic rst_port_n;
  logic wake_held;
  logic gate_enable;
  logic clk;

  rbe_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n),
    .rst_port_n (rst_port_n)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      wake_held <= 1'b0;
    end else begin
      wake_held <= wake;
    end
  end

  rbe_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  // input
  logic          head_valid;
  logic          head_cmd;
  logic [3:0]    head_slot;
  logic [4:0]    head_num;
  logic          head_fold_p;
  logic          head_fold_q;
  logic [2:0]    head_index;
  logic [32:0]   head_command;
  logic          head_pop;
  logic [2:0]    stage2_index;
  logic [7:0]    stage2_select;
  logic [255:0]  term_data;
  logic [7:0]    term_coef;
  logic          fifo_write;
  logic [2:0]    fifo_write_index;
  logic          input_busy;

  rbe_slice_input u_input (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .port_enable  (rst_port_n),
    .capture      (wake_held),
    .beat_valid   (beat_valid),
    .beat_cmd     (beat_cmd),
    .beat_slot    (beat_slot),
    .beat_num     (beat_num),
    .beat_coef    (beat_coef),
    .beat_fold_p  (beat_fold_p),
    .beat_fold_q  (beat_fold_q),
    .beat_data    (beat_data),
    .beat_credit  (beat_credit),
    .pop          (head_pop),
    .head_valid   (head_valid),
    .head_cmd     (head_cmd),
    .head_slot    (head_slot),
    .head_num     (head_num),
    .head_fold_p  (head_fold_p),
    .head_fold_q  (head_fold_q),
    .head_index   (head_index),
    .head_command (head_command),
    .read_select  (stage2_select),
    .read_data    (term_data),
    .read_coef    (term_coef),
    .write_enable (fifo_write),
    .write_index  (fifo_write_index),
    .busy         (input_busy)
  );

  // fold issue and control
  logic        command_take;
  logic [3:0]  fold_request;
  logic [3:0]  fold_grant;
  logic [3:0]  bank_write;
  logic        fold_go;
  logic [7:0]  fold_row;
  logic [7:0]  write_row;
  logic [4:0]  stage2_num;
  logic        fold_valid_bit;
  logic        term_enable;
  logic        term_fold_p;
  logic        term_fold_q;
  logic        term_row_valid;
  logic        stage2_valid;
  logic [3:0]  stage2_slot;
  logic        stage3_valid;
  logic [3:0]  stage3_slot;

  rbe_slice_fold u_fold (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .head_valid     (head_valid),
    .head_cmd       (head_cmd),
    .head_slot      (head_slot),
    .head_num       (head_num),
    .head_fold_p    (head_fold_p),
    .head_fold_q    (head_fold_q),
    .head_index     (head_index),
    .head_pop       (head_pop),
    .command_take   (command_take),
    .fold_request   (fold_request),
    .fold_grant     (fold_grant),
    .bank_write     (bank_write),
    .fold_go        (fold_go),
    .fold_row       (fold_row),
    .write_row      (write_row),
    .stage2_num     (stage2_num),
    .valid_bit      (fold_valid_bit),
    .term_enable    (term_enable),
    .term_fold_p    (term_fold_p),
    .term_fold_q    (term_fold_q),
    .term_row_valid (term_row_valid),
    .stage2_valid   (stage2_valid),
    .stage2_index   (stage2_index),
    .stage2_select  (stage2_select),
    .stage2_slot    (stage2_slot),
    .stage3_valid   (stage3_valid),
    .stage3_slot    (stage3_slot)
  );

  // fold terms, F4
  logic [255:0] term_p;
  logic [255:0] term_q;
  logic         base_valid;
  logic         term_busy;

  rbe_fold_term u_fold_term (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .load       (stage2_valid),
    .data       (term_data),
    .coef       (term_coef),
    .enable     (term_enable),
    .fold_p     (term_fold_p),
    .fold_q     (term_fold_q),
    .row_valid  (term_row_valid),
    .term_p     (term_p),
    .term_q     (term_q),
    .base_valid (base_valid),
    .busy       (term_busy)
  );

  // drain requests
  logic              drain_read_request;
  logic [3:0]        drain_read_slot;
  logic [4:0]        drain_read_beat;
  logic [3:0]        drain_request;
  logic [3:0]        drain_grant;
  logic              drain_go;
  logic [7:0]        drain_row;
  logic              drain_valid_bit;
  logic [3:0][255:0] bank_data;

  assign drain_request[0] = drain_read_request & !drain_read_beat[1];
  assign drain_request[1] = drain_read_request & drain_read_beat[1];
  assign drain_request[2] = drain_read_request & !drain_read_beat[1];
  assign drain_request[3] = drain_read_request & drain_read_beat[1];

  assign drain_go  = drain_read_request & ((drain_grant & drain_request) == drain_request);
  assign drain_row = {drain_read_slot, drain_read_beat[4:2], drain_read_beat[0]};

  // banks 0 and 1 hold P, banks 2 and 3 hold Q
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic fold_read;
    logic drain_read;

    rbe_bank_arbiter u_arbiter (
      .clk           (clk),
      .rst_n         (rst_sync_n),
      .fold_request  (fold_request[bank]),
      .drain_request (drain_request[bank]),
      .bank_write    (bank_write[bank]),
      .fold_grant    (fold_grant[bank]),
      .drain_grant   (drain_grant[bank])
    );

    assign fold_read  = fold_go & fold_request[bank];
    assign drain_read = drain_go & drain_request[bank];

    rbe_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_sync_n),
      .read_enable  (fold_read | drain_read),
      .read_row     (fold_request[bank] ? fold_row : drain_row),
      .write_enable (bank_write[bank]),
      .write_row    (write_row),
      .base_valid   (base_valid),
      .term         ((bank < 2) ? term_p : term_q),
      .read_data    (bank_data[bank])
    );
  end

  // row-valid bits
  rbe_row_valid u_row_valid (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .fold_slot_next (head_slot),
    .fold_slot      (stage2_slot),
    .fold_beat      (stage2_num),
    .fold_set       (stage2_valid),
    .fold_bit       (fold_valid_bit),
    .drain_slot     (drain_read_slot),
    .drain_beat     (drain_read_beat),
    .drain_clear    (drain_go),
    .drain_bit      (drain_valid_bit)
  );

  // drain
  logic        command_valid;
  logic [3:0]  command_head_slot;
  logic [31:0] command_coefs;
  logic        command_two;
  logic        command_pop;
  logic        last_taken;
  logic        drain_busy;

  rbe_drain #(
    .SOLVE_BYTES (SOLVE_BYTES)
  ) u_drain (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .port_enable    (rst_port_n),
    .command_valid  (command_valid),
    .command_slot   (command_head_slot),
    .command_coefs  (command_coefs),
    .command_two    (command_two),
    .command_pop    (command_pop),
    .read_request   (drain_read_request),
    .read_slot      (drain_read_slot),
    .read_beat      (drain_read_beat),
    .read_grant     (drain_go),
    .read_row_valid (drain_valid_bit),
    .bank_data      (bank_data),
    .drain_valid    (drain_valid),
    .drain_ready    (drain_ready),
    .drain_slot     (drain_slot),
    .drain_which    (drain_which),
    .drain_beat     (drain_beat),
    .drain_last     (drain_last),
    .drain_data     (drain_data),
    .last_taken     (last_taken),
    .busy           (drain_busy)
  );

  // slot control and gate enable
  rbe_slice_ctrl u_ctrl (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .port_enable       (rst_port_n),
    .wake              (wake_held),
    .fold_valid        (stage2_valid),
    .fold_slot         (stage2_slot),
    .command_push      (command_take),
    .command_slot      (head_slot),
    .command_word      (head_command),
    .command_valid     (command_valid),
    .command_head_slot (command_head_slot),
    .command_coefs     (command_coefs),
    .command_two       (command_two),
    .command_pop       (command_pop),
    .last_taken        (last_taken),
    .last_slot         (drain_slot),
    .done_valid        (done_valid),
    .done_ready        (done_ready),
    .done_slot         (done_slot),
    .input_busy        (input_busy),
    .fold_busy         (stage2_valid | stage3_valid | term_busy),
    .drain_busy        (drain_busy),
    .gate_enable       (gate_enable)
  );

  // The flow stitches the chains after placement.
  assign scan_out = '0;

  // checks
  beat_after_wake: assert property (@(posedge core_clk) disable iff (rst_sync_n !== 1'b1)
    !(beat_valid && rst_port_n && !wake_held));

  drain_apart_from_fold_write: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
    !(drain_go && (drain_request & bank_write) != '0));

  drain_apart_from_fold_read: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
    !(drain_go && fold_go && (drain_request & fold_request) != '0));

  drain_after_write_back: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
    !(drain_go && ((stage2_valid && stage2_slot == drain_read_slot)
                || (stage3_valid && stage3_slot == drain_read_slot))));

  popped_entry_kept: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
    !(fifo_write && stage2_valid && fifo_write_index == stage2_index));

endmodule
