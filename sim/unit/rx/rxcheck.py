"""Scenario runner and checks shared by the receiver unit tests."""

from dataclasses import dataclass, field

import numpy as np

import linkgen as lg
from spume import channel, link

SYS_PER_SCLK = 99.0 / 111.375
EVENT_LATENCY = (0, 60)       # sclk cycles from the row tag on the pins to the line event
PASS_AFTER_EVENT = (15, 25)   # sys cycles from the line event to pass_start


@dataclass
class Segment:
    """One stretch of sensor data in the stimulus."""
    lines: list
    base: int
    lead: list
    words: np.ndarray = field(repr=False)


@dataclass
class Run:
    log: dict
    segments: list
    active: int
    frame_rows: int
    period: int
    window: int
    controls: np.ndarray = field(default=None, repr=False)

    def all_lines(self):
        for segment in self.segments:
            for index, meta in enumerate(segment.lines):
                yield segment, index, meta


def lead_bits(offsets, skews):
    return [o + 12 * s for o, s in zip(offsets, skews)]


def data_segment(stimulus, sensor, first_slot, slots, lead, edit=None):
    words, lines = sensor.build(first_slot, slots)
    if edit is not None:
        edit(words, lines)
    base = stimulus.data(lg.serialize(words, lead))
    place_lines(lines, base, lead)
    return Segment(lines=lines, base=base, lead=lead, words=words)


def place_lines(lines, base, lead, shift=None):
    """Stimulus cycles of each line's row tag and check word; shift(cycle) adds stopped cycles."""
    shift = shift or (lambda cycle: 0)
    for index, meta in enumerate(lines):
        tag = base + lg.tag_cycle(lines, index, lead)
        check = base + lg.word_cycle(lines[index]["word"] + link.WORD_CHECK, lead)
        meta["tag_cycle"] = tag + shift(tag)
        meta["check_cycle"] = check + shift(check)


def simulate(tmp_path, name, stimulus, segments, active=8, frame_rows=14, period=2200,
             window=32, ppm=0.0, counts=False):
    log = lg.run(stimulus, tmp_path, name, period=period, window=window, active=active,
                 frame=frame_rows, ppm=ppm, counts=counts)
    assert not log["errors"], log["errors"]
    return Run(log=log, segments=segments, active=active, frame_rows=frame_rows,
               period=period, window=window, controls=stimulus.array() >> 24)


def match_events(run):
    """Pair every start event with the line whose row tag it follows, and every
    end event with the line whose check word it follows."""
    metas = [meta for _, _, meta in run.all_lines()]
    matched = []
    for key, cycle_key, events in (("event", "tag_cycle", run.log["events"]),
                                   ("end", "check_cycle", run.log["ends"])):
        cycles = np.array([meta[cycle_key] for meta in metas])
        for event in events:
            delay = event["sc"] - cycles
            ok = np.nonzero((delay >= EVENT_LATENCY[0]) & (delay <= EVENT_LATENCY[1]))[0]
            assert len(ok) == 1, f"{key} event at sclk {event['sc']} matches {len(ok)} lines"
            meta = metas[ok[0]]
            assert key not in meta, f"two {key} events for line {meta}"
            meta[key] = event
            matched.append((event, meta))
    return matched


def check_event(event, meta):
    assert event["code_ok"] == 1, (event, meta)
    assert event["tag_ok"] == 1, (event, meta)
    assert event["exposure"] == meta["exposure"], (event, meta)
    assert event["v"] == meta["v"] and event["f"] == meta["f"], (event, meta)
    assert event["tag"] == link.row_tag(meta["row"]), (event, meta)
    assert event["slot"] == meta["row"] % 5, (event, meta)


def check_end(end, meta, corr=0, fatal=0, check=0):
    assert (end["corr"], end["fatal"], end["check"]) == (corr, fatal, check), (end, meta)


def writes_by_line(run):
    """Ring writes grouped by the line event that precedes them."""
    events = run.log["events"]
    starts = [e["sc"] for e in events]
    groups = [[] for _ in events]
    for write in run.log["writes"]:
        index = np.searchsorted(starts, write[0]) - 1
        assert index >= 0, f"ring write before any line event: {write}"
        groups[index].append(write)
    return {id(e): g for e, g in zip(events, groups)}


# Ring writes. An L line that names the slot of the active S line opened just
# before it is refused when that S line fits the prediction of S row tags, which
# counts slots on the receiver's own clock.

SLOT_CYCLES = 3 * link.SLOT_WORDS
SLOT_MISSED = 3713


def next_tag(tag):
    return 1 if tag == 120 else tag + 1


def ring_landing(run):
    """Whether the line of each start event must be written into the L or M ring, by id of
    the event. Events of S and blanking lines are left out."""
    controls = run.controls
    running = (controls & (lg.CTRL_STOPPED >> 24)) == 0
    edges = np.cumsum(running)
    resets = np.cumsum(running & ((controls & (lg.CTRL_RESET >> 24)) != 0))
    known, expect, blank, missed = False, 0, False, False
    last_s, last_reset = None, 0
    reading = None
    result = {}

    def miss():
        nonlocal known, expect, missed
        known, expect, missed = known and not missed, next_tag(expect), True

    for event in run.log["events"]:
        at = event["sc"]
        if resets[at] != last_reset:
            known, missed, last_s, last_reset = False, False, None, resets[at]
        if event["restart"]:
            reading = None
        usable = event["code_ok"] and event["tag_ok"]
        if event["code_ok"] and event["exposure"] != link.EXPOSURE_S and not event["v"]:
            result[id(event)] = bool(usable and not (event["exposure"] == link.EXPOSURE_L
                                                    and reading == event["slot"]))
        if not event["code_ok"] or event["exposure"] != link.EXPOSURE_S:
            reading = None
            continue

        if last_s is not None:
            cycles = int(edges[at] - edges[last_s])
            if cycles > SLOT_MISSED:
                for _ in range((cycles - SLOT_MISSED - 1) // SLOT_CYCLES + 1):
                    miss()
        last_s = at
        tag, v, f = event["tag"], event["v"], event["f"]
        fits = usable and not f and known and (tag == expect if v or not blank else missed and tag == 2)
        fits = fits or (usable and tag == 1 and f and not v)
        if fits:
            known, expect, blank, missed = True, next_tag(tag), bool(v), False
        else:
            miss()
        reading = event["slot"] if fits and not v else None
    return result


def check_ring_landing(run):
    """Every L and M line is written exactly when the write rule says so; returns the count of
    lines checked. The last start event is left out, as the run may end inside its line."""
    landing = ring_landing(run)
    groups = writes_by_line(run)
    events = run.log["events"][:-1]
    wrong = [(e["sc"], e["exposure"], e["tag"], landing[id(e)]) for e in events
             if id(e) in landing and landing[id(e)] != bool(groups[id(e)])]
    assert not wrong, wrong
    return sum(id(e) in landing for e in events)


def check_line_written(meta, writes):
    """The line's 427 ring words, in order, at the right ring and slot."""
    assert len(writes) == lg.RING_WORDS, (meta, len(writes))
    expected = lg.ring_words(meta["pixels"])
    slot = meta["row"] % 5 if meta["exposure"] != link.EXPOSURE_S else None
    for j, (_, exposure, write_slot, word, data) in enumerate(writes):
        assert exposure == meta["exposure"] and word == j, (meta, j, exposure, word)
        if slot is not None:
            assert write_slot == slot, (meta, write_slot)
        assert data == expected[j], (meta, j, hex(data), hex(expected[j]))


def pass_sources(run):
    """For each pass, the S line whose event made its tick, or None for an inserted tick."""
    if not any("event" in meta for _, _, meta in run.all_lines()):
        match_events(run)
    s_events = [(e["sy"], meta) for _, _, meta in run.all_lines()
                for e in [meta.get("event")] if e is not None and meta["exposure"] == link.EXPOSURE_S]
    s_events.sort(key=lambda item: item[0])
    times = np.array([t for t, _ in s_events]) if s_events else np.zeros(0)
    sources = []
    for p in run.log["passes"]:
        delay = p["sy"] - times
        ok = np.nonzero((delay >= PASS_AFTER_EVENT[0]) & (delay <= PASS_AFTER_EVENT[1]))[0]
        sources.append(s_events[ok[0]][1] if len(ok) == 1 else None)
    return sources


def check_reads(run, sources, skip_subst=True):
    """Ring data read in pass t equals L(t), M(t), S(t) of the frame the tick belongs to."""
    reads = {r["sy"]: r for r in run.log["reads"]}
    read_times = sorted(reads)
    last_full_read = run.log["end"][1] - 3 * lg.RING_WORDS - 20
    checked = 0
    for p, source in zip(run.log["passes"], sources):
        if p["t"] >= run.active or source is None or p["sy"] > last_full_read:
            continue
        if skip_subst and p["subst"]:
            continue
        later = [t for t in read_times if t > p["sy"]]
        assert later, f"no ring read after pass {p}"
        read = reads[later[0]]
        assert read["t"] == p["t"]
        assert read["overtakes"] == 0, (p, read["overtakes"])
        frame = source["frame"]
        for key, exposure in (("l", 0), ("m", 1), ("s", 2)):
            expected = lg.ring_words(lg.pixels(frame, p["t"], exposure))
            bad = np.nonzero(read[key] != expected)[0]
            assert len(bad) == 0, (p, key, frame, bad[:5])
        checked += 1
    return checked


def frames(run):
    """Split the passes into frames at frame_start."""
    result = []
    for p in run.log["passes"]:
        if p["frame_start"]:
            result.append([])
        if result:
            result[-1].append(p)
    return result


def intervals(run):
    times = [p["sy"] for p in run.log["passes"]]
    return np.diff(times)


# comparison with the channel model

def model_frames(words, active, frame_rows, meta=None):
    """Per-frame metadata and status words of the channel model on the same lane words."""
    model = channel.Channel({"active_rows": active, "frame_rows": frame_rows})
    frames, metadata = model.run(np.asarray(words, np.uint16), meta or {})
    for frame, item in zip(frames, metadata):
        item["status"] = [int(x) for x in frame[-1, :16]]
    return metadata


def rtl_status(run):
    """The status line fields of every frame the flywheel sent, as the channel would show them."""
    result = []
    height = run.active
    reads = sorted(run.log["reads"], key=lambda r: r["sy"])
    read_times = np.array([r["sy"] for r in reads])

    # A row is substituted when the flywheel marks it, when its L or M line is
    # short, or when the merge, whose reads the bench follows cycle by cycle,
    # overtakes the S ring count.
    def overtaken(p):
        later = np.nonzero(read_times > p["sy"])[0]
        return bool(len(later)) and reads[later[0]]["t"] == p["t"] and reads[later[0]]["missing"] >= 0

    def substituted(p):
        return p["subst"] or 3 * p["limit"] < link.WIDTH or overtaken(p)

    for passes in frames(run):
        by_t = {p["t"]: p for p in passes}
        if height + 5 not in by_t:
            continue
        # The packet of a late S(0) is handed over after pass 0 has started
        # and before row 0 ends, so that pass merges with what pass 1 shows.
        start, latched, shown = passes[0], by_t[height + 1], by_t[height + 5]
        if len(passes) > 1 and passes[1]["live"] and not start["live"]:
            start = passes[1]
        lost = shown["lost_flag"]
        live = start["live"] and not lost

        def merges_live(p):
            return start["live"] if p is passes[0] else p["live"]

        # the merge counts a marked row only in a pass that merges live
        subst = [p["t"] for p in passes if p["t"] < height and merges_live(p) and substituted(p)]
        only_s = [p["t"] for p in passes if p["t"] < height and merges_live(p) and overtaken(p)
                  and not p["subst"] and 3 * p["limit"] >= link.WIDTH]
        flags = (live | (lost << 1) | ((not live) << 2) | (start["no_ratio"] << 3)
                 | ((latched["check"] != 0) << 4))
        result.append(dict(number=start["frame_number"], flags=flags, subst=subst, only_s=only_s,
                           corr=latched["corr"], fatal=latched["fatal"], check=latched["check"],
                           inserted=latched["inserted"], loss=latched["loss"],
                           ratios=(start["rho_m"], start["rho_s"], start["ratio_tag"])))
    return result


def model_status(metadata):
    result = []
    for item in metadata:
        status = item["status"]
        result.append(dict(number=status[0] | (status[1] << 12), flags=status[4],
                           subst=list(item["substituted_rows"]), corr=status[5], fatal=status[6],
                           check=status[7], inserted=status[8], loss=status[9],
                           ratios=(status[13], status[14], status[15])))
    return result


WINDOW_COUNTS = ("corr", "fatal", "check", "inserted")


def compare_with_model(run, metadata, after_unsent=(), paused=False):
    """The flywheel's frames against the model's status lines, frame by frame.

    The model starts the counting window of a frame at the pass H of the frame
    before it even when that frame was not sent, and so drops the events in
    between; the flywheel counts from the pass H of the frame sent before. The
    counts of the frames in after_unsent are therefore not compared. Where the
    sensor clock pauses, the model cannot time the merge's overtake of the S
    ring, so rows that only the overtake substitutes are not compared.
    """
    rtl = rtl_status(run)
    model = model_status(metadata)
    count = min(len(rtl), len(model))
    differences = []
    for index in range(count):
        if paused:
            rtl[index]["subst"] = [r for r in rtl[index]["subst"]
                                   if r not in rtl[index]["only_s"] or r in model[index]["subst"]]
        for key in model[index]:
            rtl_value, model_value = rtl[index][key], model[index][key]
            if index in after_unsent and key in WINDOW_COUNTS:
                continue
            if index in after_unsent and key == "flags":
                rtl_value &= ~16
                model_value &= ~16
            if rtl_value != model_value:
                differences.append((index, key, rtl_value, model_value))
    assert not differences, differences
    return count


def model_run(words, meta, active, frame_rows):
    """Frames of the channel model on a lane word stream: metadata with the status words,
    and for each frame the rows it merged as (substituted, L, M, S line pixels)."""
    model = channel.Channel({"active_rows": active, "frame_rows": frame_rows})
    pauses = [(p["at"], p["word_times"]) for p in meta.get("pauses", [])]
    drift = meta.get("drift_ppm", meta.get("timing", {}).get("drift_ppm", 0.0))
    lines, clock_loss, end_time = model.decode(np.asarray(words, np.uint16), pauses, drift)
    records, inserted, losses = model.sequence(lines, clock_loss, end_time)
    frames, metadata = model.render(lines, records, inserted, losses)
    sent = [record for record in sorted(records, key=lambda r: r.start) if record.output]
    for frame, item, record in zip(frames, metadata, sent):
        item["status"] = [int(x) for x in frame[-1, :16]]
        rows, short = {}, {}
        for row, (subst, l_line, m_line, s_line) in record.rows.items():
            if subst:
                rows[row] = None
            else:
                rows[row] = tuple(lines.pixels[index] for index in (l_line, m_line, s_line))
                short[row] = (int(min(lines.pixel_limit[l_line], lines.pixel_limit[m_line])),
                              int(lines.pixel_limit[s_line]))
        item["rows"] = rows
        item["short"] = short
    return metadata


def compare_reads(run, metadata, paused=False):
    """Ring words read in every merged, unsubstituted pass against the model's line pixels, up to
    the first pixel that the model substitutes, and the merge's first overtaken S word against the
    model's (unless the sensor clock pauses, which the model cannot time)."""
    reads = sorted(run.log["reads"], key=lambda r: r["sy"])
    times = np.array([r["sy"] for r in reads])
    checked = 0
    for passes, item in zip(frames(run), metadata):
        for p in passes:
            if p["t"] >= run.active:
                continue
            # Rows whose pass comes after a loss are black in the model, and the
            # pass of the inserted tick that declares it is substituted.
            if p["lost_flag"]:
                assert item["rows"].get(p["t"]) is None, (item["frame_number"], p)
            else:
                assert p["t"] in item["rows"], (item["frame_number"], p)
            if p["subst"] or p["lost_flag"]:
                continue
            later = np.nonzero(times > p["sy"])[0]
            if not len(later):
                continue
            read = reads[later[0]]
            assert read["t"] == p["t"], (p, read["t"])
            expected = item["rows"].get(p["t"])
            if expected is None and paused and read["missing"] >= 0:
                continue
            assert expected is not None, ("model substitutes or skips", item["frame_number"], p["t"])
            # The flywheel's limit of the L and M lines, the merge's overtake of the S
            # ring, and the words the merge may use.
            lm_limit, s_limit = item["short"][p["t"]]
            assert min(3 * p["limit"], link.WIDTH) == lm_limit, (item["frame_number"], p, lm_limit)
            overtake = 3 * read["missing"] if read["missing"] >= 0 else link.WIDTH
            if not paused:
                assert overtake == s_limit, (item["frame_number"], p["t"], overtake, s_limit)
            s_limit = min(s_limit, overtake)
            used = (min(lm_limit, s_limit) + 2) // 3
            for key, pixels in zip("lms", expected):
                bad = np.nonzero(read[key][:used] != lg.ring_words(pixels)[:used])[0]
                assert not len(bad), (item["frame_number"], p["t"], key, bad[:4])
            checked += 1
    return checked


# S ring count hold

END_CODE_CYCLE = 3 * (link.WORD_EAV - link.WORD_TAG)


# The virtual reader starts channel.HOLD_OFFSET sclk cycles after the S start
# event and gains a ring word every 3.3 cycles, a little faster than the merge
# for any sensor clock within 1%.
def virtual_reader(cycle):
    return (10 * cycle - 10 * channel.HOLD_OFFSET) // 33


def good_words(line):
    """Good active words of a line (275 x 6 lane words) and its first dropout word k_d."""
    active = np.asarray(line[link.WORD_ACTIVE:link.WORD_END_PREAMBLE], np.int64)
    pixels = (active >= 0x001) & (active <= 0xFFE)
    good = pixels.all(axis=1) & ~(active == link.IDLE).all(axis=1)
    dropped = np.nonzero(~pixels.all(axis=1))[0]
    return good, int(dropped[0]) if len(dropped) else link.ACTIVE_WORDS


def s_steps(line, complete=True, last_pop=None):
    """(cycle, target) of every raise of an S line's ring target, with cycle 0 at its
    start event. last_pop is the line word of the group's last pop when it stops
    inside the line."""
    good, drop = good_words(line)
    cap = min(2 * drop, lg.RING_WORDS)
    steps = []
    for k in np.nonzero(good)[0]:
        if last_pop is not None and link.WORD_ACTIVE + k + 2 > last_pop:
            break
        steps.append((3 * (int(k) + 1), min(2 * (int(k) + 1), cap)))
    if complete:
        steps.append((END_CODE_CYCLE, cap))
    return steps


def s_hold(steps):
    """Final ring count of an S line and the cycle in which it is held (None when it
    reaches 427). A step in the cycle of the hold does not count."""
    target, cycle, pending = 0, 1, list(steps)
    while target < lg.RING_WORDS:
        if virtual_reader(cycle) + 2 >= target:
            return target, cycle
        while pending and pending[0][0] <= cycle:
            target = max(target, pending.pop(0)[1])
        cycle += 1
    return target, None


def run_threshold(good_before):
    """Shortest run of words that are not good after good word good_before whose count is
    held before the next good word."""
    steps = [(3 * (k + 1), 2 * (k + 1)) for k in range(good_before + 1)]
    for length in range(1, link.ACTIVE_WORDS):
        following = good_before + length + 1
        if s_hold(steps + [(3 * (following + 1), 2 * (following + 1))])[0] == 2 * (good_before + 1):
            return length
    raise ValueError(good_before)


def last_good_held():
    """Highest last good word of a complete S line, good from word 0, whose count is held
    before its end code."""
    for good_before in range(link.ACTIVE_WORDS - 1, -2, -1):
        steps = [(3 * (k + 1), 2 * (k + 1)) for k in range(good_before + 1)]
        if s_hold(steps + [(END_CODE_CYCLE, lg.RING_WORDS)])[0] < lg.RING_WORDS:
            return good_before
    raise ValueError("no line is held")


def s_counts(run):
    """For every S line with a usable start code: its start event and the S count log
    from that event up to the next one, as (sclk cycle, count, held), and the cycle of the
    next one."""
    starts = [e for e in run.log["events"] if e["exposure"] == link.EXPOSURE_S and e["code_ok"]]
    entries = run.log["counts"]
    cycles = np.array([entry[0] for entry in entries])
    result = []
    for index, event in enumerate(starts):
        until = starts[index + 1]["sc"] if index + 1 < len(starts) else run.log["end"][0]
        first, last = np.searchsorted(cycles, [event["sc"], until])
        before = entries[first - 1] if first > 0 else (0, 0, 0)
        result.append((event, [before] + entries[first:last], until))
    return result


def count_trace(entries, start):
    """Final count, highest count, and the sclk cycle after `start` at which held rose."""
    final = entries[-1][1]
    highest = max([final] + [count for cycle, count, _ in entries if cycle >= start + 2])
    rise = None
    held = entries[0][2]
    for cycle, _, value in entries[1:]:
        if value and not held and cycle > start + 2 and rise is None:
            rise = cycle - start
        held = value
    return final, highest, rise


def held_at_start(entries, start):
    """s_count_held two cycles after the start event."""
    value = entries[0][2]
    for cycle, _, held in entries[1:]:
        if cycle > start + 2:
            break
        value = held
    return value
