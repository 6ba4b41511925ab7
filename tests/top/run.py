#!/usr/bin/env python3
"""Top-level testbench of spume_core: build, plan, simulate and check a suite of runs."""

import argparse
import concurrent.futures
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

import bench
import release_frames
from bench import (PIX_PS, QSPI_HALF_PS, SLOT_PS, WORD_PS, BenchError, channel_address, link, scene, tables)
from suites import SUITES

HERE = Path(__file__).resolve().parent
RELEASE_PS = 2e6
LOCK_PS = 1e6
# The flywheel runs black frames from the reset release until the first S(0).
# Every sensor's first frame start is placed in the last blanking slots of the
# black frame, where it goes live at once both by the specification's return
# rule (after H + 0.78 slots) and by the row flywheel's (after H + 6 slots less
# the tick window).
BLACK_START_PS = RELEASE_PS + 0.4e6


class Host:
    """QSPI operations in time order; each takes the bus until its chip select rises."""

    def __init__(self):
        self.ops = []
        self.expect = []

    def write(self, at, addr, *words):
        self.ops.append((at, len(self.ops), f"write 0x{addr:04x} " + " ".join(f"0x{w & 0xFFFF:04x}" for w in words)))

    def read(self, at, addr, label, count=1):
        self.ops.append((at, len(self.ops), f"read 0x{addr:04x} {count} {label}"))

    def value(self, label, value, mask=0xFFFF):
        self.expect.append({"rule": "value", "label": label, "value": value, "mask": mask})

    @staticmethod
    def duration(text):
        parts = text.split()
        nibbles = 6 + 4 * (len(parts) - 2) if parts[0] == "write" else 10 + 4 * int(parts[2])
        return (2 * nibbles + 3) * QSPI_HALF_PS

    def schedule(self):
        """Return the operations with the start times the harness will give them."""
        result, ready = [], 0.0
        for at, _, text in sorted(self.ops):
            start = max(at, ready)
            result.append((start, text))
            ready = start + self.duration(text)
        return result


def derived_case(spec):
    """The case of a sensor, with the sensor's own seed when the run gives one, so that
    sensors sharing a case file still see different noise and texture."""
    if "seed" not in spec:
        return Path(spec["case"])
    path = bench.BUILD / "cases_derived" / f"{Path(spec['case']).stem}_seed{spec['seed']}.json"
    path.parent.mkdir(parents=True, exist_ok=True)
    text = json.dumps({"include": str(Path(spec["case"]).resolve()), "seed": spec["seed"]}) + "\n"
    if not path.exists() or path.read_text() != text:
        path.write_text(text)
    return path


class Sensor:
    def __init__(self, spec, index, run, rng):
        self.spec = spec
        self.index = index
        self.name = spec["name"]
        self.case_dir, self.meta = bench.generate_case(derived_case(spec))
        if self.meta["height"] != run["height"] or self.meta["frame_rows"] != run["frame_rows"]:
            raise BenchError(f"{spec['case']}: frame size differs from the run's core")
        self.drift = float(spec.get("drift", self.meta["timing"].get("drift_ppm", 0.0)))
        self.registers = dict(spec.get("registers", {}))
        self.offset = int(self.registers.get("line_offset", tables.default_registers()["line_offset"]))
        self.model = bench.Model(self.case_dir, self.drift, self.registers)
        self.lines = np.load(self.case_dir / "lines.npy")
        if spec.get("never_aligns") or spec.get("stream_frames"):
            # A sensor that never aligns, such as one with a lane dead from power-up, is placed
            # by its stream's frame starts, and the checker expects black frames only. So is a
            # sensor whose frames the rules decide, such as one without a valid ratio packet.
            first = self.lines[(self.lines[:, 2] == link.EXPOSURE_S) & (self.lines[:, 4] == 0) & (self.lines[:, 3] >= 0)]
            self.starts = [bench.word_time(self.meta, self.drift, int(start)) for start in first[:, 0]]
        else:
            self.starts = sorted(r.start for r in self.model.records if r.output)
        if not self.starts:
            raise BenchError(f"{spec['case']}: the model gives no frame")

        height, frame_rows = run["height"], run["frame_rows"]
        room = frame_rows - height - 6
        target = BLACK_START_PS + (height + 6 + room / 2 + rng.uniform(-0.3, 0.3) * room) * SLOT_PS
        self.t0 = target - self.starts[0] * WORD_PS
        self.clock_ps = rng.uniform(0.2e6, 1.5e6)
        self.lanes = [int(rng.integers(0, 4)) * 12 + int(rng.integers(0, 12)) for _ in range(link.LANES)]
        self.slines = bench.s_lines(self.case_dir, self.meta)
        self.param_changes = []

    def frame_ps(self, frame, slot=0.0):
        """Wire time of model frame `frame`'s S(0) plus `slot` row slots."""
        if frame >= len(self.starts):
            raise BenchError(f"{self.name}: the model has no frame {frame}")
        return self.t0 + (self.starts[frame] + slot * link.SLOT_WORDS) * WORD_PS

    def word_ps(self, index):
        """Wire time of stream word `index`, pauses before it included."""
        return self.t0 + bench.word_time(self.meta, self.drift, index) * WORD_PS

    def line_ps(self, frame, row, exposure, words=0):
        """Wire time of word `words` of a line of the stream, by its frame, row and exposure."""
        exposure = link.EXPOSURE_NAMES.index(exposure)
        match = self.lines[(self.lines[:, 2] == exposure) & (self.lines[:, 3] == frame) & (self.lines[:, 4] == row)]
        if len(match) != 1:
            raise BenchError(f"{self.name}: the stream has no line {exposure} of frame {frame} row {row}")
        return self.word_ps(int(match[0, 0]) + words)

    def event_ps(self, event):
        """Time of an event, given as a stream line and a number of slots after it, or as a time
        after the start of one of the case's clock pauses."""
        if "line" in event:
            frame, row, exposure = event["line"]
            return self.line_ps(frame, row, exposure) + float(event.get("slots", 0.0)) * SLOT_PS
        pause = self.meta["pauses"][event["pause"]]
        stop = self.word_ps(int(pause["at"])) - float(pause["word_times"]) * WORD_PS
        return stop + float(event["after_us"]) * 1e6

    def end_ps(self, height):
        return self.frame_ps(len(self.starts) - 1, height + 5) + self.offset * PIX_PS + link.WIDTH * PIX_PS

    def config_lines(self):
        lanes = " ".join(str(d) for d in self.lanes)
        yield (f"sensor {self.index} stream {self.case_dir / 'stream.bin'} start_ps {self.t0:.1f} "
               f"clock_ps {self.clock_ps:.1f} ppm {self.drift} lanes {lanes}")
        for pause in self.meta.get("pauses", []):
            yield f"pause {self.index} at_word {int(pause['at'])} ps {float(pause['word_times']) * WORD_PS:.1f}"
        for word, frame, row, slot, clean in self.slines:
            yield f"sline {self.index} word {word} frame {frame} row {row} slot {slot} clean {int(clean)}"
        yield f"offset {self.index} {self.offset}"
        if self.spec.get("never_aligns") or self.spec.get("never_live"):
            yield f"never_live {self.index}"


def register_words(registers):
    """(address offset, words) bursts for a register set, curve nodes as one burst."""
    for name, value in registers.items():
        if name == "curve_c":
            yield tables.CHANNEL_OFFSETS["curve_c"], [int(v) & 0x1FFF for v in value]
        else:
            yield tables.CHANNEL_OFFSETS[name], [int(value)]


def frame_size(run):
    """(H, F) shared by every case of a run; the core is built with them as reset values."""
    sizes = set()
    for spec in run["sensors"]:
        try:
            case = scene.load_case(derived_case(spec))
        except (scene.CaseError, OSError, ValueError) as error:
            raise BenchError(f"{spec['case']}: {error}") from error
        sizes.add((case["height"], case["frame_rows"]))
    if len(sizes) != 1:
        raise BenchError(f"run {run['name']} mixes frame sizes {sorted(sizes)}")
    return sizes.pop()


def plan(run, out, seed):
    """Write the harness configuration and the checker's run description for one run."""
    rng = np.random.default_rng(seed)
    run = dict(run)
    run["height"], run["frame_rows"] = frame_size(run)
    height = run["height"]
    sensors = [Sensor(spec, n, run, rng) for n, spec in enumerate(run["sensors"])]
    host = Host()
    description = {"name": run["name"], "height": height, "frame_rows": run["frame_rows"], "seed": seed,
                   "table": bool(run.get("table")), "probe": getattr(bench.build, "probe", False),
                   "snapshot_probe": getattr(bench.build, "snapshot_probe", False),
                   "sensors": [], "expect": host.expect}
    if any(spec.get("release_frames") for spec in run["sensors"]):
        description["release_frames"] = str(release_frames.DIGESTS)

    # identification, scratch and status
    t = 5e6
    host.read(t, bench.REG_ID, "id")
    host.value("id", 0x5348)
    host.read(t, bench.REG_VERSION, "version")
    host.value("version", tables.GLOBAL_REGISTERS["version"][1])
    host.write(t, bench.REG_SCRATCH, 0xA5C3)
    host.read(t, bench.REG_SCRATCH, "scratch")
    host.value("scratch", 0xA5C3)
    host.read(t, bench.REG_STATUS, "status_lock")
    host.value("status_lock", 1, mask=1)
    host.write(t, bench.REG_ACCESS_ERROR, 0xFF)
    host.write(t, bench.REG_IRQ_STATUS, 0xFFFF)

    # The core must be built with the frame size of the cases as its reset values.
    for sensor in sensors:
        n = sensor.index
        host.read(t, channel_address(n, "active_rows"), f"active_rows{n}")
        host.value(f"active_rows{n}", height)
        host.read(t, channel_address(n, "frame_rows"), f"frame_rows{n}")
        host.value(f"frame_rows{n}", run["frame_rows"])
        if "motion" in bench.OFFSETS:
            host.read(t, channel_address(n, "motion"), f"motion{n}")
            host.value(f"motion{n}", tables.default_registers()["motion"])

    # shadows, committed before the first sensor frame
    t = 20e6
    for sensor in sensors:
        if not sensor.registers:
            continue
        n = sensor.index
        for offset, words in register_words(sensor.registers):
            host.write(t, tables.channel_base(n) + offset, *words)
        host.write(t, channel_address(n, "commit"), 1)
        sensor.param_changes.append({"addr": channel_address(n, "commit"), "value": 1, "after": 0,
                                     "params": sensor.registers, "visible": sensor.spec.get("visible")})
        host.read(t, channel_address(n, "commit"), f"commit_pending{n}")
        host.value(f"commit_pending{n}", 1, mask=1)
        host.read(t, channel_address(n, "line_offset"), f"line_offset{n}")
        host.value(f"line_offset{n}", sensor.offset)

    for sensor in sensors:
        n = sensor.index
        for event in sensor.spec.get("events", []):
            if event["kind"] == "channel_reset":
                channel_reset(host, sensor, event)
            elif event["kind"] == "table":
                table_commit(host, sensor)
            elif event["kind"] == "noise":
                noise_commit(host, sensor, event, run["frame_rows"])
            elif event["kind"] == "lane_status":
                lane_status(host, sensor, event)
            elif event["kind"] == "frame_size":
                frame_size_refusal(host, sensor, event, height, run["frame_rows"])
            elif event["kind"] == "status":
                for frame in event["frames"]:
                    status_read(host, sensor, sensor.frame_ps(frame, event["slot"]), f"status{n}_frame{frame}")
            elif event["kind"] == "commit":
                commit_applied(host, sensor, event)
            else:
                raise BenchError(f"unknown event {event['kind']}")
    if run.get("pix_reset"):
        pix_reset(host, sensors, run["pix_reset"])

    # cumulative counters after the last frame of each sensor
    for sensor in sensors:
        n = sensor.index
        at = sensor.end_ps(height) + 0.3 * SLOT_PS
        for name, word in (("err_code", 5), ("err_fatal", 6), ("err_check", 7), ("subst_rows", 2),
                           ("frame_count", "frames")):
            label = f"{name}{n}"
            host.read(at, channel_address(n, name), label)
            host.expect.append({"rule": "counter", "label": label, "port": n, "word": word,
                                "before_ps": at})

    schedule = host.schedule()
    end = max(max(s.end_ps(height) for s in sensors) + SLOT_PS, schedule[-1][0] + 50e6)
    for sensor in sensors:
        description["sensors"].append({
            "name": sensor.name, "case": str(sensor.spec["case"]), "case_dir": str(sensor.case_dir),
            "drift": sensor.drift, "registers": sensor.registers, "offset": sensor.offset,
            "param_changes": sensor.param_changes, "covers": sensor.spec.get("covers", ""),
            "lanes": sensor.lanes, "t0_request": sensor.t0, "never_aligns": bool(sensor.spec.get("never_aligns")),
            "release_frames": bool(sensor.spec.get("release_frames")), "headlight": bool(sensor.spec.get("headlight")),
            "stream_frames": bool(sensor.spec.get("stream_frames"))})

    lines = [f"out {out}", f"end_ps {end:.1f}", f"lock_ps {LOCK_PS:.1f}", f"release_ps {RELEASE_PS:.1f}",
             f"active_rows {height}", f"frame_rows {run['frame_rows']}", f"qspi_half_ps {QSPI_HALF_PS:.1f}"]
    for sensor in sensors:
        lines += list(sensor.config_lines())
    lines += [f"host {at:.1f} {text}" for at, text in schedule]
    out.mkdir(parents=True, exist_ok=True)
    (out / "harness.cfg").write_text("\n".join(lines) + "\n")
    bench.json_dump(out / "run.json", description)
    return end


def channel_reset(host, sensor, event):
    """Reset one channel mid-frame, try it while held, then access it at once after release."""
    n = sensor.index
    knee = channel_address(n, "knee_t0")
    at = sensor.frame_ps(event["frame"], event["slot"])
    host.write(at, bench.REG_RESET_CTRL, 1 << n)
    host.read(at + 3e6, knee, f"rst{n}_held")
    host.value(f"rst{n}_held", 0)
    host.write(at + 3e6, knee, 0x0ABC)
    host.read(at + 3e6, bench.REG_ACCESS_ERROR, f"rst{n}_error")
    host.value(f"rst{n}_error", 1 << n, mask=1 << n)
    host.read(at + 3e6, bench.REG_IRQ_STATUS, f"rst{n}_irq")
    host.value(f"rst{n}_irq", 1 << (12 + n), mask=1 << (12 + n))
    host.write(at + 3e6, bench.REG_ACCESS_ERROR, 0xFF)

    release = at + event["hold_us"] * 1e6
    host.write(release, bench.REG_RESET_CTRL, 0)
    status_read(host, sensor, release, f"rst{n}_status")
    host.read(release, knee, f"rst{n}_first")
    host.read(release, bench.REG_ACCESS_ERROR, f"rst{n}_first_error")
    host.write(release, bench.REG_ACCESS_ERROR, 0xFF)
    host.write(release, knee, 0x0BCD)
    host.read(release, bench.REG_ACCESS_ERROR, f"rst{n}_write_error")
    host.read(release, knee, f"rst{n}_write_back")
    domain = f"channel {n}"
    host.expect += [
        {"rule": "consistent_read", "label": f"rst{n}_first", "error": f"rst{n}_first_error", "bit": n,
         "valid": [3072], "domain": domain},
        {"rule": "consistent_write", "readback": f"rst{n}_write_back", "error": f"rst{n}_write_error", "bit": n,
         "value": 0x0BCD, "domain": domain},
        {"rule": "not_equal", "label": f"rst{n}_write_back", "value": 0x0ABC},
    ]

    # FRAME_COUNT stays 0 until the first frame start after the release, which is the next S(0).
    first = next((k for k in range(len(sensor.starts)) if sensor.frame_ps(k) > release + 3 * SLOT_PS), None)
    if first is not None:
        status_read(host, sensor, sensor.frame_ps(first, -1.5), f"rst{n}_before_start")
        status_read(host, sensor, sensor.frame_ps(first, 1.5), f"rst{n}_after_start")
    if first is not None and first + 1 < len(sensor.starts):
        status_read(host, sensor, sensor.frame_ps(first + 1, 1.5), f"rst{n}_second_start")

    # The shadows outlive the reset, so a commit some frames later applies them again.
    again = event.get("commit")
    if again:
        at = sensor.frame_ps(event["frame"] + again["frames"], sensor.meta["frame_rows"] / 2)
        for offset, words in register_words(again["registers"]):
            host.write(at, tables.channel_base(n) + offset, *words)
        host.write(at, channel_address(n, "commit"), 1)
        sensor.param_changes.append({"addr": channel_address(n, "commit"), "value": 1, "after": at - 1e6,
                                     "params": dict(again["registers"])})


def status_read(host, sensor, at, label):
    """FRAME_COUNT to SUBST_ROWS in one burst, judged against the model as one snapshot."""
    host.read(at, channel_address(sensor.index, "frame_count"), label, count=8)
    host.expect.append({"rule": "status", "label": label, "port": sensor.index})


def table_commit(host, sensor):
    """A new response table written across a frame start and committed with a knee change;
    writes while the commit is pending and during the bank copy must be refused."""
    n = sensor.index
    response = channel_address(n, "response")
    words = []
    for entry in tables.linear_response_words():
        words += [int(entry) & 0xFFFF, int(entry) >> 16]
    host.write(sensor.frame_ps(0, 2), response, *words)

    commit_at = sensor.frame_ps(1, 12)
    host.write(commit_at, channel_address(n, "knee_t0"), 2900)
    host.write(commit_at, channel_address(n, "commit"), 1)
    host.read(commit_at, channel_address(n, "commit"), f"table_pending{n}")
    host.value(f"table_pending{n}", 1, mask=1)
    sensor.param_changes.append({"addr": channel_address(n, "commit"), "value": 1, "after": commit_at - 1e6,
                                 "params": {"response": "linear", "knee_t0": 2900}})

    pending = sensor.frame_ps(1, 16)
    host.write(pending, response + 400, 0xFFFF, 0x0003)
    host.read(pending, bench.REG_ACCESS_ERROR, f"table_refused_pending{n}")
    host.value(f"table_refused_pending{n}", 1 << (4 + n), mask=1 << (4 + n))
    host.write(pending, bench.REG_ACCESS_ERROR, 0xFF)

    # The copy after the swap runs 1,024 sys cycles or more from the frame start.
    copy = sensor.frame_ps(2, 0) + 1e6
    host.write(copy, response + 600, 0x1234, 0x0001)
    host.read(copy, bench.REG_ACCESS_ERROR, f"table_refused_copy{n}")
    host.value(f"table_refused_copy{n}", 1 << (4 + n), mask=1 << (4 + n))
    host.read(copy, channel_address(n, "commit"), f"table_applied{n}")
    host.value(f"table_applied{n}", 0, mask=1)
    host.write(copy, bench.REG_ACCESS_ERROR, 0xFF)

    # A second commit swaps in the copied bank, which must hold the new table whole.
    host.write(sensor.frame_ps(3, 8), channel_address(n, "commit"), 1)


def noise_commit(host, sensor, event, frame_rows):
    """A new noise table written across a frame start and committed, with writes refused while
    the commit is pending and during the bank copy. A second commit swaps in the copied bank,
    and two more switch the check off and on again. Every change must alter the model's frames,
    or the run could not show that it was applied."""
    n = sensor.index
    first = int(event.get("frame", 0))
    middle = frame_rows / 2
    noise = channel_address(n, "noise")
    commit = channel_address(n, "commit")
    motion = channel_address(n, "motion")
    table = {"k": event["k"]}
    words = [int(word) for word in bench.noise_table(table)]
    if words == [int(word) for word in bench.noise_table({})]:
        raise BenchError(f"{sensor.name}: the noise table of the event is the default one")
    burst = "write 0x0000 " + " ".join(["0x0000"] * len(words))
    host.write(sensor.frame_ps(first + 1) - Host.duration(burst) / 2, noise, *words)

    at = sensor.frame_ps(first + 1, middle)
    host.write(at, commit, 1)
    host.read(at, commit, f"noise_pending{n}")
    host.value(f"noise_pending{n}", 1, mask=1)
    sensor.param_changes.append({"addr": commit, "value": 1, "after": at - 1e6, "params": {"noise": table},
                                 "visible": [first + 2, first + 4]})

    pending = sensor.frame_ps(first + 1, middle + 2)
    host.write(pending, noise + 17, 0x0007)
    host.read(pending, bench.REG_ACCESS_ERROR, f"noise_refused_pending{n}")
    host.value(f"noise_refused_pending{n}", 1 << (4 + n), mask=1 << (4 + n))
    host.read(pending, bench.REG_IRQ_STATUS, f"noise_refused_irq{n}")
    host.value(f"noise_refused_irq{n}", 1 << (12 + n), mask=1 << (12 + n))
    host.write(pending, bench.REG_ACCESS_ERROR, 0xFF)
    host.write(pending, bench.REG_IRQ_STATUS, 1 << (12 + n))

    # The copies of both tables start at the frame start and run 1,024 sys cycles.
    copy = sensor.frame_ps(first + 2) + 1e6
    host.read(copy, commit, f"noise_copy_busy{n}")
    host.value(f"noise_copy_busy{n}", 2, mask=3)
    host.write(copy, noise + 900, 0x000F)
    host.read(copy, bench.REG_ACCESS_ERROR, f"noise_refused_copy{n}")
    host.value(f"noise_refused_copy{n}", 1 << (4 + n), mask=1 << (4 + n))
    host.write(copy, bench.REG_ACCESS_ERROR, 0xFF)
    host.write(copy, bench.REG_IRQ_STATUS, 1 << (12 + n))

    # A plain commit swaps in the copied bank, which must hold the new table whole.
    host.write(sensor.frame_ps(first + 3, middle), commit, 1)

    # check off for one frame, then on again
    for frame, value in ((first + 4, 0), (first + 5, 1)):
        at = sensor.frame_ps(frame, middle)
        host.write(at, motion, value)
        host.read(at, motion, f"motion{n}_frame{frame}")
        host.value(f"motion{n}_frame{frame}", value)
        host.write(at, commit, 1)
        sensor.param_changes.append({"addr": commit, "value": 1, "after": at - 1e6, "params": {"motion": value},
                                     "visible": [frame + 1]})


def lane_status(host, sensor, event):
    """LANE_STATUS read at an event time: the lanes down exactly, the lanes of the last lane
    failure as one of the sets the event allows."""
    n = sensor.index
    label = f"lanes{n}_{event['label']}"
    host.read(sensor.event_ps(event), channel_address(n, "lane_status"), label)
    host.expect.append({"rule": "lane_status", "label": label, "down": event["down"],
                        "failed": event.get("failed", [0])})


def frame_size_refusal(host, sensor, event, height, frame_rows):
    """Writes of ACTIVE_ROWS and FRAME_ROWS that break the frame size rule against the other
    register's shadow are refused; legal ones are taken. The shadows are put back at the end,
    and the channel is never committed after, so no test value reaches the active set."""
    n = sensor.index
    error_bit, irq_bit = 1 << (8 + n), 1 << (12 + n)
    active, frame = channel_address(n, "active_rows"), channel_address(n, "frame_rows")
    at = sensor.event_ps(event)
    # name, register, value, refused, then ACTIVE_ROWS and FRAME_ROWS as they must read
    steps = [
        ("frame_short", frame, height + 8, True, height, frame_rows),
        ("frame_large", frame, 1024, True, height, frame_rows),
        ("active_small", active, 9, True, height, frame_rows),
        ("active_large", active, frame_rows - 8, True, height, frame_rows),
        ("frame_largest", frame, 1023, False, height, 1023),
        ("active_legal", active, frame_rows - 8, False, frame_rows - 8, 1023),
        ("active_smallest", active, 10, False, 10, 1023),
        ("active_back", active, height, False, height, 1023),
        ("frame_back", frame, frame_rows, False, height, frame_rows),
    ]
    host.write(at, bench.REG_ACCESS_ERROR, 0xFFFF)
    host.write(at, bench.REG_IRQ_STATUS, irq_bit)
    for name, address, value, refused, active_after, frame_after in steps:
        label = f"size{n}_{name}"
        host.write(at, address, value)
        host.read(at, bench.REG_ACCESS_ERROR, f"{label}_error")
        host.value(f"{label}_error", error_bit if refused else 0, mask=error_bit)
        host.read(at, bench.REG_IRQ_STATUS, f"{label}_irq")
        host.value(f"{label}_irq", irq_bit if refused else 0, mask=irq_bit)
        host.read(at, active, f"{label}_active")
        host.value(f"{label}_active", active_after)
        host.read(at, frame, f"{label}_frame")
        host.value(f"{label}_frame", frame_after)
        host.write(at, bench.REG_ACCESS_ERROR, error_bit)
        host.write(at, bench.REG_IRQ_STATUS, irq_bit)


def commit_applied(host, sensor, event):
    """A knee change committed mid-frame: COMMIT bit 0 reads 1 at once and 0 after the next
    frame start of the sensor's stream."""
    n = sensor.index
    commit = channel_address(n, "commit")
    at = sensor.frame_ps(event["frame"], event["slot"])
    host.write(at, channel_address(n, "knee_t0"), 2900)
    host.write(at, commit, 1)
    host.read(at, commit, f"commit{n}_pending")
    host.read(sensor.frame_ps(event["frame"] + 1, 2), commit, f"commit{n}_applied")
    host.expect.append({"rule": "commit", "port": n, "pending": f"commit{n}_pending",
                        "applied": f"commit{n}_applied"})
    sensor.param_changes.append({"addr": commit, "value": 1, "after": at - 1e6, "params": {"knee_t0": 2900}})


def pix_reset(host, sensors, event):
    sensor = sensors[event["sensor"]]
    at = sensor.frame_ps(event["frame"], event["slot"])
    host.write(at, bench.REG_RESET_CTRL, 0x10)
    release = at + event["hold_us"] * 1e6
    host.write(release, bench.REG_RESET_CTRL, 0)
    host.read(release, bench.REG_STATUS, "pix_first")
    host.value("pix_first", 1, mask=1)
    for other in sensors:
        host.read(release, channel_address(other.index, "frame_count"), f"pix_count{other.index}")


# execution
def simulate(binary, out, timeout):
    started = time.time()
    with open(out / "harness.log", "w") as log:
        try:
            # The core reads its tables relative to the checkout.
            result = subprocess.run([str(binary), str(out / "harness.cfg")], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=bench.ROOT)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return code, time.time() - started


def check(out, timeout):
    try:
        result = subprocess.run([sys.executable, str(HERE / "check.py"), str(out)], capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, f"run {out.name}\n  FAIL: checker timed out\n"
    text = result.stdout + (result.stderr if result.returncode not in (0, 1) else "")
    if result.returncode == 0 and "verdict PASS" in result.stdout:
        return True, text
    if "verdict" not in text:
        text += "\n  FAIL: checker crashed\n"
    return False, text


def execute(run, binary, root, seed, timeout):
    out = root / run["name"]
    if out.exists():
        shutil.rmtree(out)
    started = time.time()
    try:
        plan(run, out, seed)
    except BenchError as error:
        return False, f"run {run['name']}\n  FAIL: planning: {error}\n", 0
    code, seconds = simulate(binary, out, timeout)
    ok, report = check(out, timeout)
    if code == "timeout":
        ok = False
        report += f"  FAIL: harness timed out after {timeout} s\n"
    elif code not in (0, 1):
        ok = False
        report += f"  FAIL: harness exited with {code}, see {out / 'harness.log'}\n"
    report += f"  seed: {seed}\n  time: simulation {seconds:.0f} s, total {time.time() - started:.0f} s\n"
    return ok, report, seconds


def build_cores(runs, rtl, tag, threads, jobs):
    """Build one harness per frame size of the runs; return {(H, F): binary}."""
    sizes = sorted({frame_size(run) for run in runs})
    core, library = bench.dut_sources(rtl)
    binaries = {}
    # With a job limit the builds go one after the other, each with that many compile jobs.
    extra = {"jobs": jobs} if jobs else {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=1 if jobs else len(sizes)) as pool:
        futures = {size: pool.submit(bench.build, f"{tag}_{size[0]}_{size[1]}", core, library, size[0], size[1],
                                     threads, **extra) for size in sizes}
        for size, future in futures.items():
            binaries[size] = future.result()
    return binaries


def run_seeds(runs, offset=0):
    """The seed of every run: its own plus the offset. A run added to a suite moves no other
    run's seed this way."""
    seeds = []
    for run in runs:
        seed = run.get("seed")
        if not isinstance(seed, int) or isinstance(seed, bool):
            raise BenchError(f"run {run['name']} has no seed of its own")
        if seed + offset < 0:
            raise BenchError(f"run {run['name']}: seed {seed} with offset {offset} is negative")
        seeds.append(seed + offset)
    return seeds


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--suite", choices=sorted(SUITES), default="ci")
    parser.add_argument("--only", nargs="*", help="run names of the suite to run")
    parser.add_argument("--rtl", type=Path, help="folder with spume_core.v and its modules (default rtl/)")
    parser.add_argument("--tag", default="rtl", help="build and output name, for variants of the core")
    parser.add_argument("--seed", type=int, default=0, help="offset added to the seed of every run")
    parser.add_argument("--threads", type=int, default=1, help="Verilator model threads")
    parser.add_argument("--jobs", type=int, help="parallel simulations and compile jobs (default: one per run)")
    parser.add_argument("--timeout", type=float, default=1500.0, help="seconds per simulation")
    args = parser.parse_args(argv)

    runs = SUITES[args.suite]
    if args.only:
        unknown = set(args.only) - {r["name"] for r in runs}
        if unknown:
            parser.error(f"unknown runs: {sorted(unknown)}")
        runs = [r for r in runs if r["name"] in args.only]
    try:
        seeds = run_seeds(runs, args.seed)
    except BenchError as error:
        parser.error(str(error))
    started = time.time()
    try:
        binaries = build_cores(runs, args.rtl, args.tag, args.threads, args.jobs)
    except BenchError as error:
        print(f"top testbench: FAIL: {error}")
        return 1
    for binary in binaries.values():
        digest = (binary.parent / "inputs.sha").read_text()[:12]
        print(f"build {time.time() - started:.0f} s: {binary} (sources {digest})")

    root = bench.BUILD / "runs" / args.tag
    results = []
    # Full-size runs go first, because they take longest.
    order = sorted(range(len(runs)), key=lambda i: -frame_size(runs[i])[0])
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs or len(runs)) as pool:
        futures = {i: pool.submit(execute, runs[i], binaries[frame_size(runs[i])], root, seeds[i], args.timeout)
                   for i in order}
        for i in range(len(runs)):
            results.append(futures[i].result())
    for ok, report, _ in results:
        print(report, end="")
    passed = all(ok for ok, _, _ in results)
    print(f"top testbench {args.suite}: {'PASS' if passed else 'FAIL'} "
          f"({sum(ok for ok, _, _ in results)} of {len(results)} runs) in {time.time() - started:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
