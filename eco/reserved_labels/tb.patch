--- a/tb/ilm_tb.sv
+++ b/tb/ilm_tb.sv
@@ -328,6 +328,9 @@
       entry_t hit;
       entry_of_stack = descriptor[32 * level +: 32];
       key = {entry_of_stack[31:12], key_context};
+      // a reserved label (below 16) at the bottom of the stack is looked up in context 0
+      if (entry_of_stack[31:12] < 20'd16 && entry_of_stack[8])
+        key[9:0] = 10'd0;
       found = 0;
       hit = '0;
       /*verilator unroll_disable*/
@@ -1895,6 +1898,130 @@
     all_ready(READY_RANDOM, 85);
     all_traffic(250, 1, 4, 8, 0);
     wait_quiet(20000);
+    test_reserved_labels();
+  endtask
+
+  // reserved labels: context 0 at the bottom of the stack, their own context above it
+
+  function automatic void reserved_place(entry_t entry, bit in_stash);
+    int kind;
+    int location;
+    int slot;
+    if (soft_has_key(0, key_of(entry))) begin
+      fail($sformatf("bench: key %08h of the reserved-label test is already in the tables", key_of(entry)));
+      return;
+    end
+    if (in_stash) begin
+      slot = stash_depth - 1;
+      while (slot >= 0 && soft_stash[0][slot][63])
+        slot--;
+      if (slot < 0)
+        fail($sformatf("bench: no free stash entry for key %08h", key_of(entry)));
+      else
+        soft_put_stash(TARGET_ALL, slot, entry);
+    end else if (!soft_insert(TARGET_ALL, entry) || !place_of(0, key_of(entry), kind, location, slot) || kind != KIND_BUCKET) begin
+      fail($sformatf("bench: key %08h was not placed in a way", key_of(entry)));
+    end
+    soft_put_next_hop(int'(entry[10:0]), 64'(entry[10:0]) * 64'h0001_0001_0001);
+  endfunction
+
+  // the stack's last label is the bottom, and index is the next-hop index of a hit or the level of a miss
+  function automatic void reserved_lookup(int pipeline, logic [9:0] key_context, logic [19:0] labels [4], int depth,
+                                          logic [1:0] status, int index);
+    logic [151:0] descriptor;
+    result_t expected;
+    bit wanted;
+    string wanted_text;
+    descriptor = '0;
+    for (int level = 0; level < depth; level++)
+      descriptor[32 * level +: 32] = stack_entry(labels[level], level == depth - 1, 3'd0, 8'd64);
+    descriptor[137:128] = key_context;
+    descriptor[151:138] = 14'(next_tag[pipeline]);
+    next_tag[pipeline] = (next_tag[pipeline] + 1) % TAGS;
+    expected = model_lookup(pipeline, descriptor, events.size(), events.size(), events.size(), events.size(), events.size());
+    if (status == STATUS_MISS) begin
+      wanted = expected.status == STATUS_MISS && expected.popped == 3'(index);
+      wanted_text = $sformatf("a miss at level %0d", index);
+    end else begin
+      wanted = expected.status == STATUS_HIT && expected.next_hop_index == 11'(index);
+      wanted_text = $sformatf("a hit on index %03h", index);
+    end
+    if (!wanted)
+      fail($sformatf("bench: reserved-label stack %038h is predicted as %s, not as %s", descriptor, result_text(expected),
+                     wanted_text));
+    desc_queue[pipeline].push_back(descriptor);
+  endfunction
+
+  task automatic test_reserved_labels();
+    localparam logic [19:0] POP_LABEL = 20'hA5A00;
+    localparam logic [19:0] INNER_LABEL = 20'h5A5A5;
+    logic [9:0] chain [4];
+    entry_t bottom_entry [3];
+
+    // the entries and stacks are fixed and draw no random numbers, so that the bench's draws stay as they were
+    chain = '{10'h155, 10'h2AA, 10'h0F3, 10'h38C};
+
+    // ordinary pops that lead from each context of the chain to the next
+    for (int item = 0; item < 4; item++)
+      reserved_place(make_entry(POP_LABEL + 20'(item), chain[item], ACTION_POP, {10'd0, chain[(item + 1) % 4]},
+                                11'h100 + 11'(item)), item == 3);
+
+    // explicit null labels and the GAL in context 0, and two entries in other contexts that must not hit
+    bottom_entry[0] = make_entry(20'd0, 10'd0, ACTION_POP, 20'd0, 11'h110);
+    bottom_entry[1] = make_entry(20'd2, 10'd0, ACTION_FORWARD, 20'h12345, 11'h112);
+    bottom_entry[2] = make_entry(20'd13, 10'd0, ACTION_SWAP, 20'h6789A, 11'h11D);
+    reserved_place(bottom_entry[0], 1'b0);
+    reserved_place(bottom_entry[1], 1'b1);
+    reserved_place(bottom_entry[2], 1'b0);
+    reserved_place(make_entry(20'd0, chain[0], ACTION_FORWARD, 20'd0, 11'h120), 1'b0);
+    reserved_place(make_entry(20'd2, chain[1], ACTION_SWAP, 20'h54321, 11'h122), 1'b1);
+
+    // router alert above the bottom in its own context, and in context 0 an entry that leads elsewhere
+    reserved_place(make_entry(20'd1, 10'd0, ACTION_POP, {10'd0, chain[3]}, 11'h130), 1'b0);
+    reserved_place(make_entry(20'd1, chain[0], ACTION_POP, {10'd0, chain[1]}, 11'h131), 1'b0);
+    reserved_place(make_entry(20'd1, chain[1], ACTION_POP, {10'd0, chain[2]}, 11'h132), 1'b1);
+    for (int item = 1; item < 4; item++)
+      reserved_place(make_entry(INNER_LABEL, chain[item], item == 2 ? ACTION_SWAP : ACTION_FORWARD, 20'h0ABCD,
+                                11'h140 + 11'(item)), 1'b0);
+
+    // a reserved label with an entry only in its own context, and labels 15 and 16 in both contexts
+    reserved_place(make_entry(20'd7, chain[2], ACTION_FORWARD, 20'd0, 11'h150), 1'b0);
+    reserved_place(make_entry(20'd15, 10'd0, ACTION_FORWARD, 20'd0, 11'h160), 1'b1);
+    reserved_place(make_entry(20'd15, chain[3], ACTION_FORWARD, 20'd0, 11'h161), 1'b0);
+    reserved_place(make_entry(20'd16, 10'd0, ACTION_FORWARD, 20'd0, 11'h170), 1'b0);
+    reserved_place(make_entry(20'd16, chain[3], ACTION_FORWARD, 20'd0, 11'h171), 1'b1);
+    soft_flush();
+
+    // each bottom label at every level, from every context of the chain
+    for (int label = 0; label < 3; label++)
+      for (int start = 0; start < 4; start++)
+        for (int depth = 1; depth <= 4; depth++) begin
+          logic [19:0] labels [4];
+          labels = '{20'd0, 20'd0, 20'd0, 20'd0};
+          for (int level = 0; level < depth - 1; level++)
+            labels[level] = POP_LABEL + 20'((start + level) % 4);
+          labels[depth - 1] = bottom_entry[label][62:43];
+          reserved_lookup((label + start + depth) % 4, chain[start], labels, depth, STATUS_HIT,
+                          int'(bottom_entry[label][10:0]));
+        end
+
+    // router alert keeps its context and its pop goes on in the context that its entry names
+    reserved_lookup(0, chain[0], '{20'd1, INNER_LABEL, 20'd0, 20'd0}, 2, STATUS_HIT, 11'h141);
+    reserved_lookup(1, chain[1], '{20'd1, INNER_LABEL, 20'd0, 20'd0}, 2, STATUS_HIT, 11'h142);
+    reserved_lookup(2, chain[0], '{POP_LABEL, 20'd1, INNER_LABEL, 20'd0}, 3, STATUS_HIT, 11'h142);
+    reserved_lookup(3, chain[2], '{20'd1, INNER_LABEL, 20'd0, 20'd0}, 2, STATUS_MISS, 0);
+    reserved_lookup(0, chain[0], '{20'd1, 20'd0, 20'd0, 20'd0}, 1, STATUS_HIT, 11'h130);
+
+    // an entry of the lookup's own context no longer serves a bottom label below 16
+    reserved_lookup(1, chain[2], '{20'd7, 20'd0, 20'd0, 20'd0}, 1, STATUS_MISS, 0);
+    reserved_lookup(2, chain[1], '{POP_LABEL + 20'd1, 20'd7, 20'd0, 20'd0}, 2, STATUS_MISS, 1);
+
+    // label 15 is looked up in context 0 and label 16 in its own
+    reserved_lookup(3, chain[3], '{20'd15, 20'd0, 20'd0, 20'd0}, 1, STATUS_HIT, 11'h160);
+    reserved_lookup(0, chain[3], '{20'd16, 20'd0, 20'd0, 20'd0}, 1, STATUS_HIT, 11'h171);
+    reserved_lookup(1, chain[2], '{POP_LABEL + 20'd2, 20'd15, 20'd0, 20'd0}, 2, STATUS_HIT, 11'h160);
+    reserved_lookup(2, chain[2], '{POP_LABEL + 20'd2, 20'd16, 20'd0, 20'd0}, 2, STATUS_HIT, 11'h171);
+    wait_quiet(5000);
   endtask
 
   // deep: stacks deeper than four while buckets are rewritten
