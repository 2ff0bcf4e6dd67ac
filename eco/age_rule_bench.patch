diff -ruN a/tb/rbe_slice_age_tb.sv b/tb/rbe_slice_age_tb.sv
--- a/tb/rbe_slice_age_tb.sv
+++ b/tb/rbe_slice_age_tb.sv
@@ -0,0 +1,714 @@
+// Directed runs of the drain age rule at the ports of one slice, one run per
+// +test= name. The bench keeps a cycle model of the slice's input FIFO, bank
+// arbitration and drain reads, and holds every credit and drain beat to it.
+module rbe_slice_age_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import rbe_tb_pkg::*;
+
+  // arbitration rule of the revision under test
+`ifdef RBE_AGE_RULE
+  localparam bit AGE_RULE = 1'b1;
+`else
+  localparam bit AGE_RULE = 1'b0;
+`endif
+  localparam int AGE_LIMIT = 8;
+
+  // Slice port timing as the interface specification gives it (Rebuild
+  // engine interface, Drain age rule). A beat sent in cycle c can fold in
+  // c + 2, and the credit of an entry that leaves the FIFO in cycle k comes
+  // in k + 1. The drain asks for its first read five cycles after its command
+  // leaves the FIFO, and for the next one two cycles after each read of a
+  // slot with one lost strip. A read granted in cycle g shows at drain_valid
+  // in g + 7 while drain_ready stays high.
+  localparam int CREDITS = 8;
+  localparam int HEAD_DELAY = 2;
+  localparam int FIRST_REQUEST = 5;
+  localparam int READ_SPACING = 2;
+  localparam int DRAIN_DELAY = 7;
+
+  // worst wait of a drain read in the revision with the rule: eight losses,
+  // then at most two cycles of write-back of folds granted before the eighth
+  localparam int WAIT_BOUND = AGE_LIMIT + 2;
+
+  typedef struct packed {
+    logic         command;
+    logic [3:0]   slot;
+    logic [4:0]   num;
+    logic [7:0]   coef;
+    logic         fold_p;
+    logic         fold_q;
+    logic [255:0] data;
+  } item_t;
+
+  // clock and reset
+  logic core_clk = 1'b0;
+  logic core_rst_n = 1'b0;
+  real  period_ns = 0.889;
+  real  drive_ns = 0.178;
+  real  sample_ns = 0.489;
+
+  // slice ports
+  logic         wake = 1'b1;
+  logic         beat_valid = 1'b0;
+  logic         beat_cmd = 1'b0;
+  logic [3:0]   beat_slot = '0;
+  logic [4:0]   beat_num = '0;
+  logic [7:0]   beat_coef = '0;
+  logic         beat_fold_p = 1'b0;
+  logic         beat_fold_q = 1'b0;
+  logic [255:0] beat_data = '0;
+  logic         beat_credit;
+  logic         drain_valid;
+  logic         drain_ready = 1'b1;
+  logic [3:0]   drain_slot;
+  logic         drain_which;
+  logic [4:0]   drain_beat;
+  logic         drain_last;
+  logic [255:0] drain_data;
+  logic         done_valid;
+  logic         done_ready = 1'b1;
+  logic [3:0]   done_slot;
+  logic         scan_en = 1'b0;
+  logic         test_mode = 1'b0;
+  logic [3:0]   scan_in = '0;
+  logic [3:0]   scan_out;
+
+  rbe_slice dut (
+    .core_clk    (core_clk),
+    .core_rst_n  (core_rst_n),
+    .wake        (wake),
+    .beat_valid  (beat_valid),
+    .beat_cmd    (beat_cmd),
+    .beat_slot   (beat_slot),
+    .beat_num    (beat_num),
+    .beat_coef   (beat_coef),
+    .beat_fold_p (beat_fold_p),
+    .beat_fold_q (beat_fold_q),
+    .beat_data   (beat_data),
+    .beat_credit (beat_credit),
+    .drain_valid (drain_valid),
+    .drain_ready (drain_ready),
+    .drain_slot  (drain_slot),
+    .drain_which (drain_which),
+    .drain_beat  (drain_beat),
+    .drain_last  (drain_last),
+    .drain_data  (drain_data),
+    .done_valid  (done_valid),
+    .done_ready  (done_ready),
+    .done_slot   (done_slot),
+    .scan_en     (scan_en),
+    .test_mode   (test_mode),
+    .scan_in     (scan_in),
+    .scan_out    (scan_out)
+  );
+
+  // run selection and failure reporting
+  string test_name = "age_sweep";
+  int    seed = 1;
+  int    errors = 0;
+  int    cycle = 0;
+  bit    finished = 1'b0;
+  logic [63:0] random_state = 64'h0123_4567_89AB_CDEF;
+
+  function automatic int unsigned next_random();
+    random_state = random_state ^ (random_state << 13);
+    random_state = random_state ^ (random_state >> 7);
+    random_state = random_state ^ (random_state << 17);
+    return random_state[63:32] ^ random_state[31:0];
+  endfunction
+
+  function automatic logic [255:0] random_word();
+    logic [255:0] word;
+    for (int i = 0; i < 8; i++) begin
+      word[32*i +: 32] = next_random();
+    end
+    return word;
+  endfunction
+
+  function automatic void fail(input string message);
+    errors++;
+    $display("BENCH FAIL %s at %0.3f ns, cycle %0d: %s", test_name, $realtime, cycle, message);
+    if (errors >= 10) begin
+      finish_run();
+    end
+  endfunction
+
+  // ------------------------------------------------------------------
+  // what the bench sends, and what it has seen
+  item_t send_items [$];
+  int    send_after [$];
+  int    credits = CREDITS;
+  bit    in_reset = 1'b1;
+  int    quiet_until = 0;
+
+  // Cycle model of the slice. fold_pair holds the bank pair that a fold was
+  // granted in each of the last two cycles, or -1.
+  item_t       fifo_items [$];
+  int          fifo_ready [$];
+  int          fold_pair [2];
+  bit          credit_due = 1'b0;
+  logic [255:0] sum_p [16][32];
+  logic [255:0] sum_q [16][32];
+
+  bit          drain_active = 1'b0;
+  int          drain_slot_model = 0;
+  int          drain_next = 0;
+  int          drain_request_cycle = 0;
+  logic [7:0]  drain_a = '0;
+  logic [7:0]  drain_b = '0;
+  int          drain_idle_from = 0;
+  int          losses [2];
+
+  int          expect_cycle [$];
+  logic [9:0]  expect_fields [$];
+  logic [255:0] expect_data [$];
+  int          done_expected [$];
+
+  // statistics of drain grants, for each bank pair
+  int          grants [2];
+  int          age_wins [2];
+  int          wait_longest [2];
+  int          wins_after [2][0:63];
+  int          loss_peak [2];
+
+  function automatic bit model_idle();
+    return send_items.size() == 0 && fifo_items.size() == 0 && !drain_active
+        && cycle >= drain_idle_from && expect_cycle.size() == 0 && done_expected.size() == 0;
+  endfunction
+
+  function automatic void clear_model();
+    send_items.delete();
+    send_after.delete();
+    fifo_items.delete();
+    fifo_ready.delete();
+    expect_cycle.delete();
+    expect_fields.delete();
+    expect_data.delete();
+    done_expected.delete();
+    credits = CREDITS;
+    credit_due = 1'b0;
+    drain_active = 1'b0;
+    for (int p = 0; p < 2; p++) begin
+      fold_pair[p] = -1;
+      losses[p] = 0;
+    end
+    for (int s = 0; s < 16; s++) begin
+      for (int j = 0; j < 32; j++) begin
+        sum_p[s][j] = '0;
+        sum_q[s][j] = '0;
+      end
+    end
+  endfunction
+
+  // One cycle of the model: the FIFO head and the drain ask the arbiters of
+  // their bank pair, and the pair's arbiters decide as one.
+  function automatic void model_cycle();
+    bit   fold_asks [2];
+    bit   drain_asks [2];
+    bit   writes [2];
+    bit   fold_wins [2];
+    bit   drain_wins [2];
+    bit   aged [2];
+    bit   popped;
+    int   pair;
+    item_t head;
+
+    popped = 1'b0;
+    for (int p = 0; p < 2; p++) begin
+      fold_asks[p] = 1'b0;
+      drain_asks[p] = 1'b0;
+      writes[p] = fold_pair[1] == p;
+      aged[p] = AGE_RULE && losses[p] >= AGE_LIMIT;
+    end
+
+    // FIFO head: a command leaves at once, a beat asks its pair
+    if (fifo_items.size() > 0 && fifo_ready[0] <= cycle) begin
+      head = fifo_items[0];
+      if (head.command) begin
+        popped = 1'b1;
+        if (drain_active || cycle + 3 < drain_idle_from) begin
+          fail("bench: a command reached the FIFO head while a drain was running");
+        end
+        drain_active = 1'b1;
+        drain_slot_model = int'(head.slot);
+        drain_next = 0;
+        drain_request_cycle = cycle + FIRST_REQUEST;
+        drain_a = head.data[7:0];
+        drain_b = head.data[15:8];
+      end else begin
+        fold_asks[head.num[1]] = 1'b1;
+      end
+    end
+
+    if (drain_active && cycle >= drain_request_cycle) begin
+      drain_asks[(drain_next >> 1) & 1] = 1'b1;
+    end
+
+    for (int p = 0; p < 2; p++) begin
+      fold_wins[p] = fold_asks[p] && !writes[p] && !aged[p];
+      drain_wins[p] = drain_asks[p] && !writes[p] && (!fold_asks[p] || aged[p]);
+    end
+
+    // fold in F1: the sums take the beat at once, since no read of the row
+    // can come between
+    pair = -1;
+    for (int p = 0; p < 2; p++) begin
+      if (fold_wins[p]) begin
+        pair = p;
+        popped = 1'b1;
+        if (head.fold_p) begin
+          sum_p[head.slot][head.num] ^= head.data;
+        end
+        if (head.fold_q) begin
+          sum_q[head.slot][head.num] ^= scale_beat(head.data, head.coef);
+        end
+      end
+    end
+    fold_pair[1] = fold_pair[0];
+    fold_pair[0] = pair;
+
+    // drain read
+    for (int p = 0; p < 2; p++) begin
+      if (drain_wins[p]) begin
+        int waited;
+        waited = cycle - drain_request_cycle;
+        grants[p]++;
+        if (fold_asks[p]) begin
+          age_wins[p]++;
+        end else begin
+          wins_after[p][losses[p] > 63 ? 63 : losses[p]]++;
+        end
+        if (waited > wait_longest[p]) begin
+          wait_longest[p] = waited;
+        end
+        expect_cycle.push_back(cycle + DRAIN_DELAY);
+        expect_fields.push_back({4'(drain_slot_model), 1'b0, 5'(drain_next)});
+        expect_data.push_back(scale_beat(sum_p[drain_slot_model][drain_next], drain_a)
+                              ^ scale_beat(sum_q[drain_slot_model][drain_next], drain_b));
+        sum_p[drain_slot_model][drain_next] = '0;
+        sum_q[drain_slot_model][drain_next] = '0;
+        if (drain_next == 31) begin
+          drain_active = 1'b0;
+          drain_idle_from = cycle + DRAIN_DELAY + 4;
+          done_expected.push_back(drain_slot_model);
+        end else begin
+          drain_next++;
+          drain_request_cycle = cycle + READ_SPACING;
+        end
+      end
+    end
+
+    // losses run while the drain asks and is refused
+    for (int p = 0; p < 2; p++) begin
+      if (drain_asks[p] && !drain_wins[p]) begin
+        losses[p]++;
+        if (losses[p] > loss_peak[p]) begin
+          loss_peak[p] = losses[p];
+        end
+      end else begin
+        losses[p] = 0;
+      end
+    end
+
+    if (popped) begin
+      void'(fifo_items.pop_front());
+      void'(fifo_ready.pop_front());
+    end
+    credit_due = popped;
+  endfunction
+
+  // outputs of this cycle against the model
+  function automatic void check_outputs(input bit expected_credit);
+    if (in_reset || cycle < quiet_until) begin
+      if (beat_credit !== 1'b0 || drain_valid !== 1'b0) begin
+        fail("a credit or drain beat while the slice is in reset");
+      end
+      return;
+    end
+    if (beat_credit !== expected_credit) begin
+      fail($sformatf("beat_credit %b, expected %b", beat_credit, expected_credit));
+    end
+    if (expect_cycle.size() > 0 && expect_cycle[0] == cycle) begin
+      if (drain_valid !== 1'b1) begin
+        fail($sformatf("no drain beat, expected slot %0d beat %0d", expect_fields[0][9:6], expect_fields[0][4:0]));
+      end else begin
+        if ({drain_slot, drain_which, drain_beat} !== expect_fields[0]
+            || drain_last !== (expect_fields[0][4:0] == 5'd31)) begin
+          fail($sformatf("drain beat slot %0d which %0d beat %0d last %b, expected slot %0d beat %0d",
+                         drain_slot, drain_which, drain_beat, drain_last, expect_fields[0][9:6],
+                         expect_fields[0][4:0]));
+        end
+        if (drain_data !== expect_data[0]) begin
+          fail($sformatf("drain data of slot %0d beat %0d: %h, expected %h", drain_slot, drain_beat,
+                         drain_data, expect_data[0]));
+        end
+      end
+      void'(expect_cycle.pop_front());
+      void'(expect_fields.pop_front());
+      void'(expect_data.pop_front());
+    end else if (drain_valid !== 1'b0) begin
+      fail($sformatf("drain beat slot %0d beat %0d in a cycle with no read due", drain_slot, drain_beat));
+    end
+    if (done_valid === 1'b1) begin
+      if (done_expected.size() == 0 || int'(done_slot) != done_expected[0]) begin
+        fail($sformatf("unexpected done report of slot %0d", done_slot));
+      end else begin
+        void'(done_expected.pop_front());
+      end
+    end
+  endfunction
+
+  // ------------------------------------------------------------------
+  // clock and the cycle loop
+  initial begin
+    void'($value$plusargs("period_ns=%f", period_ns));
+    drive_ns = period_ns * 0.2;
+    sample_ns = period_ns * 0.55;
+    forever begin
+      #(period_ns - $floor(period_ns * 500.0) / 1000.0);
+      core_clk = 1'b1;
+      #($floor(period_ns * 500.0) / 1000.0);
+      core_clk = 1'b0;
+    end
+  end
+
+  initial begin
+    bit expected_credit;
+    clear_model();
+    forever begin
+      @(posedge core_clk);
+      cycle++;
+      #(drive_ns);
+
+      // at most one item a cycle, while a credit is left
+      beat_valid = 1'b0;
+      if (!in_reset && cycle >= quiet_until && send_items.size() > 0 && send_after[0] <= cycle
+          && credits > 0) begin
+        item_t item;
+        item = send_items.pop_front();
+        void'(send_after.pop_front());
+        credits--;
+        beat_valid = 1'b1;
+        beat_cmd = item.command;
+        beat_slot = item.slot;
+        beat_num = item.num;
+        beat_coef = item.coef;
+        beat_fold_p = item.fold_p;
+        beat_fold_q = item.fold_q;
+        beat_data = item.data;
+        fifo_items.push_back(item);
+        fifo_ready.push_back(cycle + HEAD_DELAY);
+      end else begin
+        beat_cmd = 1'(next_random());
+        beat_slot = 4'(next_random());
+        beat_num = 5'(next_random());
+        beat_data = random_word();
+      end
+
+      #(sample_ns - drive_ns);
+      expected_credit = credit_due;
+      if (!in_reset) begin
+        model_cycle();
+      end
+      check_outputs(expected_credit);
+      if (beat_credit === 1'b1) begin
+        credits++;
+      end
+    end
+  end
+
+  task automatic wait_cycles(input int count);
+    repeat (count) @(posedge core_clk);
+  endtask
+
+  task automatic wait_idle(input int limit);
+    int start;
+    start = cycle;
+    while (!model_idle()) begin
+      if (cycle - start > limit) begin
+        fail($sformatf("the slice did not finish within %0d cycles", limit));
+        finish_run();
+      end
+      @(posedge core_clk);
+    end
+    wait_cycles(2);
+  endtask
+
+  // asserted in the drive phase of a cycle and held for six cycles
+  task automatic reset_slice();
+    @(posedge core_clk);
+    #(drive_ns + 0.05);
+    core_rst_n = 1'b0;
+    in_reset = 1'b1;
+    clear_model();
+    wait_cycles(6);
+    #(drive_ns + 0.05);
+    core_rst_n = 1'b1;
+    wait_cycles(1);
+    quiet_until = cycle + 6;
+    in_reset = 1'b0;
+    wait_cycles(8);
+  endtask
+
+  // ------------------------------------------------------------------
+  // traffic
+
+  function automatic item_t beat_item(input int slot, input int num);
+    item_t item;
+    int kind;
+    kind = int'(next_random() % 4);
+    item.command = 1'b0;
+    item.slot = 4'(slot);
+    item.num = 5'(num);
+    item.data = random_word();
+    item.fold_p = kind != 3;
+    item.fold_q = kind != 2;
+    item.coef = kind == 3 ? 8'h01 : (kind == 2 ? 8'h00 : 8'(next_random()));
+    return item;
+  endfunction
+
+  function automatic void send(input item_t item, input int after);
+    send_items.push_back(item);
+    send_after.push_back(after);
+  endfunction
+
+  // one strip of a slot in beat order
+  function automatic void send_strip(input int slot);
+    for (int j = 0; j < 32; j++) begin
+      send(beat_item(slot, j), 0);
+    end
+  endfunction
+
+  function automatic void send_command(input int slot, input int after);
+    item_t item;
+    item = '0;
+    item.command = 1'b1;
+    item.slot = 4'(slot);
+    item.data[7:0] = 8'(next_random() | 1);
+    item.data[15:8] = 8'(next_random());
+    send(item, after);
+  endfunction
+
+  // Beats of a slot in the order of a strip that arrives in order from beat
+  // first, so that the pair of beats first and first + 1 is asked first and
+  // both bank pairs then stay busy in every cycle.
+  function automatic void send_burst(input int slot, input int first, input int length, input int after);
+    for (int i = 0; i < length; i++) begin
+      send(beat_item(slot, (first + i) % 32), i == 0 ? after : 0);
+    end
+  endfunction
+
+  // A slot with one strip folded is commanded into an empty slice in cycle
+  // c, so its drain asks for beat j from c + 7 + 2j while nothing holds it
+  // off. A burst then reaches the FIFO head from offset cycles before that
+  // request, with beats of the bank pair that beat j reads first.
+  task automatic trial(input int slot, input int target, input int offset, input int length);
+    int command_cycle;
+    int request;
+    send_strip(slot);
+    wait_idle(400);
+    command_cycle = cycle + 2;
+    send_command(slot, command_cycle);
+    request = command_cycle + HEAD_DELAY + FIRST_REQUEST + READ_SPACING * target;
+    send_burst((slot + 1) % 16, target & 2, length, request - offset - HEAD_DELAY);
+    wait_idle(2000);
+  endtask
+
+  // Heavy interleave: beats of four slots in chunks of two, each chunk taken
+  // from a random slot and the chunks alternating between the bank pairs, so
+  // that folds hold both pairs in every cycle. The drain of slot asks for
+  // beat target while the chunks flow.
+  task automatic heavy(input int slot, input int target, input int chunks, input bit mixed);
+    int command_cycle;
+    int request;
+    int next_chunk [4][2];
+    int other;
+    int pair;
+    int first;
+    send_strip(slot);
+    wait_idle(400);
+    command_cycle = cycle + 2;
+    send_command(slot, command_cycle);
+    request = command_cycle + HEAD_DELAY + FIRST_REQUEST + READ_SPACING * target;
+    for (int k = 0; k < 4; k++) begin
+      next_chunk[k][0] = 0;
+      next_chunk[k][1] = 0;
+    end
+    pair = (target >> 1) & 1;
+    first = 1;
+    for (int c = 0; c < chunks; c++) begin
+      other = int'(next_random() % 4);
+      if (mixed && next_random() % 4 == 0) begin
+        pair = 1 - pair;
+      end
+      for (int i = 0; i < 2; i++) begin
+        int num;
+        num = 4 * (next_chunk[other][pair] % 8) + 2 * pair + i;
+        send(beat_item((slot + 1 + other) % 16, num), first ? request - 4 : 0);
+        first = 0;
+      end
+      next_chunk[other][pair]++;
+      pair = 1 - pair;
+    end
+    wait_idle(8000);
+
+    // the four slots drain one after another
+    for (int k = 0; k < 4; k++) begin
+      send_command((slot + 1 + k) % 16, 0);
+      wait_idle(2000);
+    end
+  endtask
+
+  // ------------------------------------------------------------------
+  // runs and their verdicts
+
+  function automatic void finish_run();
+    if (finished) begin
+      return;
+    end
+    finished = 1'b1;
+    for (int p = 0; p < 2; p++) begin
+      string counts;
+      counts = "";
+      for (int k = 0; k <= 16; k++) begin
+        counts = {counts, $sformatf(" %0d", wins_after[p][k])};
+      end
+      $display("pair %0d: %0d drain reads, %0d won over a fold, longest wait %0d cycles; reads won with no fold asking after 0 to 16 losses:%s",
+               p, grants[p], age_wins[p], wait_longest[p], counts);
+    end
+    $display("FIGURE drain_wait_longest_cycles %0d", wait_longest[0] > wait_longest[1] ? wait_longest[0] : wait_longest[1]);
+    $display("test %s seed %0d, %s revision: %0d errors in %0d cycles", test_name, seed,
+             AGE_RULE ? "age rule" : "frozen", errors, cycle);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL");
+    end
+    $finish;
+  endfunction
+
+  // what each revision must have shown on both bank pairs
+  function automatic void judge_pairs(input bit seven_normal, input bit held_long);
+    for (int p = 0; p < 2; p++) begin
+      if (grants[p] == 0) begin
+        fail($sformatf("no drain read on bank pair %0d", p));
+      end
+      if (seven_normal && wins_after[p][AGE_LIMIT - 1] == 0) begin
+        fail($sformatf("no drain read on pair %0d won without a fold after exactly %0d losses", p, AGE_LIMIT - 1));
+      end
+      if (AGE_RULE) begin
+        if (held_long && age_wins[p] == 0) begin
+          fail($sformatf("no drain read on pair %0d won over a fold", p));
+        end
+        if (wait_longest[p] > WAIT_BOUND) begin
+          fail($sformatf("a drain read on pair %0d waited %0d cycles, bound %0d", p, wait_longest[p], WAIT_BOUND));
+        end
+      end else begin
+        if (age_wins[p] != 0) begin
+          fail($sformatf("%0d drain reads on pair %0d won over a fold", age_wins[p], p));
+        end
+        if (held_long && wait_longest[p] <= WAIT_BOUND) begin
+          fail($sformatf("drains on pair %0d waited at most %0d cycles, the run should hold them longer",
+                         p, wait_longest[p]));
+        end
+      end
+    end
+  endfunction
+
+  // Bursts of every length up to two and a half bank cycles, from four
+  // phases to the drain's request, against beat 0 (banks 0 and 2) and beat 2
+  // (banks 1 and 3). Some drains lose seven cycles and then win with no fold
+  // asking, and the next read starts counting again from zero.
+  task automatic run_sweep();
+    int slot;
+    slot = 0;
+    for (int target = 0; target < 4; target += 2) begin
+      for (int offset = 0; offset < 4; offset++) begin
+        for (int length = 1; length <= 14; length++) begin
+          trial(slot, target, offset, length);
+          slot = (slot + 2) % 16;
+        end
+      end
+    end
+    judge_pairs(1'b1, 1'b1);
+  endtask
+
+  task automatic run_heavy();
+    heavy(0, 0, 260, 1'b0);
+    heavy(5, 2, 260, 1'b0);
+    heavy(10, 0, 200, 1'b1);
+    heavy(15, 2, 200, 1'b1);
+    judge_pairs(1'b0, 1'b1);
+  endtask
+
+  // A core reset while the drain has lost some cycles on one pair. After the
+  // reset the drain must lose the whole count again before it wins.
+  task automatic run_reset();
+    int target;
+    for (int round = 0; round < 4; round++) begin
+      int command_cycle;
+      int request;
+      int hold;
+      target = 2 * (round % 2);
+      hold = 2 + round;
+      send_strip(round);
+      wait_idle(400);
+      command_cycle = cycle + 2;
+      send_command(round, command_cycle);
+      request = command_cycle + HEAD_DELAY + FIRST_REQUEST + READ_SPACING * target;
+      send_burst(round + 1, target, 32, request - 2);
+      while (losses[(target >> 1) & 1] < hold) begin
+        @(posedge core_clk);
+      end
+      $display("core reset with %0d losses on pair %0d", losses[(target >> 1) & 1], (target >> 1) & 1);
+      reset_slice();
+      trial(round + 4, target, 1, 14);
+    end
+    judge_pairs(1'b0, 1'b1);
+  endtask
+
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    random_state = random_state ^ {32'(seed), 32'(test_name.len())};
+    for (int p = 0; p < 2; p++) begin
+      grants[p] = 0;
+      age_wins[p] = 0;
+      wait_longest[p] = 0;
+      loss_peak[p] = 0;
+      for (int k = 0; k < 64; k++) begin
+        wins_after[p][k] = 0;
+      end
+    end
+    $display("test %s seed %0d, %s revision", test_name, seed, AGE_RULE ? "age rule" : "frozen");
+
+    // power-up reset
+    repeat (6) @(posedge core_clk);
+    #(drive_ns + 0.05);
+    core_rst_n = 1'b1;
+    wait_cycles(1);
+    quiet_until = cycle + 6;
+    in_reset = 1'b0;
+    wait_cycles(8);
+
+    case (test_name)
+      "age_sweep": run_sweep();
+      "age_heavy": run_heavy();
+      "age_reset": run_reset();
+      default: fail($sformatf("unknown test %s", test_name));
+    endcase
+    wait_cycles(20);
+    finish_run();
+  end
+
+  // watchdog
+  initial begin
+    #(200_000.0);
+    fail("watchdog: run did not finish in 200 us");
+    finish_run();
+  end
+
+endmodule
diff -ruN a/tb/rbe_tb.sv b/tb/rbe_tb.sv
--- a/tb/rbe_tb.sv
+++ b/tb/rbe_tb.sv
@@ -55,6 +55,13 @@
   localparam logic [11:0] ADDR_DROPPED = 12'h003;
   localparam logic [11:0] ADDR_COMPLETED = 12'h004;
 
+  // arbitration rule of the revision under test
+`ifdef RBE_AGE_RULE
+  localparam bit AGE_RULE = 1'b1;
+`else
+  localparam bit AGE_RULE = 1'b0;
+`endif
+
   // clocks and resets
   logic core_clk = 1'b0;
   logic reg_clk = 1'b0;
@@ -306,6 +313,7 @@
   int          stripe_next_request [MAX_STRIPES];
   int          stripe_beats_left [MAX_STRIPES];
   int          stripe_spare_count [MAX_STRIPES];
+  int          stripe_spare_cycle [MAX_STRIPES];
   int          stripe_policy [MAX_STRIPES];
   int          stripe_stream [MAX_STRIPES];
   int          stripe_accept_cycle [MAX_STRIPES];
@@ -355,6 +363,7 @@
   int          possibly_busy_slots = 0;
   int          open_stripes = 0;
   int          beats_taken = 0;
+  int          spare_wait_longest = 0;
   int          first_beat_cycle = -1;
   int          last_beat_cycle = -1;
   int          last_transfer_cycle = 0;
@@ -1087,6 +1096,10 @@
     if (!commit) begin
       return;
     end
+    if (count > 0 && cycle - stripe_spare_cycle[stripe] > spare_wait_longest) begin
+      spare_wait_longest = cycle - stripe_spare_cycle[stripe];
+    end
+    stripe_spare_cycle[stripe] = cycle;
     stripe_spare_count[stripe]++;
     if (stripe_spare_count[stripe] == 32 * stripe_lost_count[stripe]) begin
       stripe_state[stripe] = STATE_WRITTEN;
@@ -2036,6 +2049,16 @@
     rate = real'(beats_taken) / real'(last_beat_cycle - first_beat_cycle + 1);
     $display("FIGURE rebuild_beats_per_cycle %0.3f", rate);
     $display("FIGURE cycles %0d", last_beat_cycle - first_beat_cycle + 1);
+    $display("FIGURE spare_wait_longest_cycles %0d", spare_wait_longest);
+    // With the rule, 14 cycles is the bound that the specification derives
+    // from the rule's wait of ten cycles, the drain and the shared spare
+    // stream, with spare ready always high as here (Drain age rule (late
+    // change)). Without the rule there is no bound, and 255 is the figure
+    // recorded for this seed and size.
+    if (seed == 1 && stripe_target == 128 && spare_wait_longest > (AGE_RULE ? 14 : 255)) begin
+      fail($sformatf("longest spare-write interval %0d cycles, over the %0d allowed in the workload run",
+                     spare_wait_longest, AGE_RULE ? 14 : 255));
+    end
     end_of_run();
   endtask
 
@@ -2234,6 +2257,9 @@
     int stripe_list [$];
     int count;
     int allowed;
+    int last;
+    int earlier;
+    int drained;
     setup_rows(12);
     set_width(16);
     set_enable(1'b1);
@@ -2285,10 +2311,39 @@
       // behind the command then reaches its bank two cycles after the beat
       // before it, which writes that bank in that cycle half of the time, so a
       // command costs at most two cycles.
+      //
+      // With the age rule the earlier stripes drain while the later ones
+      // stream. A drain read then holds folds off its banks for at most three
+      // cycles, and a drain with one lost strip is granted a read at least
+      // every twelve cycles, so its 32 reads end well inside the next
+      // stripe's 448 or more beats.
       if (round == 0) begin
         allowed = 2 * (count - 1);
-        $display("stream_drain: %0d beats into slice 0, %0d ready gaps, %0d within the first stripe",
-                 gapless_beats, gapless_gaps, gapless_strict_gaps);
+        last = -1;
+        foreach (stripe_list[i]) begin
+          if (stripe_slot[stripe_list[i]] / 16 == 0) begin
+            last = i;
+          end
+        end
+        earlier = 0;
+        drained = 0;
+        foreach (stripe_list[i]) begin
+          if (stripe_slot[stripe_list[i]] / 16 == 0 && i < last && stripe_lost_count[stripe_list[i]] == 1) begin
+            earlier++;
+            if (stripe_spare_count[stripe_list[i]] == 32) begin
+              drained++;
+            end
+          end
+        end
+        if (AGE_RULE) begin
+          allowed += 3 * 32 * (count - 1);
+        end
+        $display("stream_drain: %0d beats into slice 0, %0d ready gaps, %0d within the first stripe, %0d of %0d earlier stripes with one lost strip written to spare",
+                 gapless_beats, gapless_gaps, gapless_strict_gaps, drained, earlier);
+        if (AGE_RULE && drained < earlier) begin
+          fail($sformatf("only %0d of %0d earlier stripes of slice 0 were written to spare while the later ones streamed",
+                         drained, earlier));
+        end
         if (gapless_strict_gaps > 0) begin
           fail($sformatf("slice 0 left %0d ready gaps within the first %0d beats of one stripe in order",
                          gapless_strict_gaps, gapless_strict_beats));
diff -ruN a/model/model.mk b/model/model.mk
--- a/model/model.mk
+++ b/model/model.mk
@@ -6,6 +6,7 @@
 MODEL_BUILD ?= build/model_check
 MODEL_NAMES := rbe_slot rbe_pipe
 MODEL_FAULTS := 1 2 3 4 5
+MODEL_AGE_FAULTS := 6 7
 MODEL_THREADS := 2
 MODEL_SECONDS := 300
 RUMUR ?= rumur
@@ -38,7 +39,9 @@
 model-faults: | model-rumur
 	@mkdir -p $(MODEL_BUILD)
 	@for name in $(MODEL_NAMES); do \
-	  for fault in $(MODEL_FAULTS); do \
+	  faults="$(MODEL_FAULTS)"; \
+	  if [ $$name = rbe_pipe ]; then faults="$$faults $(MODEL_AGE_FAULTS)"; fi; \
+	  for fault in $$faults; do \
 	    variant=$(MODEL_BUILD)/$${name}_fault$$fault; \
 	    sed "s/^  FAULT : 0;$$/  FAULT : $$fault;/" model/$$name.m > $$variant.m; \
 	    grep -q "^  FAULT : $$fault;$$" $$variant.m || { echo "model: no FAULT constant in $$name"; exit 1; }; \
diff -ruN a/model/rbe_perf.py b/model/rbe_perf.py
--- a/model/rbe_perf.py
+++ b/model/rbe_perf.py
@@ -38,6 +38,10 @@
     drain_buffer: int = 4
     pin_buffer: int = 2
 
+    # a drain that has lost this many cycles running wins once its banks are
+    # free of write-backs; 0 for the revision without the age rule
+    age_limit: int = 8
+
     def forward(self, slice_index):
         extra = self.north_extra_stage if slice_index in NORTH_SLICES else 0
         return self.forward_south + extra
@@ -68,6 +72,8 @@
     credit_wait: list
     bank_refusals: int
     drain_blocked: int
+    drain_wait: int
+    age_wins: int
     pool_empty: int
     mean_busy_slots: float
     spare_beats: int
@@ -126,6 +132,7 @@
     drain_slot = [None] * SLICES
     drain_position = [0] * SLICES
     drain_outputs = [0] * SLICES
+    drain_losses = [0] * SLICES
     solve_free = [0] * SLICES
     solve_out = [deque() for _ in range(SLICES)]
 
@@ -144,6 +151,8 @@
     credit_wait = [0] * STREAMS
     bank_refusals = 0
     drain_blocked = 0
+    drain_wait = 0
+    age_wins = 0
     pool_empty = 0
     busy_sum = 0
     spare_beats = 0
@@ -277,7 +286,19 @@
                 raise RuntimeError(f"slice {s} FIFO overflow at cycle {cycle}")
             max_fifo[s] = max(max_fifo[s], len(queue))
 
-            # fold F1 is refused when its bank pair writes back (F3) in this cycle
+            # the drain's request of this cycle, and whether it is aged
+            if drain_slot[s] is None and drain_queue[s] and drain_queue[s][0][0] <= cycle:
+                drain_slot[s] = drain_queue[s].popleft()[1]
+                drain_position[s] = 0
+            asking = -1
+            if drain_slot[s] is not None:
+                outputs = slots[s][drain_slot[s]].lost
+                if drain_outputs[s] + outputs <= settings.drain_buffer:
+                    asking = (drain_position[s] >> 1) & 1
+            aged = settings.age_limit > 0 and asking >= 0 and drain_losses[s] >= settings.age_limit
+
+            # fold F1 is refused when its bank pair writes back (F3) in this
+            # cycle, or holds an aged drain
             writing = fold_before[s]
             reading = -1
             if queue:
@@ -289,7 +310,7 @@
                     drain_queue[s].append((start, slot_index))
                 else:
                     pair = (beat >> 1) & 1
-                    if pair != writing:
+                    if pair != writing and not (aged and pair == asking):
                         queue.popleft()
                         credit_returns[s].append(cycle + settings.credit_return(s))
                         reading = pair
@@ -300,28 +321,29 @@
             fold_previous[s] = reading
 
             # drain reads P and Q of one beat position in a cycle free of folds on both banks
-            if drain_slot[s] is None and drain_queue[s] and drain_queue[s][0][0] <= cycle:
-                drain_slot[s] = drain_queue[s].popleft()[1]
-                drain_position[s] = 0
-            if drain_slot[s] is not None:
+            if asking < 0:
+                drain_losses[s] = 0
+            elif asking != reading and asking != writing:
+                if aged and queue and not queue[0][0] and (queue[0][2] >> 1) & 1 == asking:
+                    age_wins += 1
+                drain_losses[s] = 0
                 slot_index = drain_slot[s]
                 outputs = slots[s][slot_index].lost
                 position = drain_position[s]
-                pair = (position >> 1) & 1
-                if drain_outputs[s] + outputs <= settings.drain_buffer:
-                    if pair != reading and pair != writing:
-                        start = max(cycle + 2, solve_free[s])
-                        for which in range(outputs):
-                            finish = start + solve_cycles * (which + 1)
-                            last = position == BEATS - 1 and which == outputs - 1
-                            solve_out[s].append((finish, slot_index, which, position, last))
-                        solve_free[s] = start + solve_cycles * outputs
-                        drain_outputs[s] += outputs
-                        drain_position[s] += 1
-                        if drain_position[s] == BEATS:
-                            drain_slot[s] = None
-                    else:
-                        drain_blocked += 1
+                start = max(cycle + 2, solve_free[s])
+                for which in range(outputs):
+                    finish = start + solve_cycles * (which + 1)
+                    last = position == BEATS - 1 and which == outputs - 1
+                    solve_out[s].append((finish, slot_index, which, position, last))
+                solve_free[s] = start + solve_cycles * outputs
+                drain_outputs[s] += outputs
+                drain_position[s] += 1
+                if drain_position[s] == BEATS:
+                    drain_slot[s] = None
+            else:
+                drain_blocked += 1
+                drain_losses[s] += 1
+                drain_wait = max(drain_wait, drain_losses[s])
 
         # spare path: slices 0 and 2 share stream 0, slices 1 and 3 stream 1
         for k in range(STREAMS):
@@ -368,7 +390,8 @@
         raise RuntimeError(f"beats {beats} of {expected}, spare beats {spare_beats} of {expected_spare}")
 
     return Result(settings, beats, first_cycle, last_cycle, cycle, lock_wait, credit_wait,
-                  bank_refusals, drain_blocked, pool_empty, busy_sum / cycle, spare_beats, max_fifo)
+                  bank_refusals, drain_blocked, drain_wait, age_wins, pool_empty, busy_sum / cycle,
+                  spare_beats, max_fifo)
 
 
 def main():
@@ -379,6 +402,8 @@
     parser.add_argument("--fifo-depth", type=int)
     parser.add_argument("--drive-latency", type=int, default=Settings.drive_latency)
     parser.add_argument("--coefficient-cycles", type=int, default=Settings.coefficient_cycles)
+    parser.add_argument("--age-limit", type=int, default=Settings.age_limit,
+                        help="losses after which a drain wins, 0 for no age rule")
     arguments = parser.parse_args()
 
     # the four-entry FIFO of the first plan is shown beside the planned settings, not held to the target
@@ -388,8 +413,8 @@
         cases = [(arguments.solve_bytes or 32, arguments.fifo_depth or PLANNED_FIFO_DEPTH, True)]
 
     print(f"{'solve':>5} {'fifo':>4} {'seed':>4} {'beats':>7} {'cycles':>7} {'beats/cycle':>11} "
-          f"{'lock wait':>10} {'credit wait':>12} {'refused':>7} {'drain wait':>10} {'busy slots':>10} "
-          f"{'no strip':>8}")
+          f"{'lock wait':>10} {'credit wait':>12} {'refused':>7} {'drain wait':>10} {'longest':>7} "
+          f"{'aged':>5} {'busy slots':>10} {'no strip':>8}")
     misses = []
     for solve_bytes, fifo_depth, checked in cases:
         figures = []
@@ -397,7 +422,8 @@
             settings = Settings(solve_bytes=solve_bytes, fifo_depth=fifo_depth,
                                 stripes=arguments.stripes, seed=seed,
                                 drive_latency=arguments.drive_latency,
-                                coefficient_cycles=arguments.coefficient_cycles)
+                                coefficient_cycles=arguments.coefficient_cycles,
+                                age_limit=arguments.age_limit)
             started = time.monotonic()
             result = simulate(settings)
             elapsed = time.monotonic() - started
@@ -406,7 +432,8 @@
             print(f"{solve_bytes:>5} {fifo_depth:>4} {seed:>4} {result.beats:>7} {span:>7} "
                   f"{result.beats_per_cycle:>11.3f} {sum(result.lock_wait):>10} "
                   f"{sum(result.credit_wait):>12} {result.bank_refusals:>7} "
-                  f"{result.drain_blocked:>10} {result.mean_busy_slots:>10.1f} {result.pool_empty:>8}"
+                  f"{result.drain_blocked:>10} {result.drain_wait:>7} {result.age_wins:>5} "
+                  f"{result.mean_busy_slots:>10.1f} {result.pool_empty:>8}"
                   f"   ({elapsed:.1f} s)")
         low = min(figures)
         mean = statistics.mean(figures)
diff -ruN a/model/rbe_pipe.m b/model/rbe_pipe.m
--- a/model/rbe_pipe.m
+++ b/model/rbe_pipe.m
@@ -7,6 +7,13 @@
   FIFO_DEPTH : 2;
   LOST : 1;
 
+  -- The age rule of the revision with the late change, 0 without it. A drain
+  -- that has lost AGE_LIMIT cycles running then wins once its banks are free
+  -- of write-backs. The model's FIFO and slots hold a drain off for at most
+  -- four cycles, so it checks the rule at a limit of one.
+  AGE_LIMIT : 1;
+  AGE_BOUND : AGE_LIMIT + 2;
+
   -- a data word is a set of beat identities, one bit each, plus one bit that
   -- marks stale contents (power-up, or a row that has been drained)
   IDENTITIES : SLOTS * STRIPS * BEATS;
@@ -20,6 +27,8 @@
   FAULT_FLAGGED_ROWS_ONLY : 3;
   FAULT_NO_FORWARDING : 4;
   FAULT_ROW_VALID_KEPT : 5;
+  FAULT_ROW_BY_REQUEST : 6;
+  FAULT_AGE_IGNORED : 7;
 
 type
   slot_t : 0..SLOTS - 1;
@@ -32,6 +41,8 @@
   kind_t : 0..1;
   lost_t : 1..LOST;
   sent_t : 0..(1 << (STRIPS * BEATS)) - 1;
+  pair_t : 0..1;
+  losses_t : 0..AGE_BOUND;
 
   phase_t : enum { IDLE, SENDING, COMMANDED };
 
@@ -98,6 +109,10 @@
 
   source : array [slot_t] of source_t;
 
+  -- losses of the drain running on each bank pair, which the arbiters of
+  -- banks x and 2 + x count together
+  losses : array [pair_t] of losses_t;
+
 -- Layout of the syndromes
 
 -- Slot 0 carries beat numbers 0 and 1, which share banks 0 and 2 at two
@@ -242,6 +257,9 @@
     undefine source[s];
     source[s].phase := IDLE;
   end;
+  for p : pair_t do
+    losses[p] := 0;
+  end;
   undefine drain_queue;
   drain_count := 0;
   drain_position := 0;
@@ -272,7 +290,14 @@
   s : slot_t;
   output_free : boolean;
   solve_free : boolean;
+  drain_asks : boolean;
+  drain_pair : pair_t;
   drain_go : boolean;
+  aged : array [pair_t] of boolean;
+  head_asks : boolean;
+  head_bank : bank_t;
+  head_row : row_t;
+  read_row : row_t;
   released : boolean;
   released_slot : slot_t;
 begin
@@ -306,8 +331,46 @@
     end;
   end;
 
-  -- F1: the FIFO head is granted unless one of its banks writes now
+  -- Drain output and solve stage
+  output_free := !output.valid | drain_ready;
+  if output.valid & drain_ready then
+    if output.last then
+      released := true;
+      released_slot := output.slot;
+    end;
+    undefine output;
+    output.valid := false;
+  end;
+  solve_free := !solve.valid;
+  if solve.valid & output_free then
+    output.valid := true;
+    output.slot := solve.slot;
+    output.last := solve.last & solve.remaining = 1;
+    if solve.remaining = 1 then
+      undefine solve;
+      solve.valid := false;
+      solve_free := true;
+    else
+      solve.remaining := solve.remaining - 1;
+    end;
+  end;
+
+  -- An aged drain refuses folds on its bank pair
+  drain_asks := drain_count > 0 & solve_free;
+  undefine drain_pair;
+  if drain_asks then
+    drain_pair := p_bank(drain_queue[0], drain_position);
+  end;
+  for p : pair_t do
+    aged[p] := AGE_LIMIT > 0 & losses[p] >= AGE_LIMIT;
+  end;
+
+  -- F1: the FIFO head is granted unless one of its banks writes now, or its
+  -- bank pair holds an aged drain
   granted := false;
+  head_asks := false;
+  undefine head_bank;
+  undefine head_row;
   if fifo_count > 0 then
     head := fifo[0];
     if head.command then
@@ -319,7 +382,11 @@
       pb := p_bank(head.slot, head.beat);
       qb := q_bank(head.slot, head.beat);
       r := row(head.slot, head.beat);
-      if FAULT = FAULT_NO_WRITE_REFUSAL | (!writes[pb] & !writes[qb]) then
+      head_asks := true;
+      head_bank := pb;
+      head_row := r;
+      if (FAULT = FAULT_NO_WRITE_REFUSAL | (!writes[pb] & !writes[qb]))
+         & (FAULT = FAULT_AGE_IGNORED | !aged[pb]) then
         granted := true;
         reads[pb] := true;
         reads[qb] := true;
@@ -336,33 +403,10 @@
     end;
   end;
 
-  -- Drain output and solve stage
-  output_free := !output.valid | drain_ready;
-  if output.valid & drain_ready then
-    if output.last then
-      released := true;
-      released_slot := output.slot;
-    end;
-    undefine output;
-    output.valid := false;
-  end;
-  solve_free := !solve.valid;
-  if solve.valid & output_free then
-    output.valid := true;
-    output.slot := solve.slot;
-    output.last := solve.last & solve.remaining = 1;
-    if solve.remaining = 1 then
-      undefine solve;
-      solve.valid := false;
-      solve_free := true;
-    else
-      solve.remaining := solve.remaining - 1;
-    end;
-  end;
-
   -- Drain read: P and Q of one beat position, only when neither bank has a
   -- fold read or a write-back in this cycle
-  if drain_count > 0 & solve_free then
+  drain_go := false;
+  if drain_asks then
     s := drain_queue[0];
     pb := p_bank(s, drain_position);
     qb := q_bank(s, drain_position);
@@ -374,11 +418,20 @@
     if drain_go then
       drain_reads[pb] := true;
       drain_reads[qb] := true;
+
+      -- A bank's read row is the fold's while a fold asks for the bank and
+      -- no drain there is aged, since the select is kept free of grants
+      read_row := r;
+      if head_asks then
+        if head_bank = pb & (FAULT = FAULT_ROW_BY_REQUEST | !aged[pb]) then
+          read_row := head_row;
+        end;
+      end;
       if row_valid[s][drain_position] then
-        if memory[pb][r] != expected_p(s, drain_position) then
+        if memory[pb][read_row] != expected_p(s, drain_position) then
           error "drained P row differs from the XOR of the beats folded into it";
         end;
-        if memory[qb][r] != expected_q(s, drain_position) then
+        if memory[qb][read_row] != expected_q(s, drain_position) then
           error "drained Q row differs from the XOR of the beats folded into it";
         end;
       else
@@ -410,6 +463,24 @@
       end;
     end;
   end;
+
+  -- Losses run while the drain asks and is refused
+  if AGE_LIMIT > 0 then
+    for p : pair_t do
+      if drain_asks & !drain_go then
+        if drain_pair = p then
+          if losses[p] = AGE_BOUND then
+            error "a drain read waited past the bound of the age rule";
+          end;
+          losses[p] := losses[p] + 1;
+        else
+          losses[p] := 0;
+        end;
+      else
+        losses[p] := 0;
+      end;
+    end;
+  end;
 
   -- A command leaving F3 lets its slot drain from the next cycle
   if f3.valid & f3.command then
diff -ruN a/model/test_ref.py b/model/test_ref.py
--- a/model/test_ref.py
+++ b/model/test_ref.py
@@ -337,13 +337,23 @@
     assert max(short.max_fifo) <= 4
 
 
+# The age rule refuses folds for drains, which the credit loop does not cover,
+# so the loop is judged without it.
 def test_perf_planned_fifo_covers_credit_loop():
-    planned = rbe_perf.simulate(rbe_perf.Settings(stripes=32, seed=3))
+    planned = rbe_perf.simulate(rbe_perf.Settings(stripes=32, seed=3, age_limit=0))
     assert sum(planned.credit_wait) < 0.001 * planned.beats
     assert max(planned.max_fifo) <= 8
     assert planned.beats_per_cycle < 2.0
 
 
+def test_perf_age_rule_bounds_drain_wait():
+    frozen = rbe_perf.simulate(rbe_perf.Settings(stripes=32, seed=3, age_limit=0))
+    aged = rbe_perf.simulate(rbe_perf.Settings(stripes=32, seed=3))
+    assert frozen.age_wins == 0 and frozen.drain_wait > 10
+    assert aged.age_wins > 0 and aged.drain_wait <= 10
+    assert aged.beats_per_cycle >= rbe_perf.TARGET_BEATS_PER_CYCLE
+
+
 def main():
     tests = [(name, value) for name, value in globals().items()
              if name.startswith("test_") and callable(value)]
diff -ruN a/designs/rbe_slice_eco.json b/designs/rbe_slice_eco.json
--- a/designs/rbe_slice_eco.json
+++ b/designs/rbe_slice_eco.json
@@ -0,0 +1,70 @@
+{
+  "top": "rbe_slice",
+  "files": [
+    "build/eco/src/rtl/rbe_gf_pkg.sv",
+    "build/eco/src/rtl/rbe_clock_gate.sv",
+    "build/eco/src/rtl/rbe_reset_sync.sv",
+    "build/eco/src/rtl/rbe_sram_256x128.sv",
+    "build/eco/src/rtl/rbe_slice_input.sv",
+    "build/eco/src/rtl/rbe_fold_term.sv",
+    "build/eco/src/rtl/rbe_bank_arbiter.sv",
+    "build/eco/src/rtl/rbe_bank.sv",
+    "build/eco/src/rtl/rbe_row_valid.sv",
+    "build/eco/src/rtl/rbe_slice_fold.sv",
+    "build/eco/src/rtl/rbe_solve.sv",
+    "build/eco/src/rtl/rbe_slice_output.sv",
+    "build/eco/src/rtl/rbe_drain.sv",
+    "build/eco/src/rtl/rbe_slice_ctrl.sv",
+    "build/eco/src/rtl/rbe_slice.sv"
+  ],
+  "inc": [],
+  "clocks": [
+    {"port": "core_clk", "period_ns": 0.889, "target_ns": 0.889}
+  ],
+  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
+  "bench": {
+    "top": "rbe_tb",
+    "files": [
+      "build/eco/src/rtl/rbe_sync.sv",
+      "build/eco/src/rtl/rbe_sram_256x64.sv",
+      "build/eco/src/rtl/rbe_sram_256x32.sv",
+      "build/eco/src/rtl/rbe_reg_port.sv",
+      "build/eco/src/rtl/rbe_csr.sv",
+      "build/eco/src/rtl/rbe_desc_queue.sv",
+      "build/eco/src/rtl/rbe_mapper.sv",
+      "build/eco/src/rtl/rbe_read_issue.sv",
+      "build/eco/src/rtl/rbe_tracker.sv",
+      "build/eco/src/rtl/rbe_gf_coef.sv",
+      "build/eco/src/rtl/rbe_crossbar.sv",
+      "build/eco/src/rtl/rbe_spare_path.sv",
+      "build/eco/src/rtl/rbe_top.sv",
+      "build/eco/src/tb/models/*.sv",
+      "build/eco/src/tb/rbe_tb_pkg.sv",
+      "build/eco/src/tb/rbe_tb.sv"
+    ],
+    "inc": [],
+    "defines": ["RBE_AGE_RULE"],
+    "data": ["tests/cases"],
+    "instance": "dut.u_slice0",
+    "plusargs": [
+      "+test=workload +seed=1",
+      "+test=idle",
+      "+test=losses",
+      "+test=crossing",
+      "+test=stream_drain",
+      "+test=backpressure",
+      "+test=core_reset",
+      "+test=reg_reset",
+      "+test=registers",
+      "+test=outcomes",
+      "+test=random +seed=7"
+    ]
+  },
+  "spec": "doc/specification.rst",
+  "model": "build/eco/src/model/rbe_ref.py",
+  "macros": ["fakeram_256x128"],
+  "platform": "asap7",
+  "flow": {"config": "flow/rbe_slice/setup.tcl", "sdc": ["build/eco/src/constraints/rbe_slice_func.sdc"]},
+  "goal": {"figure": "cell_area_um2", "claimed": null},
+  "lineage": {"kind": "own", "documents": []}
+}
