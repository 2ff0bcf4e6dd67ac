// Self-checking testbench of rbe_top, one run per +test= name
module rbe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rbe_tb_pkg::*;

  localparam int MAX_STRIPES = 1024;
  localparam int MAX_READS = 8192;
  localparam int REF_WORDS = 16384;

  localparam int STATUS_REBUILT = 0;
  localparam int STATUS_NONE = 1;
  localparam int STATUS_ERROR = 2;

  // most cycles from the edge that accepts a stripe's last spare write to its
  // finish in the tracker
  localparam int FINISH_LATENCY = 2;

  localparam int STATE_QUEUED = 0;
  localparam int STATE_ACCEPTED = 1;
  localparam int STATE_ADMITTED = 2;
  localparam int STATE_REQUESTED = 3;
  localparam int STATE_WRITTEN = 4;
  localparam int STATE_COMPLETED = 5;
  localparam int STATE_DROPPED = 6;

  localparam int MODE_HOLD = 0;
  localparam int MODE_INORDER = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_SCRIPT = 3;

  localparam int POLICY_ASCENDING = 0;
  localparam int POLICY_P_FIRST = 1;
  localparam int POLICY_Q_FIRST = 2;
  localparam int POLICY_DESCENDING = 3;
  localparam int POLICY_ROW_PAIRS = 4;
  localparam int POLICY_ROW_PAIRS_DESCENDING = 5;
  localparam int POLICY_SHUFFLED = 6;
  localparam int POLICY_SPLIT = 7;
  localparam int POLICY_COUNT = 8;

  localparam int KIND_DATA = 0;
  localparam int KIND_TWO_DATA = 1;
  localparam int KIND_DATA_P = 2;
  localparam int KIND_DATA_Q = 3;
  localparam int KIND_P = 4;
  localparam int KIND_Q = 5;
  localparam int KIND_P_Q = 6;
  localparam int KIND_NONE = 7;
  localparam int KIND_DATA_BY_B = 8;
  localparam int KIND_DATA_TWICE = 9;
  localparam int KIND_COUNT = 10;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_WIDTH = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_DROPPED = 12'h003;
  localparam logic [11:0] ADDR_COMPLETED = 12'h004;

  // clocks and resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // descriptors and completions
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [31:0]  desc_stripe = '0;
  logic [7:0]   desc_fail_a = '0;
  logic [7:0]   desc_fail_b = '0;
  logic [1:0]   desc_fail_count = '0;
  logic         cpl_valid;
  logic         cpl_ready = 1'b0;
  logic [31:0]  cpl_stripe;
  logic [1:0]   cpl_status;

  // read requests and read data
  logic         rdreq_valid;
  logic         rdreq_ready = 1'b0;
  logic [7:0]   rdreq_drive;
  logic [31:0]  rdreq_strip;
  logic [9:0]   rdreq_tag;
  logic         rdata0_valid = 1'b0;
  logic         rdata0_ready;
  logic [9:0]   rdata0_tag = '0;
  logic [4:0]   rdata0_beat = '0;
  logic [255:0] rdata0_data = '0;
  logic         rdata1_valid = 1'b0;
  logic         rdata1_ready;
  logic [9:0]   rdata1_tag = '0;
  logic [4:0]   rdata1_beat = '0;
  logic [255:0] rdata1_data = '0;

  // spare writes
  logic         spare0_valid;
  logic         spare0_ready = 1'b0;
  logic [7:0]   spare0_drive;
  logic [31:0]  spare0_strip;
  logic [4:0]   spare0_beat;
  logic [255:0] spare0_data;
  logic         spare1_valid;
  logic         spare1_ready = 1'b0;
  logic [7:0]   spare1_drive;
  logic [31:0]  spare1_strip;
  logic [4:0]   spare1_beat;
  logic [255:0] spare1_data;

  // register port
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;

  // test
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  rbe_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_stripe     (desc_stripe),
    .desc_fail_a     (desc_fail_a),
    .desc_fail_b     (desc_fail_b),
    .desc_fail_count (desc_fail_count),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_stripe      (cpl_stripe),
    .cpl_status      (cpl_status),
    .rdreq_valid     (rdreq_valid),
    .rdreq_ready     (rdreq_ready),
    .rdreq_drive     (rdreq_drive),
    .rdreq_strip     (rdreq_strip),
    .rdreq_tag       (rdreq_tag),
    .rdata0_valid    (rdata0_valid),
    .rdata0_ready    (rdata0_ready),
    .rdata0_tag      (rdata0_tag),
    .rdata0_beat     (rdata0_beat),
    .rdata0_data     (rdata0_data),
    .rdata1_valid    (rdata1_valid),
    .rdata1_ready    (rdata1_ready),
    .rdata1_tag      (rdata1_tag),
    .rdata1_beat     (rdata1_beat),
    .rdata1_data     (rdata1_data),
    .spare0_valid    (spare0_valid),
    .spare0_ready    (spare0_ready),
    .spare0_drive    (spare0_drive),
    .spare0_strip    (spare0_strip),
    .spare0_beat     (spare0_beat),
    .spare0_data     (spare0_data),
    .spare1_valid    (spare1_valid),
    .spare1_ready    (spare1_ready),
    .spare1_drive    (spare1_drive),
    .spare1_strip    (spare1_strip),
    .spare1_beat     (spare1_beat),
    .spare1_data     (spare1_data),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run selection
  string test_name = "workload";
  int seed = 1;
  int stripe_target = 128;
  real core_period_ns = 0.889;
  real core_high_ns = 0.444;
  real core_low_ns = 0.445;
  real core_drive_ns = 0.178;
  real core_sample_ns = 0.489;
  real reg_phase_ns = 1.37;
  real reg_jitter_ns = 0.01;
  int errors = 0;
  int max_errors = 1;
  bit verbose = 1'b0;
  int register_limit = 2000;
  bit finished = 1'b0;

  // random sources, one for the core loop and one for the test sequence
  logic [63:0] core_random_state = 64'h0123_4567_89AB_CDEF;
  logic [63:0] test_random_state = 64'hFEDC_BA98_7654_3210;
  logic [63:0] clock_random_state = 64'h0F1E_2D3C_4B5A_6978;

  function automatic logic [63:0] step_random(input logic [63:0] state);
    logic [63:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  function automatic int unsigned core_random();
    core_random_state = step_random(core_random_state);
    return core_random_state[63:32] ^ core_random_state[31:0];
  endfunction

  function automatic int unsigned test_random();
    test_random_state = step_random(test_random_state);
    return test_random_state[63:32] ^ test_random_state[31:0];
  endfunction

  function automatic bit core_chance(input int percent);
    return (core_random() % 100) < percent;
  endfunction

  function automatic int test_range(input int low, input int high);
    return low + int'(test_random() % (high - low + 1));
  endfunction

  // cycle counter and failure reporting
  int cycle = 0;

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("test %s seed %0d: %0d errors in %0d cycles, %0d stripes, %0d admissions (%0d first after a reset) and %0d STATUS reads judged in full",
             test_name, seed, errors, cycle, stripe_count, admission_checks, first_admissions, status_checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s at %0.3f ns, cycle %0d: %s", test_name, $realtime, cycle, message);
  endfunction

  // clock generation
  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("core_clk period %0.3f ns", core_period_ns);
    end
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    core_drive_ns = core_period_ns * 0.2;
    core_sample_ns = core_period_ns * 0.55;
    forever begin
      #(core_low_ns);
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
    end
  end

  // reg_clk edges sit at ideal times plus a bounded random offset, so the
  // period stays within 1% of 5.0 ns and the phase to core_clk keeps moving
  bit clocks_configured = 1'b0;

  initial begin
    real offset;
    real previous_offset;
    previous_offset = 0.0;
    wait (clocks_configured);
    #(reg_phase_ns);
    forever begin
      reg_clk = ~reg_clk;
      clock_random_state = step_random(clock_random_state);
      offset = reg_jitter_ns * (real'(clock_random_state[15:0]) / 32768.0 - 1.0);
      #(2.5 + offset - previous_offset);
      previous_offset = offset;
    end
  end

  // tables and registers as written
  logic [31:0] shadow_perm [2048];
  logic [31:0] shadow_spare [2][256];
  logic        shadow_enable = 1'b0;
  bit          enable_known = 1'b1;
  logic [4:0]  shadow_width = 5'd16;

  // stripes
  logic [31:0] stripe_number [MAX_STRIPES];
  logic [7:0]  stripe_fail_a [MAX_STRIPES];
  logic [7:0]  stripe_fail_b [MAX_STRIPES];
  logic [1:0]  stripe_fail_count [MAX_STRIPES];
  int          stripe_width [MAX_STRIPES];
  int          stripe_status [MAX_STRIPES];
  int          stripe_lost_count [MAX_STRIPES];
  int          stripe_lost [MAX_STRIPES][2];
  int          stripe_survivor_count [MAX_STRIPES];
  int          stripe_survivors [MAX_STRIPES][16];
  int          stripe_read_id [MAX_STRIPES][16];
  logic [15:0] stripe_entry [MAX_STRIPES][16];
  logic [7:0]  stripe_spare_drive [MAX_STRIPES][2];
  logic [31:0] stripe_spare_strip [MAX_STRIPES][2];
  int          stripe_state [MAX_STRIPES];
  int          stripe_slot [MAX_STRIPES];
  int          stripe_next_request [MAX_STRIPES];
  int          stripe_beats_left [MAX_STRIPES];
  int          stripe_spare_count [MAX_STRIPES];
  int          stripe_policy [MAX_STRIPES];
  int          stripe_stream [MAX_STRIPES];
  int          stripe_accept_cycle [MAX_STRIPES];
  int          stripe_written_cycle [MAX_STRIPES];
  int          stripe_first_spare_cycle [MAX_STRIPES];
  int          stripe_reference_base [MAX_STRIPES];
  logic [255:0] stripe_reference_info [MAX_STRIPES];
  int          stripe_count = 0;
  logic [23:0] stripe_high_base = 24'h5A5A5A;

  // read requests taken
  int          read_stripe [MAX_READS];
  int          read_position [MAX_READS];
  logic [9:0]  read_tag [MAX_READS];
  logic [31:0] read_remaining [MAX_READS];
  logic [31:0] read_offered [MAX_READS];
  int          read_due_cycle [MAX_READS];
  int          read_owner [MAX_READS];
  bit          read_old [MAX_READS];
  int          read_count = 0;
  int          outstanding [$];

  // read data streams
  bit          stream_busy [2];
  int          stream_read [2];
  int          stream_beat [2];
  int          stream_current [2];
  int          script0 [$];
  int          script1 [$];

  // slots
  int          slot_owner [64];
  int          slot_free_cycle [64];
  int          last_slice = -1;
  int          last_admitted = -1;

  // expected transfers
  int          request_key_map [logic [39:0]];
  int          spare_key_map [logic [39:0]];
  int          completion_map [logic [31:0]];
  int          desc_queue [$];
  int          request_current = -1;
  bit          desc_taken = 1'b0;

  // counts
  logic [31:0] completed_since_reset = '0;
  logic [31:0] dropped_since_reset = '0;
  int          pending_admission = 0;
  int          definitely_busy_slots = 0;
  int          possibly_busy_slots = 0;
  int          open_stripes = 0;
  int          beats_taken = 0;
  int          first_beat_cycle = -1;
  int          last_beat_cycle = -1;
  int          last_transfer_cycle = 0;
  int          core_reset_count = 0;
  int          admission_checks = 0;
  int          first_admissions = 0;
  int          status_checks = 0;
  bit          core_reset_seen = 1'b0;
  bit          checks_armed = 1'b0;
  realtime     core_reset_time = 0;

  // knobs set by the test sequence
  int          desc_gap_percent = 0;
  int          cpl_ready_percent = 100;
  int          rdreq_ready_percent = 100;
  int          spare_ready_percent [2];
  int          stall_per_mille = 0;
  int          stall_longest = 0;
  int          cpl_stall = 0;
  int          rdreq_stall = 0;
  int          spare_stall [2];
  bit          spare_hold [2];
  bit          cpl_hold = 1'b0;
  int          drive_mode = MODE_HOLD;
  int          rdata_gap_percent = 0;
  bit          auto_script = 1'b0;
  int          progress_limit = 6000;
  int          read_delay_low = 0;
  int          read_delay_high = 0;
  int          cpl_period = 0;
  bit          beat_log = 1'b0;
  int          beat_cycles [$];
  int          completion_wait_longest = 0;

  // gapless check of one stream
  bit          gapless_active = 1'b0;
  int          gapless_beats = 0;
  int          gapless_gaps = 0;
  int          gapless_strict_beats = 0;
  int          gapless_strict_gaps = 0;

  // previous sample, for the checks that valid and fields hold
  logic        last_cpl_valid = 1'b0;
  logic        last_cpl_ready = 1'b0;
  logic [33:0] last_cpl_fields = '0;
  logic        last_rdreq_valid = 1'b0;
  logic        last_rdreq_ready = 1'b0;
  logic [49:0] last_rdreq_fields = '0;
  logic        last_spare_valid [2];
  logic        last_spare_ready [2];
  logic [300:0] last_spare_fields [2];

  // register read windows: extremes of the counts while an access is open
  bit          window_open = 1'b0;
  int          window_min_busy = 0;
  int          window_max_slots = 0;
  int          window_max_open = 0;
  logic [31:0] window_min_completed = '0;
  logic [31:0] window_max_completed = '0;
  logic [31:0] window_min_dropped = '0;
  logic [31:0] window_max_dropped = '0;
  int          history_busy [4];
  int          history_slots [4];
  int          history_open [4];
  logic [31:0] history_completed [4];
  logic [31:0] history_dropped [4];

  // reference cases
  logic [255:0] reference_words [REF_WORDS];

  initial begin
    for (int i = 0; i < 2048; i++) begin
      shadow_perm[i] = '0;
    end
    for (int i = 0; i < 256; i++) begin
      shadow_spare[0][i] = '0;
      shadow_spare[1][i] = '0;
    end
    for (int s = 0; s < 64; s++) begin
      slot_owner[s] = -1;
      slot_free_cycle[s] = 0;
    end
    for (int k = 0; k < 2; k++) begin
      stream_busy[k] = 1'b0;
      stream_read[k] = -1;
      stream_beat[k] = 0;
      stream_current[k] = -1;
      spare_ready_percent[k] = 100;
      spare_stall[k] = 0;
      spare_hold[k] = 1'b0;
      last_spare_valid[k] = 1'b0;
      last_spare_ready[k] = 1'b0;
      last_spare_fields[k] = '0;
    end
    for (int k = 0; k < 4; k++) begin
      history_busy[k] = 0;
      history_slots[k] = 0;
      history_open[k] = 0;
      history_completed[k] = '0;
      history_dropped[k] = '0;
    end
    for (int i = 0; i < REF_WORDS; i++) begin
      reference_words[i] = {256{1'b1}};
    end
  end

  // ------------------------------------------------------------------
  // expected outcome of a descriptor, from the tables as written

  function automatic void accept_descriptor(input int stripe);
    int width;
    int row;
    logic [7:0] drive;
    logic [39:0] key;
    logic [31:0] spare_word;
    width = int'(shadow_width);
    row = int'(stripe_number[stripe][7:0]);
    stripe_width[stripe] = width;
    stripe_accept_cycle[stripe] = cycle;
    stripe_lost_count[stripe] = 0;
    stripe_survivor_count[stripe] = 0;
    for (int e = 0; e < 16; e++) begin
      stripe_entry[stripe][e] = e[0] ? shadow_perm[8*row + e/2][31:16] : shadow_perm[8*row + e/2][15:0];
      stripe_read_id[stripe][e] = -1;
    end
    for (int e = 0; e < 16 && e < width; e++) begin
      drive = stripe_entry[stripe][e][15:8];
      if (drive == stripe_fail_a[stripe] || (stripe_fail_count[stripe] == 2'd2 && drive == stripe_fail_b[stripe])) begin
        if (stripe_lost_count[stripe] < 2) begin
          stripe_lost[stripe][stripe_lost_count[stripe]] = e;
        end
        stripe_lost_count[stripe]++;
      end else begin
        stripe_survivors[stripe][stripe_survivor_count[stripe]] = e;
        stripe_survivor_count[stripe]++;
      end
    end
    if (stripe_fail_count[stripe] == 2'd0 || stripe_fail_count[stripe] == 2'd3 || width < 4 || width > 16) begin
      stripe_status[stripe] = STATUS_ERROR;
    end else if (stripe_lost_count[stripe] == 0) begin
      stripe_status[stripe] = STATUS_NONE;
    end else if (stripe_lost_count[stripe] > 2) begin
      stripe_status[stripe] = STATUS_ERROR;
    end else begin
      stripe_status[stripe] = STATUS_REBUILT;
    end
    if (stripe_status[stripe] != STATUS_REBUILT) begin
      stripe_lost_count[stripe] = 0;
      stripe_survivor_count[stripe] = 0;
    end
    if (completion_map.exists(stripe_number[stripe])) begin
      fail($sformatf("bench: stripe %h sent twice while open", stripe_number[stripe]));
    end
    completion_map[stripe_number[stripe]] = stripe;
    stripe_state[stripe] = STATE_ACCEPTED;
    stripe_beats_left[stripe] = 32 * stripe_survivor_count[stripe];
    stripe_spare_count[stripe] = 0;
    stripe_next_request[stripe] = 0;
    stripe_slot[stripe] = -1;
    open_stripes++;
    if (stripe_status[stripe] == STATUS_REBUILT) begin
      key = {stripe_entry[stripe][stripe_survivors[stripe][0]][15:8], stripe_number[stripe][31:8],
             stripe_entry[stripe][stripe_survivors[stripe][0]][7:0]};
      if (request_key_map.exists(key)) begin
        fail($sformatf("bench: read request key %h of stripe %h is not unique", key, stripe_number[stripe]));
      end
      request_key_map[key] = stripe;
      for (int i = 0; i < stripe_lost_count[stripe]; i++) begin
        spare_word = shadow_spare[i][row];
        stripe_spare_drive[stripe][i] = spare_word[15:8];
        stripe_spare_strip[stripe][i] = {stripe_number[stripe][31:8], spare_word[7:0]};
        key = {spare_word[15:8], stripe_number[stripe][31:8], spare_word[7:0]};
        if (spare_key_map.exists(key) && spare_key_map[key] != stripe) begin
          fail($sformatf("bench: spare location %h of stripe %h is not unique", key, stripe_number[stripe]));
        end
        spare_key_map[key] = stripe;
      end
      pending_admission++;
      possibly_busy_slots++;
    end
    if (stripe_reference_base[stripe] >= 0) begin
      compare_with_reference(stripe);
    end
  endfunction

  function automatic void compare_with_reference(input int stripe);
    logic [255:0] info;
    int lost_first;
    int lost_second;
    info = stripe_reference_info[stripe];
    lost_first = stripe_lost_count[stripe] > 0 ? stripe_lost[stripe][0] : 0;
    lost_second = stripe_lost_count[stripe] > 1 ? stripe_lost[stripe][1] : 0;
    if (int'(info[97:96]) != stripe_status[stripe] || int'(info[99:98]) != stripe_lost_count[stripe]
        || (stripe_lost_count[stripe] > 0 && int'(info[103:100]) != lost_first)
        || (stripe_lost_count[stripe] > 1 && int'(info[107:104]) != lost_second)) begin
      fail($sformatf("reference case of stripe %h: file gives status %0d lost %0d (%0d, %0d), bench gives status %0d lost %0d (%0d, %0d)",
                     stripe_number[stripe], info[97:96], info[99:98], info[103:100], info[107:104],
                     stripe_status[stripe], stripe_lost_count[stripe], lost_first, lost_second));
    end
  endfunction

  function automatic logic [255:0] expected_strip_beat(input int stripe, input int position,
                                                       input int beat);
    return strip_beat(stripe_number[stripe], stripe_width[stripe], position, beat);
  endfunction

  // ------------------------------------------------------------------
  // drive model

  function automatic int random_bit_of(input logic [31:0] mask);
    int count;
    int pick;
    count = $countones(mask);
    if (count == 0) begin
      return -1;
    end
    pick = int'(core_random() % count);
    for (int b = 0; b < 32; b++) begin
      if (mask[b]) begin
        if (pick == 0) begin
          return b;
        end
        pick--;
      end
    end
    return -1;
  endfunction

  function automatic void remove_outstanding(input int read);
    for (int i = 0; i < outstanding.size(); i++) begin
      if (outstanding[i] == read) begin
        outstanding.delete(i);
        return;
      end
    end
  endfunction

  function automatic int lowest_bit_of(input logic [31:0] mask);
    for (int b = 0; b < 32; b++) begin
      if (mask[b]) begin
        return b;
      end
    end
    return -1;
  endfunction

  // whole strips in beat order, each on one stream, picked at random
  function automatic void choose_in_order(input int s, output int read, output int beat);
    int current;
    int candidates;
    int pick;
    read = -1;
    beat = 0;
    current = stream_current[s];
    if (current >= 0 && (read_remaining[current] & ~read_offered[current]) != 0) begin
      read = current;
      beat = lowest_bit_of(read_remaining[current] & ~read_offered[current]);
      return;
    end
    stream_current[s] = -1;
    candidates = 0;
    foreach (outstanding[i]) begin
      if (read_owner[outstanding[i]] < 0 && (read_remaining[outstanding[i]] & ~read_offered[outstanding[i]]) != 0
          && read_due_cycle[outstanding[i]] <= cycle) begin
        candidates++;
      end
    end
    if (candidates == 0) begin
      return;
    end
    pick = int'(core_random() % candidates);
    foreach (outstanding[i]) begin
      if (read_owner[outstanding[i]] < 0 && (read_remaining[outstanding[i]] & ~read_offered[outstanding[i]]) != 0
          && read_due_cycle[outstanding[i]] <= cycle) begin
        if (pick == 0) begin
          read = outstanding[i];
          break;
        end
        pick--;
      end
    end
    read_owner[read] = s;
    stream_current[s] = read;
    beat = lowest_bit_of(read_remaining[read] & ~read_offered[read]);
  endfunction

  function automatic void choose_random(input int s, output int read, output int beat);
    int current;
    logic [31:0] free;
    read = -1;
    beat = 0;
    current = stream_current[s];
    if (current >= 0 && core_chance(70)) begin
      free = read_remaining[current] & ~read_offered[current];
      if (free != 0) begin
        read = current;
        if (core_chance(50)) begin
          for (int b = 0; b < 32; b++) begin
            if (free[b]) begin
              beat = b;
              break;
            end
          end
        end else begin
          beat = random_bit_of(free);
        end
        return;
      end
    end
    if (outstanding.size() == 0) begin
      return;
    end
    for (int attempt = 0; attempt < 8; attempt++) begin
      current = outstanding[core_random() % outstanding.size()];
      free = read_remaining[current] & ~read_offered[current];
      if (free != 0) begin
        read = current;
        beat = random_bit_of(free);
        stream_current[s] = read;
        return;
      end
    end
  endfunction

  function automatic void choose_script(input int s, output int read, output int beat);
    int item;
    read = -1;
    beat = 0;
    if (s == 0 && script0.size() > 0) begin
      item = script0.pop_front();
    end else if (s == 1 && script1.size() > 0) begin
      item = script1.pop_front();
    end else begin
      return;
    end
    read = item / 32;
    beat = item % 32;
  endfunction

  function automatic void push_script(input int s, input int read, input int beat);
    if (s == 0) begin
      script0.push_back(32 * read + beat);
    end else begin
      script1.push_back(32 * read + beat);
    end
  endfunction

  // order of a stripe's surviving positions for a policy
  function automatic void policy_order(input int stripe, input int policy, output int order [16],
                                       output int count);
    int width;
    int swap;
    int other;
    width = stripe_width[stripe];
    count = 0;
    if (policy == POLICY_P_FIRST || policy == POLICY_Q_FIRST) begin
      for (int pass = 0; pass < 2; pass++) begin
        for (int i = 0; i < stripe_survivor_count[stripe]; i++) begin
          int position;
          bit first;
          position = stripe_survivors[stripe][i];
          first = (policy == POLICY_P_FIRST) ? (position == width - 2) : (position >= width - 2);
          if (first == (pass == 0)) begin
            order[count] = position;
            count++;
          end
        end
      end
      if (policy == POLICY_Q_FIRST && count > 1 && order[0] == width - 2 && order[1] == width - 1) begin
        order[0] = width - 1;
        order[1] = width - 2;
      end
      return;
    end
    for (int i = 0; i < stripe_survivor_count[stripe]; i++) begin
      order[count] = stripe_survivors[stripe][i];
      count++;
    end
    if (policy == POLICY_DESCENDING || policy == POLICY_ROW_PAIRS_DESCENDING) begin
      for (int i = 0; i < count / 2; i++) begin
        swap = order[i];
        order[i] = order[count - 1 - i];
        order[count - 1 - i] = swap;
      end
    end
    if (policy == POLICY_SHUFFLED) begin
      for (int i = count - 1; i > 0; i--) begin
        other = int'(core_random() % (i + 1));
        swap = order[i];
        order[i] = order[other];
        order[other] = swap;
      end
    end
  endfunction

  function automatic void build_script(input int stripe);
    int order [16];
    int count;
    int policy;
    int s;
    int items [$];
    int swap;
    int other;
    policy = stripe_policy[stripe];
    s = stripe_stream[stripe];
    policy_order(stripe, policy, order, count);
    if (policy == POLICY_ROW_PAIRS || policy == POLICY_ROW_PAIRS_DESCENDING) begin
      for (int beat = 0; beat < 32; beat++) begin
        for (int i = 0; i < count; i++) begin
          push_script(s, stripe_read_id[stripe][order[i]], beat);
        end
      end
    end else if (policy == POLICY_SHUFFLED) begin
      for (int i = 0; i < count; i++) begin
        for (int beat = 0; beat < 32; beat++) begin
          items.push_back(32 * stripe_read_id[stripe][order[i]] + beat);
        end
      end
      for (int i = items.size() - 1; i > 0; i--) begin
        other = int'(core_random() % (i + 1));
        swap = items[i];
        items[i] = items[other];
        items[other] = swap;
      end
      foreach (items[i]) begin
        push_script(s, items[i] / 32, items[i] % 32);
      end
    end else if (policy == POLICY_SPLIT) begin
      for (int i = 0; i < count; i++) begin
        for (int beat = 0; beat < 32; beat++) begin
          push_script(i % 2, stripe_read_id[stripe][order[i]], beat);
        end
      end
    end else begin
      for (int i = 0; i < count; i++) begin
        for (int beat = 0; beat < 32; beat++) begin
          push_script(s, stripe_read_id[stripe][order[i]], beat);
        end
      end
    end
  endfunction

  function automatic void drive_stream(input int s);
    int read;
    int beat;
    logic [255:0] data;
    if (stream_busy[s]) begin
      return;
    end
    read = -1;
    beat = 0;
    if (!(rdata_gap_percent > 0 && core_chance(rdata_gap_percent))) begin
      case (drive_mode)
        MODE_INORDER: choose_in_order(s, read, beat);
        MODE_RANDOM: choose_random(s, read, beat);
        MODE_SCRIPT: choose_script(s, read, beat);
        default: read = -1;
      endcase
    end
    if (read < 0) begin
      if (s == 0) begin
        rdata0_valid = 1'b0;
        rdata0_tag = 10'(core_random());
        rdata0_beat = 5'(core_random());
      end else begin
        rdata1_valid = 1'b0;
        rdata1_tag = 10'(core_random());
        rdata1_beat = 5'(core_random());
      end
      return;
    end
    if (!read_remaining[read][beat] || read_offered[read][beat]) begin
      fail($sformatf("bench: beat %0d of read %0d chosen twice", beat, read));
    end
    read_offered[read][beat] = 1'b1;
    stream_busy[s] = 1'b1;
    stream_read[s] = read;
    stream_beat[s] = beat;
    data = expected_strip_beat(read_stripe[read], read_position[read], beat);
    if (s == 0) begin
      rdata0_valid = 1'b1;
      rdata0_tag = read_tag[read];
      rdata0_beat = 5'(beat);
      rdata0_data = data;
    end else begin
      rdata1_valid = 1'b1;
      rdata1_tag = read_tag[read];
      rdata1_beat = 5'(beat);
      rdata1_data = data;
    end
  endfunction

  function automatic logic pick_ready(input int percent, inout int stall, input bit hold);
    if (hold) begin
      return 1'b0;
    end
    if (stall > 0) begin
      stall--;
      return 1'b0;
    end
    if (stall_per_mille > 0 && (core_random() % 1000) < stall_per_mille) begin
      stall = 1 + int'(core_random() % stall_longest);
      return 1'b0;
    end
    return core_chance(percent);
  endfunction

  function automatic void drive_inputs();
    int stripe;
    // descriptors
    if (!desc_valid || desc_taken) begin
      desc_taken = 1'b0;
      desc_valid = 1'b0;
      if (desc_queue.size() > 0 && !(desc_gap_percent > 0 && core_chance(desc_gap_percent))) begin
        stripe = desc_queue[0];
        desc_valid = 1'b1;
        desc_stripe = stripe_number[stripe];
        desc_fail_a = stripe_fail_a[stripe];
        desc_fail_b = stripe_fail_b[stripe];
        desc_fail_count = stripe_fail_count[stripe];
      end else begin
        desc_stripe = core_random();
        desc_fail_a = 8'(core_random());
        desc_fail_b = 8'(core_random());
        desc_fail_count = 2'(core_random());
      end
    end

    // output readies
    cpl_ready = pick_ready(cpl_ready_percent, cpl_stall, cpl_hold);
    if (cpl_period > 0) begin
      cpl_ready = !cpl_hold && cycle % cpl_period == 0;
    end
    rdreq_ready = pick_ready(rdreq_ready_percent, rdreq_stall, 1'b0);
    spare0_ready = pick_ready(spare_ready_percent[0], spare_stall[0], spare_hold[0]);
    spare1_ready = pick_ready(spare_ready_percent[1], spare_stall[1], spare_hold[1]);

    // read data
    drive_stream(0);
    drive_stream(1);

    scan_in = 20'(core_random());
  endfunction

  // ------------------------------------------------------------------
  // monitors

  function automatic void check_admission(input int stripe, input int slot);
    int owner;
    int window_start;
    bit ambiguous;
    bit free [64];
    int slice;
    int expected_slice;
    int expected_slot;
    owner = slot_owner[slot];
    if (owner >= 0 && stripe_state[owner] < STATE_WRITTEN) begin
      fail($sformatf("stripe %h admitted to slice %0d slot %0d, still held by stripe %h",
                     stripe_number[stripe], slot / 16, slot % 16, stripe_number[owner]));
      return;
    end
    // Requests follow the order of admission, so every stripe admitted ahead
    // of this one has shown its slot. Slot states are judged only where they
    // could not change while the admission was decided.
    window_start = stripe_accept_cycle[stripe];
    if (last_admitted >= 0 && stripe_accept_cycle[last_admitted] > window_start) begin
      window_start = stripe_accept_cycle[last_admitted];
    end
    ambiguous = 1'b0;
    for (int s = 0; s < 64; s++) begin
      owner = slot_owner[s];
      free[s] = 1'b0;
      if (owner < 0) begin
        if (slot_free_cycle[s] < window_start) begin
          free[s] = 1'b1;
        end else begin
          ambiguous = 1'b1;
        end
      end else if (stripe_state[owner] >= STATE_WRITTEN) begin
        ambiguous = 1'b1;
      end
    end
    if (ambiguous) begin
      return;
    end
    admission_checks++;
    slice = slot / 16;

    // after a core reset the round robin starts at slice 0
    if (last_slice < 0) begin
      first_admissions++;
    end
    expected_slice = -1;
    for (int k = 1; k <= 4 && expected_slice < 0; k++) begin
      for (int s = 0; s < 16; s++) begin
        if (free[16 * ((last_slice + k + 4) % 4) + s]) begin
          expected_slice = (last_slice + k + 4) % 4;
        end
      end
    end
    if (expected_slice != slice) begin
      fail($sformatf("stripe %h admitted to slice %0d, round robin after slice %0d gives slice %0d",
                     stripe_number[stripe], slice, last_slice, expected_slice));
    end
    expected_slot = -1;
    for (int s = 15; s >= 0; s--) begin
      if (free[16 * slice + s]) begin
        expected_slot = s;
      end
    end
    if (expected_slot != slot % 16) begin
      fail($sformatf("stripe %h admitted to slot %0d of slice %0d, lowest free slot is %0d",
                     stripe_number[stripe], slot % 16, slice, expected_slot));
    end
  endfunction

  function automatic void observe_request(input bit commit);
    logic [39:0] key;
    int stripe;
    int position;
    int slot;
    int read;
    logic [15:0] entry;
    bit first;
    key = {rdreq_drive, rdreq_strip};
    first = (request_current < 0);
    if (first) begin
      if (!request_key_map.exists(key)) begin
        fail($sformatf("unexpected read request drive %h strip %h tag %h", rdreq_drive, rdreq_strip,
                       rdreq_tag));
        return;
      end
      stripe = request_key_map[key];
    end else begin
      stripe = request_current;
    end
    position = stripe_survivors[stripe][stripe_next_request[stripe]];
    entry = stripe_entry[stripe][position];
    slot = int'(rdreq_tag[9:4]);
    if (rdreq_drive !== entry[15:8] || rdreq_strip !== {stripe_number[stripe][31:8], entry[7:0]}
        || int'(rdreq_tag[3:0]) != position || (!first && slot != stripe_slot[stripe])) begin
      fail($sformatf("read request drive %h strip %h tag %h, expected drive %h strip %h position %0d of stripe %h%s",
                     rdreq_drive, rdreq_strip, rdreq_tag, entry[15:8],
                     {stripe_number[stripe][31:8], entry[7:0]}, position, stripe_number[stripe],
                     first ? "" : $sformatf(" in slot %0d", stripe_slot[stripe])));
      return;
    end
    if (!commit) begin
      return;
    end
    if (first) begin
      check_admission(stripe, slot);
      request_key_map.delete(key);
      slot_owner[slot] = stripe;
      stripe_slot[stripe] = slot;
      stripe_state[stripe] = STATE_ADMITTED;
      last_slice = slot / 16;
      last_admitted = stripe;
      pending_admission--;
      definitely_busy_slots++;
      request_current = stripe;
    end
    read = read_count;
    read_count++;
    if (read_count >= MAX_READS) begin
      fail("bench: too many reads");
      read_count = 0;
    end
    read_stripe[read] = stripe;
    read_position[read] = position;
    read_tag[read] = rdreq_tag;
    read_remaining[read] = '1;
    read_offered[read] = '0;
    read_owner[read] = -1;
    read_old[read] = 1'b0;
    read_due_cycle[read] = cycle;
    if (read_delay_high > 0) begin
      read_due_cycle[read] += read_delay_low + int'(core_random() % (read_delay_high - read_delay_low + 1));
    end
    outstanding.push_back(read);
    stripe_read_id[stripe][position] = read;
    stripe_next_request[stripe]++;
    if (stripe_next_request[stripe] == stripe_survivor_count[stripe]) begin
      request_current = -1;
      stripe_state[stripe] = STATE_REQUESTED;
      if (auto_script) begin
        build_script(stripe);
      end
    end
  endfunction

  function automatic void observe_spare(input int s, input bit commit);
    logic [7:0] drive;
    logic [31:0] strip;
    logic [4:0] beat;
    logic [255:0] data;
    logic [255:0] expected;
    logic [39:0] key;
    int stripe;
    int count;
    int which;
    int expected_beat;
    drive = s == 0 ? spare0_drive : spare1_drive;
    strip = s == 0 ? spare0_strip : spare1_strip;
    beat = s == 0 ? spare0_beat : spare1_beat;
    data = s == 0 ? spare0_data : spare1_data;
    key = {drive, strip};
    if (!spare_key_map.exists(key)) begin
      fail($sformatf("unexpected spare write on stream %0d: drive %h strip %h beat %0d", s, drive, strip, beat));
      return;
    end
    stripe = spare_key_map[key];
    count = stripe_spare_count[stripe];
    which = stripe_lost_count[stripe] == 2 ? count % 2 : 0;
    expected_beat = stripe_lost_count[stripe] == 2 ? count / 2 : count;
    if (stripe_state[stripe] < STATE_REQUESTED || stripe_beats_left[stripe] != 0) begin
      fail($sformatf("spare write of stripe %h before its last read beat was taken (%0d beats left)",
                     stripe_number[stripe], stripe_beats_left[stripe]));
    end
    if (s != (stripe_slot[stripe] / 16) % 2) begin
      fail($sformatf("spare write of stripe %h from slice %0d on stream %0d", stripe_number[stripe],
                     stripe_slot[stripe] / 16, s));
    end
    if (drive !== stripe_spare_drive[stripe][which] || strip !== stripe_spare_strip[stripe][which]
        || int'(beat) != expected_beat) begin
      fail($sformatf("spare write of stripe %h: drive %h strip %h beat %0d, expected drive %h strip %h beat %0d (lost strip %0d)",
                     stripe_number[stripe], drive, strip, beat, stripe_spare_drive[stripe][which],
                     stripe_spare_strip[stripe][which], expected_beat, which));
      return;
    end
    expected = expected_strip_beat(stripe, stripe_lost[stripe][which], expected_beat);
    if (data !== expected) begin
      fail($sformatf("spare data of stripe %h position %0d beat %0d: %h, expected %h", stripe_number[stripe],
                     stripe_lost[stripe][which], expected_beat, data, expected));
    end
    if (stripe_reference_base[stripe] >= 0) begin
      if (reference_words[stripe_reference_base[stripe] + count] !== expected) begin
        fail($sformatf("reference file and bench disagree on stripe %h beat %0d", stripe_number[stripe], count));
      end
      if (data !== reference_words[stripe_reference_base[stripe] + count]) begin
        fail($sformatf("spare data of stripe %h differs from the reference file at word %0d",
                       stripe_number[stripe], count));
      end
    end
    if (!commit) begin
      return;
    end
    stripe_spare_count[stripe]++;
    if (stripe_spare_count[stripe] == 32 * stripe_lost_count[stripe]) begin
      stripe_state[stripe] = STATE_WRITTEN;
      stripe_written_cycle[stripe] = cycle;
      definitely_busy_slots--;
      for (int i = 0; i < stripe_lost_count[stripe]; i++) begin
        spare_key_map.delete({stripe_spare_drive[stripe][i], stripe_spare_strip[stripe][i]});
      end
    end
    if (stripe_spare_count[stripe] == 1) begin
      stripe_first_spare_cycle[stripe] = cycle;
    end
  endfunction

  // Whether a stripe surely finished before another. A rebuilt stripe
  // finishes at most FINISH_LATENCY cycles after its last spare write is
  // accepted, and a none or error stripe when it is mapped, after every
  // descriptor ahead of it and some cycles after its own was taken.
  function automatic bit finished_before(input int earlier, input int later);
    int later_start;
    if (stripe_status[earlier] != STATUS_REBUILT) begin
      return stripe_accept_cycle[earlier] < stripe_accept_cycle[later];
    end
    if (stripe_state[earlier] != STATE_WRITTEN) begin
      return 1'b0;
    end
    later_start = stripe_status[later] == STATUS_REBUILT ? stripe_written_cycle[later] : stripe_accept_cycle[later];
    return stripe_written_cycle[earlier] + FINISH_LATENCY <= later_start;
  endfunction

  function automatic void observe_completion(input bit commit);
    int stripe;
    int other;
    if (!completion_map.exists(cpl_stripe)) begin
      fail($sformatf("unexpected completion of stripe %h status %0d", cpl_stripe, cpl_status));
      return;
    end
    stripe = completion_map[cpl_stripe];
    if (int'(cpl_status) != stripe_status[stripe]) begin
      fail($sformatf("completion of stripe %h with status %0d, expected %0d", cpl_stripe, cpl_status,
                     stripe_status[stripe]));
    end
    if (stripe_status[stripe] == STATUS_REBUILT && stripe_state[stripe] != STATE_WRITTEN) begin
      fail($sformatf("completion of stripe %h offered after %0d of %0d spare writes", cpl_stripe,
                     stripe_spare_count[stripe], 32 * stripe_lost_count[stripe]));
    end
    if (!commit) begin
      return;
    end

    // finish order
    foreach (completion_map[number]) begin
      other = completion_map[number];
      if (other != stripe && finished_before(other, stripe)) begin
        fail($sformatf("completion of stripe %h (%s) before stripe %h (%s), which finished earlier",
                       cpl_stripe, finish_event(stripe), number, finish_event(other)));
      end
    end
    if (stripe_status[stripe] == STATUS_REBUILT && cycle - stripe_written_cycle[stripe] > completion_wait_longest) begin
      completion_wait_longest = cycle - stripe_written_cycle[stripe];
    end

    completion_map.delete(cpl_stripe);
    stripe_state[stripe] = STATE_COMPLETED;
    open_stripes--;
    completed_since_reset++;
    if (stripe_status[stripe] == STATUS_REBUILT) begin
      possibly_busy_slots--;
      if (stripe_slot[stripe] >= 0 && slot_owner[stripe_slot[stripe]] == stripe) begin
        slot_owner[stripe_slot[stripe]] = -1;
        slot_free_cycle[stripe_slot[stripe]] = cycle;
      end
    end
  endfunction

  function automatic string finish_event(input int stripe);
    if (stripe_status[stripe] == STATUS_REBUILT) begin
      return $sformatf("slot %0d.%0d, last spare write at cycle %0d", stripe_slot[stripe] / 16,
                       stripe_slot[stripe] % 16, stripe_written_cycle[stripe]);
    end
    return $sformatf("status %0d, descriptor taken at cycle %0d", stripe_status[stripe],
                     stripe_accept_cycle[stripe]);
  endfunction

  function automatic void take_beat(input int s);
    int read;
    int beat;
    read = stream_read[s];
    beat = stream_beat[s];
    stream_busy[s] = 1'b0;
    read_offered[read][beat] = 1'b0;
    read_remaining[read][beat] = 1'b0;
    if (read_old[read]) begin
      dropped_since_reset++;
    end else begin
      stripe_beats_left[read_stripe[read]]--;
    end
    if (read_remaining[read] == 0) begin
      remove_outstanding(read);
      if (stream_current[s] == read) begin
        stream_current[s] = -1;
      end
    end
    beats_taken++;
    if (beat_log) begin
      beat_cycles.push_back(cycle);
    end
    if (first_beat_cycle < 0) begin
      first_beat_cycle = cycle;
    end
    last_beat_cycle = cycle;
  endfunction

  function automatic void check_port_held();
    if (!core_reset_seen) begin
      if (last_cpl_valid && !last_cpl_ready
          && (!cpl_valid || {cpl_stripe, cpl_status} !== last_cpl_fields)) begin
        fail("completion withdrawn or changed before it was taken");
      end
      if (last_rdreq_valid && !last_rdreq_ready
          && (!rdreq_valid || {rdreq_drive, rdreq_strip, rdreq_tag} !== last_rdreq_fields)) begin
        fail("read request withdrawn or changed before it was taken");
      end
      if (last_spare_valid[0] && !last_spare_ready[0]
          && (!spare0_valid || {spare0_drive, spare0_strip, spare0_beat, spare0_data} !== last_spare_fields[0])) begin
        fail("spare write on stream 0 withdrawn or changed before it was taken");
      end
      if (last_spare_valid[1] && !last_spare_ready[1]
          && (!spare1_valid || {spare1_drive, spare1_strip, spare1_beat, spare1_data} !== last_spare_fields[1])) begin
        fail("spare write on stream 1 withdrawn or changed before it was taken");
      end
    end
    last_cpl_valid = cpl_valid;
    last_cpl_ready = cpl_ready;
    last_cpl_fields = {cpl_stripe, cpl_status};
    last_rdreq_valid = rdreq_valid;
    last_rdreq_ready = rdreq_ready;
    last_rdreq_fields = {rdreq_drive, rdreq_strip, rdreq_tag};
    last_spare_valid[0] = spare0_valid;
    last_spare_ready[0] = spare0_ready;
    last_spare_fields[0] = {spare0_drive, spare0_strip, spare0_beat, spare0_data};
    last_spare_valid[1] = spare1_valid;
    last_spare_ready[1] = spare1_ready;
    last_spare_fields[1] = {spare1_drive, spare1_strip, spare1_beat, spare1_data};
    core_reset_seen = 1'b0;
  endfunction

  function automatic void update_windows();
    for (int k = 3; k > 0; k--) begin
      history_busy[k] = history_busy[k - 1];
      history_slots[k] = history_slots[k - 1];
      history_open[k] = history_open[k - 1];
      history_completed[k] = history_completed[k - 1];
      history_dropped[k] = history_dropped[k - 1];
    end
    history_busy[0] = definitely_busy_slots;
    history_slots[0] = possibly_busy_slots;
    history_open[0] = open_stripes;
    history_completed[0] = completed_since_reset;
    history_dropped[0] = dropped_since_reset;
    if (window_open) begin
      if (definitely_busy_slots < window_min_busy) window_min_busy = definitely_busy_slots;
      if (possibly_busy_slots > window_max_slots) window_max_slots = possibly_busy_slots;
      if (open_stripes > window_max_open) window_max_open = open_stripes;
      if (completed_since_reset > window_max_completed) window_max_completed = completed_since_reset;
      if (dropped_since_reset > window_max_dropped) window_max_dropped = dropped_since_reset;
    end
  endfunction

  function automatic void open_window();
    window_open = 1'b1;
    window_min_busy = history_busy[0];
    window_max_slots = history_slots[0];
    window_max_open = history_open[0];
    window_min_completed = history_completed[0];
    window_max_completed = history_completed[0];
    window_min_dropped = history_dropped[0];
    window_max_dropped = history_dropped[0];
    for (int k = 1; k < 4; k++) begin
      if (history_busy[k] < window_min_busy) window_min_busy = history_busy[k];
      if (history_slots[k] > window_max_slots) window_max_slots = history_slots[k];
      if (history_open[k] > window_max_open) window_max_open = history_open[k];
      if (history_completed[k] < window_min_completed) window_min_completed = history_completed[k];
      if (history_dropped[k] < window_min_dropped) window_min_dropped = history_dropped[k];
    end
  endfunction

  function automatic void sample_outputs();
    bit any_transfer;
    any_transfer = 1'b0;

    // no port takes or offers a transfer while the core reset is asserted
    if (!core_rst_n && !test_mode && checks_armed) begin
      if (desc_ready !== 1'b0 || cpl_valid !== 1'b0 || rdreq_valid !== 1'b0 || rdata0_ready !== 1'b0
          || rdata1_ready !== 1'b0 || spare0_valid !== 1'b0 || spare1_valid !== 1'b0) begin
        fail($sformatf("port active during core reset: desc_ready %b cpl_valid %b rdreq_valid %b rdata_ready %b%b spare_valid %b%b",
                       desc_ready, cpl_valid, rdreq_valid, rdata0_ready, rdata1_ready, spare0_valid,
                       spare1_valid));
      end
    end
    if (checks_armed && $isunknown({desc_ready, cpl_valid, rdreq_valid, rdata0_ready, rdata1_ready,
                                     spare0_valid, spare1_valid})) begin
      fail("unknown value on a valid or ready output");
    end
    if (checks_armed && enable_known && !shadow_enable && desc_ready === 1'b1) begin
      fail("desc_ready high while CTRL.enable is 0");
    end

    // descriptors
    if (desc_valid && !desc_taken && desc_ready === 1'b1) begin
      if (enable_known && !shadow_enable) begin
        fail("descriptor taken while CTRL.enable is 0");
      end
      accept_descriptor(desc_queue.pop_front());
      desc_taken = 1'b1;
      any_transfer = 1'b1;
    end

    // completions, judged before this edge's spare writes
    if (cpl_valid === 1'b1) begin
      if ($isunknown({cpl_stripe, cpl_status})) begin
        fail("unknown completion fields");
      end
      observe_completion(cpl_ready);
      any_transfer |= cpl_ready;
    end

    // spare writes, judged before this edge's read beats
    if (spare0_valid === 1'b1) begin
      if (!last_spare_valid[0] || last_spare_ready[0] || spare0_ready) begin
        observe_spare(0, spare0_ready);
      end
      any_transfer |= spare0_ready;
    end
    if (spare1_valid === 1'b1) begin
      if (!last_spare_valid[1] || last_spare_ready[1] || spare1_ready) begin
        observe_spare(1, spare1_ready);
      end
      any_transfer |= spare1_ready;
    end

    // read requests
    if (rdreq_valid === 1'b1) begin
      if ($isunknown({rdreq_drive, rdreq_strip, rdreq_tag})) begin
        fail("unknown read request fields");
      end
      observe_request(rdreq_ready);
      any_transfer |= rdreq_ready;
    end

    // read data
    if (gapless_active && rdata0_valid) begin
      if (gapless_beats >= 16 && rdata0_ready !== 1'b1) begin
        gapless_gaps++;
        if (gapless_beats < gapless_strict_beats) begin
          gapless_strict_gaps++;
        end
        if (verbose) begin
          $display("stream_drain: ready gap after %0d beats", gapless_beats);
        end
      end
      if (rdata0_ready === 1'b1) begin
        gapless_beats++;
      end
    end
    if (rdata0_valid && rdata0_ready === 1'b1) begin
      take_beat(0);
      any_transfer = 1'b1;
    end
    if (rdata1_valid && rdata1_ready === 1'b1) begin
      take_beat(1);
      any_transfer = 1'b1;
    end

    check_port_held();
    update_windows();

    if (any_transfer || !core_rst_n
        || (open_stripes == 0 && outstanding.size() == 0 && desc_queue.size() == 0)) begin
      last_transfer_cycle = cycle;
    end else if (cycle - last_transfer_cycle > progress_limit) begin
      fail($sformatf("no transfer for %0d cycles with %0d stripes open, %0d reads outstanding, %0d descriptors queued (desc_valid %b desc_ready %b)",
                     progress_limit, open_stripes, outstanding.size(), desc_queue.size(), desc_valid,
                     desc_ready));
      finish_run();
    end
  endfunction

  // core clock loop: inputs change early in the cycle, outputs are judged
  // after the middle, ahead of the edge that completes the transfers
  initial begin
    forever begin
      @(posedge core_clk);
      cycle++;
      #(core_drive_ns);
      drive_inputs();
      #(core_sample_ns - core_drive_ns);
      sample_outputs();
      if (errors >= max_errors) begin
        finish_run();
      end
    end
  end

  // ------------------------------------------------------------------
  // register port

  task automatic reg_drive_point();
    @(posedge reg_clk);
    #(1.0);
  endtask

  task automatic reg_sample_point();
    #(2.0);
  endtask

  // one process owns the handshake; the sequence hands it one access at a time
  bit          agent_write = 1'b0;
  logic [11:0] agent_address = '0;
  logic [31:0] agent_wdata = '0;
  logic [31:0] agent_rdata = '0;
  int          agent_requests = 0;
  int          agent_done = 0;
  int          agent_cycles = 0;
  int          agent_linger = 0;

  initial begin
    int waited;
    int resets_at_start;
    forever begin
      wait (agent_requests != agent_done);
      resets_at_start = core_reset_count;
      if (agent_write && agent_address == ADDR_CTRL) begin
        enable_known = 1'b0;
      end
      reg_drive_point();
      reg_req = 1'b1;
      reg_write = agent_write;
      reg_addr = agent_address;
      reg_wdata = agent_write ? agent_wdata : test_random();
      open_window();
      waited = 0;
      agent_cycles = 0;
      forever begin
        reg_sample_point();
        agent_cycles++;
        if (reg_ack === 1'b1) begin
          break;
        end
        if (reg_ack !== 1'b0) begin
          fail("reg_ack unknown");
        end
        if (core_rst_n) begin
          waited++;
        end
        if (waited > register_limit) begin
          fail($sformatf("register access to %h not acknowledged", agent_address));
          finish_run();
        end
        reg_drive_point();
      end
      if (!core_rst_n && $realtime - core_reset_time > 15.0) begin
        fail("register access acknowledged while the core reset is asserted");
      end
      agent_rdata = reg_rdata;
      window_open = 1'b0;
      if (verbose) begin
        $display("%0.3f ns: register %s %h data %h", $realtime, agent_write ? "write" : "read", agent_address,
                 agent_write ? agent_wdata : agent_rdata);
      end
      // A slow host may keep reg_req high after reg_ack and change the other
      // fields at once, which the port must not take as a new access.
      reg_drive_point();
      for (int i = 0; i < agent_linger; i++) begin
        reg_write = 1'b1;
        reg_addr = 12'h600 + 12'(agent_address[8:0]);
        reg_wdata = ~agent_wdata;
        reg_drive_point();
      end
      reg_req = 1'b0;
      reg_write = 1'(test_random());
      reg_addr = 12'(test_random());
      reg_wdata = test_random();
      waited = 0;
      forever begin
        reg_sample_point();
        if (reg_ack === 1'b0) begin
          break;
        end
        waited++;
        if (waited > 100) begin
          fail("reg_ack stays high after reg_req fell");
          finish_run();
        end
        reg_drive_point();
      end

      // tables and registers as written
      if (agent_write) begin
        if (agent_address == ADDR_CTRL) begin
          shadow_enable = (core_reset_count == resets_at_start) ? agent_wdata[0] : 1'b0;
          enable_known = 1'b1;
        end else if (agent_address == ADDR_WIDTH) begin
          shadow_width = agent_wdata[4:0];
        end else if (agent_address[11:9] == 3'b010) begin
          shadow_spare[agent_address[8]][agent_address[7:0]] = agent_wdata;
        end else if (agent_address[11] == 1'b1) begin
          shadow_perm[agent_address[10:0]] = agent_wdata;
        end
      end
      agent_done++;
    end
  end

  // reg_ack rises only while an access is requested
  initial begin
    logic last_ack;
    last_ack = 1'b0;
    forever begin
      @(posedge reg_clk);
      #(3.0);
      if (checks_armed && reg_ack === 1'b1 && last_ack !== 1'b1 && reg_req !== 1'b1) begin
        fail("reg_ack rose with no access requested");
      end
      last_ack = reg_ack;
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    agent_write = write;
    agent_address = address;
    agent_wdata = wdata;
    agent_requests++;
    wait (agent_requests == agent_done);
    rdata = agent_rdata;
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, address, wdata, unused);
  endtask

  task automatic reg_read_word(input logic [11:0] address, output logic [31:0] rdata);
    reg_access(1'b0, address, '0, rdata);
  endtask

  function automatic logic [31:0] expected_register(input logic [11:0] address);
    if (address == ADDR_CTRL) return {31'b0, shadow_enable};
    if (address == ADDR_WIDTH) return {27'b0, shadow_width};
    if (address[11:9] == 3'b010) return shadow_spare[address[8]][address[7:0]];
    if (address[11] == 1'b1) return shadow_perm[address[10:0]];
    return '0;
  endfunction

  task automatic check_register(input logic [11:0] address);
    logic [31:0] value;
    reg_read_word(address, value);
    if (value !== expected_register(address)) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected_register(address)));
    end
  endtask

  // STATUS against what the ports have shown while the read was open
  task automatic check_status();
    logic [31:0] value;
    int slots;
    reg_read_word(ADDR_STATUS, value);
    slots = int'(value[14:8]);
    if (value[31:15] != 0 || value[7:2] != 0) begin
      fail($sformatf("STATUS %h has unused bits set", value));
    end
    if (enable_known && value[0] !== shadow_enable) begin
      fail($sformatf("STATUS.enable %b, expected %b", value[0], shadow_enable));
    end
    if (window_min_busy > 0 && value[1] !== 1'b1) begin
      fail($sformatf("STATUS.busy 0 with %0d slots known busy", window_min_busy));
    end
    if (window_max_open == 0 && value[1] !== 1'b0) begin
      fail("STATUS.busy 1 with no stripe open");
    end
    if (window_min_busy > 0 || window_max_open == 0) begin
      status_checks++;
    end
    if (slots < window_min_busy || slots > window_max_slots) begin
      fail($sformatf("STATUS busy slot count %0d outside %0d to %0d", slots, window_min_busy,
                     window_max_slots));
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    reg_read_word(ADDR_COMPLETED, value);
    if (value < window_min_completed || value > window_max_completed) begin
      fail($sformatf("COMPLETED reads %0d, expected %0d to %0d", value, window_min_completed,
                     window_max_completed));
    end
    reg_read_word(ADDR_DROPPED, value);
    if (value < window_min_dropped || value > window_max_dropped) begin
      fail($sformatf("DROPPED reads %0d, expected %0d to %0d", value, window_min_dropped,
                     window_max_dropped));
    end
  endtask

  task automatic check_reset_values();
    check_register(ADDR_CTRL);
    check_register(ADDR_WIDTH);
    check_status();
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // table set-up

  // Sequence loops take their counts from here, so that the simulator keeps
  // them as loops rather than copying their bodies once per pass.
  int count_offset = 0;

  function automatic int count_of(input int count);
    return count + count_offset;
  endfunction

  // a row of sixteen different drives
  task automatic setup_row(input int row);
    logic [7:0] drives [16];
    int count;
    logic [7:0] candidate;
    bit clash;
    count = 0;
    while (count < 16) begin
      candidate = 8'(test_random());
      clash = 1'b0;
      for (int i = 0; i < count; i++) begin
        if (drives[i] == candidate) clash = 1'b1;
      end
      if (!clash) begin
        drives[count] = candidate;
        count++;
      end
    end
    write_row(row, drives);
  endtask

  task automatic write_row(input int row, input logic [7:0] drives [16]);
    logic [31:0] word;
    logic [7:0] spare_drive;
    for (int w = 0; w < count_of(8); w++) begin
      word = {drives[2*w + 1], 8'(test_random()), drives[2*w], 8'(test_random())};
      reg_write_word(12'h800 + 12'(8 * row + w), word);
    end
    spare_drive = 8'(test_random());
    reg_write_word(12'h400 + 12'(row), {16'(test_random()), spare_drive, 8'(test_random())});
    reg_write_word(12'h500 + 12'(row), {16'(test_random()), spare_drive ^ 8'(1 + test_random() % 255),
                                        8'(test_random())});
  endtask

  function automatic logic [7:0] row_drive(input int row, input int position);
    logic [31:0] word;
    word = shadow_perm[8 * row + position / 2];
    return position % 2 == 1 ? word[31:24] : word[15:8];
  endfunction

  task automatic set_width(input int width);
    reg_write_word(ADDR_WIDTH, 32'(width));
  endtask

  task automatic set_enable(input bit enable);
    reg_write_word(ADDR_CTRL, {31'(test_random()), enable});
  endtask

  // ------------------------------------------------------------------
  // stripes

  function automatic int new_stripe(input int row, input int fail_count, input logic [7:0] fail_a,
                                    input logic [7:0] fail_b, input int policy);
    int stripe;
    stripe = stripe_count;
    stripe_count++;
    if (stripe_count >= MAX_STRIPES) begin
      fail("bench: too many stripes");
      stripe_count = 0;
    end
    stripe_number[stripe] = {stripe_high_base + 24'(stripe) * 24'h9E3779, 8'(row)};
    stripe_fail_a[stripe] = fail_a;
    stripe_fail_b[stripe] = fail_b;
    stripe_fail_count[stripe] = 2'(fail_count);
    stripe_policy[stripe] = policy;
    stripe_stream[stripe] = int'(test_random() % 2);
    stripe_state[stripe] = STATE_QUEUED;
    stripe_reference_base[stripe] = -1;
    stripe_reference_info[stripe] = '0;
    stripe_slot[stripe] = -1;
    return stripe;
  endfunction

  // a drive that is at no position below the width
  function automatic logic [7:0] absent_drive(input int row, input int width);
    logic [7:0] candidate;
    bit clash;
    forever begin
      candidate = 8'(test_random());
      clash = 1'b0;
      for (int e = 0; e < width; e++) begin
        if (row_drive(row, e) == candidate) clash = 1'b1;
      end
      if (!clash) return candidate;
    end
  endfunction

  function automatic int loss_stripe(input int row, input int width, input int kind, input int policy);
    int x;
    int y;
    logic [7:0] first;
    logic [7:0] second;
    int count;
    x = test_range(0, width - 3);
    y = width > 4 ? test_range(0, width - 4) : 0;
    if (y >= x) y++;
    if (width == 4 && kind == KIND_TWO_DATA) begin
      x = 0;
      y = 1;
    end
    count = 2;
    case (kind)
      KIND_DATA: begin
        first = row_drive(row, x);
        second = 8'(test_random());
        count = 1;
      end
      KIND_TWO_DATA: begin
        first = row_drive(row, x);
        second = row_drive(row, y);
      end
      KIND_DATA_P: begin
        first = row_drive(row, x);
        second = row_drive(row, width - 2);
      end
      KIND_DATA_Q: begin
        first = row_drive(row, x);
        second = row_drive(row, width - 1);
      end
      KIND_P: begin
        first = row_drive(row, width - 2);
        second = absent_drive(row, width);
      end
      KIND_Q: begin
        first = row_drive(row, width - 1);
        second = 8'(test_random());
        count = 1;
      end
      KIND_P_Q: begin
        first = row_drive(row, width - 2);
        second = row_drive(row, width - 1);
      end
      KIND_NONE: begin
        first = absent_drive(row, width);
        second = absent_drive(row, width);
        count = 1 + int'(test_random() % 2);
      end
      KIND_DATA_BY_B: begin
        first = absent_drive(row, width);
        second = row_drive(row, x);
      end
      default: begin
        first = row_drive(row, x);
        second = first;
      end
    endcase
    if (count == 2 && kind != KIND_DATA_BY_B && test_random() % 2 == 1) begin
      return new_stripe(row, count, second, first, policy);
    end
    return new_stripe(row, count, first, second, policy);
  endfunction

  task automatic send(input int stripe);
    desc_queue.push_back(stripe);
  endtask

  function automatic bit engine_quiet();
    return desc_queue.size() == 0 && (!desc_valid || desc_taken) && open_stripes == 0 && outstanding.size() == 0
           && script0.size() == 0 && script1.size() == 0 && !stream_busy[0] && !stream_busy[1];
  endfunction

  task automatic wait_quiet(input int limit, input string what);
    int waited;
    waited = 0;
    while (!engine_quiet()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s not finished after %0d cycles: %0d stripes open, %0d reads outstanding, %0d descriptors queued",
                       what, limit, open_stripes, outstanding.size(), desc_queue.size()));
        finish_run();
      end
    end
    repeat (8) @(posedge core_clk);
  endtask

  task automatic wait_requested(input int stripe, input int limit);
    int waited;
    waited = 0;
    while (stripe_state[stripe] < STATE_REQUESTED && !(stripe_state[stripe] >= STATE_ACCEPTED && stripe_status[stripe] != STATUS_REBUILT)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("read requests of stripe %h not all seen after %0d cycles", stripe_number[stripe], limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic core_reset_bench_state();
    core_reset_count++;
    core_reset_seen = 1'b1;
    core_reset_time = $realtime;
    for (int stripe = 0; stripe < stripe_count; stripe++) begin
      if (stripe_state[stripe] >= STATE_ACCEPTED && stripe_state[stripe] < STATE_COMPLETED) begin
        stripe_state[stripe] = STATE_DROPPED;
      end
    end
    foreach (outstanding[i]) begin
      read_old[outstanding[i]] = 1'b1;
    end
    request_key_map.delete();
    spare_key_map.delete();
    completion_map.delete();
    request_current = -1;
    for (int s = 0; s < 64; s++) begin
      slot_owner[s] = -1;
      slot_free_cycle[s] = cycle;
    end
    last_slice = -1;
    last_admitted = -1;
    completed_since_reset = '0;
    dropped_since_reset = '0;
    pending_admission = 0;
    definitely_busy_slots = 0;
    possibly_busy_slots = 0;
    open_stripes = 0;
    shadow_enable = 1'b0;
    shadow_width = 5'd16;
    for (int k = 0; k < 4; k++) begin
      history_busy[k] = 0;
      history_slots[k] = 0;
      history_open[k] = 0;
      history_completed[k] = '0;
      history_dropped[k] = '0;
    end
  endtask

  // asserted between edges, after the inputs of the cycle have changed
  task automatic assert_core_reset();
    @(posedge core_clk);
    #(core_period_ns * 0.4);
    core_rst_n = 1'b0;
    core_reset_bench_state();
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b1;
  endtask

  // Gate-level runs start in any state, so the design's own assertions wait
  // until both resets have held the logic for some cycles.
  initial begin
    $assertoff;
  end

  task automatic power_up();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    checks_armed = 1'b1;
    repeat (8) @(posedge reg_clk);
    #(1.7);
    $asserton;
    reg_rst_n = 1'b1;
    release_core_reset();
    wait_cycles(6);
  endtask

  // ------------------------------------------------------------------
  // reference cases

  // keys by which the bench tells a case's transfers from those of other open stripes
  function automatic void reference_keys(input int base, output logic [47:0] keys [4], output int count);
    logic [255:0] row_word;
    logic [255:0] info;
    logic [15:0] entry;
    int width;
    int first;
    row_word = reference_words[base];
    info = reference_words[base + 1];
    width = int'(info[54:50]);
    count = 0;
    keys[count] = {16'h0003, info[31:0]};
    count++;
    first = -1;
    for (int e = 0; e < 16 && e < width; e++) begin
      entry = row_word[16*e +: 16];
      if (first < 0 && !(entry[15:8] == info[39:32] || (info[49:48] == 2'd2 && entry[15:8] == info[47:40]))) begin
        first = e;
      end
    end
    if (first >= 0) begin
      entry = row_word[16*first +: 16];
      keys[count] = {8'h01, entry[15:8], info[31:8], entry[7:0]};
      count++;
    end
    keys[count] = {8'h02, info[79:72], info[31:8], info[71:64]};
    count++;
    keys[count] = {8'h02, info[95:88], info[31:8], info[87:80]};
    count++;
  endfunction

  task automatic run_reference_cases();
    int file;
    int cases;
    int index;
    int stripe;
    int lost;
    int key_count;
    bit clash;
    logic [255:0] row_word;
    logic [255:0] info;
    logic [7:0] row;
    logic [47:0] keys [4];
    int case_base [$];
    bit batch_keys [logic [47:0]];
    file = $fopen("tests/cases/ref_cases.hex", "r");
    if (file == 0) begin
      fail("tests/cases/ref_cases.hex is missing: the reference model's cases cannot be checked");
      return;
    end
    $fclose(file);
    $readmemh("tests/cases/ref_cases.hex", reference_words);
    if (reference_words[0] === {256{1'b1}} || $isunknown(reference_words[0][15:0])) begin
      fail("tests/cases/ref_cases.hex holds no case count");
      return;
    end
    cases = int'(reference_words[0][15:0]);
    index = 1;
    for (int c = 0; c < cases; c++) begin
      if (index + 2 > REF_WORDS) begin
        fail("tests/cases/ref_cases.hex ends inside a case");
        return;
      end
      lost = int'(reference_words[index + 1][99:98]);
      if ($isunknown(reference_words[index]) || $isunknown(reference_words[index + 1]) || index + 2 + 32 * lost > REF_WORDS
          || $isunknown(reference_words[index + 1 + 32 * lost])) begin
        fail($sformatf("tests/cases/ref_cases.hex case %0d is not complete", c));
        return;
      end
      case_base.push_back(index);
      index = index + 2 + 32 * lost;
    end
    $display("reference cases: %0d", cases);
    drive_mode = MODE_INORDER;
    auto_script = 1'b0;

    // cases of one width run together, each in its own table row
    for (int width = 0; width < count_of(32); width++) begin
      batch_keys.delete();
      foreach (case_base[c]) begin
        info = reference_words[case_base[c] + 1];
        if (int'(info[54:50]) != width) begin
          continue;
        end
        reference_keys(case_base[c], keys, key_count);
        clash = 1'b0;
        for (int k = 0; k < key_count; k++) begin
          if (batch_keys.exists(keys[k])) clash = 1'b1;
        end
        if (clash || batch_keys.size() == 0) begin
          wait_quiet(40000, "reference cases");
          batch_keys.delete();
          if (int'(shadow_width) != width) begin
            set_width(width);
          end
        end
        for (int k = 0; k < key_count; k++) begin
          batch_keys[keys[k]] = 1'b1;
        end
        row_word = reference_words[case_base[c]];
        row = info[7:0];
        for (int w = 0; w < count_of(8); w++) begin
          reg_write_word(12'h800 + 12'(8 * row + w), row_word[32*w +: 32]);
        end
        reg_write_word(12'h400 + 12'(row), {16'h0, info[79:64]});
        reg_write_word(12'h500 + 12'(row), {16'h0, info[95:80]});
        stripe = new_stripe(int'(row), int'(info[49:48]), info[39:32], info[47:40], POLICY_ASCENDING);
        stripe_number[stripe] = info[31:0];
        stripe_reference_base[stripe] = case_base[c] + 2;
        stripe_reference_info[stripe] = info;
        send(stripe);
      end
    end
    wait_quiet(40000, "reference cases");
    set_width(16);
  endtask

  // ------------------------------------------------------------------
  // runs

  int rows [$];

  task automatic setup_rows(input int count);
    int row;
    bit used [256];
    for (int r = 0; r < 256; r++) begin
      used[r] = 1'b0;
    end
    rows.delete();
    while (rows.size() < count) begin
      row = int'(test_random() % 256);
      if (!used[row]) begin
        used[row] = 1'b1;
        rows.push_back(row);
        setup_row(row);
      end
    end
  endtask

  // a row that no stripe of the run uses
  function automatic int spare_row();
    int row;
    bit clash;
    forever begin
      row = int'(test_random() % 255);
      clash = 1'b0;
      foreach (rows[i]) begin
        if (rows[i] == row || rows[i] == row + 1) clash = 1'b1;
      end
      if (!clash) return row;
    end
  endfunction

  function automatic int random_row();
    return rows[test_random() % rows.size()];
  endfunction

  function automatic int rebuild_kind();
    return int'(test_random() % 7);
  endfunction

  task automatic end_of_run();
    cpl_ready_percent = 100;
    rdreq_ready_percent = 100;
    spare_ready_percent[0] = 100;
    spare_ready_percent[1] = 100;
    stall_per_mille = 0;
    spare_hold[0] = 1'b0;
    spare_hold[1] = 1'b0;
    cpl_hold = 1'b0;
    if (drive_mode == MODE_HOLD) begin
      drive_mode = MODE_INORDER;
    end
    wait_quiet(40000, "traffic");
    wait_cycles(40);
    check_status();
    check_counters();
    check_register(ADDR_CTRL);
    check_register(ADDR_WIDTH);
    for (int i = 0; i < stripe_count; i++) begin
      if (stripe_state[i] != STATE_COMPLETED && stripe_state[i] != STATE_DROPPED) begin
        fail($sformatf("stripe %h never completed", stripe_number[i]));
      end
    end
    finish_run();
  endtask

  task automatic run_workload();
    int stripe;
    real rate;
    setup_rows(32);
    set_width(16);
    set_enable(1'b1);
    drive_mode = MODE_INORDER;
    for (int i = 0; i < stripe_target; i++) begin
      stripe = loss_stripe(random_row(), 16, (i % 16 == 15) ? KIND_NONE : rebuild_kind(), POLICY_ASCENDING);
      send(stripe);
    end
    wait_quiet(200000, "workload");
    rate = real'(beats_taken) / real'(last_beat_cycle - first_beat_cycle + 1);
    $display("FIGURE rebuild_beats_per_cycle %0.3f", rate);
    $display("FIGURE cycles %0d", last_beat_cycle - first_beat_cycle + 1);
    end_of_run();
  endtask

  task automatic run_idle();
    realtime start;
    setup_rows(4);
    set_width(12);
    set_enable(1'b1);
    check_status();
    drive_mode = MODE_INORDER;
    start = $realtime;
    $display("FIGURE idle_start_ns %0.1f", start);
    for (int i = 0; i < 3000; i++) begin
      @(posedge core_clk);
      #(core_sample_ns + 0.01);
      if (cpl_valid !== 1'b0 || rdreq_valid !== 1'b0 || spare0_valid !== 1'b0 || spare1_valid !== 1'b0) begin
        fail("an output offers a transfer while the engine is idle");
      end
      if (desc_ready !== 1'b1 && i > 20) begin
        fail("desc_ready low while the engine is idle and enabled");
      end
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    check_status();
    check_counters();
    end_of_run();
  endtask

  task automatic run_losses();
    int widths [4];
    int stripe;
    int policy;
    widths[0] = 4;
    widths[1] = 5;
    widths[2] = 9;
    widths[3] = 16;
    setup_rows(8);
    set_enable(1'b1);
    drive_mode = MODE_SCRIPT;
    auto_script = 1'b1;
    for (int w = 0; w < count_of(4); w++) begin
      set_width(widths[w]);
      for (int round = 0; round < count_of(2); round++) begin
        for (int kind = 0; kind < count_of(7); kind++) begin
          policy = round == 0 ? POLICY_P_FIRST : POLICY_Q_FIRST;
          if ((kind + w) % 3 == 2) begin
            policy = round == 0 ? POLICY_ROW_PAIRS : POLICY_ROW_PAIRS_DESCENDING;
          end
          if ((kind + w) % 3 == 1 && round == 1) begin
            policy = POLICY_DESCENDING;
          end
          stripe = loss_stripe(rows[(kind + round) % rows.size()], widths[w], kind, policy);
          send(stripe);
        end
        wait_quiet(40000, "losses");
      end
    end
    set_width(16);
    run_reference_cases();
    end_of_run();
  endtask

  task automatic run_crossing();
    int lists [2][$];
    int half;
    int a;
    int b;
    int widths [2];
    int stripe_list [$];
    widths[0] = 6;
    widths[1] = 10;
    setup_rows(8);
    set_enable(1'b1);
    auto_script = 1'b0;
    for (int round = 0; round < count_of(2); round++) begin
      set_width(widths[round]);
      drive_mode = MODE_HOLD;
      stripe_list.delete();
      for (int i = 0; i < count_of(8); i++) begin
        stripe_list.push_back(loss_stripe(rows[i], widths[round], KIND_DATA, POLICY_ASCENDING));
        send(stripe_list[i]);
      end
      foreach (stripe_list[i]) begin
        wait_requested(stripe_list[i], 4000);
      end
      lists[0].delete();
      lists[1].delete();
      foreach (stripe_list[i]) begin
        for (int k = 0; k < stripe_survivor_count[stripe_list[i]]; k++) begin
          if (stripe_slot[stripe_list[i]] / 16 < 2) begin
            lists[stripe_slot[stripe_list[i]] / 16].push_back(stripe_read_id[stripe_list[i]][stripe_survivors[stripe_list[i]][k]]);
          end
        end
      end
      if (lists[0].size() == 0 || lists[1].size() == 0) begin
        fail("crossing run found no strips in slice 0 or slice 1");
      end

      // stream 0 alternates slice 0 and slice 1 beats, stream 1 slice 1 and slice 0
      half = lists[0].size() < lists[1].size() ? lists[0].size() / 2 : lists[1].size() / 2;
      for (int i = 0; i < half; i++) begin
        a = lists[0][i];
        b = lists[1][i];
        for (int beat = 0; beat < 32; beat++) begin
          push_script(0, a, beat);
          push_script(0, b, beat);
        end
        a = lists[1][half + i];
        b = lists[0][half + i];
        for (int beat = 0; beat < 32; beat++) begin
          push_script(1, a, beat);
          push_script(1, b, beat);
        end
      end
      drive_mode = MODE_SCRIPT;
      while (script0.size() > 0 || script1.size() > 0 || stream_busy[0] || stream_busy[1]) begin
        @(posedge core_clk);
      end
      drive_mode = MODE_INORDER;
      wait_quiet(20000, "crossing");
    end

    // Three stripes in each slice, their beats shuffled together, so that
    // the slice's input FIFO fills with beats of different slots and of the P
    // and data strips. Stream 1 holds back the last beat of one stripe while
    // stream 0 keeps the slice, so that stripe's count is one short until
    // stream 0 lets go. Spare writes are held meanwhile, so that the three
    // slots finish close together against a full spare path.
    set_width(8);
    drive_mode = MODE_HOLD;
    stripe_list.delete();
    for (int i = 0; i < count_of(12); i++) begin
      stripe_list.push_back(loss_stripe(rows[i % rows.size()], 8, rebuild_kind(), POLICY_ASCENDING));
      send(stripe_list[i]);
    end
    foreach (stripe_list[i]) begin
      wait_requested(stripe_list[i], 4000);
    end
    spare_hold[0] = 1'b1;
    spare_hold[1] = 1'b1;
    for (int slice = 0; slice < count_of(4); slice++) begin
      int items [$];
      int held_stripe;
      int held_item;
      int swap;
      int other;
      items.delete();
      held_stripe = -1;
      foreach (stripe_list[i]) begin
        if (stripe_slot[stripe_list[i]] / 16 == slice) begin
          if (held_stripe < 0) held_stripe = stripe_list[i];
          for (int k = 0; k < stripe_survivor_count[stripe_list[i]]; k++) begin
            for (int beat = 0; beat < 32; beat++) begin
              items.push_back(32 * stripe_read_id[stripe_list[i]][stripe_survivors[stripe_list[i]][k]] + beat);
            end
          end
        end
      end
      if (held_stripe < 0) begin
        fail($sformatf("crossing run found no stripe in slice %0d", slice));
        continue;
      end
      for (int i = items.size() - 1; i > 0; i--) begin
        other = int'(test_random() % (i + 1));
        swap = items[i];
        items[i] = items[other];
        items[other] = swap;
      end
      held_item = -1;
      for (int i = items.size() - 1; i >= 0 && held_item < 0; i--) begin
        if (read_stripe[items[i] / 32] == held_stripe) begin
          held_item = items[i];
          items.delete(i);
        end
      end
      foreach (items[i]) begin
        push_script(0, items[i] / 32, items[i] % 32);
      end
      push_script(1, held_item / 32, held_item % 32);
      drive_mode = MODE_SCRIPT;
      while (script0.size() > 0 || script1.size() > 0 || stream_busy[0] || stream_busy[1]) begin
        @(posedge core_clk);
      end
      drive_mode = MODE_HOLD;
    end
    wait_cycles(200);
    spare_hold[0] = 1'b0;
    wait_cycles(150);
    spare_hold[1] = 1'b0;
    drive_mode = MODE_INORDER;
    wait_quiet(20000, "crossing");
    end_of_run();
  endtask

  task automatic run_stream_drain();
    int stripe_list [$];
    int count;
    int allowed;
    setup_rows(12);
    set_width(16);
    set_enable(1'b1);
    auto_script = 1'b0;
    for (int round = 0; round < count_of(2); round++) begin
      drive_mode = MODE_HOLD;
      stripe_list.delete();
      for (int i = 0; i < count_of(9); i++) begin
        stripe_list.push_back(loss_stripe(rows[i], 16, i % 2 == 0 ? KIND_DATA : KIND_TWO_DATA, POLICY_ASCENDING));
        send(stripe_list[i]);
      end
      foreach (stripe_list[i]) begin
        wait_requested(stripe_list[i], 4000);
      end

      // every strip of slice 0 in order on stream 0, back to back
      count = 0;
      gapless_strict_beats = 0;
      foreach (stripe_list[i]) begin
        if (stripe_slot[stripe_list[i]] / 16 == 0) begin
          if (count == 0) begin
            gapless_strict_beats = 32 * stripe_survivor_count[stripe_list[i]];
          end
          for (int k = 0; k < stripe_survivor_count[stripe_list[i]]; k++) begin
            for (int beat = 0; beat < 32; beat++) begin
              push_script(0, stripe_read_id[stripe_list[i]][stripe_survivors[stripe_list[i]][k]], beat);
            end
          end
          count++;
        end
      end
      if (count < 2) begin
        fail($sformatf("stream_drain run has %0d stripes in slice 0, expected at least 2", count));
      end

      // the second round leaves gaps so that drains meet folds in the banks
      rdata_gap_percent = round == 0 ? 0 : 25;
      gapless_active = round == 0;
      gapless_beats = 0;
      gapless_gaps = 0;
      gapless_strict_gaps = 0;
      drive_mode = MODE_SCRIPT;
      while (script0.size() > 0 || stream_busy[0]) begin
        @(posedge core_clk);
      end
      gapless_active = 1'b0;
      // The first stripe's strips must pass without a gap. Each later stripe
      // follows a solve command, which takes one cycle of the channel. The beat
      // behind the command then reaches its bank two cycles after the beat
      // before it, which writes that bank in that cycle half of the time, so a
      // command costs at most two cycles.
      if (round == 0) begin
        allowed = 2 * (count - 1);
        $display("stream_drain: %0d beats into slice 0, %0d ready gaps, %0d within the first stripe",
                 gapless_beats, gapless_gaps, gapless_strict_gaps);
        if (gapless_strict_gaps > 0) begin
          fail($sformatf("slice 0 left %0d ready gaps within the first %0d beats of one stripe in order",
                         gapless_strict_gaps, gapless_strict_beats));
        end
        if (gapless_gaps > allowed) begin
          fail($sformatf("slice 0 took %0d beats with %0d ready gaps, at most %0d expected",
                         gapless_beats, gapless_gaps, allowed));
        end
      end
      rdata_gap_percent = 0;
      drive_mode = MODE_INORDER;
      wait_quiet(20000, "stream_drain");
    end
    end_of_run();
  endtask

  task automatic run_backpressure();
    int stripe;
    setup_rows(16);
    set_width(10);
    set_enable(1'b1);
    drive_mode = MODE_RANDOM;
    rdata_gap_percent = 15;
    cpl_ready_percent = 60;
    rdreq_ready_percent = 50;
    spare_ready_percent[0] = 40;
    spare_ready_percent[1] = 70;
    stall_per_mille = 4;
    stall_longest = 300;
    desc_gap_percent = 30;
    for (int i = 0; i < count_of(40); i++) begin
      stripe = loss_stripe(random_row(), 10, i % 9 == 8 ? KIND_NONE : rebuild_kind(), POLICY_ASCENDING);
      send(stripe);
    end
    wait_cycles(1500);

    // completions held back while stripes finish
    cpl_hold = 1'b1;
    wait_cycles(900);
    cpl_hold = 1'b0;

    // spare writes held back across the last drains
    while (outstanding.size() > 0 || desc_queue.size() > 0 || pending_admission > 0) begin
      @(posedge core_clk);
    end
    spare_hold[0] = 1'b1;
    spare_hold[1] = 1'b1;
    wait_cycles(700);
    spare_hold[0] = 1'b0;
    wait_cycles(300);
    spare_hold[1] = 1'b0;
    wait_quiet(30000, "backpressure");

    // one stripe into a single slice with its spare stream held
    stripe = loss_stripe(random_row(), 10, KIND_TWO_DATA, POLICY_ASCENDING);
    spare_hold[0] = 1'b1;
    spare_hold[1] = 1'b1;
    send(stripe);
    wait_requested(stripe, 4000);
    while (outstanding.size() > 0) begin
      @(posedge core_clk);
    end
    wait_cycles(500);
    end_of_run();
  endtask

  // The drive side returns every old beat but one, and that one while the
  // enable write is in flight, with descriptors waiting at the port. The beat
  // is taken while its slot is free, so it must be dropped and counted even
  // though the next admission reuses that slot (slice 0, slot 0).
  task automatic stale_beat_across_enable();
    int kept_read;
    int kept_beat;
    int kept_slot;
    int fresh;
    logic [31:0] free_beats;
    kept_read = -1;
    kept_beat = -1;
    foreach (outstanding[i]) begin
      free_beats = read_remaining[outstanding[i]] & ~read_offered[outstanding[i]];
      if (free_beats != 0 && (kept_read < 0 || read_tag[outstanding[i]][9:4] == 6'd0)) begin
        kept_read = outstanding[i];
        kept_beat = lowest_bit_of(free_beats);
      end
    end
    if (kept_read < 0) begin
      fail("no old read outstanding after the core reset");
      return;
    end
    kept_slot = int'(read_tag[kept_read][9:4]);
    if (kept_slot != 0) begin
      fail($sformatf("bench: no old read of slice 0, slot 0 is outstanding, only of slot %0d", kept_slot));
    end
    foreach (outstanding[i]) begin
      free_beats = read_remaining[outstanding[i]] & ~read_offered[outstanding[i]];
      for (int beat = 0; beat < 32; beat++) begin
        if (free_beats[beat] && !(outstanding[i] == kept_read && beat == kept_beat)) begin
          push_script(beat % 2, outstanding[i], beat);
        end
      end
    end
    drive_mode = MODE_SCRIPT;
    while (script0.size() > 0 || script1.size() > 0 || stream_busy[0] || stream_busy[1]) begin
      @(posedge core_clk);
    end
    check_counters();

    fresh = loss_stripe(random_row(), 6, KIND_TWO_DATA, POLICY_ASCENDING);
    send(fresh);
    fork
      begin
        set_enable(1'b1);
      end
      begin
        @(posedge reg_req);
        push_script(0, kept_read, kept_beat);
        while (read_remaining[kept_read][kept_beat]) begin
          if (desc_ready === 1'b1 || last_slice >= 0) begin
            fail("bench: the engine was enabled before the old beat was taken");
          end
          @(posedge core_clk);
        end
      end
    join
    $display("core_reset: old beat %0d of slice %0d slot %0d position %0d returned during the enable write",
             kept_beat, kept_slot / 16, kept_slot % 16, read_tag[kept_read][3:0]);
    drive_mode = MODE_INORDER;
    wait_quiet(30000, "stripes after the enable write");
    check_counters();
    if (stripe_state[fresh] != STATE_COMPLETED) begin
      fail("the stripe sent after the enable write did not complete");
    end
  endtask

  task automatic run_core_reset();
    int held;
    setup_rows(16);
    set_width(6);
    set_enable(1'b1);
    drive_mode = MODE_RANDOM;
    rdreq_ready_percent = 20;

    // more stripes than slots, so that a descriptor waits at the port
    for (int i = 0; i < count_of(76); i++) begin
      send(loss_stripe(random_row(), 6, rebuild_kind(), POLICY_ASCENDING));
    end
    while (completed_since_reset < 3) begin
      @(posedge core_clk);
    end

    // with test_mode high both resets leave the logic running
    @(posedge core_clk);
    #(core_period_ns * 0.4);
    test_mode = 1'b1;
    wait_cycles(2);
    #(core_period_ns * 0.4);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(6);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_cycles(8);
    #(core_period_ns * 0.4);
    test_mode = 1'b0;
    check_register(ADDR_CTRL);
    check_register(ADDR_WIDTH);
    check_counters();
    while (completed_since_reset < 6) begin
      @(posedge core_clk);
    end

    // a CTRL write that sets enable is in flight when the core reset hits
    held = -1;
    fork
      begin
        reg_write_word(ADDR_CTRL, 32'h1);
      end
      begin
        @(posedge reg_req);
        @(posedge core_clk);
        #(core_period_ns * 0.4);
        $display("core_reset: valids at the reset desc %b rdata %b%b", desc_valid && !desc_taken,
                 rdata0_valid, rdata1_valid);
        if (desc_valid && !desc_taken) begin
          held = desc_queue[0];
        end
        core_rst_n = 1'b0;
        core_reset_bench_state();
        drive_mode = MODE_HOLD;
        wait_cycles(6);
        release_core_reset();
      end
    join
    rdreq_ready_percent = 100;
    check_register(ADDR_CTRL);
    check_status();
    stale_beat_across_enable();

    // old beats keep arriving and are dropped while the engine is disabled
    while (outstanding.size() > 0 || stream_busy[0] || stream_busy[1]) begin
      @(posedge core_clk);
    end
    wait_cycles(20);
    check_counters();
    $display("core_reset: %0d beats dropped", dropped_since_reset);
    if (dropped_since_reset == 0) begin
      fail("no old beat arrived after the core reset");
    end
    for (int i = 0; i < count_of(12); i++) begin
      check_register(12'h800 + 12'(8 * rows[i] + i % 8));
    end
    check_register(12'h400 + 12'(rows[0]));
    check_register(12'h500 + 12'(rows[1]));

    // a second reset, with an access in the first reg_clk cycle after it ends
    set_width(9);
    assert_core_reset();
    wait_cycles(5);
    release_core_reset();
    check_register(ADDR_WIDTH);
    check_register(ADDR_CTRL);
    check_counters();

    // re-enabled: the waiting descriptors and fresh stripes run end to end
    set_width(6);
    set_enable(1'b1);
    drive_mode = MODE_INORDER;
    for (int i = 0; i < count_of(8); i++) begin
      send(loss_stripe(random_row(), 6, rebuild_kind(), POLICY_ASCENDING));
    end
    wait_quiet(30000, "stripes after the core reset");
    if (held < 0) begin
      fail("no descriptor was waiting at the port when the core reset was asserted");
    end else if (stripe_state[held] != STATE_COMPLETED) begin
      fail("the descriptor offered across the core reset did not complete");
    end
    end_of_run();
  endtask

  task automatic run_reg_reset();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [11:0] address;
    int taken_before;
    int unused_row;
    setup_rows(16);
    set_width(12);
    set_enable(1'b1);
    drive_mode = MODE_RANDOM;
    for (int i = 0; i < count_of(32); i++) begin
      send(loss_stripe(random_row(), 12, rebuild_kind(), POLICY_ASCENDING));
    end
    wait_cycles(800);
    unused_row = spare_row();
    for (int attempt = 0; attempt < count_of(2); attempt++) begin
      // a spare-map write in flight when reg_rst_n falls
      address = 12'h500 + 12'(unused_row + attempt);
      old_value = shadow_spare[1][8'(unused_row + attempt)];
      value = test_random();
      reg_drive_point();
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = address;
      reg_wdata = value;
      if (attempt == 1) begin
        for (int waited = 0; reg_ack !== 1'b1; waited++) begin
          if (waited > 100) begin
            fail("register write not acknowledged old_value reg_rst_n");
            finish_run();
          end
          reg_drive_point();
        end
      end else begin
        reg_drive_point();
      end
      #(0.6);
      reg_rst_n = 1'b0;
      taken_before = beats_taken;
      #(0.3);
      if (reg_ack !== 1'b0) begin
        fail("reg_ack high after reg_rst_n fell");
      end
      reg_req = 1'b0;
      repeat (5) begin
        reg_drive_point();
        reg_sample_point();
        if (reg_ack !== 1'b0) begin
          fail("reg_ack high while reg_rst_n is asserted");
        end
      end
      reg_rst_n = 1'b1;
      if (beats_taken == taken_before) begin
        fail("the core stopped while the register port was in reset");
      end

      // first access right after the release: the word is old or new, never other
      reg_read_word(address, shadow_spare[1][8'(unused_row + attempt)]);
      if (shadow_spare[1][8'(unused_row + attempt)] !== old_value
          && shadow_spare[1][8'(unused_row + attempt)] !== value) begin
        fail($sformatf("spare map word written across reg_rst_n reads %h, expected %h or %h",
                       shadow_spare[1][8'(unused_row + attempt)], old_value, value));
      end
      check_register(ADDR_CTRL);
      check_register(ADDR_WIDTH);
      check_register(12'h800 + 12'(8 * rows[1] + 3));
      check_register(12'h400 + 12'(rows[2]));
      check_status();
      wait_cycles(300);
    end
    end_of_run();
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [11:0] address;
    int busy_rows [$];
    int free_rows [$];
    int row;
    bit used [256];
    check_reset_values();

    // unused bits and read-only registers
    reg_write_word(ADDR_CTRL, 32'hFFFF_FFFE);
    check_register(ADDR_CTRL);
    reg_write_word(ADDR_WIDTH, 32'hFFFF_FFE9);
    check_register(ADDR_WIDTH);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write_word(ADDR_DROPPED, 32'h1234_5678);
    reg_write_word(ADDR_COMPLETED, 32'h8765_4321);
    check_status();
    check_counters();
    for (int i = 0; i < count_of(10); i++) begin
      address = i < 5 ? 12'h005 + 12'(test_random() % 12'h3FB) : 12'h600 + 12'(test_random() % 12'h200);
      if (i == 0) address = 12'h005;
      if (i == 5) address = 12'h7FF;
      reg_write_word(address, test_random() | 32'h1);
      check_register(address);
    end

    // traffic on some rows while others are written and read back
    for (int r = 0; r < 256; r++) begin
      used[r] = 1'b0;
    end
    while (busy_rows.size() < 8) begin
      row = int'(test_random() % 256);
      if (!used[row]) begin
        used[row] = 1'b1;
        busy_rows.push_back(row);
        setup_row(row);
      end
    end
    while (free_rows.size() < 6) begin
      row = int'(test_random() % 256);
      if (!used[row]) begin
        used[row] = 1'b1;
        free_rows.push_back(row);
      end
    end
    set_width(14);
    set_enable(1'b1);
    drive_mode = MODE_RANDOM;
    rdata_gap_percent = 10;
    for (int i = 0; i < count_of(36); i++) begin
      send(loss_stripe(busy_rows[test_random() % busy_rows.size()], 14, rebuild_kind(), POLICY_ASCENDING));
    end
    foreach (free_rows[i]) begin
      setup_row(free_rows[i]);
      for (int w = 0; w < count_of(8); w++) begin
        check_register(12'h800 + 12'(8 * free_rows[i] + w));
      end
      check_register(12'h400 + 12'(free_rows[i]));
      check_register(12'h500 + 12'(free_rows[i]));
      check_status();
      check_counters();
    end

    // the rows written during traffic now carry stripes
    foreach (free_rows[i]) begin
      send(loss_stripe(free_rows[i], 14, rebuild_kind(), POLICY_ASCENDING));
    end
    wait_quiet(40000, "traffic on the rows written during traffic");

    // a slow host that holds reg_req after reg_ack and changes the fields
    rdata_gap_percent = 0;
    agent_linger = 8;
    reg_write_word(ADDR_WIDTH, 32'd12);
    check_register(ADDR_WIDTH);
    check_register(12'h800 + 12'(8 * free_rows[0]));
    reg_write_word(12'h400 + 12'(free_rows[1]), test_random());
    check_register(12'h400 + 12'(free_rows[1]));
    agent_linger = 0;
    for (int i = 0; i < count_of(4); i++) begin
      check_register(12'h600 + 12'(i));
    end

    register_timing(busy_rows, free_rows);
    end_of_run();
  endtask

  // A register access takes about nine reg_clk cycles. We allow twelve for the
  // synchronizers' phase to each clock.
  localparam int REGISTER_ACCESS_LIMIT = 12;

  // A table access waits at most for the descriptor that the mapper holds.
  // With slots free, rdreq_ready and cpl_ready held high and no completion
  // waiting, that descriptor is mapped and either has its none or error
  // completion taken or issues its W - 2 <= 14 read requests at one a cycle,
  // within 40 core_clk cycles (36 ns, or 8 reg_clk cycles), so a table access
  // is acknowledged within 12 + 8 reg_clk cycles however long the descriptor
  // stream lasts. A none or error descriptor also waits for the completions
  // of stripes that finished before it (interface, Register port); in the
  // stream below one descriptor in four is rebuilt, and the run holds every
  // table access to the same limit.
  localparam int TABLE_ACCESS_LIMIT = 20;

  task automatic register_timing(input int busy_rows [$], input int free_rows [$]);
    int longest_register;
    int longest_table;
    int table_accesses;
    int stripe;
    longest_register = 0;
    longest_table = 0;
    table_accesses = 0;
    for (int i = 0; i < count_of(6); i++) begin
      check_register(i % 2 == 0 ? ADDR_CTRL : ADDR_WIDTH);
      if (agent_cycles > longest_register) longest_register = agent_cycles;
    end

    // A steady stream of descriptors, three in four with status none, keeps
    // a descriptor waiting for the mapper during every table access.
    set_width(10);
    drive_mode = MODE_INORDER;
    desc_gap_percent = 0;
    for (int i = 0; i < count_of(160); i++) begin
      stripe = loss_stripe(busy_rows[i % busy_rows.size()], 10, i % 4 == 3 ? rebuild_kind() : KIND_NONE,
                           POLICY_ASCENDING);
      send(stripe);
    end
    wait_cycles(60);
    for (int i = 0; i < count_of(12); i++) begin
      if (i % 3 == 2) begin
        reg_write_word(12'h800 + 12'(8 * free_rows[i % free_rows.size()] + i % 8), test_random());
      end else begin
        check_register(12'h800 + 12'(8 * busy_rows[i % busy_rows.size()] + i % 8));
      end
      if (desc_queue.size() == 0) begin
        fail("bench: the descriptor stream ended during the table accesses");
      end
      table_accesses++;
      if (agent_cycles > longest_table) longest_table = agent_cycles;
      if (agent_cycles > TABLE_ACCESS_LIMIT) begin
        fail($sformatf("table access acknowledged after %0d reg_clk cycles during a descriptor stream, limit %0d",
                       agent_cycles, TABLE_ACCESS_LIMIT));
      end
    end
    $display("registers: longest register access %0d reg_clk cycles, longest of %0d table accesses during a descriptor stream %0d",
             longest_register, table_accesses, longest_table);
    if (longest_register > REGISTER_ACCESS_LIMIT) begin
      fail($sformatf("register access took %0d reg_clk cycles, limit %0d", longest_register,
                     REGISTER_ACCESS_LIMIT));
    end
  endtask

  task automatic run_outcomes();
    int row;
    int double_row;
    logic [7:0] drives [16];
    int x;
    int y;
    int stripe;
    setup_rows(6);
    set_width(8);

    // a row with a drive at two positions and another at three
    for (int e = 0; e < 16; e++) begin
      drives[e] = 8'(8'hA0 + e);
    end
    drives[5] = drives[1];
    drives[2] = 8'h77;
    drives[4] = 8'h77;
    drives[6] = 8'h77;
    drives[12] = drives[0];
    double_row = spare_row();
    write_row(double_row, drives);
    set_enable(1'b1);
    drive_mode = MODE_RANDOM;
    row = rows[1];

    // error and none
    send(new_stripe(row, 0, row_drive(row, 1), row_drive(row, 2), POLICY_ASCENDING));
    send(new_stripe(row, 3, row_drive(row, 1), row_drive(row, 2), POLICY_ASCENDING));
    send(new_stripe(double_row, 1, 8'h77, 8'h00, POLICY_ASCENDING));
    send(new_stripe(double_row, 2, drives[1], drives[3], POLICY_ASCENDING));
    send(new_stripe(row, 1, absent_drive(row, 8), 8'h00, POLICY_ASCENDING));
    send(new_stripe(row, 2, row_drive(row, 9), row_drive(row, 12), POLICY_ASCENDING));

    // lower position uses spare map 0 whichever field names it
    x = 1;
    y = 5;
    send(new_stripe(rows[2], 2, row_drive(rows[2], y), row_drive(rows[2], x), POLICY_ASCENDING));
    send(new_stripe(rows[3], 2, row_drive(rows[3], x), row_drive(rows[3], y), POLICY_ASCENDING));
    send(new_stripe(rows[4], 2, absent_drive(rows[4], 8), row_drive(rows[4], 3), POLICY_ASCENDING));
    send(new_stripe(rows[5], 2, row_drive(rows[5], 6), row_drive(rows[5], 6), POLICY_ASCENDING));
    send(new_stripe(rows[2], 1, row_drive(rows[2], 7), row_drive(rows[2], 0), POLICY_ASCENDING));
    send(new_stripe(double_row, 1, drives[1], drives[7], POLICY_ASCENDING));
    send(new_stripe(double_row, 2, drives[3], drives[0], POLICY_ASCENDING));
    send(new_stripe(row, 2, row_drive(row, 8), row_drive(row, 7), POLICY_ASCENDING));
    for (int i = 0; i < count_of(10); i++) begin
      stripe = loss_stripe(rows[1 + i % 5], 8, int'(test_random() % KIND_COUNT), POLICY_ASCENDING);
      send(stripe);
    end
    wait_quiet(30000, "outcomes");

    // WIDTH out of range
    for (int k = 0; k < count_of(4); k++) begin
      set_width(k == 0 ? 3 : k == 1 ? 17 : k == 2 ? 0 : 31);
      send(new_stripe(rows[2], 1, row_drive(rows[2], 1), 8'h00, POLICY_ASCENDING));
      send(new_stripe(rows[3], 2, absent_drive(rows[3], 16), absent_drive(rows[3], 16), POLICY_ASCENDING));
      wait_quiet(4000, "width out of range");
    end

    // widths at both ends of the range
    set_width(4);
    for (int i = 0; i < count_of(8); i++) begin
      send(loss_stripe(rows[1 + i % 5], 4, i % 8, POLICY_ASCENDING));
    end
    wait_quiet(20000, "width 4");
    set_width(16);
    for (int i = 0; i < count_of(6); i++) begin
      send(loss_stripe(rows[1 + i % 5], 16, int'(test_random() % KIND_COUNT), POLICY_ASCENDING));
    end
    end_of_run();
  endtask

  task automatic run_random();
    int width;
    int stripes;
    int kind;
    setup_rows(24);
    set_enable(1'b1);
    for (int phase = 0; phase < count_of(4); phase++) begin
      width = test_range(4, 16);
      set_width(width);
      drive_mode = test_random() % 3 == 0 ? MODE_INORDER : test_random() % 2 == 0 ? MODE_SCRIPT : MODE_RANDOM;
      auto_script = drive_mode == MODE_SCRIPT;
      rdata_gap_percent = test_range(0, 40);
      cpl_ready_percent = test_range(30, 100);
      rdreq_ready_percent = test_range(30, 100);
      spare_ready_percent[0] = test_range(30, 100);
      spare_ready_percent[1] = test_range(30, 100);
      stall_per_mille = test_range(0, 3);
      stall_longest = test_range(20, 200);
      desc_gap_percent = test_range(0, 60);
      stripes = test_range(12, 30);
      $display("random phase %0d: width %0d, mode %0d, %0d stripes", phase, width, drive_mode, stripes);
      for (int i = 0; i < stripes; i++) begin
        kind = test_random() % 8 == 0 ? int'(test_random() % KIND_COUNT) : rebuild_kind();
        send(loss_stripe(random_row(), width, kind, int'(test_random() % POLICY_COUNT)));
      end
      wait_quiet(40000, "random phase");
    end
    end_of_run();
  endtask

  // one or two lost strips, with a none or an error descriptor now and then
  function automatic int order_stripe(input int index);
    int row;
    row = random_row();
    if (index % 10 == 7) begin
      return loss_stripe(row, 4, KIND_NONE, POLICY_ASCENDING);
    end
    if (index % 10 == 3) begin
      return new_stripe(row, index % 20 == 3 ? 0 : 3, row_drive(row, 0), row_drive(row, 1), POLICY_ASCENDING);
    end
    return loss_stripe(row, 4, rebuild_kind(), POLICY_ASCENDING);
  endfunction

  // WIDTH 4, reads answered in random order some cycles after the request
  task automatic start_width_4(input int row_count, input int delay_low, input int delay_high);
    setup_rows(row_count);
    set_width(4);
    set_enable(1'b1);
    drive_mode = MODE_INORDER;
    read_delay_low = delay_low;
    read_delay_high = delay_high;
  endtask

  // Completions first held back while stripes finish and then let go, and
  // then taken one in 151 cycles with every slot busy, so that finished
  // stripes wait long
  task automatic run_completion_order();
    start_width_4(16, 0, 20);

    // held back
    cpl_hold = 1'b1;
    for (int i = 0; i < count_of(40); i++) begin
      send(order_stripe(i));
    end
    wait_cycles(1500);
    cpl_hold = 1'b0;
    wait_quiet(20000, "held completions");
    $display("completion_order: longest wait after the last spare write with completions held %0d cycles",
             completion_wait_longest);

    // one completion in 151 cycles
    completion_wait_longest = 0;
    cpl_period = 151;
    for (int i = 0; i < count_of(110); i++) begin
      send(order_stripe(i));
    end
    wait_quiet(40000, "slow completions");
    $display("completion_order: longest wait after the last spare write with one completion in 151 cycles %0d cycles",
             completion_wait_longest);
    cpl_period = 0;
    end_of_run();
  endtask

  // Rebuild rate at WIDTH 4 with two lost strips at random positions. Strips
  // come back in random order 2 to 60 cycles after their requests, and the
  // rate is taken over the middle 60% of the beats.
  task automatic run_throughput_w4();
    int row;
    int x;
    int y;
    int first;
    int last;
    real rate;
    real span;
    start_width_4(32, 2, 60);
    beat_log = 1'b1;
    for (int i = 0; i < count_of(480); i++) begin
      row = random_row();
      x = test_range(0, 3);
      y = test_range(0, 2);
      if (y >= x) y++;
      send(new_stripe(row, 2, row_drive(row, x), row_drive(row, y), POLICY_ASCENDING));
    end
    wait_quiet(200000, "throughput at width 4");
    first = beat_cycles.size() / 5;
    last = beat_cycles.size() - 1 - beat_cycles.size() / 5;
    rate = real'(last - first) / real'(beat_cycles[last] - beat_cycles[first]);
    $display("throughput_w4: %0d beats, beats %0d to %0d in cycles %0d to %0d", beat_cycles.size(), first, last,
             beat_cycles[first], beat_cycles[last]);
    span = 0.0;
    for (int i = 0; i < stripe_count; i++) begin
      span += real'(stripe_written_cycle[i] - stripe_first_spare_cycle[i] + 1) / real'(stripe_count);
    end
    $display("throughput_w4: the 64 spare writes of a stripe span %0.1f cycles on average", span);
    $display("FIGURE w4_two_lost_beats_per_cycle %0.3f", rate);
    if (rate < 1.6) begin
      fail($sformatf("%0.3f beats per cycle at WIDTH 4 with two lost strips, at least 1.6 required", rate));
    end
    end_of_run();
  endtask

  // ------------------------------------------------------------------
  // register port across resets

  // The register side takes an acknowledge only while its synchronized copy
  // of the core's reset reads released. That copy falls two reg_clk edges
  // after the core's, which falls at the first core_clk edge after
  // core_rst_n, so an acknowledge rises at most 10.9 ns after the fall.
  localparam int RESET_ACK_LIMIT = 3;
  localparam real REG_PERIOD_NS = 5.0;

  task automatic manual_request(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    reg_drive_point();
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
  endtask

  // reg_ack seen at a reg_clk edge, timed from that edge
  task automatic manual_acknowledge(input int limit, input string what, output realtime ack_time);
    ack_time = -1.0;
    for (int waited = 0; ack_time < 0.0; waited++) begin
      @(posedge reg_clk);
      #(0.5);
      if (reg_ack === 1'b1) begin
        ack_time = $realtime - 0.5;
      end else if (waited > limit) begin
        fail($sformatf("%s not acknowledged in %0d reg_clk cycles", what, limit));
        finish_run();
      end
    end
  endtask

  task automatic manual_release();
    reg_drive_point();
    reg_req = 1'b0;
    for (int waited = 0; reg_ack !== 1'b0; waited++) begin
      if (waited > 20) begin
        fail("reg_ack stays high after reg_req fell");
        finish_run();
      end
      reg_drive_point();
    end
  endtask

  // A WIDTH write with a core reset coming while it is carried out and
  // acknowledged. An acknowledge after the reset must mean the write was
  // done after it.
  task automatic reset_across_acknowledge();
    realtime fall_time;
    realtime ack_time;
    realtime latest_undone;
    int undone;
    int repeated;
    logic [31:0] value;
    latest_undone = -1.0;
    undone = 0;
    repeated = 0;
    for (int trial = 0; trial < count_of(64); trial++) begin
      set_width(16);
      manual_request(1'b1, ADDR_WIDTH, 32'd9);
      fork
        begin
          #(6.0 + 0.25 * trial);
          core_rst_n = 1'b0;
          fall_time = $realtime;
          core_reset_bench_state();
          wait_cycles(test_range(20, 40));
          release_core_reset();
        end
        begin
          manual_acknowledge(100, "WIDTH write across a core reset", ack_time);
        end
      join
      manual_release();
      reg_read_word(ADDR_WIDTH, value);
      shadow_width = value[4:0];
      if (value == 32'd16) begin
        if (ack_time > fall_time) begin
          undone++;
          if (ack_time - fall_time > latest_undone) latest_undone = ack_time - fall_time;
        end
        if (ack_time - fall_time > RESET_ACK_LIMIT * REG_PERIOD_NS) begin
          fail($sformatf("WIDTH write acknowledged %0.2f ns after core_rst_n fell was undone by the reset",
                         ack_time - fall_time));
        end
      end else if (value == 32'd9) begin
        if (ack_time > fall_time) repeated++;
      end else begin
        fail($sformatf("WIDTH reads %0d after a write of 9 across a core reset", value));
      end
    end
    $display("core_reset: %0d WIDTH writes undone and acknowledged after core_rst_n fell, the latest %0.2f ns after it; %0d carried out again after the reset",
             undone, latest_undone, repeated);
    if (undone == 0 || repeated == 0) begin
      fail("bench: the WIDTH writes did not meet the core reset in both ways");
    end
  endtask

  // A CTRL write that sets enable, with reg_req rising near the release of
  // core_rst_n
  task automatic enable_write_at_release();
    realtime release_time;
    realtime request_time;
    realtime ack_time;
    real offset;
    real latest_ignored;
    real earliest_enabled;
    logic [31:0] value;
    latest_ignored = -100.0;
    earliest_enabled = 100.0;
    for (int trial = 0; trial < count_of(56); trial++) begin
      assert_core_reset();
      wait_cycles(6);
      reg_drive_point();
      enable_known = 1'b0;
      fork
        begin
          #(2.0 * REG_PERIOD_NS - (-7.0 + 0.25 * trial));
          core_rst_n = 1'b1;
          release_time = $realtime;
        end
        begin
          reg_drive_point();
          manual_request(1'b1, ADDR_CTRL, 32'h1);
          request_time = $realtime;
        end
      join
      manual_acknowledge(100, "CTRL write at the end of a core reset", ack_time);
      manual_release();
      reg_read_word(ADDR_CTRL, value);
      shadow_enable = value[0];
      enable_known = 1'b1;
      offset = request_time - release_time;
      if (value[0]) begin
        if (offset < earliest_enabled) earliest_enabled = offset;
      end else if (offset > latest_ignored) begin
        latest_ignored = offset;
      end
      if (value[0] && offset < -REG_PERIOD_NS / 2.0) begin
        fail($sformatf("CTRL write with reg_req %0.2f ns before the core reset's release enabled the engine",
                       -offset));
      end
      if (!value[0] && offset > 4.0 * core_period_ns) begin
        fail($sformatf("CTRL write with reg_req %0.2f ns after the core reset's release did not enable the engine",
                       offset));
      end
    end
    $display("core_reset: of the CTRL writes swept across the release, the earliest to enable the engine had reg_req at %0.2f ns and the latest ignored at %0.2f ns from it",
             earliest_enabled, latest_ignored);
    if (latest_ignored < -REG_PERIOD_NS || earliest_enabled > 4.0 * core_period_ns) begin
      fail("bench: the CTRL writes did not cover both outcomes");
    end
  endtask

  // A permutation table write waits behind the mapper's descriptor while
  // rdreq_ready is low, and reg_rst_n cuts it. The accesses after the release
  // are served as asked, and the cut write is still carried out.
  task automatic table_access_across_reg_reset();
    int row;
    logic [11:0] address_cut;
    logic [11:0] address_next;
    logic [31:0] old_cut;
    logic [31:0] new_cut;
    logic [31:0] value;
    realtime ack_time;
    setup_rows(4);
    set_width(8);
    for (int attempt = 0; attempt < count_of(3); attempt++) begin
      row = spare_row();
      address_cut = 12'h800 + 12'(8 * row + test_range(0, 7));
      address_next = 12'h800 + 12'(8 * (row + 1) + test_range(0, 7));
      old_cut = test_random();
      new_cut = ~old_cut;
      reg_write_word(address_cut, old_cut);
      reg_write_word(address_next, test_random());
      set_enable(1'b1);
      drive_mode = MODE_INORDER;
      rdreq_ready_percent = 0;
      for (int i = 0; i < count_of(3); i++) begin
        send(loss_stripe(random_row(), 8, rebuild_kind(), POLICY_ASCENDING));
      end
      for (int waited = 0; rdreq_valid !== 1'b1; waited++) begin
        if (waited > 200) begin
          fail("bench: no read request while the descriptors wait");
          finish_run();
        end
        wait_cycles(1);
      end

      manual_request(1'b1, address_cut, new_cut);
      wait_cycles(test_range(20, 200));
      if (reg_ack !== 1'b0) begin
        fail("bench: the table write did not wait for the mapper");
      end
      #(0.6);
      reg_rst_n = 1'b0;
      #(0.3);
      reg_req = 1'b0;
      repeat (test_range(4, 8)) reg_drive_point();
      reg_rst_n = 1'b1;

      // the first access after the release, with the mapper still held
      if (attempt == 0) begin
        fork
          check_register(address_next);
          begin
            wait_cycles(test_range(100, 300));
            rdreq_ready_percent = 100;
          end
        join
      end else begin
        if (attempt == 1) begin
          check_register(ADDR_CTRL);
        end else begin
          check_status();
        end
        if (agent_cycles > REGISTER_ACCESS_LIMIT) begin
          fail($sformatf("first register access after reg_rst_n took %0d reg_clk cycles", agent_cycles));
        end
        fork
          reg_write_word(address_next, test_random());
          begin
            wait_cycles(test_range(100, 300));
            rdreq_ready_percent = 100;
          end
        join
        check_register(address_next);
      end

      // the core had taken the write up, so it finishes it
      reg_read_word(address_cut, value);
      if (value !== new_cut) begin
        fail($sformatf("table word written across reg_rst_n reads %h, expected %h (old %h)", value, new_cut,
                       old_cut));
      end
      shadow_perm[address_cut[10:0]] = value;
      wait_quiet(20000, "stripes after the register port reset");
    end
    set_enable(1'b0);
  endtask

  // Every slot busy with its data held, one rebuilt stripe in the mapper and
  // one queued, then CTRL written 0 and the slots drained. A table access
  // must not wait for the stripe that cannot be admitted.
  task automatic table_access_while_disabled();
    int first;
    int done;
    int row;
    int limit;
    logic [11:0] address;
    setup_rows(8);
    set_width(8);
    set_enable(1'b1);
    drive_mode = MODE_HOLD;
    first = stripe_count;
    for (int i = 0; i < count_of(66); i++) begin
      send(loss_stripe(random_row(), 8, rebuild_kind(), POLICY_ASCENDING));
    end
    for (int waited = 0; desc_queue.size() > 0 || (desc_valid && !desc_taken); waited++) begin
      if (waited > 20000) begin
        fail("bench: the descriptors were not taken");
        finish_run();
      end
      wait_cycles(1);
    end
    wait_cycles(100);
    set_enable(1'b0);
    drive_mode = MODE_INORDER;
    done = 0;
    for (int waited = 0; done < 64; waited++) begin
      if (waited > 40000) begin
        fail("bench: the stripes in the slots did not complete");
        finish_run();
      end
      wait_cycles(1);
      done = 0;
      for (int i = first; i < stripe_count; i++) begin
        if (stripe_state[i] == STATE_COMPLETED) done++;
      end
    end
    if (done != 64) begin
      fail($sformatf("%0d stripes completed with the engine disabled, expected 64", done));
    end
    wait_cycles(50);

    row = spare_row();
    address = 12'h800 + 12'(8 * row + test_range(0, 7));
    limit = register_limit;
    register_limit = 400;
    reg_write_word(address, test_random());
    if (agent_cycles > TABLE_ACCESS_LIMIT) begin
      fail($sformatf("table write with the engine disabled took %0d reg_clk cycles, limit %0d", agent_cycles,
                     TABLE_ACCESS_LIMIT));
    end
    check_register(address);
    if (agent_cycles > TABLE_ACCESS_LIMIT) begin
      fail($sformatf("table read with the engine disabled took %0d reg_clk cycles, limit %0d", agent_cycles,
                     TABLE_ACCESS_LIMIT));
    end
    $display("registers: table accesses with the engine disabled and a stripe held acknowledged in %0d reg_clk cycles",
             agent_cycles);
    register_limit = limit;

    set_enable(1'b1);
    wait_quiet(20000, "the stripes held while the engine was disabled");
    for (int i = first; i < stripe_count; i++) begin
      if (stripe_state[i] != STATE_COMPLETED) begin
        fail($sformatf("stripe %h did not complete once the engine was enabled again", stripe_number[i]));
      end
    end
    set_enable(1'b0);
  endtask

  // ------------------------------------------------------------------
  // sequence

  function automatic int name_hash(input string name);
    int value;
    value = 17;
    for (int i = 0; i < name.len(); i++) begin
      value = value * 31 + int'(name[i]);
    end
    return value;
  endfunction

  initial begin
    int hash;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stripes=%d", stripe_target));
    void'($value$plusargs("max_errors=%d", max_errors));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("register_limit=%d", register_limit));
    hash = name_hash(test_name);
    core_random_state = {32'(hash), 32'(seed)} ^ 64'h9E37_79B9_7F4A_7C15;
    test_random_state = {32'(seed), 32'(hash)} ^ 64'hC2B2_AE3D_27D4_EB2F;
    clock_random_state = {32'(hash + seed), 32'(hash)} ^ 64'h1656_67B1_9E37_79F9;
    for (int i = 0; i < 4; i++) begin
      void'(core_random());
      void'(test_random());
      clock_random_state = step_random(clock_random_state);
    end

    // reg_clk phase and jitter differ from run to run
    reg_phase_ns = 0.7 + real'(clock_random_state[11:0]) / 4096.0 * 3.6;
    reg_jitter_ns = 0.005 + real'(clock_random_state[19:16]) / 16.0 * 0.015;
    stripe_high_base = 24'(test_random());
    clocks_configured = 1'b1;
    $display("test %s seed %0d, reg_clk phase %0.3f ns jitter %0.3f ns", test_name, seed, reg_phase_ns,
             reg_jitter_ns);

    // the parity helpers against a bytewise product
    begin
      logic [255:0] sum;
      logic [7:0] factor;
      sum = '0;
      factor = 8'h01;
      for (int p = 0; p < 7; p++) begin
        sum ^= scale_beat(data_beat(32'h1234_5678, p, 3), factor);
        factor = gf_multiply(factor, 8'h02);
      end
      if (sum !== parity_q(32'h1234_5678, 9, 3)) begin
        fail("bench: parity_q disagrees with the bytewise product");
      end
    end

    power_up();
    check_reset_values();
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "losses": run_losses();
      "crossing": run_crossing();
      "stream_drain": run_stream_drain();
      "backpressure": run_backpressure();
      "core_reset": begin
        reset_across_acknowledge();
        enable_write_at_release();
        run_core_reset();
      end
      "reg_reset": begin
        table_access_across_reg_reset();
        run_reg_reset();
      end
      "registers": begin
        table_access_while_disabled();
        run_registers();
      end
      "outcomes": run_outcomes();
      "random": run_random();
      "completion_order": run_completion_order();
      "throughput_w4": run_throughput_w4();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // watchdog
  initial begin
    #(400_000.0);
    fail("watchdog: run did not finish in 400 us");
    finish_run();
  end

endmodule
