"""Protected words, line layout and word alignment pattern of the sensor link."""

import numpy as np
import pytest

import rules
from conftest import case_names, full_size_cases
from spume import link
from spume.channel import Channel


# protected words
def test_encoder_places_bits_as_specified():
    for data in range(128):
        word = link.secded_encode(data)
        assert word == rules.encode(data), data
        assert 0 <= word < 4096
        for k in range(4):
            parity = 0
            for position in range(1, 12):
                if position >> k & 1:
                    parity ^= word >> (position - 1) & 1
            assert parity == 0, (data, k)
        assert bin(word).count("1") % 2 == 0, data


def test_every_single_bit_error_is_corrected():
    for data in range(128):
        word = link.secded_encode(data)
        assert link.secded_decode(word) == (data, link.STATUS_OK)
        for bit in range(12):
            assert link.secded_decode(word ^ 1 << bit) == (data, link.STATUS_CORRECTED), (data, bit)


def test_every_double_bit_error_is_detected():
    for data in range(128):
        word = link.secded_encode(data)
        for first in range(12):
            for second in range(first + 1, 12):
                _, status = link.secded_decode(word ^ 1 << first ^ 1 << second)
                assert status == link.STATUS_DETECTED, (data, first, second)


def test_decoder_follows_the_syndrome_table_for_every_word():
    names = {"ok": link.STATUS_OK, "corrected": link.STATUS_CORRECTED, "detected": link.STATUS_DETECTED}
    for word in range(4096):
        data, result = rules.decode(word)
        got_data, got_status = link.secded_decode(word)
        assert got_status == names[result], word
        if result != "detected":
            assert got_data == data, word


# line layout
def _expected_line(pixels, exposure, row, v, f, packet=None):
    words = np.full((275, 6), 0x040, np.int64)
    words[0], words[1], words[2] = 0xFFF, 0, 0
    words[3] = rules.encode(rules.code_data(exposure, v, f, 0))
    words[4] = rules.encode(row % 120 + 1)
    if pixels is not None:
        for p, value in enumerate(pixels):
            words[5 + p // 6, p % 6] = value
    elif packet is not None:
        frame, rho_m, rho_s = packet
        tag = rules.encode(frame % 127 + 1)
        words[5:9] = np.array([tag, rho_m, rho_s, rules.check(tag + rho_m + rho_s)])[:, None]
    words[219], words[220], words[221] = 0xFFF, 0, 0
    words[222] = rules.encode(rules.code_data(exposure, v, f, 1))
    words[223] = rules.check(words[5:219].sum(axis=0))
    return words


def test_active_line_layout():
    rng = np.random.default_rng(5)
    for exposure, row, f in ((0, 0, 1), (1, 357, 0), (2, 719, 0)):
        pixels = rng.integers(1, 4095, 1280)
        line = link.build_line(pixels, exposure, row, False, bool(f))
        assert line.shape == (275, 6)
        np.testing.assert_array_equal(line, _expected_line(pixels, exposure, row, 0, f))
        np.testing.assert_array_equal(link.line_pixels(line), pixels)


def test_blanking_line_carries_the_ratio_packet():
    line = link.build_line(None, 2, 725, True, False, (130, 273, 4000))
    np.testing.assert_array_equal(line, _expected_line(None, 2, 725, 1, 0, (130, 273, 4000)))


# check words
def decode_one(line):
    lines, _, _ = Channel().decode(line)
    assert len(lines.start) == 1
    return lines


def test_every_single_bit_error_fails_the_check():
    rng = np.random.default_rng(11)
    line = link.build_line(rng.integers(1, 4095, 1280), 0, 10, False, False)
    assert not decode_one(line).check_fail[0]
    for word, lane in ((link.WORD_ACTIVE, 0), (link.WORD_ACTIVE + 100, 3), (link.WORD_END_PREAMBLE - 1, 5)):
        for bit in range(12):
            damaged = line.copy()
            damaged[word, lane] ^= 1 << bit
            assert decode_one(damaged).check_fail[0], (word, lane, bit)


def test_bit_11_error_in_a_ratio_fails_the_packet():
    line = link.build_line(None, 2, 725, True, False, (130, 100, 300))
    assert decode_one(line).packet[0, 0] == link.frame_tag(130)
    damaged = line.copy()
    damaged[link.WORD_ACTIVE + link.PACKET_RHO_S] ^= 0x800
    assert decode_one(damaged).packet[0, 0] == -1


def test_check_words_never_carry_0x7ff():
    assert link.check_word([2047] * 214) == 0x800
    assert link.check_word([4095] * 214) == rules.check(4095 * 214)
    assert all(0x800 <= link.check_value(total) <= 0xFFE for total in range(0, 3 * 4096, 7))


def test_stream_files_round_trip(tmp_path):
    words = np.random.default_rng(3).integers(0, 4096, (1000, 6)).astype(np.uint16)
    link.write_stream(tmp_path / "s.bin", words, {"case": "round trip"})
    back, meta = link.read_stream(tmp_path / "s.bin")
    np.testing.assert_array_equal(back, words)
    assert meta["case"] == "round trip" and meta["word_times"] == 1000
    assert (tmp_path / "s.bin").stat().st_size == words.size * 2
    assert np.fromfile(tmp_path / "s.bin", "<u2")[1] == words[0, 1]


# word alignment pattern
def pattern_offsets(lane_words):
    """Return every bit offset where 12 ones are followed by 24 zeros, MSB first."""
    bits = ((np.asarray(lane_words, np.int64)[:, None] >> np.arange(11, -1, -1)) & 1).astype(np.int32).reshape(-1)
    total = np.concatenate([[0], np.cumsum(bits)])
    n = bits.size - 35
    ones = total[12:12 + n] - total[:n]
    zeros = total[36:36 + n] - total[12:12 + n]
    return np.nonzero((ones == 12) & (zeros == 0))[0]


def check_preambles(case):
    words = case.words
    starts = case.lines[:, 0]
    # a line that starts early brings its preambles with it
    for applied in case.meta["faults"]:
        if applied["fault"]["kind"] == "line_cut_early":
            moved = [change["time"] + change["after_word"] for change in applied["changes"]]
            starts = np.union1d(starts, moved)
    expected = np.union1d(12 * starts, 12 * (starts + link.WORD_END_PREAMBLE))

    # lane words and false preambles write their patterns on purpose
    written = [(lane, 12 * change["time"] - 35, 12 * change["end"])
               for applied in case.meta["faults"] if applied["fault"]["kind"] in ("lane_words", "false_preamble")
               for change in applied["changes"] for lane in change["lanes"]]
    for lane in range(link.LANES):
        found = pattern_offsets(words[:, lane])
        for _, first, last in (span for span in written if span[0] == lane):
            found = found[(found < first) | (found >= last)]
        stray = np.setdiff1d(found, expected)
        assert stray.size == 0, f"{case.name} lane {lane}: pattern at bit offsets {stray[:8].tolist()}"
        if not case.case["faults"]:
            assert found.size == expected.size, f"{case.name} lane {lane}: preambles missing"


SHORT = [name for name in case_names() if name not in full_size_cases()]


@pytest.mark.parametrize("name", SHORT)
def test_pattern_only_at_preambles(generated, name):
    check_preambles(generated(name))


@pytest.mark.fullsize
@pytest.mark.parametrize("name", full_size_cases())
def test_pattern_only_at_preambles_full_size(generated, name):
    check_preambles(generated(name))
