--- a/tb/ilm_tb_pkg.sv
+++ b/tb/ilm_tb_pkg.sv
@@ -43,12 +43,19 @@
     logic [59:0] next_hop;
   } result_t;
 
+  // row bit i of way w is the parity of the key bits under MASKS[w][i]
+  localparam logic [29:0] MASKS [WAYS][8] = '{
+    '{30'h110e0410, 30'h04102468, 30'h0048214a, 30'h200c7020, 30'h04c08114, 30'h01289880, 30'h03021281, 30'h080b4050},
+    '{30'h08042470, 30'h17210004, 30'h0440410b, 30'h00a6080c, 30'h11008209, 30'h20818840, 30'h10101087, 30'h021820a8},
+    '{30'h14601440, 30'h00990122, 30'h004a0c81, 30'h044e8008, 30'h08886090, 30'h20501220, 30'h1200c904, 30'h038808a0},
+    '{30'h03840440, 30'h00b00b01, 30'h01496008, 30'h19120180, 30'h04150490, 30'h00c28012, 30'h08201225, 30'h30804920}
+  };
+
   function automatic logic [7:0] way_hash(int way, logic [29:0] key);
-    logic [59:0] doubled;
-    logic [29:0] rotated;
-    doubled = {key, key} << ((7 * way) % 30);
-    rotated = doubled[59:30];
-    return rotated[7:0] ^ rotated[15:8] ^ rotated[23:16] ^ {2'b00, rotated[29:24]};
+    logic [7:0] row;
+    for (int index = 0; index < 8; index++)
+      row[index] = ^(key & MASKS[way][index]);
+    return row;
   endfunction
 
   function automatic entry_t make_entry(logic [19:0] label, logic [9:0] key_context, logic [1:0] action,
--- a/tb/ilm_tb.sv
+++ b/tb/ilm_tb.sv
@@ -1134,10 +1134,11 @@
     end
   endtask
 
-  // keys steered into chosen buckets by solving the hashes over GF(2)
+  // keys steered into chosen buckets, or onto chosen row bits of them, by solving the hashes over GF(2)
 
   function automatic bit steer_key(inout logic [29:0] key, input logic [29:0] free_bits, input logic [3:0] ways,
-                                   input logic [31:0] targets, input logic [29:0] random_bits);
+                                   input logic [31:0] targets, input logic [29:0] random_bits,
+                                   input logic [7:0] row_bits = 8'hFF);
     logic [29:0] rows [32];
     bit rhs [32];
     int pivot_column [32];
@@ -1154,6 +1155,8 @@
       /*verilator unroll_disable*/
       for (int bit_index = 0; bit_index < 8; bit_index++) begin
         logic [29:0] row;
+        if (!row_bits[bit_index])
+          continue;
         row = '0;
         /*verilator unroll_disable*/
         for (int column = 0; column < 30; column++) begin
@@ -1247,30 +1250,45 @@
     catalog_engines.push_back(target == TARGET_ALL ? 4'hF : 4'(1 << target));
   endfunction
 
+  int groups_steered = 0;
+
   // a group of keys in one context that fills chosen buckets of the first ways and spills into later ones
   function automatic void plan_group(int target, int steered_ways, int count, int pop_pct);
+    logic [29:0] origin;
     logic [31:0] targets;
     logic [9:0] key_context;
     int engine;
     engine = target == TARGET_ALL ? 0 : target;
-    targets = random32();
     key_context = contexts[below(contexts.size())];
+
+    // the target buckets are those of a key in the group's context, so that a key can reach them
+    origin = {20'(random32()), key_context};
+    for (int way = 0; way < WAYS; way++)
+      targets[8 * way +: 8] = way_hash(way, origin);
     for (int member = 0; member < count; member++) begin
       logic [29:0] key;
       entry_t entry;
       int tries;
+      bit reached;
       tries = 0;
       do begin
         key = {20'(random32()), key_context};
-        void'(steer_key(key, {20'hFFFFF, 10'h0}, 4'((1 << steered_ways) - 1), targets, 30'(random64())));
+        reached = steer_key(key, {20'hFFFFF, 10'h0}, 4'((1 << steered_ways) - 1), targets, 30'(random64()));
+        for (int way = 0; way < steered_ways; way++)
+          reached = reached && way_hash(way, key) == targets[8 * way +: 8];
         tries++;
-      end while (soft_has_key(engine, key) && tries < 20);
+      end while (reached && soft_has_key(engine, key) && tries < 20);
+      if (!reached) begin
+        fail($sformatf("bench: no key in context %03h reaches rows %08h of the first %0d ways", key_context, targets, steered_ways));
+        return;
+      end
       entry = random_entry(key, pop_pct);
       if (soft_insert(target, entry))
         catalog_add(target, entry);
       else
         failed_entries.push_back(entry);
     end
+    groups_steered++;
   endfunction
 
   function automatic void plan_next_hops(int count, logic [7:0] banks);
@@ -1913,15 +1931,16 @@
     wait_quiet(20000);
   endtask
 
-  // stash: keys that share every bucket overflow into the stash and beyond
+  // stash: keys that share row bits [4:0] in every way overflow 8 buckets a way, the stash and beyond
 
   task automatic test_stash();
     logic [29:0] base;
     logic [29:0] key;
     logic [31:0] rows;
     entry_t placed [$];
-    logic [7:0] used_rows [$];
     int in_stash;
+    int members;
+    int tries;
     logic [63:0] data;
     all_ready(READY_RANDOM, 80);
     plan_contexts(2);
@@ -1929,57 +1948,35 @@
     base = 30'(random64());
     for (int way = 0; way < WAYS; way++)
       rows[8 * way +: 8] = way_hash(way, base);
-    // each further group shares the first three buckets and has a way-3 bucket of its own
-    for (int group = 0; group < 6; group++) begin
-      logic [29:0] group_base;
-      logic [31:0] group_rows;
-      int members;
-      int tries;
-      int stashed;
-      bit fresh;
-      stashed = 0;
-      for (int slot = 0; slot < stash_depth; slot++)
-        if (soft_stash[0][slot][63])
-          stashed++;
-      if (stashed == stash_depth && failed_entries.size() > 0)
-        break;
-      group_base = base;
-      if (group > 0) begin
-        tries = 0;
-        do begin
-          group_base = base;
-          void'(steer_key(group_base, 30'h3FFF_FFFF, 4'b0111, rows, 30'(random64())));
-          fresh = 1;
-          foreach (used_rows[item])
-            if (way_hash(3, group_base) == used_rows[item])
-              fresh = 0;
-          tries++;
-        end while (!fresh && tries < 100);
-      end
-      used_rows.push_back(way_hash(3, group_base));
+
+    // the 1,024 keys on these row bits have 128 bucket entries and the stash, so the last 16 or more are refused
+    members = 0;
+    tries = 0;
+    while (members < 128 + stash_depth + 16 && tries < 1000) begin
+      bit seen_before;
+      bit reached;
+      entry_t entry;
+      key = base;
+      reached = steer_key(key, 30'h3FFF_FFFF, 4'hF, rows, 30'(random64()), 8'h1F);
       for (int way = 0; way < WAYS; way++)
-        group_rows[8 * way +: 8] = way_hash(way, group_base);
-      members = 0;
-      tries = 0;
-      while (members < 16 && tries < 400) begin
-        bit seen_before;
-        entry_t entry;
-        key = group_base;
-        void'(steer_key(key, 30'h3FFF_FFFF, 4'hF, group_rows, 30'(random64())));
-        tries++;
-        seen_before = soft_has_key(0, key);
-        foreach (failed_entries[item])
-          if (key_of(failed_entries[item]) == key)
-            seen_before = 1;
-        if (seen_before)
-          continue;
-        members++;
-        entry = random_entry(key, 20);
-        if (soft_insert(TARGET_ALL, entry))
-          catalog_add(TARGET_ALL, entry);
-        else
-          failed_entries.push_back(entry);
+        reached = reached && ((way_hash(way, key) ^ rows[8 * way +: 8]) & 8'h1F) == 8'h00;
+      if (!reached) begin
+        fail($sformatf("bench: no key reaches row bits [4:0] of rows %08h", rows));
+        break;
       end
+      tries++;
+      seen_before = soft_has_key(0, key);
+      foreach (failed_entries[item])
+        if (key_of(failed_entries[item]) == key)
+          seen_before = 1;
+      if (seen_before)
+        continue;
+      members++;
+      entry = random_entry(key, 20);
+      if (soft_insert(TARGET_ALL, entry))
+        catalog_add(TARGET_ALL, entry);
+      else
+        failed_entries.push_back(entry);
     end
     soft_flush();
     in_stash = 0;
@@ -2784,6 +2781,7 @@
     wait_quiet(20000);
     $display("checked %0d results; accepted %0d %0d %0d %0d", results_checked,
              accepted_count[0], accepted_count[1], accepted_count[2], accepted_count[3]);
+    $display("conflict groups: %0d steered onto the buckets of a real key", groups_steered);
     if (results_checked == 0)
       fail("no result was checked");
     if (failures == 0)
