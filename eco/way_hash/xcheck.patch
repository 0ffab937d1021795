--- a/tests/xcheck/ilm_xcheck_tb.sv
+++ b/tests/xcheck/ilm_xcheck_tb.sv
@@ -93,12 +93,20 @@
     fail($sformatf("%s is unknown at %t: %s", name, $time, value));
   endfunction
 
+  localparam logic [29:0] WAY_MASKS [4][8] = '{
+    '{30'h110e0410, 30'h04102468, 30'h0048214a, 30'h200c7020, 30'h04c08114, 30'h01289880, 30'h03021281, 30'h080b4050},
+    '{30'h08042470, 30'h17210004, 30'h0440410b, 30'h00a6080c, 30'h11008209, 30'h20818840, 30'h10101087, 30'h021820a8},
+    '{30'h14601440, 30'h00990122, 30'h004a0c81, 30'h044e8008, 30'h08886090, 30'h20501220, 30'h1200c904, 30'h038808a0},
+    '{30'h03840440, 30'h00b00b01, 30'h01496008, 30'h19120180, 30'h04150490, 30'h00c28012, 30'h08201225, 30'h30804920}
+  };
+
   function automatic logic [7:0] way_row(int way, logic [19:0] label, logic [9:0] label_space);
     logic [29:0] key;
-    logic [29:0] rotated;
+    logic [7:0]  row;
     key = {label, label_space};
-    rotated = (key << (7 * way) % 30) | (key >> (30 - (7 * way) % 30));
-    return rotated[7:0] ^ rotated[15:8] ^ rotated[23:16] ^ {2'b00, rotated[29:24]};
+    for (int index = 0; index < 8; index++)
+      row[index] = ^(key & WAY_MASKS[way][index]);
+    return row;
   endfunction
 
   // core domain outputs, sampled mid-cycle
--- a/tests/xcheck/ilm_xcheck_engine_tb.sv
+++ b/tests/xcheck/ilm_xcheck_engine_tb.sv
@@ -109,6 +109,8 @@
     end
   end
 
+  localparam logic [29:0] WAY0_MASKS [8] = '{30'h110e0410, 30'h04102468, 30'h0048214a, 30'h200c7020, 30'h04c08114, 30'h01289880, 30'h03021281, 30'h080b4050};
+
   task automatic table_access(input logic write, input logic [1:0] way, input logic [7:0] bucket,
                               input logic [4:0] entry, input logic [63:0] data);
     int waited;
@@ -192,7 +194,8 @@
     label = 20'h0c0de;
     label_space = 10'h2a;
     key = {label, label_space};
-    row = key[7:0] ^ key[15:8] ^ key[23:16] ^ {2'b00, key[29:24]};
+    for (int index = 0; index < 8; index++)
+      row[index] = ^(key & WAY0_MASKS[index]);
     entry = {1'b1, label, label_space, 2'd1, 20'h00123, 11'd9};
     for (int e = 0; e < 4; e++) begin
       table_access(1'b1, 2'd0, row, 5'(e), (e == 0) ? entry : 64'h0);
