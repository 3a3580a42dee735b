--- a/model/rate_est_model.py
+++ b/model/rate_est_model.py
@@ -9,6 +9,8 @@
 VCOST_WORDS = 19
 RESULT_BITS = 24
 OUT_OF_RANGE_COST = (1 << RESULT_BITS) - 1
+UNUSED_SIZE_CODE = 7
+UNUSED_COST = (1 << RESULT_BITS) - 1
 VECTOR_LIMIT = 1 << 14
 ID_BASE = 0x52450100
 
@@ -275,6 +277,9 @@
 def block_result(descriptor, maps, table, candidates=CANDIDATES):
     costs = []
     for k in range(candidates):
+        if descriptor.size_codes[k] == UNUSED_SIZE_CODE:
+            costs.append(UNUSED_COST)
+            continue
         costs.append(index_map_cost(maps[k], descriptor.plane, descriptor.bsize_context,
                                     descriptor.mode_context, descriptor.size_codes[k], table))
     return descriptor.block_id, costs
@@ -504,6 +509,8 @@
 
 
 def color_cost(transfer):
+    if transfer.size == UNUSED_SIZE_CODE:
+        return UNUSED_COST
     return 16 * sum(color_cost_bits(transfer))
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -521,3 +521,21 @@
         assert replay_vectors(name, registers) == read_case(name, "bv_exp2")
     else:
         assert read_case(name, "map_exp2") == [] and read_case(name, "bv_exp2") == []
+
+
+# unused candidate slots
+
+def test_unused_slot_costs():
+    registers = model.RegisterFile()
+    for address, data in gen_cases.register_writes(gen_cases.REGISTER_SET_1):
+        registers.write(address, data)
+    rng = random.Random(19)
+    descriptor = model.BlockDescriptor(4, 8, 8, 0, 2, 1, [7, 3, 7][:model.CANDIDATES])
+    maps = [gen_cases.random_map(rng, 8, 8, min(code + 2, model.PALETTE_MAX)) for code in descriptor.size_codes]
+    _, costs = model.block_result(descriptor, maps, registers.table)
+    assert costs[0] == costs[2] == (1 << 24) - 1
+    assert costs[1] == model.index_map_cost(maps[1], 0, 2, 1, 3, registers.table)
+
+    colors = [10, 20, 30, 40, 50, 60, 70, 80]
+    assert model.color_cost(palette(0, colors, [], size=7)) == (1 << 24) - 1
+    assert model.color_cost(palette(0, colors, [], size=6)) == 16 * sum(model.color_cost_bits(palette(0, colors, [], size=6)))
--- a/rtl/color_cost.sv
+++ b/rtl/color_cost.sv
@@ -243,6 +243,7 @@
 
   logic              s3_valid;
   logic [7:0]        s3_id;
+  logic              s3_unused;
   logic [2:0]        s3_cand;
   logic              s3_chroma;
   logic [7:0]        s3_unmarked;
@@ -264,6 +265,7 @@
   always_ff @(posedge clk) begin
     if (advance) begin
       s3_id <= s2_id;
+      s3_unused <= s2_size == 3'd7;
       s3_cand <= s2_cand;
       s3_chroma <= s2_chroma;
       s3_unmarked <= palette_mask(s2_size) & ~marked_after[15];
@@ -331,6 +333,7 @@
 
   logic            s4_valid;
   logic [7:0]      s4_id;
+  logic            s4_unused;
   logic [2:0]      s4_cand;
   logic [2:0]      s4_wide;
   logic [7:0]      s4_base;
@@ -348,6 +351,7 @@
   always_ff @(posedge clk) begin
     if (advance) begin
       s4_id <= s3_id;
+      s4_unused <= s3_unused;
       s4_cand <= s3_cand;
       s4_wide <= {|wide_512, |wide_256, |wide_128};
       s4_base <= base;
@@ -379,7 +383,8 @@
     if (advance) begin
       out_id <= s4_id;
       out_cand <= s4_cand;
-      out_cost <= {12'd0, bits, 4'd0};
+      // size code 7 marks an unused candidate slot, which gets the largest cost
+      out_cost <= s4_unused ? 24'hffffff : {12'd0, bits, 4'd0};
     end
   end
 
--- a/rtl/index_cost.sv
+++ b/rtl/index_cost.sv
@@ -205,6 +205,7 @@
   logic [INFO_W-1:0] cost_info;
   logic [3*C-1:0]    cost_uniform;
   logic [7:0]        result_id;
+  logic [C-1:0]      result_unused;
 
   assign port_free = ~port_cost | (port_step == MODE_STEP);
   assign table_wait = tbl_req & ~port_table & ~table_ack;
@@ -241,6 +242,9 @@
     end
     if (port_cost & (port_step == MODE_STEP)) begin
       result_id <= cost_info[7:0];
+      for (int k = 0; k < C; k++) begin
+        result_unused[k] <= &cost_info[14+3*k +: 3];
+      end
     end
   end
 
@@ -457,6 +461,13 @@
     end
   end
 
+  // size code 7 marks an unused candidate slot, whose field is forced to the largest cost
+  logic [24*C-1:0] unused_mask;
+
+  for (genvar k = 0; k < C; k++) begin : g_unused
+    assign unused_mask[24*k +: 24] = {24{result_unused[k]}};
+  end
+
   // result queue, one entry reserved by every walk
   logic [7:0]      queue_id [QUEUE];
   logic [24*C-1:0] queue_cost [QUEUE];
@@ -485,7 +496,7 @@
   always_ff @(posedge clk) begin
     if (acc_done) begin
       queue_id[queue_tail] <= result_id;
-      queue_cost[queue_tail] <= sum;
+      queue_cost[queue_tail] <= sum | unused_mask;
     end
   end
 
--- a/tb/rate_est_tb.sv
+++ b/tb/rate_est_tb.sv
@@ -180,7 +180,7 @@
   int regs2_count = 0;
 
   function automatic string case_path(input string suffix);
-    return $sformatf("tests/cases/%s.%s.hex", test_name, suffix);
+    return $sformatf("build/change1/patched/tests/cases/%s.%s.hex", test_name, suffix);
   endfunction
 
   task automatic load_file(input string suffix);
@@ -1405,7 +1405,7 @@
         run_streams(0, 0);
         check_rate_rule();
       end
-      "backpressure": run_backpressure();
+      "backpressure", "unused": run_backpressure();
       "reset": run_reset();
       "tables": run_tables();
       "random": begin
