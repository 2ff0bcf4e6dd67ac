// Proof view of the stripe-buffer macro. The macro does nothing at an edge
// with ce_in low and its output holds, so its clock passes a gate on ce_in
// and its other inputs count only while ce_in is high. The core is compared
// at its pins as a black box.
module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);

  wire active_clk;

  ICGx2_ASAP7_75t_L u_gate (
    .CLK  (clk),
    .ENA  (ce_in),
    .SE   (1'b0),
    .GCLK (active_clk)
  );

  fakeram_256x128_core u_core (
    .clk     (active_clk),
    .addr_in (addr_in & {8{ce_in}}),
    .we_in   (we_in & ce_in),
    .wd_in   (wd_in & {128{ce_in}}),
    .rd_out  (rd_out)
  );

endmodule

module fakeram_256x128_core (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk
);
endmodule
