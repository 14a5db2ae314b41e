# Keflavik-TC reference model

from dataclasses import dataclass, field

BF16 = 0
E4M3 = 1
E5M2 = 2
FORMAT_NAMES = {BF16: "BF16", E4M3: "E4M3", E5M2: "E5M2"}

FP32_NAN = 0x7FC00000
FP32_POS_INF = 0x7F800000
FP32_NEG_INF = 0xFF800000

ZERO = 0
FINITE = 1
INF = 2
NAN = 3

ROWS = 64
COLUMNS = 64
CHUNKS = 16
WORD_BITS = 256
LOAD_WORDS = 2048
RESULT_WORDS = 512

IRQ_DONE = 1 << 0
IRQ_TRANSIENT = 1 << 1
IRQ_CORRECTED = 1 << 2
IRQ_UNCORRECTABLE = 1 << 3
IRQ_LINK = 1 << 4

KIND_RESULT = 1
KIND_A_WORD = 2
KIND_DROP = 3

# sign.exponent.fraction widths, bias, shift of the significand product to 14 fraction bits
FORMATS = {
    BF16: (8, 7, 127, 0),
    E4M3: (4, 3, 7, 8),
    E5M2: (5, 2, 15, 10),
}


def value_bits(fmt):
    return 16 if fmt == BF16 else 8


def values_per_word(fmt):
    return WORD_BITS // value_bits(fmt)


# Operand decode

def decode(code, fmt):
    """Return (class, sign, significand, unbiased exponent) of one operand code."""
    exponent_bits, fraction_bits, bias, _ = FORMATS[fmt]
    width = 1 + exponent_bits + fraction_bits
    sign = (code >> (width - 1)) & 1
    exponent = (code >> fraction_bits) & ((1 << exponent_bits) - 1)
    fraction = code & ((1 << fraction_bits) - 1)
    top = (1 << exponent_bits) - 1

    if exponent == 0:
        return (ZERO, sign, 0, 0)

    # E4M3 keeps exponent 15 for normal values and has a single NaN code
    if fmt == E4M3:
        if exponent == top and fraction == (1 << fraction_bits) - 1:
            return (NAN, sign, 0, 0)
    elif exponent == top:
        return (INF, sign, 0, 0) if fraction == 0 else (NAN, sign, 0, 0)

    return (FINITE, sign, (1 << fraction_bits) | fraction, exponent - bias)


def decode_value(code, fmt):
    """Decoded operand as a Python float (inf and nan included), for tests and reports."""
    kind, sign, significand, exponent = decode(code, fmt)
    fraction_bits = FORMATS[fmt][1]
    if kind == ZERO:
        return -0.0 if sign else 0.0
    if kind == NAN:
        return float("nan")
    if kind == INF:
        return float("-inf") if sign else float("inf")
    magnitude = significand * 2.0 ** (exponent - fraction_bits)
    return -magnitude if sign else magnitude


# Products

def multiply(a, b, fmt):
    """Product of two decoded operands: (class, sign, P, e), P with 14 fraction bits."""
    kind_a, sign_a, sig_a, exp_a = a
    kind_b, sign_b, sig_b, exp_b = b
    sign = sign_a ^ sign_b
    if kind_a == NAN or kind_b == NAN:
        return (NAN, 0, 0, 0)
    if kind_a == INF or kind_b == INF:
        if kind_a == ZERO or kind_b == ZERO:
            return (NAN, 0, 0, 0)
        return (INF, sign, 0, 0)
    if kind_a == ZERO or kind_b == ZERO:
        return (ZERO, sign, 0, 0)
    return (FINITE, sign, (sig_a * sig_b) << FORMATS[fmt][3], exp_a + exp_b)


# One step: alignment and sum

@dataclass
class Step:
    total: int = 0
    exponent: int = 0
    nan: bool = False
    pos_inf: bool = False
    neg_inf: bool = False


def align_sum(products):
    """Sum of finite nonzero products (sign, P, e) aligned to emax: (S, es), or (0, 0)."""
    if not products:
        return 0, 0
    emax = max(e for _, _, e in products)
    total = 0
    for sign, significand, exponent in products:
        shift = emax - exponent
        if shift >= 26:
            continue
        # truncate the magnitude, then apply the sign
        aligned = (significand << 10) >> shift
        total += -aligned if sign else aligned
    assert -(1 << 31) < total < (1 << 31)
    return total, emax + 7


def step(a_codes, b_codes, fmt):
    """One step of an output: the products of one A word with one B word."""
    result = Step()
    finite = []
    for code_a, code_b in zip(a_codes, b_codes):
        kind, sign, significand, exponent = multiply(decode(code_a, fmt), decode(code_b, fmt), fmt)
        if kind == FINITE:
            finite.append((sign, significand, exponent))
        elif kind == NAN:
            result.nan = True
        elif kind == INF:
            if sign:
                result.neg_inf = True
            else:
                result.pos_inf = True
    result.total, result.exponent = align_sum(finite)
    return result


# Accumulation

def normalize(value, exponent):
    """Step 4 of the accumulation: T worth T * 2^(eb-33) to (M, ea)."""
    if value == 0:
        return 0, 0
    bits = value.bit_length() if value > 0 else (~value).bit_length()
    if bits <= 32:
        significand = value << (32 - bits)
    else:
        significand = value >> (bits - 32)
    return significand, exponent + bits - 34


class Accumulator:
    def __init__(self):
        self.significand = 0
        self.exponent = 0
        self.nan = False
        self.pos_inf = False
        self.neg_inf = False

    def load(self, s):
        self.significand, self.exponent = normalize(4 * s.total, s.exponent)
        self.nan, self.pos_inf, self.neg_inf = s.nan, s.pos_inf, s.neg_inf

    def add(self, s):
        self.nan |= s.nan
        self.pos_inf |= s.pos_inf
        self.neg_inf |= s.neg_inf

        # A step with S = 0 leaves the accumulator alone, even when it has products.
        if s.total == 0:
            return
        if self.significand == 0:
            self.significand, self.exponent = normalize(4 * s.total, s.exponent)
            return

        common = max(self.exponent, s.exponent)
        window_a = (self.significand * 4) >> (common - self.exponent)
        window_s = (s.total * 4) >> (common - s.exponent)
        self.significand, self.exponent = normalize(window_a + window_s, common)

    def check(self):
        m = self.significand
        assert m == 0 or (1 << 31) <= m < (1 << 32) or -(1 << 32) <= m < -(1 << 31)
        assert -300 <= self.exponent <= 300

    def fp32(self):
        return round_fp32(self.significand, self.exponent, self.nan, self.pos_inf, self.neg_inf)


def round_fp32(significand, exponent, nan=False, pos_inf=False, neg_inf=False):
    """Output rule: flags first, then round to nearest even on 8 bits."""
    if nan or (pos_inf and neg_inf):
        return FP32_NAN
    if pos_inf:
        return FP32_POS_INF
    if neg_inf:
        return FP32_NEG_INF
    if significand == 0:
        return 0

    sign = 1 if significand < 0 else 0
    magnitude = -significand if sign else significand
    if magnitude == 1 << 32:
        magnitude = 1 << 31
        exponent += 1

    biased = exponent + 127
    infinity = (sign << 31) | FP32_POS_INF
    if biased >= 255:
        return infinity
    if biased <= 0:
        return sign << 31

    kept = magnitude >> 8
    rest = magnitude & 0xFF
    if rest > 0x80 or (rest == 0x80 and kept & 1):
        kept += 1
    if kept == 1 << 24:
        kept >>= 1
        biased += 1
        if biased >= 255:
            return infinity
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


# Dot product of one output

def unpack(word, fmt):
    bits = value_bits(fmt)
    mask = (1 << bits) - 1
    return [(word >> (bits * e)) & mask for e in range(values_per_word(fmt))]


def dot_steps(steps):
    accumulator = Accumulator()
    for k, s in enumerate(steps):
        if k == 0:
            accumulator.load(s)
        else:
            accumulator.add(s)
        accumulator.check()
    return accumulator.fp32()


def dot(a_words, b_words, fmt):
    """FP32 result of one output from its 16 A words and 16 B words."""
    steps = [step(unpack(a, fmt), unpack(b, fmt), fmt) for a, b in zip(a_words, b_words)]
    return dot_steps(steps)


# Full product

def split_load(load_words):
    """A words [row][chunk] and B words [column][chunk] from the 2048 load words."""
    assert len(load_words) == LOAD_WORDS
    a = [load_words[16 * g:16 * g + 16] for g in range(ROWS)]
    b = [load_words[1024 + 16 * g:1024 + 16 * g + 16] for g in range(COLUMNS)]
    return a, b


def decode_words(words, fmt):
    """Per chunk: list of decoded operands and whether any is special."""
    table = {}
    decoded = []
    for word in words:
        chunk = []
        special = False
        for code in unpack(word, fmt):
            operand = table.get(code)
            if operand is None:
                operand = table[code] = decode(code, fmt)
            special |= operand[0] >= INF
            chunk.append(operand)
        decoded.append((chunk, special))
    return decoded


def fast_step(chunk_a, chunk_b, shift_p):
    finite = []
    for (kind_a, sign_a, sig_a, exp_a), (kind_b, sign_b, sig_b, exp_b) in zip(chunk_a, chunk_b):
        if kind_a and kind_b:
            finite.append((sign_a ^ sign_b, (sig_a * sig_b) << shift_p, exp_a + exp_b))
    s = Step()
    s.total, s.exponent = align_sum(finite)
    return s


def compute_output(a_decoded, b_decoded, fmt):
    shift_p = FORMATS[fmt][3]
    steps = []
    for (chunk_a, special_a), (chunk_b, special_b) in zip(a_decoded, b_decoded):
        if not (special_a or special_b):
            steps.append(fast_step(chunk_a, chunk_b, shift_p))
            continue
        s = Step()
        finite = []
        for operand_a, operand_b in zip(chunk_a, chunk_b):
            kind, sign, significand, exponent = multiply(operand_a, operand_b, fmt)
            if kind == FINITE:
                finite.append((sign, significand, exponent))
            elif kind == NAN:
                s.nan = True
            elif kind == INF:
                if sign:
                    s.neg_inf = True
                else:
                    s.pos_inf = True
        s.total, s.exponent = align_sum(finite)
        steps.append(s)
    return dot_steps(steps)


def compute_product(load_words, fmt):
    """64x64 FP32 results [row][column] of one product, fault free."""
    a, b = split_load(load_words)
    a_decoded = [decode_words(words, fmt) for words in a]
    b_decoded = [decode_words(words, fmt) for words in b]
    return [[compute_output(a_decoded[r], b_decoded[c], fmt) for c in range(COLUMNS)]
            for r in range(ROWS)]


# Operand packing

def pack_matrices(a, b, fmt):
    """Load words from A [64][K] and B [K][64] operand codes."""
    per_word = values_per_word(fmt)
    bits = value_bits(fmt)
    assert len(a) == ROWS and len(a[0]) == CHUNKS * per_word
    assert len(b) == CHUNKS * per_word and len(b[0]) == COLUMNS

    def pack(codes):
        word = 0
        for e, code in enumerate(codes):
            word |= code << (bits * e)
        return word

    words = []
    for g in range(ROWS):
        for k in range(CHUNKS):
            words.append(pack(a[g][k * per_word:(k + 1) * per_word]))
    for g in range(COLUMNS):
        for k in range(CHUNKS):
            words.append(pack([b[k * per_word + e][g] for e in range(per_word)]))
    return words


# Drain order

def drain_words(results):
    words = []
    for w in range(RESULT_WORDS):
        quarter, row, pair = w // 128, (w // 8) % 16, w % 8
        word = 0
        for r in range(4):
            for t in range(2):
                element = 2 * r + t
                word |= results[16 * r + row][16 * quarter + 2 * pair + t] << (32 * element)
        words.append(word)
    return words


# Registers

def ctrl_value(fmt, safe):
    return (fmt & 3) | (int(safe) << 2)


@dataclass
class Injection:
    tiles: int = 0
    kind: int = 0
    bit: int = 0
    once: bool = False

    @property
    def value(self):
        return (self.tiles & 0xFFFF) | (self.kind << 16) | (self.bit << 18) | (int(self.once) << 26)

    def selects(self, row, column):
        return (self.tiles >> (4 * row + column)) & 1 == 1


def tile_bit(row, column):
    return 1 << (4 * row + column)


LINK_B = 1
LINK_CHAIN = 2


@dataclass
class LinkFault:
    """One bit inverted on the link into tile (row, column): B words from the tile to the north,
    or result chain entries. It acts in pass n of the product when bit n of passes is set (reruns
    count on from the safe passes), and on the last output pair alone with last_pair. An inverted
    bit arrives with the parity of the word it came from, so the tile flags it."""
    kind: int = 0
    row: int = 1
    column: int = 0
    passes: int = 0
    last_pair: bool = False

    @property
    def value(self):
        """Descriptor for the product lines: kind, row, column, passes and last_pair."""
        if self.kind == 0:
            return 0
        return ((self.kind & 3) | (self.row & 3) << 2 | (self.column & 3) << 4
                | (self.passes & 0xFF) << 6 | int(self.last_pair) << 14)

    def acts(self, pass_index):
        return self.kind != 0 and (self.passes >> pass_index) & 1 == 1

    def flags(self, pass_index, r, c, i, j):
        """Whether result (i, j) of tile (r, c) carries the link-error flag."""
        if not self.acts(pass_index) or c != self.column:
            return False
        if self.last_pair and (i != 15 or j // 2 != 7):
            return False
        # A B word goes on south with its parity, so every tile below fails the check. A chain
        # entry is flagged and its parity made again at the tile that finds it, and carries the
        # results of the tiles above.
        if self.kind == LINK_B:
            return r >= self.row
        return r < self.row

    def tiles(self):
        """Tiles whose inputs fail the parity check"""
        if self.kind == LINK_B:
            return sum(tile_bit(r, self.column) for r in range(self.row, 4))
        if self.kind == LINK_CHAIN:
            return tile_bit(self.row, self.column)
        return 0


@dataclass
class Outcome:
    results: list
    fault_tiles: int = 0
    link_tiles: int = 0
    mismatched: int = 0
    transient: int = 0
    corrected: int = 0
    uncorrectable: int = 0
    irq: int = IRQ_DONE
    safe: bool = False
    rerun: bool = False
    faulty: bool = False
    notes: list = field(default_factory=list)

    @property
    def fault_counts(self):
        def saturate(count):
            return min(count, 255)
        return (saturate(self.mismatched) | saturate(self.transient) << 8
                | saturate(self.corrected) << 16 | saturate(self.uncorrectable) << 24)

    @property
    def last_product(self):
        return int(self.safe) | int(self.rerun) << 1 | int(self.faulty) << 2


# Fault handling as seen at the result port and the registers

class Passes:
    """What every tile delivers in the passes of one product."""

    def __init__(self, golden, injection, link=None):
        self.golden = golden
        self.injection = injection or Injection()
        self.link = link or LinkFault()
        self.count = 0
        self.link_tiles = 0

    def start(self):
        """Begin a pass: whether the injection acts in it."""
        injection = self.injection
        active = injection.kind != 0 and (not injection.once or self.count == 0)
        if self.link.acts(self.count):
            self.link_tiles |= self.link.tiles()
        self.count += 1
        if active and injection.kind == KIND_A_WORD:
            for r in range(4):
                for c in range(4):
                    if self.link_fault(r, c):
                        self.link_tiles |= tile_bit(r, c)
        return active

    def link_fault(self, r, c):
        """Whether tile (r, c) sees the injected A-word bit inverted: every selected tile west of it
        inverts the same bit, so an even number of them cancel."""
        injection = self.injection
        flips = sum(injection.selects(r, west) for west in range(c))
        return injection.kind == KIND_A_WORD and flips % 2 == 1

    def result(self, active, r, c, row, column):
        """One result of tile (r, c): None when missing, else (value, flagged)."""
        value = self.golden[row][column]
        injection = self.injection
        if not active:
            return (value, False)
        if injection.kind == KIND_RESULT and injection.selects(r, c):
            value ^= 1 << injection.bit
        if injection.kind == KIND_DROP and injection.selects(r, c):
            return None
        flagged = self.link_fault(r, c)
        return (value, flagged)

    def deliver(self, active, r, c, row, column):
        """One result of tile (r, c) with the link fault of the current pass applied."""
        delivered = self.result(active, r, c, row, column)
        if delivered is not None and self.link.flags(self.count - 1, r, c, row % 16, column % 16):
            return (delivered[0], True)
        return delivered


def quarter_outputs(r, quarter):
    for i in range(16):
        for j in range(16):
            yield 16 * r + i, 16 * quarter + j


def run_normal(golden, injection, link=None):
    passes = Passes(golden, injection, link)
    outcome = Outcome(results=[[0] * COLUMNS for _ in range(ROWS)])
    active = passes.start()
    for r in range(4):
        for c in range(4):
            for row, column in quarter_outputs(r, c):
                delivered = passes.deliver(active, r, c, row, column)
                if delivered is None or delivered[1]:
                    outcome.results[row][column] = FP32_NAN
                    outcome.faulty = True
                else:
                    outcome.results[row][column] = delivered[0]
    if outcome.faulty:
        outcome.irq |= IRQ_LINK
    outcome.link_tiles = passes.link_tiles
    return outcome


def vote(delivered):
    """Vote of the four tiles of a row: (value or None, odd tile columns)."""
    clean = [d[0] for d in delivered if d is not None and not d[1]]
    for candidate in clean:
        held = clean.count(candidate)
        if held >= 2 and 2 * held > len(clean):
            odd = [c for c, d in enumerate(delivered)
                   if d is None or (not d[1] and d[0] != candidate)]
            return candidate, odd
    return None, []


def run_safe(golden, injection, link=None):
    passes = Passes(golden, injection, link)
    outcome = Outcome(results=[[0] * COLUMNS for _ in range(ROWS)], safe=True)

    # Run the two safe passes and compare the twins
    mismatched = []
    for half in range(2):
        active = passes.start()
        mismatch = False
        for r in range(4):
            for first, quarter in ((0, half), (2, 2 + half)):
                for row, column in quarter_outputs(r, quarter):
                    one = passes.deliver(active, r, first, row, column)
                    two = passes.deliver(active, r, first + 1, row, column)
                    if one is None and two is None:
                        raise NotImplementedError("both twins dropped: no result is defined")
                    if one is None or two is None or one[1] or two[1] or one[0] != two[0]:
                        mismatch = True
                    outcome.results[row][column] = (one or two)[0]
        mismatched.append(mismatch)

    # Rerun each mismatched half one quarter at a time and vote
    for half in range(2):
        if not mismatched[half]:
            continue
        outcome.mismatched += 1
        outcome.rerun = True
        no_majority = False
        odd_tiles = 0
        for quarter in (half, 2 + half):
            active = passes.start()
            for r in range(4):
                for row, column in quarter_outputs(r, quarter):
                    delivered = [passes.deliver(active, r, c, row, column) for c in range(4)]
                    value, odd = vote(delivered)
                    if value is None:
                        no_majority = True
                        outcome.results[row][column] = FP32_NAN
                    else:
                        outcome.results[row][column] = value
                        for c in odd:
                            odd_tiles |= tile_bit(r, c)
        outcome.fault_tiles |= odd_tiles
        if no_majority:
            outcome.uncorrectable += 1
            outcome.faulty = True
            outcome.irq |= IRQ_UNCORRECTABLE
        elif odd_tiles:
            outcome.corrected += 1
            outcome.irq |= IRQ_CORRECTED
        else:
            outcome.transient += 1
            outcome.irq |= IRQ_TRANSIENT

    outcome.link_tiles = passes.link_tiles
    return outcome


def run_product(golden, safe, injection=None, link=None):
    """Written results and register effects of one product computed alone."""
    if safe:
        return run_safe(golden, injection, link)
    return run_normal(golden, injection, link)


# Hex files

def hex_word(word):
    return format(word & ((1 << WORD_BITS) - 1), "064x")


def product_line(ctrl, inject, outcome, count, link=0):
    """The last field holds the case's product count (first line only) and the link descriptor."""
    fields = [ctrl, inject, outcome.fault_tiles, outcome.link_tiles, outcome.fault_counts,
              outcome.irq, outcome.last_product, count | link << 16]
    word = 0
    for f, value in enumerate(fields):
        word |= (value & 0xFFFFFFFF) << (32 * f)
    return word
