# ============================================================================
# ars_model.py : bit-exact reference model of the reduction engine
# ============================================================================

from fractions import Fraction

# ============================================================================
# Engine sizes and formats
# ============================================================================

SLICES        = 6
LANES         = 8
LOCAL_SLOTS   = 32
GLOBAL_SLOTS  = SLICES * LOCAL_SLOTS
VALUES        = 32

FP32_NAN      = 0x7FC00000
FP32_POS_INF  = 0x7F800000
FP32_NEG_INF  = 0xFF800000
FP32_NEG_ZERO = 0x80000000
BF16_NAN      = 0x7FC0

FLAG_ZERO       = 0x1
FLAG_NONFINITE  = 0x2
FLAG_SUBNORMAL  = 0x4
FLAG_SATURATED  = 0x8

COUNTER_MAX   = 0xFFFFFFFF


# ============================================================================
# Floating-point formats
# ============================================================================

def _scaled(integer, shift):
    if shift >= 0:
        return Fraction(integer << shift)
    return Fraction(integer, 1 << -shift)


class FloatFormat:

    def __init__(self, exponent_bits, fraction_bits):
        self.exponent_bits = exponent_bits
        self.fraction_bits = fraction_bits
        self.width = 1 + exponent_bits + fraction_bits
        self.bias = (1 << (exponent_bits - 1)) - 1
        self.exponent_max = (1 << exponent_bits) - 1
        self.fraction_mask = (1 << fraction_bits) - 1
        self.sign_bit = 1 << (self.width - 1)
        self.infinity = self.exponent_max << fraction_bits

    def fields(self, bits):
        sign = (bits >> (self.width - 1)) & 1
        exponent = (bits >> self.fraction_bits) & self.exponent_max
        fraction = bits & self.fraction_mask
        return sign, exponent, fraction

    def is_nan(self, bits):
        _, exponent, fraction = self.fields(bits)
        return exponent == self.exponent_max and fraction != 0

    def is_inf(self, bits):
        _, exponent, fraction = self.fields(bits)
        return exponent == self.exponent_max and fraction == 0

    def is_finite(self, bits):
        return self.fields(bits)[1] != self.exponent_max

    def is_zero(self, bits):
        return bits & ~self.sign_bit == 0

    def is_subnormal(self, bits):
        _, exponent, fraction = self.fields(bits)
        return exponent == 0 and fraction != 0

    def is_negative(self, bits):
        return bits & self.sign_bit != 0

    def value(self, bits):
        sign, exponent, fraction = self.fields(bits)
        if exponent == self.exponent_max:
            raise ValueError(f"not a finite number: {bits:#x}")
        if exponent == 0:
            significand, shift = fraction, 1 - self.bias - self.fraction_bits
        else:
            significand = (1 << self.fraction_bits) | fraction
            shift = exponent - self.bias - self.fraction_bits
        magnitude = _scaled(significand, shift)
        return -magnitude if sign else magnitude

    def encode(self, value, rounding="nearest_even"):
        """Round an exact value to this format ('nearest_even' or 'up')."""
        value = Fraction(value)
        if value == 0:
            return 0
        sign = self.sign_bit if value < 0 else 0
        magnitude = abs(value)

        # Exponent of the leading one
        exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
        if _scaled(1, exponent) > magnitude:
            exponent -= 1
        exponent = max(exponent, 1 - self.bias)

        # Integer significand at that exponent
        scaled = magnitude * _scaled(1, self.fraction_bits - exponent)
        significand = scaled.numerator // scaled.denominator
        remainder = scaled - significand
        if rounding == "nearest_even":
            half = Fraction(1, 2)
            if remainder > half or (remainder == half and significand & 1):
                significand += 1
        elif rounding == "up":
            if remainder and not sign:
                significand += 1
        else:
            raise ValueError(f"unknown rounding {rounding}")
        if significand >> (self.fraction_bits + 1):
            significand >>= 1
            exponent += 1

        # Overflow and packing
        if exponent > self.bias:
            return sign | self.infinity
        if significand >> self.fraction_bits == 0:
            return sign | significand
        biased = exponent + self.bias
        return sign | (biased << self.fraction_bits) | (significand & self.fraction_mask)


FP32 = FloatFormat(8, 23)
BF16 = FloatFormat(8, 7)

FP32_MAX = FP32.value(0x7F7FFFFF)


def to_signed8(byte):
    byte &= 0xFF
    return byte - 256 if byte & 0x80 else byte


# ============================================================================
# Dequantize
# ============================================================================

def dequant(q, zero_point, scale):
    """Return (fp32 bits, nonfinite) for d = (q - zero_point) x scale."""
    difference = to_signed8(q) - to_signed8(zero_point)

    if BF16.is_nan(scale):
        return FP32_NAN, True
    if BF16.is_inf(scale):
        if difference == 0:
            return FP32_NAN, True
        negative = (difference < 0) != BF16.is_negative(scale)
        return (FP32_NEG_INF if negative else FP32_POS_INF), True
    if difference == 0 or BF16.is_zero(scale):
        return 0, False

    product = difference * BF16.value(scale)
    if abs(product) > FP32_MAX:
        return (FP32_NEG_INF if product < 0 else FP32_POS_INF), True
    bits = FP32.encode(product)
    assert FP32.value(bits) == product
    return bits, False


# ============================================================================
# Accumulate
# ============================================================================

def fp32_add(a, b):
    """IEEE 754 binary32 addition, round to nearest even, canonical NaN."""
    if FP32.is_nan(a) or FP32.is_nan(b):
        return FP32_NAN
    if FP32.is_inf(a) and FP32.is_inf(b):
        return a if a == b else FP32_NAN
    if FP32.is_inf(a):
        return a
    if FP32.is_inf(b):
        return b

    total = FP32.value(a) + FP32.value(b)
    if total == 0:
        both_negative = a == FP32_NEG_ZERO and b == FP32_NEG_ZERO
        return FP32_NEG_ZERO if both_negative else 0
    return FP32.encode(total)


# ============================================================================
# Block scale and reciprocal
# ============================================================================

def block_scale(sums):
    """Return (bf16 scale, flags) of a finished block's FP32 sums."""
    if any(not FP32.is_finite(s) for s in sums):
        return BF16_NAN, FLAG_NONFINITE
    maximum = max(abs(FP32.value(s)) for s in sums)
    if maximum == 0:
        return 0, FLAG_ZERO
    scale = BF16.encode(maximum / 127, rounding="up")
    assert BF16.is_finite(scale)
    flags = FLAG_SUBNORMAL if BF16.is_subnormal(scale) else 0
    return scale, flags


RECIPROCAL = tuple((2 ** 25 + (128 + f)) // (2 * (128 + f)) for f in range(128))


def normalize_scale(scale):
    """Return (f, e) with scale = (128 + f) x 2^(e - 7)."""
    sign, exponent, fraction = BF16.fields(scale)
    if sign or not BF16.is_finite(scale) or BF16.is_zero(scale):
        raise ValueError(f"not a positive finite scale: {scale:#06x}")
    if exponent:
        return fraction, exponent - BF16.bias
    e = 1 - BF16.bias
    while not fraction & 0x80:
        fraction <<= 1
        e -= 1
    return fraction & 0x7F, e


def reciprocal(scale):
    f, e = normalize_scale(scale)
    return _scaled(RECIPROCAL[f], -e - 17)


# ============================================================================
# Requantize
# ============================================================================

def requant(sum_bits, scale, draw):
    """Return (q, saturated) for one finite sum, its block scale and L."""
    if not FP32.is_finite(sum_bits):
        raise ValueError(f"not a finite sum: {sum_bits:#010x}")
    exact = FP32.value(sum_bits) * reciprocal(scale) + Fraction(draw, 1 << 16)
    level = exact.numerator // exact.denominator
    clamped = min(max(level, -127), 127)
    return clamped, clamped != level


# ============================================================================
# Lane random numbers
# ============================================================================

def lfsr_step(state):
    feedback = (state >> 31) ^ (state >> 21) ^ (state >> 1) ^ state
    return ((state << 1) | (feedback & 1)) & 0xFFFFFFFF


class Lfsr:

    def __init__(self, state=1):
        self.state = state

    def load(self, value):
        # A zero state would lock the register, so a write of 0 loads 1.
        value &= 0xFFFFFFFF
        self.state = value if value else 1

    def draw(self):
        value = self.state >> 16
        for _ in range(16):
            self.state = lfsr_step(self.state)
        return value


def requant_block(sums, lanes):
    """Return (values, scale, flags), drawing one number per value."""
    scale, flags = block_scale(sums)
    values = []
    for i, sum_bits in enumerate(sums):
        draw = lanes[i % len(lanes)].draw()
        if flags & (FLAG_ZERO | FLAG_NONFINITE):
            values.append(0)
            continue
        value, saturated = requant(sum_bits, scale, draw)
        if saturated:
            flags |= FLAG_SATURATED
        values.append(value)
    return values, scale, flags


# ============================================================================
# Flit and block packing
# ============================================================================

def pack_flit(values, scale, zero_point, slot, reserved=0):
    bits = 0
    for i, value in enumerate(values):
        bits |= (value & 0xFF) << (8 * i)
    bits |= (scale & 0xFFFF) << 256
    bits |= (zero_point & 0xFF) << 272
    bits |= (slot & 0xFF) << 280
    bits |= (reserved & 0xFFFF) << 288
    return bits


def unpack_flit(bits):
    values = [to_signed8(bits >> (8 * i)) for i in range(VALUES)]
    scale = (bits >> 256) & 0xFFFF
    zero_point = to_signed8(bits >> 272)
    slot = (bits >> 280) & 0xFF
    return values, scale, zero_point, slot


def pack_block(values, scale, slot, flags):
    bits = 0
    for i, value in enumerate(values):
        bits |= (value & 0xFF) << (8 * i)
    bits |= (scale & 0xFFFF) << 256
    bits |= (slot & 0xFF) << 272
    bits |= (flags & 0xF) << 280
    return bits


def unpack_block(bits):
    values = [to_signed8(bits >> (8 * i)) for i in range(VALUES)]
    scale = (bits >> 256) & 0xFFFF
    slot = (bits >> 272) & 0xFF
    flags = (bits >> 280) & 0xF
    return values, scale, slot, flags


# ============================================================================
# Slice
# ============================================================================

def _count(counter):
    return min(counter + 1, COUNTER_MAX)


class Slice:

    def __init__(self):
        self.fanin = [0] * LOCAL_SLOTS
        self.count = [0] * LOCAL_SLOTS
        self.sums = [[0] * VALUES for _ in range(LOCAL_SLOTS)]
        self.lanes = [Lfsr(lane + 1) for lane in range(LANES)]
        self.err_fanin0 = 0
        self.err_deq = 0
        self.err_nonfinite = 0

    def write_fanin(self, local_slot, value):
        self.fanin[local_slot] = value & 0xFF

    def write_seed(self, lane, value):
        self.lanes[lane].load(value)

    def read_seed(self, lane):
        return self.lanes[lane].state

    def contribute(self, local_slot, data):
        """Issue one contribution (flit bits 279:0); return a block or None."""
        fanin = self.fanin[local_slot]
        if fanin == 0:
            self.err_fanin0 = _count(self.err_fanin0)
            return None

        values, scale, zero_point, _ = unpack_flit(data)
        dequantized = [dequant(q, zero_point, scale) for q in values]
        if any(bad for _, bad in dequantized):
            self.err_deq = _count(self.err_deq)

        # A round starts from +0.0, never from the sums of the last round.
        count = self.count[local_slot]
        previous = self.sums[local_slot] if count else [0] * VALUES
        sums = [fp32_add(a, d) for a, (d, _) in zip(previous, dequantized)]
        self.sums[local_slot] = sums

        if count + 1 < fanin:
            self.count[local_slot] = count + 1
            return None
        self.count[local_slot] = 0

        values, scale, flags = requant_block(sums, self.lanes)
        if flags & FLAG_NONFINITE:
            self.err_nonfinite = _count(self.err_nonfinite)
        return pack_block(values, scale, local_slot, flags)


# ============================================================================
# Engine
# ============================================================================

class Engine:

    def __init__(self):
        self.slices = [Slice() for _ in range(SLICES)]
        self.err_slot = [0, 0]

    @staticmethod
    def locate(slot):
        return slot % SLICES, slot // SLICES

    def write_fanin(self, slot, value):
        slice_index, local_slot = self.locate(slot)
        self.slices[slice_index].write_fanin(local_slot, value)

    def write_seed(self, slice_index, lane, value):
        self.slices[slice_index].write_seed(lane, value)

    def flit(self, bits, stream=0):
        """Issue one flit; return the finished egress block or None."""
        slot = (bits >> 280) & 0xFF
        if slot >= GLOBAL_SLOTS:
            self.err_slot[stream] = _count(self.err_slot[stream])
            return None

        slice_index, local_slot = self.locate(slot)
        block = self.slices[slice_index].contribute(local_slot, bits & ((1 << 280) - 1))
        if block is None:
            return None
        return (block & ~(0xFF << 272)) | (slot << 272)
