deliberate test bug: the age rule takes effect after seven losses instead of eight

--- a/rtl/rbe_bank_arbiter.sv
+++ b/rtl/rbe_bank_arbiter.sv
@@ -20,7 +20,7 @@
   logic       drain_aged;
   logic       drain_lost;
 
-  assign drain_aged  = loss_flag & (loss_count == 3'd7);
+  assign drain_aged  = loss_flag & (loss_count == 3'd6);
   assign fold_grant  = fold_request & !bank_write & !drain_aged;
   assign drain_grant = drain_request & !bank_write & (!fold_request | drain_aged);
   assign drain_lost  = drain_request & !drain_grant;
