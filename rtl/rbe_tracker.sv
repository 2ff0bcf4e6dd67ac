// Completion tracker. It keeps a table of 64 stripe slots {slice, slot}, each
// with its stripe, lost positions, beat count and progress flags, clocked in
// groups of eight behind their own gates. A slot is admitted to the next
// slice in round-robin order that has a free slot, counts the beats that the
// crossbar sends to its slice, hands its solve to the coefficient unit when
// the count is complete, and is released with a completion once the spare
// path and the slice have both reported it done. A slot takes the batch
// number of the cycle in which it finishes, as does a none or error
// completion of the mapper when it is offered, and completions leave batch by
// batch in finish order.
module rbe_tracker (
  input  logic              core_clk,
  input  logic              rst_sync_n,
  input  logic              rst_port_n,
  input  logic              scan_en,

  // admission
  output logic              admit_ready,
  output logic [1:0]        admit_slice,
  output logic [3:0]        admit_slot,
  input  logic              admit_fire,
  input  logic [31:0]       admit_stripe,
  input  logic              admit_two,
  input  logic [3:0]        admit_first,
  input  logic [3:0]        admit_second,
  input  logic [3:0]        admit_surviving_minus_one,

  // completions decided by the mapper
  input  logic              early_valid,
  output logic              early_ready,
  input  logic [31:0]       early_stripe,
  input  logic [1:0]        early_status,

  // beats sent to each slice
  input  logic [3:0]        count_valid,
  input  logic [3:0][3:0]   count_slot,

  // solve hand-off
  output logic              solve_valid,
  input  logic              solve_ready,
  output logic [5:0]        solve_id,
  output logic              solve_two,
  output logic [3:0]        solve_first,
  output logic [3:0]        solve_second,

  // last spare beat of a slot accepted
  input  logic [1:0]        spare_valid,
  input  logic [1:0][5:0]   spare_id,

  // slot-done reports of the slices
  input  logic [3:0]        done_valid,
  output logic [3:0]        done_ready,
  input  logic [3:0][3:0]   done_slot,

  // stripe look-up for the spare path
  input  logic              lookup_valid,
  input  logic [5:0]        lookup_id,
  output logic              lookup_done,
  output logic [31:0]       lookup_stripe,

  // completion port
  output logic              cpl_valid,
  input  logic              cpl_ready,
  output logic [31:0]       cpl_stripe,
  output logic [1:0]        cpl_status,
  output logic              completion_sent,

  output logic [63:0]       slot_busy,
  output logic [6:0]        busy_count
);

  localparam logic [1:0] STATUS_REBUILT = 2'd0;

  // slot table
  logic [31:0] slot_stripe [64];
  logic [63:0] slot_two;
  logic [3:0]  slot_first  [64];
  logic [3:0]  slot_second [64];
  logic [63:0] slot_due;
  logic [63:0] slot_taken;
  logic [63:0] slot_spare_done;
  logic [63:0] slot_slice_done;

  // registered events
  logic [3:0]      count_event;
  logic [3:0][3:0] count_event_slot;
  logic [1:0]      spare_event;
  logic [1:0][5:0] spare_event_id;
  logic [3:0]      done_event;
  logic [3:0][3:0] done_event_slot;
  logic            done_ready_reg;

  // per-slot writes
  logic [63:0] write_admit;
  logic [63:0] write_count;
  logic [63:0] write_spare;
  logic [63:0] write_done;
  logic [63:0] write_taken;
  logic [63:0] write_release;
  logic [63:0] write_stamp;
  logic [7:0]  group_enable;
  logic [7:0]  group_clk;

  // admission candidate
  logic       candidate_valid;
  logic [1:0] candidate_slice;
  logic [3:0] candidate_slot;
  logic [1:0] last_slice;
  logic [3:0] slice_free;
  logic [3:0] slice_lowest [4];
  logic       next_valid;
  logic [1:0] next_slice;

  // solve and release
  typedef enum logic [1:0] {SOLVE_IDLE, SOLVE_READ, SOLVE_OFFER} solve_state_t;
  typedef enum logic [1:0] {RELEASE_IDLE, RELEASE_READ, RELEASE_SEND} release_state_t;
  typedef enum logic [1:0] {PORT_IDLE, PORT_MUX, PORT_DONE} port_state_t;

  solve_state_t   solve_state;
  release_state_t release_state;
  port_state_t    port_state;
  logic [63:0]    solve_want;
  logic [63:0]    finished;
  logic           solve_any;
  logic [5:0]     solve_pick;
  logic           finished_any;
  logic [5:0]     finished_pick;
  logic           solve_fire;
  logic [5:0]     release_id;
  logic [31:0]    release_stripe;
  logic           release_fire;
  logic [5:0]     port_id;
  logic           port_owner_spare;
  logic [31:0]    port_data;
  logic           cpl_valid_reg;
  logic           early_fire;

  // finish order
  logic [63:0]    slot_stamped;
  logic [6:0]     slot_batch [64];
  logic [63:0]    head_match;
  logic [6:0]     batch_head;
  logic [6:0]     batch_tail;
  logic           new_batch;
  logic           early_stamped;
  logic [6:0]     early_batch;
  logic           early_due;

  // event registers, at the slices' ends of the spine
  assign done_ready = {4{done_ready_reg & rst_port_n}};

  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      count_event    <= 4'd0;
      spare_event    <= 2'd0;
      done_event     <= 4'd0;
      done_ready_reg <= 1'b0;
    end else begin
      count_event    <= count_valid;
      spare_event    <= spare_valid;
      done_event     <= done_valid & {4{done_ready_reg}};
      done_ready_reg <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    count_event_slot <= count_slot;
    spare_event_id   <= spare_id;
    done_event_slot  <= done_slot;
  end

  // write decode
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      write_admit[i]   = admit_fire & ({candidate_slice, candidate_slot} == 6'(i));
      write_count[i]   = count_event[i/16] & (count_event_slot[i/16] == 4'(i % 16));
      write_spare[i]   = (spare_event[0] & (spare_event_id[0] == 6'(i)))
                       | (spare_event[1] & (spare_event_id[1] == 6'(i)));
      write_done[i]    = done_event[i/16] & (done_event_slot[i/16] == 4'(i % 16));
      write_taken[i]   = solve_fire & (solve_id == 6'(i));
      write_release[i] = release_fire & (release_id == 6'(i));
      write_stamp[i]   = finished[i] & !slot_stamped[i];
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_group
    logic [7:0]  busy;
    logic [7:0]  due;
    logic [7:0]  taken;
    logic [7:0]  spare_done;
    logic [7:0]  slice_done;
    logic [7:0]  stamped;
    logic [6:0]  batch     [8];
    logic [8:0]  count     [8];
    logic [31:0] stripe    [8];
    logic [7:0]  two;
    logic [3:0]  first     [8];
    logic [3:0]  second    [8];
    logic [3:0]  surviving [8];

    assign group_enable[g] = !rst_sync_n
                           | (|write_admit[8*g +: 8])
                           | (|write_count[8*g +: 8])
                           | (|write_spare[8*g +: 8])
                           | (|write_done[8*g +: 8])
                           | (|write_taken[8*g +: 8])
                           | (|write_release[8*g +: 8])
                           | (|write_stamp[8*g +: 8]);

    rbe_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );

    always_ff @(posedge group_clk[g]) begin
      for (int j = 0; j < 8; j++) begin
        if (!rst_sync_n) begin
          busy[j]       <= 1'b0;
          due[j]        <= 1'b0;
          taken[j]      <= 1'b0;
          spare_done[j] <= 1'b0;
          slice_done[j] <= 1'b0;
          stamped[j]    <= 1'b0;
          count[j]      <= 9'd0;
        end else if (write_admit[8*g+j]) begin
          busy[j]       <= 1'b1;
          due[j]        <= 1'b0;
          taken[j]      <= 1'b0;
          spare_done[j] <= 1'b0;
          slice_done[j] <= 1'b0;
          stamped[j]    <= 1'b0;
          count[j]      <= 9'd0;
        end else begin
          if (write_release[8*g+j]) begin
            busy[j] <= 1'b0;
          end
          if (write_count[8*g+j]) begin
            count[j] <= count[j] + 9'd1;
            if (count[j] == {surviving[j], 5'h1F}) begin
              due[j] <= 1'b1;
            end
          end
          if (write_taken[8*g+j]) begin
            taken[j] <= 1'b1;
          end
          if (write_spare[8*g+j]) begin
            spare_done[j] <= 1'b1;
          end
          if (write_done[8*g+j]) begin
            slice_done[j] <= 1'b1;
          end
          if (write_stamp[8*g+j]) begin
            stamped[j] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge group_clk[g]) begin
      for (int j = 0; j < 8; j++) begin
        if (write_admit[8*g+j]) begin
          stripe[j]    <= admit_stripe;
          two[j]       <= admit_two;
          first[j]     <= admit_first;
          second[j]    <= admit_second;
          surviving[j] <= admit_surviving_minus_one;
        end
        if (write_stamp[8*g+j]) begin
          batch[j] <= batch_tail;
        end
      end
    end

    assign slot_busy[8*g +: 8]       = busy;
    assign slot_due[8*g +: 8]        = due;
    assign slot_taken[8*g +: 8]      = taken;
    assign slot_spare_done[8*g +: 8] = spare_done;
    assign slot_slice_done[8*g +: 8] = slice_done;
    assign slot_two[8*g +: 8]        = two;
    assign slot_stamped[8*g +: 8]    = stamped;

    for (genvar j = 0; j < 8; j++) begin : g_view
      assign slot_stripe[8*g+j] = stripe[j];
      assign slot_first[8*g+j]  = first[j];
      assign slot_second[8*g+j] = second[j];
      assign slot_batch[8*g+j]  = batch[j];
    end
  end

  // admission candidate, round robin over slices after the last one chosen
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slice_free[k]   = ~&slot_busy[16*k +: 16];
      slice_lowest[k] = 4'd0;
      for (int s = 15; s >= 0; s--) begin
        if (!slot_busy[16*k+s]) begin
          slice_lowest[k] = 4'(s);
        end
      end
    end
  end

  always_comb begin
    next_valid = 1'b0;
    next_slice = last_slice;
    for (int j = 4; j >= 1; j--) begin
      if (slice_free[2'(last_slice + 2'(j))]) begin
        next_valid = 1'b1;
        next_slice = last_slice + 2'(j);
      end
    end
  end

  // a candidate is refreshed one cycle after every admission
  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      candidate_valid <= 1'b0;
      last_slice      <= 2'd3;
    end else begin
      candidate_valid <= next_valid & !admit_fire;
      if (admit_fire) begin
        last_slice <= candidate_slice;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    candidate_slice <= next_slice;
    candidate_slot  <= slice_lowest[next_slice];
  end

  assign admit_ready = candidate_valid;
  assign admit_slice = candidate_slice;
  assign admit_slot  = candidate_slot;

  // lowest-numbered pick, in two levels of eight
  function automatic logic [6:0] pick_lowest(input logic [63:0] request);
    logic [7:0] group_any;
    logic [2:0] group_low [8];
    logic [2:0] group_pick;
    group_pick = 3'd0;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |request[8*g +: 8];
      group_low[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (request[8*g+b]) begin
          group_low[g] = 3'(b);
        end
      end
    end
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group_pick = 3'(g);
      end
    end
    pick_lowest = {|group_any, group_pick, group_low[group_pick]};
  endfunction

  assign solve_want = slot_busy & slot_due & ~slot_taken;
  assign finished   = slot_busy & slot_spare_done & slot_slice_done;
  assign {solve_any, solve_pick}       = pick_lowest(solve_want);
  assign {finished_any, finished_pick} = pick_lowest(head_match);

  // batches in finish order, released from the head
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      head_match[i] = slot_busy[i] & slot_stamped[i] & (slot_batch[i] == batch_head);
    end
  end

  assign new_batch = (|write_stamp) | (early_valid & !early_stamped);
  assign early_due = early_stamped & (early_batch == batch_head);

  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      batch_head    <= 7'd0;
      batch_tail    <= 7'd0;
      early_stamped <= 1'b0;
    end else begin
      if (new_batch) begin
        batch_tail <= batch_tail + 7'd1;
      end
      if (batch_head != batch_tail && !(|head_match) && !early_due) begin
        batch_head <= batch_head + 7'd1;
      end
      if (early_fire) begin
        early_stamped <= 1'b0;
      end else if (early_valid) begin
        early_stamped <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (early_valid && !early_stamped) begin
      early_batch <= batch_tail;
    end
  end

  // solve hand-off
  assign solve_valid = (solve_state == SOLVE_OFFER);
  assign solve_fire  = solve_valid & solve_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      solve_state <= SOLVE_IDLE;
    end else begin
      case (solve_state)
        SOLVE_IDLE: begin
          if (solve_any) begin
            solve_state <= SOLVE_READ;
          end
        end
        SOLVE_READ: solve_state <= SOLVE_OFFER;
        SOLVE_OFFER: begin
          if (solve_ready) begin
            solve_state <= SOLVE_IDLE;
          end
        end
        default: solve_state <= SOLVE_IDLE;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (solve_state == SOLVE_IDLE) begin
      solve_id <= solve_pick;
    end
    if (solve_state == SOLVE_READ) begin
      solve_two    <= slot_two[solve_id];
      solve_first  <= slot_first[solve_id];
      solve_second <= slot_second[solve_id];
    end
  end

  // stripe read port, shared by the release and the spare path
  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      port_state <= PORT_IDLE;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (release_state == RELEASE_READ || lookup_valid) begin
            port_state <= PORT_MUX;
          end
        end
        PORT_MUX: port_state <= PORT_DONE;
        default:  port_state <= PORT_IDLE;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (port_state == PORT_IDLE) begin
      if (release_state == RELEASE_READ) begin
        port_id          <= release_id;
        port_owner_spare <= 1'b0;
      end else begin
        port_id          <= lookup_id;
        port_owner_spare <= 1'b1;
      end
    end
    if (port_state == PORT_MUX) begin
      port_data <= slot_stripe[port_id];
    end
  end

  assign lookup_done   = (port_state == PORT_DONE) & port_owner_spare;
  assign lookup_stripe = port_data;

  // release and completion
  assign release_fire = (release_state == RELEASE_SEND) & !cpl_valid_reg;

  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      release_state <= RELEASE_IDLE;
    end else begin
      case (release_state)
        RELEASE_IDLE: begin
          if (finished_any) begin
            release_state <= RELEASE_READ;
          end
        end
        RELEASE_READ: begin
          if (port_state == PORT_DONE && !port_owner_spare) begin
            release_state <= RELEASE_SEND;
          end
        end
        RELEASE_SEND: begin
          if (release_fire) begin
            release_state <= RELEASE_IDLE;
          end
        end
        default: release_state <= RELEASE_IDLE;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (release_state == RELEASE_IDLE) begin
      release_id <= finished_pick;
    end
    if (release_state == RELEASE_READ) begin
      release_stripe <= port_data;
    end
  end

  assign early_ready = early_due & !cpl_valid_reg & (release_state != RELEASE_SEND);
  assign early_fire  = early_valid & early_ready;

  assign cpl_valid       = cpl_valid_reg & rst_port_n;
  assign completion_sent = cpl_valid_reg & cpl_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      cpl_valid_reg <= 1'b0;
    end else if (release_fire || early_fire) begin
      cpl_valid_reg <= 1'b1;
    end else if (completion_sent) begin
      cpl_valid_reg <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (release_fire) begin
      cpl_stripe <= release_stripe;
      cpl_status <= STATUS_REBUILT;
    end else if (early_fire) begin
      cpl_stripe <= early_stripe;
      cpl_status <= early_status;
    end
  end

  // busy slots
  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      busy_count <= 7'd0;
    end else if (admit_fire && !release_fire) begin
      busy_count <= busy_count + 7'd1;
    end else if (release_fire && !admit_fire) begin
      busy_count <= busy_count - 7'd1;
    end
  end

  // invariants
  assert property (@(posedge core_clk) disable iff (rst_sync_n !== 1'b1)
    admit_fire |-> !slot_busy[{candidate_slice, candidate_slot}]);
  assert property (@(posedge core_clk) disable iff (rst_sync_n !== 1'b1)
    |(write_count & ~slot_busy) == 1'b0);
  assert property (@(posedge core_clk) disable iff (rst_sync_n !== 1'b1)
    $onehot0(write_release) && $onehot0(write_admit));
  assert property (@(posedge core_clk) disable iff (rst_sync_n !== 1'b1)
    release_fire |-> head_match[release_id]);

endmodule
