"""Sweep of the sensor clock's return phase over a full-size frame, in the channel model."""

import argparse
import json
import multiprocessing
import sys
import time
from dataclasses import asdict, dataclass
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]

HEIGHT = 720
FRAME_ROWS = 750
SLOT = 825
STREAM_FRAMES = 3
LEAD_ROWS = 4

# Qualification is the clock monitor's six good windows at the latest measured figure, counted in
# sensor words, and alignment takes up to two lines. The model aligns on the first line that
# starts after its own qualification time, which is up to one line later, so it is given the
# second line.
QUALIFY_US = 125.0
LINE_US = 275 / 37.125
MODEL_QUALIFY_US = QUALIFY_US + LINE_US
SLOT_US = 1e6 * 2200 / 99e6
Q_SLOTS = (QUALIFY_US + 2 * LINE_US) / SLOT_US

# statement of work: two frames; specification: q + 1,475 slots to S(0), five more to line 0
TWO_FRAMES = 2 * FRAME_ROWS
DERIVED_LIMIT = Q_SLOTS + 1475 + 5

# LINE_OFFSET may hold up to 600 pix cycles, 1,650 to a slot
LINE_OFFSET_SLOTS = 600 / 1650

SENSOR_STEPS = 15
BISECTIONS = 13


def load_model(path=None):
    """Import the channel model from the tree or from a planted copy of model/."""
    folder = Path(path or ROOT / "model").resolve()
    sys.path.insert(0, str(folder))
    from spume import channel, link, scene
    if Path(channel.__file__).resolve().parents[1] != folder:
        raise RuntimeError(f"spume is already imported from {channel.__file__}, not from {folder}")
    return channel, link, scene


@dataclass
class Return:
    drift_ppm: float
    stop_word: int
    pause_words: float
    return_phase: float
    sensor_phase: float
    black_frames: int
    first_line: float
    live_frame: int


class Sweep:
    """One full-size stream of flat lines, stopped once at a chosen word for a chosen time."""

    def __init__(self, model=None, drift_ppm=0.0):
        self.channel, self.link, scene = load_model(model)
        self.drift = float(drift_ppm)
        self.scale = 1.0 + 1e-6 * self.drift
        case = scene._merge(scene.DEFAULTS, {"name": "return_sweep", "height": HEIGHT, "frame_rows": FRAME_ROWS,
                                             "frames": STREAM_FRAMES, "lead_rows": LEAD_ROWS})
        scene.check_case(case)
        order = scene.schedule(case)
        codes = np.broadcast_to(np.full(self.link.WIDTH, 0x200, np.uint16),
                                (STREAM_FRAMES + 1, 3, HEIGHT, self.link.WIDTH))
        self.words, starts = scene.render_lines(case, codes, order)
        frame_starts = (order[:, 1] == self.link.EXPOSURE_S) & (order[:, 3] == 0)
        self.s0_words = starts[frame_starts]

    def run(self, sensor_phase, return_phase):
        """Stop the clock in frame 0 so that it returns `sensor_phase` slots before the sensor's
        next S(0) and `return_phase` slots after the start of a black frame."""
        s0, s1 = self.s0_words[0], self.s0_words[1]
        stop = int(round(s1 - sensor_phase * SLOT * self.scale))
        stop = min(max(stop, s0 + SLOT), s1 - 1)
        target = s0 / self.scale + (2 * FRAME_ROWS + return_phase) * SLOT
        result = self.measure(stop, target - stop / self.scale)

        # With drift the black frames keep the sensor's last tick but run at the nominal period,
        # so the return is moved once onto the requested phase.
        error = (result.return_phase - return_phase + FRAME_ROWS / 2) % FRAME_ROWS - FRAME_ROWS / 2
        if abs(error) > 0.02:
            result = self.measure(stop, result.pause_words - error * SLOT)
        return result

    def measure(self, stop, pause):
        qualify = round(MODEL_QUALIFY_US * self.channel.WORDS_PER_MICROSECOND)
        model = self.channel.Channel({"active_rows": HEIGHT, "frame_rows": FRAME_ROWS}, qualify_words=qualify)
        lines, loss, end = model.decode(self.words, [(stop, pause)], self.drift)
        records, _, _ = model.sequence(lines, loss, end)
        records = sorted(records, key=lambda record: record.start)
        back = stop / self.scale + pause

        # the black frame that runs when the clock returns
        sent = [r for r in records if r.output and r.start <= back]
        if not sent or sent[-1].live or not any(r.loss_time is not None for r in records):
            raise RuntimeError(f"stop at word {stop} for {pause:.0f} word times made no black frame")
        running = sent[-1]
        black = sum(1 for r in records if r.output and not r.live and r.start > back)

        # next S(0) of the sensor after the return, from the stream itself
        following = self.s0_words[self.s0_words >= stop]
        sensor = (following[0] / self.scale + pause - back) / SLOT

        live = [r for r in records if r.live and r.start > back]
        if not live:
            first_line = np.inf
            frame = -1
        else:
            first = live[0]
            pass_five = first.rows[5][3]
            if pass_five is None:
                raise RuntimeError(f"stop at word {stop}: S(5) of the first live frame was not accepted")
            first_line = (lines.time[pass_five] - back) / SLOT
            frame = int(np.searchsorted(self.s0_words / self.scale + pause, first.start - 1))
        return Return(self.drift, int(stop), float(pause), float((back - running.start) / SLOT), float(sensor),
                      black, float(first_line), frame)

    def latest(self, return_phase, steps=SENSOR_STEPS, bisections=BISECTIONS):
        """Return the latest first live line over the sensor phases, for one return phase.

        The first live line grows with the sensor phase and falls by a frame where the sensor's
        S(0) leaves the black frame's pass H + 5, so a coarse grid finds the step and a
        bisection closes in on its high side.
        """
        grid = [1.0] + [FRAME_ROWS * (j + 0.5) / steps for j in range(steps)] + [FRAME_ROWS - 1.0]
        results = [self.run(phase, return_phase) for phase in grid]
        top = max(range(len(grid)), key=lambda j: results[j].first_line)
        best = results[top]
        if not np.isfinite(best.first_line):
            return best
        for side in (top - 1, top + 1):
            if not 0 <= side < len(grid) or best.first_line - results[side].first_line < FRAME_ROWS / 2:
                continue
            high, low = grid[top], grid[side]
            for _ in range(bisections):
                middle = (high + low) / 2
                result = self.run(middle, return_phase)
                if result.first_line - best.first_line > -FRAME_ROWS / 2:
                    high = middle
                    best = max(best, result, key=lambda r: r.first_line)
                else:
                    low = middle
        return best


_sweeps = {}
_model = None


def _start(model):
    global _model
    _model = model


def _latest(task):
    drift, return_phase = task
    if drift not in _sweeps:
        _sweeps[drift] = Sweep(_model, drift)
    return _sweeps[drift].latest(return_phase)


def sweep(phases, model=None, drift_ppm=0.0, jobs=4):
    return run_tasks([(drift_ppm, phase) for phase in phases], model, jobs)


def run_tasks(tasks, model=None, jobs=4):
    tasks = [(float(drift), float(phase)) for drift, phase in tasks]
    with multiprocessing.get_context("fork").Pool(jobs, _start, (model,)) as pool:
        return pool.map(_latest, tasks, chunksize=1)


def refine(results, model=None, drift_ppm=0.0, jobs=4, rounds=3):
    """Add return phases between the latest phase and its earlier neighbour, where the latest
    first line jumps up, until the step is narrower than 0.02 slot."""
    results = sorted(results, key=lambda r: r.return_phase)
    for _ in range(rounds):
        top = max(range(len(results)), key=lambda j: results[j].first_line)
        low = results[top - 1].return_phase if top else results[-1].return_phase - FRAME_ROWS
        high = results[top].return_phase
        if high - low < 0.02:
            break
        phases = list(np.linspace(low, high, 2 * jobs + 2)[1:-1] % FRAME_ROWS)
        results = sorted(results + sweep(phases, model, drift_ppm, jobs), key=lambda r: r.return_phase)
    return results


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 tests/model/return_sweep.py")
    parser.add_argument("--phases", type=int, default=50, help="return phases over one frame")
    parser.add_argument("--drift", type=float, nargs="*", default=[], help="extra drifts (ppm) for the latest phase")
    parser.add_argument("--model", type=Path, help="folder that holds the spume package, model/ by default")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "return-sweep" / "sweep.json")
    args = parser.parse_args(argv)

    began = time.time()
    phases = [FRAME_ROWS * j / args.phases for j in range(args.phases)]
    results = refine(sweep(phases, args.model, 0.0, args.jobs), args.model, 0.0, args.jobs)
    worst = max(results, key=lambda r: r.first_line)
    drifted = run_tasks([(ppm, worst.return_phase) for ppm in args.drift], args.model, args.jobs)
    elapsed = time.time() - began

    print(f"{'return phase':>12} {'sensor phase':>12} {'first line':>10} {'to 1,500':>9} {'to q + 1,480':>12}")
    for r in results:
        print(f"{r.return_phase:12.2f} {r.sensor_phase:12.2f} {r.first_line:10.2f} "
              f"{TWO_FRAMES - LINE_OFFSET_SLOTS - r.first_line:9.2f} {DERIVED_LIMIT - r.first_line:12.2f}")
    for r in drifted:
        print(f"drift {r.drift_ppm:+.0f} ppm: return phase {r.return_phase:.2f}, first line {r.first_line:.2f}")
    print(f"latest: return phase {worst.return_phase:.2f} slots, sensor phase {worst.sensor_phase:.2f}, "
          f"first line {worst.first_line:.2f} slots after the return; q = {Q_SLOTS:.2f}, "
          f"limits {TWO_FRAMES} - {LINE_OFFSET_SLOTS:.2f} and {DERIVED_LIMIT:.2f}; {elapsed:.0f} s")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps({"q_slots": Q_SLOTS, "derived_limit": DERIVED_LIMIT, "seconds": elapsed,
                                    "results": [asdict(r) for r in results],
                                    "drift": [asdict(r) for r in drifted]}, indent=1) + "\n")
    failures = late(results) + late(drifted, derived=False)
    for failure in failures:
        print(f"FAIL: {failure}", file=sys.stderr)
    return 1 if failures else 0


def late(results, two_frames=TWO_FRAMES, derived=True):
    """Return what breaks the limits: two frames with the largest line offset, and the
    specification's q + 1,480 slots at the nominal rate."""
    failures = []
    for r in results:
        where = f"return phase {r.return_phase:.2f}, sensor phase {r.sensor_phase:.2f}, drift {r.drift_ppm:+.0f} ppm"
        if not r.first_line + LINE_OFFSET_SLOTS <= two_frames:
            failures.append(f"{where}: first live line {r.first_line:.2f} + {LINE_OFFSET_SLOTS:.2f} slots "
                            f"after the return, limit {two_frames}")
        if derived and not r.first_line <= DERIVED_LIMIT:
            failures.append(f"{where}: first live line {r.first_line:.2f} slots after the return, "
                            f"derivation {DERIVED_LIMIT:.2f}")
    return failures


if __name__ == "__main__":
    sys.exit(main())
