"""Shared pieces of the top-level testbench: build, streams, model runs and time conversion."""

import hashlib
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path(os.environ.get("SPUME_TB_BUILD", ROOT / "build" / "top_tb")).resolve()
HARNESS = ROOT / "sim" / "top" / "harness.cpp"
PROBE = ROOT / "sim" / "top" / "channel_probe.sv"
RTL = ROOT / "rtl"
# Another copy of the model can be checked against, as --rtl does for the core.
MODEL = Path(os.environ.get("SPUME_TB_MODEL", ROOT / "model")).resolve()
sys.path.insert(0, str(MODEL))

from spume import channel, fixed, link, scene, tables  # noqa: E402
from spume import run as model_run  # noqa: E402

# times in picoseconds
VCO_PS = 1e12 / 594e6
SYS_PS = 6 * VCO_PS
PIX_PS = 8 * VCO_PS
WORD_PS = 3e12 / 111.375e6
SLOT_PS = link.SLOT_WORDS * WORD_PS
QSPI_HALF_PS = 1e12 / 12e6 / 2

REG_ID, REG_VERSION, REG_STATUS, REG_IRQ_STATUS = 0x0000, 0x0001, 0x0002, 0x0003
REG_IRQ_ENABLE, REG_RESET_CTRL, REG_SCRATCH, REG_ACCESS_ERROR = 0x0004, 0x0005, 0x0006, 0x0007
# A model copy from before LANE_STATUS does not list it.
OFFSETS = dict(tables.CHANNEL_OFFSETS)
OFFSETS.setdefault("lane_status", 0x048)


class BenchError(RuntimeError):
    pass


def channel_address(n, name, index=0):
    return tables.channel_base(n) + OFFSETS[name] + index


# build
def dut_sources(variant_dir=None):
    """Return (top file, library folders) of the core to simulate."""
    rtl = Path(variant_dir).resolve() if variant_dir else RTL
    core = rtl / "spume_core.v"
    if not core.exists():
        raise BenchError(f"{core} does not exist; the core is not assembled")
    return core, [rtl] if rtl == RTL else [rtl, RTL]


def build(name, core, libraries, height, frame_rows, threads=1, log=None, jobs=None):
    """Verilate the harness around spume_core into build/top_tb/obj_NAME and return the binary."""
    if shutil.which("verilator") is None:
        raise BenchError("verilator is not on PATH")
    obj = BUILD / f"obj_{name}"
    binary = obj / "harness"
    files = [Path(core)] + [path for folder in libraries for path in sorted(Path(folder).glob("*.v"))]
    flags = ["-O2", f"-GACTIVE_ROWS_RESET={height}", f"-GFRAME_ROWS_RESET={frame_rows}",
             "--threads", str(threads)]
    digest = hashlib.sha256(" ".join(flags).encode())
    for path in files + [PROBE, HARNESS]:
        digest.update(path.name.encode())
        digest.update(path.read_bytes())
    stamp = obj / "inputs.sha"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return binary
    if obj.exists():
        shutil.rmtree(obj)
    obj.mkdir(parents=True)
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(jobs or os.cpu_count() or 4), "--Mdir", str(obj),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "spume_core", *flags,
               *[item for folder in libraries for item in ("-y", str(Path(folder).resolve()))], str(Path(core).resolve()), str(PROBE), str(HARNESS), "-o", "harness",
               "-CFLAGS", "-O2 -std=c++17", "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"]
    env = dict(os.environ)
    if shutil.which("ccache"):
        env["OBJCACHE"] = "ccache"
    with open(log or obj / "build.log", "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env, cwd=obj)
    if result.returncode != 0 or not binary.exists():
        raise BenchError(f"verilator build {name} failed, see {log or obj / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    return binary


# Builds that replace this one (netlist, coverage) have no probe bound in, and the netlist
# build binds the channel probe alone.
build.probe = True
build.snapshot_probe = True


# streams
def generate_case(case_path, out=None):
    """Render a case into build/top_tb/cases/NAME unless an up-to-date copy is there."""
    case_path = Path(case_path)
    out = Path(out or BUILD / "cases" / case_path.stem)
    try:
        meta = scene.build(case_path, out)
    except (scene.CaseError, KeyError, ValueError) as error:
        raise BenchError(f"{case_path}: {error}") from error
    return out, meta


def word_time(meta, drift, index):
    """Model time (nominal word times) of stream word `index`."""
    shift = sum(float(p["word_times"]) for p in meta.get("pauses", []) if int(p["at"]) <= index)
    return index / (1.0 + 1e-6 * drift) + shift


def disturbances(meta):
    """Word ranges touched by faults and pauses, as (first, last) pairs. Each range is
    stretched by two slots, because the receiver needs two preambles to align again."""
    spans = []
    for applied in meta.get("faults", []):
        for change in applied["changes"]:
            first = int(change["time"])
            last = int(change.get("end", first + 1))
            spans.append((first, last + 2 * link.SLOT_WORDS))
    for pause in meta.get("pauses", []):
        spans.append((int(pause["at"]), int(pause["at"]) + 2 * link.SLOT_WORDS))
    return spans


def s_lines(case_dir, meta):
    """S lines of a stream: (word, frame, row, slot, clean) with clean meaning that nothing
    disturbs the stream from one slot before the line to one slot after the line five slots on."""
    lines = np.load(Path(case_dir) / "lines.npy")
    spans = disturbances(meta)
    result = []
    s = lines[lines[:, 2] == link.EXPOSURE_S]
    by_slot = {int(row[1]): int(row[0]) for row in s}
    for start, slot, _, frame, row in s:
        later = by_slot.get(int(slot) + 5)
        clean = later is not None
        if clean:
            low, high = int(start) - link.SLOT_WORDS, later + 2 * link.SLOT_WORDS
            clean = not any(first < high and last > low for first, last in spans)
        result.append((int(start), int(frame), int(row), int(slot), clean))
    return result


# model
class Model:
    """The channel model of one sensor stream, decoded once and rendered on demand."""

    def __init__(self, case_dir, drift, registers=None, cut=0):
        words, meta = link.read_stream(Path(case_dir) / "stream.bin")
        meta = dict(meta)
        meta["drift_ppm"] = float(drift)
        self.cut = cut
        self.base = word_time(meta, drift, cut)
        if cut:
            words = words[cut:]
            meta["pauses"] = [dict(p, at=int(p["at"]) - cut) for p in meta.get("pauses", [])
                              if int(p["at"]) >= cut]
            meta["word_times"] = int(words.shape[0])
        self.meta = meta
        params = model_run.stream_params(meta, registers)
        self.channel = channel.Channel(params)
        pauses = [(p["at"], p["word_times"]) for p in meta.get("pauses", [])]
        self.lines, clock_loss, end_time = self.channel.decode(words, pauses, drift)
        self.records, self.inserted, self.losses = self.channel.sequence(self.lines, clock_loss, end_time)

    def render(self, frame_params=None, substitute=None, max_frames=None):
        self.channel.frame_params = frame_params
        self.channel.substitute_from = dict(substitute or {})
        return self.channel.render(self.lines, self.records, self.inserted, self.losses, max_frames)


def noise_table(spec):
    """A noise table from the generator's parameters, such as {"k": 1}; {} is the default table."""
    return np.asarray(tables.noise_words(**spec), np.int64)


def initial_anchors():
    return fixed.anchors(fixed.INITIAL_STATE)


def json_dump(path, data):
    Path(path).write_text(json.dumps(data, indent=1, sort_keys=True, default=_plain) + "\n")


def _plain(value):
    if isinstance(value, (np.integer,)):
        return int(value)
    if isinstance(value, (np.floating,)):
        return float(value)
    if isinstance(value, np.ndarray):
        return value.tolist()
    raise TypeError(f"cannot write {type(value)}")
