// Beat channel input: the pin registers, the eight-entry input FIFO and the
// credit return. A beat or command enters the FIFO in the cycle after its pin
// register, and every pop sends one credit back through a register. The fold
// pipeline reads a popped entry's data in the cycle after the pop, through the
// second read port.
module rbe_slice_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_enable,
  input  logic         capture,

  // pins
  input  logic         beat_valid,
  input  logic         beat_cmd,
  input  logic [3:0]   beat_slot,
  input  logic [4:0]   beat_num,
  input  logic [7:0]   beat_coef,
  input  logic         beat_fold_p,
  input  logic         beat_fold_q,
  input  logic [255:0] beat_data,
  output logic         beat_credit,

  // head
  input  logic         pop,
  output logic         head_valid,
  output logic         head_cmd,
  output logic [3:0]   head_slot,
  output logic [4:0]   head_num,
  output logic         head_fold_p,
  output logic         head_fold_q,
  output logic [2:0]   head_index,
  output logic [32:0]  head_command,

  // popped entry
  input  logic [7:0]   read_select,
  output logic [255:0] read_data,
  output logic [7:0]   read_coef,

  output logic         write_enable,
  output logic [2:0]   write_index,
  output logic         busy
);

  localparam int DEPTH = 8;

  // pin registers
  logic         pin_valid;
  logic         pin_cmd;
  logic [3:0]   pin_slot;
  logic [4:0]   pin_num;
  logic [7:0]   pin_coef;
  logic         pin_fold_p;
  logic         pin_fold_q;
  logic [255:0] pin_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= beat_valid & port_enable;
    end
  end

  // A beat comes only in a cycle after wake, so the fields load only then
  // and their gate opens on a registered enable.
  always_ff @(posedge clk) begin
    if (capture) begin
      pin_cmd    <= beat_cmd;
      pin_slot   <= beat_slot;
      pin_num    <= beat_num;
      pin_coef   <= beat_coef;
      pin_fold_p <= beat_fold_p;
      pin_fold_q <= beat_fold_q;
      pin_data   <= beat_data;
    end
  end

  // data storage
  logic [7:0]   entry_coef [DEPTH];
  logic [255:0] entry_data [DEPTH];
  logic [2:0]   write_pointer;

  assign write_enable = pin_valid;
  assign write_index  = write_pointer;

  always_ff @(posedge clk) begin
    if (pin_valid) begin
      entry_coef[write_pointer] <= pin_coef;
      entry_data[write_pointer] <= pin_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (pin_valid) begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  // Order of the entries, kept as a shift register so that the head's fields
  // come straight from registers. Each entry names the data entry it uses.
  logic [DEPTH-1:0] order_valid;
  logic             order_cmd    [DEPTH];
  logic [3:0]       order_slot   [DEPTH];
  logic [4:0]       order_num    [DEPTH];
  logic             order_fold_p [DEPTH];
  logic             order_fold_q [DEPTH];
  logic [2:0]       order_index  [DEPTH];
  logic [3:0]       count;
  logic [DEPTH-1:0] push_here;

  // decoded ahead of the late pop
  for (genvar index = 0; index < DEPTH; index++) begin : g_push
    assign push_here[index] = pin_valid & (pop ? (count == 4'(index + 1)) : (count == 4'(index)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid <= '0;
      count       <= '0;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        if (push_here[index]) begin
          order_valid[index] <= 1'b1;
        end else if (pop) begin
          order_valid[index] <= (index < DEPTH - 1) ? order_valid[(index + 1) % DEPTH] : 1'b0;
        end
      end

      if (pin_valid && !pop) begin
        count <= count + 4'd1;
      end else if (!pin_valid && pop) begin
        count <= count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (push_here[index]) begin
        order_cmd[index]    <= pin_cmd;
        order_slot[index]   <= pin_slot;
        order_num[index]    <= pin_num;
        order_fold_p[index] <= pin_fold_p;
        order_fold_q[index] <= pin_fold_q;
        order_index[index]  <= write_pointer;
      end else if (pop && index < DEPTH - 1) begin
        order_cmd[index]    <= order_cmd[(index + 1) % DEPTH];
        order_slot[index]   <= order_slot[(index + 1) % DEPTH];
        order_num[index]    <= order_num[(index + 1) % DEPTH];
        order_fold_p[index] <= order_fold_p[(index + 1) % DEPTH];
        order_fold_q[index] <= order_fold_q[(index + 1) % DEPTH];
        order_index[index]  <= order_index[(index + 1) % DEPTH];
      end
    end
  end

  // head
  assign head_valid   = order_valid[0];
  assign head_cmd     = order_cmd[0];
  assign head_slot    = order_slot[0];
  assign head_num     = order_num[0];
  assign head_fold_p  = order_fold_p[0];
  assign head_fold_q  = order_fold_q[0];
  assign head_index   = order_index[0];
  assign head_command = entry_data[order_index[0]][32:0];

  // A popped entry is written again only by a beat sent on the credit of its
  // own pop, so its data is still in place in the cycle after the pop, when
  // the fold term takes it.
  always_comb begin
    read_data = '0;
    read_coef = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_select[index]) begin
        read_data = read_data | entry_data[index];
        read_coef = read_coef | entry_coef[index];
      end
    end
  end

  // credit return
  logic credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

  assign beat_credit = credit & port_enable;

  assign busy = pin_valid | head_valid | credit;

  fifo_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(pin_valid && count == 4'(DEPTH)));

  fifo_no_empty_pop: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(pop && !head_valid));

endmodule
