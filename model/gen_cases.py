#!/usr/bin/env python3
import argparse
import filecmp
import struct
import sys
import tempfile
from dataclasses import dataclass, field, replace
from pathlib import Path
from typing import Callable, Optional

import sablefish_model as m

FORMAT = 0x53460001
HEADER_WORDS = 16
RECORD_WORDS = 32

NONE, BEFORE, INSIDE, BOUNDARY = 0, 1, 2, 3
SHAPED, RAW, EXPLICIT, WIDE = 0, 1, 2, 3
RESET_NONE, RESET_CORE, RESET_APB, RESET_BOTH = 0, 1, 2, 3

WRITE_ORDER = [m.REG_VOCAB, m.REG_EXTRA, m.REG_TEMP, m.REG_TOPK, m.REG_SEED]
APPLY_BIT = 1 << 8
NO_HOLD = 0xFFFFFFFF

# A token whose reset must lose it needs more factor beats than the writer can
# take before the earlier tokens are out: two halves plus the reads of one
# sampling time, about 720 beats.
LOST_TOKEN_BEATS = 1024


@dataclass
class Record:
    source: int = SHAPED
    reinit: bool = False
    seed: int = 0
    timing: int = NONE
    writes: dict = field(default_factory=dict)
    apply: bool = False
    delay: int = 0
    probe: Optional[int] = None
    reset: int = RESET_NONE
    reset_beat: int = 0
    reset_length: int = 12
    hold_beat: Optional[int] = None
    hold_length: int = 0
    data: Optional[Callable] = None
    faults: tuple = ()


@dataclass
class Event:
    token: int
    beat: int
    address: int
    data: Optional[tuple] = None


@dataclass
class Case:
    name: str
    records: list
    events: list = field(default_factory=list)
    pacing_seed: int = 0
    gaps: tuple = (0, 0, 0, 0)
    cycle_limit: int = 0
    apb_checks: bool = False
    variants: tuple = ()
    spread: bool = False


@dataclass
class Result:
    emitted: bool
    index: int = 0
    alternative: Optional[int] = None
    config: Optional[m.Config] = None
    token: Optional[m.Token] = None
    key_range: Optional[tuple] = None


# WRONG RULES FOR THE SENSITIVITY CHECK
class VariantBlock(m.Sablefish):
    def __init__(self, sort_depth, variant):
        self.variant = variant
        super().__init__(sort_depth)

    def _stage(self, config):
        if self.variant == "seed_on_apply":
            config = replace(config, seed_load=True)
        if self.variant == "flags_replaced":
            self.staged = config
            return
        super()._stage(config)

    def _reset_core_state(self):
        opened = list(getattr(self, "extra_opened", []))
        super()._reset_core_state()
        if self.variant == "extra_kept" and opened:
            self.extra_opened = opened


# WIDE MODE OF THE SHARED GENERATOR
# Logits of 2^-6 to just under 2^10 and corrections shifted by -2 to 4 keep
# every key below 1,536 units in magnitude, so none can saturate.
def wide_logit(raw16):
    return (raw16 & 0x8000) | ((121 + ((raw16 >> 7) & 15)) << 7) | (raw16 & 0x7F)


def wide_scale(value):
    return 120 + (value & 3)


def wide_token(source, vocab_words):
    logits = []
    for _ in range(vocab_words):
        x = source.logit.next()
        logits.extend(wide_logit((x >> (16 * lane)) & 0xFFFF) for lane in range(4))
    rows = []
    scales = []
    for beat in range(vocab_words):
        rows.extend(source.factor.next() for _ in range(4))
        if beat % 8 == 0:
            scales.append(wide_scale(source.factor.next()))
    hidden = source.hvec.next()
    return m.Token(hidden, wide_scale(source.hvec.next()), logits, rows, scales)


def check_spread(name, number, entries, sort_depth):
    saturated = sum(1 for key, _ in entries if key in (m.KEY_MIN, m.KEY_MAX))
    if saturated:
        raise AssertionError(f"{name}: token {number} has {saturated} saturated keys")
    ranked = m.top_entries(entries, sort_depth + 1)
    ties = sum(1 for first, second in zip(ranked, ranked[1:]) if first[0] == second[0])
    if ties:
        raise AssertionError(f"{name}: token {number} has {ties} tied keys in its first K + 1 ranks")
    keys = [key for key, _ in entries]
    return min(keys), max(keys)


# EXPLICIT DATA
class Noise:
    def __init__(self, seed):
        self.stream = m.Stream(seed, 16)

    def word(self):
        return self.stream.next()

    def below(self, limit):
        return self.stream.next() % limit


def bf16_of(value):
    bits = struct.unpack(">I", struct.pack(">f", float(value)))[0]
    if bits & 0xFFFF:
        raise ValueError(f"{value} is not exact in BF16")
    return bits >> 16


def row_of(elements, noise=None):
    word = 0
    for j in range(8):
        value = elements[j] if j < len(elements) else (noise.below(256) if noise else 0)
        word |= (value & 0xFF) << (8 * j)
    return word


def group_scales(vocab, scale):
    return [scale(group) for group in range((vocab + 31) // 32)]


def mild_token(seed):
    """Shaped logits with a correction of up to about one unit, so keys spread
    and do not saturate, and the sampling constant matters."""
    def make(config, _):
        noise = Noise(seed)
        logits = [m.shape_logit(noise.below(1 << 16)) for _ in range(config.vocab)]
        rows = [noise.word() for _ in range(config.vocab)]
        scales = group_scales(config.vocab, lambda g: 117 + noise.below(4))
        return m.Token(noise.word(), 117 + noise.below(4), logits, rows, scales)
    return make


def spread_token(seed):
    """Shaped logits, h = (1, small, ...) and a fine correction of under one
    unit. Extra rows from spread_extra score about -150 to 150 units, so the
    top entries of base and extra rows lie about one unit apart."""
    def make(config, _):
        noise = Noise(seed)
        logits = [m.shape_logit(noise.below(1 << 16)) for _ in range(config.vocab)]
        rows = [noise.word() for _ in range(config.vocab)]
        scales = group_scales(config.vocab, lambda g: 121)
        hidden = row_of([1] + [noise.below(7) - 3 for _ in range(7)])
        return m.Token(hidden, 121, logits, rows, scales)
    return make


def spread_extra(address, noise):
    rows = [row_of([noise.below(256)] + [noise.below(3) - 1 for _ in range(7)]) for _ in range(4)]
    return rows, 133 if address % 8 == 0 else 0x3C


def quiet_token(seed, negative=False):
    """Logits below 0.5 in magnitude and h = (1, 0, ..., 0), so a row's key is
    its element 0 shifted by its scale."""
    def make(config, _):
        noise = Noise(seed)
        logits = []
        for _ in range(config.vocab):
            sign = 1 if negative else noise.below(2)
            logits.append((sign << 15) | ((118 + noise.below(7)) << 7) | noise.below(128))
        rows = [row_of([noise.below(256)], noise) for _ in range(config.vocab)]
        scales = group_scales(config.vocab, lambda g: 121)
        return m.Token(row_of([1]), 121, logits, rows, scales)
    return make


def rising_token(seed):
    """Keys rise strictly with the entry index: base logit (i >> 8) - 8 and
    D = 16 w0 + w1 = (i AND 255) - 128 at sh = 0."""
    def make(config, _):
        noise = Noise(seed)
        logits = [bf16_of((index >> 8) - 8) for index in range(config.vocab)]
        rows = [row_of([((index & 255) >> 4) - 8, index & 15], noise) for index in range(config.vocab)]
        scales = group_scales(config.vocab, lambda g: 121)
        return m.Token(row_of([16, 1]), 121, logits, rows, scales)
    return make


def bf16(sign, exponent, fraction):
    return (sign << 15) | (exponent << 7) | fraction


def tie_token(logits, rows=None, hidden=0, hidden_scale=121, row_scale=121):
    def make(config, _):
        return m.Token(hidden, hidden_scale, list(logits), list(rows or [0] * len(logits)),
                       group_scales(config.vocab, lambda g: row_scale))
    return make


def rising_extra(address, noise):
    rows = []
    for lane in range(4):
        row = 4 * address + lane
        rows.append(row_of([(row >> 4) - 32, row & 15], noise))
    return rows, 121


def below_threshold_token(seed):
    """Second token of the ascending case: every key under -1.0, below the
    first token's K-th key."""
    def make(config, _):
        noise = Noise(seed)
        logits = [(1 << 15) | (127 << 7) | noise.below(128) for _ in range(config.vocab)]
        rows = [row_of([-1 - noise.below(8), noise.below(16)], noise) for _ in range(config.vocab)]
        scales = group_scales(config.vocab, lambda g: 121)
        return m.Token(row_of([16, 1]), 125, logits, rows, scales)
    return make


# CASE RUNNER
def head_rewrite(events, number, config):
    """True when an extra-row beat to word 0 falls between two factor beats
    of the token's first half."""
    last = min(config.vocab_words, 256)
    return any(event.token == number and event.address == 0 and 0 < event.beat < last
               for event in events)


def apply_writes(block, record):
    for offset in WRITE_ORDER:
        if offset in record.writes:
            block.write(offset, record.writes[offset])
    if record.apply:
        block.write(m.REG_CTRL, 1)


def run_case(case, sort_depth, variant=None):
    block = VariantBlock(sort_depth, variant) if variant else m.Sablefish(sort_depth)
    source = None
    results = []
    explicit_events = []
    lost_before = False

    events = list(case.events)
    if variant == "extra_late":
        events = [replace(event, token=event.token + 1, beat=0) if event.token > 0 else event
                  for event in events]
    if case.apb_checks and set(case.records[0].writes) != set(WRITE_ORDER):
        raise ValueError(f"{case.name}: record 0 must write every register after the access checks")
    positions = [(event.token, event.beat) for event in case.events]
    if positions != sorted(positions):
        raise ValueError(f"{case.name}: extra events out of port order")

    for number, record in enumerate(case.records):
        if number == 0 and not record.reinit:
            raise ValueError(f"{case.name}: record 0 must reinit")
        if lost_before and not record.reinit:
            raise ValueError(f"{case.name}: record {number} follows a core reset without reinit")
        if record.reinit:
            source = m.StimulusSource(record.seed)

        previous = block.current
        if record.timing in (BEFORE, BOUNDARY):
            if record.timing == BOUNDARY and variant is None:
                if block.staged is not None or block.registers.seed_written:
                    raise ValueError(f"{case.name}: boundary record {number} would carry a seed load")
                if set(record.writes) - {m.REG_TEMP, m.REG_TOPK} or not record.apply:
                    raise ValueError(f"{case.name}: boundary record {number} may change TEMP and TOPK only")
            apply_writes(block, record)
        if record.probe is not None and record.probe == block.registers.temp:
            raise ValueError(f"{case.name}: probe value equals TEMP")

        first_event = True
        for event in events:
            if event.token != number:
                continue
            if event.data is not None:
                rows, scale = event.data
                explicit_events.append(event)
            else:
                rows, scale = source.extra_beat(event.address)
            block.write_extra(event.address, rows, scale)
            if variant == "opened_at_release" and lost_before and first_event and event.beat == 0:
                block.extra_scales[event.address // 8] = scale & 0xFF
                block.extra_opened[event.address // 8] = True
            first_event = False

        config = block.start_token()
        if variant == ("head_rewritten", number) and head_rewrite(events, number, config):
            config = replace(config, seed_load=False)
        if record.timing == INSIDE:
            apply_writes(block, record)
            if variant == "inside_mixed":
                staged = block.staged
                config = replace(config, temp=staged.temp, top_k=staged.top_k)

        lost = record.reset in (RESET_CORE, RESET_BOTH)
        if record.reset != RESET_NONE:
            if config.vocab_words < LOST_TOKEN_BEATS or record.reset_beat >= config.vocab_words - 256:
                raise ValueError(f"{case.name}: reset record {number} is too short to be cut")
        if any(event.token == number and event.beat >= config.vocab_words for event in events):
            raise ValueError(f"{case.name}: event beyond the beats of record {number}")
        if lost and any(event.token == number for event in events):
            raise ValueError(f"{case.name}: event in lost record {number}")

        if record.source == EXPLICIT:
            token = record.data(config, number)
        elif lost:
            token = None
        elif record.source == WIDE:
            token = wide_token(source, config.vocab_words)
        else:
            token = source.token(config.vocab_words, raw=record.source == RAW)

        if lost:
            results.append(Result(False, config=config, token=token))
            if record.reset == RESET_CORE:
                block.reset_core()
            else:
                block.reset_both()
            lost_before = True
            continue
        lost_before = False

        key_range = None
        if case.spread and variant is None:
            entries = block.entries(config, token)
            key_range = check_spread(case.name, number, entries, block.sort_depth)
            ranked = m.top_entries(entries, block.sort_depth)
        else:
            ranked = block.ranked(config, token)
        draw = block.generator.draw(config.seed_load, config.seed)
        block.tokens_emitted += 1
        index = m.sample(ranked, config.top_k, config.temp, draw)
        alternative = None
        if record.timing == BOUNDARY:
            if config.seed_load and variant is None:
                raise ValueError(f"{case.name}: boundary record {number} loads the seed")
            alternative = m.sample(ranked, previous.top_k, previous.temp, draw)
        results.append(Result(True, index, alternative, config, token, key_range))
        if variant is None:
            for text, fault in record.faults:
                if fault(block, config, token, draw) == index:
                    raise AssertionError(f"{case.name}: token {number} is the same with {text}")

        if record.reset == RESET_APB:
            block.reset_apb()

    return results, explicit_events


# FILES
def hex_line(words, width=8):
    return " ".join(f"{word:0{width}x}" for word in words)


def record_words(record, result):
    config = result.config
    mask = sum(1 << WRITE_ORDER.index(offset) for offset in record.writes)
    if record.apply:
        mask |= APPLY_BIT
    words = [0] * RECORD_WORDS
    words[0] = int(record.reinit)
    words[1] = record.seed & m.MASK32
    words[2] = record.source
    words[3] = config.vocab_words
    words[4] = config.extra_words
    words[5] = record.timing
    words[6] = mask
    for position, offset in enumerate(WRITE_ORDER):
        words[7 + position] = record.writes.get(offset, 0) & m.MASK32
    words[12] = record.delay
    words[13] = (1 << 16) | record.probe if record.probe is not None else 0
    words[14] = record.reset
    words[15] = record.reset_beat
    words[16] = record.reset_length if record.reset else 0
    words[17] = NO_HOLD if record.hold_beat is None else record.hold_beat
    words[18] = record.hold_length
    return words


def estimate_cycles(case, results, sort_depth):
    cycles = 0
    for record, result in zip(case.records, results):
        config = result.config
        cycles += config.vocab_words + config.extra_words + 2 * sort_depth + 300
        if record.data is not None and record.data.__qualname__.startswith("rising_token"):
            cycles += config.vocab + config.extra
        if record.writes or record.apply:
            cycles += 600
        if record.reset:
            cycles += 2000
        cycles += record.hold_length
    cycles += 2 * len(case.events) + 2000
    slowest = max(case.gaps) if case.gaps else 0
    return int(cycles * 256 / (256 - slowest))


def describe(config):
    return (f"V={config.vocab} E={config.extra} temp=0x{config.temp:04x} "
            f"top_k={config.top_k} seed=0x{config.seed:08x} load={int(config.seed_load)}")


def write_case(case, sort_depth, folder):
    results, explicit_events = run_case(case, sort_depth)
    banner = f"// Generated by model/gen_cases.py for K = {sort_depth}; format in doc/testplan.rst\n"
    name = folder / case.name
    explicit_records = [r for r in case.records if r.source == EXPLICIT]

    gaps = case.gaps
    header = [0] * HEADER_WORDS
    header[0] = FORMAT
    header[1] = sort_depth
    header[2] = len(case.records)
    header[3] = len(explicit_records)
    header[4] = len(case.events)
    header[5] = case.pacing_seed
    header[6] = gaps[0] | (gaps[1] << 8) | (gaps[2] << 16) | (gaps[3] << 24)
    header[7] = case.cycle_limit
    header[8] = 3 * estimate_cycles(case, results, sort_depth) + 20000
    header[9] = int(case.apb_checks)
    header[10] = len(explicit_events)

    lines = [banner, hex_line(header) + " // header\n"]
    for number, (record, result) in enumerate(zip(case.records, results)):
        lines.append(hex_line(record_words(record, result)) + f" // token {number}\n")
    Path(f"{name}.cfg.hex").write_text("".join(lines))

    lines = [banner]
    for event in case.events:
        source = 1 if event.data is not None else 0
        lines.append(hex_line([event.token, event.beat, event.address, source]) + "\n")
    Path(f"{name}.extra.hex").write_text("".join(lines))

    lines = [banner]
    for number, result in enumerate(results):
        first = (1 << 24) | result.index if result.emitted else 0
        second = (1 << 24) | result.alternative if result.alternative is not None else 0
        state = describe(result.config) if result.emitted else "lost to a core reset"
        lines.append(hex_line([first, second]) + f" // token {number}: {state}\n")
    Path(f"{name}.expect.hex").write_text("".join(lines))

    for suffix in ("logit", "factor", "hvec", "xdata"):
        Path(f"{name}.{suffix}.hex").unlink(missing_ok=True)
    if explicit_records:
        logit_lines, factor_lines, hvec_lines = [banner], [banner], [banner]
        for record, result in zip(case.records, results):
            if record.source != EXPLICIT:
                continue
            token = result.token
            for beat in range(result.config.vocab_words):
                lanes = token.logits[4 * beat:4 * beat + 4]
                logit_lines.append(f"{sum(v << (16 * i) for i, v in enumerate(lanes)):016x}\n")
                rows = token.rows[4 * beat:4 * beat + 4]
                data = sum(row << (64 * i) for i, row in enumerate(rows))
                # Off-group beats carry a scale byte that the design must ignore.
                scale = token.group_scales[beat // 8] if beat % 8 == 0 else (0xA5 ^ beat) & 0xFF
                factor_lines.append(f"{(scale << 256) | data:066x}\n")
            hvec_lines.append(f"{(token.hidden_scale << 64) | token.hidden:018x}\n")
        Path(f"{name}.logit.hex").write_text("".join(logit_lines))
        Path(f"{name}.factor.hex").write_text("".join(factor_lines))
        Path(f"{name}.hvec.hex").write_text("".join(hvec_lines))
    if explicit_events:
        lines = [banner]
        for event in explicit_events:
            rows, scale = event.data
            data = sum(row << (64 * i) for i, row in enumerate(rows))
            lines.append(f"{(scale << 256) | data:066x}\n")
        Path(f"{name}.xdata.hex").write_text("".join(lines))
    return results


# CASES
def workload(k):
    writes = {m.REG_VOCAB: 0x3FFFC, m.REG_EXTRA: 1024, m.REG_TEMP: 0x1715,
              m.REG_TOPK: k, m.REG_SEED: 1}
    records = [Record(WIDE, reinit=True, seed=1, timing=BEFORE, writes=writes, apply=True), Record(WIDE)]
    events = [Event(0, 0, address) for address in range(256)]
    return Case("workload", records, events, cycle_limit=33500, spread=True)


def backpressure(k):
    records = [Record(reinit=True, seed=7, timing=BEFORE, apply=True,
                      writes={m.REG_VOCAB: 2048, m.REG_EXTRA: 256, m.REG_TEMP: 0x1715,
                              m.REG_TOPK: k, m.REG_SEED: 0x1234})]
    vocab = [1024, 1536, 2048, 1024, 1792, 1024, 2048]
    for number, size in enumerate(vocab, start=1):
        record = Record(timing=BEFORE, writes={m.REG_VOCAB: size}, apply=True)
        if number == 3:
            record.hold_beat, record.hold_length = 10, 8000
        if number == 5:
            record.source = RAW
        records.append(record)
    events = [Event(0, 0, address) for address in range(64)]
    return Case("backpressure", records, events, pacing_seed=0x0B0B,
                gaps=(64, 96, 64, 128))


def ascending(k):
    noise = Noise(0xA5C)
    events = [Event(0, 0, address, rising_extra(address, noise)) for address in range(64)]
    records = [
        Record(EXPLICIT, reinit=True, seed=11, timing=BEFORE, apply=True,
               writes={m.REG_VOCAB: 2048, m.REG_EXTRA: 256, m.REG_TEMP: 0x1715,
                       m.REG_TOPK: k, m.REG_SEED: 0x51},
               data=rising_token(0xA51)),
        Record(EXPLICIT, data=below_threshold_token(0xA52)),
        Record(EXPLICIT, timing=BEFORE, writes={m.REG_TEMP: 0}, apply=True, data=rising_token(0xA53)),
    ]
    return Case("ascending", records, events)


def stalls(k):
    noise = Noise(0x57A)
    events = [Event(0, 0, address, rising_extra(address, noise)) for address in range(256)]
    records = [
        Record(EXPLICIT, reinit=True, seed=13, timing=BEFORE, apply=True,
               writes={m.REG_VOCAB: 2048, m.REG_EXTRA: 1024, m.REG_TEMP: 0x1715,
                       m.REG_TOPK: k, m.REG_SEED: 0x5717},
               data=rising_token(0x571)),
        Record(EXPLICIT, hold_beat=100, hold_length=2500, data=rising_token(0x572)),
        Record(EXPLICIT, timing=BEFORE, writes={m.REG_TEMP: 0x4000}, apply=True,
               hold_beat=256, hold_length=2500, data=rising_token(0x573)),
        Record(EXPLICIT, timing=BEFORE, writes={m.REG_TEMP: 0, m.REG_TOPK: 5}, apply=True,
               hold_beat=511, hold_length=2500, data=rising_token(0x574)),
    ]
    return Case("stalls", records, events, pacing_seed=0x5A11, gaps=(48, 0, 32, 0))


def config(k):
    noise = Noise(0xC00)
    events = [Event(0, 0, address, spread_extra(address, noise)) for address in range(64)]
    records = [
        Record(EXPLICIT, reinit=True, seed=21, timing=BEFORE, apply=True,
               writes={m.REG_VOCAB: 1024, m.REG_EXTRA: 128, m.REG_TEMP: 0x1715,
                       m.REG_TOPK: k, m.REG_SEED: 0xC0FFEE},
               data=spread_token(0xC01)),
        Record(EXPLICIT, timing=BEFORE, apply=True,
               writes={m.REG_VOCAB: 512, m.REG_EXTRA: 256, m.REG_TEMP: 0x0800,
                       m.REG_TOPK: 20, m.REG_SEED: 0xBEEF},
               data=spread_token(0xC02)),
        Record(EXPLICIT, timing=BEFORE, apply=True, probe=0x0123,
               writes={m.REG_VOCAB: 2048, m.REG_EXTRA: 0, m.REG_TEMP: 0x3000,
                       m.REG_TOPK: k - 1, m.REG_SEED: 77},
               data=spread_token(0xC03)),
        Record(EXPLICIT, timing=BEFORE, writes={m.REG_TEMP: 0x0600}, apply=True,
               data=spread_token(0xC04)),
        Record(EXPLICIT, timing=INSIDE, apply=True,
               writes={m.REG_VOCAB: 256, m.REG_EXTRA: 64, m.REG_TEMP: 0x4000,
                       m.REG_TOPK: 8, m.REG_SEED: 99},
               data=spread_token(0xC05)),
        Record(EXPLICIT, data=spread_token(0xC06)),
        Record(EXPLICIT, timing=BOUNDARY, writes={m.REG_TEMP: 0x0100, m.REG_TOPK: 40}, apply=True,
               delay=3, data=spread_token(0xC07)),
        Record(EXPLICIT, timing=BEFORE, apply=True,
               writes={m.REG_VOCAB: 768, m.REG_EXTRA: 200, m.REG_TEMP: 0x0900,
                       m.REG_TOPK: 40, m.REG_SEED: 0},
               data=spread_token(0xC08)),
        Record(EXPLICIT, data=spread_token(0xC09)),
        Record(EXPLICIT, timing=BEFORE, writes={m.REG_TOPK: 12}, apply=True, data=spread_token(0xC0A)),
    ]
    return Case("config", records, events, apb_checks=True,
                variants=("seed_on_apply", "inside_mixed"))


def limits(k):
    noise = Noise(0x11A)

    def first(config, _):
        noise = Noise(0x11C)
        logits = [0x0000, 0x0001, 0x7F80, 0x7FC1]
        rows = [row_of([noise.below(256)], noise) for _ in range(4)]
        return m.Token(row_of([3, -2, 1, 0, 5, -7, 2, 1]), 125, logits, rows, [125])

    def second(config, _):
        noise = Noise(0x11D)
        logits = [0x8000, 0x807F, 0xFF80, 0xFFFF]
        rows = [row_of([], noise) for _ in range(4)]
        return m.Token(row_of([1, 1, 1, 1, 1, 1, 1, 1]), 121, logits, rows, [121])

    def raw_token(hidden_scale, scales):
        def make(config, _):
            local = Noise(0x11B + hidden_scale)
            logits = [local.below(1 << 16) for _ in range(config.vocab)]
            rows = [local.word() for _ in range(config.vocab)]
            return m.Token(local.word(), hidden_scale, logits, rows,
                           [scales[g % len(scales)] for g in range((config.vocab + 31) // 32)])
        return make

    extra_scales = [121, 0, 255, 254, 125, 130, 110, 121]
    events = []
    for address in range(256):
        rows = [row_of([noise.below(256)], noise) for _ in range(4)]
        events.append(Event(1, 0, address, (rows, extra_scales[(address // 8) % 8] if address % 8 == 0 else 0x5A)))

    records = [
        Record(EXPLICIT, reinit=True, seed=41, timing=BEFORE, apply=True,
               writes={m.REG_VOCAB: 0, m.REG_EXTRA: 0, m.REG_TEMP: 0x1715,
                       m.REG_TOPK: 0, m.REG_SEED: 3},
               data=first),
        Record(EXPLICIT, timing=BEFORE, apply=True,
               writes={m.REG_VOCAB: 4, m.REG_EXTRA: 0x7FC, m.REG_TEMP: 0xFFFF, m.REG_TOPK: 127},
               data=second),
        Record(EXPLICIT, timing=BEFORE, apply=True,
               writes={m.REG_VOCAB: 64, m.REG_TEMP: 0, m.REG_TOPK: k},
               data=raw_token(255, [121, 125])),
        Record(EXPLICIT, timing=BEFORE, apply=True,
               writes={m.REG_VOCAB: 128, m.REG_TEMP: 1, m.REG_TOPK: 1},
               data=raw_token(0, [0, 255, 121, 254])),
        Record(EXPLICIT, timing=BEFORE, apply=True,
               writes={m.REG_VOCAB: 256, m.REG_TEMP: 0xFFFF, m.REG_TOPK: 2},
               data=raw_token(254, [121, 0, 255, 125])),
        Record(EXPLICIT, timing=BEFORE, apply=True,
               writes={m.REG_TEMP: 0x1715, m.REG_TOPK: k},
               data=raw_token(124, [124, 128, 255, 0])),
        Record(EXPLICIT, timing=BEFORE, apply=True,
               writes={m.REG_VOCAB: 4, m.REG_EXTRA: 0, m.REG_TOPK: k + 1, m.REG_TEMP: 0x2000},
               data=raw_token(123, [122])),
    ]

    # Rounding ties at c = 0: each token's greatest key is a tie with a lower
    # index unless the rounding is to nearest even.
    low = bf16_of(-1)
    tie_tokens = [
        tie_token([bf16(0, 116, 0), bf16(0, 116, 32)] + [low] * 14),           # 2 against 2.5
        tie_token([bf16(0, 116, 96), bf16(0, 117, 0)] + [low] * 14),           # 3.5 against 4
        tie_token([bf16(1, 117, 0), bf16(1, 116, 96)] + [low] * 14),           # -4 against -3.5
        tie_token([0] * 16, [row_of([2]), row_of([3]), row_of([5])] + [row_of([-8])] * 13,
                  hidden=row_of([1]), hidden_scale=120),                        # 1, 1.5, 2.5
        tie_token([0] * 16, [row_of([-4]), row_of([-3]), row_of([-5])] + [row_of([-8])] * 13,
                  hidden=row_of([1]), hidden_scale=120),                        # -2, -1.5, -2.5
        tie_token([0] * 16, [0, row_of([-128] * 8)] + [row_of([-1])] * 14,
                  hidden=row_of([-128] * 8), hidden_scale=100, row_scale=124),  # 0 against 0.5 at sh = -18
        tie_token([0x7F80, bf16_of(100), 0xFF80, 0x7FC1] + [low] * 12,
                  [row_of([5]), 0, row_of([-5]), row_of([-5])] + [0] * 12,
                  hidden=row_of([1]), hidden_scale=121),                        # saturating add at both ends
    ]
    records.append(Record(EXPLICIT, timing=BEFORE, apply=True,
                          writes={m.REG_VOCAB: 16, m.REG_TEMP: 0},
                          data=tie_tokens[0]))
    records += [Record(EXPLICIT, data=data) for data in tie_tokens[1:]]
    records += sampler_records(k)
    records += buffer_records(k)
    return Case("limits", records, events)


def extra_order(k):
    noise = Noise(0xE0)
    # Extra keys are element 0 in whole units (sh = 12 at h = 1); the base
    # keys stay under one unit, so each event below makes a new greatest key.
    scale = 133

    def word(top_lane=None, top=0):
        rows = []
        for lane in range(4):
            value = top if lane == top_lane else -1 - noise.below(100)
            rows.append(row_of([value], noise))
        return rows, scale

    events = [Event(0, 0, address, word()) for address in range(256)]
    events += [
        Event(1, 10, 37, word(2, 101)),
        Event(2, 0, 200, word(0, 102)),
        Event(3, 63, 5, word(1, 110)),
        Event(3, 63, 5, word(3, 103)),
        Event(4, 1, 16, word(2, 104)),
        Event(5, 32, 255, word(1, 105)),
        Event(6, 5, 255, word()),
    ]
    # Beats to word 0 between factor beats of tokens 4 and 5, which fill
    # factor halves 0 and 1. Both tokens load a new seed and are sampled, so a
    # beat that reached the half's configuration would show.
    events += [Event(4, 3, 0, word()), Event(5, 20, 0, word())]
    events.sort(key=lambda event: (event.token, event.beat))
    records = [
        Record(EXPLICIT, reinit=True, seed=61, timing=BEFORE, apply=True,
               writes={m.REG_VOCAB: 256, m.REG_EXTRA: 1024, m.REG_TEMP: 0,
                       m.REG_TOPK: k, m.REG_SEED: 0xE0E0},
               data=quiet_token(0xE01)),
    ]
    for number in range(1, 8):
        record = Record(EXPLICIT, data=quiet_token(0xE01 + number))
        if number == 4:
            record.timing, record.apply = BEFORE, True
            record.writes = {m.REG_TEMP: 0x1800, m.REG_SEED: seed_for_draw(0xC0000000)}
        if number == 5:
            record.timing, record.apply = BEFORE, True
            record.writes = {m.REG_SEED: seed_for_draw(0x4CCCCCCC)}
        records.append(record)
    return Case("extra_order", records, events, variants=("extra_late", "head_rewritten"))


def seed_for_draw(draw):
    """Seed whose first generator output is draw (xorshift32 run backwards)."""
    value = draw
    undone = value
    for _ in range(7):
        undone = value ^ ((undone << 5) & m.MASK32)
    value = undone ^ (undone >> 17)
    undone = value
    for _ in range(3):
        undone = value ^ ((undone << 13) & m.MASK32)
    if m.xorshift32(undone) != draw or undone == 0:
        raise ValueError(f"no seed draws 0x{draw:08x}")
    return undone


def table_draw(steps, sign):
    """A draw on the last running-sum boundary for which a table entry one too
    high (sign +1) or one too low (sign -1) changes the sampled position. The
    last step lies beyond the boundary and is not told apart."""
    def outcome(table, draw):
        weights = [table[j] if j < 64 else table[j - 64] >> 1 for j in steps]
        threshold = (draw * sum(weights)) >> 32
        running = 0
        for position, weight in enumerate(weights):
            running += weight
            if running > threshold:
                return position
        raise AssertionError("no position")

    table = m.EXP2_TABLE
    total = sum(table[j] if j < 64 else table[j - 64] >> 1 for j in steps)
    bound = total - (table[steps[-1] - 64] >> 1)
    target = bound if sign > 0 else bound - 1
    first = -(-(target << 32) // total)
    last = min(-(-((target + 1) << 32) // total), 1 << 32)
    tested = steps[:-1]
    for draw in range(first, last):
        correct = outcome(table, draw)
        if all(outcome(table[:j] + [table[j] + sign] + table[j + 1:], draw) != correct
               for j in tested):
            return draw
    raise ValueError("no draw separates every step")


def sampler_records(k):
    def exact_token(values, rows=None, hidden=0, hidden_scale=121, row_scale=121):
        codes = [value if isinstance(value, str) else bf16_of(value) for value in values]
        named = {"+inf": 0x7F80, "-inf": 0xFF80, "nan": 0x7FC1}
        codes = [named[code] if isinstance(code, str) else code for code in codes]
        return tie_token(codes, rows, hidden, hidden_scale, row_scale)

    records = [
        Record(EXPLICIT, timing=BEFORE, apply=True,
               writes={m.REG_VOCAB: 4, m.REG_EXTRA: 0, m.REG_TEMP: 0x1715, m.REG_TOPK: 2,
                       m.REG_SEED: seed_for_draw(0x80000000)},
               data=exact_token([1, 1, -1, -1])),
        Record(EXPLICIT, timing=BEFORE, apply=True,
               writes={m.REG_TEMP: 0x1000, m.REG_SEED: seed_for_draw(0xFFFFFFFF)},
               data=exact_token([16, 1, -100, -100])),
        Record(EXPLICIT, timing=BEFORE, apply=True,
               writes={m.REG_SEED: seed_for_draw(0xFFFFFFFF)},
               data=exact_token([17, 1, -100, -100])),
        Record(EXPLICIT, timing=BEFORE, apply=True,
               writes={m.REG_TEMP: 0xFFFF, m.REG_SEED: seed_for_draw(0xFFFFFFFF)},
               data=exact_token(["+inf", "-inf", "nan", "nan"])),
    ]

    # Keys 64 j apart at c = 1.0 give weights of exactly T[j], so each draw
    # below tells every table entry from a neighbour value. The last entry of
    # each token lies one unit further down (weight T[j] / 2 for an entry j
    # that the token does not test) and closes the boundary.
    chunk = min(k - 2, 62)
    for start in range(1, 64, chunk):
        chosen = list(range(start, min(start + chunk, 64)))
        spare = min(set(range(1, 64)) - set(chosen))
        steps = [0] + chosen + [64 + spare]
        for sign in (1, -1):
            vocab = 4 * ((len(steps) + 3) // 4)
            rows = [row_of([127 - j]) for j in steps] + [row_of([-128])] * (vocab - len(steps))
            records.append(Record(
                EXPLICIT, timing=BEFORE, apply=True,
                writes={m.REG_VOCAB: vocab, m.REG_TEMP: 0x1000, m.REG_TOPK: len(steps),
                        m.REG_SEED: seed_for_draw(table_draw(steps, sign))},
                data=tie_token([0] * vocab, rows, row_of([1]), 127)))
    return records


# FAULTS THAT A RECORD MUST SHOW
def scale_bit_set(group, bit):
    def fault(block, config, token, draw):
        scales = list(token.group_scales)
        scales[group] |= 1 << bit
        ranked = block.ranked(config, replace(token, group_scales=scales))
        return m.sample(ranked, config.top_k, config.temp, draw)
    return f"bit {bit} of the scale of group {group} set", fault


def ranked_changed(position, key_mask=None, index_bits=0):
    def fault(block, config, token, draw):
        ranked = block.ranked(config, token)
        key, index = ranked[position]
        if key_mask is not None:
            key &= key_mask
        ranked[position] = (key, index | index_bits)
        return m.sample(ranked, config.top_k, config.temp, draw)
    if key_mask is not None:
        return f"key of rank {position} masked to {key_mask & 0xFFFFFF:06x}", fault
    return f"index of rank {position} ORed with {index_bits:x}", fault


def draw_apart(ranked, wrong, top_k, temp, position):
    """Draw just below the running sum of the entry at position, the first one
    for which ranked and wrong give different tokens."""
    weights = [m.weight(ranked[0][0] - key, temp) for key, _ in ranked[:top_k]]
    total = sum(weights)
    for target in range(sum(weights[:position + 1]) - 1, sum(weights[:position]) - 1, -1):
        draw = -(-(target << 32) // total)
        if m.sample(ranked, top_k, temp, draw) != m.sample(wrong, top_k, temp, draw):
            return draw
    raise ValueError(f"no draw at rank {position} separates the two rankings")


def buffer_records(k):
    """Tokens that reach into the scale banks and deep into the sample buffer."""
    records = []

    # Scale 0x5F at hs = 121 gives sh = -26 and no correction. One row of each
    # group has D = 100, which a scale bit 5 or 7 read as 1 lifts above the
    # greatest logit (1.0 at index 5). The token spans both factor halves.
    vocab = 2048
    logits = [bf16_of(1) if index == 5 else 0 for index in range(vocab)]
    rows = [row_of([100]) if index % 32 == 7 else 0 for index in range(vocab)]
    records.append(Record(
        EXPLICIT, timing=BEFORE, apply=True,
        writes={m.REG_VOCAB: vocab, m.REG_EXTRA: 0, m.REG_TEMP: 0, m.REG_TOPK: k},
        data=tie_token(logits, rows, row_of([1]), 121, 0x5F),
        faults=tuple(scale_bit_set(group, bit) for group in range(vocab // 32) for bit in (5, 7))))

    # All keys tie, so the draw is uniform over the top_k ranks and lands on
    # rank 77 (index 77, bit 10 clear).
    vocab = 128
    deep = min(77, k - 1)
    records.append(Record(
        EXPLICIT, timing=BEFORE, apply=True,
        writes={m.REG_VOCAB: vocab, m.REG_TEMP: 0x1000, m.REG_TOPK: k,
                m.REG_SEED: seed_for_draw(((2 * deep + 1) << 31) // k)},
        data=tie_token([0] * vocab),
        faults=(ranked_changed(deep, index_bits=1 << 10),)))

    # Keys 100 down to rank 64, 99 there and 90 after it, at c = 0xFFFF: key
    # bit 1 of rank 64 moves its weight by about 180, and the draw sits just
    # below its running sum.
    deep = min(64, k - 2)
    keys = [100 if index < deep else 99 if index == deep else 90 for index in range(vocab)]
    ranked = m.top_entries([(key, index) for index, key in enumerate(keys)], k)
    wrong = list(ranked)
    wrong[deep] = (ranked[deep][0] & ~2, ranked[deep][1])
    draw = draw_apart(ranked, wrong, k, 0xFFFF, deep)
    records.append(Record(
        EXPLICIT, timing=BEFORE, apply=True,
        writes={m.REG_TEMP: 0xFFFF, m.REG_SEED: seed_for_draw(draw)},
        data=tie_token([0] * vocab, [row_of([key]) for key in keys], row_of([1]), 121),
        faults=(ranked_changed(deep, key_mask=~2),)))
    return records


def reset_core(k):
    noise = Noise(0x7C0)

    def high_word(address):
        rows = [row_of([20 + noise.below(100)], noise) for _ in range(4)]
        return rows, 133 if address % 8 == 0 else 0

    events = [Event(0, 0, address, high_word(address)) for address in range(64)]
    # The first beat after the reset goes to word 41 and opens no group. Its
    # scale byte of 133 must be ignored, so group 5 stays unopened.
    events.append(Event(3, 0, 41, ([row_of([20 + noise.below(100)], noise) for _ in range(4)], 133)))
    events += [Event(4, 0, address, high_word(address)) for address in range(32)]
    records = [
        Record(EXPLICIT, reinit=True, seed=31, timing=BEFORE, apply=True,
               writes={m.REG_VOCAB: 1024, m.REG_EXTRA: 256, m.REG_TEMP: 0x1000,
                       m.REG_TOPK: 16, m.REG_SEED: 0x5EED},
               data=quiet_token(0x7C1, negative=True)),
        Record(EXPLICIT, timing=INSIDE, writes={m.REG_VOCAB: 4096}, apply=True,
               data=quiet_token(0x7C2, negative=True)),
        Record(SHAPED, timing=BEFORE, writes={m.REG_VOCAB: 1024, m.REG_TEMP: 0x0C00},
               reset=RESET_CORE, reset_beat=300),
        Record(EXPLICIT, reinit=True, seed=32, data=quiet_token(0x7C3, negative=True)),
        Record(EXPLICIT, data=quiet_token(0x7C4, negative=True)),
        Record(EXPLICIT, timing=BEFORE, writes={m.REG_TEMP: 0x1715}, apply=True,
               data=quiet_token(0x7C5, negative=True)),
    ]
    return Case("reset_core", records, events, variants=("extra_kept", "opened_at_release"))


def reset_apb(k):
    records = [
        Record(EXPLICIT, reinit=True, seed=35, timing=BEFORE, apply=True,
               writes={m.REG_VOCAB: 1024, m.REG_EXTRA: 128, m.REG_TEMP: 0x0A00,
                       m.REG_TOPK: 24, m.REG_SEED: 0xABCDE},
               data=mild_token(0x7A1)),
        Record(SHAPED, timing=BEFORE, writes={m.REG_VOCAB: 4096}, apply=True,
               reset=RESET_APB, reset_beat=200),
        Record(EXPLICIT, timing=BEFORE, apply=True,
               writes={m.REG_VOCAB: 1024, m.REG_EXTRA: 128, m.REG_TEMP: 0x0A00, m.REG_TOPK: 24},
               data=mild_token(0x7A2)),
        Record(EXPLICIT, data=mild_token(0x7A3)),
    ]
    events = [Event(0, 0, address) for address in range(32)]
    return Case("reset_apb", records, events, variants=("flags_replaced",))


def reset_both(k):
    records = [
        Record(EXPLICIT, reinit=True, seed=51, timing=BEFORE, apply=True,
               writes={m.REG_VOCAB: 1024, m.REG_EXTRA: 128, m.REG_TEMP: 0x1400,
                       m.REG_TOPK: 32, m.REG_SEED: 0x77},
               data=quiet_token(0x7B1, negative=True)),
        Record(SHAPED, timing=BEFORE, writes={m.REG_VOCAB: 4096}, apply=True,
               reset=RESET_BOTH, reset_beat=300),
        Record(SHAPED, reinit=True, seed=52),
        Record(EXPLICIT, timing=BEFORE, apply=True,
               writes={m.REG_VOCAB: 1024, m.REG_EXTRA: 128, m.REG_TEMP: 0x0800, m.REG_TOPK: 12},
               data=quiet_token(0x7B2, negative=True)),
    ]
    noise = Noise(0x7B0)
    events = [Event(0, 0, address, ([row_of([40 + noise.below(80)], noise) for _ in range(4)],
                                    133 if address % 8 == 0 else 0))
              for address in range(32)]
    return Case("reset_both", records, events, variants=("extra_kept",))


CASES = [workload, backpressure, ascending, stalls, config, limits, extra_order,
         reset_core, reset_apb, reset_both]


# CONSTRUCTION CHECKS
def check_rising(case, sort_depth, results):
    block = m.Sablefish(sort_depth)
    keys_by_token = []
    for event in case.events:
        rows, scale = event.data
        block.write_extra(event.address, rows, scale)
    for result in results:
        entries = block.entries(result.config, result.token)
        keys_by_token.append([key for key, _ in entries])
    return keys_by_token


def construction_checks(case, sort_depth, results):
    if case.name in ("ascending", "stalls"):
        keys = check_rising(case, sort_depth, results)
        for number, record in enumerate(case.records):
            if record.data.__qualname__.startswith("rising_token"):
                token_keys = keys[number]
                if any(a >= b for a, b in zip(token_keys, token_keys[1:])):
                    raise AssertionError(f"{case.name}: token {number} keys do not rise")
        if case.name == "ascending":
            threshold = sorted(keys[0], reverse=True)[sort_depth - 1]
            if max(keys[1]) >= threshold:
                raise AssertionError("ascending: token 1 reaches token 0's K-th key")
    # The head of each factor half is a register of its own, so each token
    # that an extra-row beat to word 0 interrupts must show the rule alone.
    variants = []
    for variant in case.variants:
        if variant == "head_rewritten":
            marked = [(variant, number) for number, result in enumerate(results)
                      if result.emitted and head_rewrite(case.events, number, result.config)]
            if not marked:
                raise AssertionError(f"{case.name}: no token takes a beat to word 0 in its first half")
            variants += marked
        else:
            variants.append(variant)
    for variant in variants:
        wrong, _ = run_case(case, sort_depth, variant)
        if [(r.emitted, r.index) for r in wrong] == [(r.emitted, r.index) for r in results]:
            raise AssertionError(f"{case.name}: the wrong rule {variant} gives the same tokens")
    boundary = [r for rec, r in zip(case.records, results) if rec.timing == BOUNDARY]
    if any(r.alternative == r.index for r in boundary):
        raise AssertionError(f"{case.name}: boundary outcomes do not differ")


def generate(sort_depth, folder, names=None, quiet=False):
    folder.mkdir(parents=True, exist_ok=True)
    for builder in CASES:
        case = builder(sort_depth)
        if names and case.name not in names:
            continue
        results = write_case(case, sort_depth, folder)
        construction_checks(case, sort_depth, results)
        if not quiet:
            tokens = " ".join(
                (f"{r.index}" + (f"|{r.alternative}" if r.alternative is not None else ""))
                if r.emitted else "lost" for r in results)
            print(f"{case.name:13s} {len(case.records):2d} tokens: {tokens}")
            for number, result in enumerate(results):
                if result.key_range:
                    low, high = (value / 4096 for value in result.key_range)
                    print(f"{'':13s} token {number}: keys {low:.1f} to {high:.1f}, none saturated, "
                          f"no tie in ranks 0 to K")
    readme = folder / "README.rst"
    readme.write_text(
        "Testbench cases\n"
        "===============\n\n"
        f"Every file here is generated by ``model/gen_cases.py`` (K = {sort_depth}) and\n"
        "must not be edited by hand. Run ``python3 model/gen_cases.py`` to write them\n"
        "again, or ``python3 model/gen_cases.py --check`` to compare them with a fresh\n"
        "run. The format is described in ``doc/testplan.rst``.\n")


def compare(folder, sort_depth):
    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        generate(sort_depth, fresh, quiet=True)
        names = sorted({p.name for p in fresh.iterdir()} | {p.name for p in folder.iterdir()
                                                             if p.suffix in (".hex", ".rst")})
        match, mismatch, errors = filecmp.cmpfiles(fresh, folder, names, shallow=False)
        for name in mismatch + errors:
            print(f"differs or missing: {name}")
        return not mismatch and not errors


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--sort-depth", type=int, default=96)
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parents[1] / "tests" / "cases")
    parser.add_argument("--check", action="store_true", help="compare --out with a fresh run")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    if not 32 <= args.sort_depth <= 96:
        parser.error("SORT_DEPTH must be 32 to 96")
    if args.check:
        if compare(args.out, args.sort_depth):
            print("cases match the generator")
            return 0
        print("cases differ from the generator")
        return 1
    generate(args.sort_depth, args.out, args.cases)
    return 0


if __name__ == "__main__":
    sys.exit(main())
