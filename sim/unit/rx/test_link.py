"""Link events of the receiver on short frames."""

import numpy as np
import pytest

import linkgen as lg
import rxcheck as rc
from spume import link
from test_rx import F, H, LEAD, clean_run, double_bits, preamble_hits, settled, single_bit, slot_of


def pin_cycle(segment, meta, position):
    """Stimulus cycle at which line word `position` is complete on every lane."""
    return segment.base + lg.word_cycle(meta["word"] + position, segment.lead)


def put_preamble(words, lines, slot, exposure, lanes, last):
    first = lg.word_index(lines, slot, exposure, last - 2)
    for lane in lanes:
        words[first:first + 3, lane] = link.PREAMBLE


def recheck(words, lines, slot, exposure, lanes=range(link.LANES)):
    """Check words that match the line's active words as they now are."""
    base = lg.word_index(lines, slot, exposure, 0)
    for lane in lanes:
        active = words[base + link.WORD_ACTIVE:base + link.WORD_END_PREAMBLE, lane].astype(np.int64)
        words[base + link.WORD_CHECK, lane] = link.check_word(active)


def line_after(run, slot, exposure):
    lines = run.segments[0].lines
    index, _ = lg.find_line(lines, slot, exposure)
    return lines[index + 1]


def check_others(run, skip, after_slot=-2):
    """Every settled line but those in `skip` has both events, clean."""
    last_slot = max(meta["slot"] for _, _, meta in run.all_lines())
    for meta in settled(run, after_slot):
        if any(meta is other for other in skip):
            continue
        assert "event" in meta, f"no event for line {meta['slot'], meta['exposure']}"
        rc.check_event(meta["event"], meta)
        if meta["slot"] < last_slot:
            assert "end" in meta, f"no end event for line {meta['slot'], meta['exposure']}"
            rc.check_end(meta["end"], meta)


def previous_event(run, cycle):
    return max(e["sc"] for e in run.log["events"] + run.log["ends"] if e["sc"] < cycle)


def end_latency(run, skip):
    """Cycles from the check word on the pins to the end event, as the other lines show it."""
    delays = [meta["end"]["sc"] - meta["check_cycle"] for _, _, meta in run.all_lines()
              if "end" in meta and meta is not skip]
    assert max(delays) - min(delays) <= 1, sorted(set(delays))
    return max(delays)


def row_limits(run, frame):
    return {p["t"]: min(3 * p["limit"], link.WIDTH) for p in rc.frames(run)[frame] if p["t"] < H}


# line open at a stop

def preamble_on(lanes, last):
    def edit(words, lines, slot, exposure):
        put_preamble(words, lines, slot, exposure, lanes, last)
    return edit


def lane_without_preambles(lane):
    """The lane carries idle words in place of the preambles that open this line and end
    the line before, so it is down 1,024 cycles after the group took the start preamble
    of the line before."""
    def edit(words, lines, slot, exposure):
        first = lg.word_index(lines, slot, exposure, 0)
        before = first - link.LINE_WORDS
        words[before + link.WORD_END_PREAMBLE:before + link.WORD_EAV, lane] = link.IDLE
        words[first:first + link.WORD_SAV, lane] = link.IDLE
    return edit


def tag_lost_and(stop):
    def edit(words, lines, slot, exposure):
        lg.flip(words, lg.word_index(lines, slot, exposure, link.WORD_TAG), [1, 3, 5], double_bits(6, 9))
        stop(words, lines, slot, exposure)
    return edit


# Each line gets a corrected bit in its start code and row tag, which its end event
# must not carry. Last pop: line word of the group's last pop. Good: the end event's
# pixel count in words.
STOPS = {
    "preamble_one_lane": (6, link.EXPOSURE_M, preamble_on([4], 102), 102, 95),
    "preamble_two_lanes": (6, link.EXPOSURE_M, preamble_on([0, 4], 102), 102, 95),
    "preamble_three_lanes": (6, link.EXPOSURE_M, preamble_on([0, 2, 4], 102), 102, 95),
    "stop_at_row_tag": (7, link.EXPOSURE_M, preamble_on([1], 6), 6, 0),
    "stop_before_check_word": (8, link.EXPOSURE_L, preamble_on([3], 224), 224, 214),
    "blanking_line_with_packet": (H + 2, link.EXPOSURE_L, preamble_on([5], 102), 102, 4),
    "lane_down": (5, link.EXPOSURE_L, lane_without_preambles(2), 2 + 341 - link.LINE_WORDS, 62),
    "row_tag_lost": (6, link.EXPOSURE_M, tag_lost_and(preamble_on([4], 102)), 102, 95),
}


@pytest.mark.parametrize("case", list(STOPS))
def test_line_open_at_a_stop(workdir, case):
    row, exposure, stop, last_pop, good = STOPS[case]
    slot = slot_of(1, row, exposure)

    def edit(words, lines):
        lg.flip(words, lg.word_index(lines, slot, exposure, link.WORD_SAV), [0], single_bit(3))
        lg.flip(words, lg.word_index(lines, slot, exposure, link.WORD_TAG), [2], single_bit(5))
        stop(words, lines, slot, exposure)

    run = clean_run(workdir, f"stop_{case}", edit=edit, slots=2 * F + 4)
    segment = run.segments[0]
    _, meta = lg.find_line(segment.lines, slot, exposure)
    stop_cycle = pin_cycle(segment, meta, last_pop)
    meta["check_cycle"] = stop_cycle
    rc.match_events(run)

    # start event, and an end event at the stop
    assert "event" in meta and "end" in meta, meta
    framed = case != "row_tag_lost"
    if framed:
        rc.check_event(meta["event"], meta)
    else:
        assert meta["event"]["code_ok"] == 1 and meta["event"]["tag_ok"] == 0, meta["event"]
    end = meta["end"]
    assert (end["corr"], end["fatal"], end["check"], end["packet"]) == (0, 0, int(framed), 0), end
    assert end["good"] == good, (end["good"], good)
    assert end["sc"] - previous_event(run, end["sc"]) >= 6, end
    if case == "stop_at_row_tag":
        assert end["sc"] - meta["event"]["sc"] <= 9, (end, meta["event"])
    else:
        # Raised from the stop to two word times after it. A lane goes down up to two
        # cycles after the group's last pop.
        usual = end_latency(run, meta)
        assert usual - 7 <= end["sc"] - stop_cycle <= usual + 2, (end["sc"] - stop_cycle, usual)

    # the group starts again on the next line
    check_others(run, [meta])
    following = line_after(run, slot, exposure)
    assert "event" in following and "end" in following

    # The row keeps the good words of a framed stopped line, and the frame counts one
    # check failure.
    if row < H and framed:
        expected = {t: link.WIDTH for t in range(H)}
        expected[row] = min(6 * good, link.WIDTH)
        assert row_limits(run, 1) == expected
    latched = [p["check"] for p in run.log["passes"] if p["t"] == H + 1]
    assert sum(latched[:3]) == int(framed), latched
    assert not any(failed for _, _, failed in run.log["lanes"])


# restart after a stop

def restart_lead(skew):
    """Bit lead of each lane for a lane-to-lane skew of `skew` words. The receiver takes
    at most 5 words and 11 bits when the earliest lane's bit offset is 1, so that is
    the largest skew here."""
    rank = (3, 0, 5, 1, 4, 2)
    return [1 + r * max(12 * skew - 1, 0) // 5 for r in rank]


RESTART_SLOT = 3


@pytest.mark.parametrize("skew", range(7))
@pytest.mark.parametrize("cause, distance", [("preamble", 3), ("preamble", 7),
                                             ("failure", 1), ("failure", 3), ("failure", 7)])
def test_restart_on_the_next_preamble(workdir, cause, distance, skew):
    # The group stops at a one-lane preamble ending on line word 102 of M, or at a lane
    # failure found at the check word of M, whose step pops line word 225. The next
    # line's start preamble ends `distance` words after the group's last pop.
    lead = restart_lead(skew)
    sensor = lg.Sensor(H, F, (0, 1, 2))
    last_pop = 102 if cause == "preamble" else link.WORD_CHECK + 2
    length = last_pop + distance - 2
    words, lines = sensor.build(0, 6, {(RESTART_SLOT, link.EXPOSURE_M): length})
    if cause == "preamble":
        put_preamble(words, lines, RESTART_SLOT, link.EXPOSURE_M, [2], last_pop)
    else:
        sav = lg.word_index(lines, RESTART_SLOT, link.EXPOSURE_L, link.WORD_SAV)
        lg.flip(words, sav, [3], double_bits(0, 5))
        pixel = lg.word_index(lines, RESTART_SLOT, link.EXPOSURE_M, link.WORD_ACTIVE + 50)
        lg.flip(words, pixel, [3], 0x010)

    stimulus = lg.Stimulus()
    stimulus.reset(60)
    base = stimulus.data(lg.serialize(words, lead))
    rc.place_lines(lines, base, lead)
    segment = rc.Segment(lines=lines, base=base, lead=lead, words=words)
    run = rc.simulate(workdir, f"restart_{cause}{distance}_skew{skew}", stimulus, [segment],
                      active=H, frame_rows=F)
    index, stopped = lg.find_line(lines, RESTART_SLOT, link.EXPOSURE_M)
    if cause == "preamble":
        stopped["check_cycle"] = pin_cycle(segment, stopped, last_pop)
    rc.match_events(run)

    for meta in lines[index + 1:]:
        assert "event" in meta, (cause, distance, skew, meta["slot"], meta["exposure"])
        rc.check_event(meta["event"], meta)
        if meta["slot"] < RESTART_SLOT + 2:
            rc.check_end(meta["end"], meta)
    if cause == "failure":
        assert run.log["lanes"][-1][1:] == (0, 0x08), run.log["lanes"][-1]


# S ring count hold

def idle_words(first, last):
    """All six lanes idle from active word `first` to `last`."""
    def edit(words, base):
        words[base + link.WORD_ACTIVE + first:base + link.WORD_ACTIVE + last + 1, :] = link.IDLE
    return edit


def idle_from(first):
    """The sensor stops sending at active word `first`: idle words up to the next line."""
    def edit(words, base):
        words[base + link.WORD_ACTIVE + first:base + link.LINE_WORDS, :] = link.IDLE
    return edit


def dropped(lanes, first, count, level):
    def edit(words, base):
        words[base + link.WORD_ACTIVE + first:base + link.WORD_ACTIVE + first + count, lanes] = level
    return edit


def one_lane_preamble(lane, last):
    def edit(words, base):
        words[base + last - 2:base + last + 1, lane] = link.PREAMBLE
    return edit


def both(first, second):
    def edit(words, base):
        first(words, base)
        second(words, base)
    return edit


def hold_cases():
    """(name, edit, complete, last pop) for the S lines of frames 1 and 2."""
    cases = []
    for good in (-1, 0, 5, 20, 60, 90):
        threshold = rc.run_threshold(good)
        for length in (threshold - 1, threshold, threshold + 1):
            cases.append((f"run {good} {length}", idle_words(good + 1, good + length), True, None))
    last = rc.last_good_held()
    for good in (last - 1, last, last + 1):
        cases.append((f"to end code {good}", idle_words(good + 1, link.ACTIVE_WORDS - 1), True, None))
    cases.append(("cut 30", idle_from(31), False, None))
    cases.append(("cut 150", idle_from(151), False, None))
    cases.append(("stopped 155", one_lane_preamble(1, 155), False, 155))
    cases.append(("dropout 0", dropped([3], 0, 1, 0x000), True, None))
    cases.append(("dropout 60", dropped([3], 60, 1, 0x000), True, None))
    cases.append(("dropout 30", dropped([0], 30, 11, 0xFFF), True, None))
    cases.append(("dropout 100 run", both(dropped([4], 100, 1, 0x000), idle_words(101, 160)), True, None))
    return cases


@pytest.mark.parametrize("ppm", [-10000.0, 0.0, 10000.0])
def test_s_count_hold(workdir, ppm):
    # Each S line of frames 1 and 2 carries one case. Its ring count must end at the
    # target that the hold rule gives, s_count_held must rise in the hold cycle, and
    # the merge must overtake the S ring exactly at a held count, for any sensor
    # clock within 1%.
    cases = hold_cases()
    rows = [(frame, row) for frame in (1, 2) for row in range(H)][:len(cases)]
    placed = {slot_of(frame, row, link.EXPOSURE_S): case for (frame, row), case in zip(rows, cases)}

    def edit(words, lines):
        for slot, (_, change, complete, _) in placed.items():
            change(words, lg.word_index(lines, slot, link.EXPOSURE_S, 0))
            if complete:
                recheck(words, lines, slot, link.EXPOSURE_S)

    sensor = lg.Sensor(H, F, (0, 1, 2))
    stimulus = lg.Stimulus()
    stimulus.reset(60)
    segment = rc.data_segment(stimulus, sensor, -4, 3 * F + 4, LEAD, edit)
    for slot, (_, _, _, last_pop) in placed.items():
        if last_pop is not None:
            _, meta = lg.find_line(segment.lines, slot, link.EXPOSURE_S)
            meta["check_cycle"] = pin_cycle(segment, meta, last_pop)
    run = rc.simulate(workdir, f"hold_{ppm:+.0f}", stimulus, [segment], active=H, frame_rows=F, ppm=ppm,
                      counts=True)
    rc.match_events(run)

    # expected count and hold cycle of every S line written
    expected = {}
    for meta in settled(run):
        if meta["exposure"] != link.EXPOSURE_S or meta["v"] or "event" not in meta:
            continue
        index = meta["word"]
        line = segment.words[index:index + link.LINE_WORDS]
        name, _, complete, last_pop = placed.get(meta["slot"], ("clean", None, True, None))
        expected[id(meta["event"])] = (name, meta, rc.s_hold(rc.s_steps(line, complete, last_pop)))

    seen = 0
    for event, entries, until in rc.s_counts(run):
        if id(event) not in expected or until - event["sc"] < 1500:
            continue
        name, meta, (target, hold_cycle) = expected[id(event)]
        final, highest, rise = rc.count_trace(entries, event["sc"])
        assert (final, highest) == (target, target), (name, final, highest, target)
        assert not rc.held_at_start(entries, event["sc"]), name
        assert rise == hold_cycle, (name, rise, hold_cycle)
        seen += 1
    assert seen >= 3 * H, seen

    # the merge's first overtaken ring word in each edited row
    sources = rc.pass_sources(run)
    reads = sorted(run.log["reads"], key=lambda r: r["sy"])
    times = np.array([r["sy"] for r in reads])
    checked = 0
    for p, source in zip(run.log["passes"], sources):
        if source is None or p["t"] >= H or source["slot"] not in placed:
            continue
        later = np.nonzero(times > p["sy"])[0]
        read = reads[later[0]]
        name, _, (target, _) = expected[id(source["event"])]
        assert read["t"] == p["t"]
        assert read["missing"] == (target if target < lg.RING_WORDS else -1), (name, read["missing"], target)
        checked += 1
    assert checked == len(placed), checked


# false preamble from a dropout

def false_preamble(words, index, lane, shift):
    """Words index to index + 3 of a lane carry twelve ones and 24 zeros that start
    12 - shift bits into the first word: A with its low bits set, B, 0x000 and D."""
    low = (1 << shift) - 1
    first = int(words[index, lane]) | low
    if first == 0xFFF:
        first = 0x7FF
    last = int(words[index + 3, lane]) & low or 1
    words[index:index + 4, lane] = [first, ((1 << (12 - shift)) - 1) << shift, 0x000, last]


FALSE_ROW, FALSE_LANE = 4, 2


@pytest.mark.parametrize("shifts", [(5,), (11,), (5, 7), (11, 2)],
                         ids=["single_5", "single_11", "double_5_7", "double_11_2"])
def test_false_preamble(workdir, shifts):
    # One false preamble in lane 2 of M(4) is a single miss of the lane and changes
    # nothing. A second one realigns the lane there, its FIFO runs empty and the group
    # stops inside the line. The lane is back at the third real preamble after that,
    # the end preamble of S, so that S line is lost and the next slot is received.
    slot = slot_of(1, FALSE_ROW, link.EXPOSURE_M)
    places = (40, 120)[:len(shifts)]

    def edit(words, lines):
        clean = words.copy()
        base = lg.word_index(lines, slot, link.EXPOSURE_M, link.WORD_ACTIVE)
        for place, shift in zip(places, shifts):
            false_preamble(words, base + place, FALSE_LANE, shift)
        recheck(words, lines, slot, link.EXPOSURE_M, [FALSE_LANE])
        added = sorted(set(preamble_hits(words, FALSE_LANE)) - set(preamble_hits(clean, FALSE_LANE)))
        assert added == [12 * (base + place) + 12 - shift for place, shift in zip(places, shifts)], added
        assert set(preamble_hits(clean, FALSE_LANE)) <= set(preamble_hits(words, FALSE_LANE))

    run = clean_run(workdir, "false_" + "_".join(map(str, shifts)), edit=edit, slots=2 * F + 4)
    segment = run.segments[0]
    index, meta = lg.find_line(segment.lines, slot, link.EXPOSURE_M)
    following = segment.lines[index + 1]
    k_d = places[0] + 2
    if len(shifts) == 2:
        meta["check_cycle"] = pin_cycle(segment, meta, link.WORD_ACTIVE + places[1] + 3)
    rc.match_events(run)

    end = meta["end"]
    assert end["good"] == k_d and (end["corr"], end["fatal"], end["packet"]) == (0, 0, 0), end
    if len(shifts) == 1:
        assert end["check"] == 0, end
        check_others(run, [meta])
    else:
        assert end["check"] == 1, end
        assert end["sc"] < pin_cycle(segment, meta, link.WORD_END_PREAMBLE), (end, meta)
        assert "event" not in following and "end" not in following, following
        check_others(run, [meta, following])
    assert row_limits(run, 1)[FALSE_ROW] == 6 * k_d
    assert not any(failed for _, _, failed in run.log["lanes"])


# dropout in place of pixels of 4,094

@pytest.mark.parametrize("over", [4094, None], ids=["over_4094", "over_pixels"])
def test_dropout_over_4094(workdir, over):
    # Lane 3 of M(3) carries 0x000 in active words 40 and 41. Where it replaces pixels
    # of 4,094 the check word still holds, so the lane misses nothing and the double
    # error in its start code of the next line is no lane failure. Over other pixels
    # the two misses fail the lane at that row tag.
    slot = slot_of(1, 3, link.EXPOSURE_M)

    def edit(words, lines):
        base = lg.word_index(lines, slot, link.EXPOSURE_M, link.WORD_ACTIVE + 40)
        if over is not None:
            words[base:base + 2, 3] = over
            recheck(words, lines, slot, link.EXPOSURE_M, [3])
        words[base:base + 2, 3] = 0x000
        lg.flip(words, lg.word_index(lines, slot, link.EXPOSURE_S, link.WORD_SAV), [3], double_bits(2, 9))

    run = clean_run(workdir, f"over_{over}", edit=edit, slots=2 * F + 4)
    segment = run.segments[0]
    index, meta = lg.find_line(segment.lines, slot, link.EXPOSURE_M)
    following = segment.lines[index + 1]
    rc.match_events(run)

    end = meta["end"]
    assert end["good"] == 40 and (end["corr"], end["fatal"]) == (0, 0), end
    assert row_limits(run, 1)[3] == 240
    if over is not None:
        assert end["check"] == 0, end
        rc.check_event(following["event"], following)
        rc.check_end(following["end"], following, fatal=1)
        assert not any(failed for _, _, failed in run.log["lanes"])
        assert [p["check"] for p in run.log["passes"] if p["t"] == H + 1][:2] == [0, 0]
    else:
        assert end["check"] == 1, end
        assert "event" not in following, following
        assert run.log["lanes"][-1][1:] == (0, 0x08), run.log["lanes"][-1]
