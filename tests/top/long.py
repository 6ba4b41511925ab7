#!/usr/bin/env python3
"""Full-length top-level runs: four drifting sensors for two seconds of sensor time, every frame checked."""

import argparse
import concurrent.futures
import json
import math
import shutil
import sys
import time
from pathlib import Path
from unittest import mock

import bench
import check
import run as top
from bench import PIX_PS, BenchError, link, scene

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


# trial length
def shortened(run, frames):
    """The run with every case cut to `frames` frames and its events moved in proportion."""
    result = dict(run, sensors=[])
    folder = bench.BUILD / "cases_derived"
    folder.mkdir(parents=True, exist_ok=True)
    for spec in run["sensors"]:
        path = Path(spec["case"]).resolve()
        case = scene.load_case(path)
        scale = lambda frame: int(frame) * frames // case["frames"]
        place = lambda event: max(0, min(scale(event["frame"]), frames - EVENT_FRAMES.get(event["kind"], 1)))
        derived = {"include": str(path), "frames": frames}
        pauses = case["timing"].get("pauses", [])
        if pauses:
            derived["timing"] = dict(case["timing"], pauses=[dict(p, frame=scale(p["frame"])) for p in pauses])
        target = folder / f"{path.stem}_frames{frames}.json"
        text = json.dumps(derived) + "\n"
        if not target.exists() or target.read_text() != text:
            target.write_text(text)
        events = [dict(e, frame=place(e)) if "frame" in e else dict(e) for e in spec.get("events", [])]
        result["sensors"].append(dict(spec, case=target, events=events))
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


# checks
class PortChecker(check.Checker):
    """check.py's checker with every run-level check and the comparison of one port only."""

    def __init__(self, run_dir, port):
        super().__init__(run_dir)
        self.port = port

    def check_port(self, n, sensor):
        if n == self.port:
            super().check_port(n, sensor)

    def finish(self):
        return not self.failures, ""


def check_port(run_dir, n, minimum=MIN_FRAMES):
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
            measures = measure(checker, n, checker.cfg["sensors"][n], minimum)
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


def measure(checker, n, sensor, minimum):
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

    write_table(checker.run_dir / f"long_port{n}.txt", table)
    for text in failures:
        checker.fail(text)
    return result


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
    parser.add_argument("--only", nargs="*", help="run names (long_clean, long_events)")
    parser.add_argument("--frames", type=int, help="cut every case to this many frames, for a trial")
    parser.add_argument("--rtl", type=Path, help="folder with spume_core.v and its modules (default rtl/)")
    parser.add_argument("--tag", default="long", help="build and output name")
    parser.add_argument("--seed", type=int, default=1)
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
    for i, run in enumerate(runs):
        out = root / run["name"]
        if args.check_only:
            planned.append(run)
            continue
        if out.exists():
            shutil.rmtree(out)
        begun = time.time()
        try:
            end = top.plan(run, out, args.seed + i)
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
            ports = [checkers.submit(check_port, out, n, args.frames or MIN_FRAMES)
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
