# ============================================================================
# test_model.py : unit tests of the reference model and vectors
# ============================================================================

import importlib.util
import random
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import ars_model as m  # noqa: E402

VECTORS = ROOT / "tests" / "cases" / "numerics.memh"


def fp32_numpy_add(a, b):
    x = np.array([a], dtype=np.uint32).view(np.float32)
    y = np.array([b], dtype=np.uint32).view(np.float32)
    with np.errstate(all="ignore"):
        total = (x + y).view(np.uint32)[0]
    return int(total)


def check_add(a, b):
    expected = fp32_numpy_add(a, b)
    result = m.fp32_add(a, b)
    if m.FP32.is_nan(expected):
        assert result == m.FP32_NAN, (hex(a), hex(b), hex(result))
    else:
        assert result == expected, (hex(a), hex(b), hex(result), hex(expected))


def bits32(value):
    return m.FP32.encode(Fraction(value))


# ============================================================================
# FP32 addition
# ============================================================================

SPECIALS = [0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF,
            0x00800000, 0x80800000, 0x3F800000, 0xBF800000, 0x4B800000, 0x4B800001,
            0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FFFFE, 0x73800000, 0xF3800000, 0x7F800000,
            0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FBFFFFF, 0x33800000,
            0x34000000, 0x00400000, 0x80400000]


def test_fp32_add_special_operands():
    for a in SPECIALS:
        for b in SPECIALS:
            check_add(a, b)


def test_fp32_add_random_operands():
    rng = random.Random(7)
    for _ in range(4000):
        check_add(rng.getrandbits(32), rng.getrandbits(32))


def test_fp32_add_close_and_subnormal_operands():
    rng = random.Random(11)
    for _ in range(3000):
        a = rng.getrandbits(32)
        b = (a ^ 0x80000000) + rng.randint(-300, 300)
        check_add(a, b & 0xFFFFFFFF)
    for _ in range(3000):
        a = rng.getrandbits(24) | (rng.getrandbits(1) << 31)
        b = rng.getrandbits(24) | (rng.getrandbits(1) << 31)
        check_add(a, b)
    for _ in range(3000):
        exponent = rng.randint(1, 254)
        a = (exponent << 23) | rng.getrandbits(23) | (rng.getrandbits(1) << 31)
        b = (max(exponent - rng.randint(0, 30), 0) << 23) | rng.getrandbits(23) | (rng.getrandbits(1) << 31)
        check_add(a, b)


def test_fp32_add_ties_round_to_even():
    rng = random.Random(13)
    for _ in range(2000):
        exponent = rng.randint(-100, 100)
        big = bits32(rng.randint(1 << 23, (1 << 24) - 1) * Fraction(2) ** exponent)
        half = bits32(rng.choice([1, 3, 5]) * Fraction(2) ** (exponent - 1))
        check_add(big, half)
        check_add(big, half ^ 0x80000000)
    assert m.fp32_add(bits32(2 ** 24), bits32(1)) == bits32(2 ** 24)
    assert m.fp32_add(bits32(2 ** 24), bits32(3)) == bits32(2 ** 24 + 4)


def test_fp32_add_rules_of_the_interface():
    x = bits32(Fraction(3, 7))
    assert m.fp32_add(x, x ^ 0x80000000) == 0x00000000
    assert m.fp32_add(0x80000000, 0x80000000) == 0x80000000
    assert m.fp32_add(0x00000000, 0x80000000) == 0x00000000
    assert m.fp32_add(0x7F800000, 0xFF800000) == m.FP32_NAN
    assert m.fp32_add(0x7F800001, 0x3F800000) == m.FP32_NAN
    assert m.fp32_add(0xFFC01234, 0x7F800000) == m.FP32_NAN
    assert m.fp32_add(0x7F7FFFFF, 0x7F7FFFFF) == 0x7F800000
    assert m.fp32_add(0x7F7FFFFF, bits32(2 ** 103)) == 0x7F800000
    assert m.fp32_add(0x7F7FFFFF, bits32(2 ** 102)) == 0x7F7FFFFF


# ============================================================================
# Dequantize
# ============================================================================

def test_dequant_against_numpy_for_every_scale():
    rng = random.Random(17)
    scales = [s for s in range(1 << 16) if m.BF16.is_finite(s)]
    pairs = [((127, -128), (rng.randint(-128, 127), rng.randint(-128, 127))) for _ in scales]
    values = (np.array(scales, dtype=np.uint32) << 16).view(np.float32).astype(np.float64)
    for column in range(2):
        differences = np.array([p[column][0] - p[column][1] for p in pairs], dtype=np.float64)
        with np.errstate(all="ignore"):
            expected = (differences * values).astype(np.float32).view(np.uint32)
        expected[(differences == 0) | (values == 0)] = 0
        for scale, (q, z), bits_expected in zip(scales, (p[column] for p in pairs), expected):
            bits, bad = m.dequant(q, z, scale)
            assert bits == int(bits_expected), (hex(scale), q, z, hex(bits))
            assert bad == (not m.FP32.is_finite(bits))


def test_dequant_special_scales():
    assert m.dequant(3, 3, 0x7FC0) == (m.FP32_NAN, True)
    assert m.dequant(3, 1, 0xFFC1) == (m.FP32_NAN, True)
    assert m.dequant(3, 3, 0x7F80) == (m.FP32_NAN, True)
    assert m.dequant(3, 1, 0x7F80) == (m.FP32_POS_INF, True)
    assert m.dequant(-3, 1, 0x7F80) == (m.FP32_NEG_INF, True)
    assert m.dequant(-3, 1, 0xFF80) == (m.FP32_POS_INF, True)
    assert m.dequant(-3, 1, 0x8000) == (0, False)
    assert m.dequant(1, 1, 0xBF80) == (0, False)
    assert m.dequant(1, 0, 0x0001) == (0x00010000, False)
    assert m.dequant(127, 0, 0x7C00) == (bits32(127 * 2 ** 121), False)
    assert m.dequant(127, -1, 0x7C00) == (m.FP32_POS_INF, True)
    assert m.dequant(-128, 127, 0x7B7F) == (bits32(-255 * 255 * 2 ** 112), False)


# ============================================================================
# Block scale and reciprocal
# ============================================================================

def test_reciprocal_table():
    assert len(m.RECIPROCAL) == 128
    assert m.RECIPROCAL[0] == 131072
    # round(2^24 / 255) is 65793, because 255 x 65793 = 2^24 - 1.
    assert m.RECIPROCAL[127] == 65793
    for f, entry in enumerate(m.RECIPROCAL):
        exact = Fraction(2 ** 24, 128 + f)
        assert abs(entry - exact) < Fraction(1, 2)
        assert abs(entry - exact) / exact < Fraction(1, 2 ** 17)
        assert entry < 2 ** 17 + 1


def test_scale_normalization():
    assert m.normalize_scale(0x3F80) == (0, 0)
    assert m.normalize_scale(0x3FFF) == (127, 0)
    assert m.normalize_scale(0x0080) == (0, -126)
    assert m.normalize_scale(0x007F) == (126, -127)
    assert m.normalize_scale(0x0001) == (0, -133)
    assert m.normalize_scale(0x0003) == (64, -132)
    assert m.normalize_scale(0x7F7F) == (127, 127)
    for scale in range(1, 0x7F80):
        f, e = m.normalize_scale(scale)
        assert m.BF16.value(scale) == (128 + f) * Fraction(2) ** (e - 7)


def check_scale_rule(maximum_bits):
    sums = [0] * 32
    sums[5] = maximum_bits
    maximum = abs(m.FP32.value(maximum_bits))
    scale, flags = m.block_scale(sums)
    assert 127 * m.BF16.value(scale) >= maximum
    if scale != 0x0001:
        assert 127 * m.BF16.value(scale - 1) < maximum
    assert bool(flags & m.FLAG_SUBNORMAL) == (scale < 0x0080)
    assert flags & ~m.FLAG_SUBNORMAL == 0


def test_block_scale_rule():
    rng = random.Random(19)
    for _ in range(3000):
        bits = rng.getrandbits(31) | (rng.getrandbits(1) << 31)
        if m.FP32.is_finite(bits) and not m.FP32.is_zero(bits):
            check_scale_rule(bits)
    for special in (0x00000001, 0x80000001, bits32(1e-37), 0x7F7FFFFF, 0xFF7FFFFF,
                    bits32(127 * Fraction(2) ** -126), bits32(127 * 127 * Fraction(2) ** -133),
                    bits32(16130 * Fraction(2) ** -133), bits32(127), bits32(127 * 255)):
        check_scale_rule(special)
    assert m.block_scale([0x00000001] + [0] * 31) == (0x0001, m.FLAG_SUBNORMAL)
    assert m.block_scale([bits32(127 * 127 * Fraction(2) ** -133)] + [0] * 31) == (0x007F, m.FLAG_SUBNORMAL)
    assert m.block_scale([bits32(16130 * Fraction(2) ** -133)] + [0] * 31) == (0x0080, 0)
    assert m.block_scale([bits32(127 * 255)] + [0] * 31) == (0x437F, 0)


def test_block_scale_zero_and_nonfinite():
    assert m.block_scale([0] * 32) == (0x0000, m.FLAG_ZERO)
    assert m.block_scale([0x80000000] + [0] * 31) == (0x0000, m.FLAG_ZERO)
    assert m.block_scale([bits32(5)] * 31 + [m.FP32_NAN]) == (0x7FC0, m.FLAG_NONFINITE)
    assert m.block_scale([m.FP32_NEG_INF] + [0] * 31) == (0x7FC0, m.FLAG_NONFINITE)


# ============================================================================
# Requantize
# ============================================================================

def test_requant_hand_worked_examples():
    one = 0x3F80
    assert m.requant(bits32(3.5), one, 0x8000) == (4, False)
    assert m.requant(bits32(3.5), one, 0x7FFF) == (3, False)
    assert m.requant(bits32(-3.5), one, 0x0000) == (-4, False)
    assert m.requant(bits32(-3.5), one, 0x8000) == (-3, False)
    assert m.requant(bits32(127), one, 0xFFFF) == (127, False)
    assert m.requant(bits32(-127), one, 0x0000) == (-127, False)

    # S = 2^-133, r = 2^133: a sum of 2^-149 gives 2^-16 before the draw
    assert m.requant(0x00000001, 0x0001, 0xFFFF) == (1, False)
    assert m.requant(0x00000001, 0x0001, 0xFFFE) == (0, False)
    assert m.requant(0x80000001, 0x0001, 0x0000) == (-1, False)
    assert m.requant(0x80000001, 0x0001, 0x0001) == (0, False)

    # S = 238 x 2^-7, R[110] = 70493: 127 x 238 x 70493 / 2^24 = 127.0008937
    scale = 0x3FEE
    top = bits32(127 * Fraction(238, 128))
    assert m.RECIPROCAL[110] == 70493
    assert m.requant(top, scale, 0xFFC5) == (127, False)
    assert m.requant(top, scale, 0xFFC6) == (127, True)
    assert m.requant(top ^ 0x80000000, scale, 0x003A) == (-127, True)
    assert m.requant(top ^ 0x80000000, scale, 0x003B) == (-127, False)

    # S = 1.9921875, R[127] x 255 = 2^24 - 1, so 127 x S never reaches 128
    assert m.requant(bits32(127 * Fraction(255, 128)), 0x3FFF, 0xFFFF) == (127, False)
    assert m.requant(bits32(100 * Fraction(255, 128)), 0x3FFF, 0x0000) == (99, False)
    assert m.requant(bits32(100 * Fraction(255, 128)), 0x3FFF, 0x0001) == (100, False)


def mean_level(total, scale, quantize, count=20000):
    lane = m.Lfsr(0x2545F491)
    levels = sum(quantize(total, scale, lane.draw()) for _ in range(count))
    return Fraction(levels, count)


def model_level(total, scale, draw):
    return m.requant(bits32(total), scale, draw)[0]


def coarse_level(total, scale, draw):
    # Reciprocal rounded to an 8-bit significand, 1/1.9921875 -> 0.5
    f, e = m.normalize_scale(scale)
    r = round(Fraction(2 ** 14, 128 + f)) * Fraction(2) ** (-e - 14)
    exact = total * r + Fraction(draw, 1 << 16)
    return exact.numerator // exact.denominator


@pytest.mark.parametrize("scale", [0x3FFF, 0x1FFF, 0x53FF], ids=hex)
@pytest.mark.parametrize("steps", [Fraction(100), Fraction(-100), Fraction(149, 4), Fraction(-3, 8)], ids=str)
def test_stochastic_rounding_is_unbiased(scale, steps):
    total = steps * m.BF16.value(scale)
    assert m.FP32.value(bits32(total)) == total
    assert abs(mean_level(total, scale, model_level) - steps) < Fraction(1, 100)


def test_eight_bit_reciprocal_would_be_biased():
    total = 100 * m.BF16.value(0x3FFF)
    assert abs(mean_level(total, 0x3FFF, coarse_level, 4000) - 100) > Fraction(3, 10)


# ============================================================================
# LFSR
# ============================================================================

def test_lfsr_step_and_draw():
    assert m.lfsr_step(0x00000001) == 0x00000003
    assert m.lfsr_step(0x80000000) == 0x00000001
    assert m.lfsr_step(0x00200000) == 0x00400001
    lane = m.Lfsr(0xABCD1234)
    assert lane.draw() == 0xABCD
    state = 0xABCD1234
    for _ in range(16):
        state = m.lfsr_step(state)
    assert lane.state == state


def test_lfsr_seed_and_reset_values():
    lane = m.Lfsr()
    lane.load(0)
    assert lane.state == 1
    lane.load(0x1_0000_0000)
    assert lane.state == 1
    lane.load(0xDEADBEEF)
    assert lane.state == 0xDEADBEEF
    engine = m.Engine()
    assert [engine.slices[3].read_seed(l) for l in range(m.LANES)] == list(range(1, m.LANES + 1))


def test_lfsr_period_is_not_short():
    start = 0x00000001
    state = m.lfsr_step(start)
    for _ in range(1_000_000):
        assert state != start
        state = m.lfsr_step(state)


def test_lfsr_is_maximal_length():
    # Order of the step matrix over GF(2) is exactly 2^32 - 1
    def apply(columns, vector):
        result = 0
        for bit in range(32):
            if vector >> bit & 1:
                result ^= columns[bit]
        return result

    def compose(a, b):
        return [apply(a, column) for column in b]

    def power(columns, n):
        result = [1 << bit for bit in range(32)]
        while n:
            if n & 1:
                result = compose(columns, result)
            columns = compose(columns, columns)
            n >>= 1
        return result

    step = [m.lfsr_step(1 << bit) for bit in range(32)]
    identity = [1 << bit for bit in range(32)]
    period = 2 ** 32 - 1
    assert power(step, period) == identity
    for prime in (3, 5, 17, 257, 65537):
        assert power(step, period // prime) != identity


# ============================================================================
# Engine slot rules
# ============================================================================

def flit(values, scale, zero_point, slot):
    return m.pack_flit(values, scale, zero_point, slot)


def ones(slot, value=1):
    return flit([value] * 32, 0x3F80, 0, slot)


def test_fanin_zero_drops_and_counts():
    engine = m.Engine()
    assert engine.flit(ones(7)) is None
    assert engine.slices[1].err_fanin0 == 1
    assert engine.slices[1].count[1] == 0
    engine.write_fanin(7, 2)
    assert engine.flit(ones(7)) is None
    engine.write_fanin(7, 0)
    assert engine.flit(ones(7, 100)) is None
    assert engine.slices[1].err_fanin0 == 2
    engine.write_fanin(7, 2)
    block = engine.flit(ones(7))
    values, scale, slot, flags = m.unpack_block(block)
    assert slot == 7
    assert scale == m.BF16.encode(Fraction(2, 127), rounding="up")
    assert flags == 0


def test_new_fanin_at_or_below_count_finishes_next():
    engine = m.Engine()
    engine.write_fanin(20, 5)
    for _ in range(3):
        assert engine.flit(ones(20)) is None
    engine.write_fanin(20, 2)
    block = engine.flit(ones(20))
    assert block is not None
    assert engine.slices[2].count[3] == 0
    assert m.unpack_block(block)[1] == m.BF16.encode(Fraction(4, 127), rounding="up")


def test_round_starts_from_positive_zero():
    engine = m.Engine()
    engine.write_fanin(0, 1)
    engine.flit(flit([5] * 32, 0x7FC0, 0, 0))
    assert engine.slices[0].sums[0][0] == m.FP32_NAN
    for seed in range(m.LANES):
        engine.write_seed(0, seed, 0x12345678)
    first = engine.flit(ones(0, -3))
    for seed in range(m.LANES):
        engine.write_seed(0, seed, 0x12345678)
    second = engine.flit(ones(0, -3))
    assert first == second
    assert engine.slices[0].sums[0] == [bits32(-3)] * 32


def test_draws_advance_for_zero_and_nonfinite_blocks():
    engine = m.Engine()
    engine.write_fanin(4, 1)
    engine.flit(flit([9] * 32, 0x3F80, 9, 4))
    engine.flit(flit([9] * 32, 0x7F80, 0, 4))
    reference = m.Lfsr(1)
    for _ in range(2 * 32 // m.LANES):
        reference.draw()
    assert engine.slices[4].read_seed(0) == reference.state


def test_error_counters():
    engine = m.Engine()
    assert engine.flit(ones(192), stream=0) is None
    assert engine.flit(ones(255), stream=1) is None
    assert engine.flit(ones(255), stream=1) is None
    assert engine.err_slot == [1, 2]
    engine.write_fanin(9, 2)
    engine.flit(flit([1, 2] + [0] * 30, 0x7F80, 0, 9))
    engine.flit(flit([0] * 32, 0x3F80, 0, 9))
    assert engine.slices[3].err_deq == 1
    assert engine.slices[3].err_nonfinite == 1
    engine.slices[3].err_deq = m.COUNTER_MAX
    engine.flit(flit([0] * 32, 0xFFC0, 0, 9))
    assert engine.slices[3].err_deq == m.COUNTER_MAX


def test_lanes_take_values_in_order():
    engine = m.Engine()
    engine.write_fanin(1, 1)
    seeds = [0x1111_0001 * (lane + 1) for lane in range(m.LANES)]
    for lane, seed in enumerate(seeds):
        engine.write_seed(1, lane, seed)
    sums = [bits32(Fraction(i, 4)) for i in range(32)]
    block = engine.flit(flit([i for i in range(32)], 0x3E80, 0, 1))
    lanes = [m.Lfsr(seed) for seed in seeds]
    expected = []
    for i in range(32):
        draw = lanes[i % m.LANES].draw()
        expected.append(m.requant(sums[i], m.block_scale(sums)[0], draw)[0])
    assert m.unpack_block(block)[0] == expected


# ============================================================================
# Committed vectors
# ============================================================================

def load_generator():
    spec = importlib.util.spec_from_file_location("gen_vectors", ROOT / "scripts" / "gen_vectors.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_vectors_are_up_to_date():
    text, _ = load_generator().render()
    assert VECTORS.read_text() == text


def test_vectors_match_the_plain_functions():
    words = [int(line, 16) for line in VECTORS.read_text().splitlines()
             if line and not line.startswith("//")]
    assert all(word < 1 << 320 for word in words)
    cases = words[0]
    assert 150 <= cases <= 250
    position = 1
    for _ in range(cases):
        header = words[position]
        fanin = header & 0xFF
        slot = header >> 8 & 0xFF
        assert 1 <= fanin <= 8 and slot < m.GLOBAL_SLOTS
        assert header >> 16 & 0xFFFF == 0 and header >> 288 == 0
        lanes = [m.Lfsr() for _ in range(m.LANES)]
        for lane in range(m.LANES):
            lanes[lane].load(header >> (32 + 32 * lane))

        sums = [0] * 32
        for flit_word in words[position + 1:position + 1 + fanin]:
            values, scale, zero_point, flit_slot = m.unpack_flit(flit_word)
            assert flit_slot == slot
            sums = [m.fp32_add(a, m.dequant(q, zero_point, scale)[0]) for a, q in zip(sums, values)]
        values, scale, flags = m.requant_block(sums, lanes)
        block = words[position + 1 + fanin]
        assert block == m.pack_block(values, scale, slot, flags)
        position += fanin + 2
    assert position == len(words)
