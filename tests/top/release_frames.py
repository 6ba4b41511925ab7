#!/usr/bin/env python3
"""Digests of the release 1.0 output frames of the CI sensors that run with the motion check off."""

import argparse
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path

import numpy as np

import bench
from bench import PIX_PS, SLOT_PS, WORD_PS, link

HERE = Path(__file__).resolve().parent
DIGESTS = HERE / "release_1.0_frames.txt"
# The release 1.0 RTL is that of this commit, and its model is the one the RTL matched.
RELEASE = "31ed2b32816ba29574cd47e1e622e677c935fe05"
MATCH_SLOTS = 0.5
# status words that depend on what the port sent before the stream: frame number and loss count
RUN_WORDS = (0, 1, 9)


class DigestError(ValueError):
    pass


def stream_digest(case_dir):
    """Digest of the lane words and the clock pauses, everything of a case the model reads."""
    digest = hashlib.sha256(Path(case_dir, "stream.bin").read_bytes())
    meta = json.loads(Path(case_dir, "stream.json").read_text())
    digest.update(json.dumps(meta.get("pauses", []), sort_keys=True).encode())
    return digest.hexdigest()[:32]


def image_digest(rows):
    digest = hashlib.sha256()
    for row in rows:
        digest.update(np.asarray(row, "<u2").tobytes())
    return digest.hexdigest()[:32]


def status_digest(status):
    status = np.array(status, np.int64)
    for word in RUN_WORDS:
        status[word] = 0
    return hashlib.sha256(status.astype("<u2").tobytes()).hexdigest()[:32]


def frame_entry(frame, meta, height):
    status = frame[height]
    return {"start": float(meta["start_time"]), "kind": meta["kind"],
            "number": int(status[0]) | int(status[1]) << 12, "losses": int(status[9]),
            "image": image_digest(frame[:height]), "status": status_digest(status)}


# digest file
def read_digests(path=DIGESTS):
    """{(run, port): sensor entry with its frames} of a digest file."""
    path = Path(path)
    if not path.exists():
        raise DigestError(f"{path} does not exist")
    sensors = {}
    for number, text in enumerate(path.read_text().splitlines(), start=1):
        if not text or text.startswith("#"):
            continue
        parts = text.split()
        try:
            if parts[0] == "sensor":
                fields = dict(zip(parts[3::2], parts[4::2]))
                sensors[(parts[1], int(parts[2]))] = {
                    "case": fields["case"], "seed": fields["seed"], "drift": float(fields["drift"]),
                    "stream": fields["stream"], "count": int(fields["frames"]), "frames": []}
            elif parts[0] == "frame":
                fields = dict(zip(parts[4::2], parts[5::2]))
                entry = sensors[(parts[1], int(parts[2]))]
                if int(parts[3]) != len(entry["frames"]):
                    raise DigestError(f"{path}:{number}: frame {parts[3]} out of order")
                entry["frames"].append({"start": float(fields["start"]), "kind": fields["kind"],
                                        "number": int(fields["number"]), "losses": int(fields["losses"]),
                                        "image": fields["image"], "status": fields["status"]})
            else:
                raise DigestError(f"{path}:{number}: cannot parse {text[:60]!r}")
        except (KeyError, IndexError, ValueError) as error:
            if isinstance(error, DigestError):
                raise
            raise DigestError(f"{path}:{number}: cannot parse {text[:60]!r}") from error
    for (run, port), entry in sensors.items():
        if len(entry["frames"]) != entry["count"]:
            raise DigestError(f"{path}: {run} port {port} lists {len(entry['frames'])} of {entry['count']} frames")
    return sensors


def digest_lines(run, port, spec, case_dir, frames, metadata, height):
    seed = spec.get("seed", "-")
    lines = [f"sensor {run} {port} case {Path(spec['case']).stem} seed {seed} drift {float(spec['drift']):g} "
             f"stream {stream_digest(case_dir)} frames {len(frames)}"]
    for index, (frame, meta) in enumerate(zip(frames, metadata)):
        entry = frame_entry(frame, meta, height)
        lines.append(f"frame {run} {port} {index} start {entry['start']!r} kind {entry['kind']} "
                     f"number {entry['number']} losses {entry['losses']} image {entry['image']} "
                     f"status {entry['status']}")
    return lines


# comparison with a capture
def compare(entry, captured, sensor, t0, powerup, height):
    """Failures of the captured frames of one port against the release 1.0 frames, and the
    number of frames found equal. `powerup` is the number of frames and losses that the port
    sent before the stream, which shift the frame number and the loss count."""
    failures = []
    if Path(sensor["case"]).stem != entry["case"] or abs(float(sensor["drift"]) - entry["drift"]) > 1e-9:
        failures.append(f"the sensor ({Path(sensor['case']).stem}, {sensor['drift']:g} ppm) is not the one of "
                        f"the release 1.0 frames ({entry['case']}, {entry['drift']:g} ppm)")
        return failures, 0
    if sensor.get("registers") or sensor.get("param_changes"):
        failures.append("the sensor has register changes, so it cannot run as release 1.0")
        return failures, 0
    stream = stream_digest(sensor["case_dir"])
    if stream != entry["stream"]:
        failures.append(f"the stream ({stream}) differs from the one the release 1.0 frames were made from "
                        f"({entry['stream']}); the scene generator or the case changed")
        return failures, 0
    offset_number, offset_losses = powerup
    equal = 0
    for index, want in enumerate(entry["frames"]):
        start = t0 + want["start"] * WORD_PS + 5 * SLOT_PS + sensor["offset"] * PIX_PS
        found = [f for f in captured if f.line_ps and abs(f.line_ps[0] - start) < MATCH_SLOTS * SLOT_PS]
        where = f"release 1.0 frame {index} ({want['kind']})"
        if len(found) != 1 or found[0].state != "ok" or len(found[0].lines) != height + 1:
            failures.append(f"{where} is not captured whole")
            continue
        lines = found[0].lines
        if any(len(line) != link.WIDTH for line in lines):
            failures.append(f"{where}: a captured line is not {link.WIDTH} words long")
            continue
        status = lines[height]
        parts = []
        if image_digest(lines[:height]) != want["image"]:
            parts.append("image differs")
        if status_digest(status) != want["status"]:
            parts.append("status line differs")
        number = (int(status[0]) | int(status[1]) << 12) - offset_number
        if number != want["number"]:
            parts.append(f"frame number {number} after power-up, release 1.0 {want['number']}")
        if min(want["losses"] + offset_losses, 4095) != int(status[9]):
            parts.append(f"loss count {int(status[9])}, release 1.0 {want['losses']} plus {offset_losses}")
        if parts:
            failures.append(f"{where}: " + ", ".join(parts))
        else:
            equal += 1
    return failures, equal


# generation with the release 1.0 model
def marked_sensors():
    from suites import SUITES
    for run in SUITES["ci"]:
        for port, spec in enumerate(run["sensors"]):
            if spec.get("release_frames"):
                yield run["name"], port, spec


def render_all():
    """Lines of the digest file, rendered by whatever model bench imported."""
    import run as top
    lines = []
    for name, port, spec in marked_sensors():
        if spec.get("registers") or spec.get("events"):
            raise DigestError(f"{name} port {port}: a sensor compared with release 1.0 takes no register or event")
        if "drift" not in spec:
            raise DigestError(f"{name} port {port}: give the drift, so the digest does not hang on a case default")
        case_dir, meta = bench.generate_case(top.derived_case(spec))
        model = bench.Model(case_dir, spec["drift"])
        frames, metadata = model.render()
        lines += digest_lines(name, port, spec, case_dir, frames, metadata, int(meta["height"]))
        print(f"{name} port {port} {Path(spec['case']).stem}: {len(frames)} frames", file=sys.stderr)
    return lines


def export(commit, folder):
    """The model folder of a commit, unpacked once into the build folder."""
    model = folder / "model"
    if (folder / "commit").exists() and (folder / "commit").read_text().strip() == commit and model.is_dir():
        return model
    folder.mkdir(parents=True, exist_ok=True)
    archive = subprocess.run(["git", "archive", commit, "model"], cwd=bench.ROOT, capture_output=True)
    if archive.returncode != 0:
        raise DigestError(f"git archive {commit}: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", str(folder)], input=archive.stdout, check=True)
    (folder / "commit").write_text(commit + "\n")
    return model


def generate(commit):
    folder = bench.BUILD / "release_frames"
    model = export(commit, folder / "tree")
    # The release model and its own scene generator go into a process of their own, with
    # their own case folder, so that no rendering of the current tree is reused.
    env = dict(os.environ, SPUME_TB_MODEL=str(model), SPUME_TB_BUILD=str(folder / "build"))
    result = subprocess.run([sys.executable, str(Path(__file__).resolve()), "--render"], env=env,
                            capture_output=True, text=True)
    sys.stderr.write(result.stderr)
    if result.returncode != 0:
        raise DigestError("rendering with the release 1.0 model failed")
    return [f"# generated by tests/top/release_frames.py from the model of commit {commit[:7]} (release 1.0)",
            "# start is in stream word times; image and status are the first 128 bits of the sha256 of rows",
            "# 0 to H - 1 and of the status line with words 0, 1 and 9 cleared"] + result.stdout.splitlines()


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--commit", default=RELEASE, help="commit whose model gives the frames")
    parser.add_argument("--output", type=Path, default=DIGESTS)
    parser.add_argument("--check", action="store_true", help="fail unless the committed file is what the release model gives")
    parser.add_argument("--render", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args(argv)
    try:
        if args.render:
            print("\n".join(render_all()))
            return 0
        text = "\n".join(generate(args.commit)) + "\n"
        if args.check:
            same = args.output.exists() and args.output.read_text() == text
            print(f"{args.output}: {'up to date' if same else 'differs from the release model'}")
            return 0 if same else 1
        args.output.write_text(text)
        print(f"{args.output}: {len(read_digests(args.output))} sensors")
    except (DigestError, bench.BenchError, OSError, subprocess.CalledProcessError) as error:
        print(f"release frames: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
