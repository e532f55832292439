diff --git a/model/fsr_model.sv b/model/fsr_model.sv
index 7c56222..7c8c669 100644
--- a/model/fsr_model.sv
+++ b/model/fsr_model.sv
@@ -387,13 +387,13 @@ package fsr_model_pkg;
 
       // refuse for space, counting each signature once as a flow
       if (set_full(slice, set)) begin
-        signature = {print[60:50], 1'b1};
+        signature = {print[28:18], 1'b1};
         space_packets[slice] = add24(space_packets[slice], 24'd1);
         space_bytes[slice] = add40(space_bytes[slice], 40'(bytes));
         if (table_word[slice][{1'b0, set}][127:116] != signature
             && table_word[slice][{1'b1, set}][127:116] != signature) begin
           space_flows[slice] = add24(space_flows[slice], 24'd1);
-          table_word[slice][{print[50], set}][127:116] = signature;
+          table_word[slice][{print[18], set}][127:116] = signature;
         end
         total_space_refused++;
         last_outcome = OUTCOME_SPACE_REFUSED;
diff --git a/rtl/slice/fsr_table.sv b/rtl/slice/fsr_table.sv
index c6ca17e..1b71378 100644
--- a/rtl/slice/fsr_table.sv
+++ b/rtl/slice/fsr_table.sv
@@ -216,8 +216,8 @@ module fsr_table
   assign hit = match0 || match1;
 
   // pick the hit word, or else the word that would take the signature
-  assign signature = {st1_tag[51:41], 1'b1};
-  assign select_way = hit ? !match0 : st1_tag[41];
+  assign signature = {st1_tag[19:9], 1'b1};
+  assign select_way = hit ? !match0 : st1_tag[9];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -344,7 +344,7 @@ module fsr_table
     end else if (admit_second) begin
       write_word = {12'd0, 24'd0, st2_second_bytes, 23'd0, 1'b1, st2_tag};
     end else if (signature_write) begin
-      write_word = {st2_tag[51:41], 1'b1, st2_base_word[115:0]};
+      write_word = {st2_tag[19:9], 1'b1, st2_base_word[115:0]};
     end else begin
       write_word = {st2_base_word[127:116], hit_bytes, hit_packets, st2_tag};
     end
diff --git a/tb/fsr_tb.sv b/tb/fsr_tb.sv
index 1da975c..a2da410 100644
--- a/tb/fsr_tb.sv
+++ b/tb/fsr_tb.sv
@@ -1859,6 +1859,172 @@ module fsr_tb;
 
     end_interval();
     note("drain of every case checked");
+
+    run_space_signatures();
+  endtask
+
+  // Space signatures
+
+  // status beats of each slice as the report output takes them
+  logic [255:0] status_seen [SLICES][2];
+
+  always @(posedge clk) begin
+    if (rst_n && reset_done && rpt_tvalid === 1'b1 && rpt_tready === 1'b1) begin
+      if (rpt_tdata[255:252] == BEAT_STATUS0) begin
+        status_seen[rpt_tdata[250:248]][0] = rpt_tdata;
+      end
+      if (rpt_tdata[255:252] == BEAT_STATUS1) begin
+        status_seen[rpt_tdata[250:248]][1] = rpt_tdata;
+      end
+    end
+  end
+
+  // A newcomer to a full set, of a fingerprint that shares f[60:50] with the
+  // other newcomers and differs from them in the signature bits f[28:18]
+  function automatic flow_t space_newcomer(int slice, logic [8:0] set, logic [10:0] signature_bits);
+    flow_t flow;
+    logic [20:0] dividend_low;
+    dividend_low = {1'b1, 20'($urandom)};
+    flow.key = key_of_print({3'(slice), 11'd0, dividend_low, signature_bits, 9'($urandom), set});
+    flow.bytes = 16'd0;
+    flow.traffic_class = 8'h00;
+    return flow;
+  endfunction
+
+  // Three newcomers refused for space in one full set of every slice, each
+  // counted as a flow, and two of them again, counted as packets only. The
+  // newcomers have f[60:50] = 0, as nearly every flow refused under a full
+  // heap does. Their signatures go to ways 0, 1 and 0, so the third replaces
+  // the first.
+  task automatic run_space_signatures();
+    logic [10:0] signature_bits [3] = '{11'h2A4, 11'h153, 11'h5C8};
+    logic [15:0] packet_bytes [5] = '{16'd1000, 16'd1100, 16'd1200, 16'd1300, 16'd1400};
+    flow_t admitted [SLICES][2];
+    flow_t newcomers [SLICES][3];
+    flow_t flow;
+    flow_t repeated;
+    logic [8:0] sets [SLICES];
+    logic [159:0] record;
+    logic [255:0] expected [2];
+    logic [39:0] expected_bytes;
+    int wrong_slices;
+    int first_wrong;
+    int wrong_records;
+
+    // fill both ways of one set in every slice
+    note("space signatures: both ways of one set filled in every slice");
+    for (int slice = 0; slice < SLICES; slice++) begin
+      sets[slice] = 9'($urandom);
+      for (int way = 0; way < 2; way++) begin
+        admitted[slice][way] = flow_with_print(slice, {1'b1, 31'($urandom)}, sets[slice], 16'(800 + way), 8'h00);
+        push(slice % 2, packet_desc(admitted[slice][way]));
+      end
+    end
+    wait_inputs_idle();
+    for (int slice = 0; slice < SLICES; slice++) begin
+      if (!model.set_full(slice, sets[slice]) || model.admissions[slice] != 24'd2) begin
+        fail($sformatf("slice %0d: set %0d not full of two admitted flows in the model", slice, sets[slice]));
+      end
+    end
+
+    // The heaps hold two flows each, so every root is empty and every
+    // newcomer ranks below it.
+    for (int slice = 0; slice < SLICES; slice++) begin
+      for (int index = 0; index < 3; index++) begin
+        newcomers[slice][index] = space_newcomer(slice, sets[slice], signature_bits[index]);
+        if (rank_of(print_of_flow(newcomers[slice][index]), packet_bytes[index], model.weight_of(8'h00)) >= model.root_rank(slice)) begin
+          fail($sformatf("slice %0d: newcomer %0d does not rank below the root", slice, index));
+        end
+      end
+    end
+
+    // first and second newcomer, both again in one cycle, then the third
+    note("space signatures: three newcomers with equal f[60:50], two of them twice, into each full set");
+    for (int slice = 0; slice < SLICES; slice++) begin
+      flow = newcomers[slice][0];
+      flow.bytes = packet_bytes[0];
+      push(0, packet_desc(flow));
+      flow = newcomers[slice][1];
+      flow.bytes = packet_bytes[1];
+      push(0, packet_desc(flow));
+      flow = newcomers[slice][0];
+      flow.bytes = packet_bytes[2];
+      repeated = newcomers[slice][1];
+      repeated.bytes = packet_bytes[3];
+      push_pair(packet_desc(flow), packet_desc(repeated));
+      flow = newcomers[slice][2];
+      flow.bytes = packet_bytes[4];
+      push(1, packet_desc(flow));
+    end
+    wait_inputs_idle();
+
+    // expected status records: 2 admissions, 3 flows, 5 packets and their bytes refused for space
+    expected_bytes = '0;
+    foreach (packet_bytes[index]) begin
+      expected_bytes += 40'(packet_bytes[index]);
+    end
+
+    // hold the model to the expected counts
+    wrong_slices = 0;
+    first_wrong = -1;
+    for (int slice = 0; slice < SLICES; slice++) begin
+      if (model.space_flows[slice] != 24'd3 || model.space_packets[slice] != 24'd5
+          || model.space_bytes[slice] != expected_bytes || model.admissions[slice] != 24'd2
+          || model.refused_by_rank[slice] != 24'd0) begin
+        wrong_slices++;
+        if (first_wrong < 0) begin
+          first_wrong = slice;
+        end
+      end
+    end
+    if (wrong_slices > 0) begin
+      fail($sformatf("space signatures in the model, slice %0d: %0d flows, %0d packets, %0d bytes refused for space, %0d admitted, expected 3, 5, %0d and 2 (%0d slices differ)",
+                     first_wrong, model.space_flows[first_wrong], model.space_packets[first_wrong],
+                     model.space_bytes[first_wrong], model.admissions[first_wrong], expected_bytes, wrong_slices));
+    end
+
+    // read both status records of every slice and hold them to the expected counts
+    for (int slice = 0; slice < SLICES; slice++) begin
+      status_seen[slice][0] = '0;
+      status_seen[slice][1] = '0;
+      read_register(slice % 2, 8'(8'h10 + slice));
+      read_register(slice % 2, 8'(8'h18 + slice));
+    end
+    wait_inputs_idle();
+    wait_report_idle();
+    wait_cycles(2);
+    wrong_records = 0;
+    for (int slice = 0; slice < SLICES; slice++) begin
+      record = '0;
+      record[35:0] = RANK_EMPTY;
+      record[59:36] = 24'd2;
+      record[159:156] = BEAT_STATUS0;
+      expected[0] = slice_beat(BEAT_STATUS0, slice, record);
+      record = '0;
+      record[23:0] = 24'd3;
+      record[47:24] = 24'd5;
+      record[87:48] = expected_bytes;
+      record[159:156] = BEAT_STATUS1;
+      expected[1] = slice_beat(BEAT_STATUS1, slice, record);
+      for (int index = 1; index >= 0; index--) begin
+        if (status_seen[slice][index] !== expected[index]) begin
+          wrong_records++;
+          if (wrong_records <= 2) begin
+            fail($sformatf("space signatures, slice %0d: received %s; expected %s", slice,
+                           describe(status_seen[slice][index], 1'b0), describe(expected[index], 1'b0)));
+          end
+        end
+      end
+    end
+    if (wrong_records == 0) begin
+      note($sformatf("space signatures: every slice reports 3 flows, 5 packets and %0d bytes refused for space",
+                     expected_bytes));
+    end else begin
+      note($sformatf("space signatures: %0d status records differ from the expected counts", wrong_records));
+    end
+
+    end_interval();
+    note("drain after the space signatures checked");
   endtask
 
   // Rank cases
diff --git a/tests/unit/slice/slice_model.sv b/tests/unit/slice/slice_model.sv
index 6309a0b..c4ddf99 100644
--- a/tests/unit/slice/slice_model.sv
+++ b/tests/unit/slice/slice_model.sv
@@ -172,10 +172,10 @@ package slice_model;
       end
 
       if (slot_valid[{1'b0, set}] && slot_valid[{1'b1, set}]) begin
-        signature = {fingerprint[60:50], 1'b1};
+        signature = {fingerprint[28:18], 1'b1};
         if (words[{1'b0, set}][127:116] != signature && words[{1'b1, set}][127:116] != signature) begin
           space_flows = count_up(space_flows, 1);
-          words[{fingerprint[50], set}][127:116] = signature;
+          words[{fingerprint[18], set}][127:116] = signature;
         end
         space_packets = count_up(space_packets, 1);
         space_bytes = add_bytes(space_bytes, 40'(bytes));
