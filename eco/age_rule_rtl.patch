diff -ruN a/rtl/rbe_bank_arbiter.sv b/rtl/rbe_bank_arbiter.sv
--- a/rtl/rbe_bank_arbiter.sv
+++ b/rtl/rbe_bank_arbiter.sv
@@ -1,20 +1,48 @@
 // Grants one bank to a fold or a drain read for the next cycle, folds first.
-// Neither is granted in a cycle in which the bank writes back a fold.
+// Neither is granted in a cycle in which the bank writes back a fold. A drain
+// that has lost eight cycles running is aged, and the bank then refuses folds
+// until the drain is granted.
 module rbe_bank_arbiter (
-  // The clock and reset are unused while folds always win. They are kept so
-  // that a rule with state changes this module alone.
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic clk,
   input  logic rst_n,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic fold_request,
   input  logic drain_request,
   input  logic bank_write,
   output logic fold_grant,
-  output logic drain_grant
+  output logic drain_grant,
+  output logic fold_select
 );
 
-  assign fold_grant  = fold_request & !bank_write;
-  assign drain_grant = drain_request & !fold_request & !bank_write;
+  // loss_flag is set while the drain waits, and loss_count then holds the
+  // losses less one, so that three bits reach the eighth loss
+  logic       loss_flag;
+  logic [2:0] loss_count;
+  logic       drain_aged;
+  logic       drain_lost;
+
+  assign drain_aged  = loss_flag & (loss_count == 3'd7);
+  assign fold_grant  = fold_request & !bank_write & !drain_aged;
+  assign drain_grant = drain_request & !bank_write & (!fold_request | drain_aged);
+  assign drain_lost  = drain_request & !drain_grant;
+
+  // An aged drain reads while a fold still asks, so the bank's read row
+  // follows the age as well as the request. It comes from registers alone,
+  // which keeps the grants off the address path.
+  assign fold_select = fold_request & !drain_aged;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      loss_flag  <= 1'b0;
+      loss_count <= '0;
+    end else if (drain_lost) begin
+      loss_flag <= 1'b1;
+      if (loss_flag && !drain_aged) begin
+        loss_count <= loss_count + 3'd1;
+      end
+    end else begin
+      loss_flag  <= 1'b0;
+      loss_count <= '0;
+    end
+  end
 
 endmodule
diff -ruN a/rtl/rbe_slice.sv b/rtl/rbe_slice.sv
--- a/rtl/rbe_slice.sv
+++ b/rtl/rbe_slice.sv
@@ -199,6 +199,7 @@
   logic [4:0]        drain_read_beat;
   logic [3:0]        drain_request;
   logic [3:0]        drain_grant;
+  logic [3:0]        fold_select;
   logic              drain_go;
   logic [7:0]        drain_row;
   logic              drain_valid_bit;
@@ -224,7 +225,8 @@
       .drain_request (drain_request[bank]),
       .bank_write    (bank_write[bank]),
       .fold_grant    (fold_grant[bank]),
-      .drain_grant   (drain_grant[bank])
+      .drain_grant   (drain_grant[bank]),
+      .fold_select   (fold_select[bank])
     );
 
     assign fold_read  = fold_go & fold_request[bank];
@@ -234,7 +236,7 @@
       .clk          (clk),
       .rst_n        (rst_sync_n),
       .read_enable  (fold_read | drain_read),
-      .read_row     (fold_request[bank] ? fold_row : drain_row),
+      .read_row     (fold_select[bank] ? fold_row : drain_row),
       .write_enable (bank_write[bank]),
       .write_row    (write_row),
       .base_valid   (base_valid),
