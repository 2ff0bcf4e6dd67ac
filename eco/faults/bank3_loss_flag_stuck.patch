deliberate test bug: the age rule's loss flag read as stuck at 1 in bank 3 alone, as the mutant that survives the top's bench

--- a/rtl/rbe_bank_arbiter.sv
+++ b/rtl/rbe_bank_arbiter.sv
@@ -2,7 +2,9 @@
 // Neither is granted in a cycle in which the bank writes back a fold. A drain
 // that has lost eight cycles running is aged, and the bank then refuses folds
 // until the drain is granted.
-module rbe_bank_arbiter (
+module rbe_bank_arbiter #(
+  parameter int BANK = 0
+) (
   input  logic clk,
   input  logic rst_n,
   input  logic fold_request,
@@ -19,8 +21,11 @@
   logic [2:0] loss_count;
   logic       drain_aged;
   logic       drain_lost;
+  logic       loss_flag_read;
 
-  assign drain_aged  = loss_flag & (loss_count == 3'd7);
+  assign loss_flag_read = (BANK == 3) ? 1'b1 : loss_flag;
+
+  assign drain_aged  = loss_flag_read & (loss_count == 3'd7);
   assign fold_grant  = fold_request & !bank_write & !drain_aged;
   assign drain_grant = drain_request & !bank_write & (!fold_request | drain_aged);
   assign drain_lost  = drain_request & !drain_grant;
@@ -36,7 +41,7 @@
       loss_count <= '0;
     end else if (drain_lost) begin
       loss_flag <= 1'b1;
-      if (loss_flag && !drain_aged) begin
+      if (loss_flag_read && !drain_aged) begin
         loss_count <= loss_count + 3'd1;
       end
     end else begin
--- a/rtl/rbe_slice.sv
+++ b/rtl/rbe_slice.sv
@@ -218,7 +218,7 @@
     logic fold_read;
     logic drain_read;
 
-    rbe_bank_arbiter u_arbiter (
+    rbe_bank_arbiter #(.BANK(bank)) u_arbiter (
       .clk           (clk),
       .rst_n         (rst_sync_n),
       .fold_request  (fold_request[bank]),
