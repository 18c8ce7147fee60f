# Reference model self-test

import unittest

from hge_model import (ERROR, LARGE, OKAY, REG_LEVEL_CFG, LevelConfig, Registers, Tables, bank_of, encode, entry_index,
                       level_features, locate, reset_configs, round_q88, scale_coordinate)

DENSE3 = LevelConfig(3, True, 11)
HASHED11 = LevelConfig(5, False, 11)


class Scaler(unittest.TestCase):

    def test_scale_zero_keeps_high_byte(self):
        self.assertEqual(scale_coordinate(0x1234, 0), (0, 0x12))

    def test_scale_four(self):
        self.assertEqual(scale_coordinate(0x1234, 4), (1, 0x23))

    def test_scale_fifteen(self):
        self.assertEqual(scale_coordinate(0xFFFF, 15), (0x7FFF, 0x80))
        self.assertEqual(scale_coordinate(0xFFFE, 15), (0x7FFF, 0x00))


class Index(unittest.TestCase):

    def test_dense_far_corner(self):
        self.assertEqual(entry_index(8, 8, 8, DENSE3), 124)
        self.assertEqual(locate(2, 8, 8, 8, DENSE3), (2, 0, 31, 0))

    def test_dense_scale_zero(self):
        config = LevelConfig(0, True, 11)
        self.assertEqual([entry_index(x, y, z, config) for x in (0, 1) for y in (0, 1) for z in (0, 1)], [0] * 8)

    def test_hashed(self):
        # 1 ^ 866 ^ 5823 = 0x15DC, so j = 0xDC
        self.assertEqual(entry_index(3, 5, 7, HASHED11), 0xDC)
        self.assertEqual(locate(13, 3, 5, 7, HASHED11), (1, 7, 3 << 6 | 55, 0))

    def test_hashed_smallest_table(self):
        self.assertEqual(entry_index(3, 5, 7, LevelConfig(5, False, 3)), 0)
        self.assertEqual(entry_index(3, 5, 7, LevelConfig(5, False, 5)), 0xDC & 3)

    def test_corners_in_eight_banks(self):
        banks = {bank_of(6 + dx, 2 + dy, 4 + dz) for dx in (0, 1) for dy in (0, 1) for dz in (0, 1)}
        self.assertEqual(banks, set(range(8)))


class Rounding(unittest.TestCase):

    def test_half_rounds_up(self):
        self.assertEqual(round_q88(1 << 15), 1)
        self.assertEqual(round_q88((1 << 15) - 1), 0)

    def test_negative_shift_is_arithmetic(self):
        self.assertEqual(round_q88(-(1 << 15)), 0)
        self.assertEqual(round_q88(-(1 << 15) - 1), -1)

    def test_extremes(self):
        self.assertEqual(round_q88(-128 << 24), -32768)
        self.assertEqual(round_q88(127 << 24), 127 << 8)


class Interpolation(unittest.TestCase):

    def setUp(self):
        self.tables = Tables()

    def test_uniform_table_gives_its_value(self):
        # every entry holds feature 0 = 1 and feature 1 = -2
        word = 0
        for lane in range(4):
            word |= 0xFE01 << 16 * lane
        self.tables = Tables(word)
        self.assertEqual(level_features(self.tables, 7, HASHED11, 0x1357, 0x9BDF, 0x2468), (256, -512))

    def test_one_corner_at_midpoint(self):
        # Corner (0, 0, 0) of a dense level with s = 1 holds 127, and f = 128 on every axis, so its weight is 2^21.
        config = LevelConfig(1, True, 11)
        self.tables.words[1][0][0] = 127
        self.assertEqual(level_features(self.tables, 1, config, 0x4000, 0x4000, 0x4000), (127 * 32, 0))

    def test_vector_placement(self):
        self.tables.words[3][0][0] = 0x7F00
        configs = [LevelConfig(0, True, 11)] * 16
        vector = encode(self.tables, configs, 0, 0, 0)
        self.assertEqual(vector, (127 << 8) << (32 * 3 + 16))


class TableLoad(unittest.TestCase):

    def test_beat_map(self):
        tables = Tables()
        tables.load_beat(5 << 8 | 2 << 6 | 17, 0xAAAA << 64 | 0x5555)
        self.assertEqual(tables.words[1][4][81], 0x5555)
        self.assertEqual(tables.words[1][5][81], 0xAAAA)


class LargePart(unittest.TestCase):

    def test_sizes(self):
        self.assertEqual((LARGE.word_bits, LARGE.table_beats, LARGE.tbl_addr_bits), (128, 8192, 13))

    def test_word_and_lane(self):
        # 3 ^ 433·6 ^ 1941·5 = 0x2FCC, so j = 0x1CC at t = 12: word 0x39, lane 4
        config = LevelConfig(5, False, 12)
        self.assertEqual(entry_index(6, 12, 10, config), 0x1CC)
        self.assertEqual(locate(9, 6, 12, 10, config, LARGE), (1, 0, 2 << 6 | 0x39, 4))
        self.assertEqual(locate(9, 6, 12, 10, LevelConfig(5, False, 11), LARGE), (1, 0, 2 << 6 | 0x19, 4))

    def test_beat_map(self):
        tables = Tables(part=LARGE)
        tables.load_beat(6 << 9 | 5 << 6 | 40, 0x1234 << 112 | 0x5678)
        self.assertEqual(tables.words[2][5][1 << 6 | 40], 0x1234 << 112 | 0x5678)
        self.assertEqual(tables.entry(2, 5, 1 << 6 | 40, 7), (0x34, 0x12))
        self.assertEqual(tables.entry(2, 5, 1 << 6 | 40, 0), (0x78, 0x56))

    def test_reset_hash_size(self):
        self.assertTrue(all(config.hash_log == 12 for config in reset_configs(LARGE)))

    def test_registers(self):
        registers = Registers(LARGE)
        address = REG_LEVEL_CFG + 4 * 7
        self.assertEqual(registers.read(0x000), (OKAY, 0x48480003))
        self.assertEqual(registers.write(address, 0x0C0009), OKAY)
        self.assertEqual(registers.write(address, 0x0D0009), ERROR)
        self.assertEqual(registers.write(address, 0x0C0104), ERROR)
        self.assertEqual(registers.read(address), (OKAY, 0x0C0009))


class RegisterMap(unittest.TestCase):

    def setUp(self):
        self.registers = Registers()

    def test_reset_values(self):
        self.assertEqual(self.registers.read(REG_LEVEL_CFG), (OKAY, 0x0B0100))
        self.assertEqual(self.registers.read(REG_LEVEL_CFG + 4 * 9), (OKAY, 0x0B0009))
        self.assertEqual(self.registers.read(0x000), (OKAY, 0x48470002))

    def test_range_checks(self):
        address = REG_LEVEL_CFG + 8
        self.assertEqual(self.registers.write(address, 0x0B0104), ERROR)
        self.assertEqual(self.registers.write(address, 0x020000), ERROR)
        self.assertEqual(self.registers.write(address, 0x0C0000), ERROR)
        self.assertEqual(self.registers.read(address), (OKAY, 0x0B0102))
        self.assertEqual(self.registers.write(address, 0x03010F & ~0x100), OKAY)
        self.assertEqual(self.registers.read(address), (OKAY, 0x03000F))

    def test_access_errors(self):
        self.assertEqual(self.registers.read(0x102), (ERROR, 0))
        self.assertEqual(self.registers.read(0x101, size=1), (ERROR, 0))
        self.assertEqual(self.registers.read(0x100, size=3), (ERROR, 0))
        self.assertEqual(self.registers.write(0x100, 0x0B0100, size=1), ERROR)
        self.assertEqual(self.registers.write(0x000, 0), ERROR)
        self.assertEqual(self.registers.read(0x200), (ERROR, 0))
        self.registers.core_ready = False
        self.assertEqual(self.registers.read(0x004), (OKAY, 0))
        self.assertEqual(self.registers.read(0x010), (ERROR, 0))
        self.assertEqual(self.registers.read(0x012, size=1), (ERROR, 0))

    def test_narrow_reads(self):
        self.registers.mbist_fail = 0x12_3456789A
        for base, word in ((0x000, 0x48470002), (0x004, 1), (0x014, 0x3456789A), (0x018, 0x12),
                           (REG_LEVEL_CFG + 4 * 5, 0x0B0005)):
            for offset in range(4):
                self.assertEqual(self.registers.read(base + offset, size=0), (OKAY, word))
            for offset in (0, 2):
                self.assertEqual(self.registers.read(base + offset, size=1), (OKAY, word))


if __name__ == "__main__":
    unittest.main(verbosity=2)
