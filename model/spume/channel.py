"""One spume-hdr channel from sensor lane words to output port frames."""

from dataclasses import dataclass, field

import numpy as np

from . import fixed, link

# word times, at nominal sensor clock
NOMINAL_PERIOD = 2200
WORDS_PER_MICROSECOND = link.SLOT_WORDS / (1e6 * NOMINAL_PERIOD / 99e6)
LINE_END = link.WORD_CHECK

# Receiver group. Word w of the stream is popped in pop w, and the event that it decides is
# raised in pop w + 2. A lane whose last preamble ends at word w is down after pop w + 341
# (1,024 sclk cycles). A preamble ending on line word 5 to 220 ends the line early.
DOWN_WORDS = 341
EARLY_FIRST = link.WORD_ACTIVE
EARLY_LAST = link.WORD_END_PREAMBLE + 1
STEP = 2

# S ring count hold. Cycle c counts sclk cycles from the start event of an S line, good active
# word k steps in cycle 3 (k + 1) and the end code in 3 * END_CODE_STEP. The merge's read address
# stays at or below v(c) = floor((10 c - 10 HOLD_OFFSET) / 33) ring words for every sensor clock
# inside the 1% window, and the count is held as soon as v(c) + 2 reaches its target.
HOLD_OFFSET = 17
RING_WORDS = 427
END_CODE_WORD = link.WORD_EAV - link.WORD_ACTIVE
END_CODE_STEP = END_CODE_WORD + 1

# Stream words at..at + QUALIFY_WORDS - 1 after a clock stop at word `at` are dead. The clock
# monitor releases the sclk domain about 4,615 to 4,619 word times after the clock returns, and
# this is the middle of that range.
QUALIFY_WORDS = 4617

# A clock stop leaves the last words before it in the lanes' pipelines and FIFOs, so the S ring
# count holds only the words up to line word cut_word - IN_FLIGHT_WORDS.
IN_FLIGHT_WORDS = 12

# S row prediction of the receiver, in sclk cycles from the start event of the last usable S line:
# a slot with no usable S start code counts as missed at SLOT_MISSED and then every slot after.
SLOT_CYCLES = 3 * link.SLOT_WORDS
SLOT_MISSED = 3713


class SlotPrediction:
    """The receiver's prediction of the next S row tag. An S line fits when its tag is the
    predicted one, when it is a frame start (tag 1, F, no V), or when it is row 1 (tag 2, no F, no
    V) after a blanking row and one missed slot. Every slot without a fitting S line moves the
    prediction on by one row, and the second such slot in a row drops it until a frame start."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.known, self.expect, self.blank, self.missed = False, 0, False, False
        self.last = None

    def _miss(self):
        self.known = self.known and not self.missed
        self.expect = self.expect % 120 + 1
        self.missed = True

    def s_line(self, position, tag, v, f):
        """An S line with a usable start code whose start event is at stream word `position`;
        tag is -1 when lost. Returns whether it fits."""
        if self.last is not None:
            cycles = 3 * (position - self.last)
            if cycles > SLOT_MISSED:
                for _ in range((cycles - SLOT_MISSED - 1) // SLOT_CYCLES + 1):
                    self._miss()
        self.last = position
        start = tag == 1 and f and not v
        if not self.known or tag < 1 or f:
            follows = False
        elif v or not self.blank:
            follows = tag == self.expect
        else:
            follows = self.missed and tag == 2
        if start or follows:
            self.known, self.expect, self.blank, self.missed = True, tag % 120 + 1, bool(v), False
            return True
        self._miss()
        return False


def read_bound(cycle):
    return (10 * cycle - 10 * HOLD_OFFSET) // 33


def s_overtake(good, last, drop=link.ACTIVE_WORDS):
    """First pixel of an S line that the merge overtakes, from the good active words that the line
    has up to word `last` (END_CODE_WORD when the end code completes it) and the first word `drop`
    in which a lane dropped out; WIDTH when none.

    Good word k sets the target to 2 (k + 1) ring words. After a dropout the next good word, or
    the end code, sets it to 2 drop and no further. The count is held at its target t when a step
    comes in a cycle c with read_bound(c) + 2 >= t, and at the last target of a line that never
    reaches RING_WORDS.
    """
    end = min(last, link.ACTIVE_WORDS)
    words = np.nonzero(good[:min(end, drop)])[0]
    cycles = [3 * (words + 1)]
    targets = [np.minimum(2 * (words + 1), RING_WORDS)]
    if drop < link.ACTIVE_WORDS:
        later = np.nonzero(good[drop:end])[0]
        if len(later):
            cycles.append([3 * (drop + int(later[0]) + 1)])
            targets.append([2 * drop])
        elif last == END_CODE_WORD:
            cycles.append([3 * END_CODE_STEP])
            targets.append([2 * drop])
    elif last == END_CODE_WORD:
        cycles.append([3 * END_CODE_STEP])
        targets.append([RING_WORDS])
    cycles = np.concatenate(cycles).astype(np.int64)
    targets = np.concatenate(targets).astype(np.int64)

    # Each step is tested against the target before it, so a step in the cycle that holds the
    # count does not apply.
    before = np.concatenate([[0], targets[:-1]])
    held = (before < RING_WORDS) & (read_bound(cycles) + 2 >= before)
    if held.any():
        return min(3 * int(before[np.argmax(held)]), link.WIDTH)
    final = int(targets[-1]) if len(targets) else 0
    return min(3 * final, link.WIDTH) if final < RING_WORDS else link.WIDTH


FLAG_LIVE = 1
FLAG_LOST = 2
FLAG_BLACK = 4
FLAG_NO_RATIO = 8
FLAG_CHECK = 16


def vote(data, valid):
    """Return (value, found) per row of (n, 6) lane values where at least four valid lanes agree."""
    data = np.asarray(data, np.int64)
    valid = np.asarray(valid, bool)
    same = (data[:, :, None] == data[:, None, :]) & valid[:, :, None] & valid[:, None, :]
    count = same.sum(axis=2)
    best = np.argmax(count, axis=1)
    found = count[np.arange(len(data)), best] >= 4
    return np.where(found, data[np.arange(len(data)), best], -1), found


def vote_protected(words):
    """Return (data or -1, corrected lanes, detected lanes) for (n, 6) protected words."""
    words = np.asarray(words, np.int64) & 0xFFF
    data = link.DECODE_DATA[words]
    status = link.DECODE_STATUS[words]
    value, _ = vote(data, status < 2)
    return value, (status == 1).sum(axis=1), (status == 2).sum(axis=1)


def lane_slips(words, pattern, resets=()):
    """Return (marks, slips): the preambles that each lane marks, as `pattern`, and the pops at which
    a lane that wrote its words moved its alignment off the word boundary.

    A lane also matches 12 ones and 24 zeros that straddle its word boundaries, which needs a
    0x000 word in the middle. A match away from the lane's own place misses, and a second one
    with no hit at its place in between moves the lane there, so that it writes nothing until a
    second match at the new place. A real preamble then misses, the next moves the lane back,
    and the third is marked again. A reset of the sclk domain puts every lane back on its own
    place.
    """
    count = words.shape[0]
    resets = np.sort(np.asarray(resets, np.int64))
    marks, slips = pattern, []
    for lane in range(link.LANES):
        column = words[:, lane]
        middle = np.nonzero(column[2:count - 1] == 0)[0] + 2

        # B is 12 - s ones then s zeros, A ends in s ones, D starts with 12 - s zeros
        b = column[middle - 1].astype(np.int64)
        run = 0x1000 - b
        shaped = (b >= 0x800) & (b < 0xFFF) & ((run & (run - 1)) == 0)
        middle, run = middle[shaped], run[shaped]
        a = column[middle - 2].astype(np.int64)
        d = column[middle + 1].astype(np.int64)
        off = ((a & (run - 1)) == run - 1) & (d < run)
        if not off.any():
            continue
        hits = middle[off] + 1
        shifts = np.log2(run[off]).astype(np.int64)
        real = np.nonzero(pattern[:, lane])[0] + 2

        # Walk the hits from each false one until the lane is back on its place.
        place, aligned, pending = 0, True, False
        index, position = 0, -1
        while True:
            settled = place == 0 and aligned and not pending
            if settled:
                if index == len(hits):
                    break
                position = hits[index] - 1
            next_real = np.searchsorted(real, position, side="right")
            real_at = real[next_real] if next_real < len(real) else count
            false_at = hits[index] if index < len(hits) else count
            at = min(real_at, false_at)
            if at >= count:
                break
            if np.searchsorted(resets, position, side="right") < np.searchsorted(resets, at, side="right"):
                place, aligned, pending = 0, True, False
            if at == false_at:
                where, index = int(shifts[index]), index + 1
            else:
                where = 0
            position = at

            if where == place:
                if where:
                    raise ValueError(f"lane {lane} aligns {where} bits off its word boundary at word {at}")
                pending, aligned = False, True
                continue
            if pending:
                if aligned:
                    slips.append(int(at))
                place, aligned, pending = where, False, False
            else:
                pending = True
            if where == 0:
                if marks is pattern:
                    marks = pattern.copy()
                marks[at - 2, lane] = False
    return marks, np.unique(np.array(slips, np.int64))


@dataclass
class Lines:
    """Decoded lines of a stream, one entry per start preamble."""

    start: np.ndarray
    time: np.ndarray
    end_time: np.ndarray
    exposure: np.ndarray
    v: np.ndarray
    f: np.ndarray
    code_ok: np.ndarray
    tag: np.ndarray
    corrected: np.ndarray
    detected: np.ndarray
    check_fail: np.ndarray
    packet: np.ndarray
    pixels: np.ndarray
    sav_agree: np.ndarray = None
    check_bad: np.ndarray = None
    good_upto: np.ndarray = None
    eav_ok: np.ndarray = None
    eav_counts: np.ndarray = None
    drop_word: np.ndarray = None
    cut_word: np.ndarray = None
    ended: np.ndarray = None
    cut: np.ndarray = None
    end_word: np.ndarray = None
    stop_pop: np.ndarray = None
    good_words: np.ndarray = None
    pixel_limit: np.ndarray = None
    refused: np.ndarray = None
    failures: list = None


@dataclass
class Record:
    """One frame of the flywheel or of the free-running timer, in order of time."""

    kind: str
    start: float
    packet: tuple = None
    output: bool = False
    live: bool = False
    merged: bool = False
    lost: bool = False
    pass_h: float = None
    loss_time: float = None
    black_from: int = None
    rows: dict = field(default_factory=dict)
    cut_from: dict = field(default_factory=dict)


class Channel:
    """Line-level model of one channel: receiver, flywheel, merge, pixel path and status line."""

    def __init__(self, params=None, frame_params=None, substitute_from=None,
                 qualify_words=QUALIFY_WORDS, loss_us=2.0):
        self.params = dict(fixed.default_params())
        self.params.update(params or {})
        self.frame_params = frame_params
        self.substitute_from = dict(substitute_from or {})
        self.height = int(self.params["active_rows"])
        self.frame_rows = int(self.params["frame_rows"])
        if self.frame_rows < self.height + 6:
            raise ValueError("frame_rows must be at least active_rows + 6")
        self.period = link.SLOT_WORDS * self.params["row_period"] / NOMINAL_PERIOD
        self.window = link.SLOT_WORDS * self.params["tick_window"] / NOMINAL_PERIOD
        self.qualify_words = int(qualify_words)
        self.loss_words = loss_us * WORDS_PER_MICROSECOND

    # parameters of output frame n
    def params_for(self, number):
        if self.frame_params is None:
            return self.params
        if callable(self.frame_params):
            extra = self.frame_params(number)
        else:
            extra = self.frame_params[min(number, len(self.frame_params) - 1)]
        merged = dict(self.params)
        merged.update(extra or {})
        return merged

    # receiver
    def decode(self, words, pauses=(), drift_ppm=0.0):
        """Return the decoded lines of a stream and the clock-loss times of its pauses."""
        words = np.asarray(words, np.uint16)
        count = words.shape[0]

        # time of each word, stretched by the pauses of the sensor clock
        shift = np.zeros(count + 1)
        long_pauses = []
        for at, duration in sorted((int(a), float(d)) for a, d in pauses):
            shift[min(at, count):] += duration
            if duration >= self.loss_words:
                long_pauses.append((at, duration))
        time = np.arange(count + 1) / (1.0 + 1e-6 * drift_ppm) + shift
        clock_loss = []
        dead = np.zeros(count + 1, bool)
        for at, duration in long_pauses:
            stop = time[at] - duration
            clock_loss.append(stop + self.loss_words)
            dead[at:at + self.qualify_words] = True

        # preambles, lane by lane, and the start preambles on at least four lanes
        last = count - 2
        pattern = (words[:last] == 0xFFF) & (words[1:last + 1] == 0) & (words[2:last + 2] == 0)
        candidates = np.nonzero(pattern.sum(axis=1) >= 4)[0]
        candidates = candidates[candidates + link.WORD_IDLE <= count]
        code_at = vote_protected(words[candidates + link.WORD_SAV])[0] if len(candidates) else np.zeros(0, np.int64)
        is_end = (code_at >= 0) & ((code_at & 0x43) == 0x42)
        starts = []
        previous = None
        for position, end in zip(candidates, is_end):
            if end or (previous is not None and position == previous + link.WORD_END_PREAMBLE):
                continue
            starts.append(position)
            previous = position
        starts = np.array(starts, np.int64)

        # A line that starts while the receiver is held for qualification is lost. A line that a
        # clock stop cuts keeps its start event if its row tag came before the stop, but it never
        # reaches its check word, so it has no end event: no error counts and no ratio packet.
        # cut_word is the word of the line at which the clock stopped, or -1.
        cut_word = np.full(len(starts), -1, np.int64)
        if len(starts):
            keep = ~dead[starts]
            for at, _ in long_pauses:
                spans = (starts < at) & (starts + link.WORD_IDLE > at)
                keep &= ~(spans & (starts + link.WORD_TAG >= at))
                cut_word = np.where(spans, at - starts, cut_word)
            starts, cut_word = starts[keep], cut_word[keep]
        lines = self._decode_lines(words, starts, time)
        lines.cut_word = cut_word
        resume = [(at, int(np.argmax(~dead[at:])) + at if (~dead[at:]).any() else count) for at, _ in long_pauses]
        marks, slips = lane_slips(words, pattern, [at for at, _ in long_pauses])
        raised = self._receive(lines, pattern, marks, slips, resume)

        # Lines without a start event are not seen at all. A line without an end event brings no
        # error counts and no ratio packet, and a line that ends early has no end code. Only
        # framed lines count check failures, and a cut one always does. A line that the group's
        # stop ended counts as cut, with no error counts and no packet.
        lines = self._select(lines, raised)
        early = lines.end_word >= 0
        stopped = lines.stop_pop >= 0
        lines.end_time = np.where(early, time[np.maximum(lines.end_word, 0)], lines.end_time)
        lines.end_time = np.where(stopped, time[np.minimum(lines.stop_pop + STEP, count)], lines.end_time)
        lines.corrected = np.where(early, lines.corrected - lines.eav_counts[:, 0], lines.corrected)
        lines.detected = np.where(early, lines.detected - lines.eav_counts[:, 1], lines.detected)
        framed = lines.code_ok & (lines.tag >= 1)
        lines.check_fail = framed & ((lines.check_fail & ~early) | lines.cut)
        silent = ~lines.ended | stopped
        lines.corrected[silent] = 0
        lines.detected[silent] = 0
        lines.check_fail[~lines.ended] = False
        lines.packet[silent, 0] = -1
        return lines, clock_loss, float(time[count])

    PER_LINE = ("start", "time", "end_time", "exposure", "v", "f", "code_ok", "tag", "corrected", "detected",
                "check_fail", "packet", "pixels", "sav_agree", "check_bad", "good_upto", "eav_ok", "eav_counts",
                "drop_word")
    RECEIVED = ("cut_word", "ended", "cut", "end_word", "stop_pop", "good_words", "pixel_limit", "refused")

    def _decode_lines(self, words, starts, time):
        parts = [self._decode_block(words, starts[i:i + 2048], time) for i in range(0, len(starts), 2048)]
        if not parts:
            parts = [self._decode_block(words, starts, time)]
        return Lines(*(np.concatenate([getattr(part, name) for part in parts]) for name in self.PER_LINE))

    def _select(self, lines, mask):
        chosen = {name: getattr(lines, name)[mask] for name in self.PER_LINE + self.RECEIVED}
        return Lines(**chosen, failures=lines.failures)

    def _receive(self, lines, pattern, marks, slips, resume):
        """Follow the receiver's lane group through the lines and return which of them raise a
        start event. Sets, per line, whether it raised an end event, whether it is cut, its good
        word count, the first pixel that the merge may not use and whether an L line is refused
        because its slot is being read, and the list of lane failures.

        The group starts at a preamble marked on all six lanes and stops when a lane is down,
        when one to three lanes show a preamble, when a lane that slipped runs its FIFO empty, at
        a lane failure and at a clock stop. A line that ends early has its end event at the last
        word of the preamble that ended it, which end_word keeps (-1 for the others). A line left
        open by a stop other than a clock stop ends at the group's last pop, which stop_pop keeps.
        """
        count = len(lines.start)
        marked = marks.sum(axis=1)
        full = np.nonzero(marked == link.LANES)[0] + 2
        framing = np.nonzero(marked >= 4)[0] + 2
        partial = np.nonzero((marked >= 1) & (marked < 4))[0] + 2
        downs = []
        for lane in range(link.LANES):
            ends = np.nonzero(pattern[:, lane])[0] + 2
            if len(ends):
                quiet = np.append(np.diff(ends) > DOWN_WORDS, True)
                downs.append(ends[quiet] + DOWN_WORDS)
        downs = np.unique(np.concatenate(downs)) if downs else np.zeros(0, np.int64)

        def first_stop(begin):
            stops = [np.inf]
            index = np.searchsorted(downs, begin)
            if index < len(downs):
                stops.append(downs[index])
            index = np.searchsorted(partial, begin, side="right")
            if index < len(partial):
                stops.append(partial[index])
            index = np.searchsorted(slips, begin, side="right")
            if index < len(slips):
                stops.append(slips[index])
            return min(stops)

        raised = np.zeros(count, bool)
        ended = np.zeros(count, bool)
        cut = np.zeros(count, bool)
        good_words = np.zeros(count, np.int64)
        end_word = np.full(count, -1, np.int64)
        stop_pop = np.full(count, -1, np.int64)
        refused = np.zeros(count, bool)
        failures = []
        prediction = SlotPrediction()
        reading, opened_in = None, None
        group = 0

        # An L line is refused when the line opened just before it in the same run of the group
        # is an active S line that fits the prediction and names the same slot.
        def opens(i):
            nonlocal reading, opened_in
            if opened_in != group:
                reading = None
            opened_in = group
            tag = int(lines.tag[i])
            if not lines.code_ok[i]:
                reading = None
                return
            if lines.exposure[i] == link.EXPOSURE_L and tag >= 1 and not lines.v[i]:
                refused[i] = reading == (tag - 1) % 5
            if lines.exposure[i] != link.EXPOSURE_S:
                reading = None
                return
            fits = prediction.s_line(int(lines.start[i]), tag, bool(lines.v[i]), bool(lines.f[i]))
            reading = (tag - 1) % 5 if fits and not lines.v[i] else None
        previous = np.zeros(link.LANES, bool)
        none = np.zeros(link.LANES, bool)
        running, stop, floor = False, -1, -1
        pauses = list(resume)

        def good_until(i, last_word):
            k = min(int(last_word) - int(lines.start[i]) - link.WORD_ACTIVE, link.ACTIVE_WORDS - 1)
            return int(lines.good_upto[i, k]) + 1 if k >= 0 else 0

        for i in range(count):
            start = int(lines.start[i])
            mark = start + 2

            # A clock stop holds the receiver in reset; it starts again after qualification.
            while pauses and pauses[0][0] <= mark:
                running, floor = False, pauses[0][1] - 1
                previous = none.copy()
                prediction.reset()
                pauses.pop(0)

            # the group must run when it pops the start preamble
            while True:
                if running and mark > stop:
                    running, floor = False, stop
                    previous = none.copy()
                if running:
                    break
                index = np.searchsorted(full, floor, side="right")
                if index == len(full) or full[index] > mark:
                    break
                running, stop = True, first_stop(full[index])
                group += 1
            if not running:
                continue

            # clock stop inside the line, unless the group stopped first
            if lines.cut_word[i] >= 0 and stop >= start + lines.cut_word[i]:
                raised[i] = True
                opens(i)
                continue

            # start event at the row tag, unless the start code makes a lane failure
            tag_step = start + link.WORD_TAG + STEP
            if tag_step > stop:
                continue
            framed = bool(lines.code_ok[i] and lines.tag[i] >= 1)
            line_miss = ~lines.sav_agree[i] if framed else none
            if (line_miss & previous).any():
                failures.append((tag_step, line_miss & previous))
                stop = tag_step
                continue
            raised[i] = True
            opens(i)

            # a preamble on at least four lanes can end the line early
            index = np.searchsorted(framing, start + EARLY_FIRST)
            early = framing[index] if index < len(framing) and framing[index] <= start + EARLY_LAST else None
            if early is not None:
                if early + STEP <= stop:
                    ended[i], cut[i] = True, framed
                    end_word[i] = early
                    good_words[i] = good_until(i, early)
                    if framed:
                        previous = line_miss
                else:
                    good_words[i] = good_until(i, stop - STEP)
                    ended[i], cut[i], stop_pop[i] = True, framed, stop
                continue

            # end code and check word at their places
            complete = framed and bool(lines.eav_ok[i]) and start + link.WORD_EAV + STEP <= stop
            check_step = start + link.WORD_CHECK + STEP
            good_words[i] = link.ACTIVE_WORDS if complete else good_until(i, min(stop - STEP, start + link.WORD_IDLE))
            if check_step > stop:
                ended[i], cut[i], stop_pop[i] = True, framed, stop
                continue
            ended[i] = True
            cut[i] = framed and not complete
            if framed:
                bad = lines.check_bad[i]
                check_miss = bad if bad.sum() <= 2 else none
                if (check_miss & previous).any():
                    failures.append((check_step, check_miss & previous))
                    stop = check_step
                else:
                    previous = line_miss | check_miss

        # The first pixel that the merge may not use: the good words of an L or M line whose end
        # event came, but never past the first word in which a lane dropped out, and for an S line
        # where the merge meets its ring count. Blanking lines are not written, so a dropout in
        # them changes nothing.
        drop = np.where(lines.v == 0, lines.drop_word, link.ACTIVE_WORDS)
        pixels = np.minimum(6 * np.minimum(good_words, drop), link.WIDTH)
        complete = good_words == link.ACTIVE_WORDS
        limit = np.where(complete, np.minimum(6 * drop, link.WIDTH), np.where(ended, pixels, 0))
        for i in np.nonzero(raised & (lines.exposure == link.EXPOSURE_S))[0]:
            good = lines.good_upto[i] == np.arange(link.ACTIVE_WORDS)
            if complete[i]:
                last = END_CODE_WORD
            elif ended[i] or lines.cut_word[i] < 0:
                last = good_words[i]
            else:
                # Clock stop. The words of the last IN_FLIGHT_WORDS word times never reach the
                # ring, and the end code never comes.
                last = min(max(int(lines.cut_word[i]) - IN_FLIGHT_WORDS - link.WORD_ACTIVE + 1, 0),
                           link.ACTIVE_WORDS)
            limit[i] = s_overtake(good, last, int(drop[i]))
        lines.ended, lines.cut, lines.end_word, lines.good_words = ended, cut, end_word, good_words
        lines.stop_pop = stop_pop
        lines.pixel_limit = limit
        lines.refused = refused
        lines.failures = failures
        return raised

    def _decode_block(self, words, starts, time):
        n = len(starts)
        block = words[starts[:, None] + np.arange(link.WORD_IDLE)[None, :]].astype(np.int64)

        sav, sav_corr, sav_det = vote_protected(block[:, link.WORD_SAV])
        tag, tag_corr, tag_det = vote_protected(block[:, link.WORD_TAG])
        eav, eav_corr, eav_det = vote_protected(block[:, link.WORD_EAV])
        code_ok = (sav >= 0) & ((sav & 0x43) == 0x40) & (((sav >> 4) & 3) != 3)
        tag = np.where((tag >= 1) & (tag <= 120), tag, -1)
        eav_ok = (code_ok & (eav >= 0) & ((eav & 0x43) == 0x42) & (((eav >> 4) & 3) == ((sav >> 4) & 3)))

        # lanes that miss the start code, lanes that fail the check word
        sav_words = block[:, link.WORD_SAV]
        sav_agree = (link.DECODE_STATUS[sav_words] < 2) & (link.DECODE_DATA[sav_words] == sav[:, None])

        active = block[:, link.WORD_ACTIVE:link.WORD_END_PREAMBLE]
        check = link.check_value(active.sum(axis=1))
        check_bad = check != block[:, link.WORD_CHECK]
        check_fail = check_bad.any(axis=1)

        # good active words, and the last good one up to each word
        in_range = ((active >= 0x001) & (active <= 0xFFE)).all(axis=2)
        good = in_range & ~(active == link.IDLE).all(axis=2)
        good_upto = np.maximum.accumulate(np.where(good, np.arange(link.ACTIVE_WORDS)[None, :], -1), axis=1)

        # first active word in which a lane dropped out (0x000 or 0xFFF), ACTIVE_WORDS when none
        drop_word = np.where((~in_range).any(axis=1), np.argmax(~in_range, axis=1), link.ACTIVE_WORDS)

        exposure = np.where(code_ok, (sav >> 4) & 3, -1)
        v = np.where(code_ok, (sav >> 3) & 1, 0)
        f = np.where(code_ok, (sav >> 2) & 1, 0)

        # ratio packets of blanking lines
        blank = code_ok & (v == 1)
        frame_tag, pkt_corr, pkt_det = vote_protected(active[:, link.PACKET_TAG])
        rho_m, has_m = vote(active[:, link.PACKET_RHO_M], np.ones((n, 6), bool))
        rho_s, has_s = vote(active[:, link.PACKET_RHO_S], np.ones((n, 6), bool))
        sum_word, has_sum = vote(active[:, link.PACKET_CHECK], np.ones((n, 6), bool))
        encoded = link.ENCODE[np.clip(frame_tag, 0, 127)].astype(np.int64)
        packet_ok = (blank & (frame_tag >= 1) & has_m & has_s & has_sum
                     & (sum_word == link.check_value(encoded + rho_m + rho_s))
                     & (rho_m >= 16) & (rho_m <= rho_s))
        packet = np.stack([np.where(packet_ok, frame_tag, -1), rho_m, rho_s], axis=1)

        corrected = sav_corr + tag_corr + eav_corr + np.where(blank, pkt_corr, 0)
        detected = sav_det + tag_det + eav_det + np.where(blank, pkt_det, 0)
        pixels = active.reshape(n, link.ACTIVE_WORDS * link.LANES)[:, :link.WIDTH].astype(np.uint16)
        return Lines(starts, time[starts], time[starts + LINE_END], exposure, v, f, code_ok, tag,
                     corrected, detected, check_fail, packet, pixels, sav_agree, check_bad,
                     good_upto.astype(np.int16), eav_ok, np.stack([eav_corr, eav_det], axis=1), drop_word)

    # flywheel and frame sequence
    def _consistent(self, lines, index, row):
        return (lines.code_ok[index] and lines.exposure[index] == link.EXPOSURE_S
                and lines.v[index] == int(row >= self.height) and lines.f[index] == int(row == 0)
                and lines.tag[index] == link.row_tag(row))

    def _accept(self, lines, index, expected):
        """Return the row an S line is accepted as when the row count expects a row, or None."""
        if expected >= self.height + 6 and self._consistent(lines, index, 0):
            return 0
        if expected > 0 and self._consistent(lines, index, expected):
            return expected
        return None

    def sequence(self, lines, clock_loss, end_time):
        """Return the frame records of the flywheel and of the free-running timer."""
        height, frame_rows, period, window = self.height, self.frame_rows, self.period, self.window
        order = np.argsort(lines.time, kind="stable")
        s_lines = [i for i in order if lines.code_ok[i] and lines.exposure[i] == link.EXPOSURE_S]
        s_times = np.array([lines.time[i] for i in s_lines])
        clock_loss = sorted(clock_loss)

        records = []
        rings = {}
        state = {"next_line": 0, "packet": None, "lf": -np.inf, "mf": -np.inf}
        inserted_times, loss_times = [], []

        def consume(until):
            while state["next_line"] < len(order) and lines.time[order[state["next_line"]]] < until:
                i = order[state["next_line"]]
                state["next_line"] += 1
                if not lines.code_ok[i]:
                    continue
                if lines.v[i] == 1:
                    if state["packet"] is None and lines.packet[i, 0] >= 1:
                        state["packet"] = tuple(int(x) for x in lines.packet[i])
                    continue
                if lines.exposure[i] in rings and lines.tag[i] >= 1 and not lines.refused[i]:
                    if lines.f[i]:
                        rings[lines.exposure[i]] = [(0, None)] * 5
                    rings[lines.exposure[i]][(lines.tag[i] - 1) % 5] = (int(lines.tag[i]), i)
                    if lines.f[i]:
                        state["lf" if lines.exposure[i] == link.EXPOSURE_L else "mf"] = lines.time[i]

        def restart(align):
            consume(align)
            rings[link.EXPOSURE_L] = [(0, None)] * 5
            rings[link.EXPOSURE_M] = [(0, None)] * 5
            state.update(packet=None, lf=-np.inf, mf=-np.inf)

        def first_sync(after):
            return next((i for i in s_lines if lines.time[i] >= after and self._consistent(lines, i, 0)), None)

        align = lines.time[order[0]] if len(order) else end_time
        restart(align)
        black_end = None
        timer_end = -np.inf

        def black_frames(timer, lost_at):
            """Send black frames from `timer` on until the receiver aligns after the loss at
            `lost_at`. Return the alignment and the end of the last black frame."""
            nonlocal black_end
            while True:
                align = next((lines.time[i] for i in order if lines.time[i] > lost_at), end_time)
                sync = first_sync(align)
                resync = lines.time[sync] if sync is not None else np.inf
                while timer < align and timer <= resync and timer + (height + 5) * period <= end_time:
                    records.append(Record("timer", timer, output=True, lost=True, pass_h=timer + height * period))
                    black_end = timer + (height + 5) * period
                    timer += frame_rows * period

                # A clock stop after the alignment and before the next S frame start is a loss of
                # its own. Black frames go on from the end of the one in progress, or start at
                # the loss when they had already ended.
                again = next((c for c in clock_loss if align < c <= resync), None)
                if again is None:
                    return align, timer
                loss_times.append(again)
                lost_at, timer = again, max(timer, again)

        # No usable S line for 2 (T + W) from the start, as with a lane dead from power-up: the
        # sensor is lost there, and black frames run until the receiver aligns.
        usable = [lines.time[i] for i in s_lines if lines.tag[i] >= 1]
        silence = 2 * (period + window)
        if (usable[0] if usable else end_time) > silence:
            loss_times.append(silence)
            align, timer_end = black_frames(silence, silence)

        while True:
            sync = first_sync(align)
            if sync is None:
                break
            tick, accepted, line_index = lines.time[sync], True, sync
            anchor, slots = tick, 0
            row, misses, record, previous_start, awaiting = 0, 0, None, align, True
            lost_at, late_zero, drop_packet = None, None, False

            while True:
                consume(tick)
                if drop_packet:
                    state["packet"], drop_packet = None, False
                if row == 0:
                    if record is not None:
                        records.append(record)
                    # The packet travels with the S(0) event. After an inserted S(0) tick it goes
                    # with the late S(0) that re-phases the grid, and without one the frame has
                    # none and what came since the last frame start is dropped at the next tick.
                    if accepted or late_zero is not None:
                        if late_zero is not None:
                            consume(late_zero)
                        packet, state["packet"] = state["packet"], None
                    else:
                        packet, drop_packet = None, True
                    late_zero = None
                    pass_index = 0
                    if awaiting:
                        fresh = min(state["lf"], state["mf"]) >= max(align, previous_start)
                        late_enough = black_end is None or tick > black_end
                        output = accepted and late_enough
                        if not fresh:
                            packet = None
                        awaiting = not output
                    else:
                        output = True
                    record = Record("sensor", tick, packet=packet, output=output)
                    record.live = output and packet is not None
                    record.merged = record.live
                    previous_start = tick
                if row < height:
                    ring_rows = [rings[e][row % 5] for e in (link.EXPOSURE_L, link.EXPOSURE_M)]
                    tags_ok = all(tag == link.row_tag(row) for tag, _ in ring_rows)
                    record.rows[row] = (not accepted or not tags_ok, ring_rows[0][1], ring_rows[1][1],
                                        line_index if accepted else None)
                    # short L, M or S lines: substituted from their first missing pixel
                    if not record.rows[row][0]:
                        column = min(lines.pixel_limit[i] for i in record.rows[row][1:])
                        if column < link.WIDTH:
                            record.cut_from[row] = int(column)
                    # A tick that follows the sensor uses up the row's slots, sent or not, so that
                    # their tags cannot match a later row. Ticks of a frame that is not taken
                    # while black frames run do not follow it.
                    if not (awaiting and record.start < timer_end):
                        for exposure in (link.EXPOSURE_L, link.EXPOSURE_M):
                            rings[exposure][row % 5] = (0, None)
                if row == height:
                    record.pass_h = tick
                last_tick, last_pass = tick, pass_index

                # next tick, from an S line inside the window or inserted at its end
                # The grid stays on the last accepted S line, so an inserted tick does not move
                # it. A frame start is taken at any blanking row, so a skew change can shorten
                # or lengthen the frame. An inserted tick wraps to row 0 at the nominal frame
                # length.
                expected = row + 1
                pass_index += 1
                slots += 1
                centre = anchor + slots * period
                low, high = centre - window, centre + window
                position = np.searchsorted(s_times, low, side="left")
                found = None
                while position < len(s_times) and s_times[position] <= high:
                    row = self._accept(lines, s_lines[position], expected)
                    if row is not None:
                        found = s_lines[position]
                        break
                    position += 1
                if found is None:
                    row = expected if expected < frame_rows else 0
                tick = lines.time[found] if found is not None else high
                pending = [c for c in clock_loss if last_tick < c <= tick]
                if pending:
                    lost_at = pending[0]
                    break
                if tick > end_time:
                    break
                if found is not None:
                    accepted, line_index, misses = True, found, 0
                    anchor, slots = tick, 0
                    continue
                accepted, line_index = False, None
                # While black frames run the flywheel keeps its own ticks, so a sensor frame that
                # starts then and is not taken has no inserted or missed ticks.
                if awaiting and record.start < timer_end:
                    continue
                misses += 1
                inserted_times.append(tick)
                if misses < 2:
                    # a late S line of the row just inserted re-anchors the grid
                    position = np.searchsorted(s_times, tick, side="right")
                    while position < len(s_times) and s_times[position] <= tick + period / 4:
                        if self._consistent(lines, s_lines[position], row):
                            anchor, slots, misses = s_times[position], 0, 0
                            if row == 0:
                                late_zero = anchor
                            break
                        position += 1
                if misses == 2:
                    lost_at = tick
                    if row != 0 and row < height:
                        record.rows[row] = (True, None, None, None)
                    if row == height:
                        record.pass_h = tick
                    last_tick, last_pass = tick, pass_index
                    break

            if lost_at is None:
                # end of the stream: a frame is kept once its last filter row has run
                if record is not None and last_pass >= height + 3:
                    records.append(record)
                break

            # Sensor lost: the frame in progress ends on the timer, and timer frames follow until
            # the receiver aligns again; none starts after that.
            loss_times.append(lost_at)
            record.loss_time = lost_at
            if record.pass_h is None:
                record.pass_h = last_tick + (height - last_pass) * period
            # The status line is written in pass H + 4, so a later loss leaves the frame as it is.
            if last_pass < height + 4 or (last_pass == height + 4 and lost_at <= last_tick):
                first_black = last_pass if lost_at <= last_tick else last_pass + 1
                record.black_from = max(first_black - 5, 0)
                record.live = False
                record.lost = True
            records.append(record)
            if record.output:
                black_end = record.start + (height + 5) * period
            timer = last_tick + max(frame_rows - last_pass, 0) * period
            # The flywheel did not take a sensor frame that started while black frames ran, so its
            # own frames go on, or start at the loss when they had already ended.
            if awaiting and record.start < timer_end:
                timer = max(timer_end, lost_at)

            align, timer_end = black_frames(timer, lost_at)
            restart(align)

        return records, inserted_times, loss_times

    def _first_missing(self, record, number, row):
        """First pixel of a merged row that comes from row - 2: a short line, or a column given from
        outside for an S line that a clock pause let the merge overtake; None when there is none."""
        columns = [c for c in (record.cut_from.get(row), self.substitute_from.get((number, row))) if c is not None]
        return min(columns) if columns else None

    # frames
    def run(self, words, meta=None, max_frames=None, decisions=False):
        """Return (frames, metadata): output frames (H+1, 1280) uint16 and one dict each. With
        decisions, each dict also has the motion check's fallbacks ("fired") and the pixels where
        they come from the row's own lines ("fired_valid"), both (H, 1280) bool."""
        meta = meta or {}
        pauses = [(p["at"], p["word_times"]) for p in meta.get("pauses", [])]
        drift = meta.get("drift_ppm", meta.get("timing", {}).get("drift_ppm", 0.0))
        lines, clock_loss, end_time = self.decode(words, pauses, drift)
        records, inserted_times, loss_times = self.sequence(lines, clock_loss, end_time)
        return self.render(lines, records, inserted_times, loss_times, max_frames, decisions)

    def render(self, lines, records, inserted_times, loss_times, max_frames=None, decisions=False):
        height = self.height
        records = sorted(records, key=lambda r: r.start)
        line_end = lines.end_time
        inserted_times = np.sort(np.array(inserted_times))
        loss_times = np.sort(np.array(loss_times))

        frames, metadata = [], []
        curve_state = fixed.INITIAL_STATE.copy()
        curve_params = self.params
        number = 0
        # The counters of a sent frame run from the pass H of the previous sent frame, because a
        # frame that is not sent has no passes, so nothing latches its counts.
        window_start = -np.inf
        for record in records:
            if not record.output:
                continue
            if max_frames is not None and number >= max_frames:
                break
            params = self.params_for(number)
            g_nodes = fixed.curve_nodes(curve_state, curve_params["out_lo"], curve_params["out_mid"], curve_params["out_hi"])
            in_window = (line_end > window_start) & (line_end <= record.pass_h)

            # merge, substitution and the pixel path
            codes = np.zeros((height, link.WIDTH), np.int64)
            substituted = []
            merged = [r for r in range(height) if r in record.rows]
            for r in merged:
                if record.rows[r][0]:
                    substituted.append(r)
            if record.kind == "sensor":
                for r in range(height):
                    column = self._first_missing(record, number, r)
                    if column is not None and r in merged and r not in substituted:
                        substituted.append(r)
                substituted.sort()
            # a frame that is not merged (sent black) substitutes nothing
            if not record.merged:
                substituted = []

            first_missing = {r: 0 if record.rows[r][0] else self._first_missing(record, number, r)
                             for r in substituted}
            out = np.zeros((height, link.WIDTH), np.int64)
            L = None
            if decisions:
                fired = np.zeros((height, link.WIDTH), bool)
                fired_valid = np.zeros((height, link.WIDTH), bool)
            if record.merged:
                _, rho_m, rho_s = record.packet
                direct = [r for r in merged if not record.rows[r][0]]
                if direct:
                    xl = lines.pixels[[record.rows[r][1] for r in direct]]
                    xm = lines.pixels[[record.rows[r][2] for r in direct]]
                    xs = lines.pixels[[record.rows[r][3] for r in direct]]
                    merge = (xl, xm, xs, rho_m, rho_s, params["response"], params["knee_t0"], params["knee_shift"],
                             params["noise"], params["motion"])
                    if decisions:
                        radiance, _, fired[direct] = fixed.merge_check(*merge)
                        codes[direct] = fixed.rad_encode(radiance)
                        fired_valid[direct] = True
                    else:
                        codes[direct] = fixed.merge_pixels(*merge)
                for r, column in first_missing.items():
                    codes[r, column:] = codes[r - 2, column:] if r >= 2 else 0
                    if decisions:
                        fired_valid[r, column:] = False
                out, L, _ = fixed.process_codes(codes, params, g_nodes)
            if record.black_from is not None:
                out[max(record.black_from, 0):] = 0

            # status line
            flags = 0
            packet = record.packet if record.kind == "sensor" else None
            if record.live:
                flags |= FLAG_LIVE
            else:
                flags |= FLAG_BLACK
            if record.lost:
                flags |= FLAG_LOST
            if record.kind == "sensor" and packet is None:
                flags |= FLAG_NO_RATIO
            corrected = int(lines.corrected[in_window].sum())
            detected = int(lines.detected[in_window].sum())
            check_lines = int(lines.check_fail[in_window].sum())
            inserted = int(np.sum((inserted_times > window_start) & (inserted_times <= record.pass_h)))
            losses = int(np.sum(loss_times <= record.pass_h))
            if check_lines:
                flags |= FLAG_CHECK
            anchor = fixed.anchors(curve_state)
            status = np.zeros(link.WIDTH, np.int64)
            status[0] = number & 0xFFF
            status[1] = (number >> 12) & 0xFFF
            status[2] = min(len(substituted), 4095)
            status[3] = substituted[0] if substituted else 0xFFF
            status[4] = flags
            status[5] = min(corrected, 4095)
            status[6] = min(detected, 4095)
            status[7] = min(check_lines, 4095)
            status[8] = min(inserted, 4095)
            status[9] = min(losses, 4095)
            status[10:13] = anchor
            if packet is not None:
                status[13], status[14], status[15] = packet[1], packet[2], packet[0]

            frame = np.vstack([out, status[None, :]]).astype(np.uint16)
            frames.append(frame)
            metadata.append({
                "frame_number": number, "kind": record.kind, "start_time": float(record.start),
                "pass_h_time": float(record.pass_h), "live": bool(record.live), "lost": bool(record.lost),
                "flags": flags, "packet": list(packet) if packet is not None else None,
                "substituted_rows": substituted, "black_from_row": record.black_from,
                "loss_time": record.loss_time, "first_missing": first_missing,
                "g_nodes": g_nodes.tolist(), "state": curve_state.tolist(),
            })
            if decisions:
                metadata[-1].update(fired=fired, fired_valid=fired_valid)

            # curve for the next frame
            if record.live:
                hist = fixed.histogram(L)
                curve_state = fixed.stats_update(curve_state, hist, fixed.sample_count(height), params["leak_shift"])
            curve_params = params
            window_start = record.pass_h
            number += 1
        return frames, metadata
