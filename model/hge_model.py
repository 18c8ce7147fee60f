# Andermatt-HGE reference model

from dataclasses import dataclass

NUM_LEVELS = 16
NUM_SLICES = 4
NUM_BANKS = 8
TABLE_WORDS = 256
SLOT_WORDS = 64
HASH_PRIME_Y = 433
HASH_PRIME_Z = 1941
HASH_LOG_MIN = 3
DENSE_SCALE_MAX = 3

REG_ID = 0x000
REG_STATUS = 0x004
REG_MBIST_STATUS = 0x010
REG_MBIST_FAIL0 = 0x014
REG_MBIST_FAIL1 = 0x018
REG_LEVEL_CFG = 0x100

OKAY = 0
ERROR = 1


@dataclass(frozen=True)
class Part:
    name: str
    word_entries: int
    hash_log_max: int
    id_value: int
    idcode_value: int

    @property
    def word_bits(self):
        return 16 * self.word_entries

    @property
    def lane_bits(self):
        return self.word_entries.bit_length() - 1

    @property
    def table_beats(self):
        return NUM_LEVELS * NUM_BANKS * SLOT_WORDS * self.word_bits // 128

    @property
    def tbl_addr_bits(self):
        return self.table_beats.bit_length() - 1


# The base part packs four entries into a 64-bit bank word and loads a pair of banks with each beat. The large part
# packs eight entries into a 128-bit word and loads one bank with each beat.
BASE = Part("base", 4, 11, 0x48470002, 0x24847001)
LARGE = Part("large", 8, 12, 0x48480003, 0x34848001)
PARTS = {part.name: part for part in (BASE, LARGE)}


@dataclass(frozen=True)
class LevelConfig:
    scale: int
    dense: bool
    hash_log: int

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xF, bool(word >> 8 & 1), word >> 16 & 0xF)

    @classmethod
    def at_reset(cls, level, part=BASE):
        return cls(level, level < 4, part.hash_log_max)

    def word(self):
        return self.scale | int(self.dense) << 8 | self.hash_log << 16

    def allowed(self, part=BASE):
        if not HASH_LOG_MIN <= self.hash_log <= part.hash_log_max:
            return False
        return not (self.dense and self.scale > DENSE_SCALE_MAX)


def reset_configs(part=BASE):
    return [LevelConfig.at_reset(level, part) for level in range(NUM_LEVELS)]


def scale_coordinate(coordinate, scale):
    corner = coordinate >> (16 - scale)
    fraction = (coordinate << scale) >> 8 & 0xFF
    return corner, fraction


def bank_of(vx, vy, vz):
    return (vz & 1) << 2 | (vy & 1) << 1 | (vx & 1)


def entry_index(vx, vy, vz, config):
    hx, hy, hz = vx >> 1, vy >> 1, vz >> 1
    if config.dense:
        side = ((1 << config.scale) >> 1) + 1
        return hx + side * (hy + side * hz)
    mask = (1 << (config.hash_log - 3)) - 1
    return (hx ^ HASH_PRIME_Y * hy ^ HASH_PRIME_Z * hz) & mask


def locate(level, vx, vy, vz, config, part=BASE):
    """(slice, bank, SRAM address, entry) of one vertex of a level."""
    index = entry_index(vx, vy, vz, config)
    address = (level // NUM_SLICES) << 6 | (index >> part.lane_bits & 0x3F)
    return level % NUM_SLICES, bank_of(vx, vy, vz), address, index & part.word_entries - 1


def signed8(value):
    return value - 256 if value & 0x80 else value


class Tables:
    """The 32 level-table SRAMs, four slices of eight banks of 256 words."""

    def __init__(self, fill=0, part=BASE):
        self.part = part
        self.words = [[[fill] * TABLE_WORDS for _ in range(NUM_BANKS)] for _ in range(NUM_SLICES)]

    def load_beat(self, tbl_addr, tbl_data):
        level, word = tbl_addr >> (self.part.tbl_addr_bits - 4) & 0xF, tbl_addr & 0x3F
        address = (level // NUM_SLICES) << 6 | word
        banks = self.words[level % NUM_SLICES]
        if self.part.word_bits == 128:
            banks[tbl_addr >> 6 & 7][address] = tbl_data & (1 << 128) - 1
            return
        pair = tbl_addr >> 6 & 3
        banks[2 * pair][address] = tbl_data & (1 << 64) - 1
        banks[2 * pair + 1][address] = tbl_data >> 64 & (1 << 64) - 1

    def entry(self, slice_index, bank, address, lane):
        bits = self.words[slice_index][bank][address] >> 16 * lane & 0xFFFF
        return signed8(bits & 0xFF), signed8(bits >> 8)


def round_q88(total):
    return (total + (1 << 15)) >> 16


def level_features(tables, level, config, x, y, z):
    """Both Q8.8 features of one level for one sample, as signed integers."""
    corners, weights = [], []
    for coordinate in (x, y, z):
        corner, fraction = scale_coordinate(coordinate, config.scale)
        corners.append(corner)
        weights.append((256 - fraction, fraction))
    totals = [0, 0]
    for dz in (0, 1):
        for dy in (0, 1):
            for dx in (0, 1):
                vertex = (corners[0] + dx, corners[1] + dy, corners[2] + dz)
                weight = weights[0][dx] * weights[1][dy] * weights[2][dz]
                features = tables.entry(*locate(level, *vertex, config, tables.part))
                totals[0] += weight * features[0]
                totals[1] += weight * features[1]
    return round_q88(totals[0]), round_q88(totals[1])


def encode(tables, configs, x, y, z):
    """The 512-bit feature vector of one sample."""
    vector = 0
    for level in range(NUM_LEVELS):
        for feature, value in enumerate(level_features(tables, level, configs[level], x, y, z)):
            vector |= (value & 0xFFFF) << (32 * level + 16 * feature)
    return vector


class Registers:
    """The AHB-Lite register map as software sees it, with the core out of reset."""

    def __init__(self, part=BASE):
        self.part = part
        self.configs = reset_configs(part)
        self.core_ready = True
        self.mbist_status = 0
        self.mbist_fail = 0

    def _core(self, address):
        return address in (REG_MBIST_STATUS, REG_MBIST_FAIL0, REG_MBIST_FAIL1) or self._level(address) is not None

    @staticmethod
    def _level(address):
        if REG_LEVEL_CFG <= address < REG_LEVEL_CFG + 4 * NUM_LEVELS and address % 4 == 0:
            return (address - REG_LEVEL_CFG) // 4
        return None

    def read(self, address, size=2):
        aligned = size == 0 or (size == 1 and not address & 1) or (size == 2 and not address & 3)
        if not aligned:
            return ERROR, 0

        # Answer a byte or halfword read with the whole word
        address &= ~3
        if address == REG_ID:
            return OKAY, self.part.id_value
        if address == REG_STATUS:
            return OKAY, int(self.core_ready)
        if not self._core(address):
            return ERROR, 0
        if not self.core_ready:
            return ERROR, 0
        if address == REG_MBIST_STATUS:
            return OKAY, self.mbist_status
        if address == REG_MBIST_FAIL0:
            return OKAY, self.mbist_fail & 0xFFFFFFFF
        if address == REG_MBIST_FAIL1:
            return OKAY, self.mbist_fail >> 32 & 0xFF
        return OKAY, self.configs[self._level(address)].word()

    def write(self, address, data, size=2):
        level = self._level(address)
        if size != 2 or address & 3 or level is None or not self.core_ready:
            return ERROR
        config = LevelConfig.from_word(data)
        if not config.allowed(self.part):
            return ERROR
        self.configs[level] = config
        return OKAY
