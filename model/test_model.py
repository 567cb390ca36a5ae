import os
import random
import struct
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from operations import decode_bf16, decode_fp32, execute, fma, FMA, IADD, ISUB, SHL, SHR, SRA, SAD, PASS
from array_model import Array, STAGE_ENABLE, stage_base, opcfg, LOOP, RADDR, WADDR, DELAY, lanes_to_row

ONE = 0x3F80
TWO = 0x4000


class FusedMultiplyAdd(unittest.TestCase):
    def check(self, a, b, c, expected, half_a=0, half_b=0):
        self.assertEqual(fma(a, b, half_a, half_b, c), expected, "%04x * %04x + %08x" % (a, b, c))

    def test_exact(self):
        self.check(0x3FC0, TWO, 0x3E800000, 0x40500000)

    def test_half_select(self):
        self.check(0x3FC0 << 16 | 0x1234, 0x5678 << 16 | TWO, 0x3E800000, 0x40500000, half_a=1, half_b=0)

    def test_ties_to_even(self):
        self.check(0x3380, ONE, 0x3F800000, 0x3F800000)
        self.check(0x3380, ONE, 0x3F800001, 0x3F800002)
        self.check(0x3381, ONE, 0x3F800000, 0x3F800001)

    def test_single_rounding(self):
        self.check(0x3FFF, 0x3FFF, 0x4B800000, 0x4B800002)
        self.check(0x3F81, 0x3F81, 0xBF820000, 0x38800000)

    def test_zero_signs(self):
        self.check(0x8000, ONE, 0x80000000, 0x80000000)
        self.check(0x8000, ONE, 0x00000000, 0x00000000)
        self.check(0x0000, 0xBF80, 0x80000000, 0x80000000)
        self.check(ONE, ONE, 0xBF800000, 0x00000000)
        self.check(0xBF80, ONE, 0x3F800000, 0x00000000)

    def test_flush_inputs(self):
        self.check(0x0001, ONE, 0x80000000, 0x00000000)
        self.check(0x8001, ONE, 0x80000000, 0x80000000)
        self.check(0x0000, ONE, 0x00000001, 0x00000000)
        self.check(0x0000, ONE, 0x807FFFFF, 0x00000000)
        self.check(ONE, ONE, 0x00400000, 0x3F800000)

    def test_flush_results(self):
        self.check(0x1F80, 0x2000, 0x00000000, 0x00000000)
        self.check(0x9F80, 0x2000, 0x00000000, 0x80000000)
        self.check(0x2000, 0x2000, 0x00000000, 0x00800000)
        self.check(0x2000, 0xA000, 0x01000000, 0x00800000)

    def test_nan(self):
        self.check(0x7FC1, ONE, 0x3F800000, 0x7FC00000)
        self.check(ONE, 0xFF81, 0x3F800000, 0x7FC00000)
        self.check(ONE, ONE, 0x7F800001, 0x7FC00000)
        self.check(0x7F80, 0x0000, 0x3F800000, 0x7FC00000)
        self.check(0x0001, 0xFF80, 0x3F800000, 0x7FC00000)
        self.check(0x7F80, ONE, 0xFF800000, 0x7FC00000)

    def test_infinity(self):
        self.check(0x7F80, ONE, 0x3F800000, 0x7F800000)
        self.check(0xFF80, ONE, 0x40A00000, 0xFF800000)
        self.check(ONE, ONE, 0xFF800000, 0xFF800000)
        self.check(0x7F80, 0x7F80, 0x7F800000, 0x7F800000)

    def test_overflow(self):
        self.check(0x7F7F, TWO, 0x00000000, 0x7F800000)
        self.check(0xFF7F, TWO, 0x00000000, 0xFF800000)
        self.check(0x7300, ONE, 0x7F7FFFFF, 0x7F800000)
        self.check(0x7280, ONE, 0x7F7FFFFF, 0x7F7FFFFF)


class RoundingAgainstHost(unittest.TestCase):
    def test_random_sums(self):
        # where the exact sum fits a double, the host's conversion to single gives the same nearest-even result
        rng = random.Random(7)
        compared = 0
        for _ in range(20000):
            a = rng.getrandbits(1) << 15 | rng.randrange(100, 160) << 7 | rng.getrandbits(7)
            b = rng.getrandbits(1) << 15 | rng.randrange(100, 160) << 7 | rng.getrandbits(7)
            c = rng.getrandbits(1) << 31 | rng.randrange(90, 170) << 23 | rng.getrandbits(23)
            exact = decode_bf16(a).signed() * decode_bf16(b).signed() + decode_fp32(c).signed()
            if exact == 0 or Fraction(float(exact)) != exact:
                continue
            expected = struct.unpack("<I", struct.pack("<f", float(exact)))[0]
            self.assertEqual(fma(a, b, 0, 0, c), expected)
            compared += 1
        self.assertGreater(compared, 5000)


class IntegerOperations(unittest.TestCase):
    def test_values(self):
        self.assertEqual(execute(IADD, 0xFFFFFFFF, 1, 0), 0)
        self.assertEqual(execute(IADD, 1, 2, 0xFFFFFFFF), 2)
        self.assertEqual(execute(ISUB, 0, 1, 5), 4)
        self.assertEqual(execute(SHL, 3, 33, 0), 6)
        self.assertEqual(execute(SHR, 0x80000000, 31, 0), 1)
        self.assertEqual(execute(SRA, 0x80000000, 31, 0), 0xFFFFFFFF)
        self.assertEqual(execute(SRA, 0x40000000, 0x1E, 0), 1)
        self.assertEqual(execute(SAD, 0x00FF0010, 0xFF000020, 7), 0x215)
        self.assertEqual(execute(SAD, 0xFFFFFFFF, 0, 0xFFFFFFFF), 0x3FB)
        self.assertEqual(execute(PASS, 0x12345678, 5, 9), 0x12345678)
        for op in range(11, 16):
            self.assertEqual(execute(op, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF), 0)


def configure(array, stage, loop0, loop1, raddr=0, waddr=0, delay=0, threads=()):
    base = stage_base(stage)
    array.register_write(base + LOOP, (loop0 - 1) | (loop1 - 1) << 8)
    array.register_write(base + RADDR, raddr)
    array.register_write(base + WADDR, waddr)
    array.register_write(base + DELAY, delay)
    for thread, word in enumerate(threads):
        array.register_write(base + 0x10 + 0x10 * thread, word)


class ArrayNests(unittest.TestCase):
    def test_accumulate_with_init(self):
        array = Array(6)
        for row in range(3):
            array.axi_write(0, row, lanes_to_row([row + 1, 10 * (row + 1), 100, 1000]))
        word = opcfg(IADD, src_a=1, add_sel=2, init0_sel=1, init1_sel=1, wb_mode=2)
        configure(array, 0, 3, 2, raddr=0x0100, waddr=0x10180, threads=[word] * 4)
        array.register_write(STAGE_ENABLE, 1)
        array.start()
        self.assertEqual(array.memory[0][0x80], lanes_to_row([6, 60, 300, 3000]))
        self.assertEqual(array.memory[0][0x81], lanes_to_row([6, 60, 300, 3000]))

    def test_read_modify_write_distance(self):
        array = Array(6)
        for row in range(4):
            array.axi_write(0, row, lanes_to_row([0, 0, 0, 0]))
            array.axi_write(1, row, lanes_to_row([0, 0, 0, 0]))
        word = opcfg(IADD, src_a=1, src_b=14, add_sel=1, wb_mode=1)
        imm = [1, 1, 1, 1]
        configure(array, 0, 3, 4, raddr=0x0100, threads=[word] * 4)
        configure(array, 1, 4, 4, raddr=0x0100, threads=[word] * 4)
        for stage in range(2):
            for thread in range(4):
                array.register_write(stage_base(stage) + 0x14 + 0x10 * thread, imm[thread])
        array.register_write(STAGE_ENABLE, 3)
        nest = array.start()
        self.assertEqual(array.memory[0][0], lanes_to_row([2] * 4))
        self.assertEqual(array.memory[1][0], lanes_to_row([4] * 4))
        self.assertTrue(any("within three" in flag for flag in nest.flags))

    def test_chain_sees_memory_ahead(self):
        array = Array(6)
        for row in range(8):
            array.axi_write(0, row, lanes_to_row([row] * 4))
        configure(array, 0, 1, 4, raddr=0x010000, threads=[opcfg(PASS, src_a=1)] * 4)
        configure(array, 1, 1, 4, raddr=0, waddr=0x10180, delay=2,
                  threads=[opcfg(PASS, src_a=2, wb_mode=1), opcfg(PASS, src_a=3, wb_mode=1)] * 2)
        array.register_write(STAGE_ENABLE, 3)
        array.start()
        for iteration in range(4):
            stale = min(iteration + 2, 3)
            self.assertEqual(array.memory[1][0x80 + iteration], lanes_to_row([iteration, stale, iteration, stale]))


if __name__ == "__main__":
    unittest.main()
