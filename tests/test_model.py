import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import gen_cases  # noqa: E402
from model import rfc_codec, rfc_unit  # noqa: E402


# LEVEL FUNCTION
@pytest.mark.parametrize("mode, first, second", [(0, 340, 683), (1, 256, 512), (2, 512, 767), (3, 384, 639)])
def test_levels_full_range(mode, first, second):
    assert rfc_codec.levels(0, 1023, mode) == [0, first, second, 1023]


def test_level_rounding():
    # d = 3: (3 * 85 + 128) >> 8 = 1 and (3 * 171 + 128) >> 8 = 2
    assert rfc_codec.levels(10, 13, 0) == [10, 11, 12, 13]
    # d = 1: (1 * 128 + 128) >> 8 = 1 for the upper level of mode 1
    assert rfc_codec.levels(10, 11, 1) == [10, 10, 11, 11]


def test_level_wraps_modulo_1024():
    # max below min: d = (1 - 1000) mod 1024 = 25
    assert rfc_codec.level(1000, 1, 0, 1) == (1000 + ((25 * 85 + 128) >> 8)) % 1024
    assert rfc_codec.level(1000, 1, 3, 2) == (1000 + ((25 * 160 + 128) >> 8)) % 1024
    assert rfc_codec.level(1020, 1000, 2, 2) == (1020 + ((1004 * 192 + 128) >> 8)) % 1024


def test_level_matches_shift_and_add():
    terms = {85: (6, 4, 2, 0), 171: (7, 5, 3, 1, 0), 64: (6,), 128: (7,), 192: (7, 6), 96: (6, 5), 160: (7, 5)}
    for span in range(1024):
        for mode, fractions in rfc_codec.FRACTIONS.items():
            for index, fraction in enumerate(fractions, start=1):
                product = sum(span << shift for shift in terms[fraction])
                assert rfc_codec.level(0, span, mode, index) == ((product + 128) >> 8) & 1023


# ENCODER
def test_flat_block():
    for value in (0, 5, 1023):
        code, mode, errors = rfc_codec.encode_detail([value] * 16)
        assert code == value | (value << 10)
        assert mode == 0
        assert errors == [0, 0, 0, 0]


def test_index_tie_takes_lower_index():
    # Levels 0, 340, 683, 1023: 170 is 170 from both L0 and L1
    pixels = [0, 1023] + [170] * 14
    minimum, maximum, mode, indices = rfc_codec.unpack_code(rfc_codec.encode(pixels, 1))
    assert (minimum, maximum, mode) == (0, 1023, 0)
    assert indices[2:] == [0] * 14


def test_mode_tie_takes_lower_mode():
    pixels = [0, 1023] * 8
    _, mode, errors = rfc_codec.encode_detail(pixels)
    assert errors == [0, 0, 0, 0]
    assert mode == 0


def test_mode_choice_least_error():
    # Mode 2 places its levels at 0, 512, 767, 1023
    pixels = [0, 1023] + [512] * 7 + [767] * 7
    code, mode, errors = rfc_codec.encode_detail(pixels)
    assert mode == 2
    assert errors[2] == 0
    assert min(errors) == errors[2]
    _, mode_one, _ = rfc_codec.encode_detail(pixels, candidates=1)
    assert mode_one == 0


@pytest.mark.parametrize("candidates", [1, 2, 3, 4])
def test_round_trip_error_is_chosen_error(candidates):
    generator = random.Random(candidates)
    for _ in range(300):
        pixels = [generator.getrandbits(10) for _ in range(16)]
        code, mode, errors = rfc_codec.encode_detail(pixels, candidates)
        decoded = rfc_codec.decode(code)
        assert sum(abs(a - b) for a, b in zip(pixels, decoded)) == errors[mode]
        assert mode < candidates
        assert errors[mode] == min(errors)
        assert errors.index(min(errors)) == mode
        assert code >> 54 == 0


def test_more_candidates_never_worse():
    generator = random.Random(7)
    for _ in range(200):
        pixels = [generator.getrandbits(10) for _ in range(16)]
        errors = [min(rfc_codec.encode_detail(pixels, count)[2]) for count in range(1, 5)]
        assert errors == sorted(errors, reverse=True)


def test_word_pixels_layout():
    even = rfc_codec.pack_code(1, 1, 0, [0] * 16)
    odd = rfc_codec.pack_code(2, 2, 0, [0] * 16)
    region = rfc_codec.word_pixels(even | (odd << 64))
    assert region == ([1] * 4 + [2] * 4) * 4


# UNIT MODEL
def program(unit, frame_rows, pitch=15):
    unit.write_top(rfc_unit.REG_FILL_BASE, 0x100)
    unit.write_top(rfc_unit.REG_ROW_PITCH, pitch)
    unit.write_top(rfc_unit.REG_FRAME_ROWS, frame_rows)
    unit.write_top(rfc_unit.REG_COMMAND, 1)
    unit.fill()


def test_reference_blocks_never_decode_to_zero():
    for address in range(0, 1 << 16, 8):
        assert min(rfc_codec.decode(rfc_unit.reference_block(address))) > 0


def test_band_fill_and_fetch():
    unit = rfc_unit.Unit()
    unit.write_top(rfc_unit.REG_FRAME_ROWS, 20)
    assert unit.fetch(0)[1]
    program(unit, 20)
    assert unit.loaded_rows == 17
    assert unit.band_top == 0
    pixels, error = unit.fetch((5 << 10) | 3)
    assert not error
    assert pixels == rfc_unit.fetch_return(rfc_unit.reference_word(0x100 * 512 + 3 * 15 * 512 + 16 * 5))
    assert unit.fetch(16)[1]
    assert unit.fetch(479 << 10)[0] != 0
    assert unit.fetch(480 << 10)[1]
    assert unit.fetch(1 << 19)[1]
    assert unit.fetch_errors == 4


def test_band_advance_reuses_slot():
    unit = rfc_unit.Unit()
    program(unit, 19)
    unit.write_top(rfc_unit.REG_COMMAND, 2)
    unit.fill()
    assert unit.band_top == 1
    assert unit.loaded_rows == 18
    assert unit.fetch(0)[1]
    assert not unit.fetch(16)[1]
    assert unit.fetch(17)[1]
    unit.write_top(rfc_unit.REG_COMMAND, 2)
    unit.fill()
    assert (unit.band_top, unit.loaded_rows) == (2, 19)
    pixels, error = unit.fetch(17)
    assert not error
    assert pixels == rfc_unit.fetch_return(rfc_unit.reference_word(0x100 * 512 + 17 * 15 * 512))


def test_advance_waits_for_rows():
    unit = rfc_unit.Unit()
    unit.write_top(rfc_unit.REG_FRAME_ROWS, 19)
    unit.write_top(rfc_unit.REG_COMMAND, 1)
    unit.write_top(rfc_unit.REG_COMMAND, 2)
    assert unit.band_top == 0
    assert unit.advance_pending
    unit.fill()
    assert unit.band_top == 1


def test_writeback_row_extension_and_drop():
    unit = rfc_unit.Unit()
    unit.write_top(rfc_unit.REG_ROW_PITCH, 15)
    unit.write_top(rfc_unit.REG_DRAIN_BASE1, 0x40)
    unit.write_top(rfc_unit.REG_DRAIN_CONTROL, (1 << 16) | 62)
    pixels = rfc_codec.pack_pixels(list(range(16)))
    address = unit.writeback(pixels | (5 << 160) | (1 << 170))
    assert address == 0x40 * 512 + 65 * 15 * 512 + 40
    assert unit.read_top(rfc_unit.REG_DRAIN_STATUS) == 1 << 12
    assert unit.writeback(pixels | (960 << 160)) is None
    assert unit.read_top(rfc_unit.REG_WB_DROPS) == 1
    unit.drain()
    assert unit.memory[address] == rfc_codec.encode(list(range(16)))
    assert unit.read_top(rfc_unit.REG_DRAIN_STATUS) == 0


@pytest.mark.parametrize("timeout", [0, 6, 32, 255])
def test_packer_pairing_limit(timeout):
    unit = rfc_unit.Unit()
    unit.write_top(rfc_unit.REG_FLUSH_TIMEOUT, timeout)
    assert unit.pairs_in_packer(1)
    assert unit.pairs_in_packer(timeout + 1)
    assert not unit.pairs_in_packer(timeout + 2)


def test_ring_packets():
    unit = rfc_unit.Unit()
    assert unit.ring_packet([0x00, 0x00, 0, 0, 0, 0]) == [0x20, 0x00, 0x01, 0x43, 0x46, 0x52]
    assert unit.ring_packet([0x10, 0x08, 7, 0, 0, 0]) == [0x30, 0x08, 7, 0, 0, 0]
    assert unit.registers[rfc_unit.REG_FLUSH_TIMEOUT] == 7
    assert unit.ring_packet([0x00, 0x55, 9, 9, 9, 9]) == [0x20, 0x55, 0, 0, 0, 0]
    assert unit.ring_packet([0x0B, 0x00, 1, 2, 3, 4]) == [0x02, 0x00, 1, 2, 3, 4]
    assert unit.ring_packet([0x03, 0x00, 1, 2, 3, 4]) == [0x20, 0x00, 0, 0, 0, 0]


# VECTOR FILES
def test_vector_files_match_generator():
    for name, text in gen_cases.generated_files().items():
        assert (ROOT / "tests" / "cases" / name).read_text() == text, name
