"""Frames without a valid ratio packet and frames whose S(0) came late, from the stream and the rules alone."""

import json
import sys
from pathlib import Path

import numpy as np

import bench
from bench import PIX_PS, SLOT_PS, WORD_PS, link

MATCH_SLOTS = 0.5
# frame start from the capture, to within the latency of the port
TICK_SLOTS = 0.1
LIVE, LOST, BLACK, NO_RATIO = 1, 2, 4, 8
STATE = LIVE | LOST | BLACK | NO_RATIO

LOSS_PS = 2e6

# The sensor clock domain leaves reset at most 4,619 words after the clock returns, and the
# receiver has aligned two lines later.
RELEASE_WORDS = 4619 + 2 * link.LINE_WORDS

# A late S(0) needs a pause longer than the tick window and the drift, and shorter than the loss
# threshold. The cases keep to the lengths that the rule is stated for.
LATE_PAUSE_US = (0.5, 1.7)
# The handover comes at most T / 4 + 15 sys cycles after the inserted S(0) tick, one column a cycle.
HANDOVER_COLUMNS = 2200 // 4 + 15

# What each case is checked for
CASES = {
    "fly_no_ratio": "no_ratio",
    "fly_out_of_range": "no_ratio",
    "fly_return": "return",
    "fly_late_start": "late",
}


# ratio packets of the stream
def voted(values):
    """The value that at least four lanes carry, or None."""
    if len(values) == 0:
        return None
    found, counts = np.unique(np.asarray(values, np.int64), return_counts=True)
    return int(found[counts.argmax()]) if counts.max() >= 4 else None


def protected(lane_words):
    decoded = [link.secded_decode(int(word)) for word in lane_words]
    return voted([data for data, status in decoded if status != link.STATUS_DETECTED])


def packet(words, start):
    """(frame tag, rho_M, rho_S) of the blanking line at word `start`, or None when the line
    is not framed or its packet is not valid."""
    sav, tag = protected(words[start + link.WORD_SAV]), protected(words[start + link.WORD_TAG])
    if sav is None or not link.code_is_wellformed(sav) or not sav >> 3 & 1 or sav & 2:
        return None
    if tag is None or not 1 <= tag <= 120:
        return None
    active = words[start + link.WORD_ACTIVE:start + link.WORD_ACTIVE + link.PACKET_WORDS]
    frame_tag = protected(active[link.PACKET_TAG])
    rho_m, rho_s, check = (voted(active[index]) for index in (link.PACKET_RHO_M, link.PACKET_RHO_S,
                                                              link.PACKET_CHECK))
    if frame_tag is None or not 1 <= frame_tag <= 127 or None in (rho_m, rho_s, check):
        return None
    if not 16 <= rho_m <= rho_s or check != link.check_value(int(link.ENCODE[frame_tag]) + rho_m + rho_s):
        return None
    return frame_tag, rho_m, rho_s


def sensor_frames(words, lines, height):
    """{frame: (S(0) word, L(0) word, packet)} of every frame of the stream that has an S(0),
    with the first valid packet of the blanking lines after the previous S(0), or None."""
    result, previous = {}, -1
    starts = lines[(lines[:, 2] == link.EXPOSURE_S) & (lines[:, 4] == 0) & (lines[:, 3] >= 0)]
    for s_word, _, _, frame, _ in sorted(starts.tolist()):
        blank = lines[(lines[:, 4] >= height) & (lines[:, 0] > previous) & (lines[:, 0] < s_word)]
        found = None
        for start in sorted(blank[:, 0].tolist()):
            found = packet(words, int(start))
            if found is not None:
                break
        first_l = lines[(lines[:, 2] == link.EXPOSURE_L) & (lines[:, 3] == frame) & (lines[:, 4] == 0)]
        result[int(frame)] = (int(s_word), int(first_l[0, 0]) if len(first_l) else None, found)
        previous = s_word
    return result


# captures
def number(frame, height):
    status = frame.lines[height]
    return int(status[0]) | int(status[1]) << 12


def module_of(checker, name):
    """The checker's module that defines `name`. check.py may run as __main__, and the
    full-length driver subclasses its checker."""
    return next(sys.modules[cls.__module__] for cls in type(checker).__mro__
                if hasattr(sys.modules.get(cls.__module__), name))


def output_frame(captured, start_ps):
    """The captured frame whose line 0 starts within half a slot of start_ps, or None."""
    found = [f for f in captured if f.line_ps and abs(f.line_ps[0] - start_ps) < MATCH_SLOTS * SLOT_PS]
    return found[0] if len(found) == 1 else None


def whole(checker, frame):
    return frame is not None and frame.state == "ok" and len(frame.lines) == checker.height + 1


class Port:
    def __init__(self, checker, n, sensor):
        self.checker, self.n, self.sensor = checker, n, sensor
        self.height = checker.height
        self.name = Path(sensor["case"]).stem
        case_dir = Path(sensor["case_dir"])
        self.meta = json.loads((case_dir / "stream.json").read_text())
        self.words = link.read_stream(case_dir / "stream.bin")[0]
        self.lines = np.load(case_dir / "lines.npy")
        self.drift = float(sensor["drift"])
        self.t0 = checker.summary["t0"][n]
        captured = checker._captured.get(n)
        self.captured = captured if captured is not None else module_of(checker, "parse_port").parse_port(
            checker.run_dir, n)
        self.frames = sensor_frames(self.words, self.lines, self.height)
        self.where = f"port {n}: {self.name}"

    def fail(self, text):
        self.checker.fail(f"{self.where} {text}")

    def ps(self, word):
        return self.t0 + bench.word_time(self.meta, self.drift, word) * WORD_PS

    def output(self, frame):
        s_word = self.frames[frame][0]
        return output_frame(self.captured, self.ps(s_word) + 5 * SLOT_PS + self.sensor["offset"] * PIX_PS)

    def due(self, frame):
        """True when the run lasted until the status line of the sensor frame was sent."""
        end = self.ps(self.frames[frame][0]) + (self.height + 5.5) * SLOT_PS + self.sensor["offset"] * PIX_PS
        return end + link.WIDTH * PIX_PS < self.checker.end_ps

    def black_no_ratio(self, frame):
        """The sensor frame is sent whole and black, flagged NO_RATIO and not live or lost, with
        no substituted row and no packet in its status line."""
        label = f"sensor frame {frame}"
        captured = self.output(frame)
        if not whole(self.checker, captured):
            state = "not sent" if captured is None else f"{captured.state} ({captured.faults})"
            self.fail(f"{label} has no valid ratio packet and must be sent black with NO_RATIO, but it is {state}")
            return None
        lit = [row for row in range(self.height) if np.any(captured.lines[row])]
        if lit:
            self.fail(f"{label} (capture frame {captured.index}): rows {lit[:4]} are not black")
        status = captured.lines[self.height]
        problems = []
        if status[4] & STATE != BLACK | NO_RATIO:
            problems.append(f"state 0x{int(status[4]):02x}, the rules give black and NO_RATIO, not live or lost")
        if status[2] != 0 or status[3] != 0xFFF:
            problems.append(f"substituted rows {int(status[2])} from row {int(status[3])}, the rules give none")
        if np.any(status[13:16]):
            problems.append(f"packet words {[int(v) for v in status[13:16]]}, the rules give 0")
        if problems:
            self.fail(f"{label} (capture frame {captured.index}) status line: " + "; ".join(problems))
        return captured

    def consecutive(self, sent):
        """Sensor frames that follow each other are numbered one after the other."""
        for (frame, captured), (later, next_captured) in zip(sent, sent[1:]):
            if later == frame + 1 and number(next_captured, self.height) != number(captured, self.height) + 1:
                self.fail(f"sensor frames {frame} and {later} are numbered {number(captured, self.height)} and "
                          f"{number(next_captured, self.height)}")

    def numbering(self):
        """The channel is never reset in these runs, so frame k of the port is numbered k."""
        for index, captured in enumerate(self.captured):
            if whole(self.checker, captured) and number(captured, self.height) != index:
                self.fail(f"capture frame {index} is numbered {number(captured, self.height)}")
                return

    # the case kinds
    def no_ratio(self):
        if any(packet is not None for _, _, packet in self.frames.values()):
            self.fail("the stream has a valid ratio packet, so the case no longer tests frames without one")
            return
        due = [frame for frame in sorted(self.frames) if self.due(frame)]
        if len(due) < 3:
            self.fail(f"only {len(due)} sensor frames are due before the end of the run")
        sent = [(frame, self.black_no_ratio(frame)) for frame in due]
        self.consecutive([(frame, captured) for frame, captured in sent if captured is not None])
        self.checker.note(f"{self.where}: {len(due)} sensor frames without a packet checked against the rules")

    def back(self):
        pauses = [p for p in self.meta.get("pauses", []) if float(p["word_times"]) * WORD_PS > LOSS_PS]
        if len(pauses) != 1:
            self.fail(f"the case has {len(pauses)} clock stops, the check takes one")
            return
        release = int(pauses[0]["at"]) + RELEASE_WORDS
        after = [frame for frame in sorted(self.frames) if self.frames[frame][1] is not None
                 and self.frames[frame][1] > release and self.due(frame)]
        if len(after) < 3:
            self.fail(f"only {len(after)} sensor frames start after the return before the end of the run")
            return
        if any(self.frames[frame][2] is not None for frame in after):
            self.fail("the stream has a valid ratio packet after the return, so the case no longer tests the rule")
            return
        first = after[0]
        if self.output(first) is None:
            # A frame is not taken while the black frame in progress has not run its pass H + 5.
            s_ps = self.ps(self.frames[first][0])
            tick = [f.line_ps[0] - 5 * SLOT_PS - self.sensor["offset"] * PIX_PS for f in self.captured if f.line_ps]
            busy = [t for t in tick if t < s_ps < t + (self.height + 5 + TICK_SLOTS) * SLOT_PS]
            if busy:
                self.checker.note(f"{self.where}: sensor frame {first} starts {(s_ps - busy[0]) / SLOT_PS:.2f} slots "
                                  f"into a black frame and is not taken")
                after = after[1:]
        sent = [(frame, self.black_no_ratio(frame)) for frame in after]
        self.consecutive([(frame, captured) for frame, captured in sent if captured is not None])
        self.checker.note(f"{self.where}: {len(after)} sensor frames after the return checked against the rules")

    def late(self):
        """A pause inside S(F - 1) after its row tag delays S(0) past the tick window. Row 0 of
        the next frame is substituted and black, and the frame is live with its own packet."""
        frame_rows = int(self.meta["frame_rows"])
        late = []
        for pause in self.meta.get("pauses", []):
            at, length_us = int(pause["at"]), float(pause["word_times"]) * WORD_PS / 1e6
            line = self.lines[(self.lines[:, 2] == link.EXPOSURE_S) & (self.lines[:, 0] <= at)
                              & (self.lines[:, 0] + link.LINE_WORDS > at)]
            if len(line) != 1 or line[0, 4] != frame_rows - 1 or at - line[0, 0] <= link.WORD_TAG:
                self.fail(f"the pause at word {at} is not inside an S line of row F - 1 after its row tag")
                continue
            if not LATE_PAUSE_US[0] <= length_us <= LATE_PAUSE_US[1]:
                self.fail(f"the pause at word {at} lasts {length_us:.2f} us, outside {LATE_PAUSE_US} us")
                continue
            late.append(int(line[0, 3]) + 1)
        if len({round(float(p["word_times"]), 1) for p in self.meta.get("pauses", [])}) < 2:
            self.fail("the pauses all have one length")
        passes = self.passes()
        for frame in late:
            if frame not in self.frames or not self.due(frame):
                self.fail(f"sensor frame {frame} after a late S(0) is not in the run")
                continue
            self.late_frame(frame, passes)
        self.checker.note(f"{self.where}: {len(late)} frames with a late S(0) checked against the rules")

    def late_frame(self, frame, passes):
        label = f"sensor frame {frame} (late S(0))"
        s_word, _, want = self.frames[frame]
        if want is None:
            self.fail(f"{label}: the stream has no valid packet for it")
            return
        captured = self.output(frame)
        if not whole(self.checker, captured):
            state = "not sent" if captured is None else f"{captured.state} ({captured.faults})"
            self.fail(f"{label} is {state}")
            return
        label += f" capture frame {captured.index}"
        status = captured.lines[self.height]
        problems = []
        if status[4] & STATE != LIVE:
            problems.append(f"state 0x{int(status[4]):02x}, the rules give live only")
        if (int(status[2]), int(status[3])) != (1, 0):
            problems.append(f"substituted rows {int(status[2])} from row {int(status[3])}, the rules give 1 from row 0")
        got = (int(status[15]), int(status[13]), int(status[14]))
        if got != want:
            problems.append(f"frame tag, rho_M, rho_S {got}, the packet before S(0) is {want}")
        if problems:
            self.fail(f"{label} status line: " + "; ".join(problems))
        if np.any(captured.lines[0]):
            self.fail(f"{label}: row 0 is not black")
        dark = [row for row in range(1, self.height) if not np.any(captured.lines[row])]
        if dark:
            self.fail(f"{label}: rows {dark[:4]} are black")
        if passes is None:
            return

        # merged rows from the probe
        wrong = []
        for row in range(self.height):
            s_line = self.lines[(self.lines[:, 2] == link.EXPOSURE_S) & (self.lines[:, 3] == frame)
                                & (self.lines[:, 4] == row)]
            s_ps = self.ps(int(s_line[0, 0]))
            found = [p for p in passes
                     if p["row"] == row and s_ps - MATCH_SLOTS * SLOT_PS < p["ps"] < s_ps + 1.5 * SLOT_PS]
            if len(found) != 1:
                wrong.append(f"row {row} has {len(found)} passes")
                continue
            merged = found[0]
            got = (merged["live"], merged["first"] if merged["count"] else -1, merged["count"])
            if row == 0:
                # The packet reaches the merge during pass 0, so row 0 may start black and is
                # substituted from the handover to its end (code 0 either way).
                start_ok = got[1] == 0 if got[0] else 0 < got[1] <= HANDOVER_COLUMNS
                ok = start_ok and got[1] + got[2] == link.WIDTH
            else:
                ok = got == (True, -1, 0)
            if not ok:
                wrong.append(f"row {row} merged {'live' if got[0] else 'black'} and substituted from {got[1]} "
                             f"for {got[2]} columns")
        if wrong:
            self.fail(f"{label}: {len(wrong)} rows break the rule (row 0 substituted from the handover to its "
                      f"end, every other row live and whole) in the probe report, first: " + "; ".join(wrong[:3]))

    def passes(self):
        if not self.checker.cfg.get("probe"):
            self.checker.note(f"{self.where}: no channel probe, merged rows not checked")
            return None
        module = module_of(self.checker, "parse_probe")
        try:
            return module.parse_probe(self.checker.run_dir)[self.n]
        except module.ParseError as error:
            self.fail(str(error))
            return None


def check_commit(checker, n):
    """A COMMIT written while frames without a packet run takes effect at the next frame start."""
    for rule in checker.cfg["expect"]:
        if rule["rule"] != "commit" or rule["port"] != n:
            continue
        pending, applied = checker.read(rule["pending"]), checker.read(rule["applied"])
        if pending is None or applied is None:
            continue
        if not pending & 1:
            checker.fail(f"port {n}: read {rule['pending']}: COMMIT 0x{pending:04x} right after the write, bit 0 "
                         f"must be 1")
        if applied & 1:
            checker.fail(f"port {n}: read {rule['applied']}: COMMIT 0x{applied:04x} after the next frame start, "
                         f"bit 0 must be 0")


def check_port(checker, n, sensor):
    check_commit(checker, n)
    kind = CASES.get(Path(sensor["case"]).stem)
    if kind is None:
        return
    port = Port(checker, n, sensor)
    if kind == "no_ratio":
        port.no_ratio()
    elif kind == "return":
        port.back()
    elif kind == "late":
        port.late()
    port.numbering()
