// Mapper. It takes one descriptor at a time from the queue, reads the
// permutation row of the stripe from the four tiles and compares every entry
// below the width with the failed drives. The result is either a completion
// (none or error) or a stripe to admit, whose row stays here while the read
// requests are issued. Register accesses to the tiles run between
// descriptors, or while a stripe waits for admission with the engine
// disabled, and a 32-bit write is a read-modify-write of the 64-bit word.
module rbe_mapper (
  input  logic         core_clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [4:0]   width,
  output logic         group_clk,
  output logic         busy,

  // queue head
  input  logic         head_valid,
  input  logic [31:0]  head_stripe,
  input  logic [7:0]   head_fail_a,
  input  logic [7:0]   head_fail_b,
  input  logic [1:0]   head_fail_count,
  output logic         head_pop,

  // result
  output logic         admit_valid,
  input  logic         admit_fire,
  output logic         early_valid,
  input  logic         early_fire,
  output logic [1:0]   status,
  output logic [31:0]  stripe,
  output logic         two_lost,
  output logic [3:0]   lost_first,
  output logic [3:0]   lost_second,
  output logic [3:0]   surviving_minus_one,
  output logic [15:0]  lost_mask,
  output logic [255:0] row,
  input  logic         issue_done,

  // register access to the tiles
  input  logic         perm_req,
  input  logic         perm_write,
  input  logic [7:0]   perm_row,
  input  logic [2:0]   perm_word,
  input  logic [31:0]  perm_wdata,
  output logic         perm_done,
  output logic [31:0]  perm_rdata
);

  localparam logic [1:0] STATUS_REBUILT = 2'd0;
  localparam logic [1:0] STATUS_NONE    = 2'd1;
  localparam logic [1:0] STATUS_ERROR   = 2'd2;

  typedef enum logic [3:0] {
    IDLE,
    READ,
    CAPTURE,
    COMPARE,
    CLASSIFY,
    OFFER,
    ISSUE,
    TABLE_READ,
    TABLE_CAPTURE,
    TABLE_WRITE,
    TABLE_DONE
  } state_t;

  state_t       state;
  logic         holding;
  logic         start_descriptor;
  logic         start_table;
  logic [7:0]   fail_a;
  logic [7:0]   fail_b;
  logic [1:0]   fail_count;
  logic [3:0]   tile_enable;
  logic         tile_write;
  logic [7:0]   tile_addr;
  logic [63:0]  tile_wdata;
  logic [63:0]  tile_rdata [4];
  logic [63:0]  table_word;
  logic [1:0]   table_tile;
  logic [15:0]  lost_next;
  logic [4:0]   lost_count;
  logic [3:0]   lowest;
  logic [3:0]   highest;
  logic         width_bad;
  logic         count_bad;

  // A waiting table access goes before the next descriptor. With the engine
  // disabled it also goes ahead of a stripe waiting in OFFER, because the
  // CTRL write that would admit the stripe can be queued behind the access.
  // The stripe keeps its row and is offered again afterwards.
  assign start_table      = ((state == IDLE) | (admit_valid & !enable)) & perm_req;
  assign start_descriptor = (state == IDLE) & head_valid & enable & !perm_req;
  assign head_pop         = start_descriptor;
  assign busy             = (state != IDLE);
  assign table_tile       = perm_word[2:1];

  // state
  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_descriptor) begin
            state <= READ;
          end else if (start_table) begin
            state <= TABLE_READ;
          end
        end
        READ:          state <= CAPTURE;
        CAPTURE:       state <= COMPARE;
        COMPARE:       state <= CLASSIFY;
        CLASSIFY:      state <= OFFER;
        OFFER: begin
          if (start_table) begin
            state <= TABLE_READ;
          end else if (admit_fire) begin
            state <= ISSUE;
          end else if (early_fire) begin
            state <= IDLE;
          end
        end
        ISSUE: begin
          if (issue_done) begin
            state <= IDLE;
          end
        end
        TABLE_READ:    state <= TABLE_CAPTURE;
        TABLE_CAPTURE: state <= perm_write ? TABLE_WRITE : TABLE_DONE;
        TABLE_WRITE:   state <= TABLE_DONE;
        TABLE_DONE:    state <= holding ? OFFER : IDLE;
        default:       state <= IDLE;
      endcase
    end
  end

  // a stripe held across a table access
  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      holding <= 1'b0;
    end else if (start_table) begin
      holding <= (state == OFFER);
    end
  end

  // group gate, open while anything is to do
  rbe_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (!rst_sync_n | busy | (head_valid & enable) | perm_req),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  // tile inputs, registered at the macro pins
  always_ff @(posedge group_clk) begin
    if (!rst_sync_n) begin
      tile_enable <= 4'd0;
      tile_write  <= 1'b0;
    end else if (start_descriptor) begin
      tile_enable <= 4'hF;
      tile_write  <= 1'b0;
    end else if (start_table) begin
      tile_enable <= 4'd1 << table_tile;
      tile_write  <= 1'b0;
    end else if (state == TABLE_WRITE) begin
      tile_enable <= 4'd1 << table_tile;
      tile_write  <= 1'b1;
    end else begin
      tile_enable <= 4'd0;
      tile_write  <= 1'b0;
    end
  end

  always_ff @(posedge group_clk) begin
    if (start_descriptor) begin
      tile_addr <= head_stripe[7:0];
    end else if (start_table) begin
      tile_addr <= perm_row;
    end

    if (state == TABLE_WRITE) begin
      tile_wdata <= perm_word[0] ? {perm_wdata, table_word[31:0]} : {table_word[63:32], perm_wdata};
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_tile
    rbe_sram_256x64 u_tile (
      .clk    (group_clk),
      .enable (tile_enable[t]),
      .write  (tile_write),
      .addr   (tile_addr),
      .wdata  (tile_wdata),
      .rdata  (tile_rdata[t])
    );
  end

  // register access word
  always_ff @(posedge group_clk) begin
    if (state == TABLE_CAPTURE) begin
      table_word <= tile_rdata[table_tile];
    end
  end

  assign perm_done  = (state == TABLE_DONE);
  assign perm_rdata = perm_word[0] ? table_word[63:32] : table_word[31:0];

  // descriptor and row
  always_ff @(posedge group_clk) begin
    if (start_descriptor) begin
      stripe     <= head_stripe;
      fail_a     <= head_fail_a;
      fail_b     <= head_fail_b;
      fail_count <= head_fail_count;
    end

    if (state == CAPTURE) begin
      row <= {tile_rdata[3], tile_rdata[2], tile_rdata[1], tile_rdata[0]};
    end
  end

  // lost positions
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      lost_next[e] = (5'(e) < width)
                   & ((row[16*e+8 +: 8] == fail_a)
                   | ((fail_count == 2'd2) & (row[16*e+8 +: 8] == fail_b)));
    end
  end

  always_comb begin
    lost_count = 5'd0;
    for (int e = 0; e < 16; e++) begin
      lost_count = lost_count + {4'd0, lost_mask[e]};
    end
  end

  always_comb begin
    lowest = 4'd0;
    for (int e = 15; e >= 0; e--) begin
      if (lost_mask[e]) begin
        lowest = 4'(e);
      end
    end
  end

  always_comb begin
    highest = 4'd0;
    for (int e = 0; e < 16; e++) begin
      if (lost_mask[e]) begin
        highest = 4'(e);
      end
    end
  end

  assign width_bad = (width < 5'd4) | (width > 5'd16);
  assign count_bad = (fail_count == 2'd0) | (fail_count == 2'd3);

  always_ff @(posedge group_clk) begin
    if (state == COMPARE) begin
      lost_mask <= lost_next;
    end

    if (state == CLASSIFY) begin
      if (width_bad || count_bad || lost_count > 5'd2) begin
        status <= STATUS_ERROR;
      end else if (lost_count == 5'd0) begin
        status <= STATUS_NONE;
      end else begin
        status <= STATUS_REBUILT;
      end
      two_lost            <= (lost_count == 5'd2);
      lost_first          <= lowest;
      lost_second         <= highest;
      surviving_minus_one <= 4'(width - lost_count - 5'd1);
    end
  end

  assign admit_valid = (state == OFFER) & (status == STATUS_REBUILT);
  assign early_valid = (state == OFFER) & (status != STATUS_REBUILT);

endmodule
