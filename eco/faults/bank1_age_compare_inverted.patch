deliberate test bug: the age rule's comparison of the loss count inverted in bank 1 alone, as the mutant of the compare that survives the top's bench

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
@@ -20,7 +22,7 @@
   logic       drain_aged;
   logic       drain_lost;
 
-  assign drain_aged  = loss_flag & (loss_count == 3'd7);
+  assign drain_aged  = loss_flag & ((BANK == 1) ? !(loss_count == 3'd7) : (loss_count == 3'd7));
   assign fold_grant  = fold_request & !bank_write & !drain_aged;
   assign drain_grant = drain_request & !bank_write & (!fold_request | drain_aged);
   assign drain_lost  = drain_request & !drain_grant;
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
