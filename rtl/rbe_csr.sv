// Control and status registers on core_clk, and the core side of the register
// port. An access is carried out when the synchronized request is high and the
// acknowledge is low, so an access that waited through a core reset is simply
// done afterwards. Table accesses are handed to the mapper or the spare path,
// which own the SRAM ports, and acknowledged when they report done.
module rbe_csr (
  input  logic        core_clk,
  input  logic        rst_sync_n,

  // crossing from the register side
  input  logic        req_level,
  input  logic        held_write,
  input  logic [11:0] held_addr,
  input  logic [31:0] held_wdata,
  output logic        ack_level,
  output logic [31:0] core_rdata,

  // settings
  output logic        enable,
  output logic [4:0]  width,

  // status and counted events
  input  logic        engine_busy,
  input  logic [6:0]  busy_slots,
  input  logic [1:0]  dropped_beats,
  input  logic        completion_sent,

  // permutation table access
  output logic        perm_req,
  output logic        perm_write,
  output logic [7:0]  perm_row,
  output logic [2:0]  perm_word,
  output logic [31:0] perm_wdata,
  input  logic        perm_done,
  input  logic [31:0] perm_rdata,

  // spare map access
  output logic        map_req,
  output logic        map_write,
  output logic        map_select,
  output logic [7:0]  map_row,
  output logic [31:0] map_wdata,
  input  logic        map_done,
  input  logic [31:0] map_rdata
);

  localparam logic [11:0] ADDR_CTRL      = 12'h000;
  localparam logic [11:0] ADDR_WIDTH     = 12'h001;
  localparam logic [11:0] ADDR_STATUS    = 12'h002;
  localparam logic [11:0] ADDR_DROPPED   = 12'h003;
  localparam logic [11:0] ADDR_COMPLETED = 12'h004;

  logic        req_sync;
  logic [1:0]  settle;
  logic        fresh;
  logic        table_wait;
  logic        table_abandoned;
  logic        table_start;
  logic        start;
  logic        is_map;
  logic        is_perm;
  logic [31:0] register_value;
  logic [31:0] dropped;
  logic [31:0] completed;

  rbe_sync u_req_sync (
    .clk      (core_clk),
    .rst_n    (rst_sync_n),
    .async_in (req_level),
    .sync_out (req_sync)
  );

  // The synchronizer reads 0 for two cycles after a reset whatever the
  // request is, so a CTRL write only counts once the request has been seen
  // low after those two cycles.
  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      settle <= 2'b00;
      fresh  <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1] && !req_sync) begin
        fresh <= 1'b1;
      end
    end
  end

  // address decode
  assign is_map      = (held_addr[11:9] == 3'b010);
  assign is_perm     = held_addr[11];
  assign start       = req_sync & !ack_level & !(table_wait & (is_map | is_perm));
  assign table_start = start & (is_map | is_perm);

  always_comb begin
    case (held_addr)
      ADDR_CTRL:      register_value = {31'd0, enable};
      ADDR_WIDTH:     register_value = {27'd0, width};
      ADDR_STATUS:    register_value = {17'd0, busy_slots, 6'd0, engine_busy, enable};
      ADDR_DROPPED:   register_value = dropped;
      ADDR_COMPLETED: register_value = completed;
      default:        register_value = 32'd0;
    endcase
  end

  // handshake and table requests
  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      ack_level       <= 1'b0;
      table_wait      <= 1'b0;
      table_abandoned <= 1'b0;
      perm_req        <= 1'b0;
      map_req         <= 1'b0;
    end else begin
      if (!req_sync) begin
        ack_level <= 1'b0;
      end else if (start && !table_start) begin
        ack_level <= 1'b1;
      end else if (table_wait && !table_abandoned && (perm_done || map_done)) begin
        ack_level <= 1'b1;
      end

      if (table_start) begin
        table_wait <= 1'b1;
      end else if (perm_done || map_done) begin
        table_wait <= 1'b0;
      end

      // A register port reset can drop the request of a table access that
      // the mapper or the spare path may already be serving. The access is
      // finished there but not acknowledged, and register accesses go on
      // meanwhile.
      if (perm_done || map_done) begin
        table_abandoned <= 1'b0;
      end else if (table_wait && !req_sync) begin
        table_abandoned <= 1'b1;
      end

      if (table_start && is_perm) begin
        perm_req <= 1'b1;
      end else if (perm_done) begin
        perm_req <= 1'b0;
      end

      if (table_start && is_map) begin
        map_req <= 1'b1;
      end else if (map_done) begin
        map_req <= 1'b0;
      end
    end
  end

  // table request words, held until the access is done
  always_ff @(posedge core_clk) begin
    if (table_start) begin
      perm_write <= held_write;
      perm_row   <= held_addr[10:3];
      perm_word  <= held_addr[2:0];
      perm_wdata <= held_wdata;
      map_write  <= held_write;
      map_select <= held_addr[8];
      map_row    <= held_addr[7:0];
      map_wdata  <= held_wdata;
    end
  end

  // read data held for the register side
  always_ff @(posedge core_clk) begin
    if (start && !table_start) begin
      core_rdata <= register_value;
    end else if (table_wait && !table_abandoned && perm_done) begin
      core_rdata <= perm_rdata;
    end else if (table_wait && !table_abandoned && map_done) begin
      core_rdata <= map_rdata;
    end
  end

  // settings
  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      enable <= 1'b0;
      width  <= 5'd16;
    end else if (start && held_write) begin
      if (held_addr == ADDR_CTRL && fresh) begin
        enable <= held_wdata[0];
      end
      if (held_addr == ADDR_WIDTH) begin
        width <= held_wdata[4:0];
      end
    end
  end

  // event counters
  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      dropped   <= 32'd0;
      completed <= 32'd0;
    end else begin
      dropped <= dropped + {30'd0, dropped_beats};
      if (completion_sent) begin
        completed <= completed + 32'd1;
      end
    end
  end

endmodule
