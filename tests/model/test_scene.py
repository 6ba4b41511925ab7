"""Generated scenes and streams: dynamic range, edge angles, motion, layout and faults."""

import json
import subprocess
import sys

import numpy as np
import pytest

import rules
from conftest import CASES, ROOT, case_names, full_size_cases
from spume import fixed, link, scene, tables

FULL = full_size_cases()


# scene content
# The headlight of this scene must saturate S, because the motion check has to
# fall back past a saturated S (review finding M2).
SATURATES_S = {"motion_headlight_full"}


def check_span(radiance, rho_s, saturates_s=False):
    lit = radiance[radiance > 0]
    low, high = float(lit.min()), float(lit.max())
    assert low >= 0.5, f"smallest lit radiance {low} is below half an LSB"
    assert high / low >= 1e6, f"span {20 * np.log10(high / low):.1f} dB"
    assert (lit <= 2 * low).sum() >= 16 and (lit >= high / 2).sum() >= 16
    if saturates_s:
        assert high * 16 / rho_s > tables.response_inverse(4094), "the headlight does not saturate S"
    else:
        assert high * 16 / rho_s < tables.response_inverse(4094), "the brightest radiance saturates S"


@pytest.mark.fullsize
@pytest.mark.parametrize("name", FULL)
def test_scene_spans_120_db(generated, name):
    case = generated(name)
    radiance = np.asarray(case.radiance)
    for frame in range(radiance.shape[0]):
        check_span(radiance[frame], min(rho_s for _, rho_s in case.meta["ratios"]), name in SATURATES_S)


@pytest.mark.fullsize
def test_merge_recovers_the_gradient(generated):
    case = generated("gradient_120db")
    codes = case.codes
    rho_m, rho_s = case.meta["ratios"][0]
    params = fixed.default_params()
    codes_out = fixed.merge_pixels(codes[0, 0], codes[0, 1], codes[0, 2], rho_m, rho_s, params["response"],
                                   params["knee_t0"], params["knee_shift"])
    merged = fixed.rad_decode(codes_out)[:340].mean(axis=0)
    truth = np.asarray(case.radiance[0, 0], np.float64)[:340].mean(axis=0)
    error = np.abs(merged - truth)

    # One LSB at the dark end covers the bias of read noise clipped at the black level.
    limit = np.maximum(1.0, 0.01 * truth)
    assert (error <= limit).all(), f"column {int((error / limit).argmax())}: error {error.max():.3f}"


def edge_orientations(radiance, element):
    """Return (nominal, measured) edge angles in degrees of every tile of an edges element."""
    c0, r0, c1, r1 = element["box"]
    tile = element["tile"]
    angles = scene.edge_angles(element)
    offsets = np.arange(tile) - (tile - 1) / 2.0
    x, y = np.meshgrid(offsets, offsets)
    disc = x * x + y * y <= (tile / 2.0 - 2) ** 2
    columns = (c1 - c0) // tile
    nominal, measured = [], []
    for index in range(columns * ((r1 - r0) // tile)):
        row, column = divmod(index, columns)
        window = radiance[r0 + row * tile:r0 + (row + 1) * tile, c0 + column * tile:c0 + (column + 1) * tile]
        weight = (window - window.min()) / (window.max() - window.min())

        # The bright half's centroid over a disc lies on the edge normal.
        angle = np.degrees(np.arctan2((weight * x)[disc].sum(), (weight * y)[disc].sum())) % 180
        nominal.append(angles[index % angles.size])
        measured.append(angle)
    return np.array(nominal), np.array(measured)


@pytest.mark.fullsize
def test_edges_at_every_angle(generated):
    case = generated("angles_full")
    element = case.case["scene"][0]
    nominal, measured = edge_orientations(np.asarray(case.radiance[0, 0], np.float64), element)
    error = (measured - nominal + 90) % 180 - 90
    assert np.abs(error).max() < 0.3, f"tile {int(np.abs(error).argmax())} is off by {np.abs(error).max():.2f} degrees"
    covered = np.unique(np.floor(measured % 180).astype(int))
    assert covered.size == 180, f"missing one-degree steps: {sorted(set(range(180)) - set(covered))[:10]}"


@pytest.mark.fullsize
def test_moving_objects_make_exposures_disagree(generated):
    moving = generated("motion_full")
    radiance = np.asarray(moving.radiance, np.float64)
    for frame in range(radiance.shape[0]):
        long, short = radiance[frame, 0], radiance[frame, 2]
        ratio = np.abs(np.log2(np.maximum(long, 0.25) / np.maximum(short, 0.25)))
        assert (ratio > 1).sum() > 2000, frame

        # the disagreement is visible in the codes, scaled by the exposure ratio
        rho_m, rho_s = moving.meta["ratios"][frame]
        codes = moving.codes
        seen_long = tables.response_inverse(codes[frame, 0])
        seen_short = tables.response_inverse(codes[frame, 2]) * rho_s / 16
        both = (codes[frame, 0] < 3000) & (seen_short > 2000)
        disagree = np.abs(np.log2(np.maximum(seen_long, 1) / np.maximum(seen_short, 1))) > 1
        assert (both & disagree).sum() > 200, frame

    static = generated("static_full")
    still = np.asarray(static.radiance)
    assert (still[:, 0] == still[:, 2]).all()


# stream layout
def check_layout(case):
    words, lines, meta = case.words, case.lines, case.meta
    height, frame_rows, frames = meta["height"], meta["frame_rows"], meta["frames"]
    codes = case.codes
    assert words.shape == (lines.shape[0] * link.LINE_WORDS, link.LANES)
    np.testing.assert_array_equal(lines[:, 0], np.arange(lines.shape[0]) * link.LINE_WORDS)
    np.testing.assert_array_equal(lines[:, 2], np.tile([0, 1, 2], lines.shape[0] // 3))
    np.testing.assert_array_equal(lines[:, 1], np.repeat(np.arange(meta["first_slot"], meta["first_slot"] + lines.shape[0] // 3), 3))
    assert codes.min() >= 1 and codes.max() <= 4094

    for start, slot, exposure, frame, row in lines:
        skew = meta["skew"][max(frame, 0)][exposure]
        if row < frame_rows:
            assert slot == frame * frame_rows + row + skew
        line = words[start:start + link.LINE_WORDS].astype(np.int64)
        blank = row >= height
        assert (line[3] == rules.encode(rules.code_data(exposure, int(blank), int(row == 0), 0))).all()
        assert (line[4] == rules.encode(row % 120 + 1)).all()
        assert (line[222] == rules.encode(rules.code_data(exposure, int(blank), int(row == 0), 1))).all()
        assert (line[223] == rules.check(line[5:219].sum(axis=0))).all()
        if blank:
            rho_m, rho_s = meta["ratios"][frame + 1]
            tag = rules.encode((frame + 1) % 127 + 1)
            assert (line[5:9] == np.array([tag, rho_m, rho_s, rules.check(tag + rho_m + rho_s)])[:, None]).all()
            assert (line[9:219] == 0x040).all()
            assert row < frame_rows or frame >= 0
        elif frame < frames:
            np.testing.assert_array_equal(link.line_pixels(line), codes[frame, exposure, row])
        assert frame >= 0 or blank

    # every active row of every frame is sent once in each exposure
    for frame in range(frames):
        for exposure in range(3):
            sent = lines[(lines[:, 3] == frame) & (lines[:, 2] == exposure), 4]
            assert set(range(height)) <= set(sent.tolist())


@pytest.mark.parametrize("name", ["short_clean", "short_ratios", "short_skew", "short_skew_s", "stats_static"])
def test_stream_layout(generated, name):
    check_layout(generated(name))


@pytest.mark.fullsize
def test_stream_layout_full_size(generated):
    check_layout(generated("motion_full"))


# faults
def clean_words(case):
    clean = dict(case.case, faults=[])
    codes, _ = scene.render(clean)
    order = scene.schedule(clean)
    words, _ = scene.render_lines(clean, codes, order)
    return words


FAULT_CASES = [name for name in case_names("short_") if scene.load_case(CASES / f"{name}.json")["faults"]]


@pytest.mark.parametrize("name", FAULT_CASES)
def test_faults_land_as_described(generated, name):
    case = generated(name)
    words = case.words.astype(np.int64)
    reference = clean_words(case).astype(np.int64)
    touched = np.zeros(words.shape, bool)
    for applied in case.meta["faults"]:
        kind = applied["fault"]["kind"]
        for change in applied["changes"]:
            time = change["time"]
            if kind in ("line_missing", "line_truncated", "frame_start_lost") and "after_word" in change:
                span = slice(time + change["after_word"], time + link.LINE_WORDS)
                assert (words[span] == 0x040).all()
                touched[span] = True
                continue
            if kind == "line_cut_early":
                # the next line moved up to after_word, idle words behind it
                moved = time + change["after_word"]
                assert (words[moved:moved + link.LINE_WORDS] == reference[change["end"] - link.LINE_WORDS:
                                                                          change["end"]]).all()
                assert (words[moved + link.LINE_WORDS:change["end"]] == 0x040).all()
                touched[moved:change["end"]] = True
                continue
            if kind in ("silent_lanes", "lane_dropout"):
                lanes = change["lanes"]
                assert (words[change["time"]:change["end"], lanes] == change["level"]).all()
                touched[change["time"]:change["end"], lanes] = True
                continue
            lane = change["lane"]
            flipped = words[time, lane] ^ reference[time, lane]
            assert flipped == sum(1 << b for b in change["bits"]), change
            touched[time, lane] = True
            if kind in ("code", "start_lost") or (kind == "frame_start_lost" and "status" in change):
                _, result = rules.decode(int(words[time, lane]))
                assert result == ("corrected" if len(change["bits"]) == 1 else "detected"), change
            if kind == "miscorrect":
                data, result = rules.decode(int(words[time, lane]))
                assert (data, result) == (change["target"], "corrected"), change
    assert (words[~touched] == reference[~touched]).all()
    assert touched.any()
    assert (words[touched] != 0).all() or any(a["fault"]["kind"] in ("silent_lanes", "line_cut_early", "lane_dropout")
                                              for a in case.meta["faults"])


def test_timing_faults_pass_through(generated):
    case = generated("short_pause")
    assert case.meta["timing"] == case.case["timing"]
    np.testing.assert_array_equal(case.words, generated("short_clean").words)
    assert len(case.meta["pauses"]) == len(case.case["timing"]["pauses"])
    for pause, resolved in zip(case.case["timing"]["pauses"], case.meta["pauses"]):
        line = case.line(pause["frame"], pause["row"], "LMS".index(pause["exposure"]))
        assert resolved["at"] == case.lines[line, 0] + pause["word"]
        assert resolved["word_times"] == pytest.approx(pause["us"] * 825 / 22.2222, rel=1e-4)


def test_generation_is_seeded(tmp_path, generated):
    case = generated("short_miscorrect")
    meta = scene.generate(case.case, tmp_path)
    assert (tmp_path / "stream.bin").read_bytes() == (case.out / "stream.bin").read_bytes()
    np.testing.assert_array_equal(np.load(tmp_path / "codes.npy"), case.codes)
    assert meta["faults"] == case.meta["faults"]
    other = scene.generate(dict(case.case, seed=case.case["seed"] + 1), tmp_path / "other")
    assert not np.array_equal(np.load(tmp_path / "other" / "codes.npy"), case.codes)
    assert other["digest"] != meta["digest"]


def test_command_line(tmp_path):
    base = json.loads((CASES / "short_clean.json").read_text())
    good = tmp_path / "good.json"
    good.write_text(json.dumps(dict(base, frames=1)))
    environment = {"PYTHONPATH": str(ROOT / "model"), "PATH": "/usr/bin:/bin"}
    run = subprocess.run([sys.executable, "-m", "spume.scene", "--case", str(good), "--out", str(tmp_path / "out")],
                         env=environment, capture_output=True, text=True, timeout=120)
    assert run.returncode == 0, run.stderr
    for name in ("stream.bin", "stream.json", "codes.npy", "radiance.npy", "lines.npy"):
        assert (tmp_path / "out" / name).exists()
    assert np.load(tmp_path / "out" / "codes.npy").shape == (1, 3, 16, 1280)

    bad = tmp_path / "bad.json"
    bad.write_text(json.dumps(dict(base, skew=[[0, 2, 4]])))
    run = subprocess.run([sys.executable, "-m", "spume.scene", "--case", str(bad), "--out", str(tmp_path / "bad")],
                         env=environment, capture_output=True, text=True, timeout=120)
    assert run.returncode != 0 and "skew" in run.stderr


@pytest.mark.parametrize("change", [
    {"ratios": [[300, 200]]},
    {"skew": [[1, 0, 2]]},
    {"frame_rows": 20},
    {"faults": [{"kind": "melt"}]},
    {"faults": [{"kind": "code", "frame": 1, "row": 2, "exposure": "S", "bits": 4}]},
    {"scene": [{"type": "cloud"}]},
])
def test_bad_cases_are_refused(tmp_path, change):
    base = json.loads((CASES / "short_clean.json").read_text())
    path = tmp_path / "case.json"
    path.write_text(json.dumps(dict(base, **change)))
    with pytest.raises(scene.CaseError):
        scene.load_case(path)


# link event faults
@pytest.fixture(scope="module")
def link_stream():
    """Render the short_clean stream once; apply() damages a copy with the faults given."""
    case = scene.load_case(CASES / "short_clean.json")
    case["frames"] = 2
    codes, _ = scene.render(case)
    order = scene.schedule(case)
    clean, starts = scene.render_lines(case, codes, order)

    def apply(*faults):
        words = clean.copy()
        applied = scene.inject(dict(case, faults=list(faults)), words, starts, order)
        return words.astype(np.int64), [a["changes"] for a in applied]

    def line(frame, row, exposure):
        return int(starts[scene._line_number(order, frame, row, exposure)])

    apply.clean, apply.line = clean.astype(np.int64), line
    return apply


def lane_bits(words):
    return "".join(f"{int(word):012b}" for word in words)


def test_lane_words_run_into_the_next_line(link_stream):
    values = [4095, 0, 0, 0x123, 0x7FF]
    words, (changes,) = link_stream({"kind": "lane_words", "frame": 1, "row": 3, "exposure": "M",
                                     "lanes": [0, 1], "first_word": 272, "values": values})
    begin = link_stream.line(1, 3, "M") + 272
    assert link_stream.line(1, 1, "S") == begin + 3
    assert changes == [{"time": begin, "end": begin + 5, "lanes": [0, 1], "values": values,
                        "line": changes[0]["line"]}]
    np.testing.assert_array_equal(words[begin:begin + 5, :2], np.array([values, values]).T)
    touched = np.zeros(words.shape, bool)
    touched[begin:begin + 5, :2] = True
    assert (words[~touched] == link_stream.clean[~touched]).all()

    words, _ = link_stream({"kind": "lane_words", "frame": 1, "row": 3, "exposure": "M", "lanes": "all",
                            "first_word": 222, "values": [4095, 0, 0]})
    assert (words[begin - 50:begin - 47] == [[4095] * 6, [0] * 6, [0] * 6]).all()


def test_idle_run_keeps_the_check_words(link_stream):
    words, (changes,) = link_stream({"kind": "idle_run", "frame": 1, "row": 6, "exposure": "S",
                                     "first_word": 151, "words": 9})
    start = link_stream.line(1, 6, "S")
    assert (changes[0]["time"], changes[0]["end"]) == (start + 5 + 151, start + 5 + 160)
    assert (words[start + 156:start + 165] == 0x040).all()
    assert (link_stream.clean[start + 156:start + 165] != 0x040).any(axis=1).all()
    active = words[start + link.WORD_ACTIVE:start + link.WORD_END_PREAMBLE]
    assert (words[start + link.WORD_CHECK] == [rules.check(total) for total in active.sum(axis=0)]).all()
    assert (words[start + link.WORD_CHECK] != link_stream.clean[start + link.WORD_CHECK]).any()
    touched = np.zeros(words.shape, bool)
    touched[start + 156:start + 165] = True
    touched[start + link.WORD_CHECK] = True
    assert (words[~touched] == link_stream.clean[~touched]).all()


def test_row_tag_is_another_rows_code_word(link_stream):
    words, (changes,) = link_stream({"kind": "row_tag", "frame": 1, "row": 4, "exposure": "S", "tag_row": 17})
    tag = link_stream.line(1, 4, "S") + link.WORD_TAG
    assert [(c["time"], c["tag"]) for c in changes] == [(tag, 18)]
    for lane in range(link.LANES):
        assert rules.decode(int(words[tag, lane])) == (18, "ok")
    assert rules.decode(int(link_stream.clean[tag, 0])) == (5, "ok")
    touched = np.zeros(words.shape, bool)
    touched[tag] = True
    assert (words[~touched] == link_stream.clean[~touched]).all()


@pytest.mark.parametrize("first, shift", [(0, 1), (40, 6), (90, 4), (150, 11), (210, 7)])
def test_false_preamble_straddles_the_word_boundary(link_stream, first, shift):
    words, (changes,) = link_stream({"kind": "false_preamble", "frame": 1, "row": 9, "exposure": "L",
                                     "lane": 2, "first_word": first, "shift": shift})
    at = link_stream.line(1, 9, "L") + 5 + first
    clean = link_stream.clean
    a, b, c, d = (int(value) for value in words[at:at + 4, 2])
    low = (1 << shift) - 1
    assert a & low == low and a & ~low == int(clean[at, 2]) & ~low
    assert b == 0xFFF ^ low and c == 0
    assert 1 <= d <= low and (d == int(clean[at + 3, 2]) & low or (d == 1 and int(clean[at + 3, 2]) & low == 0))

    # one new pattern in the lane, 12 - shift bits into word A
    span = slice(at - 30, at + 30)
    new = set(scene._preamble_bits(words[span, 2])) - set(scene._preamble_bits(clean[span, 2]))
    assert new == {30 * 12 + 12 - shift}
    bits = lane_bits(words[span, 2])
    assert bits[30 * 12 + 12 - shift:][:36] == "1" * 12 + "0" * 24
    touched = np.zeros(words.shape, bool)
    touched[at:at + 4, 2] = True
    assert (words[~touched] == clean[~touched]).all()
    assert changes[0]["offset"] == 12 - shift and changes[0]["lanes"] == [2]


def test_false_preamble_refusals(link_stream):
    fault = {"kind": "false_preamble", "frame": 1, "row": 9, "exposure": "L", "lane": 2, "first_word": 40,
             "shift": 6}
    for change in ({"shift": 0}, {"shift": 12}, {"first_word": 211}, {"first_word": -1}, {"lane": 6}):
        with pytest.raises(scene.CaseError):
            link_stream(dict(fault, **change))

    # the same pattern twice adds nothing new, which is refused
    with pytest.raises(scene.CaseError, match="false preamble"):
        link_stream(fault, fault)


def test_dropout_over_4094_passes_the_check_word(link_stream):
    dropout = {"kind": "lane_dropout", "frame": 1, "row": 5, "exposure": "M", "lanes": [3], "first_word": 45,
               "words": 2}
    start = link_stream.line(1, 5, "M")
    for over in (None, 4094):
        fault = dict(dropout) if over is None else dict(dropout, over=over)
        words, (changes,) = link_stream(fault)
        assert (words[start + 45:start + 47, 3] == 0).all()
        active = words[start + link.WORD_ACTIVE:start + link.WORD_END_PREAMBLE]
        checks = [rules.check(total) for total in active.sum(axis=0)]
        passes = words[start + link.WORD_CHECK] == checks
        if over is None:
            assert passes.tolist() == [True, True, True, False, True, True]
            continue
        assert passes.all() and changes[0]["over"] == 4094

        # the lane's check word is that of the line with 4,094 in the dropped words
        sent = link_stream.clean[start + link.WORD_ACTIVE:start + link.WORD_END_PREAMBLE, 3].copy()
        sent[40:42] = 4094
        assert words[start + link.WORD_CHECK, 3] == rules.check(int(sent.sum()))
        assert words[start + link.WORD_CHECK, 3] != link_stream.clean[start + link.WORD_CHECK, 3]
        touched = np.zeros(words.shape, bool)
        touched[start + 45:start + 47, 3] = touched[start + link.WORD_CHECK, 3] = True
        assert (words[~touched] == link_stream.clean[~touched]).all()

    for change in ({"over": 4000}, {"over": 4094, "level": 1}, {"over": 4094, "first_word": 217, "words": 3}):
        with pytest.raises(scene.CaseError):
            link_stream(dict(dropout, **change))


LINK_CASES = [name for name in case_names("link_") if scene.load_case(CASES / f"{name}.json")["faults"]]


@pytest.mark.parametrize("name", LINK_CASES)
def test_link_cases_change_only_their_words(generated, name):
    case = generated(name)
    words = case.words.astype(np.int64)
    reference = clean_words(case).astype(np.int64)
    touched = np.zeros(words.shape, bool)
    lines = case.lines
    for applied in case.meta["faults"]:
        kind = applied["fault"]["kind"]
        for change in applied["changes"]:
            lanes = change.get("lanes", [change.get("lane")])
            span = slice(change["time"], change.get("end", change["time"] + 1))
            if kind in ("lane_words", "false_preamble"):
                assert (words[span][:, lanes] == np.array(change["values"])[:, None]).all(), change
            elif kind in ("idle_run", "lane_dropout"):
                assert (words[span][:, lanes] == change["level"]).all(), change
            touched[span, lanes] = True

            # The check word of a line whose active words changed is taken again only where
            # the sensor sent the new words.
            if kind == "idle_run" or change.get("over"):
                start = int(lines[change["line"], 0])
                touched[start + link.WORD_CHECK, lanes] = True
                active = words[start + link.WORD_ACTIVE:start + link.WORD_END_PREAMBLE]
                assert (words[start + link.WORD_CHECK] == [rules.check(t) for t in active.sum(axis=0)]).all()
    assert touched.any()
    assert (words[~touched] == reference[~touched]).all()
