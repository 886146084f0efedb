# ============================================================================
# test_hme_ref.py   Unit tests of the reference model
# ============================================================================

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402
import hme_ref  # noqa: E402
from hme_ref import Bank, Candidate, CLEAR, Insert, Probe, Settings  # noqa: E402


# ============================================================================
# Hash
# ============================================================================

def test_crc32c_check_value():
    assert hme_ref.crc32c(b"123456789") == 0xE3069283


def test_crc32c_iscsi_vectors():
    # RFC 3720, appendix B.4
    assert hme_ref.crc32c(bytes(32)) == 0x8A9136AA
    assert hme_ref.crc32c(b"\xff" * 32) == 0x62A8AB43
    assert hme_ref.crc32c(bytes(range(32))) == 0x46DD794E


def test_block_raster_order():
    block = sum((8 * row + column) << (8 * (8 * row + column))
                for row in range(8) for column in range(8))
    assert hme_ref.block_bytes(block) == bytes(range(64))
    assert hme_ref.block_crc(block) == hme_ref.crc32c(bytes(range(64)))


def test_hash_split():
    assert hme_ref.tag_bits(16) == 14
    assert hme_ref.tag_bits(8) == 22
    hash_value = 0xDEADBEEF
    assert hme_ref.split_hash(hash_value, 16) == (0x7, 0x5D, 0x2B6F)
    assert hme_ref.split_hash(hash_value, 8) == (0x7, 0x5D, 0x37AB6F)
    with pytest.raises(ValueError):
        hme_ref.tag_bits(12)


# ============================================================================
# Filter
# ============================================================================

FULL = Settings()

# (keep, settings, cu_x, cu_y, cu_w, cu_h, vx, vy)
FILTER_CASES = [
    # Review case DR-08 and its 8x8 lane block
    (False, FULL, 0, 8, 2, 2, -1, -8),
    (True,  FULL, 1, 9, 1, 1, -1, -8),

    # Same superblock row, delay of four 64-pixel columns
    (True,  FULL, 80, 40, 1, 1, -33, 0),
    (False, FULL, 80, 40, 1, 1, -32, 0),

    # One row up, G = 5 and G = 6
    (True,  FULL, 80, 40, 1, 1, 7, -8),
    (False, FULL, 80, 40, 1, 1, 8, -8),
    (True,  Settings(sb128=True), 80, 48, 1, 1, 15, -16),
    (False, Settings(sb128=True), 80, 48, 1, 1, 16, -16),

    # Two columns wide, so one row up is only two superblocks back
    (False, Settings(x1=16), 8, 32, 1, 1, -8, -8),
    (True,  Settings(x1=16), 8, 32, 1, 1, -8, -16),
    (True,  Settings(x1=512), 8, 32, 1, 1, -8, -8),

    # Tile bounds, end exclusive
    (True,  Settings(x0=64, x1=190), 112, 120, 4, 4, 74, -24),
    (False, Settings(x0=64, x1=190), 112, 120, 4, 4, 75, -24),
]


@pytest.mark.parametrize("keep, settings, cu_x, cu_y, cu_w, cu_h, vx, vy",
                         FILTER_CASES)
def test_valid_region(keep, settings, cu_x, cu_y, cu_w, cu_h, vx, vy):
    assert hme_ref.in_valid_region(cu_x, cu_y, cu_w, cu_h, vx, vy,
                                   settings) is keep


def test_dr08_probe_rejected():
    bank = Bank()
    bank.insert(5, 0x123, 0, 1)
    lane_block = Probe(5, 0x123, 1, 9, 1, 9, 1, 1)
    cu_block = Probe(5, 0x123, 1, 9, 0, 8, 2, 2)
    assert hme_ref.probe(bank, lane_block) == (Candidate(-1, -8, 9),)
    assert hme_ref.probe(bank, cu_block) == ()


# ============================================================================
# Table and ranking
# ============================================================================

def request(tag=7, pred=(0, 0)):
    return Probe(0, tag, 100, 100, 100, 100, 1, 1, *pred)


def test_tie_broken_by_age():
    bank = Bank()
    bank.insert(0, 7, 98, 40)
    bank.insert(0, 7, 102, 40)
    bank.insert(0, 7, 100, 39)
    result = hme_ref.probe(bank, request(pred=(0, -60)))
    assert result == (Candidate(0, -61, 1), Candidate(2, -60, 2),
                      Candidate(-2, -60, 2))


def test_best_four_by_cost():
    bank = Bank()
    for x in range(10, 16):
        bank.insert(0, 7, x, 10)
    bank.insert(0, 8, 15, 10)
    result = hme_ref.probe(bank, request())
    assert [candidate.vx for candidate in result] == [-85, -86, -87, -88]


def test_oldest_way_replaced():
    for ways in (16, 8):
        bank = Bank(ways)
        for index in range(ways + 2):
            bank.insert(3, 1, index, 0)
        ages = bank.valid_ways(3)
        assert len(ages) == ways
        assert [x for _, x, _, _ in ages] == list(range(ways + 1, 1, -1))
        assert bank.pointer[3] == 2 and bank.full[3]


def test_frame_clear():
    bank = Bank()
    for index in range(20):
        bank.insert(0, 7, index, 0)
    bank.clear()
    assert bank.valid_ways(0) == []
    bank.insert(0, 7, 50, 0)
    assert hme_ref.probe(bank, request()) == (Candidate(-50, -100, 150),)


def test_prefix_bounds():
    stream = [Insert(0, 7, 15 - index, 0) for index in range(16)]
    stream += [Insert(0, 9, 1, 1), Insert(2, 7, 5, 5)]

    # Best entry (15,0) is evicted once the seventeenth insert is seen
    results = hme_ref.acceptable_results(stream, request(), 16, 18)
    assert len(results) == 2
    assert {result[0] for result in results} == {Candidate(-85, -100, 185),
                                                Candidate(-86, -100, 186)}
    assert hme_ref.acceptable_results(stream + [CLEAR], request(), 19, 19) == {()}
    with pytest.raises(ValueError):
        hme_ref.acceptable_results(stream, request(), 5, 19)


# ============================================================================
# Generated case files
# ============================================================================

def test_case_files_current():
    assert gen_cases.CRC_FILE.read_text().splitlines() == gen_cases.crc_lines()
    assert (gen_cases.FILTER_FILE.read_text().splitlines()
            == gen_cases.filter_lines())


def test_filter_file_fields():
    lines = gen_cases.FILTER_FILE.read_text().splitlines()
    assert lines[0].startswith("// ")
    words = [int(line, 16) for line in lines[1:]]
    assert 64 <= len(words) <= 128

    def field(word, msb, lsb, signed=False):
        value = (word >> lsb) & ((1 << (msb - lsb + 1)) - 1)
        if signed and value >> (msb - lsb):
            value -= 1 << (msb - lsb + 1)
        return value

    kept = 0
    for word in words:
        assert len(f"{word:x}") <= 40 and field(word, 24, 0) == 0
        settings = Settings(field(word, 157, 148), field(word, 147, 138),
                            field(word, 137, 128), field(word, 127, 118),
                            bool(field(word, 158, 158)))
        cu_x, cu_y = field(word, 117, 109), field(word, 108, 100)
        cu_w, cu_h = field(word, 99, 96), field(word, 95, 92)
        lane_x, lane_y = field(word, 91, 83), field(word, 82, 74)
        vx = field(word, 73, 65) - lane_x
        vy = field(word, 64, 56) - lane_y
        pred = field(word, 55, 46, True), field(word, 45, 36, True)
        assert 1 <= cu_w <= 8 and 1 <= cu_h <= 8
        assert cu_x <= lane_x < cu_x + cu_w and cu_y <= lane_y < cu_y + cu_h
        keep = hme_ref.in_valid_region(cu_x, cu_y, cu_w, cu_h, vx, vy, settings)
        assert field(word, 159, 159) == keep
        assert field(word, 35, 25) == hme_ref.vector_cost(vx, vy, *pred)
        kept += keep
    assert len(words) / 3 < kept < 2 * len(words) / 3


def test_crc_file_values():
    lines = gen_cases.CRC_FILE.read_text().splitlines()
    assert lines[0].startswith("// ") and len(lines) == 33
    for line in lines[1:]:
        assert len(line) == 136
        word = int(line, 16)
        assert word >> 512 == hme_ref.block_crc(word & ((1 << 512) - 1))
