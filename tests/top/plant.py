#!/usr/bin/env python3
"""Planted faults: every check of the top-level testbench must fail on its own fault."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

import bench
import model_capture
from run import plan
from suites import SUITES

HERE = Path(__file__).resolve().parent
PLANTS = bench.BUILD / "plants"

# Faults in a copy of the RTL: (name, file, text, replacement, expected report text[, CI run])
RTL_FAULTS = [
    ("line_length", "out_port.v", "read_word == 9'd426 && read_phase == 2'd1",
     "read_word == 9'd426 && read_phase == 2'd0", r"is \w+ \(\S*length_\d+_\d+"),
    ("lines_per_frame", "out_port.v", "wire        is_first = pass_t == 10'd5;",
     "wire        is_first = pass_t == 10'd6;", "lines_16"),
    ("frame_valid_late", "out_port.v", "out_fv <= frame_valid;", "out_fv <= frame_valid || out_lv;",
     "fv_fell_late"),
    ("line_valid_early", "out_port.v", "out_fv <= frame_valid;", "out_fv <= frame_valid && out_lv;",
     r"lv_outside_fv [1-9]"),
    ("line_delay", "out_port.v", "elapsed[9:0] == offset;", "elapsed[9:0] == offset + 10'd100;",
     r"delay lines \d+ .* FAIL"),
    ("register_id", "reg_port.v", "ID        = 16'h5348;", "ID        = 16'h5349;", "read id"),
    # The merge never flags an overtaken S line. Where the S exposure has no weight the pixels
    # stay exact, so only the probe's assertion can see it.
    ("ring_assertion", "merge.v", "ring_rd_word >= s_written)", "ring_rd_word >= s_written && 1'b0)",
     "S ring assertion", "ci_c"),
    # A row tag that wraps after 121 instead of 120 only shows in full-size frames.
    ("tag_wrap", "row_flywheel.v", "next_tag     <= (row_tag == 7'd120) ? 7'd1 : row_tag + 7'd1;",
     "next_tag     <= (row_tag == 7'd121) ? 7'd1 : row_tag + 7'd1;", r"model frame A\d \(sensor\)", "ci_wrap"),
    # MOTION writes are dropped, so the check never runs.
    ("motion_register", "channel_regs.v", "motion <= bus_wdata[0];", "motion <= 1'b0;",
     r"port 0: model frame A\d \(sensor\): \d+ pixels differ", "ci_k"),
    # The receiver never holds the S count, so the merge's overtake is left to the clocks again.
    # The pixels of these runs stay exact, so only the probe's hold assertion can see it.
    ("count_never_held", "sensor_rx.v", """    wire       s_frozen = s_count_held ||
                          (!reader[8] && reader[7:0] >= s_good && s_good != ACTIVE_WORDS);""",
     "    wire       s_frozen = 1'b0;", "overtakes of an S line not at a held count", "ci_g"),
    # The fallback always takes S, also where S is saturated and L or M is not.
    ("fallback_past_s", "merge.v", "fall_rad6 <= fall5[1] ? rad_m5 : fall5[0] ? rad_l5 : rad_s5;",
     "fall_rad6 <= rad_s5;", r"port 1: model frame A\d \(sensor\): \d+ pixels differ", "ci_k"),
]


# Faults in a copy of a finished run: (name, expected report text)
def flip_pixel(run):
    frame, row, column = _compared_frame(run, 0), 3, 100
    _flip(run, 0, frame, row, column, 1 << 5)


def flip_status(run):
    frame = _compared_frame(run, 1)
    _flip(run, 1, frame, _height(run), 5, 1)


def drop_frame(run):
    frames = _frames(run, 2)
    index = _compared_frame(run, 2)
    text = (run / "port2.txt").read_text().splitlines()
    data = np.fromfile(run / "port2.bin", dtype="<u2")
    first, last = frames[index]
    words_before = sum(int(line.split()[7]) for line in text[:first] if line.startswith("line "))
    words = sum(int(line.split()[7]) for line in text[first:last] if line.startswith("line "))
    kept = text[:first] + text[last:]
    renumbered, number = [], 0
    for line in kept:
        if line.startswith("frame "):
            parts = line.split()
            parts[1] = str(number)
            number += 1
            line = " ".join(parts)
        if line.startswith("end frames"):
            line = f"end frames {number}"
        renumbered.append(line)
    (run / "port2.txt").write_text("\n".join(renumbered) + "\n")
    np.concatenate([data[:words_before], data[words_before + words:]]).astype("<u2").tofile(run / "port2.bin")


def junk_line(run):
    with open(run / "port3.txt", "r+") as handle:
        lines = handle.read().splitlines()
        lines.insert(len(lines) // 2, "line 0 cycle x")
        handle.seek(0)
        handle.write("\n".join(lines) + "\n")
        handle.truncate()


def missing_file(run):
    (run / "port1.bin").unlink()


def truncated(run):
    lines = (run / "port0.txt").read_text().splitlines()
    (run / "port0.txt").write_text("\n".join(lines[:-1]) + "\n")


def host_value(run):
    text = (run / "host.txt").read_text().replace("label id driven 1 values 0x5348", "label id driven 1 values 0x5358")
    (run / "host.txt").write_text(text)


def counter_value(run):
    text = (run / "host.txt").read_text()
    text = re.sub(r"(label err_code0 driven 1 values) 0x([0-9a-f]{4})",
                  lambda m: f"{m.group(1)} 0x{int(m.group(2), 16) + 1:04x}", text)
    (run / "host.txt").write_text(text)


def reset_outcome(run):
    text = (run / "host.txt").read_text()
    text = re.sub(r"label rst0_first driven 1 values 0x[0-9a-f]{4}", "label rst0_first driven 1 values 0x0000", text)
    text = re.sub(r"label rst0_first_error driven 1 values 0x[0-9a-f]{4}",
                  "label rst0_first_error driven 1 values 0x0000", text)
    (run / "host.txt").write_text(text)


def shift_frame(run):
    """Move one frame three slots earlier, as if the port had run ahead."""
    frame = _compared_frame(run, 3)
    lines, current = [], -1
    for line in (run / "port3.txt").read_text().splitlines():
        parts = line.split()
        if parts[0] == "frame":
            current = int(parts[1])
        if current == frame and parts[0] in ("frame", "line"):
            parts[5] = f"{float(parts[5]) - 3 * bench.SLOT_PS:.1f}"
            line = " ".join(parts)
        lines.append(line)
    (run / "port3.txt").write_text("\n".join(lines) + "\n")


def powerup_pixel(run):
    _flip(run, 0, 0, 2, 7, 1)


def paused_row(run):
    """A pixel error in the row whose S line held a clock pause defeats the column search."""
    frames = [int(line.split()[1]) for line in (run / "port2.txt").read_text().splitlines()
              if line.startswith("frame ") and " state ok live 1 " in line]
    _flip(run, 2, frames[1], 6, 600, 1 << 3)


def written_back(run):
    text = (run / "host.txt").read_text()
    text = re.sub(r"label rst0_write_error driven 1 values 0x[0-9a-f]{4}",
                  "label rst0_write_error driven 1 values 0x0001", text)
    text = re.sub(r"label rst0_write_back driven 1 values 0x[0-9a-f]{4}",
                  "label rst0_write_back driven 1 values 0x0bcd", text)
    (run / "host.txt").write_text(text)


def refused_write_landed(run):
    text = re.sub(r"label rst0_write_back driven 1 values 0x[0-9a-f]{4}",
                  "label rst0_write_back driven 1 values 0x0abc", (run / "host.txt").read_text())
    (run / "host.txt").write_text(text)


def no_reset_window(run):
    lines = [line for line in (run / "summary.txt").read_text().splitlines() if "reset_window" not in line]
    (run / "summary.txt").write_text("\n".join(lines) + "\n")


def release_digests(run, change):
    """Point the run at a copy of the release 1.0 frames, changed by `change`."""
    description = json.loads((run / "run.json").read_text())
    copy = run / "release_frames.txt"
    copy.write_text(change(Path(description["release_frames"]).read_text()))
    description["release_frames"] = str(copy)
    (run / "run.json").write_text(json.dumps(description))


def release_stream(run):
    release_digests(run, lambda text: re.sub(r"(sensor ci_a 0 .* stream )([0-9a-f])", lambda m: m.group(1) + (
        "0" if m.group(2) != "0" else "1"), text))


def release_frame_missing(run):
    release_digests(run, lambda text: re.sub(r"(frame ci_a 3 \d+ start )(\S+)", lambda m: m.group(1) + str(
        float(m.group(2)) + 2 * bench.link.SLOT_WORDS), text, count=1))


def noise_changes(run, change):
    """Apply `change` to the parameter changes of the noise channel (port 2) of run ci_k."""
    description = json.loads((run / "run.json").read_text())
    description["sensors"][2]["param_changes"] = change(description["sensors"][2]["param_changes"])
    (run / "run.json").write_text(json.dumps(description))


def noise_default(run):
    noise_changes(run, lambda changes: [dict(c, params={"noise": {}}) if "noise" in c["params"] else c
                                        for c in changes])


def noise_other(run):
    noise_changes(run, lambda changes: [dict(c, params={"noise": {"k": 2}}) if "noise" in c["params"] else c
                                        for c in changes])


def motion_kept(run):
    noise_changes(run, lambda changes: [c for c in changes if c["params"] != {"motion": 0}])


def headlight_case(run):
    """Port 1 checked as if it ran the moving scene, which never saturates S."""
    description = json.loads((run / "run.json").read_text())
    description["sensors"][1]["case_dir"] = description["sensors"][0]["case_dir"]
    (run / "run.json").write_text(json.dumps(description))


def model_crash(run):
    description = json.loads((run / "run.json").read_text())
    description["sensors"][2]["case_dir"] = str(run / "no_such_case")
    (run / "run.json").write_text(json.dumps(description))


CAPTURE_FAULTS = [
    ("pixel_bit", flip_pixel, "pixels differ"),
    ("status_bit", flip_status, "status line: .*corrected codes model"),
    ("missing_frame", drop_frame, "missing from the capture"),
    ("unparsed_line", junk_line, "cannot parse"),
    ("missing_capture", missing_file, "capture file missing"),
    ("truncated_capture", truncated, "truncated"),
    ("register_value", host_value, "read id"),
    ("counter_value", counter_value, "read err_code0"),
    ("model_crash", model_crash, "check crashed"),
    ("shifted_frame", shift_frame, "matches no model frame"),
    ("powerup_pixel", powerup_pixel, "pixels are not black"),
    ("paused_row", paused_row, "matches no substitution column"),
    ("release_pixel", flip_pixel, r"port 0: release 1.0 frame \d+ \(sensor\): image differs"),
    ("release_stream", release_stream, "differs from the one the release 1.0 frames were made from"),
    ("release_frame", release_frame_missing, r"port 3: release 1.0 frame \d+ \(\w+\) is not captured whole"),
]

# Faults that need run ci_k, with the noise table and MOTION commits on port 2
MOTION_FAULTS = [
    ("noise_invisible", noise_default, r"port 2: the change of \['noise'\] leaves model frame \d+ as it was"),
    ("noise_table", noise_other, r"port 2: model frame A[2-6] \(sensor\): \d+ pixels differ"),
    ("motion_off", motion_kept, r"port 2: model frame A5 \(sensor\): \d+ pixels differ"),
    ("headlight_case", headlight_case, "port 1: no pixel of the case falls back past a saturated S exposure"),
]

# Faults that need the run with the resets
RESET_FAULTS = [
    ("reset_outcome", reset_outcome, "outcome is neither refused nor served"),
    ("reset_write", written_back, "write after the reset of channel 0: read back"),
    ("refused_write", refused_write_landed, "a refused write got through"),
    ("reset_window", no_reset_window, "outside a reset window"),
]


def _height(run):
    return json.loads((run / "run.json").read_text())["height"]


def _frames(run, port):
    """(first, end) text line ranges of each frame of a port index."""
    text = (run / f"port{port}.txt").read_text().splitlines()
    starts = [i for i, line in enumerate(text) if line.startswith("frame ")]
    ends = starts[1:] + [len(text) - 1]
    return list(zip(starts, ends))


def _compared_frame(run, port):
    """Index of the last complete live frame of a port."""
    text = (run / f"port{port}.txt").read_text().splitlines()
    candidates = [int(line.split()[1]) for line in text
                  if line.startswith("frame ") and " state ok live 1 " in line]
    if not candidates:
        raise RuntimeError(f"port {port} has no complete live frame to plant a fault in")
    return candidates[-1]


def _flip(run, port, frame, row, column, mask):
    text = (run / f"port{port}.txt").read_text().splitlines()
    offset, current = 0, -1
    for line in text:
        if line.startswith("frame "):
            current = int(line.split()[1])
            line_index = 0
        elif line.startswith("line "):
            length = int(line.split()[7])
            if current == frame and line_index == row:
                data = np.fromfile(run / f"port{port}.bin", dtype="<u2")
                data[offset + column] ^= mask
                data.tofile(run / f"port{port}.bin")
                return
            offset += length
            line_index += 1
    raise RuntimeError(f"port {port} frame {frame} row {row} not found")


def check(run_dir):
    result = subprocess.run([sys.executable, str(HERE / "check.py"), str(run_dir)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def new_failure(report, unplanted, expected):
    """The first line of a report that matches the expected failure and is not in the report
    of the unplanted run, or None. The run need not pass, but a failure it shows already
    proves nothing."""
    before = set(unplanted.splitlines())
    for line in report.splitlines():
        if re.search(expected, line) and line not in before:
            return line.strip()[:200]
    return None


def capture_plants(base, faults):
    """Each fault must add its own failure to the checker's report of the run."""
    outcomes = []
    if not (base / "summary.txt").exists():
        return [(name, False, f"no finished run in {base}") for name, _, _ in faults]
    _, unplanted = check(base)
    for name, apply, expected in faults:
        copy = PLANTS / "capture" / name
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(base, copy)
        (copy / "report.txt").unlink(missing_ok=True)
        apply(copy)
        code, report = check(copy)
        line = new_failure(report, unplanted, expected)
        outcomes.append((name, code != 0 and line is not None, line or "expected failure not reported"))
    return outcomes


def rtl_plants(names, run, jobs, source):
    """Each fault in a copy of the RTL must add its own failure to the run's report."""
    outcomes = []
    selected = [p if len(p) == 6 else (*p, run) for p in RTL_FAULTS if not names or p[0] in names]
    unplanted = {}
    for name in sorted({p[5] for p in selected}):
        result = subprocess.run([sys.executable, str(HERE / "run.py"), "--suite", "ci", "--only", name, "--rtl",
                                 str(source), "--tag", "plant_base", "--jobs", "2"], capture_output=True, text=True)
        unplanted[name] = result.stdout
    commands = []
    for name, path, text, replacement, expected, plant_run in selected:
        folder = PLANTS / "rtl" / name
        if folder.exists():
            shutil.rmtree(folder)
        shutil.copytree(source, folder)
        original = (folder / path).read_text()
        if original.count(text) != 1:
            outcomes.append((name, False, f"{path}: the planted text occurs {original.count(text)} times"))
            continue
        (folder / path).write_text(original.replace(text, replacement))
        commands.append((name, expected, unplanted[plant_run],
                         [sys.executable, str(HERE / "run.py"), "--suite", "ci", "--only", plant_run, "--rtl",
                          str(folder), "--tag", f"plant_{name}", "--jobs", "2"]))
    # Each run writes into a file of its own, because a full-size run prints more than a pipe
    # holds and would block until it was read.
    running = []
    for name, expected, before, command in commands:
        while len(running) >= jobs:
            running = _reap(running, outcomes)
        log = (PLANTS / "rtl" / f"{name}.log").open("w+")
        running.append((name, expected, before, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                                                  text=True), log))
    while running:
        running = _reap(running, outcomes)
    return outcomes


def _reap(running, outcomes):
    time.sleep(2)
    still = []
    for name, expected, unplanted, process, log in running:
        if process.poll() is None:
            still.append((name, expected, unplanted, process, log))
            continue
        log.seek(0)
        report = log.read()
        log.close()
        line = new_failure(report, unplanted, expected)
        outcomes.append((name, process.returncode != 0 and line is not None, line or "expected failure not reported"))
    return still


def tool_plants(run):
    outcomes = []
    empty = PLANTS / "empty_path"
    empty.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, PATH=str(empty))
    if shutil.which("verilator", path=env["PATH"]):
        outcomes.append(("no_verilator", False, "cannot hide verilator"))
    else:
        result = subprocess.run([sys.executable, str(HERE / "run.py"), "--suite", "ci", "--only", run, "--tag",
                                 "plant_no_verilator"], capture_output=True, text=True, env=env)
        outcomes.append(("no_verilator", result.returncode != 0 and "not on PATH" in result.stdout,
                         _first_failure(result.stdout, "not on PATH")))
    result = subprocess.run([sys.executable, str(HERE / "run.py"), "--suite", "ci", "--only", run, "--tag",
                             "plant_timeout", "--timeout", "3"], capture_output=True, text=True)
    outcomes.append(("timeout", result.returncode != 0 and "timed out" in result.stdout,
                     _first_failure(result.stdout, "timed out")))
    return outcomes


def model_base(name):
    run = next(r for r in SUITES["ci"] if r["name"] == name)
    out = PLANTS / "model_base" / name
    if out.exists():
        shutil.rmtree(out)
    plan(run, out, 1)
    model_capture.write(out)
    return out


def host_plant(base):
    """Rerun the harness with a host operation after the end of the simulation."""
    copy = PLANTS / "harness" / "host_late"
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    config = (base / "harness.cfg").read_text().splitlines()
    end = float(next(line.split()[1] for line in config if line.startswith("end_ps ")))
    config = [f"out {copy}" if line.startswith("out ") else line for line in config]
    config.append(f"host {end + 1e6:.1f} read 0x0000 1 late")
    (copy / "harness.cfg").write_text("\n".join(config) + "\n")
    shutil.copy(base / "run.json", copy / "run.json")
    binary = next(iter(sorted(bench.BUILD.glob(f"obj_{base.parent.name}_*/harness"))), None)
    if binary is None:
        return [("host_late", False, f"no build of the core behind {base}")]
    subprocess.run([str(binary), str(copy / "harness.cfg")], capture_output=True, cwd=bench.ROOT)
    code, report = check(copy)
    expected = r"host ops \d+ of \d+ contention \d+ FAIL"
    return [("host_late", code != 0 and re.search(expected, report) is not None, _first_failure(report, expected))]


def _first_failure(report, expected):
    for line in report.splitlines():
        if re.search(expected, line):
            return line.strip()[:200]
    return "expected failure not reported"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", type=Path, help="a finished run to plant capture faults in "
                        "(default: run ci_a as a core matching the model would give it)")
    parser.add_argument("--reset-base", type=Path, default=bench.BUILD / "runs" / "rtl" / "ci_c",
                        help="a finished, passing run with the channel reset")
    parser.add_argument("--motion-base", type=Path, default=bench.BUILD / "runs" / "rtl" / "ci_k",
                        help="a finished, passing run ci_k")
    parser.add_argument("--host-base", type=Path, default=bench.BUILD / "runs" / "rtl" / "ci_a",
                        help="a finished run whose harness is run again with a late host operation")
    parser.add_argument("--run", default="ci_a", help="CI run used for RTL and tool plants")
    parser.add_argument("--rtl", nargs="*", help="RTL plants to run (default all)")
    parser.add_argument("--skip-rtl", action="store_true")
    parser.add_argument("--rtl-source", type=Path, default=bench.RTL, help="RTL folder the faults are planted in")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args(argv)

    # Capture faults go into a run that passes whatever state the RTL is in, so the
    # default base is made from the model.
    base = args.base or model_base(args.run)
    outcomes = capture_plants(base, CAPTURE_FAULTS)
    outcomes += capture_plants(args.reset_base, RESET_FAULTS)
    outcomes += capture_plants(args.motion_base, MOTION_FAULTS)
    outcomes += tool_plants(args.run)
    outcomes += host_plant(args.host_base)
    if not args.skip_rtl:
        outcomes += rtl_plants(args.rtl, args.run, args.jobs, args.rtl_source)
    for name, caught, line in outcomes:
        print(f"{'caught' if caught else 'MISSED'}  {name:18s} {line}")
    missed = [name for name, caught, _ in outcomes if not caught]
    print(f"planted faults: {len(outcomes) - len(missed)} of {len(outcomes)} caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
