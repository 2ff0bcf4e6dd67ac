// Kit cells of the slice as the induction proofs read them

// The gate's output goes through a box that carries the enable. Before the
// proof, every register behind the box is turned into one with that enable.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  gated_clock_box u_box (
    .clock  (CLK),
    .enable (ENA | SE),
    .gated  (GCLK)
  );

endmodule

(* blackbox *)
module gated_clock_box (
  input  logic clock,
  input  logic enable,
  output logic gated
);
endmodule

// The stripe-buffer macro has no contents here. An edge with ce_in high
// gives a free word at rd_out, and the miter makes the two designs' words
// equal after an edge that both take. The word comes from a box that the
// step before the proof turns into a free input.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] word;

  free_word u_word (
    .word (word)
  );

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= word;
    end
  end

endmodule

(* blackbox *)
module free_word (
  output logic [127:0] word
);
endmodule
