--- a/model/sablefish_model.py
+++ b/model/sablefish_model.py
@@ -27,7 +27,7 @@
 RESET_VOCAB = 0x20000
 RESET_TEMP = 0x1715
 
-REVISION = 0x02                # ID[15:8] of release 1.1; release 1.0 reads 0x01
+REVISION = 0x03                # ID[15:8] of release 2.1; release 1.0 reads 0x01, 1.1 and 2.0 0x02
 
 
 # STIMULUS GENERATOR
@@ -268,7 +268,9 @@
     def transfer(self, force_seed_load=False):
         vocab_words = min(max(self.vocab_field, 1), MAX_VOCAB_WORDS)
         extra_words = min(self.extra_field, MAX_EXTRA_WORDS)
-        top_k = min(max(self.top_k, 1), self.sort_depth)
+        # From revision 3 (release 2.1) a TOPK of 0 means no limit and is applied as K; before, as 1.
+        top_k = self.top_k or (self.sort_depth if self.revision >= 3 else 1)
+        top_k = min(top_k, self.sort_depth)
         config = Config(vocab_words, extra_words, self.temp, top_k, self.seed,
                         self.seed_written or force_seed_load)
         self.seed_written = False
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -221,11 +221,11 @@
         registers.write(m.REG_VOCAB, 0)
         registers.write(m.REG_TOPK, 0)
         config = registers.transfer()
-        self.assertEqual((config.vocab, config.top_k), (4, 1))
+        self.assertEqual((config.vocab, config.top_k), (4, 64))
 
     def test_reset_values(self):
         registers = m.RegisterFile(96)
-        self.assertEqual(registers.read(m.REG_ID), 0x53460260)
+        self.assertEqual(registers.read(m.REG_ID), 0x53460360)
         config = registers.transfer()
         self.assertEqual((config.vocab, config.extra, config.temp, config.top_k, config.seed),
                          (131072, 0, 0x1715, 96, 0))
@@ -233,9 +233,22 @@
         self.assertEqual(registers.write(m.REG_ID, 1), True)
 
     def test_revision(self):
-        self.assertEqual(m.RegisterFile(64).read(m.REG_ID), 0x53460240)
+        self.assertEqual(m.RegisterFile(64).read(m.REG_ID), 0x53460340)
+        self.assertEqual(m.RegisterFile(64, revision=2).read(m.REG_ID), 0x53460240)
         self.assertEqual(m.RegisterFile(64, revision=1).read(m.REG_ID), 0x53460140)
-        self.assertEqual(m.Sablefish(32).registers.read(m.REG_ID), 0x53460220)
+        self.assertEqual(m.Sablefish(32).registers.read(m.REG_ID), 0x53460320)
+
+    def test_top_k_zero_by_revision(self):
+        # Release 2.1 (revision 3) applies a TOPK of 0 as K; earlier releases applied it as 1.
+        for revision, applied in ((3, 96), (2, 1), (1, 1)):
+            registers = m.RegisterFile(96, revision=revision)
+            registers.write(m.REG_TOPK, 0)
+            self.assertEqual(registers.read(m.REG_TOPK), 0)
+            self.assertEqual(registers.transfer().top_k, applied)
+        registers = m.RegisterFile(96)
+        for written, applied in ((1, 1), (95, 95), (96, 96), (97, 96), (0x7F, 96)):
+            registers.write(m.REG_TOPK, written)
+            self.assertEqual(registers.transfer().top_k, applied)
 
 
 def small_token(logits, rows=None, hidden=0, hidden_scale=121, scales=None):
