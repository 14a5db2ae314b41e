# Keflavik-TC model self-test

import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ktc_model as m  # noqa: E402


def fp32(x):
    return struct.unpack(">I", struct.pack(">f", x))[0]


def bf16(x):
    bits = fp32(x)
    assert bits & 0xFFFF == 0, x
    return bits >> 16


def output(fmt, steps):
    """FP32 result of one output whose steps are lists of (A code, B code)."""
    per_word = m.values_per_word(fmt)
    bits = m.value_bits(fmt)
    a_words, b_words = [], []
    for k in range(m.CHUNKS):
        pairs = steps[k] if k < len(steps) else []
        assert len(pairs) <= per_word
        a = b = 0
        for e, (code_a, code_b) in enumerate(pairs):
            a |= code_a << (bits * e)
            b |= code_b << (bits * e)
        a_words.append(a)
        b_words.append(b)
    return m.dot(a_words, b_words, fmt)


ONE = bf16(1.0)


def test_decode():
    assert m.decode_value(0x78, m.E4M3) == 256.0
    assert m.decode_value(0x77, m.E4M3) == 240.0
    assert m.decode_value(0x7E, m.E4M3) == 448.0
    assert m.decode_value(0xFE, m.E4M3) == -448.0
    assert m.decode(0x7F, m.E4M3)[0] == m.NAN
    assert m.decode(0xFF, m.E4M3)[0] == m.NAN
    assert m.decode(0x07, m.E4M3)[0] == m.ZERO
    assert m.decode(0x7C, m.E5M2)[0] == m.INF
    assert m.decode(0x7D, m.E5M2)[0] == m.NAN
    assert m.decode_value(0x7B, m.E5M2) == 57344.0
    assert m.decode(0x03, m.E5M2)[0] == m.ZERO
    assert m.decode(0x7F80, m.BF16)[0] == m.INF
    assert m.decode(0xFFC1, m.BF16)[0] == m.NAN
    assert m.decode(0x007F, m.BF16)[0] == m.ZERO


def test_fp8_products():
    assert output(m.E4M3, [[(0x78, 0x38)]]) == 0x43800000
    assert output(m.E4M3, [[(0x7E, 0x7E)]]) == fp32(448.0 * 448.0)
    assert output(m.E4M3, [[(0x77, 0xFE)]]) == fp32(-240.0 * 448.0)
    assert output(m.E4M3, [[(0x38, 0x38), (0x7F, 0x38)]]) == m.FP32_NAN
    assert output(m.E5M2, [[(0x7B, 0x7B)]]) == fp32(57344.0 * 57344.0)
    assert output(m.E5M2, [[(0x7C, 0xBC)]]) == m.FP32_NEG_INF
    assert output(m.E5M2, [[(0x7C, 0x00)]]) == m.FP32_NAN


def test_small_integer_sums():
    rng = random.Random(5)
    for fmt, limit in ((m.BF16, 40), (m.E4M3, 15), (m.E5M2, 7)):
        codes = {}
        for n in range(-limit, limit + 1):
            code = bf16(float(n)) if fmt == m.BF16 else None
            if fmt != m.BF16:
                for c in range(256):
                    if m.decode(c, fmt)[0] <= m.FINITE and m.decode_value(c, fmt) == n:
                        code = c
            if code is not None:
                codes[n] = code
        values = sorted(codes)
        for _ in range(20):
            steps, total = [], 0
            for k in range(16):
                pairs = []
                for _ in range(m.values_per_word(fmt)):
                    x, y = rng.choice(values), rng.choice(values)
                    pairs.append((codes[x], codes[y]))
                    total += x * y
                steps.append(pairs)
            assert output(fmt, steps) == fp32(float(total)), (fmt, total)


def test_truncation_in_alignment():
    # 1 + 2^-24 + 2^-30 rounds up exactly, but the last product is truncated away
    steps = [[(ONE, ONE), (bf16(2.0 ** -24), ONE), (bf16(2.0 ** -30), ONE)]]
    assert output(m.BF16, steps) == 0x3F800000
    steps = [[(ONE, ONE), (bf16(2.0 ** -24), ONE), (bf16(2.0 ** -23), ONE)]]
    assert output(m.BF16, steps) == 0x3F800002
    # a negative product loses its magnitude bits, not one more ulp
    steps = [[(ONE, ONE), (bf16(-2.0 ** -30), ONE)]]
    assert output(m.BF16, steps) == 0x3F800000


def test_ties_to_even():
    assert output(m.BF16, [[(ONE, ONE), (bf16(2.0 ** -24), ONE)]]) == 0x3F800000
    assert output(m.BF16, [[(ONE, ONE), (bf16(3 * 2.0 ** -24), ONE)]]) == 0x3F800002
    assert output(m.BF16, [[(ONE, ONE), (bf16(-2.0 ** -24), ONE)]]) == 0x3F7FFFFF
    assert output(m.BF16, [[(ONE, ONE), (bf16(-2.0 ** -25), ONE)]]) == 0x3F800000
    assert output(m.BF16, [[(bf16(-1.0), ONE), (bf16(-3 * 2.0 ** -24), ONE)]]) == 0xBF800002
    assert output(m.BF16, [[(ONE, ONE), (bf16(2.0 ** -24), ONE), (bf16(2.0 ** -24), ONE)]]) == 0x3F800001


def test_floor_between_steps():
    # a tiny negative step takes one unit off the window, breaking the tie downwards
    first = [(ONE, ONE), (bf16(3 * 2.0 ** -24), ONE)]
    assert output(m.BF16, [first]) == 0x3F800002
    assert output(m.BF16, [first, [(bf16(-2.0 ** -40), ONE)]]) == 0x3F800001
    assert output(m.BF16, [first, [(bf16(2.0 ** -40), ONE)]]) == 0x3F800002
    # bits dropped by the normalization do not act as sticky bits
    tie = [(ONE, ONE), (bf16(2.0 ** -24), ONE)]
    assert output(m.BF16, [tie, [(bf16(2.0 ** -32), ONE)]]) == 0x3F800000


def test_overflow_and_underflow():
    big = [(0x7F7F, ONE), (0x7B7F, ONE), (0x777F, ONE)]
    assert output(m.BF16, [big]) == 0x7F7FFFFF
    assert output(m.BF16, [big + [(0x7300, ONE)]]) == m.FP32_POS_INF
    assert output(m.BF16, [[(0x7F00, bf16(2.0))]]) == m.FP32_POS_INF
    assert output(m.BF16, [[(0x7F00, bf16(-2.0))]]) == m.FP32_NEG_INF
    tiny = bf16(2.0 ** -100)
    assert output(m.BF16, [[(tiny, tiny)]]) == 0x00000000
    assert output(m.BF16, [[(tiny, bf16(-2.0 ** -100))]]) == 0x80000000
    assert output(m.BF16, [[(bf16(2.0 ** -63), bf16(2.0 ** -63))]]) == 0x00800000


def test_negative_power_of_two():
    assert m.normalize(-(1 << 31), 10) == (-(1 << 32), 7)
    assert m.normalize((1 << 31), 10) == ((1 << 31), 8)
    assert m.normalize(-1, 0) == (-(1 << 32), -34)
    minus_one = 0xB8
    assert output(m.E4M3, [[(minus_one, 0x38)] * 32]) == 0xC2000000
    assert output(m.BF16, [[(bf16(-1.0), ONE)], [(bf16(-1.0), ONE)]]) == 0xC0000000


def test_specials():
    inf, ninf, nan = 0x7F80, 0xFF80, 0x7FC1
    assert output(m.BF16, [[(inf, 0x0000)]]) == m.FP32_NAN
    assert output(m.BF16, [[(inf, ONE)], [(ninf, ONE)]]) == m.FP32_NAN
    assert output(m.BF16, [[(inf, bf16(-3.0))], [(ONE, ONE)]]) == m.FP32_NEG_INF
    assert output(m.BF16, [[(ninf, ninf)]]) == m.FP32_POS_INF
    assert output(m.BF16, [[(ONE, ONE)], [(nan, 0x0000)]]) == m.FP32_NAN
    assert output(m.BF16, [[(inf, 0x0001)]]) == m.FP32_NAN
    assert output(m.BF16, [[(0x0040, bf16(2.0 ** 100))]]) == 0


def test_cancellation():
    x, y = bf16(1.5 * 2 ** 20), bf16(-1.25)
    assert output(m.BF16, [[(x, y), (x ^ 0x8000, y)]]) == 0
    assert output(m.BF16, [[(x, y)], [(x ^ 0x8000, y)]]) == 0
    # a step whose products cancel exactly leaves the accumulator as it was
    first = [(ONE, ONE), (bf16(3 * 2.0 ** -24), ONE)]
    assert output(m.BF16, [first, [(x, y), (x ^ 0x8000, y)]]) == 0x3F800002


def test_drain_order():
    results = [[(r << 8) | c for c in range(64)] for r in range(64)]
    words = m.drain_words(results)
    assert len(words) == 512
    w = 128 * 3 + 8 * 5 + 6
    for r in range(4):
        for t in range(2):
            element = (words[w] >> (64 * r + 32 * t)) & 0xFFFFFFFF
            assert element == ((16 * r + 5) << 8) | (48 + 12 + t)


GOLDEN = [[(r << 8) | c for c in range(64)] for r in range(64)]


def rows_of(outcome, first_row):
    return [outcome.results[first_row + i][c] for i in range(16) for c in range(64)]


def test_faults():
    clean = m.run_product(GOLDEN, True)
    assert clean.results == GOLDEN and clean.irq == m.IRQ_DONE and clean.last_product == 1

    tiles = m.tile_bit(0, 2) | m.tile_bit(1, 3) | m.tile_bit(2, 0) | m.tile_bit(3, 1)
    permanent = m.run_product(GOLDEN, True, m.Injection(tiles, m.KIND_RESULT, 9))
    assert permanent.results == GOLDEN and permanent.fault_tiles == tiles
    assert permanent.fault_counts == 0x00020002 and permanent.irq == m.IRQ_DONE | m.IRQ_CORRECTED
    assert permanent.last_product == 0b011

    once = m.run_product(GOLDEN, True, m.Injection(m.tile_bit(2, 1), m.KIND_RESULT, 0, True))
    assert once.results == GOLDEN and once.fault_counts == 0x00000101
    assert once.irq == m.IRQ_DONE | m.IRQ_TRANSIENT and once.fault_tiles == 0

    pair = m.run_product(GOLDEN, True, m.Injection(m.tile_bit(3, 0) | m.tile_bit(3, 2), m.KIND_RESULT, 31))
    assert rows_of(pair, 48) == [m.FP32_NAN] * 1024 and rows_of(pair, 0) == rows_of(clean, 0)
    assert pair.fault_counts == 0x02000002 and pair.last_product == 0b111

    west = m.run_product(GOLDEN, True, m.Injection(m.tile_bit(1, 0), m.KIND_A_WORD, 100))
    assert west.link_tiles == 0x00E0 and rows_of(west, 16) == [m.FP32_NAN] * 1024
    assert west.irq == m.IRQ_DONE | m.IRQ_UNCORRECTABLE and west.fault_tiles == 0

    east = m.run_product(GOLDEN, True, m.Injection(m.tile_bit(2, 2), m.KIND_A_WORD, 7))
    assert east.link_tiles == 0x0800 and east.results == GOLDEN
    assert east.fault_counts == 0x00000202 and east.irq == m.IRQ_DONE | m.IRQ_TRANSIENT

    drop = m.run_product(GOLDEN, True, m.Injection(m.tile_bit(0, 3), m.KIND_DROP))
    assert drop.results == GOLDEN and drop.fault_tiles == 0x0008 and drop.fault_counts == 0x00020002

    normal = m.run_product(GOLDEN, False, m.Injection(m.tile_bit(0, 1), m.KIND_A_WORD, 255))
    assert normal.link_tiles == 0x000C and normal.irq == m.IRQ_DONE | m.IRQ_LINK
    assert normal.last_product == 0b100 and normal.fault_counts == 0
    assert [normal.results[i][c] for i in range(16) for c in range(32, 64)] == [m.FP32_NAN] * 512
    assert normal.results[16:] == GOLDEN[16:]

    corner = m.run_product(GOLDEN, False, m.Injection(m.tile_bit(3, 3), m.KIND_A_WORD, 1))
    assert corner.results == GOLDEN and corner.link_tiles == 0 and corner.irq == m.IRQ_DONE

    # two tiles of a row invert the same bit, so the tiles east of the second see it restored
    twice = m.run_product(GOLDEN, False, m.Injection(m.tile_bit(0, 0) | m.tile_bit(0, 2), m.KIND_A_WORD, 83))
    assert twice.link_tiles == 0x0006 and twice.irq == m.IRQ_DONE | m.IRQ_LINK and twice.last_product == 0b100
    assert [twice.results[i][c] for i in range(16) for c in range(16, 48)] == [m.FP32_NAN] * 512
    assert [twice.results[i][c] for i in range(16) for c in range(48, 64)] == [GOLDEN[i][c] for i in range(16)
                                                                               for c in range(48, 64)]
    thrice = m.run_product(GOLDEN, True, m.Injection(m.tile_bit(1, 0) | m.tile_bit(1, 1) | m.tile_bit(1, 2),
                                                     m.KIND_A_WORD, 5))
    assert thrice.link_tiles == 0x00A0


def block(outcome, r, c):
    return [outcome.results[16 * r + i][16 * c + j] for i in range(16) for j in range(16)]


def test_link_faults():
    nan_block = [m.FP32_NAN] * 256

    # a B link into tile (2,2): both tiles below flag every result in normal mode
    b_link = m.LinkFault(m.LINK_B, 2, 2, 0b1)
    normal = m.run_product(GOLDEN, False, link=b_link)
    assert normal.link_tiles == 0x4400 and normal.irq == m.IRQ_DONE | m.IRQ_LINK
    assert normal.last_product == 0b100 and normal.fault_counts == 0 and normal.fault_tiles == 0
    assert block(normal, 2, 2) == nan_block and block(normal, 3, 2) == nan_block
    assert block(normal, 1, 2) == block(m.run_product(GOLDEN, False), 1, 2)
    assert sum(row.count(m.FP32_NAN) for row in normal.results) == 512

    # in the first safe pass only: half 0 is rerun clean, and no tile is odd
    safe = m.run_product(GOLDEN, True, link=b_link)
    assert safe.results == GOLDEN and safe.link_tiles == 0x4400 and safe.fault_tiles == 0
    assert safe.fault_counts == 0x00000101 and safe.irq == m.IRQ_DONE | m.IRQ_TRANSIENT
    assert safe.last_product == 0b011

    # in every pass: the flagged tiles are left out of each vote and the other three agree
    always = m.run_product(GOLDEN, True, link=m.LinkFault(m.LINK_B, 1, 0, 0xFF))
    assert always.results == GOLDEN and always.link_tiles == 0x1110 and always.fault_tiles == 0
    assert always.fault_counts == 0x00000202

    # the chain into tile (2,1) carries the results of tiles (0,1) and (1,1), and only (2,1) reports
    chain = m.LinkFault(m.LINK_CHAIN, 2, 1, 0b1)
    normal = m.run_product(GOLDEN, False, link=chain)
    assert normal.link_tiles == 0x0200 and normal.irq == m.IRQ_DONE | m.IRQ_LINK
    assert block(normal, 0, 1) == nan_block and block(normal, 1, 1) == nan_block
    assert sum(row.count(m.FP32_NAN) for row in normal.results) == 512

    # in the second safe pass: half 1 is rerun
    safe = m.run_product(GOLDEN, True, link=m.LinkFault(m.LINK_CHAIN, 2, 1, 0b10))
    assert safe.results == GOLDEN and safe.link_tiles == 0x0200 and safe.fault_counts == 0x00000101

    # a pass that the fault misses leaves the product clean
    missed = m.run_product(GOLDEN, False, link=m.LinkFault(m.LINK_CHAIN, 2, 1, 0b10))
    assert missed.results == GOLDEN and missed.link_tiles == 0 and missed.irq == m.IRQ_DONE

    # the last output pair alone
    late = m.LinkFault(m.LINK_CHAIN, 3, 2, 0b1, True)
    normal = m.run_product(GOLDEN, False, link=late)
    flagged = [(16 * r + 15, 32 + 14 + t) for r in range(3) for t in range(2)]
    assert all(normal.results[row][column] == m.FP32_NAN for row, column in flagged)
    assert sum(row.count(m.FP32_NAN) for row in normal.results) == 6
    assert normal.link_tiles == 0x4000 and normal.last_product == 0b100
    safe = m.run_product(GOLDEN, True, link=m.LinkFault(m.LINK_CHAIN, 3, 2, 0b10, True))
    assert safe.results == GOLDEN and safe.fault_counts == 0x00000101 and safe.link_tiles == 0x4000

    assert m.LinkFault(m.LINK_CHAIN, 3, 2, 0b10, True).value == 0x40AE


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]

if __name__ == "__main__":
    failed = 0
    for test in TESTS:
        try:
            test()
            print(f"PASS {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__} {error}")
    print(f"{len(TESTS) - failed} of {len(TESTS)} passed")
    sys.exit(1 if failed else 0)
