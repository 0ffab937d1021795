--- a/rtl/ilm_engine_issue.sv
+++ b/rtl/ilm_engine_issue.sv
@@ -124,19 +124,28 @@
     end
   end
 
+  // a reserved label (below 16) at the bottom of its stack is looked up in
+  // context 0: the context is loaded as 0 when bits [19:4] of the label
+  // being loaded are all 0 and the S bit being loaded is set (release 2.1)
+  logic load_reserved;
+
+  assign load_reserved = recirculated_valid
+    ? (recirculated_labels[19:4] == 16'd0) & recirculated_bottom[0]
+    : (req_labels[19:4] == 16'd0) & req_bottom[0];
+
   always_ff @(posedge clk) begin
     if (recirculated_valid) begin
       issue_slot <= recirculated_slot;
       issue_labels <= recirculated_labels;
       issue_bottom <= recirculated_bottom;
       issue_level <= recirculated_level;
-      issue_context <= recirculated_context;
+      issue_context <= load_reserved ? 10'd0 : recirculated_context;
     end else begin
       issue_slot <= req_slot;
       issue_labels <= req_labels;
       issue_bottom <= req_bottom;
       issue_level <= 2'd0;
-      issue_context <= req_context;
+      issue_context <= load_reserved ? 10'd0 : req_context;
     end
   end
 
