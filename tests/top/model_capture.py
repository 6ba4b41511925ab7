"""Harness output made from the model, as a core that matches the model would give it."""

import json
from pathlib import Path

import numpy as np

import bench
import check
import check_probe
from bench import PIX_PS, SLOT_PS, WORD_PS, link

FIRST_BLACK_PS = 113.9e6
LATENCY_PIX = 48.0


def write(run_dir):
    run_dir = Path(run_dir)
    cfg = json.loads((run_dir / "run.json").read_text())
    height = cfg["height"]
    summary = ["sim end_ps 0.0 evals 0 pix_cycles 0 finish 0"]
    host = []
    merge = []
    for n, sensor in enumerate(cfg["sensors"]):
        if sensor.get("param_changes"):
            raise ValueError("a model capture takes no parameter changes")
        t0 = sensor["t0_request"]
        summary.append(f"sensor {n} t0_ps {t0:.3f} period_ps {bench.WORD_PS / 3 / (1 + 1e-6 * sensor['drift']):.6f} "
                       f"c0 1 words 1")
        model = bench.Model(sensor["case_dir"], sensor["drift"])
        merge += check_probe.model_report(n, model, t0, bench.WORD_PS / 3 / (1 + 1e-6 * sensor["drift"]),
                                          height)
        frames, metadata = model.render()

        # one power-up black frame, then the model's frames one number on
        captured = [(FIRST_BLACK_PS, check.black_frame(0, 1, height), False)]
        for frame, meta in zip(frames, metadata):
            start = t0 + meta["start_time"] * WORD_PS + 5 * SLOT_PS + sensor["offset"] * PIX_PS
            captured.append((start, check.adjusted(frame, 1, 1, height), meta["kind"] == "sensor"))

        text, data = [], []
        for index, (start, frame, live) in enumerate(captured):
            text.append(f"frame {index} cycle 0 ps {start:.1f} lines {height + 1} state ok live {int(live)} faults -")
            for row in range(height + 1):
                delay = 5 * SLOT_PS / PIX_PS + sensor["offset"] + LATENCY_PIX
                text.append(f"line {row} cycle 0 ps {start + row * SLOT_PS:.1f} length {link.WIDTH} slot {row} "
                            f"delay {delay:.2f} latency {LATENCY_PIX:.2f} counted {int(live)}")
                data.append(frame[row])
        text.append(f"end frames {len(captured)}")
        (run_dir / f"port{n}.txt").write_text("\n".join(text) + "\n")
        np.concatenate(data).astype("<u2").tofile(run_dir / f"port{n}.bin")
        summary.append(f"port {n} frames {len(captured)} ok {len(captured)} cut 0 bad 0 lv_outside_fv 0 excused 0 "
                       f"first_outside_ps -1.0 PASS")
        summary.append(f"port {n} delay lines 1 delay_pix 8300 8300 slots 5.0 5.0 latency_pix {LATENCY_PIX} "
                       f"{LATENCY_PIX} spread 0 PASS")

        # cumulative counters are the sums over the status lines
        for rule in cfg["expect"]:
            if rule["rule"] != "counter" or rule["port"] != n:
                continue
            if rule["word"] == "frames":
                value = len(captured)
            else:
                value = sum(int(frame[height, rule["word"]]) for _, frame, _ in captured)
            host.append(_read(rule["label"], value))
    for rule in cfg["expect"]:
        if rule["rule"] == "value":
            host.append(_read(rule["label"], rule["value"]))
        elif rule["rule"] != "counter":
            raise ValueError(f"a model capture takes no {rule['rule']} rule")
    summary += [f"probe {n} passes 1 reads 1 unwritten 0 fired 0 PASS" for n in range(4)]
    summary += [f"snapshot {n} frame_count 1 anchors 0 active 0 split 0 away 0 active_away 0 PASS" for n in range(4)]
    (run_dir / "probe.txt").write_text("")
    (run_dir / "probe_merge.txt").write_text("\n".join(merge) + "\n")
    summary += ["host ops 0 of 0 contention 0 PASS", "done PASS"]
    (run_dir / "summary.txt").write_text("\n".join(summary) + "\n")
    (run_dir / "host.txt").write_text("\n".join(host) + "\n")


def _read(label, value):
    return f"read start 0.0 end 0.0 addr 0x0000 label {label} driven 1 values 0x{value & 0xFFFF:04x}"
