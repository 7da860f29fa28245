--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -340,6 +340,10 @@
                 staged = block.staged
                 config = replace(config, temp=staged.temp, top_k=staged.top_k)
 
+        if (variant is None and record.timing in (BEFORE, BOUNDARY) and record.writes.get(m.REG_TOPK) == 0
+                and config.top_k != block.sort_depth):
+            raise AssertionError(f"{case.name}: token {number} has TOPK 0 applied as {config.top_k}, not K")
+
         lost = record.reset in (RESET_CORE, RESET_BOTH)
         if record.reset != RESET_NONE:
             if config.vocab_words < LOST_TOKEN_BEATS or record.reset_beat >= config.vocab_words - 256:
@@ -554,6 +558,10 @@
             record.hold_beat, record.hold_length = 10, 8000
         if number == 5:
             record.source = RAW
+        # A saturated token and a calm one each stand on tok under a long hold.
+        if number in (5, 6):
+            record.hold_after, record.hold_length = True, 3000
+            record.saturated = number == 5
         records.append(record)
     events = [Event(0, 0, address) for address in range(64)]
     return Case("backpressure", records, events, pacing_seed=0x0B0B,
@@ -623,6 +631,7 @@
         Record(EXPLICIT, data=spread_token(0xC09)),
         Record(EXPLICIT, timing=BEFORE, writes={m.REG_TOPK: 12}, apply=True, data=spread_token(0xC0A)),
     ]
+    records += topk_config_records(k)
     return Case("config", records, events, apb_checks=True,
                 variants=("seed_on_apply", "inside_mixed"))
 
@@ -706,7 +715,7 @@
     records += sampler_records(k)
     records += buffer_records(k)
     directed, directed_events = saturation_records(k, len(records))
-    return Case("limits", records + directed, events + directed_events, status_reads=True)
+    return Case("limits", records + directed + topk_limit_records(k), events + directed_events, status_reads=True)
 
 
 def extra_order(k):
@@ -1079,6 +1088,87 @@
     return tie_token([codes[value] if isinstance(value, str) else bf16_of(value) for value in values])
 
 
+# TOPK 0 (RELEASE 2.1)
+def sampled_as(top_k, text):
+    def fault(block, config, token, draw):
+        return m.sample(block.ranked(config, token), top_k, config.temp, draw)
+    return text, fault
+
+
+def flag_as(top_k, text):
+    return text, lambda block, config, token: m.saturated(block.ranked(config, token), top_k)
+
+
+def topk_limit_records(k):
+    """TOPK 0 at a nonzero TEMP, where the draw reaches the last of the K survivors."""
+    zero_as_one = sampled_as(1, "TOPK 0 applied as 1")
+    short = sampled_as(k - 1, "K - 1 survivors")
+
+    # 128 tied keys: the draw is uniform over the survivors and lands on rank K - 1.
+    records = [Record(EXPLICIT, timing=BEFORE, apply=True,
+                      writes={m.REG_VOCAB: 128, m.REG_EXTRA: 0, m.REG_TEMP: 0x1000, m.REG_TOPK: 0,
+                              m.REG_SEED: seed_for_draw(((2 * k - 1) << 31) // k)},
+                      data=tie_token([0] * 128), saturated=False, faults=(zero_as_one, short))]
+
+    # At most K entries with -inf as the last survivor: its weight is 0, so only SATURATED shows that
+    # it survives.
+    vocab = 4 * (k // 4)
+    logits = [0] * (vocab - 1) + [0xFF80]
+    records.append(Record(EXPLICIT, timing=BEFORE, apply=True,
+                          writes={m.REG_VOCAB: vocab,
+                                  m.REG_SEED: seed_for_draw(((2 * vocab - 3) << 31) // (vocab - 1))},
+                          data=tie_token(logits), saturated=True,
+                          faults=(zero_as_one,),
+                          flag_faults=(flag_as(1, "TOPK 0 applied as 1"),)
+                          + ((flag_as(k - 1, "K - 1 survivors"),) if vocab == k else ())))
+    return records
+
+
+def topk_config_records(k):
+    """TOPK 0 and TOPK 1 copies between tokens, inside a token and at a token start. Each token after
+    the first has up to 64 calm entries and one -inf, which only a TOPK of 0 keeps among the survivors."""
+    zero_as_one = sampled_as(1, "TOPK 0 applied as 1")
+    zero_flag_as_one = flag_as(1, "TOPK 0 applied as 1")
+    vocab = 4 * (min(k, 64) // 4)
+
+    def token(seed, place):
+        return bound_token(seed, {place % vocab: (0xFF80, 0)})
+
+    records = [
+        Record(EXPLICIT, timing=BEFORE, apply=True,
+               writes={m.REG_VOCAB: 256, m.REG_EXTRA: 0, m.REG_TEMP: 0x0040, m.REG_TOPK: 0,
+                       m.REG_SEED: seed_for_draw(0xE0000000)},
+               data=spread_token(0xC0B),
+               faults=(zero_as_one, sampled_as(12, "the TOPK of the token before"))),
+        Record(EXPLICIT, timing=BEFORE, apply=True, writes={m.REG_VOCAB: vocab, m.REG_TEMP: 0x0030},
+               data=token(0xC0C, 17), saturated=True, faults=(zero_as_one,), flag_faults=(zero_flag_as_one,)),
+    ]
+
+    # The copy of TOPK 0 meets the token start at a few distances, with SATURATED 1 under the new
+    # configuration and 0 under the old one.
+    for number, delay in enumerate((3, 0, 1, 2)):
+        records += [
+            Record(EXPLICIT, timing=BEFORE, apply=True, writes={m.REG_TEMP: 0x0080, m.REG_TOPK: 6},
+                   data=token(0xC0D + 2 * number, 40 - number), saturated=False, flag_faults=(SORTER_ENTRIES,)),
+            Record(EXPLICIT, timing=BOUNDARY, apply=True, writes={m.REG_TEMP: 0x0020, m.REG_TOPK: 0},
+                   delay=delay, data=token(0xC0E + 2 * number, 5 + number), saturated=True,
+                   faults=(zero_as_one,), flag_faults=(zero_flag_as_one,)),
+        ]
+
+    records += [
+        Record(EXPLICIT, timing=BEFORE, apply=True, writes={m.REG_TEMP: 0, m.REG_TOPK: 1},
+               data=token(0xC20, 63), saturated=False, flag_faults=(SORTER_ENTRIES,)),
+        Record(EXPLICIT, timing=BEFORE, apply=True, writes={m.REG_TEMP: 0x0040},
+               data=token(0xC21, 30), saturated=False,
+               faults=(sampled_as(k, "TOPK 1 applied as K"),), flag_faults=(SORTER_ENTRIES,)),
+        Record(EXPLICIT, timing=INSIDE, apply=True, writes={m.REG_TEMP: 0x0028, m.REG_TOPK: 0},
+               data=token(0xC22, 22), saturated=False),
+        Record(EXPLICIT, data=token(0xC23, 9), saturated=True, faults=(zero_as_one,),
+               flag_faults=(zero_flag_as_one,)),
+    ]
+    return records
+
+
 def reset_core(k):
     noise = Noise(0x7C0)
 
