"""Seeded test scenes: radiance, sensor model, lane word streams and link faults."""

import argparse
import copy
import hashlib
import json
import math
import os
import shutil
import sys
import tempfile
from pathlib import Path

import numpy as np

from spume import link, tables

WIDTH = link.WIDTH
EXPOSURES = link.EXPOSURE_NAMES
WORD_NAMES = {"sav": link.WORD_SAV, "tag": link.WORD_TAG, "eav": link.WORD_EAV}

# 825 word times per row slot of 22.222 us
WORDS_PER_MICROSECOND = link.SLOT_WORDS * 99.0 / 2200.0

# Bayer phase: R at even rows and even columns, B at odd rows and odd columns
BAYER = "RGGB"

DEFAULTS = {
    "seed": 1,
    "height": 720,
    "frame_rows": 750,
    "frames": 2,
    "lead_rows": 4,
    "sensor": {
        "exposure_long_slots": 300.0,
        "electrons_per_lsb": 2.8,
        "read_noise_lsb": 1.5,
    },
    "ratios": [[256, 4095]],
    "skew": [[0, 1, 3]],
    "scene": [],
    "faults": [],
    "timing": {},
}


class CaseError(ValueError):
    pass


# case files
def _merge(base, update):
    result = copy.deepcopy(base)
    for key, value in update.items():
        if isinstance(value, dict) and isinstance(result.get(key), dict):
            result[key] = _merge(result[key], value)
        else:
            result[key] = copy.deepcopy(value)
    return result


def _read_case(path, depth=0):
    path = Path(path)
    text = json.loads(path.read_text())
    if "include" in text:
        if depth > 4:
            raise CaseError(f"{path}: includes nest too deep")
        base = _read_case(path.parent / text.pop("include"), depth + 1)
        text = _merge(base, text)
    return text


def load_case(path):
    """Return a case dictionary with includes resolved and defaults filled in.

    A case names its rows (height, frame_rows, frames, lead_rows), the sensor (exposure_long_slots,
    electrons_per_lsb, read_noise_lsb), per-frame ratios [rho_M, rho_S] and skews [k_L, k_M, k_S]
    (the last entry is held), the scene elements in painting order, the faults and a timing
    section that is copied to the sidecar. "include" names a case whose keys it overrides.
    Radiance is in L-exposure LSB, times and velocities are in row slots, positions in pixels.
    """
    path = Path(path)
    case = _merge(DEFAULTS, _read_case(path))
    case.setdefault("name", path.stem)
    check_case(case)
    return case


def check_case(case):
    height, frame_rows, frames = case["height"], case["frame_rows"], case["frames"]
    if not 8 <= height <= 720 or height % 2:
        raise CaseError(f"height must be even and 8 .. 720, got {height}")
    if frame_rows < height + 6 or frame_rows > 1023:
        raise CaseError(f"frame_rows must be at least height + 6, got {frame_rows}")
    if frames < 1:
        raise CaseError("a case needs at least one frame")
    for rho_m, rho_s in case["ratios"]:
        if not 16 <= rho_m <= rho_s <= 4095:
            raise CaseError(f"ratios out of range: {rho_m}, {rho_s}")
    for k_l, k_m, k_s in case["skew"]:
        if not 0 <= k_l <= k_m <= k_s <= k_l + 3:
            raise CaseError(f"skew out of range: {k_l}, {k_m}, {k_s}")
    lead = case["lead_rows"]
    if not 1 <= lead <= frame_rows - height - max(case["skew"][0]):
        raise CaseError(f"lead_rows {lead} would reach active rows of the frame before frame 0")
    for element in case["scene"]:
        if element.get("type") not in PAINTERS and element.get("type") != "group":
            raise CaseError(f"unknown scene element: {element.get('type')}")
    for fault in case["faults"]:
        if fault.get("kind") not in FAULTS:
            raise CaseError(f"unknown fault kind: {fault.get('kind')}")
        if not 1 <= int(fault.get("bits", 1)) <= 3:
            raise CaseError("a code word fault flips one to three bits")


def frame_ratios(case, frame):
    """Return (rho_M, rho_S) of a frame, the last listed pair held."""
    ratios = case["ratios"]
    rho_m, rho_s = ratios[min(max(frame, 0), len(ratios) - 1)]
    return int(rho_m), int(rho_s)


def frame_skew(case, frame):
    """Return (k_L, k_M, k_S) of a frame, the last listed triple held."""
    skew = case["skew"]
    return tuple(int(k) for k in skew[min(max(frame, 0), len(skew) - 1)])


def case_digest(case):
    """Return a digest of the case and of the generator sources, for build caching."""
    digest = hashlib.sha256(json.dumps(case, sort_keys=True).encode())
    for module in (link, tables, sys.modules[__name__]):
        digest.update(Path(module.__file__).read_bytes())
    return digest.hexdigest()[:16]


# line schedule
def frame_start_slot(case, exposure, frame):
    return frame * case["frame_rows"] + frame_skew(case, frame)[exposure]


def schedule(case):
    """Return one record (slot, exposure, frame, row) per line of the stream, in stream order.

    Rows of frame f of exposure e occupy the slots from f F + k_e(f) up to the start of frame
    f + 1. A skew that grows at a frame start therefore adds blanking rows F, F + 1, .. to the
    frame before, and a skew that shrinks drops the last blanking rows of that frame.
    """
    frame_rows, frames = case["frame_rows"], case["frames"]
    first = -case["lead_rows"]
    last = frames * frame_rows + frame_skew(case, frames - 1)[2] - 1
    records = []
    for slot in range(first, last + 1):
        for exposure in range(3):
            frame = -1
            while frame_start_slot(case, exposure, frame + 1) <= slot:
                frame += 1
            row = slot - frame_start_slot(case, exposure, frame)
            records.append((slot, exposure, frame, row))
    return np.array(records, np.int64)


# coordinates and colour
def _site_channels(height):
    rows = np.arange(height)[:, None] & 1
    cols = np.arange(WIDTH)[None, :] & 1
    return rows + cols


def _colour_map(element, channels):
    colour = element.get("colour")
    if colour is None:
        return 1.0
    red, green, blue = (float(c) for c in colour)
    return np.choose(channels, [red, green, blue])


def _coverage(distance):
    return np.clip(0.5 + distance, 0.0, 1.0)


def _box(element, height):
    c0, r0, c1, r1 = element.get("box", [0, 0, WIDTH, height])
    return int(c0), int(r0), int(min(c1, WIDTH)), int(min(r1, height))


def _over(canvas, alpha, value):
    canvas *= 1.0 - alpha
    canvas += alpha * value


# scene elements
def _paint_fill(canvas, x, y, element, context):
    canvas[...] = float(element["radiance"]) * context["colour"]


def _paint_gradient(canvas, x, y, element, context):
    c0, r0, c1, r1 = _box(element, canvas.shape[0])
    angle = math.radians(element.get("angle", 0.0))
    direction = np.array([math.cos(angle), -math.sin(angle)])
    corners = np.array([[c0, r0], [c1 - 1, r0], [c0, r1 - 1], [c1 - 1, r1 - 1]], np.float64)
    span = corners @ direction
    u = ((x * direction[0] + y * direction[1]) - span.min()) / max(span.max() - span.min(), 1.0)
    u = np.clip(u, 0.0, 1.0)
    low, high = float(element["from"]), float(element["to"])
    if element.get("scale", "log") == "log":
        value = low * (high / low) ** u
    else:
        value = low + (high - low) * u
    inside = (x >= c0) & (x < c1) & (y >= r0) & (y < r1)
    canvas[...] = np.where(inside, value * context["colour"], canvas)


def edge_angles(element):
    start, stop, step = element["angles"]
    return np.arange(float(start), float(stop) - 1e-9, float(step))


def _paint_edges(canvas, x, y, element, context):
    c0, r0, c1, r1 = _box(element, canvas.shape[0])
    tile = int(element.get("tile", 40))
    columns = (c1 - c0) // tile
    angles = np.radians(edge_angles(element))
    levels = np.array(element["levels"], np.float64)
    tile_col = (x - c0) // tile
    tile_row = (y - r0) // tile
    inside = (x >= c0) & (y >= r0) & (tile_col < columns) & (y < r0 + ((r1 - r0) // tile) * tile)
    index = (tile_row * columns + tile_col).astype(np.int64)
    index = np.where(inside, index, 0)
    theta = angles[index % angles.size]
    low = levels[index % len(levels), 0]
    high = levels[index % len(levels), 1]
    centre_x = c0 + tile_col * tile + (tile - 1) / 2.0
    centre_y = r0 + tile_row * tile + (tile - 1) / 2.0
    distance = (x - centre_x) * np.sin(theta) + (y - centre_y) * np.cos(theta)
    alpha = _coverage(distance)
    value = (low + (high - low) * alpha) * context["colour"]
    canvas[...] = np.where(inside, value, canvas)


def _paint_star(canvas, x, y, element, context):
    centre_x, centre_y = (float(v) for v in element["centre"])
    radius = float(element["radius"])
    spokes = int(element["spokes"])
    low, high = (float(v) for v in element["levels"])
    samples = int(element.get("supersample", 4))
    offsets = (np.arange(samples) + 0.5) / samples - 0.5
    high_part = np.zeros(np.broadcast(x, y).shape)
    inside = np.zeros_like(high_part)
    for dy in offsets:
        for dx in offsets:
            u = x + dx - centre_x
            v = y + dy - centre_y
            within = (u * u + v * v) < radius * radius
            sector = np.floor((np.arctan2(-v, u) % (2 * math.pi)) / (math.pi / spokes)).astype(np.int64)
            inside += within
            high_part += within & (sector % 2 == 0)
    count = samples * samples
    alpha = inside / count
    mean = np.where(inside > 0, (low * (inside - high_part) + high * high_part) / np.maximum(inside, 1), 0.0)
    _over(canvas, alpha, mean * context["colour"])


def _paint_bar(canvas, x, y, element, context):
    centre_x, centre_y = (float(v) for v in element["centre"])
    angle = math.radians(element["angle"])
    u = (x - centre_x) * math.cos(angle) - (y - centre_y) * math.sin(angle)
    v = (x - centre_x) * math.sin(angle) + (y - centre_y) * math.cos(angle)
    alpha = _coverage(element["length"] / 2.0 - np.abs(u)) * _coverage(element["width"] / 2.0 - np.abs(v))
    _over(canvas, alpha, float(element["radiance"]) * context["colour"])


def _smooth_noise(rng, height, width, cell):
    rows, cols = height // cell + 2, width // cell + 2
    grid = rng.standard_normal((rows, cols))
    y = np.arange(height) / cell
    x = np.arange(width) / cell
    y0, x0 = np.floor(y).astype(int), np.floor(x).astype(int)
    fy, fx = (y - y0)[:, None], (x - x0)[None, :]
    top = grid[y0][:, x0] * (1 - fx) + grid[y0][:, x0 + 1] * fx
    bottom = grid[y0 + 1][:, x0] * (1 - fx) + grid[y0 + 1][:, x0 + 1] * fx
    return top * (1 - fy) + bottom * fy


def _paint_rect(canvas, x, y, element, context):
    c0, r0, c1, r1 = (float(v) for v in element["box"])
    alpha = (_coverage(np.minimum(x - c0 + 0.5, c1 - 0.5 - x))
             * _coverage(np.minimum(y - r0 + 0.5, r1 - 0.5 - y)))
    value = float(element["radiance"]) * context["colour"]
    texture = float(element.get("texture", 0.0))
    if texture:
        noise = _smooth_noise(context["rng"], canvas.shape[0], canvas.shape[1], int(element.get("cell", 12)))
        value = value * np.exp2(texture * np.tanh(noise))
    _over(canvas, alpha, value)


def _paint_disc(canvas, x, y, element, context):
    centre_x, centre_y = (float(v) for v in element["centre"])
    distance = np.hypot(x - centre_x, y - centre_y)
    alpha = _coverage(float(element["radius"]) - distance)
    _over(canvas, alpha, float(element["radiance"]) * context["colour"])
    glow = element.get("glow")
    if glow:
        reach = float(glow["scale"])
        power = float(glow.get("power", 3.0))
        canvas += float(glow["radiance"]) * context["colour"] / (1.0 + (distance / reach) ** 2) ** (power / 2.0)


def element_extent(element):
    """Return (left, top, right, bottom) of what an element paints, None when unbounded."""
    kind = element["type"]
    if kind == "rect":
        return tuple(float(v) for v in element["box"])
    if kind in ("disc", "star", "bar"):
        centre_x, centre_y = (float(v) for v in element["centre"])
        if kind == "disc":
            reach = float(element["radius"]) + 1.0
            glow = element.get("glow")
            if glow:
                # Glow is cut where it falls below 0.05 LSB.
                power = float(glow.get("power", 3.0))
                reach = max(reach, float(glow["scale"]) * (float(glow["radiance"]) / 0.05) ** (1.0 / power))
        elif kind == "star":
            reach = float(element["radius"]) + 1.0
        else:
            reach = float(element["length"]) / 2.0 + float(element["width"]) + 1.0
        return centre_x - reach, centre_y - reach, centre_x + reach, centre_y + reach
    return None


PAINTERS = {
    "fill": _paint_fill,
    "gradient": _paint_gradient,
    "edges": _paint_edges,
    "star": _paint_star,
    "bar": _paint_bar,
    "rect": _paint_rect,
    "disc": _paint_disc,
}


def _paint(canvas, x, y, elements, case, channels, salt):
    for index, element in enumerate(elements):
        context = {
            "colour": _colour_map(element, channels),
            "rng": np.random.default_rng([case["seed"], 101, salt, index]),
        }
        PAINTERS[element["type"]](canvas, x, y, element, context)


# radiance
class Scene:
    """Radiance of a case in L-exposure LSB at every Bayer site, for any frame and exposure."""

    def __init__(self, case):
        self.case = case
        self.height = case["height"]
        self.channels = _site_channels(self.height)
        self.x = np.arange(WIDTH, dtype=np.float64)[None, :]
        self.y = np.arange(self.height, dtype=np.float64)[:, None]
        self.static_elements = [e for e in case["scene"] if e["type"] != "group"]
        self.groups = [e for e in case["scene"] if e["type"] == "group"]
        self._static = None

    def static(self):
        if self._static is None:
            canvas = np.zeros((self.height, WIDTH))
            _paint(canvas, self.x, self.y, self.static_elements, self.case, self.channels, 0)
            self._static = canvas
        return self._static

    def exposure_slots(self, frame):
        rho_m, rho_s = frame_ratios(self.case, frame)
        long = float(self.case["sensor"]["exposure_long_slots"])
        return long, long * 16.0 / rho_m, long * 16.0 / rho_s

    def readout_slots(self, frame, exposure):
        """Return the time of each row's readout in slots, the line's place in its slot included."""
        rows = np.arange(self.height, dtype=np.float64)
        return frame_start_slot(self.case, exposure, frame) + rows + exposure / 3.0

    def radiance(self, frame, exposure):
        """Return the radiance that each site integrates over its exposure, averaged over time."""
        canvas = self.static()
        if not self.groups:
            return canvas.copy()
        duration = self.exposure_slots(frame)[exposure]
        readout = self.readout_slots(frame, exposure)
        result = canvas.copy()
        for number, group in enumerate(self.groups, start=1):
            velocity = np.array(group["velocity"], np.float64)
            start = np.array(group.get("start", [0.0, 0.0]), np.float64)
            travel = float(np.hypot(*velocity)) * duration
            samples = int(min(max(math.ceil(travel / 0.5), 1), int(group.get("max_samples", 24))))
            times = readout[:, None] - duration * (np.arange(samples) + 0.5)[None, :] / samples
            offsets_x = start[0] + velocity[0] * times
            offsets_y = start[1] + velocity[1] * times
            r0, r1, c0, c1 = self._group_region(group, offsets_x, offsets_y)
            if r0 >= r1 or c0 >= c1:
                continue
            region = result[r0:r1, c0:c1]
            blurred = np.zeros_like(region)
            for sample in range(samples):
                layer = region.copy()
                x = self.x[:, c0:c1] - offsets_x[r0:r1, sample, None]
                y = self.y[r0:r1] - offsets_y[r0:r1, sample, None]
                _paint(layer, x, y, group["elements"], self.case, self.channels[r0:r1, c0:c1], number)
                blurred += layer
            result[r0:r1, c0:c1] = blurred / samples
        return result

    def _group_region(self, group, offsets_x, offsets_y):
        extents = [element_extent(e) for e in group["elements"]]
        if any(extent is None for extent in extents):
            return 0, self.height, 0, WIDTH
        left = min(e[0] for e in extents) + offsets_x.min()
        right = max(e[2] for e in extents) + offsets_x.max()
        top = min(e[1] for e in extents) + offsets_y.min()
        bottom = max(e[3] for e in extents) + offsets_y.max()
        clip = lambda value, limit: int(min(max(value, 0), limit))
        return (clip(math.floor(top) - 1, self.height), clip(math.ceil(bottom) + 2, self.height),
                clip(math.floor(left) - 1, WIDTH), clip(math.ceil(right) + 2, WIDTH))


# sensor model
def expose(case, radiance, frame, exposure):
    """Return the sensor codes of one exposure: shot and read noise, default response, clipping."""
    rho_m, rho_s = frame_ratios(case, frame)
    scale = (1.0, 16.0 / rho_m, 16.0 / rho_s)[exposure]
    signal = np.maximum(radiance * scale, 0.0)
    sensor = case["sensor"]
    rng = np.random.default_rng([case["seed"], 202, frame + 1, exposure])
    gain = float(sensor["electrons_per_lsb"])
    if gain > 0:
        signal = rng.poisson(signal * gain) / gain
    read = float(sensor["read_noise_lsb"])
    if read > 0:
        signal = signal + rng.normal(0.0, read, signal.shape)
    return tables.render_codes(signal).astype(np.uint16)


# stream
def render_lines(case, codes, order):
    """Return the (n, 6) lane words of the stream and the first word time of every line."""
    height = case["height"]
    words = np.empty((len(order) * link.LINE_WORDS, link.LANES), np.uint16)
    starts = np.arange(len(order), dtype=np.int64) * link.LINE_WORDS
    for number, (slot, exposure, frame, row) in enumerate(order):
        blank = row >= height
        if blank:
            rho_m, rho_s = frame_ratios(case, frame + 1)
            line = link.build_line(None, exposure, row, True, False, (frame + 1, rho_m, rho_s))
        else:
            line = link.build_line(codes[frame][exposure][row], exposure, row, False, row == 0)
        words[starts[number]:starts[number] + link.LINE_WORDS] = line
    return words, starts


def _line_number(order, frame, row, exposure):
    exposure = EXPOSURES.index(exposure) if isinstance(exposure, str) else int(exposure)
    hits = np.nonzero((order[:, 1] == exposure) & (order[:, 2] == frame) & (order[:, 3] == row))[0]
    if hits.size != 1:
        raise CaseError(f"no line carries frame {frame} row {row} exposure {EXPOSURES[exposure]}")
    return int(hits[0])


def _lanes(fault, default):
    lanes = fault.get("lanes", default)
    if lanes == "all":
        return list(range(link.LANES))
    return [int(lane) for lane in lanes]


def _fault_lines(fault, order):
    exposures = fault.get("exposures", [fault["exposure"]] if "exposure" in fault else list(EXPOSURES))
    rows = fault["rows"] if "rows" in fault else [fault["row"]]
    return [_line_number(order, fault["frame"], row, exposure) for row in rows for exposure in exposures]


def _flip(words, time, lane, bits):
    for bit in bits:
        words[time, lane] ^= 1 << bit
    return int(words[time, lane])


def _fault_code(words, starts, order, fault, rng):
    word = WORD_NAMES[fault.get("word", "sav")]
    count = int(fault.get("bits", 1))
    records = []
    for number in _fault_lines(fault, order):
        time = int(starts[number]) + word
        for lane in _lanes(fault, [0]):
            bits = fault.get("positions") or sorted(rng.choice(12, count, replace=False).tolist())
            value = _flip(words, time, lane, bits)
            records.append({"time": time, "lane": lane, "bits": bits, "value": value,
                            "status": link.secded_decode(value)[1]})
    return records


def miscorrect_bits(word, target_check):
    """Return (three bit positions, target data) that turn a code word into another code word's
    single error, for the first target data value accepted by target_check."""
    for target in range(128):
        if not target_check(target):
            continue
        difference = int(link.ENCODE[target]) ^ int(word)
        if bin(difference).count("1") == 4:
            bits = [bit for bit in range(12) if (difference >> bit) & 1]
            return bits[:3], target
    raise CaseError(f"no code word at distance four from {word:#05x}")


def _fault_miscorrect(words, starts, order, fault, rng):
    name = fault.get("word", "tag")
    records = []
    for number in _fault_lines(fault, order):
        time = int(starts[number]) + WORD_NAMES[name]
        original = int(words[time, 0])
        data = int(link.DECODE_DATA[original])
        if "target" in fault:
            wanted = int(fault["target"])
            check = lambda value: value == wanted
        elif name == "tag":
            check = lambda value: 1 <= value <= 120 and value != data
        else:
            check = lambda value: (link.code_is_wellformed(value) and value != data
                                   and (value >> 1) & 1 == (data >> 1) & 1)
        bits, target = miscorrect_bits(original, check)
        for lane in _lanes(fault, [0, 1, 2, 3]):
            value = _flip(words, time, lane, bits)
            records.append({"time": time, "lane": lane, "bits": bits, "value": value,
                            "decoded": int(link.DECODE_DATA[value]), "target": target})
    return records


def _flip_data_word(words, time, lane, rng, bit=None):
    # Random flips stay in bits 0 to 10, as when the cases were written; the check word
    # catches bit 11 too, which the link tests show.
    for _ in range(64):
        chosen = int(rng.integers(11)) if bit is None else int(bit)
        value = int(words[time, lane]) ^ (1 << chosen)
        if value != 0:
            words[time, lane] = value
            return chosen, value
        if bit is not None:
            break
    raise CaseError(f"a bit error at word time {time} lane {lane} would make a zero word")


def _fault_pixel_bits(words, starts, order, fault, rng):
    records = []
    lanes = _lanes(fault, "all")
    count = int(fault.get("count", 1))
    if count > len(lanes):
        raise CaseError("pixel bit errors go to distinct lanes, so count may not exceed the lanes")
    for number in _fault_lines(fault, order):
        for lane in rng.permutation(lanes)[:count].tolist():
            word = int(rng.integers((WIDTH - lane + link.LANES - 1) // link.LANES))
            time = int(starts[number]) + link.WORD_ACTIVE + word
            old = int(words[time, lane])
            bit, value = _flip_data_word(words, time, lane, rng, fault.get("bit"))
            records.append({"time": time, "lane": lane, "bits": [bit], "pixel": word * link.LANES + lane,
                            "old": old, "value": value, "line": number})
    return records


def _fault_packet_bits(words, starts, order, fault, rng):
    records = []
    frame = int(fault["frame"])
    blank = (order[:, 2] == frame) & (order[:, 3] >= 0)
    height = int(fault["_height"])
    rows = fault.get("rows", "all")
    exposures = [EXPOSURES.index(e) for e in fault.get("exposures", list(EXPOSURES))]
    word = int(fault.get("word", 1))
    for number in np.nonzero(blank)[0]:
        row, exposure = int(order[number, 3]), int(order[number, 1])
        if row < height or exposure not in exposures or (rows != "all" and row not in rows):
            continue
        time = int(starts[number]) + link.WORD_ACTIVE + word
        for lane in _lanes(fault, [0]):
            bits = []
            for bit in fault.get("positions", [None] * int(fault.get("bits", 1))):
                bits.append(_flip_data_word(words, time, lane, rng, bit)[0])
            records.append({"time": time, "lane": lane, "bits": bits, "value": int(words[time, lane]),
                            "row": row, "exposure": EXPOSURES[exposure]})
    return records


def _fault_packet(words, starts, order, fault, rng):
    """Every lane of the blanking lines of the listed frames (all of them when no frame is
    given) carries rho_M and rho_S as given, and word 3 matching them or, with "check":
    "wrong", one above the matching value. The sensor sends these words as they are, so the
    check words of the lines are taken from them and only the packet is wrong."""
    height = int(fault["_height"])
    mode = fault.get("check", "wrong")
    if mode not in ("match", "wrong"):
        raise CaseError(f"unknown packet check: {mode}")
    ratios = {key: int(fault[key]) for key in ("rho_m", "rho_s") if key in fault}
    if any(not 0 < value <= 0xFFF for value in ratios.values()):
        raise CaseError("packet ratios are 12-bit words above 0")
    blank = order[:, 3] >= height
    if "frames" in fault:
        blank &= np.isin(order[:, 2], [int(frame) for frame in fault["frames"]])
    records = []
    for number in np.nonzero(blank)[0]:
        start = int(starts[number])
        packet = start + link.WORD_ACTIVE
        for lane in range(link.LANES):
            tag, rho_m, rho_s = (int(word) for word in words[packet:packet + 3, lane])
            rho_m, rho_s = ratios.get("rho_m", rho_m), ratios.get("rho_s", rho_s)
            total = tag + rho_m + rho_s + (1 if mode == "wrong" else 0)
            words[packet + 1:packet + 4, lane] = [rho_m, rho_s, link.check_value(total)]
            words[start + link.WORD_CHECK, lane] = link.check_word(words[packet:start + link.WORD_END_PREAMBLE, lane])
        records.append({"time": packet, "end": packet + link.PACKET_WORDS, "lanes": list(range(link.LANES)),
                        "values": [int(word) for word in words[packet:packet + 4, 0]], "line": int(number)})
    return records


def _fault_line_missing(words, starts, order, fault, rng):
    records = []
    first = int(fault.get("after_word", 0))
    for number in _fault_lines(fault, order):
        time = int(starts[number])
        words[time + first:time + link.LINE_WORDS] = link.IDLE
        records.append({"time": time, "line": number, "after_word": first})
    return records


def _fault_line_truncated(words, starts, order, fault, rng):
    if not 0 < int(fault["after_word"]) < link.LINE_WORDS:
        raise CaseError("after_word of a truncated line must lie inside the line")
    return _fault_line_missing(words, starts, order, fault, rng)


def _fault_line_cut_early(words, starts, order, fault, rng):
    """The next line starts at word after_word of the faulted line, inside its active words. The
    words of the next line's own place that it no longer covers become idle words, so the line
    after it keeps its time."""
    after = int(fault["after_word"])
    if not link.WORD_ACTIVE <= after < link.WORD_END_PREAMBLE:
        raise CaseError("an early next line must start inside the active words of the cut line")
    records = []
    for number in _fault_lines(fault, order):
        if number + 1 >= len(starts):
            raise CaseError("the last line of a stream has no next line to start early")
        time, following = int(starts[number]), int(starts[number + 1])
        if EXPOSURES[int(order[number + 1, 1])] == "S":
            # An early S line moves the row tick out of its window, which is another fault.
            raise CaseError("an early next line may not be an S line")
        moved = words[following:following + link.LINE_WORDS].copy()
        words[time + after:following + link.LINE_WORDS] = link.IDLE
        words[time + after:time + after + link.LINE_WORDS] = moved
        records.append({"time": time, "end": following + link.LINE_WORDS, "line": number, "after_word": after})
    return records


def _fault_start_lost(words, starts, order, fault, rng):
    lost = dict(fault, word="sav", bits=2)
    lost.setdefault("lanes", [0, 2, 4])
    return _fault_code(words, starts, order, lost, rng)


def _fault_row_tag(words, starts, order, fault, rng):
    """The row tag word carries the valid code word of the tag of row tag_row on every lane."""
    value = int(link.ENCODE[link.row_tag(int(fault["tag_row"]))])
    records = []
    for number in _fault_lines(fault, order):
        time = int(starts[number]) + link.WORD_TAG
        original = int(words[time, 0])
        words[time] = value
        records.append({"time": time, "lanes": list(range(link.LANES)), "value": value, "original": original,
                        "tag": link.row_tag(int(fault["tag_row"])), "line": number})
    return records


def _fault_silent_lanes(words, starts, order, fault, rng):
    begin = starts[_line_number(order, *fault["start"])]
    end = starts[_line_number(order, *fault["stop"])] if "stop" in fault else words.shape[0]
    lanes = _lanes(fault, [0])
    level = 0xFFF if int(fault.get("level", 0)) else 0
    for lane in lanes:
        words[begin:end, lane] = level
    return [{"time": int(begin), "end": int(end), "lanes": lanes, "level": level}]


def _preamble_bits(lane_words):
    """Bit offsets in a run of lane words, sent MSB first, where 12 ones are followed by 24 zeros."""
    bits = "".join(f"{int(word):012b}" for word in lane_words)
    pattern = "1" * 12 + "0" * 24
    found, at = set(), bits.find(pattern)
    while at >= 0:
        found.add(at)
        at = bits.find(pattern, at + 1)
    return found


def _fault_lane_dropout(words, starts, order, fault, rng):
    """Lanes carry `level` (0 for 0x000, 1 for 0xFFF) from line word first_word for `words` word
    times, inside one line. The receiver aligns on the bit stream, which the model does not see,
    so a dropout that would put a preamble pattern at any bit offset of a lane is refused.

    With "over": 4094 the dropped words first become 4,094 and the lane's check word is taken
    from them, so a 0x000 dropout leaves the check word right, because 4,094 is 0 mod 2047."""
    first, count = int(fault["first_word"]), int(fault.get("words", 1))
    if not link.WORD_ACTIVE <= first or count < 1 or first + count > link.LINE_WORDS:
        raise CaseError("a lane dropout starts in the active words and ends inside its line")
    level = 0xFFF if int(fault.get("level", 0)) else 0
    over = fault.get("over")
    if over is not None:
        if int(over) != 4094 or level != 0:
            raise CaseError("a dropout can only hide pixels of 4,094, and only as 0x000")
        if first + count > link.WORD_END_PREAMBLE:
            raise CaseError("a dropout over pixels of 4,094 must end inside the active words")
    lanes = _lanes(fault, [0])
    records = []
    for number in _fault_lines(fault, order):
        start = int(starts[number])
        begin = start + first
        window = slice(max(begin - 3, 0), min(begin + count + 3, words.shape[0]))
        for lane in lanes:
            before = _preamble_bits(words[window, lane])
            if over is not None:
                words[begin:begin + count, lane] = int(over)
                active = words[start + link.WORD_ACTIVE:start + link.WORD_END_PREAMBLE, lane]
                words[start + link.WORD_CHECK, lane] = link.check_word(active)
            words[begin:begin + count, lane] = level
            if not _preamble_bits(words[window, lane]) <= before:
                raise CaseError(f"the dropout at word time {begin} makes a preamble pattern on lane {lane}")
        record = {"time": begin, "end": begin + count, "lanes": lanes, "level": level, "line": number}
        if over is not None:
            record["over"] = int(over)
        records.append(record)
    return records


def _fault_lane_words(words, starts, order, fault, rng):
    """Write the given words on the lanes from line word first_word on, into the next line if they
    run that far. Nothing is refused, so any preamble pattern that results is intended."""
    first = int(fault["first_word"])
    values = [int(value) for value in fault["values"]]
    if not 0 <= first < link.LINE_WORDS:
        raise CaseError("first_word of lane words is a line word, 0 .. 274")
    if not values or min(values) < 0 or max(values) > 0xFFF:
        raise CaseError("lane words are 12-bit values, at least one")
    lanes = _lanes(fault, [0])
    records = []
    for number in _fault_lines(fault, order):
        begin = int(starts[number]) + first
        end = begin + len(values)
        if end > words.shape[0]:
            raise CaseError(f"the lane words at word time {begin} run past the end of the stream")
        for lane in lanes:
            words[begin:end, lane] = values
        records.append({"time": begin, "end": end, "lanes": lanes, "values": values, "line": number})
    return records


def _fault_idle_run(words, starts, order, fault, rng):
    """Every lane carries 0x040 in active words first_word .. first_word + words - 1. The sensor
    sends these as pixels, so the check words are taken from the new words and still pass."""
    first, count = int(fault["first_word"]), int(fault["words"])
    if first < 0 or count < 1 or first + count > link.ACTIVE_WORDS:
        raise CaseError("an idle run lies inside the active words 0 .. 213")
    records = []
    for number in _fault_lines(fault, order):
        start = int(starts[number])
        begin = start + link.WORD_ACTIVE + first
        words[begin:begin + count] = link.IDLE
        active = words[start + link.WORD_ACTIVE:start + link.WORD_END_PREAMBLE].astype(np.int64)
        words[start + link.WORD_CHECK] = link.check_value(active.sum(axis=0))
        records.append({"time": begin, "end": begin + count, "lanes": list(range(link.LANES)),
                        "level": link.IDLE, "line": number})
    return records


def _fault_false_preamble(words, starts, order, fault, rng):
    """One lane carries 12 ones and 24 zeros that straddle its word boundaries: word A (active
    word first_word) ends in `shift` ones, B is 12 - shift ones then zeros, C is 0x000 and D
    starts with 12 - shift zeros. A and D keep their other bits, and D is at least 1. The check
    word is left as the sensor sent it."""
    first, shift, lane = int(fault["first_word"]), int(fault["shift"]), int(fault["lane"])
    if not 1 <= shift <= 11:
        raise CaseError("the shift of a false preamble is 1 .. 11 bits")
    if not 0 <= first <= link.ACTIVE_WORDS - 4:
        raise CaseError("a false preamble needs active words first_word .. first_word + 3")
    if not 0 <= lane < link.LANES:
        raise CaseError(f"no lane {lane}")
    low = (1 << shift) - 1
    records = []
    for number in _fault_lines(fault, order):
        begin = int(starts[number]) + link.WORD_ACTIVE + first
        original = [int(value) for value in words[begin:begin + 4, lane]]
        pattern = [original[0] | low, 0xFFF & ~low, 0x000, max(original[3] & low, 1)]
        window = slice(begin - 4, begin + 8)
        before = _preamble_bits(words[window, lane])
        words[begin:begin + 4, lane] = pattern
        added = _preamble_bits(words[window, lane]) - before
        if added != {4 * 12 + 12 - shift}:
            raise CaseError(f"the false preamble at word time {begin} on lane {lane} makes the patterns "
                            f"{sorted(added)} of its window, not one off its word boundaries")
        records.append({"time": begin, "end": begin + 4, "lanes": [lane], "values": pattern,
                        "original": original, "offset": 12 - shift, "line": number})
    return records


def _fault_frame_start_lost(words, starts, order, fault, rng):
    mode = fault.get("mode", "missing")
    lines = dict(fault, row=0, exposures=list(EXPOSURES))
    if mode == "missing":
        return _fault_line_missing(words, starts, order, lines, rng)
    if mode == "damaged":
        return _fault_code(words, starts, order, dict(lines, word="sav", bits=2, lanes="all"), rng)
    raise CaseError(f"unknown frame start fault mode: {mode}")


FAULTS = {
    "code": _fault_code,
    "miscorrect": _fault_miscorrect,
    "pixel_bits": _fault_pixel_bits,
    "packet_bits": _fault_packet_bits,
    "packet": _fault_packet,
    "line_missing": _fault_line_missing,
    "line_truncated": _fault_line_truncated,
    "line_cut_early": _fault_line_cut_early,
    "start_lost": _fault_start_lost,
    "row_tag": _fault_row_tag,
    "silent_lanes": _fault_silent_lanes,
    "lane_dropout": _fault_lane_dropout,
    "frame_start_lost": _fault_frame_start_lost,
    "lane_words": _fault_lane_words,
    "idle_run": _fault_idle_run,
    "false_preamble": _fault_false_preamble,
}


def inject(case, words, starts, order):
    """Apply the case's faults to the stream in place and return what each one changed."""
    applied = []
    for index, fault in enumerate(case["faults"]):
        rng = np.random.default_rng([case["seed"], 303, index])
        spec = dict(fault, _height=case["height"])
        changes = FAULTS[fault["kind"]](words, starts, order, spec, rng)
        applied.append({"fault": fault, "changes": changes})
    return applied


def resolve_pauses(case, starts, order):
    """Return the sensor clock pauses of the timing section as word times of the stream."""
    pauses = []
    for pause in case["timing"].get("pauses", []):
        number = _line_number(order, pause["frame"], pause["row"], pause["exposure"])
        pauses.append({"at": int(starts[number]) + int(pause.get("word", 0)),
                       "word_times": float(pause["us"]) * WORDS_PER_MICROSECOND})
    return pauses


# generation
def render(case):
    """Return (codes, radiance) for frames 0 .. n, each (frames + 1, 3, H, W); frame n is the
    partial frame whose first rows close the stream."""
    scene = Scene(case)
    frames = case["frames"] + 1
    codes = np.zeros((frames, 3, case["height"], WIDTH), np.uint16)
    radiance = np.zeros((frames, 3, case["height"], WIDTH), np.float32)
    for frame in range(frames):
        for exposure in range(3):
            truth = scene.radiance(frame, exposure)
            radiance[frame, exposure] = truth
            codes[frame, exposure] = expose(case, truth, frame, exposure)
    return codes, radiance


def generate(case, out):
    """Write stream.bin, stream.json, codes.npy, radiance.npy and lines.npy into a folder."""
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    codes, radiance = render(case)
    order = schedule(case)
    words, starts = render_lines(case, codes, order)
    applied = inject(case, words, starts, order)

    frames = case["frames"]
    meta = {
        "case": case["name"],
        "digest": case_digest(case),
        "generator": "spume.scene",
        "seed": case["seed"],
        "width": WIDTH,
        "height": case["height"],
        "frame_rows": case["frame_rows"],
        "frames": frames,
        "first_slot": int(order[0, 0]),
        "bayer": BAYER,
        "black_level": tables.BLACK_LEVEL,
        "ratios": [list(frame_ratios(case, f)) for f in range(frames + 1)],
        "skew": [list(frame_skew(case, f)) for f in range(frames + 1)],
        "frame_tags": [link.frame_tag(f) for f in range(frames + 1)],
        "sensor": case["sensor"],
        "faults": applied,
        "timing": case["timing"],
        "pauses": resolve_pauses(case, starts, order),
        "files": {"stream": "stream.bin", "codes": "codes.npy", "radiance": "radiance.npy",
                  "lines": "lines.npy"},
    }
    # Two runs may render the same case at once, so each writes into a folder of its own and
    # moves the finished files in. The sidecar goes last, so an interrupted run never looks up
    # to date.
    scratch = Path(tempfile.mkdtemp(prefix=f".{out.name}.", dir=out.parent))
    try:
        np.save(scratch / "codes.npy", codes[:frames])
        np.save(scratch / "radiance.npy", radiance[:frames])
        np.save(scratch / "lines.npy", np.column_stack([starts, order]))
        link.write_stream(scratch / "stream.bin", words, meta)
        for name in ("codes.npy", "radiance.npy", "lines.npy", "stream.bin", "stream.json"):
            os.replace(scratch / name, out / name)
    finally:
        shutil.rmtree(scratch, ignore_errors=True)
    meta["word_times"] = int(words.shape[0])
    return meta


def build(case_path, out, force=False):
    """Generate a case into a folder unless an up-to-date copy is there; return its metadata."""
    case = load_case(case_path)
    sidecar = Path(out) / "stream.json"
    if not force and sidecar.exists():
        meta = json.loads(sidecar.read_text())
        if meta.get("digest") == case_digest(case) and all((Path(out) / name).exists()
                                                          for name in meta["files"].values()):
            return meta
    return generate(case, out)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m spume.scene")
    parser.add_argument("--case", type=Path, required=True, help="case file (JSON)")
    parser.add_argument("--out", type=Path, required=True, help="output folder")
    parser.add_argument("--force", action="store_true", help="regenerate even when up to date")
    args = parser.parse_args(argv)
    try:
        meta = build(args.case, args.out, args.force)
    except (CaseError, KeyError, json.JSONDecodeError) as error:
        print(f"{args.case}: {error}", file=sys.stderr)
        return 1
    print(f"{args.out / 'stream.bin'}: {meta['word_times']} word times, {meta['frames']} frames")
    return 0


if __name__ == "__main__":
    sys.exit(main())
