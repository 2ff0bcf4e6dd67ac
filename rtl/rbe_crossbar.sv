// Read-data crossbar from the two drive-side streams to the four slice
// channels. Each stream is registered at the south pins in a two-entry skid
// buffer, and its head beat goes to slice tag[9:8]. A slice takes one beat or
// solve command a cycle and only against a credit. A stream keeps a slice
// while its next beat is for that slice; otherwise stream 0 goes first. Beats
// for a slot that is not busy are accepted and dropped. The north slices'
// channels get one more register stage each way.
module rbe_crossbar (
  input  logic                core_clk,
  input  logic                rst_sync_n,
  input  logic                rst_port_n,
  input  logic                scan_en,
  input  logic [4:0]          width,

  // read data streams
  input  logic [1:0]          rdata_valid,
  output logic [1:0]          rdata_ready,
  input  logic [1:0][9:0]     rdata_tag,
  input  logic [1:0][4:0]     rdata_beat,
  input  logic [1:0][255:0]   rdata_data,

  input  logic [63:0]         slot_busy,

  // solve commands
  input  logic                cmd_valid,
  output logic                cmd_ready,
  input  logic [5:0]          cmd_id,
  input  logic [32:0]         cmd_word,

  // slice channels
  output logic [3:0]          wake,
  output logic [3:0]          beat_valid,
  output logic [3:0]          beat_cmd,
  output logic [3:0][3:0]     beat_slot,
  output logic [3:0][4:0]     beat_num,
  output logic [3:0][7:0]     beat_coef,
  output logic [3:0]          beat_fold_p,
  output logic [3:0]          beat_fold_q,
  output logic [3:0][255:0]   beat_data,
  input  logic [3:0]          beat_credit,

  // beats sent and dropped
  output logic [3:0]          count_valid,
  output logic [3:0][3:0]     count_slot,
  output logic [1:0]          drop_valid
);

  localparam int BEAT_BITS = 10 + 5 + 256;

  // stream skid buffers
  logic [1:0]                 ready_reg;
  logic [1:0]                 accept;
  logic [1:0]                 head_valid;
  logic [1:0]                 skid_valid;
  logic [1:0][BEAT_BITS-1:0]  head;
  logic [1:0][BEAT_BITS-1:0]  skid;
  logic [1:0][BEAT_BITS-1:0]  incoming;
  logic [1:0]                 pop;
  logic [1:0]                 head_busy;
  logic [1:0]                 head_stale;
  logic [1:0]                 skid_stale;
  logic [1:0]                 head_fresh;
  logic [1:0]                 skid_fresh;
  logic [1:0]                 head_stale_now;
  logic [1:0]                 skid_stale_now;
  logic [63:0]                slot_busy_last;
  logic [1:0][1:0]            head_slice;
  logic [1:0][3:0]            head_slot;
  logic [1:0][3:0]            head_position;
  logic [1:0][4:0]            head_beat;
  logic [1:0][255:0]          head_data;
  logic [1:0][7:0]            head_coef;
  logic [1:0]                 head_fold_p;
  logic [1:0]                 head_fold_q;

  // per slice arbitration
  logic [3:0][1:0]            candidate;
  logic [3:0]                 holder_valid;
  logic [3:0]                 holder_stream;
  logic [3:0][1:0]            grant;
  logic [3:0]                 send_cmd;
  logic [3:0]                 send;
  logic [3:0]                 send_valid;
  logic [3:0][3:0]            credit;
  logic [3:0]                 credit_return;
  logic [3:0]                 credit_in;
  logic [1:0]                 credit_return_north;
  logic [1:0]                 dropping;

  // commands waiting per slice
  logic [3:0]                 cmd_pending;
  logic [3:0][3:0]            cmd_slot;
  logic [3:0][32:0]           cmd_data;

  // channel registers: stage one for all, stage two for the north slices
  logic [3:0]                 stage_valid;
  logic [3:0]                 stage_cmd;
  logic [3:0][3:0]            stage_slot;
  logic [3:0][4:0]            stage_num;
  logic [3:0][7:0]            stage_coef;
  logic [3:0]                 stage_fold_p;
  logic [3:0]                 stage_fold_q;
  logic [3:0][255:0]          stage_data;
  logic [1:0]                 north_valid;
  logic [1:0]                 north_cmd;
  logic [1:0][3:0]            north_slot;
  logic [1:0][4:0]            north_num;
  logic [1:0][7:0]            north_coef;
  logic [1:0]                 north_fold_p;
  logic [1:0]                 north_fold_q;
  logic [1:0][255:0]          north_data;

  logic                       gated_clk;
  logic                       activity;

  // stream sleep
  logic [1:0]                 valid_seen;
  logic [1:0]                 awake;
  logic [1:0]                 stream_clk;

  // Q coefficient g^i of data position i
  function automatic logic [7:0] generator_power(input logic [3:0] exponent);
    case (exponent)
      4'd0:    generator_power = 8'h01;
      4'd1:    generator_power = 8'h02;
      4'd2:    generator_power = 8'h04;
      4'd3:    generator_power = 8'h08;
      4'd4:    generator_power = 8'h10;
      4'd5:    generator_power = 8'h20;
      4'd6:    generator_power = 8'h40;
      4'd7:    generator_power = 8'h80;
      4'd8:    generator_power = 8'h1D;
      4'd9:    generator_power = 8'h3A;
      4'd10:   generator_power = 8'h74;
      4'd11:   generator_power = 8'hE8;
      4'd12:   generator_power = 8'hCD;
      4'd13:   generator_power = 8'h87;
      4'd14:   generator_power = 8'h13;
      default: generator_power = 8'h26;
    endcase
  endfunction

  // Crossbar group gate. The skid buffers at the pins run on the free clock,
  // so the enable comes from registered state and never from rdata*_valid,
  // which arrives too late in the cycle for a gate early in the tree.
  assign activity = |head_valid | |stage_valid | |north_valid | cmd_valid | |cmd_pending;

  rbe_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (activity | !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // needed only in the cycle after a beat is accepted
  always_ff @(posedge core_clk) begin
    if (|ready_reg) begin
      slot_busy_last <= slot_busy;
    end
  end

  // stream input, skid buffer at the pins
  for (genvar s = 0; s < 2; s++) begin : g_stream
    assign rdata_ready[s] = ready_reg[s] & rst_port_n;
    assign accept[s]      = rdata_valid[s] & ready_reg[s];
    assign incoming[s]    = {rdata_tag[s], rdata_beat[s], rdata_data[s]};

    // A beat is judged stale by its slot's state in the cycle in which the
    // port accepted it, so that a slot admitted again while the beat waits
    // cannot claim it. The lookup is made a cycle later, from the registered
    // tag and last cycle's busy bits, to keep it off the input pins.
    assign head_stale_now[s] = head_fresh[s] ? !slot_busy_last[head[s][BEAT_BITS-1 -: 6]] : head_stale[s];
    assign skid_stale_now[s] = skid_fresh[s] ? !slot_busy_last[skid[s][BEAT_BITS-1 -: 6]] : skid_stale[s];

    // While no slot is busy and no beat was offered in the cycle before, a
    // stream drops its ready and stops its data registers. A beat can then
    // come only from a read issued before a core reset. Its valid is seen
    // through a register and raises ready again, so that the stream's gate
    // opens on registered flags alone. The gate is open in every cycle in
    // which ready is high, so no accepted beat can meet a closed gate.
    always_ff @(posedge core_clk) begin
      if (!rst_sync_n) begin
        valid_seen[s] <= 1'b0;
      end else begin
        valid_seen[s] <= rdata_valid[s];
      end
    end

    assign awake[s] = valid_seen[s] | (slot_busy != '0);

    rbe_clock_gate u_stream_gate (
      .clk         (core_clk),
      .enable      (ready_reg[s] | head_valid[s] | skid_valid[s] | !rst_sync_n),
      .test_enable (scan_en),
      .gated_clk   (stream_clk[s])
    );

    always_ff @(posedge core_clk) begin
      if (!rst_sync_n) begin
        head_valid[s] <= 1'b0;
        skid_valid[s] <= 1'b0;
        ready_reg[s]  <= 1'b0;
      end else begin
        if (pop[s] || !head_valid[s]) begin
          head_valid[s] <= skid_valid[s] | accept[s];
          skid_valid[s] <= skid_valid[s] & accept[s];
          ready_reg[s]  <= awake[s] & !(skid_valid[s] & accept[s]);
        end else begin
          skid_valid[s] <= skid_valid[s] | accept[s];
          ready_reg[s]  <= awake[s] & !(skid_valid[s] | accept[s]);
        end
      end
    end

    // Data registers load whether or not a beat is offered, so that the
    // input valid reaches the valid flags alone.
    always_ff @(posedge stream_clk[s]) begin
      if (pop[s] || !head_valid[s]) begin
        head[s]       <= skid_valid[s] ? skid[s] : incoming[s];
        head_fresh[s] <= !skid_valid[s];
        head_stale[s] <= skid_stale_now[s];
      end else begin
        head_fresh[s] <= 1'b0;
        head_stale[s] <= head_stale_now[s];
      end
      if (!skid_valid[s] || pop[s]) begin
        skid[s]       <= incoming[s];
        skid_fresh[s] <= 1'b1;
      end else begin
        skid_fresh[s] <= 1'b0;
        skid_stale[s] <= skid_stale_now[s];
      end
    end

    // head decode
    assign head_slice[s]    = head[s][BEAT_BITS-1 -: 2];
    assign head_slot[s]     = head[s][BEAT_BITS-3 -: 4];
    assign head_position[s] = head[s][BEAT_BITS-7 -: 4];
    assign head_beat[s]     = head[s][260:256];
    assign head_data[s]     = head[s][255:0];
    assign head_busy[s]     = !head_stale_now[s];

    always_comb begin
      if ({1'b0, head_position[s]} == width - 5'd2) begin
        head_fold_p[s] = 1'b1;
        head_fold_q[s] = 1'b0;
        head_coef[s]   = 8'h00;
      end else if ({1'b0, head_position[s]} == width - 5'd1) begin
        head_fold_p[s] = 1'b0;
        head_fold_q[s] = 1'b1;
        head_coef[s]   = 8'h01;
      end else begin
        head_fold_p[s] = 1'b1;
        head_fold_q[s] = 1'b1;
        head_coef[s]   = generator_power(head_position[s]);
      end
    end

    assign dropping[s] = head_valid[s] & !head_busy[s];
    assign pop[s]      = dropping[s] | grant[0][s] | grant[1][s] | grant[2][s] | grant[3][s];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      drop_valid <= 2'b00;
    end else begin
      drop_valid <= dropping;
    end
  end

  // arbitration per slice
  assign cmd_ready = !cmd_pending[cmd_id[5:4]];

  for (genvar k = 0; k < 4; k++) begin : g_slice
    assign candidate[k][0] = head_valid[0] & (head_slice[0] == 2'(k));
    assign candidate[k][1] = head_valid[1] & (head_slice[1] == 2'(k));

    always_comb begin
      grant[k]    = 2'b00;
      send_cmd[k] = 1'b0;
      if (credit[k] != 4'd0) begin
        if (cmd_pending[k]) begin
          send_cmd[k] = 1'b1;
        end else if (holder_valid[k] && candidate[k][holder_stream[k]]) begin
          grant[k][holder_stream[k]] = 1'b1;
        end else if (candidate[k][0]) begin
          grant[k][0] = 1'b1;
        end else if (candidate[k][1]) begin
          grant[k][1] = 1'b1;
        end
      end
    end

    // a granted beat for a free slot is dropped, not sent
    assign send[k]       = send_cmd[k] | (|grant[k]);
    assign send_valid[k] = send_cmd[k] | (grant[k][0] & head_busy[0]) | (grant[k][1] & head_busy[1]);

    always_ff @(posedge core_clk) begin
      if (!rst_sync_n) begin
        holder_valid[k]  <= 1'b0;
        holder_stream[k] <= 1'b0;
        cmd_pending[k]   <= 1'b0;
        credit[k]        <= 4'd8;
        stage_valid[k]   <= 1'b0;
      end else begin
        if (|grant[k]) begin
          holder_valid[k]  <= 1'b1;
          holder_stream[k] <= grant[k][1];
        end else begin
          holder_valid[k] <= holder_valid[k] & candidate[k][holder_stream[k]];
        end

        if (send_cmd[k]) begin
          cmd_pending[k] <= 1'b0;
        end else if (cmd_valid && cmd_ready && cmd_id[5:4] == 2'(k)) begin
          cmd_pending[k] <= 1'b1;
        end

        credit[k]      <= credit[k] - {3'd0, send_valid[k]} + {3'd0, credit_return[k]};
        stage_valid[k] <= send_valid[k];
      end
    end

    always_ff @(posedge gated_clk) begin
      if (cmd_valid && cmd_ready && cmd_id[5:4] == 2'(k)) begin
        cmd_slot[k] <= cmd_id[3:0];
        cmd_data[k] <= cmd_word;
      end

      if (send[k]) begin
        stage_cmd[k] <= send_cmd[k];
        if (send_cmd[k]) begin
          stage_slot[k]   <= cmd_slot[k];
          stage_num[k]    <= 5'd0;
          stage_coef[k]   <= 8'h00;
          stage_fold_p[k] <= 1'b0;
          stage_fold_q[k] <= 1'b0;
          stage_data[k]   <= {223'd0, cmd_data[k]};
        end else if (grant[k][1]) begin
          stage_slot[k]   <= head_slot[1];
          stage_num[k]    <= head_beat[1];
          stage_coef[k]   <= head_coef[1];
          stage_fold_p[k] <= head_fold_p[1];
          stage_fold_q[k] <= head_fold_q[1];
          stage_data[k]   <= head_data[1];
        end else begin
          stage_slot[k]   <= head_slot[0];
          stage_num[k]    <= head_beat[0];
          stage_coef[k]   <= head_coef[0];
          stage_fold_p[k] <= head_fold_p[0];
          stage_fold_q[k] <= head_fold_q[0];
          stage_data[k]   <= head_data[0];
        end
      end
    end

    assign count_valid[k] = stage_valid[k] & !stage_cmd[k];
    assign count_slot[k]  = stage_slot[k];
  end

  // north slices, one more stage each way
  for (genvar k = 0; k < 2; k++) begin : g_north
    always_ff @(posedge core_clk) begin
      if (!rst_sync_n) begin
        north_valid[k]         <= 1'b0;
        credit_return_north[k] <= 1'b0;
      end else begin
        north_valid[k]         <= stage_valid[k];
        credit_return_north[k] <= credit_in[k];
      end
    end

    always_ff @(posedge gated_clk) begin
      if (stage_valid[k]) begin
        north_cmd[k]    <= stage_cmd[k];
        north_slot[k]   <= stage_slot[k];
        north_num[k]    <= stage_num[k];
        north_coef[k]   <= stage_coef[k];
        north_fold_p[k] <= stage_fold_p[k];
        north_fold_q[k] <= stage_fold_q[k];
        north_data[k]   <= stage_data[k];
      end
    end

    assign wake[k]        = stage_valid[k];
    assign beat_valid[k]  = north_valid[k] & rst_port_n;
    assign beat_cmd[k]    = north_cmd[k];
    assign beat_slot[k]   = north_slot[k];
    assign beat_num[k]    = north_num[k];
    assign beat_coef[k]   = north_coef[k];
    assign beat_fold_p[k] = north_fold_p[k];
    assign beat_fold_q[k] = north_fold_q[k];
    assign beat_data[k]   = north_data[k];
  end

  // south slices take stage one; wake covers every beat or command that can
  // be sent in this cycle
  for (genvar k = 2; k < 4; k++) begin : g_south
    assign wake[k]        = candidate[k][0] | candidate[k][1] | cmd_pending[k];
    assign beat_valid[k]  = stage_valid[k] & rst_port_n;
    assign beat_cmd[k]    = stage_cmd[k];
    assign beat_slot[k]   = stage_slot[k];
    assign beat_num[k]    = stage_num[k];
    assign beat_coef[k]   = stage_coef[k];
    assign beat_fold_p[k] = stage_fold_p[k];
    assign beat_fold_q[k] = stage_fold_q[k];
    assign beat_data[k]   = stage_data[k];
  end

  // credit returns, registered at the top's end
  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      credit_in <= 4'd0;
    end else begin
      credit_in <= beat_credit;
    end
  end

  assign credit_return = {credit_in[3:2], credit_return_north};

  // invariants
  for (genvar k = 0; k < 4; k++) begin : g_check
    assert property (@(posedge core_clk) disable iff (rst_sync_n !== 1'b1) credit[k] <= 4'd8);
    assert property (@(posedge core_clk) disable iff (rst_sync_n !== 1'b1) send_valid[k] |-> credit[k] != 4'd0);
    assert property (@(posedge core_clk) disable iff (rst_sync_n !== 1'b1) $onehot0({send_cmd[k], grant[k]}));
    assert property (@(posedge core_clk) disable iff (rst_sync_n !== 1'b1) beat_valid[k] |-> $past(wake[k]));
  end

  for (genvar s = 0; s < 2; s++) begin : g_check_stream
    assert property (@(posedge core_clk) disable iff (rst_sync_n !== 1'b1)
      $onehot0({grant[3][s], grant[2][s], grant[1][s], grant[0][s]}));
  end

endmodule
