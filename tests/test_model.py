import sys
import unittest
from decimal import Decimal, getcontext
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import sablefish_model as m  # noqa: E402


def bf16(sign, exponent, fraction):
    return (sign << 15) | (exponent << 7) | fraction


def row_of(*elements):
    word = 0
    for j, value in enumerate(elements):
        word |= (value & 0xFF) << (8 * j)
    return word


class Bf16Conversion(unittest.TestCase):
    def test_exact_values(self):
        self.assertEqual(m.bf16_to_key(0x3F80), 4096)
        self.assertEqual(m.bf16_to_key(0xBF80), -4096)
        self.assertEqual(m.bf16_to_key(0x4000), 8192)
        self.assertEqual(m.bf16_to_key(0x3C80), 64)

    def test_zero_and_subnormal(self):
        for bits in (0x0000, 0x8000, 0x0001, 0x807F, 0x0040):
            self.assertEqual(m.bf16_to_key(bits), 0)

    def test_infinity_and_nan(self):
        self.assertEqual(m.bf16_to_key(0x7F80), m.KEY_MAX)
        self.assertEqual(m.bf16_to_key(0xFF80), m.KEY_MIN)
        self.assertEqual(m.bf16_to_key(0x7FC0), m.KEY_MIN)
        self.assertEqual(m.bf16_to_key(0xFF81), m.KEY_MIN)

    def test_round_to_nearest_even(self):
        self.assertEqual(m.bf16_to_key(bf16(0, 115, 64)), 2)     # 1.5 up to 2
        self.assertEqual(m.bf16_to_key(bf16(0, 115, 32)), 1)     # 1.25
        self.assertEqual(m.bf16_to_key(bf16(0, 116, 32)), 2)     # 2.5 down to 2
        self.assertEqual(m.bf16_to_key(bf16(0, 116, 96)), 4)     # 3.5 up to 4
        self.assertEqual(m.bf16_to_key(bf16(1, 116, 32)), -2)
        self.assertEqual(m.bf16_to_key(bf16(1, 115, 64)), -2)
        self.assertEqual(m.bf16_to_key(bf16(0, 114, 0)), 0)      # 0.5 down to 0
        self.assertEqual(m.bf16_to_key(bf16(0, 114, 1)), 1)
        self.assertEqual(m.bf16_to_key(bf16(0, 1, 0)), 0)

    def test_clamp(self):
        self.assertEqual(m.bf16_to_key(bf16(0, 137, 127)), 255 << 15)
        self.assertEqual(m.bf16_to_key(bf16(0, 138, 0)), m.KEY_MAX)
        self.assertEqual(m.bf16_to_key(bf16(1, 138, 0)), m.KEY_MIN)
        self.assertEqual(m.bf16_to_key(bf16(1, 254, 127)), m.KEY_MIN)


class Correction(unittest.TestCase):
    def test_dot_product_range(self):
        self.assertEqual(m.dot_product(row_of(*[127] * 8), row_of(*[-128] * 8)), -130048)
        self.assertEqual(m.dot_product(row_of(*[-128] * 8), row_of(*[-128] * 8)), 131072)
        self.assertEqual(m.dot_product(row_of(1, 2, 3, 4, 5, 6, 7, 8), row_of(1, -1, 1, -1, 1, -1, 1, -1)), -4)

    def test_shift(self):
        self.assertEqual(m.correction(-77, 121, 121), -77)
        self.assertEqual(m.correction(3, 130, 125), 3 << 13)
        self.assertEqual(m.correction(3, 120, 121), 2)
        self.assertEqual(m.correction(5, 120, 121), 2)
        self.assertEqual(m.correction(-3, 120, 121), -2)
        self.assertEqual(m.correction(7, 119, 121), 2)           # 1.75

    def test_shift_limits(self):
        self.assertEqual(m.correction(131072, 100, 124), 0)     # sh = -18
        self.assertEqual(m.correction(131072, 101, 124), 1)     # sh = -17
        self.assertEqual(m.correction(-130048, 100, 124), 0)
        self.assertEqual(m.correction(1, 140, 126), m.KEY_MAX)  # sh = 24
        self.assertEqual(m.correction(-1, 140, 126), m.KEY_MIN)
        self.assertEqual(m.correction(0, 254, 254), 0)
        self.assertEqual(m.correction(1, 0, 0), 0)

    def test_nan_scale_and_unopened(self):
        self.assertEqual(m.correction(1000, 255, 121), 0)
        self.assertEqual(m.correction(1000, 121, 255), 0)
        self.assertEqual(m.correction(1000, 121, 121, opened=False), 0)

    def test_saturating_add(self):
        hidden = row_of(1, 0, 0, 0, 0, 0, 0, 0)
        self.assertEqual(m.entry_key(0x3F80, hidden, 121, row_of(5), 121), 4101)
        self.assertEqual(m.entry_key(0x7F80, hidden, 121, row_of(5), 121), m.KEY_MAX)
        self.assertEqual(m.entry_key(0xFF80, hidden, 121, row_of(-5), 121), m.KEY_MIN)
        self.assertEqual(m.entry_key(0xFF80, hidden, 121, row_of(5), 121), m.KEY_MIN + 5)


class Order(unittest.TestCase):
    def test_rank(self):
        self.assertGreater(m.rank_value(0, 5), m.rank_value(0, 6))
        self.assertGreater(m.rank_value(1, 100), m.rank_value(0, 0))
        self.assertGreater(m.rank_value(-1, m.INDEX_MASK), m.rank_value(m.KEY_MIN, 0))
        self.assertGreater(m.rank_value(m.KEY_MAX, 1), m.rank_value(m.KEY_MAX, 2))

    def test_top_entries(self):
        entries = [(5, 0), (9, 1), (5, 2), (-3, 3), (9, 4), (0, 5)]
        self.assertEqual(m.top_entries(entries, 4), [(9, 1), (9, 4), (5, 0), (5, 2)])
        self.assertEqual(m.top_entries(entries[:2], 4), [(9, 1), (5, 0)])


class Sampler(unittest.TestCase):
    def test_table(self):
        getcontext().prec = 40
        for j, value in enumerate(m.EXP2_TABLE):
            exact = Decimal(32768) * (Decimal(2) ** (Decimal(-j) / 64))
            self.assertEqual(value, int(exact + Decimal("0.5")))
        self.assertEqual(m.EXP2_TABLE[0], 32768)
        self.assertEqual(m.EXP2_TABLE[1], 32415)
        self.assertEqual(m.EXP2_TABLE[32], 23170)
        self.assertEqual(m.EXP2_TABLE[64], 16384)

    def test_weight(self):
        self.assertEqual(m.weight(0, 0x1715), 32768)
        self.assertEqual(m.weight(4096, 4096), 16384)
        self.assertEqual(m.weight(2048, 4096), 23170)
        self.assertEqual(m.weight(32, 4096), 32768 - ((353 * 512) >> 10))
        self.assertEqual(m.weight(15 * 4096, 4096), 1)
        self.assertEqual(m.weight(16 * 4096, 4096), 0)
        self.assertEqual(m.weight(0xFFFFFF, 0xFFFF), 0)

    def test_draw(self):
        ranked = [(7, 10), (7, 11), (7, 12)]
        self.assertEqual(m.sample(ranked, 3, 0x1000, 0), 10)
        self.assertEqual(m.sample(ranked, 3, 0x1000, 0x80000000), 11)
        self.assertEqual(m.sample(ranked, 3, 0x1000, 0xFFFFFFFF), 12)
        self.assertEqual(m.sample(ranked, 2, 0x1000, 0xFFFFFFFF), 11)
        self.assertEqual(m.sample(ranked, 1, 0x1000, 0xFFFFFFFF), 10)
        self.assertEqual(m.sample(ranked, 3, 0, 0xFFFFFFFF), 10)

    def test_draw_on_boundary(self):
        ranked = [(7, 10), (7, 11)]
        self.assertEqual(m.sample(ranked, 2, 0x1000, 0x80000000), 11)     # u = 32768
        self.assertEqual(m.sample(ranked, 2, 0x1000, 0x7FFFFFFF), 10)

    def test_draw_with_weights(self):
        ranked = [(8192, 1), (4096, 0), (2048, 2), (-4096, 3)]
        # weights 32768, 16384, 11585, 4096, sum 64833
        self.assertEqual(m.sample(ranked, 4, 0x1000, 0x80000000), 1)    # u = 32416
        self.assertEqual(m.sample(ranked, 4, 0x1000, 0xC0000000), 0)    # u = 48624
        self.assertEqual(m.sample(ranked, 4, 0x1000, 0xC4000000), 2)    # u = 49637
        self.assertEqual(m.sample(ranked, 4, 0x1000, 0xF8000000), 3)    # u = 62806


class Generators(unittest.TestCase):
    def test_xorshift32(self):
        state = 1
        sequence = []
        for _ in range(5):
            state = m.xorshift32(state)
            sequence.append(state)
        self.assertEqual(sequence, [270369, 67634689, 2647435461, 307599695, 2398689233])

    def test_seed_load(self):
        generator = m.Generator()
        self.assertEqual(generator.draw(), m.xorshift32(0x9E3779B9))
        generator = m.Generator()
        generator.draw()
        self.assertEqual(generator.draw(True, 0), m.xorshift32(0x9E3779B9))
        self.assertEqual(generator.draw(True, 1), 270369)
        self.assertEqual(generator.draw(), m.xorshift32(270369))

    def test_stream(self):
        self.assertEqual(m.Stream(1, 1).state, 0xD5B13338C9C69115)
        self.assertEqual(m.Stream(0, 0).state, 1)
        stream = m.Stream(0, 0)
        self.assertEqual(stream.next(), 0x40822041)

    def test_shaped_logit(self):
        self.assertEqual(m.shape_logit(0xFFFF), 0xC2FF)
        self.assertEqual(m.shape_logit(0x0000), 0x3B00)

    def test_factor_scale_only_on_group_start(self):
        stream = m.Stream(3, 2)
        rows, scale = m.factor_beat(stream, 8)
        self.assertTrue(116 <= scale <= 123)
        rows, scale = m.factor_beat(stream, 9)
        self.assertEqual(scale, 0)


class WideMode(unittest.TestCase):
    def test_wide_logit(self):
        import gen_cases

        self.assertEqual(gen_cases.wide_logit(0xFFFF), 0xC47F)
        self.assertEqual(gen_cases.wide_logit(0x0000), 0x3C80)
        self.assertEqual(gen_cases.wide_logit(0x0380), 0x4000)

    def test_wide_scale(self):
        import gen_cases

        self.assertEqual([gen_cases.wide_scale(value) for value in (0, 1, 2, 3, 4, 0xFF)],
                         [120, 121, 122, 123, 120, 123])

    def test_extreme_keys_do_not_saturate(self):
        import gen_cases

        top = gen_cases.wide_scale(3)
        for raw, dot in ((0x07FF, 131072), (0x87FF, -130048)):
            logit = gen_cases.wide_logit(raw)
            adjust = m.correction(dot, top, top)
            self.assertEqual(m.add_key(logit, adjust), m.bf16_to_key(logit) + adjust)
            self.assertLess(abs(m.add_key(logit, adjust)), 1536 * 4096)


class Registers(unittest.TestCase):
    def test_clamp_and_reserved_bits(self):
        registers = m.RegisterFile(64)
        registers.write(m.REG_VOCAB, 0xFFFFFFFF)
        registers.write(m.REG_EXTRA, 0xFFFFFFFF)
        registers.write(m.REG_TOPK, 0xFFFFFFFF)
        self.assertEqual(registers.read(m.REG_VOCAB), 0x3FFFC)
        self.assertEqual(registers.read(m.REG_EXTRA), 0x7FC)
        self.assertEqual(registers.read(m.REG_TOPK), 0x7F)
        config = registers.transfer()
        self.assertEqual((config.vocab, config.extra, config.top_k), (131072, 1024, 64))
        registers.write(m.REG_VOCAB, 0)
        registers.write(m.REG_TOPK, 0)
        config = registers.transfer()
        self.assertEqual((config.vocab, config.top_k), (4, 1))

    def test_reset_values(self):
        registers = m.RegisterFile(96)
        self.assertEqual(registers.read(m.REG_ID), 0x53460160)
        config = registers.transfer()
        self.assertEqual((config.vocab, config.extra, config.temp, config.top_k, config.seed),
                         (131072, 0, 0x1715, 96, 0))
        self.assertEqual(registers.write(0x024, 1), True)
        self.assertEqual(registers.write(m.REG_ID, 1), True)


def small_token(logits, rows=None, hidden=0, hidden_scale=121, scales=None):
    rows = rows or [0] * len(logits)
    scales = scales or [121] * ((len(logits) + 31) // 32)
    return m.Token(hidden, hidden_scale, list(logits), rows, scales)


class Configuration(unittest.TestCase):
    def setUp(self):
        self.block = m.Sablefish(64)
        self.block.write(m.REG_VOCAB, 4)
        self.block.write(m.REG_CTRL, 1)

    def test_greedy_token(self):
        self.block.write(m.REG_TEMP, 0)
        self.block.write(m.REG_CTRL, 1)
        token = small_token([0x3F80, 0x4000, 0x3F00, 0xBF80])
        self.assertEqual(self.block.run_token(token), 1)

    def test_top_k_one(self):
        self.block.write(m.REG_TOPK, 1)
        self.block.write(m.REG_CTRL, 1)
        token = small_token([0x3F80, 0x4000, 0x3F00, 0xBF80])
        self.assertEqual(self.block.run_token(token), 1)

    def test_seed_load_only_after_seed_write(self):
        self.assertTrue(self.block.start_token().seed_load)
        self.block.write(m.REG_TEMP, 0x800)
        self.block.write(m.REG_CTRL, 1)
        self.assertFalse(self.block.start_token().seed_load)
        self.assertFalse(self.block.start_token().seed_load)
        self.block.write(m.REG_SEED, 5)
        self.block.write(m.REG_CTRL, 1)
        config = self.block.start_token()
        self.assertTrue(config.seed_load)
        self.assertEqual((config.seed, config.temp), (5, 0x800))

    def test_temperature_change_keeps_sequence(self):
        token = small_token([0x3F80] * 4)
        self.block.run_token(token)
        state = self.block.generator.state
        self.block.write(m.REG_TEMP, 0x2000)
        self.block.write(m.REG_CTRL, 1)
        self.block.run_token(token)
        self.assertEqual(self.block.generator.state, m.xorshift32(state))

    def test_two_copies_or_seed_load(self):
        self.block.write(m.REG_SEED, 9)
        self.block.write(m.REG_CTRL, 1)
        self.block.write(m.REG_TEMP, 3)
        self.block.write(m.REG_CTRL, 1)
        config = self.block.start_token()
        self.assertEqual((config.temp, config.seed, config.seed_load), (3, 9, True))

    def test_core_reset_resends_current_contents(self):
        self.block.write(m.REG_SEED, 7)
        self.block.write(m.REG_CTRL, 1)
        self.block.start_token()
        self.block.write(m.REG_TEMP, 0x123)
        self.block.reset_core()
        config = self.block.start_token()
        self.assertEqual((config.vocab, config.temp, config.seed, config.seed_load), (4, 0x123, 7, True))

    def test_apb_reset_transfers_reset_values(self):
        self.block.start_token()
        self.block.reset_apb()
        config = self.block.start_token()
        self.assertEqual((config.vocab, config.temp, config.seed, config.seed_load), (131072, 0x1715, 0, True))

    def test_extra_rows(self):
        self.block.write(m.REG_EXTRA, 64)
        self.block.write(m.REG_TEMP, 0)
        self.block.write(m.REG_CTRL, 1)
        hidden = row_of(1, 0, 0, 0, 0, 0, 0, 0)
        for address in range(16):
            scale = 121 if address == 0 else 255 if address == 8 else 0
            self.block.write_extra(address, [row_of(address * 4 + lane) for lane in range(4)], scale)
        token = small_token([0xBF80] * 4, hidden=hidden)
        config = self.block.start_token()
        ranked = self.block.ranked(config, token)
        self.assertEqual(ranked[0], (31, 4 + 31))
        self.assertEqual(ranked[1], (30, 4 + 30))
        self.assertEqual(ranked[31], (0, 4))
        self.assertEqual(ranked[32], (0, 36))
        self.block.reset_core()
        config = self.block.start_token()
        ranked = self.block.ranked(config, token)
        self.assertEqual(ranked[0], (0, 4))


class Cases(unittest.TestCase):
    def test_cases_match_generator(self):
        import gen_cases

        folder = Path(__file__).resolve().parent / "cases"
        header = (folder / "workload.cfg.hex").read_text().splitlines()[1].split()
        self.assertTrue(gen_cases.compare(folder, int(header[1], 16)))


if __name__ == "__main__":
    unittest.main()
