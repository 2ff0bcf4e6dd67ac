// The solve command queue, slot-done reports and the enable of the slice's
// clock gate. Commands wait in arrival order for the drain, and a slot whose
// last drain beat has been accepted is reported on the done channel. A slot
// is solving from its command until its done report has been accepted.
module rbe_slice_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_enable,
  input  logic        wake,

  // folds in F2, commands in F1
  input  logic        fold_valid,
  input  logic [3:0]  fold_slot,
  input  logic        command_push,
  input  logic [3:0]  command_slot,
  input  logic [32:0] command_word,

  // command queue head
  output logic        command_valid,
  output logic [3:0]  command_head_slot,
  output logic [31:0] command_coefs,
  output logic        command_two,
  input  logic        command_pop,

  // last drain beat accepted
  input  logic        last_taken,
  input  logic [3:0]  last_slot,

  // done channel
  output logic        done_valid,
  input  logic        done_ready,
  output logic [3:0]  done_slot,

  // activity
  input  logic        input_busy,
  input  logic        fold_busy,
  input  logic        drain_busy,
  output logic        gate_enable
);

  // Commands are staged in a register before the queue, to keep the FIFO
  // head off the queue's wide write enables.
  logic        staged;
  logic [3:0]  staged_slot;
  logic [32:0] staged_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else begin
      staged <= command_push;
    end
  end

  always_ff @(posedge clk) begin
    staged_slot <= command_slot;
    staged_word <= command_word;
  end

  // command queue
  logic [3:0]  queue_slot  [16];
  logic [31:0] queue_coefs [16];
  logic        queue_two   [16];
  logic [15:0] write_ring;
  logic [3:0]  read_pointer;
  logic [4:0]  count;

  // one-hot write position
  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      if (staged && write_ring[index]) begin
        queue_slot[index]  <= staged_slot;
        queue_coefs[index] <= staged_word[31:0];
        queue_two[index]   <= staged_word[32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ring   <= 16'd1;
      read_pointer <= '0;
      count        <= '0;
    end else begin
      if (staged) begin
        write_ring <= {write_ring[14:0], write_ring[15]};
      end

      if (command_pop) begin
        read_pointer <= read_pointer + 4'd1;
      end

      count <= count + (staged ? 5'd1 : 5'd0) - (command_pop ? 5'd1 : 5'd0);
    end
  end

  // The head is registered. It is offered once it has stood one cycle in the
  // queue with no pop, so that the register holds it.
  logic head_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= (count != 5'd0) & !command_pop;
    end
  end

  always_ff @(posedge clk) begin
    command_head_slot <= queue_slot[read_pointer];
    command_coefs     <= queue_coefs[read_pointer];
    command_two       <= queue_two[read_pointer];
  end

  assign command_valid = head_ready;

  // done reports
  logic [15:0] pending_done;
  logic        done_load_ready;
  logic        done_load;
  logic [3:0]  done_next;
  logic        done_taken;
  logic        done_busy;

  always_comb begin
    done_next = '0;
    for (int index = 15; index >= 0; index--) begin
      if (pending_done[index]) begin
        done_next = 4'(index);
      end
    end
  end

  assign done_load = done_load_ready & (pending_done != '0);

  rbe_slice_output #(
    .WIDTH       (4),
    .RESET_WIDTH (4)
  ) u_done (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_enable (port_enable),
    .load_valid  (pending_done != '0),
    .load_data   (done_next),
    .load_ready  (done_load_ready),
    .port_valid  (done_valid),
    .port_data   (done_slot),
    .port_ready  (done_ready),
    .taken       (done_taken),
    .busy        (done_busy)
  );

  // slot states
  logic [15:0] slot_solving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_solving <= '0;
      pending_done <= '0;
    end else begin
      if (done_taken) begin
        slot_solving[done_slot] <= 1'b0;
      end

      if (staged) begin
        slot_solving[staged_slot] <= 1'b1;
      end

      if (done_load) begin
        pending_done[done_next] <= 1'b0;
      end

      if (last_taken) begin
        pending_done[last_slot] <= 1'b1;
      end
    end
  end

  // The gate is open during reset so that every register sees it, and while
  // anything behind the gate holds work or a transfer. A slot that only waits
  // for its next beat keeps nothing open, since each beat opens the gate
  // through wake.
  assign gate_enable = !rst_n | wake | input_busy | fold_busy | drain_busy | staged | (count != 5'd0)
                     | (pending_done != '0) | done_busy;

  no_fold_after_command: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(fold_valid && slot_solving[fold_slot]));

  one_command_per_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(staged && slot_solving[staged_slot]));

  command_queue_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(staged && count == 5'd16 && !command_pop));

endmodule
