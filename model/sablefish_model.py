import heapq
import struct
from dataclasses import dataclass, replace

KEY_MIN = -(1 << 23)
KEY_MAX = (1 << 23) - 1
INDEX_MASK = (1 << 18) - 1
ZERO_SEED = 0x9E3779B9
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

MAX_VOCAB_WORDS = 32768        # V = 131,072
MAX_EXTRA_WORDS = 256          # E = 1,024
EXTRA_ROWS = 1024
GROUP_ROWS = 32

# REGISTER OFFSETS
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_VOCAB = 0x010
REG_EXTRA = 0x014
REG_TEMP = 0x018
REG_TOPK = 0x01C
REG_SEED = 0x020

RESET_VOCAB = 0x20000
RESET_TEMP = 0x1715


# STIMULUS GENERATOR
class Stream:
    LOGIT = 1
    FACTOR = 2
    HVEC = 3
    EXTRA = 4

    def __init__(self, seed, stream):
        state = ((((seed & MASK32) << 8) | stream) * 0x9E3779B97F4A7C15) & MASK64
        self.state = state if state else 1

    def next(self):
        s = self.state
        s ^= (s << 13) & MASK64
        s ^= s >> 7
        s ^= (s << 17) & MASK64
        self.state = s
        return s


def shape_logit(raw16):
    return (raw16 & 0x8000) | ((118 + ((raw16 >> 7) & 15)) << 7) | (raw16 & 0x7F)


def logit_beat(stream, raw=False):
    x = stream.next()
    lanes = [(x >> (16 * lane)) & 0xFFFF for lane in range(4)]
    if raw:
        return lanes
    return [shape_logit(value) for value in lanes]


def factor_beat(stream, beat):
    rows = [stream.next() for _ in range(4)]
    scale = 116 + (stream.next() & 7) if beat % 8 == 0 else 0
    return rows, scale


def hidden_vector(stream):
    data = stream.next()
    scale = 116 + (stream.next() & 7)
    return data, scale


def extra_beat(stream, address):
    rows = [stream.next() for _ in range(4)]
    scale = 116 + (stream.next() & 7) if address % 8 == 0 else 0
    return rows, scale


# NUMBER FORMATS
def clamp_key(value):
    return KEY_MIN if value < KEY_MIN else KEY_MAX if value > KEY_MAX else value


def shift_round_even(value, amount):
    if amount <= 0:
        return value << -amount
    quotient = value >> amount
    remainder = value - (quotient << amount)
    half = 1 << (amount - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def bf16_to_key(bits):
    sign = (bits >> 15) & 1
    exponent = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    if exponent == 0:
        return 0
    if exponent == 255:
        if fraction:
            return KEY_MIN
        return KEY_MIN if sign else KEY_MAX
    magnitude = shift_round_even(128 + fraction, 122 - exponent)
    return clamp_key(-magnitude if sign else magnitude)


def int8_elements(word):
    return struct.unpack("<8b", (word & MASK64).to_bytes(8, "little"))


def dot_product(hidden, row):
    return sum(h * w for h, w in zip(int8_elements(hidden), int8_elements(row)))


def correction(dot, hidden_scale, row_scale, opened=True):
    if not opened or hidden_scale == 255 or row_scale == 255:
        return 0
    shift = hidden_scale + row_scale - 242
    return clamp_key(shift_round_even(dot, -shift))


def add_key(logit_bits, adjust):
    return clamp_key(bf16_to_key(logit_bits) + adjust)


def entry_key(logit_bits, hidden, hidden_scale, row, row_scale, opened=True):
    return add_key(logit_bits, correction(dot_product(hidden, row), hidden_scale, row_scale, opened))


# ORDER AND SELECTION
def rank_value(key, index):
    return (((key & 0xFFFFFF) ^ 0x800000) << 18) | (~index & INDEX_MASK)


def top_entries(entries, depth):
    """Entries (key, index) in rank order, best first, at most depth of them."""
    best = heapq.nlargest(depth, entries, key=lambda entry: rank_value(*entry))
    return [(key, index) for key, index in best]


# SAMPLER
EXP2_TABLE = [round(32768 * 2.0 ** (-j / 64)) for j in range(65)]


def weight(distance, temp):
    x = (distance & 0xFFFFFF) * temp
    power = x >> 24
    if power >= 16:
        return 0
    fraction = (x >> 8) & 0xFFFF
    j = fraction >> 10
    r = fraction & 0x3FF
    level = EXP2_TABLE[j] - (((EXP2_TABLE[j] - EXP2_TABLE[j + 1]) * r) >> 10)
    return level >> power


def sample(ranked, top_k, temp, draw):
    """Index drawn from ranked entries (best first) with generator output draw."""
    if temp == 0:
        return ranked[0][1]
    count = min(top_k, len(ranked))
    best_key = ranked[0][0]
    weights = [weight(best_key - key, temp) for key, _ in ranked[:count]]
    total = sum(weights)
    threshold = (draw * total) >> 32
    running = 0
    for (_, index), value in zip(ranked, weights):
        running += value
        if running > threshold:
            return index
    raise AssertionError("running sum never exceeded the draw")


def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


class Generator:
    def __init__(self):
        self.state = ZERO_SEED

    def draw(self, seed_load=False, seed=0):
        if seed_load:
            self.state = seed if seed else ZERO_SEED
        self.state = xorshift32(self.state)
        return self.state


# CONFIGURATION
@dataclass
class Config:
    vocab_words: int
    extra_words: int
    temp: int
    top_k: int
    seed: int
    seed_load: bool

    @property
    def vocab(self):
        return 4 * self.vocab_words

    @property
    def extra(self):
        return 4 * self.extra_words


class RegisterFile:
    def __init__(self, sort_depth):
        self.sort_depth = sort_depth
        self.reset()

    def reset(self):
        self.vocab_field = (RESET_VOCAB >> 2) & 0xFFFF
        self.extra_field = 0
        self.temp = RESET_TEMP
        self.top_k = self.sort_depth
        self.seed = 0
        self.seed_written = False

    def write(self, offset, data):
        """Returns pslverr. PENDING is not modelled: every transfer completes at once."""
        if offset == REG_VOCAB:
            self.vocab_field = (data >> 2) & 0xFFFF
        elif offset == REG_EXTRA:
            self.extra_field = (data >> 2) & 0x1FF
        elif offset == REG_TEMP:
            self.temp = data & 0xFFFF
        elif offset == REG_TOPK:
            self.top_k = data & 0x7F
        elif offset == REG_SEED:
            self.seed = data & MASK32
            self.seed_written = True
        elif offset == REG_CTRL:
            return False
        else:
            return True
        return False

    def read(self, offset):
        values = {
            REG_ID: 0x53460100 | self.sort_depth,
            REG_CTRL: 0,
            REG_VOCAB: self.vocab_field << 2,
            REG_EXTRA: self.extra_field << 2,
            REG_TEMP: self.temp,
            REG_TOPK: self.top_k,
            REG_SEED: self.seed,
        }
        return values.get(offset, 0)

    def transfer(self, force_seed_load=False):
        vocab_words = min(max(self.vocab_field, 1), MAX_VOCAB_WORDS)
        extra_words = min(self.extra_field, MAX_EXTRA_WORDS)
        top_k = min(max(self.top_k, 1), self.sort_depth)
        config = Config(vocab_words, extra_words, self.temp, top_k, self.seed,
                        self.seed_written or force_seed_load)
        self.seed_written = False
        return config


# BLOCK
@dataclass
class Token:
    hidden: int
    hidden_scale: int
    logits: list                   # V BF16 codes
    rows: list                     # V rows, 64 bits each
    group_scales: list             # one per 32 rows


class Sablefish:
    def __init__(self, sort_depth=64):
        self.sort_depth = sort_depth
        self.registers = RegisterFile(sort_depth)
        self.extra_rows = [0] * EXTRA_ROWS
        self.extra_scales = [0] * (EXTRA_ROWS // GROUP_ROWS)
        self.reset_both()

    # RESETS
    def _reset_core_state(self):
        self.generator = Generator()
        self.staged = None
        self.current = None
        self.extra_opened = [False] * (EXTRA_ROWS // GROUP_ROWS)
        self.tokens_emitted = 0

    def reset_core(self):
        # The resent copy is staged like any other, so a copy that arrives
        # before the first token start replaces it and keeps its seed-load flag.
        self._reset_core_state()
        self._stage(self.registers.transfer(force_seed_load=True))

    def reset_apb(self):
        self.registers.reset()
        self._stage(self.registers.transfer(force_seed_load=True))

    def reset_both(self):
        self.registers.reset()
        self._reset_core_state()
        self._stage(self.registers.transfer(force_seed_load=True))

    # REGISTER ACCESS
    def write(self, offset, data):
        error = self.registers.write(offset, data)
        if offset == REG_CTRL and data & 1:
            self._stage(self.registers.transfer())
        return error

    def _stage(self, config):
        if self.staged is not None:
            config = replace(config, seed_load=config.seed_load or self.staged.seed_load)
        self.staged = config

    # EXTRA ROWS
    def write_extra(self, address, rows, scale):
        for lane, row in enumerate(rows):
            self.extra_rows[4 * address + lane] = row & MASK64
        if address % 8 == 0:
            self.extra_scales[address // 8] = scale & 0xFF
            self.extra_opened[address // 8] = True

    # TOKENS
    def start_token(self):
        if self.staged is not None:
            self.current, self.staged = self.staged, None
            return self.current
        if self.current is None:
            raise RuntimeError("token started with no configuration")
        return replace(self.current, seed_load=False)

    def entries(self, config, token):
        if len(token.logits) != config.vocab or len(token.rows) != config.vocab:
            raise ValueError("token data does not match V of its configuration")
        hidden = int8_elements(token.hidden)
        hidden_scale = token.hidden_scale
        result = []

        for index in range(config.vocab):
            row = int8_elements(token.rows[index])
            dot = sum(h * w for h, w in zip(hidden, row))
            adjust = correction(dot, hidden_scale, token.group_scales[index // GROUP_ROWS])
            result.append((add_key(token.logits[index], adjust), index))

        for row_index in range(config.extra):
            group = row_index // GROUP_ROWS
            row = int8_elements(self.extra_rows[row_index])
            dot = sum(h * w for h, w in zip(hidden, row))
            adjust = correction(dot, hidden_scale, self.extra_scales[group], self.extra_opened[group])
            result.append((adjust, config.vocab + row_index))
        return result

    def ranked(self, config, token):
        return top_entries(self.entries(config, token), self.sort_depth)

    def finish_token(self, config, token):
        ranked = self.ranked(config, token)
        draw = self.generator.draw(config.seed_load, config.seed)
        self.tokens_emitted += 1
        return sample(ranked, config.top_k, config.temp, draw)

    def run_token(self, token):
        config = self.start_token()
        return self.finish_token(config, token)


def run_tokens(block, tokens):
    return [block.run_token(token) for token in tokens]


# TOKEN DATA FROM THE GENERATOR
class StimulusSource:
    def __init__(self, seed):
        self.reinit(seed)

    def reinit(self, seed):
        self.logit = Stream(seed, Stream.LOGIT)
        self.factor = Stream(seed, Stream.FACTOR)
        self.hvec = Stream(seed, Stream.HVEC)
        self.extra = Stream(seed, Stream.EXTRA)

    def token(self, vocab_words, raw=False):
        logits = []
        for _ in range(vocab_words):
            logits.extend(logit_beat(self.logit, raw))
        rows = []
        scales = []
        for beat in range(vocab_words):
            beat_rows, scale = factor_beat(self.factor, beat)
            rows.extend(beat_rows)
            if beat % 8 == 0:
                scales.append(scale)
        hidden, hidden_scale = hidden_vector(self.hvec)
        return Token(hidden, hidden_scale, logits, rows, scales)

    def extra_beat(self, address):
        return extra_beat(self.extra, address)
