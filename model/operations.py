from fractions import Fraction

MASK32 = 0xFFFFFFFF
CANONICAL_NAN = 0x7FC00000
MIN_NORMAL = Fraction(2) ** -126

# results whose flush to zero depends on how tininess is detected; generated cases must have none
tiny_window_hits = []

FMA = 0
IADD = 1
ISUB = 2
AND = 3
OR = 4
XOR = 5
SHL = 6
SHR = 7
SRA = 8
SAD = 9
PASS = 10

OP_NAMES = ["FMA", "IADD", "ISUB", "AND", "OR", "XOR", "SHL", "SHR", "SRA", "SAD", "PASS"]


class Value:
    """One decoded floating-point input after flushing subnormals."""

    def __init__(self, kind, sign, magnitude=Fraction(0)):
        self.kind = kind
        self.sign = sign
        self.magnitude = magnitude

    def signed(self):
        return -self.magnitude if self.sign else self.magnitude


def decode(bits, exponent_bits, fraction_bits):
    sign = (bits >> (exponent_bits + fraction_bits)) & 1
    exponent = (bits >> fraction_bits) & ((1 << exponent_bits) - 1)
    fraction = bits & ((1 << fraction_bits) - 1)
    bias = (1 << (exponent_bits - 1)) - 1
    if exponent == (1 << exponent_bits) - 1:
        return Value("nan" if fraction else "inf", sign)

    # subnormals are taken as zero of the same sign
    if exponent == 0:
        return Value("zero", sign)
    significand = (1 << fraction_bits) | fraction
    return Value("finite", sign, Fraction(significand) * Fraction(2) ** (exponent - bias - fraction_bits))


def decode_bf16(half):
    return decode(half & 0xFFFF, 8, 7)


def decode_fp32(word):
    return decode(word & MASK32, 8, 23)


def floor_log2(magnitude):
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    elif Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    return exponent


def round_fp32(exact):
    """Round a nonzero rational once to FP32, ties to even, flushing tiny results."""
    sign = 1 if exact < 0 else 0
    magnitude = -exact if sign else exact
    exponent = floor_log2(magnitude)

    # significand scaled to 24 integer bits, exponent range unbounded
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    integer = scaled.numerator // scaled.denominator
    remainder = scaled - integer
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and integer & 1):
        integer += 1
    if integer == 1 << 24:
        integer >>= 1
        exponent += 1

    if exponent > 127:
        return (sign << 31) | 0x7F800000
    if exponent < -126:
        return sign << 31
    return (sign << 31) | ((exponent + 127) << 23) | (integer & 0x7FFFFF)


def fma(a_word, b_word, half_a, half_b, addend_word):
    a = decode_bf16(a_word >> 16 if half_a else a_word)
    b = decode_bf16(b_word >> 16 if half_b else b_word)
    c = decode_fp32(addend_word)
    if "nan" in (a.kind, b.kind, c.kind):
        return CANONICAL_NAN

    # product
    product_sign = a.sign ^ b.sign
    if a.kind == "inf" or b.kind == "inf":
        if a.kind == "zero" or b.kind == "zero":
            return CANONICAL_NAN
        product_kind = "inf"
    elif a.kind == "zero" or b.kind == "zero":
        product_kind = "zero"
    else:
        product_kind = "finite"

    # infinities
    if product_kind == "inf" and c.kind == "inf":
        if product_sign != c.sign:
            return CANONICAL_NAN
        return (product_sign << 31) | 0x7F800000
    if product_kind == "inf":
        return (product_sign << 31) | 0x7F800000
    if c.kind == "inf":
        return (c.sign << 31) | 0x7F800000

    # exact sum, one rounding
    product = a.magnitude * b.magnitude
    if product_sign:
        product = -product
    exact = product + c.signed()
    if MIN_NORMAL - Fraction(2) ** -150 <= abs(exact) < MIN_NORMAL:
        tiny_window_hits.append((a_word, b_word, half_a, half_b, addend_word))
    if exact == 0:
        if product_kind == "zero" and c.kind == "zero" and product_sign and c.sign:
            return 0x80000000
        return 0
    return round_fp32(exact)


def sad(a, b, addend):
    total = addend
    for lane in range(4):
        total += abs(((a >> (8 * lane)) & 0xFF) - ((b >> (8 * lane)) & 0xFF))
    return total & MASK32


def execute(op, a, b, addend, half_a=0, half_b=0):
    """Result word of one operation; a, b and addend are 32-bit words."""
    shift = b & 31
    if op == FMA:
        return fma(a, b, half_a, half_b, addend)
    if op == IADD:
        return (a + b + addend) & MASK32
    if op == ISUB:
        return (a - b + addend) & MASK32
    if op == AND:
        return a & b
    if op == OR:
        return a | b
    if op == XOR:
        return a ^ b
    if op == SHL:
        return (a << shift) & MASK32
    if op == SHR:
        return a >> shift
    if op == SRA:
        signed = a - (1 << 32) if a & 0x80000000 else a
        return (signed >> shift) & MASK32
    if op == SAD:
        return sad(a, b, addend)
    if op == PASS:
        return a
    return 0


def float_to_bf16(value):
    """Nearest-even BF16 bits of a Python float (for building test data)."""
    import struct
    bits = struct.unpack("<I", struct.pack("<f", value))[0]
    if (bits & 0x7F800000) == 0x7F800000:
        return bits >> 16
    rounding = 0x7FFF + ((bits >> 16) & 1)
    return ((bits + rounding) >> 16) & 0xFFFF


def fp32_to_float(word):
    import struct
    return struct.unpack("<f", struct.pack("<I", word & MASK32))[0]


def float_to_fp32(value):
    import struct
    return struct.unpack("<I", struct.pack("<f", value))[0]
