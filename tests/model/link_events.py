"""Link events of the receiver, restated from the specification, and the lane words that make them."""

import numpy as np

import rules
from short_streams import assert_frames, good_words
from spume import link
from spume.channel import Channel

RING_WORDS = 427
END_CODE_CYCLE = 3 * 218
DOWN_WORDS = 341
QUALIFY_WORDS = 4617
IN_FLIGHT_WORDS = 12
WORD_TIMES_PER_US = link.SLOT_WORDS * 99 / 2200


# S ring count hold
def read_bound(cycle):
    return (10 * cycle - 170) // 33


def held_column(good, drop=link.ACTIVE_WORDS, last=link.ACTIVE_WORDS - 1, complete=True):
    """First pixel at which the merge overtakes an S line, 1280 when it never does. `good` flags
    the active words, `drop` is k_d, `last` the last active word that reaches the count and
    `complete` whether the end code step comes."""
    cap = 2 * drop
    steps = [(3 * (k + 1), min(2 * (k + 1), RING_WORDS, cap)) for k in range(last + 1) if good[k]]
    if complete:
        steps.append((END_CODE_CYCLE, min(RING_WORDS, cap)))

    target = 0
    for cycle, new in steps:
        if target < RING_WORDS and read_bound(cycle) + 2 >= target:
            return min(3 * target, link.WIDTH)
        target = new
    return min(3 * target, link.WIDTH) if target < RING_WORDS else link.WIDTH


def dropout_word(block):
    active = block[link.WORD_ACTIVE:link.WORD_END_PREAMBLE]
    dropped = ((active == 0x000) | (active == 0xFFF)).any(axis=1)
    return int(np.argmax(dropped)) if dropped.any() else link.ACTIVE_WORDS


def kept_before_stop(block, start, stop):
    """Pixel count of an open line that the group stops at pop `stop`: the good words whose step
    (pop of the word + 2) comes at or before the stop, never past k_d."""
    good = good_words(block)
    steps = start + link.WORD_ACTIVE + np.arange(link.ACTIVE_WORDS) + 2
    counted = np.nonzero(good & (steps <= stop))[0]
    n = int(counted[-1]) + 1 if counted.size else 0
    return min(6 * n, 6 * dropout_word(block), link.WIDTH)


def check_failed(block):
    active = block[link.WORD_ACTIVE:link.WORD_END_PREAMBLE]
    return any(rules.check(int(total)) != int(word) for total, word in zip(active.sum(axis=0), block[link.WORD_CHECK]))


def pattern_offsets(lane_words):
    """Bit offsets, MSB first from the first word, of 12 ones followed by 24 zeros."""
    bits = "".join(f"{int(word):012b}" for word in lane_words)
    wanted = "1" * 12 + "0" * 24
    return [at for at in range(len(bits) - 35) if bits.startswith(wanted, at)]


# lane words
def line_start(stream, number):
    return stream.moved.get(number, int(stream.starts[number]))


def erase_preamble(stream, number, lane, end=False):
    """Send idle words in place of the start (or end) preamble of line `number` on one lane."""
    first = line_start(stream, number) + (link.WORD_END_PREAMBLE if end else link.WORD_PREAMBLE)
    stream.words[first:first + 3, lane] = link.IDLE


def lone_preamble(stream, frame, row, exposure, last_word, lanes):
    """A preamble on a few lanes whose last word is line word `last_word`."""
    start = stream.start(frame, row, exposure)
    for lane in lanes:
        stream.words[start + last_word - 2:start + last_word + 1, lane] = link.PREAMBLE


def false_preamble(stream, frame, row, exposure, lane, word, shift):
    """Line words word .. word + 3 of a lane become A, B, 0x000 and D, which carry 12 ones and 24
    zeros `shift` bits before the boundary of B. The check word is the sensor's, taken before the
    lane dropped out."""
    start = stream.start(frame, row, exposure)
    at = start + word
    low = (1 << shift) - 1
    column = stream.words[:, lane]
    original = [int(value) for value in column[at:at + 4]]
    column[at:at + 4] = [original[0] | low, 0xFFF & ~low, original[2], max(original[3] & low, 1)]
    active = column[start + link.WORD_ACTIVE:start + link.WORD_END_PREAMBLE].astype(np.int64)
    column[start + link.WORD_CHECK] = rules.check(int(active.sum()))
    column[at + 2] = 0x000

    window = column[at - 4:at + 8]
    assert 0x001 <= column[at] <= 0xFFE and column[at + 3] >= 1
    assert pattern_offsets(window) == [4 * 12 + 12 - shift], "not exactly one pattern off the word boundary"


def drop_over_4094(stream, frame, row, exposure, lane, first, last):
    """Pixels of 4,094 in active words first .. last of a lane, sent as 0x000 with their check word."""
    start = stream.start(frame, row, exposure)
    column = stream.words[:, lane]
    column[start + link.WORD_ACTIVE + first:start + link.WORD_ACTIVE + last + 1] = 4094
    active = column[start + link.WORD_ACTIVE:start + link.WORD_END_PREAMBLE].astype(np.int64)
    column[start + link.WORD_CHECK] = rules.check(int(active.sum()))
    column[start + link.WORD_ACTIVE + first:start + link.WORD_ACTIVE + last + 1] = 0x000


def spoil_packet(stream, frame, row, exposure):
    """Break the packet's own check on every lane, keeping the line's check words right."""
    start = stream.start(frame, row, exposure)
    place = start + link.WORD_ACTIVE + link.PACKET_CHECK
    stream.words[place] = 0x800 | (stream.words[place] - 0x800 + 1) % 2047
    active = stream.words[start + link.WORD_ACTIVE:start + link.WORD_END_PREAMBLE].astype(np.int64)
    stream.words[start + link.WORD_CHECK] = [rules.check(total) for total in active.sum(axis=0)]


def damage(stream, number, word, lane, bits):
    start = line_start(stream, number)
    for bit in bits:
        stream.words[start + word, lane] ^= 1 << bit


# model runs
def run_paused(stream, pauses):
    """Run the channel with sensor clock stops, each (word index, microseconds)."""
    channel = Channel({"active_rows": stream.height, "frame_rows": stream.frame_rows})
    meta = {"pauses": [{"at": int(at), "word_times": us * WORD_TIMES_PER_US} for at, us in pauses]}
    frames, metadata = channel.run(stream.words, meta)
    return [np.asarray(frame, np.int64) for frame in frames], metadata


def expect(stream, frames, metadata, plans):
    """Pictures and status lines as assert_frames, then the model's own substitution columns."""
    assert_frames(stream, frames, metadata, plans)
    for number, data in enumerate(metadata):
        wanted = dict(plans.get(number, {}).get("subst", {}))
        assert "first_missing" in data, "the model gives no first_missing"
        found = {int(row): int(column) for row, column in data["first_missing"].items()}
        assert found == wanted, f"frame {number}: first_missing {found}, expected {wanted}"

