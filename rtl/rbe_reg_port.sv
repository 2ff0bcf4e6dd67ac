// Register port, reg_clk side. A host access is handed to the core as a
// four-phase level handshake: the address and data are held here while the
// request level is high, and the core's acknowledge level comes back through a
// two-flop synchronizer. The host sees reg_ack once the core has carried the
// access out, and the crossing is idle again before the next access starts.
module rbe_reg_port (
  input  logic        reg_clk,
  input  logic        rst_sync_n,
  input  logic        rst_port_n,

  // host side
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // crossing to the core
  output logic        req_level,
  output logic        held_write,
  output logic [11:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        ack_level,
  input  logic [31:0] core_rdata,
  input  logic        core_alive
);

  logic ack_sync;
  logic alive_sync;
  logic alive_held;
  logic ack_reg;
  logic start;
  logic finish;
  logic release_ack;

  rbe_sync u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (rst_sync_n),
    .async_in (ack_level),
    .sync_out (ack_sync)
  );

  rbe_sync u_alive_sync (
    .clk      (reg_clk),
    .rst_n    (rst_sync_n),
    .async_in (core_alive),
    .sync_out (alive_sync)
  );

  // An acknowledge is taken only while the core is seen alive, and reg_ack is
  // masked by the same level a cycle later. A taken acknowledge then reaches
  // the host even when a core reset follows, and one cut by the reset is left
  // waiting, so the core carries the access out again afterwards.
  assign start       = reg_req & !req_level & !ack_reg & !ack_sync;
  assign finish      = req_level & ack_sync & alive_sync;
  assign release_ack = ack_reg & !reg_req & !ack_sync;

  // handshake state
  always_ff @(posedge reg_clk) begin
    if (!rst_sync_n) begin
      req_level  <= 1'b0;
      ack_reg    <= 1'b0;
      alive_held <= 1'b0;
    end else begin
      alive_held <= alive_sync;

      if (start) begin
        req_level <= 1'b1;
      end else if (finish) begin
        req_level <= 1'b0;
      end

      if (finish) begin
        ack_reg <= 1'b1;
      end else if (release_ack) begin
        ack_reg <= 1'b0;
      end
    end
  end

  // held words, stable while the request is up
  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_write <= reg_write;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // core_rdata has been stable since before the acknowledge rose
  always_ff @(posedge reg_clk) begin
    if (finish) begin
      reg_rdata <= core_rdata;
    end
  end

  assign reg_ack = ack_reg & rst_port_n & alive_held;

endmodule
