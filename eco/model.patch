--- a/model/operations.py
+++ b/model/operations.py
@@ -18,8 +18,9 @@
 SRA = 8
 SAD = 9
 PASS = 10
+RELU = 11
 
-OP_NAMES = ["FMA", "IADD", "ISUB", "AND", "OR", "XOR", "SHL", "SHR", "SRA", "SAD", "PASS"]
+OP_NAMES = ["FMA", "IADD", "ISUB", "AND", "OR", "XOR", "SHL", "SHR", "SRA", "SAD", "PASS", "RELU"]
 
 
 class Value:
@@ -164,6 +165,8 @@
         return sad(a, b, addend)
     if op == PASS:
         return a
+    if op == RELU:
+        return 0 if a & 0x80000000 else a
     return 0
 
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -7,7 +7,7 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import operations
-from operations import (FMA, IADD, ISUB, AND, OR, XOR, SHL, SHR, SRA, SAD, PASS,
+from operations import (FMA, IADD, ISUB, AND, OR, XOR, SHL, SHR, SRA, SAD, PASS, RELU,
                         float_to_bf16, float_to_fp32, decode_bf16, floor_log2)
 from array_model import (THREADS, LOOP, DELAY, RADDR, WADDR, STAGE_ENABLE, INFO, STATUS, IRQ, IRQ_ENABLE,
                          START, stage_base, opcfg, opcfg_offset, imm_offset, lanes_to_row, row_to_lanes)
@@ -336,7 +336,7 @@
 
 def integer_nest(script, rng, rows):
     stages = script.stages
-    script.comment("integer, logic, shift, SAD, PASS and reserved operations, with network hops and immediates")
+    script.comment("integer, logic, shift, SAD, PASS, RELU and reserved operations, with network hops and immediates")
     script.write_lanes(0, 0, [[integer_word(rng) for _ in range(THREADS)] for _ in range(rows)])
     script.write_lanes(1, 0, [[integer_word(rng) for _ in range(THREADS)] for _ in range(rows)])
     script.write_lanes(2, 0, [[integer_word(rng) for _ in range(THREADS)] for _ in range(rows)])
@@ -375,13 +375,13 @@
     for stage in range(stages):
         read_results(script, stage, 0xA0, rows // 4 if stage == 3 else rows)
 
-    # second nest: the other reserved operations, and every zero select code as A and C of an add
+    # second nest: RELU, the reserved operations, and every zero select code as A and C of an add
     zero_codes = list(range(2 * stages, 14)) + [ZERO_CODE]
     threads = [(opcfg(IADD, zero_codes[t % len(zero_codes)], IMM_CODE, zero_codes[(t + 1) % len(zero_codes)],
                       add_sel=0, wb_mode=1), 0x01000000 * (t + 1) + 0x00C0FFEE) for t in range(THREADS)]
     configure(script, 0, 1, 8, wbase=0xC0, wstride1=1, target=1, threads=threads)
     configure(script, 4, 1, 8, rbase=0x80, rstride1=1, wbase=0xC0, wstride1=1, target=1,
-              threads=[word(4, 11), word(4, 12), word(4, 13), word(4, 14)])
+              threads=[word(4, RELU), word(4, 12), word(4, 13), word(4, 14)])
     script.set(STAGE_ENABLE, 0x11)
     script.start()
     script.wait_done(0x400)
@@ -814,6 +814,78 @@
                 script.read(stage, 0xD8 + 4 * stage + i1 * (1 + (stage & 1)), 1)
 
 
+# RELU
+
+RELU_VALUES = [
+    0x00000000, 0x80000000, 0x00000001, 0xFFFFFFFF, 0x7FFFFFFF, 0x80000001, 0x0000002A, 0xFFFFFFD6,
+    0x3F800000, 0xBF800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x80800000, 0x007FFFFF, 0x807FFFFF,
+    0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFF800001, 0x7FBFFFFF, 0xFFBFFFFF,
+]
+
+
+def relu_word(rng):
+    pick = rng.random()
+    if pick < 0.3:
+        return rng.getrandbits(32)
+    if pick < 0.5:
+        return rng.randint(-1000, 1000) & 0xFFFFFFFF
+    return rng.getrandbits(1) << 31 | rng.randrange(1, 255) << 23 | rng.getrandbits(23)
+
+
+def relu_section(script, rng):
+    script.comment("RELU on every stage and thread: integers of both signs and zero, FP32 of both signs, -0, "
+                   "subnormals, infinities and NaNs of both signs, then B, C and the half selects ignored")
+    stages = script.stages
+    count = len(RELU_VALUES)
+    rows = count + 8
+
+    # lane t of row r holds value r + 7t + 3s of the list, so every thread of every stage sees every value
+    for stage in range(stages):
+        directed = [[RELU_VALUES[(row + 7 * thread + 3 * stage) % count] for thread in range(THREADS)]
+                    for row in range(count)]
+        script.write_lanes(stage, 0x00, directed + [[relu_word(rng) for _ in range(THREADS)] for _ in range(8)])
+
+    # own memory word as A, with B and C taken from other sources
+    for stage in range(stages):
+        word = opcfg(RELU, 1, IMM_CODE, memory_code(stage, (stage + 1) % stages), add_sel=0, wb_mode=1)
+        configure(script, stage, 1, rows, rstride1=1, wbase=0x80, wstride1=1, target=1,
+                  threads=[(word, 0xFFFFFFFF)] * THREADS)
+    script.set(STAGE_ENABLE, (1 << stages) - 1)
+    script.start()
+    script.wait_done(0x400)
+    script.check_status()
+    for stage in range(stages):
+        read_results(script, stage, 0x80, rows)
+
+    # A from the neighbours' memory words, from the immediate and with both half selects set
+    immediates = [0x80000000, 0x3F800000, 0xFFC00000, 0x7FC00000, 0xBF800000, 0x7F800000, 0xFF800000, 0x00000001]
+    for stage in range(stages):
+        threads = [
+            opcfg(RELU, memory_code(stage, (stage - 1) % stages), ZERO_CODE, ZERO_CODE, add_sel=0, wb_mode=1),
+            (opcfg(RELU, memory_code(stage, (stage + 1) % stages), 1, IMM_CODE, add_sel=0, wb_mode=1), 0x3F800000),
+            (opcfg(RELU, IMM_CODE, 1, 1, add_sel=0, wb_mode=1), immediates[stage]),
+            (opcfg(RELU, 1, IMM_CODE, 1, 1, 1, add_sel=1, init0_sel=1, init1_sel=1, wb_mode=1), 0x12345678),
+        ]
+        configure(script, stage, 1, rows, rstride1=1, wbase=0xC0, wstride1=1, target=1, threads=threads)
+    script.start()
+    script.wait_done(0x400)
+    script.check_status()
+    for stage in range(stages):
+        read_results(script, stage, 0xC0, rows)
+
+
+def build_relu():
+    script = Script("RELU on every stage and thread", STAGES)
+    rng = random.Random(0x2E1)
+    script.apbr(INFO, 4 << 4 | script.stages, 0xFF)
+    script.apbr(STATUS, 0, 0xFF07)
+    script.mark("relu")
+    relu_section(script, rng)
+    script.clear_irq()
+    script.mark("relu_done")
+    return script
+
+
 def build_review():
     script = Script("directed scenarios: registers, reload, read-modify-write distance, write-back modes, INIT1, subsets, chain",
                     STAGES)
@@ -869,7 +941,9 @@
     CONV_OUTPUTS = arguments.channels
     output = arguments.output or os.path.join(CASES, "cases" if STAGES == 5 else "cases_s%d" % STAGES)
     os.makedirs(output, exist_ok=True)
-    for name, builder in (("ops", build_ops), ("conv", build_conv), ("review", build_review), ("shadows", build_shadows)):
+    builders = (("ops", build_ops), ("conv", build_conv), ("review", build_review), ("shadows", build_shadows),
+                ("relu", build_relu))
+    for name, builder in builders:
         script = builder()
         if operations.tiny_window_hits:
             raise AssertionError("a result lies just below 2^-126, where the flush depends on tininess detection")
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -7,7 +7,7 @@
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from operations import decode_bf16, decode_fp32, execute, fma, FMA, IADD, ISUB, SHL, SHR, SRA, SAD, PASS
+from operations import decode_bf16, decode_fp32, execute, fma, FMA, IADD, ISUB, SHL, SHR, SRA, SAD, PASS, RELU
 from array_model import Array, STAGE_ENABLE, stage_base, opcfg, LOOP, RADDR, WADDR, DELAY, lanes_to_row
 
 ONE = 0x3F80
@@ -104,9 +104,18 @@
         self.assertEqual(execute(SAD, 0x00FF0010, 0xFF000020, 7), 0x215)
         self.assertEqual(execute(SAD, 0xFFFFFFFF, 0, 0xFFFFFFFF), 0x3FB)
         self.assertEqual(execute(PASS, 0x12345678, 5, 9), 0x12345678)
-        for op in range(11, 16):
+        for op in range(12, 16):
             self.assertEqual(execute(op, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF), 0)
 
+    def test_relu(self):
+        # the sign bit alone decides, for integers and fp32 alike
+        passed = [0x00000000, 0x00000001, 0x7FFFFFFF, 0x3F800000, 0x007FFFFF, 0x7F800000, 0x7FC00000, 0x7F800001]
+        zeroed = [0x80000000, 0xFFFFFFFF, 0x80000001, 0xBF800000, 0x807FFFFF, 0xFF800000, 0xFFC00000, 0xFF800001]
+        for a in passed:
+            self.assertEqual(execute(RELU, a, 0xFFFFFFFF, 0xFFFFFFFF, 1, 1), a)
+        for a in zeroed:
+            self.assertEqual(execute(RELU, a, 0x12345678, 0x3F800000), 0)
+
 
 def configure(array, stage, loop0, loop1, raddr=0, waddr=0, delay=0, threads=()):
     base = stage_base(stage)
