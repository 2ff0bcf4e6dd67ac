// One bit for each slot and beat position, covering the P and Q row pair
module rbe_row_valid (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] fold_slot_next,
  input  logic [3:0] fold_slot,
  input  logic [4:0] fold_beat,
  input  logic       fold_set,
  output logic       fold_bit,

  input  logic [3:0] drain_slot,
  input  logic [4:0] drain_beat,
  input  logic       drain_clear,
  output logic       drain_bit
);

  logic [511:0] row_valid;

  // Each slot's word loads only when one of its bits changes, so that it
  // gets a clock gate of its own and holds still between its folds.
  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    logic        set_here;
    logic        clear_here;
    logic [31:0] set_mask;
    logic [31:0] clear_mask;

    assign set_here   = fold_set & (fold_slot == 4'(slot));
    assign clear_here = drain_clear & (drain_slot == 4'(slot));
    assign set_mask   = set_here ? (32'd1 << fold_beat) : '0;
    assign clear_mask = clear_here ? (32'd1 << drain_beat) : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_valid[32*slot +: 32] <= '0;
      end else if (set_here || clear_here) begin
        row_valid[32*slot +: 32] <= (row_valid[32*slot +: 32] | set_mask) & ~clear_mask;
      end
    end
  end

  // A fold's slot word is taken in F1 and its bit read in F2, before the
  // fold sets it. The fold in F2 at that time sets its bit at the same edge,
  // so it is passed on to the word.
  logic [31:0] fold_word;

  always_ff @(posedge clk) begin
    if (fold_set && fold_slot == fold_slot_next) begin
      fold_word <= row_valid[32*fold_slot_next +: 32] | (32'd1 << fold_beat);
    end else begin
      fold_word <= row_valid[32*fold_slot_next +: 32];
    end
  end

  assign fold_bit = fold_word[fold_beat];

  // The drain reads its slot's bits from a copy taken one cycle earlier. Every
  // fold of the slot has set its bit before the drain starts, and the drain
  // reads each bit once, so the copy is never stale where it is read.
  logic [31:0] drain_word;

  always_ff @(posedge clk) begin
    drain_word <= row_valid[32*drain_slot +: 32];
  end

  assign drain_bit = drain_word[drain_beat];

  set_apart_from_clear: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(fold_set && drain_clear && fold_slot == drain_slot));

endmodule
