import argparse
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import operations
from operations import (FMA, IADD, ISUB, AND, OR, XOR, SHL, SHR, SRA, SAD, PASS,
                        float_to_bf16, float_to_fp32, decode_bf16, floor_log2)
from array_model import (THREADS, LOOP, DELAY, RADDR, WADDR, STAGE_ENABLE, INFO, STATUS, IRQ, IRQ_ENABLE,
                         START, stage_base, opcfg, opcfg_offset, imm_offset, lanes_to_row, row_to_lanes)
from script import Script

STAGES = 5
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests")
ZERO_CODE = 15
IMM_CODE = 14


def memory_code(destination, source):
    return 2 * ((destination - source) % STAGES) + 1


def result_code(destination, source):
    return 2 * ((destination - source) % STAGES)


def configure(script, stage, n0=1, n1=1, delay=0, rbase=0, rstride0=0, rstride1=0,
              wbase=0, wstride1=0, target=0, threads=()):
    base = stage_base(stage)
    script.set(base + LOOP, (n0 - 1) | (n1 - 1) << 8)
    script.set(base + DELAY, delay)
    script.set(base + RADDR, rbase | rstride0 << 8 | rstride1 << 16)
    script.set(base + WADDR, wbase | wstride1 << 8 | target << 16)
    for thread, entry in enumerate(threads):
        word, imm = entry if isinstance(entry, tuple) else (entry, 0)
        script.set(base + opcfg_offset(thread), word)
        script.set(base + imm_offset(thread), imm)


def read_results(script, stage, row, count):
    script.read(stage, row, count)


# floating-point test data

def random_bf16(rng, centre=127, spread=20):
    pick = rng.random()
    sign = rng.getrandbits(1) << 15
    if pick < 0.04:
        return sign
    if pick < 0.08:
        return sign | rng.randrange(1, 0x80)
    if pick < 0.10:
        return sign | 0x7F80
    if pick < 0.12:
        return sign | 0x7F80 | rng.randrange(1, 0x80)
    if pick < 0.22:
        exponent = rng.randrange(1, 255)
    else:
        exponent = max(1, min(254, centre + rng.randint(-spread, spread)))
    return sign | exponent << 7 | rng.getrandbits(7)


def addend_near(rng, a, b):
    """FP32 addend whose exponent lies near the product's, to exercise alignment and cancellation."""
    pick = rng.random()
    sign = rng.getrandbits(1) << 31
    if pick < 0.05:
        return sign
    if pick < 0.10:
        return sign | rng.randrange(1, 0x800000)
    if pick < 0.12:
        return sign | 0x7F800000
    if pick < 0.13:
        return sign | 0x7F800000 | rng.randrange(1, 0x800000)
    x, y = decode_bf16(a), decode_bf16(b)
    if x.kind != "finite" or y.kind != "finite":
        return sign | rng.randrange(0x3F000000, 0x40000000)
    product = x.magnitude * y.magnitude
    exponent = floor_log2(product) + 127
    if pick < 0.30:
        # near cancellation: the negated product, rounded, with a few low bits disturbed
        negated = (x.sign ^ y.sign ^ 1) << 31
        if 1 <= exponent <= 254:
            mantissa = int((product / 2 ** (exponent - 127) - 1) * (1 << 23))
            return negated | exponent << 23 | (mantissa ^ rng.getrandbits(3))
    exponent = exponent + rng.randint(-30, 30)
    if not 1 <= exponent <= 254:
        exponent = rng.randrange(100, 150)
    return sign | exponent << 23 | rng.getrandbits(23)


FMA_CORNERS = [
    (0x3FC0, 0x4000, 0x3E800000),
    (0x3380, 0x3F80, 0x3F800000),
    (0x3380, 0x3F80, 0x3F800001),
    (0x3381, 0x3F80, 0x3F800000),
    (0x3380, 0xBF80, 0x3F800000),
    (0x3380, 0xBF80, 0x3F800001),
    (0x3FFF, 0x3FFF, 0x4B800000),
    (0x3F81, 0x3F81, 0xBF820000),
    (0x8000, 0x3F80, 0x80000000),
    (0x8000, 0x3F80, 0x00000000),
    (0x0000, 0xBF80, 0x80000000),
    (0x0000, 0x3F80, 0x80000000),
    (0x3F80, 0x3F80, 0xBF800000),
    (0xBF80, 0x3F80, 0x3F800000),
    (0x0001, 0x3F80, 0x80000000),
    (0x8001, 0x3F80, 0x80000000),
    (0x807F, 0x7F7F, 0x80000000),
    (0x0000, 0x3F80, 0x00000001),
    (0x0000, 0x3F80, 0x807FFFFF),
    (0x3F80, 0x3F80, 0x00400000),
    (0x3F80, 0x007F, 0x3F800000),
    (0x1F80, 0x2000, 0x00000000),
    (0x9F80, 0x2000, 0x00000000),
    (0x9F80, 0x2000, 0x80000000),
    (0x2000, 0x2000, 0x00000000),
    (0x2000, 0xA000, 0x01000000),
    (0x2000, 0xA000, 0x00800000),
    (0x2080, 0x2000, 0x80800000),
    (0x7FC1, 0x3F80, 0x3F800000),
    (0x3F80, 0xFF81, 0x3F800000),
    (0x3F80, 0x3F80, 0x7F800001),
    (0x3F80, 0x3F80, 0xFFC00000),
    (0x7F80, 0x0000, 0x3F800000),
    (0x0001, 0xFF80, 0x3F800000),
    (0x7F80, 0x3F80, 0xFF800000),
    (0x7F80, 0x3F80, 0x3F800000),
    (0xFF80, 0x3F80, 0x40A00000),
    (0x3F80, 0x3F80, 0xFF800000),
    (0x7F80, 0x7F80, 0x7F800000),
    (0xFF80, 0x7F80, 0x7F800000),
    (0x7F80, 0x0001, 0x00000000),
    (0x7F7F, 0x4000, 0x00000000),
    (0xFF7F, 0x4000, 0x00000000),
    (0x7300, 0x3F80, 0x7F7FFFFF),
    (0x7280, 0x3F80, 0x7F7FFFFF),
    (0xF300, 0x3F80, 0xFF7FFFFF),
    (0x7F7F, 0x7F7F, 0xFF800000),
    (0x7F7F, 0x3F80, 0xFF7F0000),
    (0x0080, 0x0080, 0x00800000),
    (0x0080, 0x3F00, 0x00000000),
    (0x0080, 0x3F80, 0x80000000),
    (0x4B80, 0x3F80, 0x3F800000),
    (0x4B80, 0x3F80, 0x3FC00000),
    (0x4B80, 0x3F80, 0x40400000),
    (0xCB80, 0x3F80, 0xBFC00000),
    (0x3FFF, 0xBFFF, 0x407E0100),
    (0x3FFF, 0x3FFF, 0xC07E0100),
    (0x4040, 0x4040, 0xC1100000),
    (0x3F80, 0x3F80, 0x33800000),
    (0x3F80, 0x3F80, 0x33800001),
    (0x3F80, 0x3F80, 0xB3800000),
    (0x3F81, 0x3F80, 0xB4000000),
    (0x5F00, 0x5F00, 0x00000000),
    (0x5F80, 0x5F80, 0x00000000),
]


def fma_nest(script, rng, rows):
    stages = script.stages
    script.comment("FMA: corner cases in the high halves of rows 00 to 0f, random vectors after them")
    a_words, b_words, c_words = [], [], []
    corners = list(FMA_CORNERS)
    for row in range(rows):
        a_lanes, b_lanes, c_lanes = [], [], []
        for lane in range(THREADS):
            index = row * THREADS + lane
            if index < len(corners):
                a_high, b_high, c = corners[index]
            else:
                a_high, b_high = random_bf16(rng), random_bf16(rng)
                c = addend_near(rng, a_high, b_high)
            a_low, b_low = random_bf16(rng), random_bf16(rng)
            a_lanes.append(a_high << 16 | a_low)
            b_lanes.append(b_high << 16 | b_low)
            c_lanes.append(c)
        a_words.append(a_lanes)
        b_words.append(b_lanes)
        c_words.append(c_lanes)
    script.write_lanes(0, 0, a_words)
    script.write_lanes(1, 0, b_words)
    script.write_lanes(2, 0, c_words)

    # every unit reads A, B and C from the memories of stages 0, 1 and 2
    halves = [(1, 1), (0, 0), (1, 0), (0, 1)]
    for stage in range(4):
        a_code, b_code, c_code = (memory_code(stage, source) for source in range(3))
        half_a, half_b = halves[stage]
        word = opcfg(FMA, a_code, b_code, c_code, half_a, half_b, add_sel=0, init0_sel=0, init1_sel=0, wb_mode=1)
        configure(script, stage, 1, rows, rstride1=1, wbase=0x80, wstride1=1, target=1, threads=[word] * 4)

    a_code, b_code, c_code = (memory_code(4, source) for source in range(3))
    threads = [
        (opcfg(FMA, IMM_CODE, b_code, c_code, 0, 1, add_sel=1, init0_sel=1, init1_sel=1, wb_mode=1), 0x3FC0BF81),
        (opcfg(FMA, a_code, IMM_CODE, c_code, 1, 0, add_sel=0, init0_sel=0, init1_sel=0, wb_mode=1), 0x41A0C2F7),
        (opcfg(FMA, 2 * stages, b_code, c_code, 0, 1, add_sel=0, init0_sel=0, init1_sel=0, wb_mode=1), 0),
        (opcfg(FMA, a_code, b_code, c_code, 0, 1, add_sel=3, init0_sel=3, init1_sel=3, wb_mode=1), 0),
    ]
    configure(script, 4, 1, rows, rstride1=1, wbase=0x80, wstride1=1, target=1, threads=threads)

    script.set(STAGE_ENABLE, 0x1F)
    script.start()
    script.wait_done(0x2000)
    script.check_status()
    for stage in range(5):
        read_results(script, stage, 0x80, rows)

    # second nest: stage 4 accumulates four products on top of operand C or zero, while stages 0 to 2 read again
    a_code, b_code, c_code = (memory_code(4, source) for source in range(3))
    threads = []
    for thread, init in enumerate([0, 1, 3, 0]):
        threads.append(opcfg(FMA, a_code, b_code, c_code, thread & 1, thread >> 1,
                             add_sel=2, init0_sel=init, init1_sel=init, wb_mode=2))
    configure(script, 4, 4, rows // 4, rstride0=1, rstride1=4, wbase=0xC0, wstride1=1, target=1, threads=threads)
    script.set(STAGE_ENABLE, 0x17)
    script.start()
    script.wait_done(0x2000)
    script.check_status()
    read_results(script, 4, 0xC0, rows // 4)


def fma_carry_vectors():
    """An all-ones addend plus a product of half or three quarters of its ulp rounds up into the next binade."""
    vectors = []
    for exponent in list(range(26, 254, 8)) + [253, 254]:
        for sign in (0, 1):
            addend = sign << 31 | exponent << 23 | 0x7FFFFF
            for fraction in (0x00, 0x40):
                vectors.append((sign << 15 | (exponent - 24) << 7 | fraction, 0x3F80, addend))
    return vectors


def fma_sweep_vectors(rng):
    """Addend exponents from 40 below to 40 above the product's, then addends that cancel the product."""
    vectors = []
    for difference in range(-40, 41):
        for opposite in (0, 1):
            a = rng.getrandbits(1) << 15 | rng.randrange(90, 160) << 7 | rng.getrandbits(7)
            b = rng.getrandbits(1) << 15 | rng.randrange(110, 140) << 7 | rng.getrandbits(7)
            x, y = decode_bf16(a), decode_bf16(b)
            sign = x.sign ^ y.sign ^ opposite
            exponent = floor_log2(x.magnitude * y.magnitude) + 127 + difference
            vectors.append((a, b, sign << 31 | exponent << 23 | rng.getrandbits(23)))

    # the addend is the negated product scaled by 1 + 2^-m or 1 - 2^-m, so the sum has m leading bits cancelled
    for bits in range(1, 26):
        for direction in (1, -1):
            a = rng.getrandbits(1) << 15 | rng.randrange(90, 160) << 7 | rng.getrandbits(7)
            b = rng.getrandbits(1) << 15 | rng.randrange(110, 140) << 7 | rng.getrandbits(7)
            x, y = decode_bf16(a), decode_bf16(b)
            target = x.magnitude * y.magnitude * (1 + direction * Fraction(1, 2 ** bits))
            vectors.append((a, b, ((x.sign ^ y.sign ^ 1) << 31) | operations.round_fp32(target)))

    # the rounded negated product with a few ulps disturbed
    for ulps in (-3, -2, -1, 1, 2, 3):
        a = rng.getrandbits(1) << 15 | rng.randrange(90, 160) << 7 | rng.getrandbits(7)
        b = rng.getrandbits(1) << 15 | rng.randrange(110, 140) << 7 | rng.getrandbits(7)
        x, y = decode_bf16(a), decode_bf16(b)
        addend = operations.round_fp32(x.magnitude * y.magnitude) + ulps
        vectors.append((a, b, ((x.sign ^ y.sign ^ 1) << 31) | addend))
    return vectors


# infinity against a zero, a tiny or a finite partner, and a NaN in each input
FMA_SPECIALS = [
    (0x7F80, 0x0D80, 0x3F800000),
    (0x0D80, 0x7F80, 0x3F800000),
    (0xFF80, 0x0D80, 0xC0000000),
    (0x0D80, 0xFF80, 0x40000000),
    (0x0000, 0x7F80, 0x3F800000),
    (0x7F80, 0x8000, 0x3F800000),
    (0x3F80, 0x7F80, 0xFF800000),
    (0xBF80, 0x7F80, 0x7F800000),
    (0x3F80, 0x7F80, 0x7F800000),
    (0x7F80, 0x3F80, 0x7F7FFFFF),
    (0x3F80, 0xFF80, 0x7F7FFFFF),
    (0x3F80, 0x3F80, 0xFF800000),
    (0x7FC0, 0x3F80, 0x3F800000),
    (0x3F80, 0xFFC0, 0x00000000),
    (0xFF81, 0x7F80, 0x7F800000),
    (0x0000, 0x7F81, 0x3F800000),
    (0x3F80, 0x3F80, 0x7FFFFFFF),
    (0x0000, 0x0000, 0xFF800001),
    (0x7F80, 0x3F80, 0x7FC00000),
    (0x7FFF, 0x7FFF, 0x7F800000),
]


def fma_sweep_nest(script, rng):
    script.comment("FMA: rounding carries into the next binade, addend exponents swept around the product's, "
                   "then the corner cases and special operands")
    vectors = fma_carry_vectors() + fma_sweep_vectors(rng) + FMA_CORNERS + FMA_SPECIALS
    while len(vectors) % THREADS:
        vectors.append((0x3F80, 0x3F80, 0))
    rows = len(vectors) // THREADS
    words = [[], [], []]
    for row in range(rows):
        for operand in range(3):
            lanes = []
            for lane in range(THREADS):
                value = vectors[row * THREADS + lane][operand]
                lanes.append(value << 16 | value if operand < 2 else value)
            words[operand].append(lanes)
    for operand in range(3):
        script.write_lanes(operand, 0, words[operand])

    # both halves hold the same value, so every unit computes every vector
    halves = [(1, 1), (0, 0), (1, 0), (0, 1)]
    for stage in range(script.stages):
        a_code, b_code, c_code = (memory_code(stage, source) for source in range(3))
        word = opcfg(FMA, a_code, b_code, c_code, *halves[stage % 4], add_sel=0, init0_sel=0, init1_sel=0, wb_mode=1)
        configure(script, stage, 1, rows, rstride1=1, wbase=0x80, wstride1=1, target=1, threads=[word] * 4)
    script.set(STAGE_ENABLE, (1 << script.stages) - 1)
    script.start()
    script.wait_done(0x2000)
    script.check_status()
    for stage in range(script.stages):
        read_results(script, stage, 0x80, rows)


INTEGER_CORNERS = [0x00000000, 0xFFFFFFFF, 0x80000000, 0x7FFFFFFF, 0x00000001, 0x0000001F, 0x00000020, 0xFFFFFFE1]


def integer_word(rng):
    if rng.random() < 0.2:
        return rng.choice(INTEGER_CORNERS)
    if rng.random() < 0.2:
        return rng.getrandbits(8) * 0x01010101 ^ rng.getrandbits(32) & 0x80808080
    return rng.getrandbits(32)


def integer_nest(script, rng, rows):
    stages = script.stages
    script.comment("integer, logic, shift, SAD, PASS and reserved operations, with network hops and immediates")
    script.write_lanes(0, 0, [[integer_word(rng) for _ in range(THREADS)] for _ in range(rows)])
    script.write_lanes(1, 0, [[integer_word(rng) for _ in range(THREADS)] for _ in range(rows)])
    script.write_lanes(2, 0, [[integer_word(rng) for _ in range(THREADS)] for _ in range(rows)])

    def word(stage, op, a=0, b=1, c=2, add_sel=0, init=None, half=0):
        codes = [memory_code(stage, x) if x < 3 else x for x in (a, b, c)]
        init = add_sel if init is None else init
        return opcfg(op, codes[0], codes[1], codes[2], half & 1, half >> 1,
                     add_sel=add_sel, init0_sel=init, init1_sel=init, wb_mode=2 if stage == 3 else 1)

    plan = {
        0: [word(0, IADD), (word(0, IADD, b=IMM_CODE, add_sel=1, half=3), 0x00010001),
            word(0, ISUB, half=1), word(0, ISUB, add_sel=2, init=1)],
        1: [word(1, AND), word(1, OR, half=2), word(1, XOR), word(1, PASS, half=3)],
        2: [word(2, SHL), word(2, SHR), word(2, SRA), (word(2, SHL, b=IMM_CODE), 0xFFFFFFE4)],
        3: [word(3, SAD), word(3, SAD, add_sel=2, init=1), word(3, SAD, add_sel=3),
            (word(3, SRA, b=IMM_CODE), 0x0000003F)],
        4: [word(4, 15),
            opcfg(PASS, result_code(4, 0), wb_mode=1),
            opcfg(IADD, result_code(4, 3), memory_code(4, 2), ZERO_CODE, add_sel=0, wb_mode=1),
            (opcfg(XOR, result_code(4, 4), IMM_CODE, 2 * stages + 1, add_sel=0, wb_mode=1), 0xA5A5A5A5)],
    }
    if stages > 5:
        plan[5] = [opcfg(PASS, result_code(5, 0), wb_mode=1),
                   opcfg(PASS, memory_code(5, 0), wb_mode=1),
                   (opcfg(IADD, result_code(5, 4), IMM_CODE, result_code(5, 0), add_sel=0, wb_mode=1), 0x13579BDF),
                   opcfg(SAD, memory_code(5, 2), result_code(5, 2), result_code(5, 5), add_sel=0, wb_mode=1)]
    for stage, threads in plan.items():
        n0 = 4 if stage == 3 else 1
        configure(script, stage, n0, rows // n0, rstride0=1, rstride1=n0, wbase=0xA0, wstride1=1, target=1,
                  threads=threads)
    script.set(STAGE_ENABLE, (1 << stages) - 1)
    script.start()
    script.wait_done(0x2000)
    script.check_status()
    for stage in range(stages):
        read_results(script, stage, 0xA0, rows // 4 if stage == 3 else rows)

    # second nest: the other reserved operations, and every zero select code as A and C of an add
    zero_codes = list(range(2 * stages, 14)) + [ZERO_CODE]
    threads = [(opcfg(IADD, zero_codes[t % len(zero_codes)], IMM_CODE, zero_codes[(t + 1) % len(zero_codes)],
                      add_sel=0, wb_mode=1), 0x01000000 * (t + 1) + 0x00C0FFEE) for t in range(THREADS)]
    configure(script, 0, 1, 8, wbase=0xC0, wstride1=1, target=1, threads=threads)
    configure(script, 4, 1, 8, rbase=0x80, rstride1=1, wbase=0xC0, wstride1=1, target=1,
              threads=[word(4, 11), word(4, 12), word(4, 13), word(4, 14)])
    script.set(STAGE_ENABLE, 0x11)
    script.start()
    script.wait_done(0x400)
    script.check_status()
    read_results(script, 0, 0xC0, 8)
    read_results(script, 4, 0xC0, 8)


def shift_nest(script, rng):
    script.comment("shifts by every amount on every stage, one inner iteration a row and a start delay of two rotations")
    stages = script.stages
    rows = 32

    # the low five bits of each word run through every shift amount in each lane
    for stage in range(stages):
        script.write_lanes(stage, 0x00, [[rng.getrandbits(27) << 5 | (5 * row + 7 * thread + 3 * stage) % 32
                                          for thread in range(THREADS)] for row in range(rows)])
    # with one inner iteration the last-inner flag is already true while a stage waits out its delay,
    # so a delay of two shows any advance of the outer row before iteration 0
    for stage in range(stages):
        b_code = memory_code(stage, (stage - 1) % stages)
        threads = [opcfg(op, 1, b_code, wb_mode=1) for op in (SHL, SHR, SRA, SRA)]
        configure(script, stage, 1, rows, delay=2, rstride1=1, wbase=0x40, wstride1=1, target=1, threads=threads)
    script.set(STAGE_ENABLE, (1 << stages) - 1)
    script.start()
    script.wait_done(0x400)
    script.check_status()
    for stage in range(stages):
        read_results(script, stage, 0x40, rows)


def build_ops():
    script = Script("operation corner cases and random vectors through the array", STAGES)
    rng = random.Random(0x0C4AC0)
    script.apbr(INFO, 4 << 4 | script.stages, 0xFF)
    script.apbr(STATUS, 0, 0xFF07)
    script.mark("fma")
    fma_nest(script, rng, 48)
    script.clear_irq()
    script.mark("fma_sweep")
    fma_sweep_nest(script, random.Random(0x5EEB))
    script.clear_irq()
    script.mark("integer")
    integer_nest(script, rng, 32)
    script.clear_irq()
    script.mark("shift")
    shift_nest(script, random.Random(0x5A1F))
    script.clear_irq()
    script.mark("ops_done")
    return script


# convolution

CONV_CHANNELS = 8
CONV_ROWS = 8
CONV_OUTPUTS = 12
DATA_STAGES = (0, 1, 2)
WEIGHT_STAGE = 3
RESULT_BASE = 0xF0
WEIGHT_BASES = (0x00, 0x80)


def conv_value(rng):
    sign = rng.getrandbits(1)
    return float_to_bf16((-1) ** sign * rng.uniform(0.125, 2.0))


def conv_layout(stages):
    """Each data stage feeds the high half to stage 2d and the low half to stage 2d + 1, if there is one."""
    units = []
    for unit in range(stages):
        units.append((DATA_STAGES[unit // 2], 1 - unit % 2))
    return units


def conv_tile_rows(tile, data_index, stages):
    """Row c + C dx + 3 C y of a data stage, lane t holds columns 8 d + t + dx (high) and 8 d + 4 + t + dx (low)."""
    rows = []
    low_used = 2 * data_index + 1 < stages
    for y in range(CONV_ROWS + 2):
        for dx in range(3):
            for channel in range(CONV_CHANNELS):
                lanes = []
                for thread in range(THREADS):
                    high = tile[channel][y][8 * data_index + thread + dx]
                    low = tile[channel][y][8 * data_index + 4 + thread + dx] if low_used else 0
                    lanes.append(high << 16 | low)
                rows.append(lanes)
    return rows


def conv_weight_rows(weights):
    rows = []
    for dy in range(3):
        for dx in range(3):
            for channel in range(CONV_CHANNELS):
                value = weights[channel][dy][dx]
                rows.append([value << 16 | value] * THREADS)
    return rows


def conv_configure(script, output):
    taps = 9 * CONV_CHANNELS
    for unit, (data_stage, half) in enumerate(conv_layout(script.stages)):
        word = opcfg(FMA, memory_code(unit, data_stage), memory_code(unit, WEIGHT_STAGE), ZERO_CODE, half, 1,
                     add_sel=2, init0_sel=1, init1_sel=1, wb_mode=2)
        threads = [word] * THREADS
        if unit == WEIGHT_STAGE:
            configure(script, unit, taps, CONV_ROWS, rbase=WEIGHT_BASES[output % 2], rstride0=1,
                      wbase=RESULT_BASE + CONV_ROWS * (output % 2), wstride1=1, target=1, threads=threads)
        elif unit in DATA_STAGES:
            configure(script, unit, taps, CONV_ROWS, rstride0=1, rstride1=3 * CONV_CHANNELS,
                      wbase=RESULT_BASE + CONV_ROWS * (output % 2), wstride1=1, target=1, threads=threads)
        else:
            configure(script, unit, taps, CONV_ROWS, rbase=0xC0, rstride0=0, rstride1=0,
                      wbase=RESULT_BASE + CONV_ROWS * (output % 2), wstride1=1, target=1, threads=threads)


def conv_drain(script, output):
    for stage in range(script.stages):
        script.read(stage, RESULT_BASE + CONV_ROWS * (output % 2), CONV_ROWS)


def build_conv():
    script = Script("sustained 3x3 convolution, input tile resident, weights loaded during the previous nest", STAGES)
    stages = script.stages
    rng = random.Random(0x3C3)
    width = 4 * stages + 2
    tile = [[[conv_value(rng) for _ in range(width)] for _ in range(CONV_ROWS + 2)] for _ in range(CONV_CHANNELS)]
    weights = [[[[conv_value(rng) for _ in range(3)] for _ in range(3)] for _ in range(CONV_CHANNELS)]
               for _ in range(CONV_OUTPUTS)]
    taps = 9 * CONV_CHANNELS
    useful = CONV_OUTPUTS * taps * CONV_ROWS * stages * THREADS
    script.emit("USEFUL %x" % useful)

    # configure the first nest before the tile load, because a sequence of tiles keeps the shadows and
    # changes only the bases, which are written while the previous tile's last nest runs
    conv_configure(script, 0)
    script.set(STAGE_ENABLE, (1 << stages) - 1)

    # tile and first weights, before the first start
    script.mark("conv_load")
    for index, stage in enumerate(DATA_STAGES):
        script.write_lanes(stage, 0, conv_tile_rows(tile, index, stages))
    script.write_lanes(WEIGHT_STAGE, WEIGHT_BASES[0], conv_weight_rows(weights[0]))

    # idle units read a constant row so that their memory read word stays defined
    for stage in range(stages):
        if stage not in DATA_STAGES and stage != WEIGHT_STAGE:
            script.write_lanes(stage, 0xC0, [[0] * THREADS])

    script.mark("conv_run")
    script.start()
    for output in range(1, CONV_OUTPUTS):
        if output > 1:
            script.wait_taken(0x400)
        script.write_lanes(WEIGHT_STAGE, WEIGHT_BASES[output % 2], conv_weight_rows(weights[output]))
        if output > 1:
            conv_drain(script, output - 2)
        conv_configure(script, output)
        script.start()
    script.wait_taken(0x400)
    conv_drain(script, CONV_OUTPUTS - 2)
    script.wait_done(0x2000)
    script.mark("conv_end")
    conv_drain(script, CONV_OUTPUTS - 1)
    script.check_status()

    check_conv(script, tile, weights)
    return script


def check_conv(script, tile, weights):
    """Recompute the outputs directly, in the units' order of accumulation, and compare with the drained rows."""
    from operations import fma as fused
    taps = [(dy, dx, channel) for dy in range(3) for dx in range(3) for channel in range(CONV_CHANNELS)]
    for output in (CONV_OUTPUTS - 2, CONV_OUTPUTS - 1):
        for unit, (data_index, half) in enumerate(conv_layout(script.stages)):
            for y in range(CONV_ROWS):
                lanes = row_to_lanes(script.array.memory[unit][RESULT_BASE + CONV_ROWS * (output % 2) + y])
                for thread in range(THREADS):
                    x = 8 * data_index + 4 * (1 - half) + thread
                    total = 0
                    for dy, dx, channel in taps:
                        total = fused(tile[channel][y + dy][x + dx], weights[output][channel][dy][dx], 0, 0, total)
                    if total != lanes[thread]:
                        raise AssertionError("convolution output %d unit %d y %d lane %d" % (output, unit, y, thread))



# directed scenarios of the design review

def random_rows(rng, count):
    return [[rng.getrandbits(32) for _ in range(THREADS)] for _ in range(count)]


def registers_section(script):
    script.comment("shadow read-back, unmapped addresses and a stage at or above STAGE_COUNT")
    base = stage_base(1)
    masks = [(LOOP, 0xFFFF), (DELAY, 0xFF), (RADDR, 0xFFFFFF), (WADDR, 0x1FFFF),
             (opcfg_offset(2), 0x3FFFFFF), (imm_offset(2), 0xFFFFFFFF)]
    for offset, mask in masks:
        script.apbw(base + offset, 0xFFFFFFFF)
        script.written[base + offset] = mask
        script.array.register_write(base + offset, mask)
        script.apbr(base + offset, mask)
    script.apbw(STAGE_ENABLE, 0xFFFFFFFF)
    script.written[STAGE_ENABLE] = (1 << script.stages) - 1
    script.array.register_write(STAGE_ENABLE, (1 << script.stages) - 1)
    script.apbr(STAGE_ENABLE, (1 << script.stages) - 1)
    script.apbr(START, 0)
    for address in (0x018, 0x0FC, base + 0x18, base + 0x48):
        script.apbwe(address, 0x12345678)
    for stage in range(script.stages, 8):
        script.apbwe(stage_base(stage), 0x12345678)
        script.apbwe(stage_base(stage) + 0x10, 0x12345678)
    script.apbr(base + LOOP, 0xFFFF)
    script.apbr(IRQ_ENABLE, 0, 3)
    script.apbw(IRQ_ENABLE, 3)
    script.apbr(IRQ_ENABLE, 3, 3)
    script.apbw(IRQ_ENABLE, 0)


def reload_section(script, rng):
    script.comment("a row written twice reads back the second data, single beats and a burst")
    last = script.stages - 1
    script.write(last, 0x40, [(1 << 128) - 1])
    script.write(last, 0x40, [0x0123456789ABCDEF00FF00FF5A5A0000])
    script.read(last, 0x40, 1)
    script.write(last, 0x41, [(1 << 128) - 1] * 4)
    script.write(last, 0x41, [lanes_to_row(lanes) for lanes in random_rows(rng, 4)])
    script.read(last, 0x40, 5)
    script.write(last, 0x41, [0] * 2)
    script.read(last, 0x41, 2)


def rmw_distance_section(script, rng):
    script.comment("read-modify-write read again after 3 rotations (old value) and after 4 rotations (new value)")
    for stage, n0 in ((0, 3), (1, 4), (2, 5)):
        script.write_lanes(stage, 0x10, random_rows(rng, n0))
        threads = [(opcfg(IADD, 1, IMM_CODE, ZERO_CODE, add_sel=1, init0_sel=1, init1_sel=1, wb_mode=1), 1 << (8 * t))
                   for t in range(THREADS)]
        configure(script, stage, n0, 5, rbase=0x10, rstride0=1, threads=threads)
    script.set(STAGE_ENABLE, 0x7)
    script.start(allow=("within three",))
    script.wait_done(0x400)
    for stage, n0 in ((0, 3), (1, 4), (2, 5)):
        script.read(stage, 0x10, n0)


def write_back_modes_section(script, rng):
    script.comment("mixed thread write-back modes, read-modify-write and second base")
    for stage in range(script.stages):
        script.write_lanes(stage, 0x20, random_rows(rng, 6))
        script.write_lanes(stage, 0x30, random_rows(rng, 4))

    def thread(mode, imm):
        return opcfg(IADD, 1, IMM_CODE, ZERO_CODE, add_sel=1, init0_sel=1, init1_sel=1, wb_mode=mode), imm

    plans = {
        0: (0, [1, 0, 2, 3]),
        1: (1, [2, 1, 0, 3]),
        2: (1, [1, 0, 0, 0]),
        3: (1, [0, 1, 2, 1]),
        4: (0, [0, 3, 0, 3]),
        5: (0, [2, 2, 1, 0]),
    }
    for stage, (target, modes) in list(plans.items())[:script.stages]:
        threads = [thread(mode, 0x1000 * (stage + 1) + t + 1) for t, mode in enumerate(modes)]
        configure(script, stage, 3, 2, rbase=0x20, rstride0=1, rstride1=3, wbase=0x31, wstride1=2, target=target,
                  threads=threads)
    script.set(STAGE_ENABLE, (1 << script.stages) - 1)
    script.start()
    script.wait_done(0x400)
    for stage in range(script.stages):
        script.read(stage, 0x20, 6)
        script.read(stage, 0x30, 4)


def init_section(script, rng):
    script.comment("INIT0 and INIT1 addends with delays, and the own result in iteration 0")
    script.write_lanes(1, 0x50, random_rows(rng, 3))
    script.write_lanes(3, 0x50, [[float_to_bf16(rng.uniform(-2, 2)) << 16 | float_to_bf16(rng.uniform(-2, 2))
                                  for _ in range(THREADS)] for _ in range(10)])
    a1, a3 = memory_code(1, 1), memory_code(1, 3)
    threads = [
        (opcfg(IADD, a1, ZERO_CODE, IMM_CODE, add_sel=2, init0_sel=0, init1_sel=1, wb_mode=2), 0x100),
        (opcfg(FMA, a3, a3, IMM_CODE, 1, 0, add_sel=2, init0_sel=0, init1_sel=1, wb_mode=2), 0x3F800000),
        (opcfg(IADD, a1, ZERO_CODE, IMM_CODE, add_sel=2, init0_sel=0, init1_sel=2, wb_mode=2), 0x10000),
        (opcfg(SAD, a1, IMM_CODE, IMM_CODE, add_sel=2, init0_sel=0, init1_sel=3, wb_mode=2), 0x01020304),
    ]
    configure(script, 1, 3, 4, delay=3, rbase=0x50, rstride0=1, wbase=0x58, wstride1=1, target=1, threads=threads)
    b3 = memory_code(3, 3)
    threads = [
        (opcfg(FMA, b3, b3, ZERO_CODE, 0, 1, add_sel=2, init0_sel=t & 1, init1_sel=2 * (t >> 1) + 1, wb_mode=2 - (t == 3)),
         0) for t in range(THREADS)]
    configure(script, 3, 2, 5, delay=1, rbase=0x50, rstride0=1, rstride1=2, threads=threads)
    script.set(STAGE_ENABLE, 0x0A)
    script.start()
    script.wait_done(0x400)
    script.read(1, 0x58, 4)
    script.read(3, 0x50, 10)


def subset_section(script, rng):
    script.comment("stage subsets: disabled stages keep their memories and hold their result and memory words")
    for stage in range(script.stages):
        script.write_lanes(stage, 0x60, random_rows(rng, 10))
    for stage in range(script.stages):
        threads = [opcfg(XOR, 1, result_code(stage, (stage - 1) % script.stages), memory_code(stage, (stage - 1) % script.stages),
                         add_sel=0, wb_mode=1),
                   opcfg(PASS, result_code(stage, (stage - 2) % script.stages), wb_mode=1),
                   opcfg(PASS, memory_code(stage, (stage - 2) % script.stages), wb_mode=1),
                   opcfg(IADD, 1, memory_code(stage, (stage + 1) % script.stages), result_code(stage, (stage + 1) % script.stages),
                         add_sel=0, wb_mode=1)]
        configure(script, stage, 2, 2, rbase=0x60, rstride0=1, rstride1=2, wbase=0x68, wstride1=1, target=1,
                  threads=threads)
    # the second mask runs the first and the last stage alone, across the ring's wrap
    for mask in (0x1A, 1 | 1 << (script.stages - 1)):
        script.set(STAGE_ENABLE, mask)
        script.start()
        script.wait_done(0x400)
        for stage in range(script.stages):
            script.read(stage, 0x60, 10)
    script.comment("a nest with no enabled stage ends at once")
    script.set(STAGE_ENABLE, 0)
    script.start()
    script.wait_done(0x100)
    script.check_status()


def chain_section(script, rng):
    script.comment("two-stage chain: the memory word of stage 0 arrives 2k rotations ahead of its result, then stays")
    script.write_lanes(0, 0x70, random_rows(rng, 8))
    configure(script, 0, 1, 8, rbase=0x70, rstride1=1, threads=[opcfg(PASS, 1)] * 4)
    configure(script, 1, 1, 8, delay=2, rbase=0x70, wbase=0x78, wstride1=1, target=1,
              threads=[opcfg(PASS, result_code(1, 0), wb_mode=1), opcfg(PASS, memory_code(1, 0), wb_mode=1)] * 2)
    configure(script, 2, 1, 8, delay=4, rbase=0x70, wbase=0x78, wstride1=1, target=1,
              threads=[opcfg(PASS, result_code(2, 1), wb_mode=1), opcfg(PASS, memory_code(2, 0), wb_mode=1)] * 2)
    script.set(STAGE_ENABLE, 0x07)
    script.start()
    script.wait_done(0x400)
    script.read(1, 0x78, 8)
    script.read(2, 0x78, 8)


def every_stage_section(script, rng):
    script.comment("every stage: start delays of two and three rotations, the network addend after the first tap, "
                   "and read-modify-write that keeps the lanes of threads without write-back")
    stages = script.stages
    for stage in range(stages):
        script.write_lanes(stage, 0x90, random_rows(rng, 6))
    for stage in range(stages):
        threads = [
            (opcfg(IADD, 1, IMM_CODE, ZERO_CODE, add_sel=2, init0_sel=1, init1_sel=1, wb_mode=1), 0x100 * (stage + 1)),
            (opcfg(IADD, 1, ZERO_CODE, IMM_CODE, add_sel=0, init0_sel=1, init1_sel=1, wb_mode=1), 0x01000001 * (stage + 1)),
            (opcfg(XOR, 1, IMM_CODE, ZERO_CODE, wb_mode=0), 0xFFFFFFFF),
            (opcfg(ISUB, 1, IMM_CODE, ZERO_CODE, add_sel=2, init0_sel=1, init1_sel=1, wb_mode=2), 0x10 + stage),
        ]
        configure(script, stage, 3, 2, delay=2 + stage % 2, rbase=0x90, rstride0=1, rstride1=3, threads=threads)
    script.set(STAGE_ENABLE, (1 << stages) - 1)
    script.start()
    script.wait_done(0x400)
    for stage in range(stages):
        script.read(stage, 0x90, 6)


def shadow_section(script, rng):
    """Every shadow of the next nest is written while a long nest runs, then starts are held and refused."""
    stages = script.stages
    script.comment("every shadow written while a nest runs, a held start, and a refused second start")
    for stage in range(stages):
        script.write_lanes(stage, 0x00, [[float_to_bf16(rng.uniform(-1, 1)) << 16 | rng.getrandbits(16)
                                          for _ in range(THREADS)] for _ in range(32)])

    # long nest: 80 x 32 rotations, longer than the shadow writes below at about 130 cycles an access
    for stage in range(stages):
        threads = []
        for t in range(THREADS):
            if t & 1:
                threads.append((opcfg(FMA, 1, IMM_CODE, ZERO_CODE, 1, 1, add_sel=2, init0_sel=1, init1_sel=1, wb_mode=2),
                                0x3C003C00))
            else:
                threads.append((opcfg(IADD, 1, IMM_CODE, ZERO_CODE, add_sel=2, init0_sel=1, init1_sel=1, wb_mode=2),
                                stage * 16 + t))
        configure(script, stage, 32, 80, rstride0=1, wbase=0x80, wstride1=1, target=1, threads=threads)
    script.set(STAGE_ENABLE, (1 << stages) - 1)
    script.start()
    first_nests = script.nest_count
    first_line = len(script.lines)

    # second nest: every shadow changes
    for stage in range(stages):
        threads = []
        for t in range(THREADS):
            threads.append((opcfg([SAD, ISUB, XOR, FMA][t], memory_code(stage, (stage + 1) % stages), 1, IMM_CODE, t & 1, 1,
                                  add_sel=1 + (t == 0), init0_sel=0, init1_sel=3, wb_mode=1 if t == 0 else 3),
                            0x3F800000 + 0x10 * stage + t))
        configure(script, stage, 4, 3, delay=stage + 1, rbase=0x01, rstride0=2, rstride1=3,
                  wbase=0xD8 + 4 * stage, wstride1=1 + (stage & 1), target=1, threads=threads)
    script.set(STAGE_ENABLE, (1 << stages) - 1 - 2)
    changed = {int(line.split()[1], 16) for line in script.lines[first_line:] if line.startswith("APBW")}
    every = {STAGE_ENABLE} | {stage_base(stage) + offset for stage in range(stages)
                              for offset in [LOOP, DELAY, RADDR, WADDR] + [opcfg_offset(t) for t in range(THREADS)]
                              + [imm_offset(t) for t in range(THREADS)]}
    if changed != every:
        raise AssertionError("shadows not rewritten: %s" % sorted(every - changed))
    script.apbr(STATUS, 1, 3)
    script.start()
    script.apbr(STATUS, 3, 3)
    script.refused_start()
    script.apbr(IRQ, 2, 2)
    script.apbr(STATUS, 3, 3)
    script.apbw(IRQ_ENABLE, 2)
    script.emit("WAITIRQ 20")
    script.apbw(IRQ, 2)
    script.apbr(IRQ, 0, 2)
    script.apbw(IRQ_ENABLE, 0)
    script.wait_taken(0x200)
    script.wait_done(0x800)
    script.check_status()
    if script.nest_count != first_nests + 1:
        raise AssertionError("nest count")
    for stage in range(stages):
        script.read(stage, 0x80, 80)
    for stage in range(stages):
        if stage != 1:
            for i1 in range(3):
                script.read(stage, 0xD8 + 4 * stage + i1 * (1 + (stage & 1)), 1)


def build_review():
    script = Script("directed scenarios: registers, reload, read-modify-write distance, write-back modes, INIT1, subsets, chain",
                    STAGES)
    rng = random.Random(0x5EED)
    script.mark("registers")
    registers_section(script)
    script.mark("reload")
    reload_section(script, rng)
    script.mark("rmw_distance")
    rmw_distance_section(script, rng)
    script.check_status()
    script.clear_irq()
    script.mark("write_back_modes")
    write_back_modes_section(script, rng)
    script.mark("init")
    init_section(script, rng)
    script.mark("subsets")
    subset_section(script, rng)
    script.mark("chain")
    chain_section(script, rng)

    # the five-stage files stay as released, so this section is written for six stages only
    if script.stages > 5:
        script.mark("every_stage")
        every_stage_section(script, rng)
    script.mark("review_done")
    return script


def build_shadows():
    script = Script("every shadow written while a nest runs, with held and refused starts", STAGES)
    rng = random.Random(0x5AD0)
    script.mark("shadows")
    shadow_section(script, rng)
    script.mark("shadows_done")
    return script


def main():
    global STAGES, CONV_OUTPUTS
    parser = argparse.ArgumentParser()
    parser.add_argument("--stages", type=int, default=STAGES)
    parser.add_argument("--output", help="folder of the command files (default tests/cases for five stages, tests/cases_s6 for six)")
    parser.add_argument("--channels", type=int, default=CONV_OUTPUTS)
    arguments = parser.parse_args()

    # the directed nests use stages 0 to 4, and the convolution has three data stages for at most six units
    if not 5 <= arguments.stages <= 6:
        parser.error("the cases are written for 5 or 6 stages")
    if arguments.channels < 2:
        parser.error("the convolution needs at least two output channels")
    STAGES = arguments.stages
    CONV_OUTPUTS = arguments.channels
    output = arguments.output or os.path.join(CASES, "cases" if STAGES == 5 else "cases_s%d" % STAGES)
    os.makedirs(output, exist_ok=True)
    for name, builder in (("ops", build_ops), ("conv", build_conv), ("review", build_review), ("shadows", build_shadows)):
        script = builder()
        if operations.tiny_window_hits:
            raise AssertionError("a result lies just below 2^-126, where the flush depends on tininess detection")
        script.finish(os.path.join(output, name + ".txt"))
        print("%s: %d lines, %d nests" % (name, len(script.lines), script.nest_count))


if __name__ == "__main__":
    main()
