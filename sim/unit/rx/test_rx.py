"""Receiver, rings and flywheel on short frames (H = 16, F = 25)."""

import numpy as np
import pytest

import linkgen as lg
import rxcheck as rc
from spume import link

H, F = 16, 25
T, W = 2200, 32
LEAD = rc.lead_bits([5, 2, 9, 0, 11, 7], [0, 2, 5, 1, 3, 4])
SLOT_CYCLES = 3 * link.LINE_WORDS * 3


# Rows 0 to 4 of a frame must not find their row tags left in the ring by the
# previous frame. Its rows 11 to 15 have tags 12 to 16, so none aliases here,
# and the same holds for H = 720 (rows 715 to 719 have tags 116 to 120).
def clean_run(workdir, name, lead=LEAD, skew=(0, 1, 2), slots=3 * F + 4, edit=None, ppm=0.0,
              first_slot=-4):
    sensor = lg.Sensor(H, F, skew)
    stimulus = lg.Stimulus()
    stimulus.reset(60)
    segment = rc.data_segment(stimulus, sensor, first_slot, slots, lead, edit)
    return rc.simulate(workdir, name, stimulus, [segment], active=H, frame_rows=F, ppm=ppm)


def paused_run(workdir, name, sensor, first_slot, slots, pauses, edit=None, lead=LEAD):
    """A sensor stream with clock pauses, given as (slot, exposure, word, sclk cycles)."""
    words, lines = sensor.build(first_slot, slots)
    if edit is not None:
        edit(words, lines)
    meta = {"pauses": [{"at": lg.word_index(lines, slot, exposure, word), "word_times": cycles / 3}
                       for slot, exposure, word, cycles in pauses]}
    stimulus, base, shift = lg.case_stimulus(words, meta, lead)
    rc.place_lines(lines, base, lead, shift)
    segment = rc.Segment(lines=lines, base=base, lead=lead, words=words)
    run = rc.simulate(workdir, name, stimulus, [segment], active=H, frame_rows=F)
    return run, words, meta


def agrees_with_model(run, words, meta=None, after_unsent=()):
    """Status lines and ring reads of the run against the channel model."""
    metadata = rc.model_run(words, meta or {}, H, F)
    assert rc.compare_with_model(run, metadata, after_unsent) == len(metadata)
    rc.compare_reads(run, metadata)
    rc.check_ring_landing(run)
    return metadata


def settled(run, after_slot=-2):
    """Lines from `after_slot` on, which the receiver must not miss."""
    return [meta for _, _, meta in run.all_lines() if meta["slot"] >= after_slot]


def check_clean_lines(run, after_slot=-2):
    rc.match_events(run)
    groups = rc.writes_by_line(run)
    for meta in settled(run, after_slot):
        assert "event" in meta, f"no event for line {meta['slot'], meta['exposure']}"
        rc.check_event(meta["event"], meta)
        writes = groups[id(meta["event"])]
        if meta["v"]:
            assert not writes, meta
        else:
            rc.check_line_written(meta, writes)
        if meta["slot"] < max(m["slot"] for _, _, m in run.all_lines()):
            assert "end" in meta, f"no end event for line {meta['slot'], meta['exposure']}"
            rc.check_end(meta["end"], meta)


def check_steady_frames(run, first_live=0):
    """Whole frames of F passes, ticks on the S codes, ratios of each frame."""
    sources = rc.pass_sources(run)
    frames = rc.frames(run)
    assert len(frames) >= 2
    for number, passes in enumerate(frames[:-1]):
        assert [p["t"] for p in passes] == list(range(F)), number
        for p in passes:
            assert p["subst"] == 0 and p["lost"] == 0 and p["lost_flag"] == 0, p
    for p, source in zip(run.log["passes"], sources):
        assert source is not None, f"pass without its S event {p}"
        assert source["row"] == p["t"], (p, source)
    for passes in frames:
        start = passes[0]
        source = sources[run.log["passes"].index(start)]
        if start["live"]:
            assert (start["rho_m"], start["rho_s"]) == lg.ratios(source["frame"])
            assert start["ratio_tag"] == link.frame_tag(source["frame"])
            assert start["no_ratio"] == 0
    assert all(p[0]["live"] for p in frames[first_live:])
    assert [p[0]["frame_number"] for p in frames] == list(range(len(frames)))
    gaps = rc.intervals(run)
    assert np.all(np.abs(gaps - T) <= 2), gaps
    return sources


def test_short_frame(workdir):
    run = clean_run(workdir, "short")
    check_clean_lines(run)
    sources = check_steady_frames(run)
    assert rc.check_reads(run, sources) >= 2 * H
    for p in run.log["passes"]:
        assert p["inserted"] == 0 and p["corr"] == 0 and p["fatal"] == 0 and p["check"] == 0
        assert p["loss"] == 0
    agrees_with_model(run, run.segments[0].words)


@pytest.mark.parametrize("position", range(12))
def test_alignment_every_offset(workdir, position):
    lead = [position + 12 * skew for skew in (0, 0, 0, 0, 0, 0)]
    run = clean_run(workdir, f"offset{position}", lead=lead, slots=6)
    check_clean_lines(run, after_slot=-3)


@pytest.mark.parametrize("seed", range(4))
def test_deskew(workdir, seed):
    rng = np.random.default_rng(seed)
    skews = rng.permutation([0, 1, 2, 3, 4, 5])
    offsets = rng.integers(0, 12, 6)
    lead = rc.lead_bits(offsets, skews)
    run = clean_run(workdir, f"deskew{seed}", lead=lead, slots=6)
    check_clean_lines(run, after_slot=-3)


def test_largest_exposure_skew(workdir):
    run = clean_run(workdir, "skew3", skew=(0, 3, 3))
    check_clean_lines(run)
    sources = check_steady_frames(run)
    assert rc.check_reads(run, sources) >= 2 * H


def test_drift(workdir):
    run = clean_run(workdir, "drift", ppm=3000.0)
    check_clean_lines(run)
    sources = rc.pass_sources(run)
    assert all(s is not None for s in sources)
    assert rc.check_reads(run, sources) >= 2 * H


# protected-word faults

def single_bit(bit):
    return 1 << bit


def double_bits(first, second):
    return (1 << first) | (1 << second)


def miscorrect_to(words, index, lanes, data7, bit=3):
    """Make the lanes' word one bit away from the codeword of `data7`."""
    for lane in lanes:
        words[index, lane] = int(link.ENCODE[data7]) ^ (1 << bit)


def slot_of(frame, row, exposure, skew=(0, 1, 2)):
    return frame * F + row + skew[exposure]


def test_single_bit_errors_corrected(workdir):
    # S rows 1 to 6 of frame 1: every lane has the same bit of its start code
    # and of its row tag flipped, so all twelve bit positions are corrected.
    # One lane of the end code of an M line and three lanes of the frame tag
    # of a blanking L line of frame 0 add more corrections; the frame tag is
    # an active word, so that line also fails its check.
    rows = range(1, 7)
    s_slots = [slot_of(1, row, link.EXPOSURE_S) for row in rows]
    l_blank = slot_of(0, H + 1, link.EXPOSURE_L)

    def edit(words, lines):
        for row, slot in zip(rows, s_slots):
            sav = lg.word_index(lines, slot, link.EXPOSURE_S, link.WORD_SAV)
            lg.flip(words, sav, range(6), single_bit(row - 1))
            tag = lg.word_index(lines, slot, link.EXPOSURE_S, link.WORD_TAG)
            lg.flip(words, tag, range(6), single_bit(row + 5))
        eav = lg.word_index(lines, s_slots[0], link.EXPOSURE_M, link.WORD_EAV)
        lg.flip(words, eav, [2], single_bit(1))
        frame_tag = lg.word_index(lines, l_blank, link.EXPOSURE_L, link.WORD_ACTIVE)
        lg.flip(words, frame_tag, [0, 4, 5], single_bit(6))

    run = clean_run(workdir, "single_bit", edit=edit)
    rc.match_events(run)
    for meta in settled(run):
        key = (meta["slot"], meta["exposure"])
        expected, check = 0, 0
        if meta["exposure"] == link.EXPOSURE_S and meta["slot"] in s_slots:
            expected = 12
        if key == (s_slots[0], link.EXPOSURE_M):
            expected = 1
        if key == (l_blank, link.EXPOSURE_L):
            expected, check = 3, 1
        rc.check_event(meta["event"], meta)
        if "end" in meta:
            rc.check_end(meta["end"], meta, corr=expected, check=check)
    sources = check_steady_frames(run)
    assert rc.check_reads(run, sources) >= 2 * H
    latched = [p["corr"] for p in run.log["passes"] if p["t"] == H + 1]
    assert latched[:3] == [3, 6 * 12 + 1, 0], latched
    agrees_with_model(run, run.segments[0].words)


def test_voted_out_lanes(workdir):
    s_slot = slot_of(1, 3, link.EXPOSURE_S)
    l_slot = slot_of(1, 5, link.EXPOSURE_L)
    m_slot = slot_of(1, 6, link.EXPOSURE_M)

    def edit(words, lines):
        sav = lg.word_index(lines, s_slot, link.EXPOSURE_S, link.WORD_SAV)
        lg.flip(words, sav, [1, 4], double_bits(2, 8))
        tag = lg.word_index(lines, s_slot, link.EXPOSURE_S, link.WORD_TAG)
        miscorrect_to(words, tag, [0, 5], link.row_tag(77))
        lost_sav = lg.word_index(lines, l_slot, link.EXPOSURE_L, link.WORD_SAV)
        lg.flip(words, lost_sav, [0, 2, 4], double_bits(0, 5))
        lost_tag = lg.word_index(lines, m_slot, link.EXPOSURE_M, link.WORD_TAG)
        lg.flip(words, lost_tag, [1, 3, 5], double_bits(6, 9))

    run = clean_run(workdir, "voted_out", edit=edit)
    rc.match_events(run)
    groups = rc.writes_by_line(run)
    for meta in settled(run):
        key = (meta["slot"], meta["exposure"])
        event = meta["event"]
        if key == (s_slot, link.EXPOSURE_S):
            rc.check_event(event, meta)
            rc.check_end(meta["end"], meta, corr=2, fatal=2)
        elif key == (l_slot, link.EXPOSURE_L):
            assert event["code_ok"] == 0 and meta["end"]["fatal"] == 3
            assert not groups[id(event)]
        elif key == (m_slot, link.EXPOSURE_M):
            assert event["code_ok"] == 1 and event["tag_ok"] == 0 and meta["end"]["fatal"] == 3
            assert not groups[id(event)]
        else:
            rc.check_event(event, meta)
    sources = rc.pass_sources(run)
    frames = rc.frames(run)
    substituted = [(n, p["t"]) for n, passes in enumerate(frames) for p in passes if p["subst"]]
    assert substituted == [(1, 5), (1, 6)], substituted
    assert all(p["inserted"] == 0 and p["lost"] == 0 for p in run.log["passes"])
    assert all(s is not None for s in sources)
    assert rc.check_reads(run, sources) >= 2 * H - 2
    agrees_with_model(run, run.segments[0].words)


def test_miscorrected_code_rejected_by_window(workdir):
    skew = (0, 0, 0)
    m_slot = slot_of(1, 4, link.EXPOSURE_M, skew)

    def edit(words, lines):
        sav = lg.word_index(lines, m_slot, link.EXPOSURE_M, link.WORD_SAV)
        miscorrect_to(words, sav, range(6), link.code_data(link.EXPOSURE_S, 0, 0, 0), bit=7)

    run = clean_run(workdir, "miscorrect", skew=skew, edit=edit)
    rc.match_events(run)
    _, meta = lg.find_line(run.segments[0].lines, m_slot, link.EXPOSURE_M)
    assert meta["event"]["exposure"] == link.EXPOSURE_S and meta["event"]["code_ok"] == 1
    frames = rc.frames(run)
    for passes in frames[:-1]:
        assert [p["t"] for p in passes] == list(range(F))
    substituted = [(n, p["t"]) for n, passes in enumerate(frames) for p in passes if p["subst"]]
    assert substituted == [(1, 4)], substituted
    assert all(p["inserted"] == 0 for p in run.log["passes"])
    gaps = rc.intervals(run)
    assert np.all(np.abs(gaps - T) <= 2), gaps
    agrees_with_model(run, run.segments[0].words)


def test_misdirected_line_does_not_overwrite_the_read(workdir):
    # The L line after S(5) carries a tag miscorrected to row 5, so it would
    # land in the slot that pass 5 is still reading. It is not written, and
    # row 5 is merged from its own L line, as in the model.
    skew = (0, 1, 3)
    l_slot = slot_of(1, 9, link.EXPOSURE_L, skew)

    def edit(words, lines):
        tag = lg.word_index(lines, l_slot, link.EXPOSURE_L, link.WORD_TAG)
        miscorrect_to(words, tag, range(6), link.row_tag(5))

    run = clean_run(workdir, "misdirected", skew=skew, edit=edit)
    rc.match_events(run)
    groups = rc.writes_by_line(run)
    _, meta = lg.find_line(run.segments[0].lines, l_slot, link.EXPOSURE_L)
    assert meta["event"]["tag"] == link.row_tag(5) and not groups[id(meta["event"])]
    frames = rc.frames(run)
    substituted = [(n, p["t"]) for n, passes in enumerate(frames) for p in passes if p["subst"]]
    assert substituted == [(1, 9)], substituted
    agrees_with_model(run, run.segments[0].words)


# S and L tags around the merge's read, with skew (1, 1, 3), where L(r + 3) follows S(r)
SKEW_113 = (1, 1, 3)


def set_tag(words, lines, slot, exposure, row):
    tag = lg.word_index(lines, slot, exposure, link.WORD_TAG)
    words[tag, :] = int(link.ENCODE[link.row_tag(row)])


def test_wrong_s_tag_keeps_the_next_l_line(workdir):
    # S(2) of frame 1 and S(5) of frame 2 carry the valid code word of the tags of rows 5 and
    # 13, both in the ring slot of the L line that follows. The S line is ignored and its row
    # substituted, and since the merge does not read that slot, L(5) and L(8) are written.
    faults = [(1, 2, 5), (2, 5, 13)]

    def edit(words, lines):
        for frame, row, tag_row in faults:
            set_tag(words, lines, slot_of(frame, row, link.EXPOSURE_S, SKEW_113), link.EXPOSURE_S, tag_row)

    run = clean_run(workdir, "wrong_s_tag", skew=SKEW_113, edit=edit)
    rc.match_events(run)
    groups = rc.writes_by_line(run)
    lines = run.segments[0].lines
    for frame, row, tag_row in faults:
        s_slot = slot_of(frame, row, link.EXPOSURE_S, SKEW_113)
        _, s_line = lg.find_line(lines, s_slot, link.EXPOSURE_S)
        assert s_line["event"]["tag"] == link.row_tag(tag_row), s_line["event"]
        for exposure in (link.EXPOSURE_L, link.EXPOSURE_M):
            _, after = lg.find_line(lines, s_slot + 1, exposure)
            assert after["row"] == row + 3 and after["row"] % 5 == tag_row % 5, after
            rc.check_event(after["event"], after)
            rc.check_line_written(after, groups[id(after["event"])])
    frames = rc.frames(run)
    substituted = [(n, p["t"]) for n, passes in enumerate(frames) for p in passes if p["subst"]]
    assert substituted == [(frame, row) for frame, row, _ in faults], substituted
    sources = rc.pass_sources(run)
    assert rc.check_reads(run, sources) >= 2 * H - 2
    agrees_with_model(run, run.segments[0].words)


def test_wrong_l_tag_on_the_read_slot_refused(workdir):
    # The L line after a correct S(r) names the slot that pass r is reading: in frame 1 L(7)
    # is miscorrected to row 4, in frame 2 L(9) carries the valid code word of row 11. Neither
    # is written, so rows 4 and 6 are merged from their own L lines and rows 7 and 9 are
    # substituted.
    faults = [(1, 4), (2, 6)]

    def edit(words, lines):
        first = slot_of(1, 4, link.EXPOSURE_S, SKEW_113) + 1
        miscorrect_to(words, lg.word_index(lines, first, link.EXPOSURE_L, link.WORD_TAG), range(6), link.row_tag(4))
        set_tag(words, lines, slot_of(2, 6, link.EXPOSURE_S, SKEW_113) + 1, link.EXPOSURE_L, 11)

    run = clean_run(workdir, "wrong_l_tag", skew=SKEW_113, edit=edit)
    rc.match_events(run)
    groups = rc.writes_by_line(run)
    lines = run.segments[0].lines
    for frame, row in faults:
        s_slot = slot_of(frame, row, link.EXPOSURE_S, SKEW_113)
        _, s_line = lg.find_line(lines, s_slot, link.EXPOSURE_S)
        rc.check_event(s_line["event"], s_line)
        _, after = lg.find_line(lines, s_slot + 1, link.EXPOSURE_L)
        assert after["row"] == row + 3, after
        assert after["event"]["slot"] == row % 5 and not groups[id(after["event"])], after["event"]
    frames = rc.frames(run)
    substituted = [(n, p["t"]) for n, passes in enumerate(frames) for p in passes if p["subst"]]
    assert substituted == [(frame, row + 3) for frame, row in faults], substituted
    sources = rc.pass_sources(run)
    assert rc.check_reads(run, sources) >= 2 * H - 2
    agrees_with_model(run, run.segments[0].words)


def lose_s_codes(rows, frame=1, skew=(0, 1, 2)):
    slots = [slot_of(frame, row, link.EXPOSURE_S, skew) for row in rows]

    def edit(words, lines):
        for slot in slots:
            sav = lg.word_index(lines, slot, link.EXPOSURE_S, link.WORD_SAV)
            lg.flip(words, sav, [0, 2, 4], double_bits(1, 10))
    return edit


def test_lost_s_code_inserts_tick(workdir):
    run = clean_run(workdir, "lost_s", edit=lose_s_codes([4]))
    frames = rc.frames(run)
    for passes in frames[:-1]:
        assert [p["t"] for p in passes] == list(range(F))
    substituted = [(n, p["t"]) for n, passes in enumerate(frames) for p in passes if p["subst"]]
    assert substituted == [(1, 4)], substituted
    passes = run.log["passes"]
    index = passes.index(frames[1][4])
    gaps = rc.intervals(run)
    assert abs(gaps[index - 1] - (T + W)) <= 2 and abs(gaps[index] - (T - W)) <= 2, gaps
    assert all(p["lost"] == 0 and p["lost_flag"] == 0 for p in passes)
    assert [p["inserted"] for p in passes if p["t"] == H + 1][:3] == [0, 1, 0]
    sources = rc.pass_sources(run)
    assert rc.check_reads(run, sources) >= 2 * H - 1
    agrees_with_model(run, run.segments[0].words)


def check_never_cut(run, shortest=H + 6):
    frames = rc.frames(run)
    for passes in frames[:-1]:
        rows = [p["t"] for p in passes]
        assert rows == list(range(len(rows))), rows
        assert len(rows) >= shortest, rows
    return frames


def test_two_lost_s_codes_declare_loss(workdir):
    # The second inserted tick (row 5) declares the loss. The frame goes on at
    # our own period up to its status line, is flagged lost from row 5 on, and
    # the receiver never lost the lanes, so no black frame follows it.
    run = clean_run(workdir, "loss", edit=lose_s_codes([4, 5]), slots=4 * F + 4)
    frames = check_never_cut(run)
    lost = [(n, p["t"]) for n, passes in enumerate(frames) for p in passes if p["lost_flag"]]
    assert lost[0] == (1, 5) and all(n == 1 for n, _ in lost), lost
    assert [p["t"] for p in frames[1]] == list(range(H + 6))
    assert frames[2][0]["live"] == 1 and frames[2][0]["lost"] == 0
    assert all(p["lost"] == 0 and p["lost_flag"] == 0 for passes in frames[2:] for p in passes)
    assert [p["loss"] for p in run.log["passes"] if p["t"] == H + 1][:3] == [0, 1, 1]
    assert [p[0]["frame_number"] for p in frames] == list(range(len(frames)))
    sources = rc.pass_sources(run)
    start = run.log["passes"].index(frames[2][0])
    assert sources[start]["row"] == 0 and sources[start]["frame"] == 2
    agrees_with_model(run, run.segments[0].words)


def test_loss_after_the_status_line(workdir):
    # S codes of rows H + 5 and H + 6 are lost: the loss comes with pass
    # H + 6, so the frame is not flagged, and the next one is live.
    run = clean_run(workdir, "late_loss", edit=lose_s_codes([H + 5, H + 6]), slots=4 * F + 4)
    frames = check_never_cut(run)
    assert all(p["lost_flag"] == 0 for passes in frames for p in passes)
    assert [p["t"] for p in frames[1]] == list(range(H + 7))
    latched = [p for p in run.log["passes"] if p["t"] == H + 1]
    assert [(p["loss"], p["inserted"], p["fatal"]) for p in latched[:3]] == [(0, 0, 0), (0, 0, 0), (1, 2, 6)]
    assert frames[2][0]["live"] == 1
    agrees_with_model(run, run.segments[0].words)


def test_loss_at_a_frame_start(workdir):
    # S(24) of frame 1 and S(0) of frame 2 are lost, so the loss comes with
    # the inserted row 0 tick, which starts a black frame without substituted
    # rows. Frame 1 is not flagged, and frame 3 is taken after the black frame.
    def edit(words, lines):
        lose_s_codes([F - 1])(words, lines)
        lose_s_codes([0], frame=2)(words, lines)

    run = clean_run(workdir, "loss_at_start", edit=edit, slots=5 * F + 4)
    frames = check_never_cut(run)
    black = frames[2]
    assert black[0]["live"] == 0 and black[0]["no_ratio"] == 0 and len(black) == H + 6
    assert all(p["lost_flag"] and not p["subst"] for p in black)
    assert not any(p["lost_flag"] for p in frames[1])
    latched = next(p for p in black if p["t"] == H + 1)
    assert (latched["inserted"], latched["fatal"], latched["loss"]) == (2, 6, 1), latched
    sources = rc.pass_sources(run)
    assert sources[run.log["passes"].index(frames[3][0])]["frame"] == 3 and frames[3][0]["live"]
    agrees_with_model(run, run.segments[0].words)


def test_silent_lanes_on_running_clock(workdir):
    quiet = (slot_of(1, 2, link.EXPOSURE_L), slot_of(1, 6, link.EXPOSURE_L))

    def edit(words, lines):
        first = lg.word_index(lines, quiet[0], link.EXPOSURE_L, 0)
        last = lg.word_index(lines, quiet[1], link.EXPOSURE_L, 0)
        words[first:last, :] = 0

    run = clean_run(workdir, "silent", edit=edit, slots=4 * F + 4)
    frames = check_never_cut(run)
    assert any(p["lost"] for p in frames[1])
    assert frames[2][0]["live"] == 1 and all(p["lost"] == 0 for p in frames[2])
    lines = run.segments[0].lines
    quiet_from = lg.find_line(lines, quiet[0], link.EXPOSURE_L)[1]["tag_cycle"]
    quiet_to = lg.find_line(lines, quiet[1], link.EXPOSURE_L)[1]["tag_cycle"]
    spoken = [e for e in run.log["events"] if quiet_from < e["sc"] < quiet_to]
    assert not spoken, spoken[:2]
    sources = rc.pass_sources(run)
    start = run.log["passes"].index(frames[2][0])
    assert sources[start]["frame"] == 2 and sources[start]["row"] == 0


# frame starts

def test_inserted_frame_start(workdir):
    # S(0) of frame 2 is lost. Its tick is inserted, the frame has no packet
    # and is sent black with NO_RATIO, the sensor is not lost, and frame 3
    # gets the packet of its own blanking, not the one of frame 2.
    run = clean_run(workdir, "no_s0", edit=lose_s_codes([0], frame=2), slots=4 * F + 4)
    frames = check_never_cut(run)
    starts = [p[0] for p in frames]
    assert [(s["live"], s["no_ratio"]) for s in starts[:4]] == [(1, 0), (1, 0), (0, 1), (1, 0)]
    assert (starts[2]["rho_m"], starts[2]["rho_s"], starts[2]["ratio_tag"]) == (0, 0, 0)
    assert (starts[3]["rho_m"], starts[3]["rho_s"]) == lg.ratios(3)
    assert starts[3]["ratio_tag"] == link.frame_tag(3)
    assert frames[2][0]["subst"] == 1 and all(p["lost"] == 0 for p in run.log["passes"])
    agrees_with_model(run, run.segments[0].words)


def test_late_s_line_rephases(workdir):
    # The sensor clock stops for 1.5 us during M(5) of frame 1, so S(4) and
    # every later line come 148 cycles late, beyond the window but within
    # T / 4. The tick of row 4 is inserted, S(4) re-anchors the grid, and the
    # sensor is not lost.
    sensor = lg.Sensor(H, F, (0, 1, 2))
    m_slot = slot_of(1, 5, link.EXPOSURE_M)
    run, words, meta = paused_run(workdir, "rephase", sensor, -4, 3 * F + 4,
                                  [(m_slot, link.EXPOSURE_M, 100, 167)])
    frames = check_never_cut(run)
    substituted = [(n, p["t"]) for n, passes in enumerate(frames) for p in passes if p["subst"]]
    assert substituted == [(1, 4)], substituted
    assert all(p["lost"] == 0 and p["lost_flag"] == 0 for p in run.log["passes"])
    assert [p["inserted"] for p in run.log["passes"] if p["t"] == H + 1][:3] == [0, 1, 0]
    sources = rc.pass_sources(run)
    index = run.log["passes"].index(frames[1][4])
    assert sources[index] is None and all(s is not None for s in sources[index + 1:])
    agrees_with_model(run, words, meta)


def test_late_frame_start_rephases(workdir):
    # The same pause just before S(0) of frame 2: row 0 is inserted and frame
    # 2 starts black. The late S(0) re-phases the grid and hands its packet
    # over before pass 1, so row 0 is substituted and the rest is live.
    sensor = lg.Sensor(H, F, (0, 1, 2))
    s_slot = slot_of(2, 0, link.EXPOSURE_S)
    run, words, meta = paused_run(workdir, "rephase_zero", sensor, -4, 4 * F + 4,
                                  [(s_slot, link.EXPOSURE_S, 0, 167)])
    frames = check_never_cut(run)
    starts = [p[0] for p in frames]
    assert [(s["live"], s["no_ratio"]) for s in starts[:4]] == [(1, 0), (1, 0), (0, 1), (1, 0)]
    second = frames[2][1]
    assert (second["live"], second["no_ratio"]) == (1, 0)
    assert (second["rho_m"], second["rho_s"], second["ratio_tag"]) == (*lg.ratios(2), link.frame_tag(2))
    assert frames[2][0]["subst"] == 1 and not any(p["subst"] for p in frames[2][1:])
    assert all(p["lost"] == 0 for p in run.log["passes"])
    agrees_with_model(run, words, meta)


# ratio packets and the live rule

def blanking_lines(lines, frame):
    """Blanking lines that follow frame `frame` and carry the packet of frame + 1."""
    return [(index, meta) for index, meta in enumerate(lines)
            if meta["v"] and meta["frame"] == frame]


def test_ratio_packets_with_bit_errors(workdir):
    rng = np.random.default_rng(5)

    def edit(words, lines):
        # frame 2: two lanes damaged in every packet word, still valid
        for _, meta in blanking_lines(lines, 1):
            first = meta["word"] + link.WORD_ACTIVE
            lg.flip(words, first, [1, 2], single_bit(3))
            for offset in (1, 2, 3):
                for lane in (0, 3):
                    lg.flip(words, first + offset, [lane], int(rng.integers(1, 4096)))
        # frame 3: three lanes damaged in rho_m of every packet, none valid
        for _, meta in blanking_lines(lines, 2):
            first = meta["word"] + link.WORD_ACTIVE
            for lane in (1, 2, 5):
                lg.flip(words, first + 1, [lane], 0x010 << lane)
        # frame 4: only the last blanking line of each exposure carries a good packet
        for _, meta in blanking_lines(lines, 3):
            if meta["row"] != F - 1:
                first = meta["word"] + link.WORD_ACTIVE
                lg.flip(words, first + 3, [0, 1, 2], 0x001)

    run = clean_run(workdir, "packets", edit=edit, slots=5 * F + 4)
    frames = check_never_cut(run)
    sources = rc.pass_sources(run)
    starts = {sources[run.log["passes"].index(p[0])]["frame"]: p[0] for p in frames}
    for frame in (1, 2, 4):
        assert starts[frame]["live"] == 1, (frame, starts[frame])
        assert (starts[frame]["rho_m"], starts[frame]["rho_s"]) == lg.ratios(frame)
        assert starts[frame]["ratio_tag"] == link.frame_tag(frame)
    assert starts[3]["live"] == 0 and starts[3]["no_ratio"] == 1
    for passes in frames:
        assert all(p["subst"] == 0 and p["lost"] == 0 for p in passes)
    packets = [meta["end"] for _, _, meta in run.all_lines()
               if meta["v"] and meta["frame"] == 1 and "end" in meta]
    assert packets and all(end["packet"] for end in packets)
    agrees_with_model(run, run.segments[0].words)


def set_packet(words, meta, frame, rho_m, rho_s):
    first = meta["word"] + link.WORD_ACTIVE
    tag = int(link.ENCODE[link.frame_tag(frame)])
    words[first + 1, :] = rho_m
    words[first + 2, :] = rho_s
    words[first + 3, :] = link.check_value(tag + rho_m + rho_s)
    for lane in range(link.LANES):
        active = words[first:first + link.ACTIVE_WORDS, lane].astype(np.int64)
        words[meta["word"] + link.WORD_CHECK, lane] = link.check_word(active)


@pytest.mark.parametrize("ratios, valid", [((15, 300), False), ((301, 300), False),
                                            ((16, 16), True), ((4095, 4095), True)])
def test_ratio_range(workdir, ratios, valid):
    # every packet for frame 2 carries these ratios, with a matching check
    def edit(words, lines):
        for _, meta in blanking_lines(lines, 1):
            set_packet(words, meta, 2, *ratios)

    run = clean_run(workdir, f"range_{ratios[0]}_{ratios[1]}", edit=edit, slots=3 * F + 8)
    frames = check_never_cut(run)
    start = frames[2][0]
    assert start["live"] == int(valid) and start["no_ratio"] == int(not valid)
    assert (start["rho_m"], start["rho_s"]) == (ratios if valid else (0, 0))
    assert frames[3][0]["live"] == 1
    agrees_with_model(run, run.segments[0].words)


def test_ratio_with_bit_11_error(workdir):
    # Every lane carries rho_S with bit 11 flipped, and the line checks are
    # made to match, so only the packet check can reject it.
    def edit(words, lines):
        for _, meta in blanking_lines(lines, 1):
            set_packet(words, meta, 2, 100, 300)
            words[meta["word"] + link.WORD_ACTIVE + link.PACKET_RHO_S, :] ^= 0x800
            for lane in range(link.LANES):
                active = words[meta["word"] + link.WORD_ACTIVE:meta["word"] + link.WORD_END_PREAMBLE, lane]
                words[meta["word"] + link.WORD_CHECK, lane] = link.check_word(active.astype(np.int64))

    run = clean_run(workdir, "ratio_bit_11", edit=edit, slots=3 * F + 8)
    frames = check_never_cut(run)
    start = frames[2][0]
    assert start["live"] == 0 and start["no_ratio"] == 1
    assert (start["rho_m"], start["rho_s"]) == (0, 0)
    assert frames[3][0]["live"] == 1
    agrees_with_model(run, run.segments[0].words)


def test_first_frame_after_reset(workdir):
    # The stream starts just after L(0), so frame 0 cannot go live. It is sent
    # black with NO_RATIO as frame number 0, and frame 1 is live.
    sensor = lg.Sensor(H, F, (0, 1, 2))
    stimulus = lg.Stimulus()
    stimulus.reset(60)
    segment = rc.data_segment(stimulus, sensor, 1, 3 * F, LEAD)
    run = rc.simulate(workdir, "first", stimulus, [segment], active=H, frame_rows=F)
    frames = check_never_cut(run)
    sources = rc.pass_sources(run)
    sent = [sources[run.log["passes"].index(p[0])]["frame"] for p in frames]
    assert sent[:2] == [0, 1], sent
    assert [(p[0]["frame_number"], p[0]["live"], p[0]["no_ratio"]) for p in frames[:2]] == [(0, 0, 1), (1, 1, 0)]
    assert run.log["passes"][0] is frames[0][0]
    agrees_with_model(run, segment.words)


def skip_line(slot, exposure):
    def edit(words, lines):
        first = lg.word_index(lines, slot, exposure, 0)
        words[first:first + link.LINE_WORDS, :] = link.IDLE
    return edit


def chain(*edits):
    def edit(words, lines):
        for item in edits:
            item(words, lines)
    return edit


@pytest.mark.parametrize("missing", ["l_start", "m_start", "packet"])
def test_live_rule_after_loss(workdir, missing):
    # S codes of rows 18 and 19 of frame 1 are lost, which declares the loss.
    # The receiver keeps running, so no black frame follows, and frame 2 can
    # go live only with its L(0), M(0) and a packet received after the loss.
    # Without one of them frame 2 is sent black with NO_RATIO, and frame 3
    # is live.
    skew = (0, 1, 3)
    edits = [lose_s_codes([18, 19], skew=skew)]
    if missing == "l_start":
        edits.append(skip_line(slot_of(2, 0, link.EXPOSURE_L, skew), link.EXPOSURE_L))
    elif missing == "m_start":
        edits.append(skip_line(slot_of(2, 0, link.EXPOSURE_M, skew), link.EXPOSURE_M))
    else:
        def damage(words, lines):
            for _, meta in blanking_lines(lines, 1):
                lg.flip(words, meta["word"] + link.WORD_ACTIVE + 3, [0, 1, 2], 0x001)
        edits.append(damage)
    run = clean_run(workdir, f"live_{missing}", skew=skew, edit=chain(*edits), slots=5 * F + 4)
    frames = check_never_cut(run)
    sources = rc.pass_sources(run)
    sent = [sources[run.log["passes"].index(p[0])] for p in frames]
    assert [s["frame"] for s in sent[:4]] == [0, 1, 2, 3], [s["frame"] for s in sent]
    assert [p[0]["frame_number"] for p in frames] == list(range(len(frames)))
    assert (frames[2][0]["live"], frames[2][0]["no_ratio"]) == (0, 1)
    assert not any(p["live"] or p["lost_flag"] for p in frames[2])
    assert frames[3][0]["live"] == 1
    assert not any(p["lost_flag"] for p in frames[1][:19])
    assert all(p["lost_flag"] for p in frames[1][19:])
    # frame 2 counts everything after the pass H of frame 1
    latched = next(p for p in frames[2] if p["t"] == H + 1)
    assert (latched["inserted"], latched["fatal"], latched["loss"]) == (2, 6, 1), latched
    agrees_with_model(run, run.segments[0].words)


def test_s_ring_count_catches_a_pause(workdir):
    # The sensor clock stops for 100 cycles early in the active part of S(3)
    # of frame 1, so the reader meets the writer. The window is widened so
    # that the late S codes after the pause are still accepted.
    sensor = lg.Sensor(H, F, (0, 1, 2))
    words, lines = sensor.build(-4, 3 * F)
    slot = slot_of(1, 3, link.EXPOSURE_S)
    nibbles = lg.serialize(words, LEAD)
    cut = (lg.word_index(lines, slot, link.EXPOSURE_S, link.WORD_ACTIVE + 12) * 12 + max(LEAD)) // 4
    stimulus = lg.Stimulus()
    stimulus.reset(60)
    base = stimulus.data(nibbles[:cut])
    stimulus.add(np.full(100, lg.CTRL_STOPPED, np.uint32))
    stimulus.data(nibbles[cut:])
    rc.place_lines(lines, base, LEAD, lambda cycle: 100 if cycle > base + cut else 0)
    segment = rc.Segment(lines=lines, base=base, lead=LEAD, words=words)
    run = rc.simulate(workdir, "pause", stimulus, [segment], active=H, frame_rows=F, window=120)
    frames = check_never_cut(run)
    overtaken = [(r["t"], r["overtakes"]) for r in run.log["reads"] if r["overtakes"]]
    assert len(overtaken) == 1 and overtaken[0][0] == 3, overtaken
    assert all(p["lost"] == 0 and p["inserted"] == 0 for p in run.log["passes"])
    assert frames


# sensor clock loss and return

@pytest.mark.parametrize("case, pause_slots, first_live", [
    ("join_in_blanking", 48, 2), ("finish_black_frame", 40, 3), ("no_black_frame", 8, 2)])
def test_clock_loss_and_return(workdir, case, pause_slots, first_live):
    # The sensor clock stops during M(8) of frame 1 and the clock monitor holds
    # the receiver for 4,612 word times after it returns. The pause moves the
    # sensor's frames against our black frames: with 48 slots its S(0) meets
    # black frame 3 at row 23, after the status line, and is taken there; with
    # 40 slots it meets row 15, so that black frame finishes and the next
    # sensor frame is taken; with 8 slots the receiver is back before black
    # frame 2 would start, so none starts.
    skew = (0, 1, 3)
    sensor = lg.Sensor(H, F, skew)
    m_slot = slot_of(1, 8, link.EXPOSURE_M, skew)
    cycles = pause_slots * SLOT_CYCLES
    run, words, meta = paused_run(workdir, case, sensor, -4, 7 * F, [(m_slot, link.EXPOSURE_M, 100, cycles)])
    frames = check_never_cut(run)
    passes = run.log["passes"]
    stop = run.segments[0].base + (lg.word_index(run.segments[0].lines, m_slot, link.EXPOSURE_M, 100) * 12
                                   + max(LEAD)) // 4
    lost_rise = [sc for _, sc, value in run.log["lost"] if value == 1]
    assert lost_rise and 0 <= lost_rise[0] - stop - 223 < 20, (lost_rise, stop)

    sources = rc.pass_sources(run)
    kinds = [(sources[passes.index(p[0])] or {}).get("frame") for p in frames]
    live = [p[0]["live"] and not p[-1]["lost_flag"] for p in frames]
    first = live.index(True, 1)
    assert kinds[first] == first_live, kinds
    assert all(p[0]["lost_flag"] for p in frames[2:first]), "black frames are flagged lost"
    assert all(len(p) == H + 6 for p in frames[1:first])
    if case == "join_in_blanking":
        assert kinds[first - 1] is None and frames[first - 1][-1]["t"] == H + 5
    later = [p for p in passes if p["sy"] >= frames[first][0]["sy"]]
    assert all(p["lost"] == 0 for p in later)
    assert [p["t"] for p in later[:F]] == list(range(F))
    agrees_with_model(run, words, meta)


@pytest.mark.parametrize("mask", [0x020, 0x800])
def test_check_word_failure(workdir, mask):
    l_slot = slot_of(1, 2, link.EXPOSURE_L)

    def edit(words, lines):
        pixel = lg.word_index(lines, l_slot, link.EXPOSURE_L, link.WORD_ACTIVE + 100)
        lg.flip(words, pixel, [4], mask)

    run = clean_run(workdir, f"check_{mask:03x}", edit=edit)
    rc.match_events(run)
    flagged = [(meta["slot"], meta["exposure"]) for _, _, meta in run.all_lines()
               if "end" in meta and meta["end"]["check"]]
    assert flagged == [(l_slot, link.EXPOSURE_L)], flagged
    assert [p["check"] for p in run.log["passes"] if p["t"] == H + 1][:3] == [0, 1, 0]
    # the damaged pixel is used as received
    groups = rc.writes_by_line(run)
    _, meta = lg.find_line(run.segments[0].lines, l_slot, link.EXPOSURE_L)
    writes = groups[id(meta["event"])]
    expected = lg.ring_words(meta["pixels"])
    differing = [j for j, w in enumerate(writes) if w[4] != expected[j]]
    assert differing == [(6 * 100 + 4) // 3], differing
    agrees_with_model(run, run.segments[0].words)


def check_black_frames(run):
    frames = check_never_cut(run)
    assert len(frames) >= 2
    assert all(p["lost"] and p["lost_flag"] and not p["live"] for p in run.log["passes"])
    assert all(len(f) == H + 6 for f in frames[:-1])
    assert [p[0]["frame_number"] for p in frames] == list(range(len(frames)))
    assert all(p[0]["no_ratio"] == 0 and p[0]["rho_m"] == 0 for p in frames)
    assert [p["loss"] for p in run.log["passes"] if p["t"] == H + 1][:2] == [1, 1]
    starts = [p[0]["sy"] for p in frames]
    assert np.all(np.abs(np.diff(starts) - F * T) <= 1), np.diff(starts)
    return frames


def test_no_sensor_after_reset(workdir):
    # a running clock with silent lanes from the start: black frames follow
    stimulus = lg.Stimulus()
    stimulus.reset(60)
    stimulus.data(np.zeros(3 * F * SLOT_CYCLES, np.uint32))
    run = rc.simulate(workdir, "absent", stimulus, [], active=H, frame_rows=F)
    check_black_frames(run)
    first = run.log["passes"][0]
    assert abs(first["sy"] - (2 * (T + W) + 16)) < 40, first


def test_clock_lost_after_reset(workdir):
    # the clock monitor reports the clock lost: black frames start at once
    stimulus = lg.Stimulus()
    stimulus.reset(3 * F * SLOT_CYCLES, lost=True)
    run = rc.simulate(workdir, "clock_lost", stimulus, [], active=H, frame_rows=F)
    check_black_frames(run)
    assert run.log["passes"][0]["sy"] < 60, run.log["passes"][0]


def test_receiver_reset_alone(workdir):
    # The sensor-clock domain alone is reset for 300 cycles in the middle of
    # frame 1. No false event may cross, the rows around it are substituted
    # and the next frame is live again.
    sensor = lg.Sensor(H, F, (0, 1, 2))
    words, lines = sensor.build(-4, 3 * F + 4)
    nibbles = lg.serialize(words, LEAD).astype(np.uint32)
    start = (lg.word_index(lines, slot_of(1, 5, link.EXPOSURE_M), link.EXPOSURE_M, 100) * 12) // 4
    nibbles[start:start + 300] |= lg.CTRL_RESET
    stimulus = lg.Stimulus()
    stimulus.reset(60)
    base = stimulus.add(nibbles)
    rc.place_lines(lines, base, LEAD)
    segment = rc.Segment(lines=lines, base=base, lead=LEAD, words=words)
    run = rc.simulate(workdir, "rx_reset", stimulus, [segment], active=H, frame_rows=F)
    frames = check_never_cut(run)
    for passes in frames[:-1]:
        assert [p["t"] for p in passes] == list(range(F))
    # M(5), cut by the reset, keeps pixel count 0 in its slot, so row 5 is
    # substituted from pixel 0 whatever else the reset costs.
    substituted = [(n, p["t"]) for n, passes in enumerate(frames) for p in passes
                   if p["subst"] or 3 * p["limit"] < link.WIDTH]
    assert (1, 5) in substituted and all(n == 1 and 3 <= t <= 7 for n, t in substituted), substituted
    assert all(p["lost"] == 0 for p in run.log["passes"])
    assert frames[2][0]["live"] == 1
    in_reset = [e for e in run.log["events"] + run.log["ends"] if base + start <= e["sc"] < base + start + 300]
    assert not in_reset, in_reset


def test_full_size_frame(workdir):
    # One whole 720-row frame of the specification with the largest skew.
    # Every SAV, row tag and EAV has single-bit errors on three lanes and a
    # double-bit error on a fourth, so the per-frame counts saturate at 4,095.
    # The fourth lane takes turns among lanes 3 to 5, because a lane whose
    # start code fails on two lines in a row is a lane failure.
    active, frame_rows = 720, 750

    def edit(words, lines):
        for number, meta in enumerate(lines):
            for position in (link.WORD_SAV, link.WORD_TAG, link.WORD_EAV):
                index = meta["word"] + position
                lg.flip(words, index, [0, 1, 2], single_bit(5))
                lg.flip(words, index, [3 + number % 3], double_bits(1, 7))

    sensor = lg.Sensor(active, frame_rows, (0, 2, 3))
    stimulus = lg.Stimulus()
    stimulus.reset(60)
    segment = rc.data_segment(stimulus, sensor, -6, frame_rows + 12, LEAD, edit)
    run = rc.simulate(workdir, "full", stimulus, [segment], active=active, frame_rows=frame_rows)
    frames = rc.frames(run)
    assert [p["t"] for p in frames[0]] == list(range(frame_rows))
    assert all(p["subst"] == 0 and p["lost"] == 0 and p["live"] for p in frames[0])
    sources = rc.pass_sources(run)
    assert all(s is not None and s["row"] == p["t"] for p, s in zip(run.log["passes"], sources))
    assert rc.check_reads(run, sources) >= active
    gaps = rc.intervals(run)
    assert np.all(np.abs(gaps - T) <= 2)
    latched = frames[0][active + 1]
    assert (latched["corr"], latched["fatal"], latched["check"]) == (4095, 4095, 0), latched
    before = frames[0][active]
    assert before["corr"] == 0 and before["fatal"] == 0


# lane failure and lanes down

def lane_changes(run, lane, field):
    """Stimulus cycles at which a lane's down (field 1) or failed (field 2) bit changes, with its value."""
    result, last = [], None
    for cycle, down, failed in run.log["lanes"]:
        value = ((down, failed)[field - 1] >> lane) & 1
        if value != last:
            result.append((cycle, value))
            last = value
    return result


def test_silent_lane_fails_and_goes_down(workdir):
    # Lane 2 falls silent at the first word of L(10). L(10) is framed by the
    # other lanes and is its first miss; M(9) is the second, so the group stops
    # at M(9)'s row tag without a start event and LANE_STATUS names lane 2 in
    # the failure. The lane goes down 1,024 cycles after the group popped its
    # last preamble, the end preamble of the line before L(10), and stays down.
    l_slot = slot_of(1, 10, link.EXPOSURE_L)

    def edit(words, lines):
        words[lg.word_index(lines, l_slot, link.EXPOSURE_L, 0):, 2] = 0

    run = clean_run(workdir, "silent_lane", edit=edit, slots=2 * F)
    lines = run.segments[0].lines
    index, l_meta = lg.find_line(lines, l_slot, link.EXPOSURE_L)
    m_meta, before = lines[index + 1], lines[index - 1]
    rc.match_events(run)
    assert "event" in l_meta and l_meta["end"]["check"] == 1, l_meta.get("end")
    assert "event" not in m_meta and "end" not in m_meta
    assert not [e for e in run.log["events"] + run.log["ends"] if e["sc"] > l_meta["check_cycle"] + 60]

    failed = lane_changes(run, 2, 2)
    assert [value for _, value in failed] == [0, 1], failed
    assert 0 <= failed[1][0] - m_meta["tag_cycle"] <= rc.EVENT_LATENCY[1], (failed, m_meta["tag_cycle"])
    assert all(failed_lanes in (0, 0x04) for _, _, failed_lanes in run.log["lanes"])

    down = lane_changes(run, 2, 1)
    mark = run.segments[0].base + lg.word_cycle(before["word"] + link.WORD_END_PREAMBLE + 2, LEAD)
    assert [value for _, value in down] == [1, 0, 1], down
    assert 1024 <= down[2][0] - mark <= 1024 + 16, (down, mark)
    assert all(value == 0 for _, value in lane_changes(run, 0, 1)[1:])

    frames = rc.frames(run)
    assert any(p["lost"] for p in frames[1])


def test_lane_dead_from_power_up(workdir):
    # Lane 4 never carries a preamble: it stays down, the group never runs, and
    # the flywheel sends its own black frames. The other lanes come up at their
    # first preamble.
    def edit(words, lines):
        words[:, 4] = 0

    run = clean_run(workdir, "dead_lane", edit=edit, slots=3 * F + 4)
    assert not run.log["events"] and not run.log["ends"] and not run.log["writes"]
    assert run.log["lanes"][0][1:] == (0x3F, 0), run.log["lanes"][0]
    assert run.log["lanes"][-1][1:] == (0x10, 0), run.log["lanes"][-1]
    check_black_frames(run)


def test_two_start_code_misses_are_a_lane_failure(workdir):
    # Lane 3's start code fails on L(8) and on M(7), the next framed line. M(7)
    # gets no start event, so row 7 meets a tag mismatch. The group starts again
    # at M(7)'s end preamble, so S(6) of the same slot is received, and the
    # failure stays in LANE_STATUS.
    slot = slot_of(1, 8, link.EXPOSURE_L)

    def edit(words, lines):
        for exposure in (link.EXPOSURE_L, link.EXPOSURE_M):
            lg.flip(words, lg.word_index(lines, slot, exposure, link.WORD_SAV), [3], double_bits(0, 5))

    run = clean_run(workdir, "start_misses", edit=edit)
    rc.match_events(run)
    lines = run.segments[0].lines
    _, l_meta = lg.find_line(lines, slot, link.EXPOSURE_L)
    _, m_meta = lg.find_line(lines, slot, link.EXPOSURE_M)
    _, s_meta = lg.find_line(lines, slot, link.EXPOSURE_S)
    assert "event" in l_meta and "end" in l_meta
    assert "event" not in m_meta and "end" not in m_meta
    rc.check_event(s_meta["event"], s_meta)
    failed = lane_changes(run, 3, 2)
    assert [value for _, value in failed] == [0, 1], failed
    assert 0 <= failed[1][0] - m_meta["tag_cycle"] <= rc.EVENT_LATENCY[1]
    assert run.log["lanes"][-1][1:] == (0, 0x08)
    frames = check_never_cut(run)
    substituted = [(n, p["t"]) for n, passes in enumerate(frames) for p in passes if p["subst"]]
    assert substituted == [(1, 7)], substituted
    assert all(p["lost"] == 0 and p["inserted"] == 0 for p in run.log["passes"])
    agrees_with_model(run, run.segments[0].words)


def test_idle_runs_in_complete_s_lines(workdir):
    # Runs of 0x040 on all six lanes in complete S lines of frame 1, two words
    # short of the hold and one word past it. The ring count is held at the
    # last good word when the virtual reader comes within two words of it, and
    # the merge's first overtaken word must be where the model puts it: none
    # for the short runs, the start of the run for the long.
    runs = {}
    for row, (good, extra) in enumerate((g, e) for g in (-1, 0, 5, 20, 40, 80) for e in (-2, 1)):
        runs[row] = (good, rc.run_threshold(good) + extra)

    def edit(words, lines):
        for row, (good, length) in runs.items():
            base = lg.word_index(lines, slot_of(1, row, link.EXPOSURE_S), link.EXPOSURE_S, 0)
            first = base + link.WORD_ACTIVE + good + 1
            words[first:first + length, :] = link.IDLE
            for lane in range(link.LANES):
                active = words[base + link.WORD_ACTIVE:base + link.WORD_END_PREAMBLE, lane].astype(np.int64)
                words[base + link.WORD_CHECK, lane] = link.check_word(active)

    run = clean_run(workdir, "idle_runs", edit=edit)
    metadata = agrees_with_model(run, run.segments[0].words)
    reads = {r["t"]: r for r in sorted(run.log["reads"], key=lambda r: r["sy"])
             if rc.frames(run)[1][0]["sy"] < r["sy"] < rc.frames(run)[2][0]["sy"]}
    for row, (good, length) in runs.items():
        expected = 2 * (good + 1) if length >= rc.run_threshold(good) else -1
        assert reads[row]["missing"] == expected, (row, good, length, reads[row]["missing"])
    assert metadata[1]["substituted_rows"] == [row for row, (good, length) in runs.items()
                                               if length >= rc.run_threshold(good)]


# lane dropout shorter than a line

def preamble_hits(words, lane):
    """Bit positions in a lane's stream where twelve ones are followed by 24 zeros."""
    bits = "".join(f"{int(w):012b}" for w in words[:, lane])
    pattern = "1" * 12 + "0" * 24
    hits, at = [], bits.find(pattern)
    while at >= 0:
        hits.append(at)
        at = bits.find(pattern, at + 1)
    return hits


# frame 1, (row, exposure): lanes, first and last line word, level
DROPOUTS = {
    (2, link.EXPOSURE_L): ([1], 5 + 97, 5 + 97, 0x000),
    (4, link.EXPOSURE_M): ([0, 4], 5 + 60, 5 + 99, 0xFFF),
    (6, link.EXPOSURE_S): ([5], 5, 5, 0x000),
    (8, link.EXPOSURE_S): ([2], 5 + 150, 5 + 150, 0xFFF),
    (10, link.EXPOSURE_L): ([3], 5 + 200, 230, 0x000),
    (12, link.EXPOSURE_S): ([1], 5 + 190, 230, 0x000),
    (13, link.EXPOSURE_M): ([0], 5 + 213, 5 + 213, 0x000),
    (18, link.EXPOSURE_L): ([2], 5, 5 + 30, 0x000),
}


def test_lane_dropouts(workdir):
    # Lanes carry 0x000 or 0xFFF for a word time up to a few dozen words,
    # some through the end code and check word, in complete lines of frame 1.
    # Each active row keeps pixels up to six times the first dropped word,
    # from the L and M pixel counts or the S ring count; the blanking line
    # L(18) loses nothing. Each dropped lane fails one check word, which is no
    # lane failure.
    def edit(words, lines):
        clean = words.copy()
        for (row, exposure), (lanes, first, last, level) in DROPOUTS.items():
            base = lg.word_index(lines, slot_of(1, row, exposure), exposure, 0)
            words[base + first:base + last + 1, lanes] = level
        for lane in range(link.LANES):
            assert set(preamble_hits(words, lane)) <= set(preamble_hits(clean, lane)), lane

    run = clean_run(workdir, "dropouts", edit=edit)
    metadata = agrees_with_model(run, run.segments[0].words)
    passes = {p["t"]: p for p in rc.frames(run)[1]}
    reads = {r["t"]: r for r in sorted(run.log["reads"], key=lambda r: r["sy"])
             if rc.frames(run)[1][0]["sy"] < r["sy"] < rc.frames(run)[2][0]["sy"]}
    expected = {}
    for (row, exposure), (_, first, _, _) in DROPOUTS.items():
        if row < H:
            expected[row] = 6 * (first - link.WORD_ACTIVE)
    for row in range(H):
        lm_limit = min(3 * passes[row]["limit"], link.WIDTH)
        s_limit = 3 * reads[row]["missing"] if reads[row]["missing"] >= 0 else link.WIDTH
        assert min(lm_limit, s_limit) == expected.get(row, link.WIDTH), (row, lm_limit, s_limit)
    assert metadata[1]["substituted_rows"] == sorted(expected)
    latched = [p for p in run.log["passes"] if p["t"] == H + 1]
    assert [p["check"] for p in latched][:3] == [0, 8, 0], latched
    assert run.log["lanes"][-1][1:] == (0, 0), run.log["lanes"][-1]
