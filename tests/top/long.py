#!/usr/bin/env python3
"""Full-length top-level runs: four drifting sensors for two seconds of sensor time, every frame checked."""

import argparse
import concurrent.futures
import json
import math
import re
import shutil
import sys
import time
from pathlib import Path
from unittest import mock

import numpy as np

import bench
import check
import run as top
from bench import PIX_PS, SLOT_PS, WORD_PS, BenchError, channel_address, link, scene

CASES = bench.ROOT / "tests" / "cases"
MIN_FRAMES = 120
# The return limit counts frames of nominal timing, F row slots of 2,200 sys cycles.
NOMINAL_SLOT_PS = 2200 * bench.SYS_PS
RETURN_FRAMES = 2
DELAY_LIMIT_ROWS = 8
DELAY_SPREAD_PIX = 6.0
RATE_PPM = 1.0

# Every sensor runs with the motion check on, committed before its first frame.
MOTION_ON = {"motion": 1}

LONG = [
    {
        "name": "long_clean",
        "seed": 1,
        "table": True,
        "sensors": [
            {"name": "motion", "case": CASES / "long_motion.json", "drift": 300, "registers": MOTION_ON},
            {"name": "traffic", "case": CASES / "long_traffic.json", "drift": -300, "registers": MOTION_ON},
            {"name": "motion_b", "seed": 31, "case": CASES / "long_motion.json", "drift": 1000,
             "registers": MOTION_ON},
            {"name": "traffic_b", "seed": 37, "case": CASES / "long_traffic.json", "drift": -1000,
             "registers": MOTION_ON},
        ],
    },
    {
        "name": "long_events",
        "seed": 2,
        "table": True,
        "sensors": [
            {"name": "stop", "case": CASES / "long_stop.json", "drift": 300, "registers": MOTION_ON},
            # The reset returns the active set to its reset values, so the host commits the
            # check again two frames later.
            {"name": "channel_reset", "case": CASES / "long_motion.json", "drift": -300, "registers": MOTION_ON,
             "events": [{"kind": "channel_reset", "frame": 40, "slot": 300, "hold_us": 1000,
                         "commit": {"frames": 2, "registers": {"knee_t0": 3072, "motion": 1}}}]},
            {"name": "noise_commit", "seed": 41, "case": CASES / "long_traffic.json", "drift": 1000,
             "registers": MOTION_ON, "events": [{"kind": "noise", "frame": 80, "k": 1}]},
            {"name": "table_commit", "case": CASES / "long_gradient.json", "drift": -1000, "registers": MOTION_ON,
             "events": [{"kind": "table", "frame": 100}]},
        ],
    },
    {
        "name": "long_faults",
        "seed": 3,
        "table": True,
        "spans": True,
        "sensors": [
            {"name": "bit_errors", "case": CASES / "long_faults_bits.json", "drift": 300, "registers": MOTION_ON},
            {"name": "second_loss", "case": CASES / "long_faults_loss.json", "drift": -300, "registers": MOTION_ON},
            {"name": "cut_lines", "case": CASES / "long_faults_cuts.json", "drift": 1000, "registers": MOTION_ON},
            {"name": "silent_lane", "case": CASES / "long_faults_silent.json", "drift": -1000,
             "registers": MOTION_ON},
        ],
        # The reg reset starts at its sensor's frame and slot and is moved on by whole slots
        # until it fits every sensor (reset_fits).
        "resets": [
            {"kind": "pix", "sensor": 2, "frame": 62, "slot": 300, "hold_us": 25},
            {"kind": "reg", "sensor": 0, "frame": 85, "slot": 60, "hold_us": 40},
        ],
    },
]
# frames from an event's own frame to the last one it changes
EVENT_FRAMES = {"noise": 7, "table": 4, "channel_reset": 3}


# table sequence mid-run
class Later:
    """A sensor whose model frames are counted from a later frame."""

    def __init__(self, sensor, frames):
        self.sensor = sensor
        self.frames = frames

    def __getattr__(self, name):
        return getattr(self.sensor, name)

    def frame_ps(self, frame, slot=0.0):
        return self.sensor.frame_ps(frame + self.frames, slot)


FIRST_FRAMES_TABLE = top.table_commit


def table_commit(host, sensor):
    first = next((int(e.get("frame", 0)) for e in sensor.spec.get("events", []) if e["kind"] == "table"), 0)
    FIRST_FRAMES_TABLE(host, Later(sensor, first))


# run.py writes the table on frames 0 to 3, so the long run moves the same sequence to its event frame.
top.table_commit = table_commit


# resets of the whole run
# The flywheel starts its first black frame this long after the reset pin is released.
BLACK_DELAY_PS = top.BLACK_START_PS - top.RELEASE_PS
# sensor clock words from the release until the sclk domain is qualified again
QUALIFY_WORDS = 4617
# Frame starts are kept this many slots clear of the black frame start, so that every frame the
# receiver takes starts well after the qualification and the alignment.
CLEAR_SLOTS = 12
FIRST_PIX_RESET = top.pix_reset


def pix_reset(host, sensors, event):
    for item in event if isinstance(event, list) else [event]:
        if item.get("kind", "pix") == "pix":
            FIRST_PIX_RESET(host, sensors, item)
        else:
            reg_reset(host, sensors, item)


# run.py plans one pix reset per run, so the long run hands its list of resets through that hook.
top.pix_reset = pix_reset
FIRST_DURATION = top.Host.duration


def host_duration(text):
    # The harness takes the next operation two SCLK half periods after a pin change.
    return 2 * bench.QSPI_HALF_PS if text.startswith("pin ") else FIRST_DURATION(text)


top.Host.duration = staticmethod(host_duration)


def reset_fits(sensor, pin, black, height, frame_rows):
    """Whether a reg reset with these pin and black frame times leaves the sensor unambiguous: no
    clock pause from a frame before the pin to two frames after the release, no frame start or
    fault while the core is held or qualifies the clock, and the first S(0) that the receiver
    can take off the two thresholds of the return rule (the black frame's pass H + 5 and its end)."""
    for pause in sensor.meta.get("pauses", []):
        if pin - frame_rows * SLOT_PS < sensor.word_ps(int(pause["at"])) < black + 2 * frame_rows * SLOT_PS:
            return False
    for applied in sensor.meta.get("faults", []):
        for change in applied["changes"]:
            if pin - 2 * SLOT_PS < sensor.word_ps(int(change["time"])) < black + CLEAR_SLOTS * SLOT_PS:
                return False

    starts = sensor.lines[(sensor.lines[:, 4] == 0) & (sensor.lines[:, 3] >= 0)]
    first = None
    for start, _, exposure, _, _ in starts:
        at = sensor.word_ps(int(start))
        if pin - 2 * SLOT_PS <= at <= black + CLEAR_SLOTS * SLOT_PS:
            return False
        if exposure == link.EXPOSURE_S and at > black + CLEAR_SLOTS * SLOT_PS and first is None:
            first = at
    if first is None:
        return False
    slots = (first - black) / SLOT_PS
    return not (height + 3 <= slots <= height + 8 or frame_rows - 3 <= slots <= frame_rows + 3)


def reg_reset(host, sensors, event):
    """The reset pin held in mid-traffic, then the first accesses after its release, the reset
    values read back and the motion check committed again on every channel."""
    sensor = sensors[event["sensor"]]
    height, frame_rows = sensor.meta["height"], sensor.meta["frame_rows"]
    hold = event["hold_us"] * 1e6
    begin = sensor.frame_ps(event["frame"], event["slot"])
    for step in range(frame_rows):
        pin = begin + step * SLOT_PS
        if all(reset_fits(s, pin, pin + hold + BLACK_DELAY_PS, height, frame_rows) for s in sensors):
            break
    else:
        raise BenchError(f"no slot after frame {event['frame']} of {sensor.name} fits the reg reset")
    release = pin + hold

    host.ops.append((pin, len(host.ops), "pin rst 0"))
    host.ops.append((release, len(host.ops), "pin rst 1"))

    # first accesses, a channel read and write, then a global read
    knee = channel_address(0, "knee_t0")
    host.read(release, knee, "reg_channel_first")
    host.read(release, bench.REG_ACCESS_ERROR, "reg_channel_first_error")
    host.write(release, bench.REG_ACCESS_ERROR, 0xFF)
    host.write(release, knee, 0x0BCD)
    host.read(release, bench.REG_ACCESS_ERROR, "reg_channel_write_error")
    host.read(release, knee, "reg_channel_write_back")
    host.read(release, bench.REG_ID, "reg_id")
    host.value("reg_id", 0x5348)
    host.expect += [
        {"rule": "reg_read", "label": "reg_channel_first", "error": "reg_channel_first_error", "bit": 0,
         "valid": [3072]},
        {"rule": "consistent_write", "readback": "reg_channel_write_back", "error": "reg_channel_write_error",
         "bit": 0, "value": 0x0BCD, "domain": "reg"},
    ]

    # reset values
    for address, label, value, mask in ((bench.REG_SCRATCH, "reg_scratch", 0, 0xFFFF),
                                        (bench.REG_RESET_CTRL, "reg_reset_ctrl", 0, 0xFFFF),
                                        (bench.REG_STATUS, "reg_status", 1, 1)):
        host.read(release, address, label)
        host.value(label, value, mask)
    host.write(release, bench.REG_ACCESS_ERROR, 0xFF)
    host.write(release, bench.REG_IRQ_STATUS, 0xFFFF)

    # The knee of channel 0 goes back to its reset value before the commit, whatever the write
    # above did.
    for other in sensors:
        n = other.index
        host.read(release, channel_address(n, "motion"), f"reg_motion{n}")
        host.value(f"reg_motion{n}", 0)
        registers = dict(other.registers, **({"knee_t0": 3072} if n == 0 else {}))
        for offset, words in top.register_words(registers):
            host.write(release, bench.tables.channel_base(n) + offset, *words)
        host.write(release, channel_address(n, "commit"), 1)
        other.param_changes.append({"addr": channel_address(n, "commit"), "value": 1, "after": release,
                                    "params": registers})


# trial length
def shortened(run, frames):
    """The run with every case cut to `frames` frames and its events moved in proportion."""
    result = dict(run, sensors=[])
    folder = bench.BUILD / "cases_derived"
    folder.mkdir(parents=True, exist_ok=True)
    lengths = []
    for spec in run["sensors"]:
        path = Path(spec["case"]).resolve()
        case = scene.load_case(path)
        lengths.append(case["frames"])
        scale = lambda frame: int(frame) * frames // case["frames"]
        place = lambda event: max(0, min(scale(event["frame"]), frames - EVENT_FRAMES.get(event["kind"], 1)))
        derived = {"include": str(path), "frames": frames}
        pauses = case["timing"].get("pauses", [])
        if pauses:
            derived["timing"] = dict(case["timing"], pauses=[dict(p, frame=scale(p["frame"])) for p in pauses])
        if case["faults"]:
            derived["faults"] = [shortened_fault(f, scale) for f in case["faults"]]
        target = folder / f"{path.stem}_frames{frames}.json"
        text = json.dumps(derived) + "\n"
        if not target.exists() or target.read_text() != text:
            target.write_text(text)
        events = [dict(e, frame=place(e)) if "frame" in e else dict(e) for e in spec.get("events", [])]
        result["sensors"].append(dict(spec, case=target, events=events))
    if "resets" in run:
        result["resets"] = [dict(r, frame=max(1, min(int(r["frame"]) * frames // lengths[r["sensor"]], frames - 3)))
                            for r in run["resets"]]
    return result


def shortened_fault(fault, scale):
    result = dict(fault)
    if "frame" in fault:
        result["frame"] = scale(fault["frame"])
    for key in ("start", "stop"):
        if key in fault:
            result[key] = [scale(fault[key][0])] + list(fault[key][1:])
    return result


def generate(path):
    started = time.time()
    _, meta = bench.generate_case(path)
    return str(path), meta["frames"], meta["word_times"], time.time() - started


def build(rtl, tag, height, frame_rows, threads, jobs):
    core, library = bench.dut_sources(rtl)
    # Older versions of bench.build take no job count and compile with one make job per core.
    with mock.patch.object(bench.os, "cpu_count", return_value=jobs):
        return bench.build(f"{tag}_{height}_{frame_rows}", core, library, height, frame_rows, threads)


# model after a reg reset
class AfterReset(bench.Model):
    """The channel model of a stream from a reg reset on. The core restarts as at power-up, with
    the sensor lost and black frames from the release, so the stream is cut where the sensor
    clock is qualified again and idle words are put in front. Their length makes the model
    declare the loss, and start its black frames, exactly at the core's first black frame."""

    def __init__(self, case_dir, drift, t0, release_ps):
        words, meta = link.read_stream(Path(case_dir) / "stream.bin")
        meta = dict(meta, drift_ppm=float(drift))
        rate = 1.0 + 1e-6 * drift
        params = bench.model_run.stream_params(meta, None)
        self.channel = bench.channel.Channel(params)
        silence = 2 * (self.channel.period + self.channel.window)

        black = (release_ps + BLACK_DELAY_PS - t0) / WORD_PS
        qualified = (release_ps - t0) / WORD_PS + QUALIFY_WORDS / rate
        low, high = 0, words.shape[0]
        while low < high:
            middle = (low + high) // 2
            if bench.word_time(meta, drift, middle) < qualified:
                low = middle + 1
            else:
                high = middle
        cut = low
        if any(cut - link.SLOT_WORDS <= int(p["at"]) <= cut for p in meta.get("pauses", [])):
            raise BenchError("a clock pause meets the qualification after the reg reset")
        lead = int(round((bench.word_time(meta, drift, cut) - black + silence) * rate))
        self.cut = cut
        self.base = bench.word_time(meta, drift, cut) - lead / rate

        words = np.concatenate([np.full((lead, link.LANES), link.IDLE, words.dtype), words[cut:]])
        meta["pauses"] = [dict(p, at=int(p["at"]) - cut + lead) for p in meta.get("pauses", []) if int(p["at"]) > cut]
        meta["word_times"] = int(words.shape[0])
        self.meta = meta
        pauses = [(p["at"], p["word_times"]) for p in meta["pauses"]]
        self.lines, clock_loss, end_time = self.channel.decode(words, pauses, drift)
        self.records, self.inserted, self.losses = self.channel.sequence(self.lines, clock_loss, end_time)


PIN_RE = re.compile(r"pin rst ([01]) at (\S+)$")


def reg_resets(run_dir):
    """(pin, release) times of every reset pin pulse that the host gave."""
    pulses = []
    for text in (Path(run_dir) / "host.txt").read_text().splitlines():
        if match := PIN_RE.match(text):
            if match.group(1) == "0":
                pulses.append([float(match.group(2)), math.inf])
            elif pulses:
                pulses[-1][1] = float(match.group(2))
    return [tuple(p) for p in pulses]


# checks
class PortChecker(check.Checker):
    """check.py's checker with every run-level check and the comparison of one port only. After a
    reg reset the port is compared with AfterReset, and the counters are counted from the reset."""

    def __init__(self, run_dir, port):
        super().__init__(run_dir)
        self.port = port
        self.resets = reg_resets(run_dir) if (self.run_dir / "host.txt").exists() else []

    def check_port(self, n, sensor):
        if n == self.port:
            super().check_port(n, sensor)

    def finish(self):
        return not self.failures, ""

    def run(self):
        super().run()
        if self.resets and hasattr(self, "summary"):
            self.excuse_pin_cuts()
        return self.finish()

    def excuse_pin_cuts(self):
        """The harness opens reset windows only for RESET_CTRL writes, so it counts a frame that the
        reset pin cuts as bad, and the run as failed. Each port checker judges its own port's frame
        count again, excusing only frames whose last line ends within a slot before a pin
        assertion, and drops the harness verdict, whose other causes all have failure lines of
        their own."""
        finished = any(re.match(r"sim .* finish 1$", text) for text in self.summary["lines"])
        kept = []
        for text in self.failures:
            match = re.match(r"harness: port (\d) frames \d+ ok \d+ cut \d+ bad (\d+) lv_outside_fv (\d+) ", text)
            if match and int(match.group(1)) != self.port:
                continue
            if match and int(match.group(3)) == 0 and self.port in self._captured:
                bad = [f for f in self._captured[self.port] if f.state == "bad"]
                cut = [f for f in bad if f.lines and any(
                    pin - SLOT_PS < f.line_ps[-1] + len(f.lines[-1]) * PIX_PS < pin + 1e6 for pin, _ in self.resets)]
                if len(cut) == len(bad) == int(match.group(2)):
                    self.note(f"port {self.port}: {len(cut)} frames cut by the reset pin, which the harness "
                              f"counts as bad")
                    continue
            if text == "harness: done FAIL" and not finished:
                continue
            kept.append(text)
        self.failures = kept

    def check_reads(self):
        # The reg reset windows go in before the ports are checked.
        for n, windows in self.summary["windows"].items():
            windows += self.resets
            windows.sort()
        rules = self.cfg["expect"]
        self.cfg["expect"] = [rule for rule in rules if rule["rule"] != "reg_read"]
        try:
            super().check_reads()
        finally:
            self.cfg["expect"] = rules
        for rule in rules:
            if rule["rule"] != "reg_read":
                continue
            value, error = self.read(rule["label"]), self.read(rule["error"])
            if value is None or error is None:
                continue
            refused = bool(error >> rule["bit"] & 1)
            if refused and value != 0 or not refused and value not in rule["valid"]:
                self.fail(f"read {rule['label']} = 0x{value:04x} with ACCESS_ERROR 0x{error:04x}: outcome is "
                          f"neither refused nor served")
                continue
            release = max((end for begin, end in self.resets if end < self.reads[rule["label"]]["start"]),
                          default=math.nan)
            address = self.reads[rule["label"]]["start"] + 11 * bench.QSPI_HALF_PS
            self.note(f"first channel read after the reg reset: {'refused' if refused else 'served'} "
                      f"(0x{value:04x}), its address complete {(address - release) / 1e3:.0f} ns after the release")

    def expected_frames(self, n, sensor):
        expected, models = super().expected_frames(n, sensor)
        if not self.resets:
            return expected, models
        if len(self.resets) > 1:
            raise check.ParseError(f"port {n}: {len(self.resets)} reg resets, the checker follows one")
        pin, release = self.resets[0]
        t0 = self.summary["t0"][n]
        model_a = models[0][0]
        kept = [e for e in expected if not e.label.startswith("A")
                or check.stream_time_ps(t0, model_a, e.meta["start_time"]) < pin]

        model = AfterReset(sensor["case_dir"], sensor["drift"], t0, release)
        frames, metadata = model.render(self.frame_params(sensor, model, t0))
        others = [w for w in self.summary["windows"][n] if not pin <= w[0] <= release]
        for frame, meta in zip(frames, metadata):
            sys_start = check.stream_time_ps(t0, model, meta["start_time"])
            start = sys_start + 5 * SLOT_PS + sensor["offset"] * PIX_PS
            item = check.Expected(f"R{meta['frame_number']}", meta["frame_number"], start, frame, meta["kind"],
                                  meta=meta)
            end = start + self.height * SLOT_PS + link.WIDTH * PIX_PS
            if any(end >= begin - check.RESET_MARGIN_PS and sys_start <= finish + check.RESET_MARGIN_PS
                   for begin, finish in others):
                item.required, item.may_cut = False, True
            kept.append(item)
        black = next((i for i, m in enumerate(metadata) if m["kind"] == "sensor"), len(metadata))
        self.note(f"port {n}: reg reset at {pin / 1e9:.3f} ms, released at {release / 1e9:.3f} ms; the model "
                  f"restarts with {black} black frames")
        return kept, models + [(model, "R", (pin, release))]

    def check_counters(self, n, sensor, expected):
        if not self.resets:
            return super().check_counters(n, sensor, expected)
        # Every counter restarts with the reg reset, so only the frames after it count.
        for rule in self.cfg["expect"]:
            if rule["rule"] != "counter" or rule["port"] != n:
                continue
            value = self.read(rule["label"])
            if value is None:
                continue
            frames = [e for e in expected if e.label.startswith("R") and e.start_ps < rule["before_ps"]]
            if rule["word"] == "frames":
                want = len(frames) & 0xFFFF
            else:
                want = min(sum(int(e.frame[self.height, rule["word"]]) for e in frames), 0xFFFF)
            if value != want:
                self.fail(f"read {rule['label']}: {value}, the model gives {want} from the reg reset on")


def check_port(run_dir, n, minimum=MIN_FRAMES, spans=False):
    """The model comparison of one port, then the frame-by-frame measurements."""
    started = time.time()
    checker = PortChecker(run_dir, n)
    try:
        checker.run()
    except Exception as error:
        checker.fail(f"port {n}: check crashed: {type(error).__name__}: {error}")
    measures = None
    if n in checker._captured:
        try:
            measures = measure(checker, n, checker.cfg["sensors"][n], minimum, spans)
        except Exception as error:
            checker.fail(f"port {n}: measurement crashed: {type(error).__name__}: {error}")
    return {"port": n, "failures": checker.failures, "notes": checker.notes, "result": checker.results.get(n),
            "measures": measures, "seconds": time.time() - started}


def stream_times(checker, n, sensor):
    """Wire times of the end of the stream and of the stop and return of the sensor clock, for
    every pause long enough to lose it."""
    meta = json.loads((Path(sensor["case_dir"]) / "stream.json").read_text())
    t0, period = checker.summary["t0"][n], checker.summary["period"][n]
    returns, shift = [], 0.0
    for pause in sorted(meta.get("pauses", []), key=lambda p: int(p["at"])):
        length = float(pause["word_times"]) * bench.WORD_PS
        stop = t0 + 3 * int(pause["at"]) * period + shift
        shift += length
        if length >= 2e6:
            returns.append((stop, stop + length))
    return t0 + 3 * int(meta["word_times"]) * period + shift, returns


def measure(checker, n, sensor, minimum, spans=False):
    """Frame rate, frame numbering, rows and delay of every captured frame of port n."""
    height = checker.height
    frames = checker._captured[n]
    period = checker.summary["period"][n]
    slot_ps = 3 * link.SLOT_WORDS * period
    sensor_fps = 1e12 / (checker.cfg["frame_rows"] * slot_ps)
    windows = checker.summary["windows"][n]
    stream_end, returns = stream_times(checker, n, sensor)
    quiet = not windows and not returns
    failures = []

    table = []
    previous_number = None
    previous_ps = None
    for frame in frames:
        row = {"index": frame.index, "state": frame.state, "ms": frame.ps / 1e9, "lines": len(frame.lines)}
        # After its stream ends a sensor is lost, and the black frames that follow are not counted.
        if frame.state == "open" or frame.ps > stream_end:
            row["kind"] = "after"
            table.append(row)
            continue
        if frame.state != "ok":
            row["kind"] = frame.state
            table.append(row)
            previous_number = None
            continue
        status = frame.lines[height]
        number = int(status[0]) | int(status[1]) << 12
        flags = int(status[4])
        row.update(number=number, flags=flags, subst=int(status[2]), inserted=int(status[8]),
                   errors=int(status[5]) + int(status[6]) + int(status[7]),
                   kind="live" if flags & check.STATUS_LIVE else "black")
        if previous_ps is not None:
            row["period_ms"] = (frame.ps - previous_ps) / 1e9
        previous_ps = frame.ps

        reset_before = any(begin < frame.ps for begin, _ in windows)
        if previous_number is None:
            if number != 0 and not (frame.index == 0 or reset_before):
                failures.append(f"port {n}: frame {frame.index} numbered {number} after a cut frame")
        elif number != previous_number + 1 and not (number == 0 and reset_before):
            failures.append(f"port {n}: frame {frame.index} numbered {number} after {previous_number}")
        previous_number = number

        delays = [d for d, _ in frame.delays]
        row["counted"] = len(delays)
        if delays:
            row["delay_pix"] = (min(delays), max(delays))
            row["delay_rows"] = (min(delays) * PIX_PS / slot_ps, max(delays) * PIX_PS / slot_ps)
        table.append(row)

    sent = [r for r in table if r["kind"] != "after"]
    ok = [r for r in sent if r["state"] == "ok"]
    live = [r for r in ok if r["kind"] == "live"]
    black = [r for r in ok if r["kind"] == "black"]
    powerup = checker._powerup.get(n, (0, 0))[0]
    result = {"name": sensor["name"], "drift": sensor["drift"], "sensor_fps": sensor_fps, "quiet": quiet,
              "sent": len(sent), "ok": len(ok), "live": len(live), "black": len(black), "powerup": powerup,
              "cut": len(sent) - len(ok), "subst": sum(r["subst"] for r in ok),
              "inserted": sum(r["inserted"] for r in ok), "short": sum(height + 1 - r["lines"] for r in ok),
              "after": len(table) - len(sent), "returns": [], "windows": windows}

    # rate over the whole run, from the first to the last frame start
    later = sent[powerup:]
    if len(later) > 1:
        result["fps_sent"] = (len(later) - 1) * 1e12 / ((later[-1]["ms"] - later[0]["ms"]) * 1e9)
    if len(live) > 1:
        result["fps_live"] = (len(live) - 1) * 1e12 / ((live[-1]["ms"] - live[0]["ms"]) * 1e9)
        periods = [r["period_ms"] for r in live[1:] if "period_ms" in r]
        result["period_ms"] = (min(periods), max(periods)) if periods else None

    measured = [r for r in live if r.get("counted")]
    result["delay_frames"] = len(measured)
    if measured:
        result["delay_rows"] = (min(r["delay_rows"][0] for r in measured), max(r["delay_rows"][1] for r in measured))
        result["delay_pix"] = (min(r["delay_pix"][0] for r in measured), max(r["delay_pix"][1] for r in measured))
        result["counted"] = (min(r["counted"] for r in measured), sum(r["counted"] for r in measured))

    if len(sent) < minimum:
        failures.append(f"port {n}: {len(sent)} frames sent, fewer than {minimum}")
    if not measured:
        failures.append(f"port {n}: no frame with a measured delay")
    else:
        spread = result["delay_pix"][1] - result["delay_pix"][0]
        if spread > DELAY_SPREAD_PIX:
            failures.append(f"port {n}: delay varies by {spread:.2f} pix cycles over the run, "
                            f"more than {DELAY_SPREAD_PIX}")
        if result["delay_rows"][1] > DELAY_LIMIT_ROWS:
            failures.append(f"port {n}: delay {result['delay_rows'][1]:.4f} rows exceeds {DELAY_LIMIT_ROWS}")

    # A port without stop or reset must deliver every sensor frame live, at the sensor's own rate.
    if quiet:
        if len(live) != len(sent) - powerup:
            failures.append(f"port {n}: {len(sent) - powerup - len(live)} frames after power-up are not live")
        if result["subst"] or result["inserted"] or result["short"]:
            failures.append(f"port {n}: {result['subst']} substituted rows, {result['inserted']} inserted ticks, "
                            f"{result['short']} lines missing")
        if any(r.get("counted") != height + 1 for r in live):
            failures.append(f"port {n}: a live frame has fewer than {height + 1} lines in the delay measurement")
        error = abs(result.get("fps_live", 0.0) / sensor_fps - 1.0) * 1e6
        if error > RATE_PPM:
            failures.append(f"port {n}: live frame rate {result.get('fps_live', 0.0):.5f} against the sensor's "
                            f"{sensor_fps:.5f} frames/s ({error:.2f} ppm)")

    # A stopped sensor must be live again within two frames of its clock returning.
    limit = RETURN_FRAMES * checker.cfg["frame_rows"] * NOMINAL_SLOT_PS
    for stop, back in returns:
        during = [r for r in black if stop < r["ms"] * 1e9 < back + limit]
        # A second stop while black frames run meets the black frame that is already running.
        if spans and not during:
            length = checker.cfg["frame_rows"] * NOMINAL_SLOT_PS
            during = [r for r in black if r["ms"] * 1e9 <= stop < r["ms"] * 1e9 + length]
        first = next((r for r in live if r["ms"] * 1e9 > back), None)
        item = {"stop_ms": stop / 1e9, "return_ms": back / 1e9, "black": len(during)}
        if first is None:
            failures.append(f"port {n}: no live frame after the clock returned at {back / 1e9:.3f} ms")
        else:
            item["first_live_ms"] = first["ms"]
            item["frames"] = (first["ms"] * 1e9 - back) / (checker.cfg["frame_rows"] * NOMINAL_SLOT_PS)
            if first["ms"] * 1e9 - back > limit:
                failures.append(f"port {n}: first live frame {item['frames']:.3f} frames after the clock returned")
        if not during:
            failures.append(f"port {n}: no black frame while the clock was stopped")
        result["returns"].append(item)

    if spans:
        failures += span_checks(checker, n, sensor, table, result, returns)

    write_table(checker.run_dir / f"long_port{n}.txt", table)
    for text in failures:
        checker.fail(text)
    return result


def disturbances(checker, n, sensor, returns):
    """(begin, end) wire times of everything that may touch the port: resets, clock stops and
    pauses, and the word ranges of the faults."""
    meta = json.loads((Path(sensor["case_dir"]) / "stream.json").read_text())
    drift = float(sensor["drift"])
    result = list(checker.summary["windows"][n]) + list(returns)
    for pause in meta.get("pauses", []):
        stop = checker.stream_ps(n, meta, drift, int(pause["at"])) - float(pause["word_times"]) * WORD_PS
        result.append((stop, stop + float(pause["word_times"]) * WORD_PS))
    for applied in meta.get("faults", []):
        for change in applied["changes"]:
            first = int(change["time"])
            result.append((checker.stream_ps(n, meta, drift, first),
                           checker.stream_ps(n, meta, drift, int(change.get("end", first + 1)))))
    return result


def span_checks(checker, n, sensor, table, result, returns):
    """Rows lost on the frames that nothing touches, and the rate over the spans between resets.

    A frame is touched when a disturbance falls between the pass H of the frame before it
    (F - H + 8 slots before its first line) and eight slots after its status line, because
    the filter, the substitution and the skew reach that far. Frames that are not live between
    a disturbance and the next live frame are touched as well. Every other frame after the
    power-up must be live and whole, with no substituted row, inserted tick or link error."""
    height, frame_rows = checker.height, checker.cfg["frame_rows"]
    slot_ps = 3 * link.SLOT_WORDS * checker.summary["period"][n]
    failures = []
    sent = [r for r in table if r["kind"] != "after"][result["powerup"]:]
    spans = disturbances(checker, n, sensor, returns)
    live_ps = [r["ms"] * 1e9 for r in sent if r["kind"] == "live"]

    def touched(row):
        first, last = row["ms"] * 1e9 - (frame_rows - height + 8) * slot_ps, row["ms"] * 1e9 + (height + 9) * slot_ps
        for begin, end in spans:
            if first < end and last > begin:
                return True
            after = next((at for at in live_ps if at > end), math.inf)
            if row["kind"] != "live" and begin < row["ms"] * 1e9 < after:
                return True
        return False

    clean = [r for r in sent if not touched(r)]
    lost = 0
    for row in clean:
        where = f"port {n}: untouched frame {row['index']}"
        if row["state"] != "ok" or row["kind"] != "live":
            lost += height
            failures.append(f"{where} is {row['state']} {row['kind']}")
            continue
        lost += row["subst"] + height + 1 - row["lines"]
        if row["subst"] or row["inserted"] or row["errors"] or row["lines"] != height + 1:
            failures.append(f"{where}: {row['subst']} substituted rows, {row['inserted']} inserted ticks, "
                            f"{row['errors']} link errors, {row['lines']} lines")
        if row.get("counted") != height + 1:
            failures.append(f"{where}: {row.get('counted', 0)} of {height + 1} lines in the delay measurement")
    result.update(untouched=len(clean), touched=len(sent) - len(clean), rows_lost=lost)
    if not clean:
        failures.append(f"port {n}: no untouched frame")

    # Rate over runs of live frames numbered in a row, never across a reset window.
    runs, current = [], []
    for row in sent:
        if row["state"] != "ok" or row["kind"] != "live":
            current = []
            continue
        if current and (row["number"] != current[-1]["number"] + 1 or row["index"] != current[-1]["index"] + 1
                        or any(current[-1]["ms"] * 1e9 < begin < row["ms"] * 1e9
                               for begin, _ in checker.summary["windows"][n])):
            current = []
        if not current:
            runs.append(current)
        current.append(row)
    runs = [r for r in runs if len(r) > 1]
    periods = sum(len(r) - 1 for r in runs)
    seconds = sum((r[-1]["ms"] - r[0]["ms"]) / 1e3 for r in runs)
    result.update(span_runs=len(runs), span_periods=periods, span_seconds=seconds)
    if not periods:
        failures.append(f"port {n}: no two live frames in a row to measure the rate on")
    else:
        result["fps_spans"] = periods / seconds
        error = abs(result["fps_spans"] / result["sensor_fps"] - 1.0) * 1e6
        if error > RATE_PPM:
            failures.append(f"port {n}: frame rate {result['fps_spans']:.5f} over the spans between resets and "
                            f"losses against the sensor's {result['sensor_fps']:.5f} frames/s ({error:.2f} ppm)")
    return failures


def write_table(path, table):
    lines = ["frame number kind   start_ms  period_ms  subst inserted counted  delay_rows_min delay_rows_max"]
    for row in table:
        if "number" not in row:
            lines.append(f"{row['index']:5d}      - {row['kind']:5s} {row['ms']:10.4f}")
            continue
        delay = "{:.5f} {:.5f}".format(*row["delay_rows"]) if "delay_rows" in row else "-"
        lines.append(f"{row['index']:5d} {row['number']:6d} {row['kind']:5s} {row['ms']:10.4f} "
                     f"{row.get('period_ms', math.nan):10.4f} {row['subst']:6d} {row['inserted']:8d} "
                     f"{row['counted']:7d}  {delay}")
    path.write_text("\n".join(lines) + "\n")


def summary_lines(results):
    lines = []
    for item in results:
        m = item.get("measures")
        if not m:
            continue
        text = (f"  port {item['port']} {m['name']} ({m['drift']:+g} ppm): {m['sent']} frames sent "
                f"({m['powerup']} power-up, {m['live']} live, {m['black']} black, {m['cut']} cut; "
                f"{m['after']} after the stream), "
                f"{m['subst']} substituted rows, {m['inserted']} inserted ticks, {m['short']} lines missing")
        lines.append(text)
        if "fps_live" in m:
            lines.append(f"    rate: sensor {m['sensor_fps']:.5f}, live frames {m['fps_live']:.5f}, "
                         f"all after power-up {m.get('fps_sent', math.nan):.5f} frames/s; live period "
                         f"{m['period_ms'][0]:.5f} .. {m['period_ms'][1]:.5f} ms")
        if "delay_rows" in m:
            lines.append(f"    delay: {m['delay_rows'][0]:.5f} .. {m['delay_rows'][1]:.5f} rows "
                         f"({m['delay_pix'][0]:.2f} .. {m['delay_pix'][1]:.2f} pix) on {m['delay_frames']} frames, "
                         f"{m['counted'][1]} lines, at least {m['counted'][0]} a frame")
        for back in m["returns"]:
            lines.append(f"    stop at {back['stop_ms']:.3f} ms, clock back at {back['return_ms']:.3f} ms, "
                         f"{back['black']} black frames started, first live frame at {back.get('first_live_ms', math.nan):.3f} ms "
                         f"({back.get('frames', math.nan):.3f} frames after the return)")
        for begin, end in m["windows"]:
            lines.append(f"    reset window {begin / 1e9:.3f} .. {end / 1e9:.3f} ms")
        if "untouched" in m:
            lines.append(f"    untouched: {m['untouched']} frames, {m['rows_lost']} rows lost; {m['touched']} frames "
                         f"touched by faults, stops or resets")
        if "fps_spans" in m:
            lines.append(f"    rate over {m['span_runs']} spans between resets and losses: {m['fps_spans']:.5f} "
                         f"frames/s ({m['span_periods']} periods in {m['span_seconds']:.4f} s)")
    return lines


def report(run_dir, extra, ports, seconds):
    failures, notes = list(extra), []
    for item in ports:
        failures += [f for f in item["failures"] if f not in failures]
        notes += [f for f in item["notes"] if f not in notes]
    lines = [f"run {Path(run_dir).name}"]
    lines += [f"  port {item['port']} {item['result']}" for item in ports if item["result"]]
    lines += summary_lines(ports)
    lines += [f"  note: {text}" for text in notes]
    lines += [f"  FAIL: {text}" for text in failures]
    lines.append(f"  time: {seconds}")
    lines.append(f"  verdict {'FAIL' if failures else 'PASS'}")
    text = "\n".join(lines) + "\n"
    (Path(run_dir) / "report.txt").write_text(text)
    bench.json_dump(Path(run_dir) / "long.json", {"failures": failures, "ports": ports})
    return not failures, text


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", nargs="*", help="run names (long_clean, long_events, long_faults)")
    parser.add_argument("--frames", type=int, help="cut every case to this many frames, for a trial")
    parser.add_argument("--rtl", type=Path, help="folder with spume_core.v and its modules (default rtl/)")
    parser.add_argument("--tag", default="long", help="build and output name")
    parser.add_argument("--seed", type=int, default=0, help="offset added to every run's own seed")
    # A four-thread model ran about three times slower than one thread, because the harness
    # evaluates the model on every clock edge and each evaluation waits for all threads.
    parser.add_argument("--threads", type=int, default=1, help="Verilator model threads per run")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs, case generators and port checkers")
    parser.add_argument("--timeout", type=float, default=6 * 3600.0, help="seconds per simulation")
    parser.add_argument("--check-only", action="store_true", help="check the runs already simulated")
    args = parser.parse_args(argv)

    runs = LONG
    if args.only:
        unknown = set(args.only) - {r["name"] for r in runs}
        if unknown:
            parser.error(f"unknown runs: {sorted(unknown)}")
        runs = [r for r in runs if r["name"] in args.only]
    if args.frames:
        runs = [shortened(r, args.frames) for r in runs]
    root = bench.BUILD / "runs" / args.tag
    started = time.time()

    # cases, side by side
    try:
        paths = sorted({str(top.derived_case(s)) for r in runs for s in r["sensors"]})
        if not args.check_only:
            with concurrent.futures.ProcessPoolExecutor(max_workers=min(args.jobs, len(paths))) as pool:
                for path, frames, words, seconds in pool.map(generate, paths):
                    print(f"case {Path(path).stem}: {frames} frames, {words} word times, {seconds:.0f} s", flush=True)
        sizes = {top.frame_size(r) for r in runs}
        if len(sizes) != 1:
            raise BenchError(f"the runs need cores of different frame sizes {sorted(sizes)}")
        height, frame_rows = sizes.pop()
        binary = None if args.check_only else build(args.rtl, args.tag, height, frame_rows, args.threads, args.jobs)
    except (BenchError, scene.CaseError, OSError) as error:
        print(f"long runs: FAIL: {error}")
        return 1
    if binary:
        digest = (binary.parent / "inputs.sha").read_text()[:12]
        print(f"build {time.time() - started:.0f} s: {binary} (sources {digest})", flush=True)

    # One plan at a time, because each holds the decoded streams of four sensors.
    times = {}
    planned = []
    for run in runs:
        out = root / run["name"]
        if args.check_only:
            planned.append(run)
            continue
        if out.exists():
            shutil.rmtree(out)
        begun = time.time()
        try:
            end = top.plan(dict(run, pix_reset=run["resets"]) if "resets" in run else run, out, run["seed"] + args.seed)
        except BenchError as error:
            print(f"run {run['name']}: FAIL: planning: {error}")
            continue
        times[run["name"]] = {"plan": time.time() - begun}
        planned.append(run)
        print(f"run {run['name']}: planned in {time.time() - begun:.0f} s, {end / 1e12:.3f} s of simulated time",
              flush=True)

    verdicts = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(planned))) as simulators, \
            concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as checkers:
        simulations = {}
        for run in planned:
            out = root / run["name"]
            if args.check_only:
                simulations[run["name"]] = None
            else:
                simulations[run["name"]] = simulators.submit(top.simulate, binary, out, args.timeout)
        for run in planned:
            name = run["name"]
            out = root / name
            code = 0
            if simulations[name] is not None:
                code, seconds = simulations[name].result()
                times[name]["simulation"] = seconds
                print(f"run {name}: simulation {seconds:.0f} s, harness exit {code}", flush=True)
            begun = time.time()
            ports = [checkers.submit(check_port, out, n, args.frames or MIN_FRAMES, bool(run.get("spans")))
                     for n in range(len(run["sensors"]))]
            ports = [p.result() for p in ports]
            extra = []
            if code == "timeout":
                extra.append(f"harness timed out after {args.timeout} s")
            elif code not in (0, 1):
                extra.append(f"harness exited with {code}, see {out / 'harness.log'}")
            timing = dict(times.get(name, {}), check=time.time() - begun,
                          port_checks=[round(p["seconds"]) for p in ports])
            ok, text = report(out, extra, ports, ", ".join(
                f"{key} {value:.0f} s" if isinstance(value, float) else f"{key} {value}" for key, value in timing.items()))
            verdicts[name] = ok
            print(text, end="", flush=True)

    passed = len(verdicts) == len(runs) and all(verdicts.values())
    print(f"long runs: {'PASS' if passed else 'FAIL'} ({sum(verdicts.values())} of {len(runs)} runs) "
          f"in {time.time() - started:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
