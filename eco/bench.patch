--- a/tb/chaco_cgra_bench.svh
+++ b/tb/chaco_cgra_bench.svh
@@ -5,6 +5,7 @@
   localparam int STAGES = `BENCH_STAGES;
   localparam string CASES = `BENCH_STRING(`BENCH_CASES);
   localparam int THREADS = 4;
+  localparam logic [3:0] REVISION = 4'd1;
 
   localparam logic [11:0] REG_INFO = 12'h000;
   localparam logic [11:0] REG_START = 12'h004;
@@ -929,6 +930,7 @@
         return sad;
       end
       4'd10: return a;
+      4'd11: return a[31] ? 32'h0 : a;
       default: return 32'h0;
     endcase
   endfunction
@@ -1043,7 +1045,7 @@
           end
           else if (!known_c && word[3:0] inside {4'd1, 4'd2, 4'd9})
             nest_model_error = 1;
-          if (word[3:0] == 4'd0 || !known_a || (!known_b && !(word[3:0] inside {4'd10})))
+          if (word[3:0] == 4'd0 || !known_a || (!known_b && !(word[3:0] inside {4'd10, 4'd11})))
             nest_model_error = 1;
           result[t] = alu(word[3:0], a, b, addend);
           previous[t] = result[t];
@@ -1192,8 +1194,8 @@
   task automatic check_info();
     logic [31:0] info;
     apb_read(REG_INFO, info);
-    if (info !== {24'h0, 4'd4, 4'(STAGES)})
-      fail($sformatf("INFO %h, expected %h", info, {24'h0, 4'd4, 4'(STAGES)}));
+    if (info !== {20'h0, REVISION, 4'd4, 4'(STAGES)})
+      fail($sformatf("INFO %h, expected %h", info, {20'h0, REVISION, 4'd4, 4'(STAGES)}));
   endtask
 
   // command files
@@ -2068,6 +2070,23 @@
     special_operations();
   endtask
 
+  task automatic run_relu();
+    watchdog_ns = 200000.0;
+    player_gap_pct = 25;
+    play({CASES, "/relu.txt"});
+  endtask
+
+  // the sign-off command takes twelve runs at most, so ops also plays the relu file, from a fresh reset
+  task automatic run_ops_and_relu();
+    run_ops();
+    for (int s = 0; s < 8; s++)
+      for (int r = 0; r < 256; r++)
+        memory_known[s][r] = 0;
+    apply_reset();
+    check_info();
+    run_relu();
+  endtask
+
   task automatic run_review();
     string cases;
     string names[$];
@@ -3701,7 +3720,8 @@
     case (test_name)
       "workload": run_workload();
       "axi_rate": run_axi_rate();
-      "ops": run_ops();
+      "ops": run_ops_and_relu();
+      "relu": run_relu();
       "review": run_review();
       "axi_errors": run_axi_errors();
       "reset_clk": run_reset_clk();
--- a/tb/chaco_cgra_s6_lp_tb.sv
+++ b/tb/chaco_cgra_s6_lp_tb.sv
@@ -2,7 +2,7 @@
 
 module chaco_cgra_s6_lp_tb;
 
-`include "tb/chaco_cgra_bench.svh"
+`include "chaco_cgra_bench.svh"
 
   chaco_cgra_s6_lp dut (.*);
 
