diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-23 20:52:25.392372506 +0000
+++ b/model/gen_cases.py	2026-12-23 20:52:25.394589270 +0000
@@ -43,8 +43,11 @@
     reset_length: int = 12
     hold_beat: Optional[int] = None
     hold_length: int = 0
+    hold_after: bool = False              # hold from the transfer of the token before, not from a beat
     data: Optional[Callable] = None
     faults: tuple = ()
+    saturated: Optional[bool] = None      # SATURATED that the token is built for
+    flag_faults: tuple = ()
 
 
 @dataclass
@@ -66,6 +69,7 @@
     apb_checks: bool = False
     variants: tuple = ()
     spread: bool = False
+    status_reads: bool = False
 
 
 @dataclass
@@ -76,6 +80,8 @@
     config: Optional[m.Config] = None
     token: Optional[m.Token] = None
     key_range: Optional[tuple] = None
+    saturated: bool = False
+    alternative_saturated: bool = False
 
 
 # WRONG RULES FOR THE SENSITIVITY CHECK
@@ -372,16 +378,26 @@
         draw = block.generator.draw(config.seed_load, config.seed)
         block.tokens_emitted += 1
         index = m.sample(ranked, config.top_k, config.temp, draw)
+        flag = m.saturated(ranked, config.top_k)
+        block.saturated_last = flag
         alternative = None
+        alternative_flag = False
         if record.timing == BOUNDARY:
             if config.seed_load and variant is None:
                 raise ValueError(f"{case.name}: boundary record {number} loads the seed")
             alternative = m.sample(ranked, previous.top_k, previous.temp, draw)
-        results.append(Result(True, index, alternative, config, token, key_range))
+            alternative_flag = m.saturated(ranked, previous.top_k)
+        results.append(Result(True, index, alternative, config, token, key_range, flag, alternative_flag))
         if variant is None:
             for text, fault in record.faults:
                 if fault(block, config, token, draw) == index:
                     raise AssertionError(f"{case.name}: token {number} is the same with {text}")
+            if record.saturated is not None and flag != record.saturated:
+                raise AssertionError(f"{case.name}: token {number} has SATURATED {int(flag)}, "
+                                     f"built for {int(record.saturated)}")
+            for text, fault in record.flag_faults:
+                if fault(block, config, token) == flag:
+                    raise AssertionError(f"{case.name}: token {number} has the same SATURATED with {text}")
 
         if record.reset == RESET_APB:
             block.reset_apb()
@@ -416,6 +432,7 @@
     words[16] = record.reset_length if record.reset else 0
     words[17] = NO_HOLD if record.hold_beat is None else record.hold_beat
     words[18] = record.hold_length
+    words[19] = int(record.hold_after)
     return words
 
 
@@ -460,6 +477,7 @@
     header[8] = 3 * estimate_cycles(case, results, sort_depth) + 20000
     header[9] = int(case.apb_checks)
     header[10] = len(explicit_events)
+    header[11] = int(case.status_reads)
 
     lines = [banner, hex_line(header) + " // header\n"]
     for number, (record, result) in enumerate(zip(case.records, results)):
@@ -474,9 +492,15 @@
 
     lines = [banner]
     for number, result in enumerate(results):
-        first = (1 << 24) | result.index if result.emitted else 0
-        second = (1 << 24) | result.alternative if result.alternative is not None else 0
+        first = (1 << 24) | (result.saturated << 25) | result.index if result.emitted else 0
+        second = 0
+        if result.alternative is not None:
+            second = (1 << 24) | (result.alternative_saturated << 25) | result.alternative
         state = describe(result.config) if result.emitted else "lost to a core reset"
+        if result.emitted:
+            state += f" sat={int(result.saturated)}"
+            if result.alternative is not None:
+                state += f"|{int(result.alternative_saturated)}"
         lines.append(hex_line([first, second]) + f" // token {number}: {state}\n")
     Path(f"{name}.expect.hex").write_text("".join(lines))
 
@@ -533,7 +557,7 @@
         records.append(record)
     events = [Event(0, 0, address) for address in range(64)]
     return Case("backpressure", records, events, pacing_seed=0x0B0B,
-                gaps=(64, 96, 64, 128))
+                gaps=(64, 96, 64, 128), status_reads=True)
 
 
 def ascending(k):
@@ -547,7 +571,7 @@
         Record(EXPLICIT, data=below_threshold_token(0xA52)),
         Record(EXPLICIT, timing=BEFORE, writes={m.REG_TEMP: 0}, apply=True, data=rising_token(0xA53)),
     ]
-    return Case("ascending", records, events)
+    return Case("ascending", records, events, status_reads=True)
 
 
 def stalls(k):
@@ -564,7 +588,7 @@
         Record(EXPLICIT, timing=BEFORE, writes={m.REG_TEMP: 0, m.REG_TOPK: 5}, apply=True,
                hold_beat=511, hold_length=2500, data=rising_token(0x574)),
     ]
-    return Case("stalls", records, events, pacing_seed=0x5A11, gaps=(48, 0, 32, 0))
+    return Case("stalls", records, events, pacing_seed=0x5A11, gaps=(48, 0, 32, 0), status_reads=True)
 
 
 def config(k):
@@ -681,7 +705,8 @@
     records += [Record(EXPLICIT, data=data) for data in tie_tokens[1:]]
     records += sampler_records(k)
     records += buffer_records(k)
-    return Case("limits", records, events)
+    directed, directed_events = saturation_records(k, len(records))
+    return Case("limits", records + directed, events + directed_events, status_reads=True)
 
 
 def extra_order(k):
@@ -727,7 +752,7 @@
             record.timing, record.apply = BEFORE, True
             record.writes = {m.REG_SEED: seed_for_draw(0x4CCCCCCC)}
         records.append(record)
-    return Case("extra_order", records, events, variants=("extra_late", "head_rewritten"))
+    return Case("extra_order", records, events, variants=("extra_late", "head_rewritten"), status_reads=True)
 
 
 def seed_for_draw(draw):
@@ -896,6 +921,164 @@
     return records
 
 
+# SATURATION FLAG
+BOUNDS = (m.KEY_MIN, m.KEY_MAX)
+
+
+def survivors(block, config, token):
+    return block.ranked(config, token)[:config.top_k]
+
+
+def raw_key(block, config, token, index):
+    """Key of an entry before any clamp, or None where the conversion itself
+    gives a bound (infinity, NaN)."""
+    hidden = token.hidden
+    if index < config.vocab:
+        bits = token.logits[index]
+        exponent = (bits >> 7) & 0xFF
+        if exponent == 255:
+            return None
+        logit = 0
+        if exponent:
+            logit = m.shift_round_even(128 + (bits & 0x7F), 122 - exponent)
+            logit = -logit if bits >> 15 else logit
+        row, scale, opened = token.rows[index], token.group_scales[index // m.GROUP_ROWS], True
+    else:
+        row_index = index - config.vocab
+        group = row_index // m.GROUP_ROWS
+        logit = 0
+        row, scale, opened = block.extra_rows[row_index], block.extra_scales[group], block.extra_opened[group]
+    adjust = 0
+    if opened and token.hidden_scale != 255 and scale != 255:
+        adjust = m.shift_round_even(m.dot_product(hidden, row), 242 - token.hidden_scale - scale)
+    return logit + adjust
+
+
+# WRONG FLAG RULES
+UPPER_ONLY = ("the upper bound alone", lambda block, config, token: any(
+    key == m.KEY_MAX for key, _ in survivors(block, config, token)))
+LOWER_ONLY = ("the lower bound alone", lambda block, config, token: any(
+    key == m.KEY_MIN for key, _ in survivors(block, config, token)))
+GREEDY_BLIND = ("no flag at c = 0", lambda block, config, token: config.temp != 0 and m.saturated(
+    block.ranked(config, token), config.top_k))
+SHORT_BY_ONE = ("the last survivor left out", lambda block, config, token: any(
+    key in BOUNDS for key, _ in survivors(block, config, token)[:-1]))
+ALL_ENTRIES = ("every entry of V + E", lambda block, config, token: any(
+    key in BOUNDS for key, _ in block.entries(config, token)))
+SORTER_ENTRIES = ("every entry the sorter holds", lambda block, config, token: any(
+    key in BOUNDS for key, _ in block.ranked(config, token)))
+BASE_ONLY = ("the extra rows left out", lambda block, config, token: any(
+    key in BOUNDS and index < config.vocab for key, index in survivors(block, config, token)))
+CLAMP_ONLY = ("a clamp or an infinity only", lambda block, config, token: any(
+    raw is None or not m.KEY_MIN <= raw <= m.KEY_MAX
+    for raw in (raw_key(block, config, token, index) for _, index in survivors(block, config, token))))
+LOGIT_BOUND = ("the converted logit instead of the key", lambda block, config, token: any(
+    index < config.vocab and m.bf16_to_key(token.logits[index]) in BOUNDS
+    for _, index in survivors(block, config, token)))
+
+
+def calm_token(seed):
+    """Shaped logits under 128 units and a zero hidden vector, so that no key,
+    base or extra, reaches a bound."""
+    def make(config, _):
+        noise = Noise(seed)
+        logits = [m.shape_logit(noise.below(1 << 16)) for _ in range(config.vocab)]
+        rows = [noise.word() for _ in range(config.vocab)]
+        return m.Token(0, 121, logits, rows, group_scales(config.vocab, lambda g: 121))
+    return make
+
+
+def bound_token(seed, places, hidden=0, row_scale=121):
+    """Calm logits and zero rows, except the entries in places, which take
+    (logit code, row) pairs."""
+    def make(config, _):
+        noise = Noise(seed)
+        logits = [m.shape_logit(noise.below(1 << 16)) for _ in range(config.vocab)]
+        rows = [0] * config.vocab
+        for index, (code, row) in places.items():
+            logits[index], rows[index] = code, row
+        return m.Token(hidden, 121, logits, rows, group_scales(config.vocab, lambda g: row_scale))
+    return make
+
+
+def saturation_records(k, first):
+    """Tokens built for SATURATED, each between two calm tokens and held on tok,
+    two of each kind, and the extra-row beats that two of them use."""
+    sampled = 0x1715
+    plus_inf, minus_inf, nan = 0x7F80, 0xFF80, 0x7FC1
+    edge = bf16(0, 137, 127)             # 255 << 15, the greatest finite key without a clamp
+    hold = {"hold_after": True, "hold_length": 600}
+
+    # The sum is exact: 255 << 15 + 32,767 is 2^23 - 1, and -(255 << 15) - 2^15 is -2^23.
+    upper_row, upper_hidden = row_of([127, 127, 4, 1]), row_of([127, 127, 127, 1])
+    lower_row, lower_hidden, lower_scale = row_of([-1]), row_of([1]), 136
+
+    # Beyond top_k: K - 8 calm keys lead, and the 136 - K NaN keys that follow are
+    # partly in the sorter and partly dropped.
+    def beyond(seed):
+        noise = Noise(seed)
+        lead = set(sorted(range(128), key=lambda index: noise.word())[:k - 8])
+        return bound_token(seed, {index: (nan, 0) for index in range(128) if index not in lead})
+
+    directed = [
+        ("upper bound", sampled, 16, 0, k, bound_token(0x5A1, {6: (plus_inf, 0)}), True,
+         (LOWER_ONLY,)),
+        ("upper bound", 0, 16, 0, k, bound_token(0x5A2, {11: (bf16(0, 140, 0), 0)}), True,
+         (LOWER_ONLY, GREEDY_BLIND)),
+        ("lower bound", sampled, 4, 0, k, exact_values([1, 0.5, "-inf", 2]), True,
+         (UPPER_ONLY, SHORT_BY_ONE)),
+        ("lower bound", 0, 4, 0, k, exact_values([0.25, "nan", 3, -2]), True,
+         (UPPER_ONLY, SHORT_BY_ONE, GREEDY_BLIND)),
+        ("exact upper bound", sampled, 16, 0, k, bound_token(0x5A3, {4: (edge, upper_row)}, upper_hidden),
+         True, (CLAMP_ONLY, LOWER_ONLY)),
+        ("exact upper bound", 0, 16, 0, k, bound_token(0x5A4, {13: (edge, upper_row)}, upper_hidden),
+         True, (CLAMP_ONLY, LOWER_ONLY, GREEDY_BLIND)),
+        ("exact lower bound", sampled, 16, 0, k,
+         bound_token(0x5A5, {9: (edge | 0x8000, lower_row)}, lower_hidden, lower_scale),
+         True, (CLAMP_ONLY, UPPER_ONLY)),
+        ("exact lower bound", 0, 16, 0, k,
+         bound_token(0x5A6, {2: (edge | 0x8000, lower_row)}, lower_hidden, lower_scale),
+         True, (CLAMP_ONLY, UPPER_ONLY, GREEDY_BLIND)),
+        ("infinities pulled off", sampled, 16, 0, k,
+         bound_token(0x5A7, {3: (plus_inf, row_of([-5])), 12: (minus_inf, row_of([5]))}, row_of([1])),
+         False, (LOGIT_BOUND,)),
+        ("infinities pulled off", 0, 16, 0, k,
+         bound_token(0x5A8, {0: (plus_inf, row_of([-1])), 7: (nan, row_of([1]))}, row_of([1])),
+         False, (LOGIT_BOUND,)),
+        ("beyond top_k", sampled, 128, 0, 8, beyond(0x5A9), False, (ALL_ENTRIES, SORTER_ENTRIES)),
+        ("beyond top_k", 0, 128, 0, 3, beyond(0x5AA), False, (ALL_ENTRIES, SORTER_ENTRIES)),
+        ("extra row", sampled, 16, 8, k, bound_token(0x5AB, {}, row_of([1])), True,
+         (BASE_ONLY, LOWER_ONLY)),
+        ("extra row", 0, 16, 8, k, bound_token(0x5AC, {}, row_of([0, 1])), True,
+         (BASE_ONLY, UPPER_ONLY, GREEDY_BLIND)),
+    ]
+
+    records = [Record(EXPLICIT, data=calm_token(0x5A0), saturated=False, **hold)]
+    events = []
+    for number, (_, temp, vocab, extra, top_k, data, flag, faults) in enumerate(directed):
+        if extra and not events:
+            # Extra rows 2 and 6 of group 0 give D = 1 with h = (1, 0, ...) and D = -1 with
+            # h = (0, 1, ...); a scale of 145 at hs = 121 puts either on its bound.
+            rows = [row_of([1, 0]) if row == 2 else row_of([0, -1]) if row == 6 else 0 for row in range(8)]
+            at = first + len(records)
+            events = [Event(at, 0, 0, (rows[0:4], 145)), Event(at, 0, 1, (rows[4:8], 0x5A))]
+        records.append(Record(EXPLICIT, timing=BEFORE, apply=True,
+                              writes={m.REG_VOCAB: vocab, m.REG_EXTRA: extra, m.REG_TEMP: temp,
+                                      m.REG_TOPK: top_k},
+                              data=data, saturated=flag, flag_faults=faults, **hold))
+        # The calm token after the first of each pair waits on tok as well, so the copy of the
+        # directed token stands while the next token is on the port; after the second it follows at
+        # once, and the two copies cross one after the other.
+        records.append(Record(EXPLICIT, data=calm_token(0x5B0 + number), saturated=False,
+                              **(hold if number % 2 == 0 else {})))
+    return records, events
+
+
+def exact_values(values):
+    codes = {"+inf": 0x7F80, "-inf": 0xFF80, "nan": 0x7FC1}
+    return tie_token([codes[value] if isinstance(value, str) else bf16_of(value) for value in values])
+
+
 def reset_core(k):
     noise = Noise(0x7C0)
 
@@ -922,7 +1105,7 @@
         Record(EXPLICIT, timing=BEFORE, writes={m.REG_TEMP: 0x1715}, apply=True,
                data=quiet_token(0x7C5, negative=True)),
     ]
-    return Case("reset_core", records, events, variants=("extra_kept", "opened_at_release"))
+    return Case("reset_core", records, events, variants=("extra_kept", "opened_at_release"), status_reads=True)
 
 
 def reset_apb(k):
@@ -939,7 +1122,7 @@
         Record(EXPLICIT, data=mild_token(0x7A3)),
     ]
     events = [Event(0, 0, address) for address in range(32)]
-    return Case("reset_apb", records, events, variants=("flags_replaced",))
+    return Case("reset_apb", records, events, variants=("flags_replaced",), status_reads=True)
 
 
 def reset_both(k):
@@ -959,7 +1142,7 @@
     events = [Event(0, 0, address, ([row_of([40 + noise.below(80)], noise) for _ in range(4)],
                                     133 if address % 8 == 0 else 0))
               for address in range(32)]
-    return Case("reset_both", records, events, variants=("extra_kept",))
+    return Case("reset_both", records, events, variants=("extra_kept",), status_reads=True)
 
 
 CASES = [workload, backpressure, ascending, stalls, config, limits, extra_order,
diff -ruN a/model/sablefish_model.py b/model/sablefish_model.py
--- a/model/sablefish_model.py	2026-12-23 20:52:25.382971196 +0000
+++ b/model/sablefish_model.py	2026-12-23 20:52:25.385177681 +0000
@@ -27,6 +27,8 @@
 RESET_VOCAB = 0x20000
 RESET_TEMP = 0x1715
 
+REVISION = 0x02                # ID[15:8] of release 1.1; release 1.0 reads 0x01
+
 
 # STIMULUS GENERATOR
 class Stream:
@@ -175,6 +177,12 @@
     raise AssertionError("running sum never exceeded the draw")
 
 
+def saturated(ranked, top_k):
+    """SATURATED of a token: a key at either bound among its survivors, the
+    first top_k ranked entries or all of them when there are fewer."""
+    return any(key in (KEY_MIN, KEY_MAX) for key, _ in ranked[:top_k])
+
+
 def xorshift32(state):
     state ^= (state << 13) & MASK32
     state ^= state >> 17
@@ -213,8 +221,9 @@
 
 
 class RegisterFile:
-    def __init__(self, sort_depth):
+    def __init__(self, sort_depth, revision=REVISION):
         self.sort_depth = sort_depth
+        self.revision = revision
         self.reset()
 
     def reset(self):
@@ -246,7 +255,7 @@
 
     def read(self, offset):
         values = {
-            REG_ID: 0x53460100 | self.sort_depth,
+            REG_ID: 0x53460000 | (self.revision << 8) | self.sort_depth,
             REG_CTRL: 0,
             REG_VOCAB: self.vocab_field << 2,
             REG_EXTRA: self.extra_field << 2,
@@ -277,9 +286,10 @@
 
 
 class Sablefish:
-    def __init__(self, sort_depth=64):
+    def __init__(self, sort_depth=64, revision=REVISION):
         self.sort_depth = sort_depth
-        self.registers = RegisterFile(sort_depth)
+        self.revision = revision
+        self.registers = RegisterFile(sort_depth, revision)
         self.extra_rows = [0] * EXTRA_ROWS
         self.extra_scales = [0] * (EXTRA_ROWS // GROUP_ROWS)
         self.reset_both()
@@ -291,6 +301,7 @@
         self.current = None
         self.extra_opened = [False] * (EXTRA_ROWS // GROUP_ROWS)
         self.tokens_emitted = 0
+        self.saturated_last = False
 
     def reset_core(self):
         # The resent copy is staged like any other, so a copy that arrives
@@ -364,8 +375,17 @@
         ranked = self.ranked(config, token)
         draw = self.generator.draw(config.seed_load, config.seed)
         self.tokens_emitted += 1
+        self.saturated_last = saturated(ranked, config.top_k)
         return sample(ranked, config.top_k, config.temp, draw)
 
+    # STATUS
+    def status(self):
+        """TOKENS and SATURATED of the core's status copy. CORE_READY and
+        PENDING depend on the handshakes and are not modelled. Release 1.0
+        has no SATURATED bit."""
+        flag = self.saturated_last and self.revision >= 2
+        return ((self.tokens_emitted & 0xFFFF) << 16) | (int(flag) << 2)
+
     def run_token(self, token):
         config = self.start_token()
         return self.finish_token(config, token)
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py	2026-12-23 20:52:25.402160470 +0000
+++ b/tests/test_model.py	2026-12-23 20:52:25.404467121 +0000
@@ -225,13 +225,18 @@
 
     def test_reset_values(self):
         registers = m.RegisterFile(96)
-        self.assertEqual(registers.read(m.REG_ID), 0x53460160)
+        self.assertEqual(registers.read(m.REG_ID), 0x53460260)
         config = registers.transfer()
         self.assertEqual((config.vocab, config.extra, config.temp, config.top_k, config.seed),
                          (131072, 0, 0x1715, 96, 0))
         self.assertEqual(registers.write(0x024, 1), True)
         self.assertEqual(registers.write(m.REG_ID, 1), True)
 
+    def test_revision(self):
+        self.assertEqual(m.RegisterFile(64).read(m.REG_ID), 0x53460240)
+        self.assertEqual(m.RegisterFile(64, revision=1).read(m.REG_ID), 0x53460140)
+        self.assertEqual(m.Sablefish(32).registers.read(m.REG_ID), 0x53460220)
+
 
 def small_token(logits, rows=None, hidden=0, hidden_scale=121, scales=None):
     rows = rows or [0] * len(logits)
@@ -322,6 +327,105 @@
         self.assertEqual(ranked[0], (0, 4))
 
 
+class Saturation(unittest.TestCase):
+    """SATURATED of the last token, one token of each directed kind at c = 0x1715 and at c = 0."""
+
+    TEMPS = (0x1715, 0)
+
+    def run_one(self, logits, temp, top_k=64, rows=None, hidden=0, scales=None, extra=0):
+        block = m.Sablefish(64)
+        block.write(m.REG_VOCAB, len(logits))
+        block.write(m.REG_EXTRA, extra)
+        block.write(m.REG_TEMP, temp)
+        block.write(m.REG_TOPK, top_k)
+        block.write(m.REG_CTRL, 1)
+        return block, small_token(logits, rows, hidden, scales=scales)
+
+    def flag(self, *args, **kwargs):
+        block, token = self.run_one(*args, **kwargs)
+        block.run_token(token)
+        self.assertEqual(block.status() >> 16, 1)
+        return (block.status() >> 2) & 1
+
+    def test_survivors(self):
+        ranked = [(m.KEY_MAX - 1, 0), (5, 1), (m.KEY_MIN, 2)]
+        self.assertFalse(m.saturated(ranked, 2))
+        self.assertTrue(m.saturated(ranked, 3))
+        self.assertTrue(m.saturated(ranked, 64))          # fewer entries than top_k
+        self.assertTrue(m.saturated([(m.KEY_MAX, 9)], 1))
+
+    def test_upper_bound(self):
+        for temp in self.TEMPS:
+            self.assertEqual(self.flag([0x3F80, 0x7F80, 0x3F00, 0xBF80], temp), 1)      # +inf
+            self.assertEqual(self.flag([0x3F80, bf16(0, 140, 0), 0, 0], temp), 1)       # 8192 clamped
+
+    def test_lower_bound(self):
+        for temp in self.TEMPS:
+            self.assertEqual(self.flag([0x3F80, 0x3F00, 0xFF80, 0x4000], temp), 1)      # -inf, rank 3 of 4
+            self.assertEqual(self.flag([0x3E80, 0x7FC1, 0x4040, 0xC000], temp), 1)      # NaN
+
+    def test_exact_bounds(self):
+        # 255 << 15 plus D = 32,767 at sh = 0 is 2^23 - 1; the negated logit plus D = -1 at
+        # sh = 15 is -2^23. Nothing is clamped.
+        edge = bf16(0, 137, 127)
+        self.assertEqual(m.bf16_to_key(edge), 255 << 15)
+        upper = row_of(127, 127, 4, 1)
+        hidden = row_of(127, 127, 127, 1)
+        self.assertEqual(m.entry_key(edge, hidden, 121, upper, 121), m.KEY_MAX)
+        self.assertEqual(m.bf16_to_key(edge) + m.correction(m.dot_product(hidden, upper), 121, 121), m.KEY_MAX)
+        self.assertEqual(m.bf16_to_key(edge | 0x8000) + m.correction(-1, 121, 136), m.KEY_MIN)
+        for temp in self.TEMPS:
+            self.assertEqual(self.flag([0, edge, 0, 0x3F80], temp, rows=[0, upper, 0, 0], hidden=hidden), 1)
+            self.assertEqual(self.flag([0, 0x3F80, edge | 0x8000, 0], temp, rows=[0, 0, row_of(-1), 0],
+                                       hidden=row_of(1), scales=[136]), 1)
+
+    def test_infinity_pulled_off(self):
+        rows = [row_of(-5), 0, row_of(5), 0]
+        for temp in self.TEMPS:
+            block, token = self.run_one([0x7F80, 0x3F80, 0xFF80, 0], temp, rows=rows, hidden=row_of(1))
+            ranked = block.ranked(block.staged, token)
+            self.assertEqual(ranked[0], (m.KEY_MAX - 5, 0))
+            self.assertEqual(ranked[-1], (m.KEY_MIN + 5, 2))
+            block.run_token(token)
+            self.assertEqual((block.status() >> 2) & 1, 0)
+
+    def test_bound_beyond_top_k(self):
+        logits = [0x3F80, 0x7FC1, 0x4000, 0xFF80] + [0x3F00] * 4
+        for temp in self.TEMPS:
+            self.assertEqual(self.flag(logits, temp, top_k=6), 0)    # NaN and -inf at ranks 6 and 7
+            self.assertEqual(self.flag(logits, temp, top_k=7), 1)
+
+    def test_extra_row(self):
+        # Extra row 1 has D = 1 at sh = 24 (scale 145 at hs = 121), so its key is clamped to 2^23 - 1.
+        for temp, hidden, expected in ((0x1715, row_of(1), 1), (0, row_of(1), 1), (0x1715, row_of(0, 1), 0)):
+            block, token = self.run_one([0x3F80] * 4, temp, hidden=hidden, extra=4)
+            block.write_extra(0, [0, row_of(1), 0, 0], 145)
+            config = block.start_token()
+            self.assertEqual(block.ranked(config, token)[0][1] == 5, bool(expected))
+            block.finish_token(config, token)
+            self.assertEqual((block.status() >> 2) & 1, expected)
+
+    def test_last_token_and_resets(self):
+        block, token = self.run_one([0x7F80, 0, 0, 0], 0x1715)
+        block.run_token(token)
+        self.assertEqual(block.status(), (1 << 16) | 4)
+        block.run_token(small_token([0x3F80, 0, 0, 0]))
+        self.assertEqual(block.status(), 2 << 16)
+        block.run_token(token)
+        block.reset_apb()
+        self.assertEqual(block.status(), (3 << 16) | 4)         # the core keeps its flag
+        block.reset_core()
+        self.assertEqual(block.status(), 0)
+
+    def test_release_1_0(self):
+        block = m.Sablefish(64, revision=1)
+        block.write(m.REG_VOCAB, 4)
+        block.write(m.REG_CTRL, 1)
+        block.run_token(small_token([0x7F80, 0, 0, 0]))
+        self.assertEqual(block.status(), 1 << 16)
+        self.assertEqual(block.registers.read(m.REG_ID), 0x53460140)
+
+
 class Cases(unittest.TestCase):
     def test_cases_match_generator(self):
         import gen_cases
