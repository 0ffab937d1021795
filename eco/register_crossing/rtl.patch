--- a/rtl/ilm_reg_front.sv
+++ b/rtl/ilm_reg_front.sv
@@ -45,9 +45,16 @@
   );
 
   // handshake
-  // after a reset the core side can still take the request that was
-  // withdrawn, so a new access waits until the core's busy level has had
-  // time to cross and is seen low
+  // the request falls as soon as the acknowledge is seen, so the core side
+  // completes its own handshake while reg_ack is high and never holds a
+  // request that has been acknowledged. A core reset followed by the table
+  // clear can then never meet a request that the front end has withdrawn:
+  // the core side reopens at least the length of the clear after its
+  // reset, and the request falls on an acknowledge that the core side
+  // raised while open. Only a register-domain reset withdraws a request
+  // that has not been acknowledged; the core side can still take it, so
+  // after that reset a new access waits until the core's busy level has
+  // had time to cross and is seen low
   always_ff @(posedge reg_clk) begin
     if (!rst_n) begin
       state <= WAIT;
@@ -74,13 +81,13 @@
         REQUEST: begin
           if (ack_sync) begin
             ack_q <= 1'b1;
+            request <= 1'b0;
             state <= ACKNOWLEDGE;
           end
         end
         default: begin
           if (!req_q) begin
             ack_q <= 1'b0;
-            request <= 1'b0;
             state <= WAIT;
           end
         end
