# ============================================================================
# hme_ref.py   Transaction-level reference model of the engine
# ============================================================================

from dataclasses import dataclass
from typing import NamedTuple

CRC32C_POLY_REFLECTED = 0x82F63B78
BLOCK_BITS = 512
BANKS = 8
BUCKETS = 128
POSITION_BITS = 9


# ============================================================================
# Hash
# ============================================================================

def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ CRC32C_POLY_REFLECTED
            else:
                crc >>= 1
    return crc ^ 0xFFFFFFFF


def block_bytes(block):
    # Pixel (r,c) sits at bits [8*(8r+c) +: 8], so raster order is little-endian.
    return block.to_bytes(BLOCK_BITS // 8, "little")


def block_crc(block):
    return crc32c(block_bytes(block))


def tag_bits(ways):
    if ways not in (8, 16):
        raise ValueError(f"WAYS must be 16 or 8, not {ways}")
    return min(22, BLOCK_BITS // ways - 18)


def split_hash(hash_value, ways=16):
    bank = hash_value & 0x7
    bucket = (hash_value >> 3) & 0x7F
    tag = (hash_value >> 10) & ((1 << tag_bits(ways)) - 1)
    return bank, bucket, tag


# ============================================================================
# Transactions
# ============================================================================

class Insert(NamedTuple):
    bucket: int
    tag: int
    x: int
    y: int


CLEAR = "clear"


@dataclass(frozen=True)
class Settings:
    x0: int = 0
    x1: int = 512
    y0: int = 0
    y1: int = 512
    sb128: bool = False


@dataclass(frozen=True)
class Probe:
    bucket: int
    tag: int
    x: int
    y: int
    cu_x: int
    cu_y: int
    cu_w: int
    cu_h: int
    pred_x: int = 0
    pred_y: int = 0


class Candidate(NamedTuple):
    vx: int
    vy: int
    cost: int


# ============================================================================
# Bank table
# ============================================================================

class Bank:
    def __init__(self, ways=16):
        self.ways = ways
        self.tag_mask = (1 << tag_bits(ways)) - 1
        self.entries = [[None] * ways for _ in range(BUCKETS)]
        self.clear()

    def clear(self):
        self.pointer = [0] * BUCKETS
        self.full = [False] * BUCKETS

    def insert(self, bucket, tag, x, y):
        way = self.pointer[bucket]
        self.entries[bucket][way] = (x, y, tag & self.tag_mask)
        self.pointer[bucket] = (way + 1) % self.ways
        if self.pointer[bucket] == 0:
            self.full[bucket] = True

    def apply(self, item):
        if item == CLEAR:
            self.clear()
        else:
            self.insert(*item)

    def valid_ways(self, bucket):
        """(age, x, y, tag) of every valid way, newest first."""
        pointer = self.pointer[bucket]
        count = self.ways if self.full[bucket] else pointer
        result = []
        for age in range(count):
            way = (pointer - 1 - age) % self.ways
            x, y, tag = self.entries[bucket][way]
            result.append((age, x, y, tag))
        return result


# ============================================================================
# Valid-region filter
# ============================================================================

def in_valid_region(cu_x, cu_y, cu_w, cu_h, vx, vy, settings):
    block_x = cu_x + vx
    block_y = cu_y + vy

    # Tile
    if block_x < settings.x0 or block_y < settings.y0:
        return False
    if block_x + cu_w > settings.x1 or block_y + cu_h > settings.y1:
        return False

    # Superblock terms
    sb_size = 16 if settings.sb128 else 8
    gradient = 6 if settings.sb128 else 5
    act_row = cu_y // sb_size
    act_col = cu_x // 8
    src_row = (block_y + cu_h - 1) // sb_size
    src_col = (block_x + cu_w - 1) // 8
    columns = (settings.x1 - settings.x0 - 1) // 8 + 1
    active_sb64 = act_row * columns + act_col
    src_sb64 = src_row * columns + src_col

    # Delay
    if not src_sb64 < active_sb64 - 4:
        return False

    # Wavefront
    if src_row > act_row:
        return False
    return src_col < act_col - 4 + gradient * (act_row - src_row)


def vector_cost(vx, vy, pred_x, pred_y):
    return abs(vx - pred_x) + abs(vy - pred_y)


# ============================================================================
# Probe
# ============================================================================

def probe(bank, request, settings=Settings()):
    """Best four kept candidates, by cost and then newer first."""
    ranked = []
    for age, x, y, tag in bank.valid_ways(request.bucket):
        if tag != request.tag & bank.tag_mask:
            continue
        vx = x - request.x
        vy = y - request.y
        if not in_valid_region(request.cu_x, request.cu_y, request.cu_w,
                               request.cu_h, vx, vy, settings):
            continue
        cost = vector_cost(vx, vy, request.pred_x, request.pred_y)
        ranked.append((cost, age, Candidate(vx, vy, cost)))
    ranked.sort()
    return tuple(candidate for _, _, candidate in ranked[:4])


# ============================================================================
# Prefix rule at the top ports
# ============================================================================

def acceptable_results(stream, request, lower, upper, settings=Settings(),
                       ways=16):
    """Every result that a probe may give after seeing stream[:n], lower <= n <= upper.

    The stream is the bank's own sequence of Insert items and CLEAR markers.
    The lower bound counts the items of CUs before the probe's CU, and the
    upper bound the items dispatched before the probe reached its bank.
    """
    if not 0 <= lower <= upper <= len(stream):
        raise ValueError(f"bad prefix bounds {lower}..{upper} of {len(stream)}")
    bank = Bank(ways)
    for item in stream[:lower]:
        bank.apply(item)
    results = {probe(bank, request, settings)}
    for item in stream[lower:upper]:
        bank.apply(item)
        results.add(probe(bank, request, settings))
    return results
