--- a/rtl/exec_unit.sv
+++ b/rtl/exec_unit.sv
@@ -24,6 +24,7 @@
   localparam logic [3:0] OP_SRA  = 4'd8;
   localparam logic [3:0] OP_SAD  = 4'd9;
   localparam logic [3:0] OP_PASS = 4'd10;
+  localparam logic [3:0] OP_RELU = 4'd11;
 
   // the fma sum is formed in a 55-bit window with the product at bits 27:12.
   // the addend is shifted right from bits 53:30, and whatever falls below bit 1
@@ -115,6 +116,8 @@
       OP_SRA:  int_x1 = int_sra;
       OP_SAD:  int_x1 = sad_diff;
       OP_PASS: int_x1 = x1_a;
+      // a, or +0 where its sign bit is set: integers and fp32 alike
+      OP_RELU: int_x1 = x1_a[31] ? 32'd0 : x1_a;
       default: int_x1 = 32'd0;
     endcase
   end
--- a/rtl/control.sv
+++ b/rtl/control.sv
@@ -193,7 +193,7 @@
 
   always_comb begin
     case (word[2:0])
-      3'd0: global_rdata = {24'd0, 4'd4, 4'(STAGE_COUNT)};
+      3'd0: global_rdata = {20'd0, 4'd1, 4'd4, 4'(STAGE_COUNT)};
       3'd2: global_rdata = {16'd0, nests, 5'd0, done, held, running || start_request};
       3'd3: global_rdata = {30'd0, irq_status};
       3'd4: global_rdata = {30'd0, irq_enable};
