"""Top-level testbench runs: four sensors each, one case per sensor."""

from bench import ROOT
from suites_link import LINK

CASES = ROOT / "tests" / "cases"
OWN = CASES

# Registers of the offset-600 channel: the largest line offset together with
# pixel-affecting shadows, so the commit path is exercised at the first frame.
OFFSET_600 = {
    "line_offset": 600,
    "knee_t0": 2816,
    "det_t1": 640,
    "out_mid": 1088,
}

# Every run plans its clocks, phases and lane delays from a seed of its own, so a run added to a
# suite moves no other run. A sensor's "seed" is another thing: it renders that sensor's case
# with its own noise and texture.
CI = [
    {
        "name": "ci_a",
        "seed": 1,
        "sensors": [
            {"name": "ratios", "case": CASES / "short_ratios.json", "drift": 300, "covers": "R8",
             "release_frames": True},
            {"name": "miscorrect", "seed": 13, "case": CASES / "short_miscorrect.json", "drift": -1000, "covers": "R2",
             "release_frames": True},
            {"name": "pause", "seed": 17, "case": CASES / "short_pause.json", "covers": "R5"},
            {"name": "start_lost", "seed": 19, "case": CASES / "short_start_lost.json", "drift": -300, "covers": "S1",
             "release_frames": True},
        ],
    },
    {
        "name": "ci_b",
        "seed": 2,
        "sensors": [
            {"name": "offset_600", "seed": 23, "case": CASES / "short_clean.json", "drift": 5000, "registers": OFFSET_600,
             "covers": "R1"},
            {"name": "clock_stop", "case": CASES / "short_clock_stop.json", "drift": -5000, "covers": "R3 R9"},
            {"name": "silent_lanes", "seed": 29, "case": CASES / "short_silent_lanes.json", "drift": 1000, "covers": "R2"},
            {"name": "code_all_lanes", "seed": 31, "case": CASES / "short_code_all_lanes.json", "drift": -1000, "covers": "R2"},
        ],
    },
    {
        "name": "ci_c",
        "seed": 3,
        "sensors": [
            {"name": "channel_reset", "case": OWN / "top_long_clean.json", "drift": 300, "covers": "R7",
             "events": [{"kind": "channel_reset", "frame": 2, "slot": 6, "hold_us": 30}]},
            {"name": "table_commit", "case": OWN / "top_table.json", "drift": -300, "covers": "R6 S2",
             "events": [{"kind": "table"}]},
            {"name": "pause_long", "seed": 37, "case": CASES / "short_pause_long.json", "drift": 1000, "covers": "R5 P6"},
            {"name": "frame_start_lost", "seed": 41, "case": CASES / "short_frame_start_lost.json", "drift": -5000,
             "covers": "R2"},
        ],
        "pix_reset": {"sensor": 2, "frame": 4, "slot": 9, "hold_us": 25},
    },
    {
        "name": "ci_d",
        "seed": 4,
        "sensors": [
            {"name": "pixel_bits", "case": CASES / "short_pixel_bits.json", "drift": 700, "covers": "P3"},
            {"name": "packet_bits", "seed": 43, "case": CASES / "short_packet_bits.json", "drift": -2000, "covers": "S4 R8"},
            {"name": "line_missing", "seed": 47, "case": CASES / "short_line_missing.json", "drift": 3000, "covers": "S1 R2"},
            {"name": "line_truncated", "seed": 53, "case": CASES / "short_line_truncated.json", "drift": -700, "covers": "R5"},
        ],
    },
    {
        "name": "ci_e",
        "seed": 5,
        "sensors": [
            {"name": "skew", "case": CASES / "short_skew.json", "drift": 1500, "covers": "skew"},
            {"name": "skew_s", "seed": 59, "case": CASES / "short_skew_s.json", "drift": -1500, "covers": "skew"},
            {"name": "code_one_lane", "seed": 61, "case": CASES / "short_code_one_lane.json", "drift": 100, "covers": "R2"},
            {"name": "code_several", "seed": 67, "case": CASES / "short_code_several_lanes.json", "drift": -100, "covers": "R2"},
        ],
    },
    {
        "name": "ci_f",
        "seed": 6,
        "sensors": [
            {"name": "stop_150", "case": OWN / "top_stop_150.json", "drift": 2000, "covers": "R3 R9 C2",
             "events": [
                 {"kind": "lane_status", "label": "stopped", "pause": 0, "after_us": 20, "down": 0x3F},
                 {"kind": "lane_status", "label": "back", "line": [3, 2, "L"], "down": 0},
             ]},
            {"name": "stop_290", "seed": 71, "case": OWN / "top_stop_290.json", "drift": -2000, "covers": "R3 R9"},
            {"name": "stop_430", "seed": 73, "case": OWN / "top_stop_430.json", "drift": 500, "covers": "R3 R9"},
            {"name": "stop_blank", "case": OWN / "top_stop_blank.json", "drift": -500, "covers": "R3 R9"},
        ],
    },
]

CI += [
    {
        "name": "ci_g",
        "seed": 7,
        "sensors": [
            {"name": "cut_lm", "case": CASES / "short_cut_lm.json", "drift": 800, "covers": "A1"},
            {"name": "cut_s", "case": CASES / "short_cut_s.json", "drift": -1200, "covers": "A1 R5"},
            {"name": "lane_failed", "case": CASES / "short_lane_failed.json", "drift": 400, "covers": "B2",
             "events": [
                 {"kind": "lane_status", "label": "before", "line": [1, 2, "L"], "down": 0},
                 {"kind": "lane_status", "label": "after", "line": [1, 12, "L"], "down": 0, "failed": [0x08]},
             ]},
            {"name": "frame_size", "seed": 113, "case": CASES / "short_clean.json", "drift": -400, "covers": "C1",
             "events": [{"kind": "frame_size", "line": [1, 3, "L"]}]},
        ],
    },
    {
        "name": "ci_h",
        "seed": 8,
        "sensors": [
            {"name": "silent_one", "case": CASES / "short_silent_one.json", "drift": 600, "covers": "B1",
             "events": [
                 {"kind": "lane_status", "label": "silent", "line": [1, 7, "L"], "down": 0x04, "failed": [0x04]},
                 {"kind": "lane_status", "label": "back", "line": [2, 4, "L"], "down": 0, "failed": [0x04]},
             ]},
            {"name": "silent_two", "case": CASES / "short_silent_two.json", "drift": -600, "covers": "B1",
             "events": [
                 {"kind": "lane_status", "label": "silent", "line": [1, 10, "S"], "down": 0x21, "failed": [0x21]},
                 {"kind": "lane_status", "label": "back", "line": [2, 6, "L"], "down": 0, "failed": [0x21]},
             ]},
            {"name": "silent_six", "case": CASES / "short_silent_six.json", "drift": 1500, "covers": "B1",
             "events": [
                 {"kind": "lane_status", "label": "silent", "line": [1, 7, "M"], "down": 0x3F},
                 {"kind": "lane_status", "label": "back", "line": [2, 3, "L"], "down": 0},
             ]},
            {"name": "dead_lane", "case": CASES / "short_dead_lane.json", "drift": -900, "covers": "B3",
             "never_aligns": True,
             "events": [
                 {"kind": "lane_status", "label": "first", "line": [0, 5, "L"], "down": 0x10},
                 {"kind": "lane_status", "label": "later", "line": [2, 3, "L"], "down": 0x10},
             ]},
        ],
    },
    {
        "name": "ci_i",
        "seed": 9,
        "sensors": [
            {"name": "return_gap", "case": CASES / "top_return_gap.json", "drift": 300, "covers": "counting window"},
            {"name": "stop_s", "case": CASES / "short_stop_s.json", "drift": -700, "covers": "R5 R9",
             "events": [{"kind": "lane_status", "label": "stopped", "pause": 0, "after_us": 5, "down": 0x3F}]},
            {"name": "second_loss", "case": CASES / "top_second_loss.json", "drift": 900, "covers": "R9"},
            {"name": "second_loss_early", "case": CASES / "top_second_loss_early.json", "drift": -300, "covers": "R9"},
        ],
    },
    {
        "name": "ci_j",
        "seed": 10,
        "sensors": [
            {"name": "second_uncounted", "case": CASES / "top_second_loss_uncounted.json", "drift": 600, "covers": "P12"},
            {"name": "second_late", "case": CASES / "top_second_loss_late.json", "drift": -800, "covers": "P12"},
            {"name": "second_stale", "case": CASES / "top_second_loss_stale.json", "drift": 400, "covers": "P12"},
            {"name": "second_lanes", "case": CASES / "top_second_loss_lanes.json", "drift": -400, "covers": "P12"},
        ],
    },
    {
        "name": "ci_wrap",
        "seed": 11,
        "sensors": [
            {"name": "tag_wrap", "case": CASES / "full_tag_wrap.json", "drift": 300, "covers": "P4"},
            {"name": "gradient", "case": CASES / "gradient_120db.json", "drift": -1000},
            {"name": "motion", "case": CASES / "motion_full.json", "drift": 1000},
            {"name": "angles", "case": CASES / "angles_full.json", "drift": -300},
        ],
    },
]

# Motion check: moving, headlight and static scenes with the check on, and the moving scene
# with the check off against the release 1.0 frames. The static channel gets a new noise
# table and has the check switched off and on again by commits.
MOTION_ON = {"motion": 1}

CI += [
    {
        "name": "ci_k",
        "seed": 12,
        "sensors": [
            {"name": "moving", "case": CASES / "top_motion_moving.json", "drift": 1200, "registers": MOTION_ON,
             "visible": [0, 4], "covers": "motion"},
            {"name": "headlight", "case": CASES / "top_motion_headlight.json", "drift": -800,
             "registers": MOTION_ON, "visible": [0, 4], "headlight": True, "covers": "M2"},
            {"name": "static_noise", "case": CASES / "top_motion_static.json", "drift": 300, "registers": MOTION_ON,
             "covers": "M1",
             "events": [{"kind": "noise", "k": 1}]},
            {"name": "moving_off", "seed": 89, "case": CASES / "top_motion_moving.json", "drift": -1500,
             "covers": "release 1.0", "release_frames": True},
        ],
    },
]

# Lanes that drop out for less than a line: 0x000 in L and M lines and in S lines, 0xFFF in all
# three, and dropouts through the end preamble, end code and check word or in blanking lines.
CI += [
    {
        "name": "ci_dropout",
        "seed": 13,
        "sensors": [
            {"name": "dropout_lm", "case": CASES / "short_dropout_lm.json", "drift": 700, "covers": "P13"},
            {"name": "dropout_s", "case": CASES / "short_dropout_s.json", "drift": -800, "covers": "P13 R5"},
            {"name": "dropout_high", "case": CASES / "short_dropout_high.json", "drift": 1100, "covers": "P13"},
            {"name": "dropout_edges", "case": CASES / "short_dropout_edges.json", "drift": -400, "covers": "P13"},
        ],
    },
]

# Frames of 200 rows, so that the counts of one frame pass 4,095: a code word error on every lane
# of every code word, uncorrectable tag words on two lanes, and check failures with substituted
# rows. The status registers are read in the middle of every frame and after a channel reset.
STATUS_READS = {"kind": "status", "frames": [1, 2, 3, 4, 5], "slot": 100}

CI += [
    {
        "name": "ci_regs",
        "seed": 14,
        "sensors": [
            {"name": "code_all_words", "case": CASES / "mid_code_all_words.json", "drift": 300, "covers": "D6",
             "events": [STATUS_READS]},
            {"name": "code_fatal", "case": CASES / "mid_code_fatal.json", "drift": -300, "covers": "D6",
             "events": [STATUS_READS]},
            {"name": "channel_reset", "case": CASES / "mid_clean.json", "drift": 1000, "covers": "R7 D6",
             "events": [{"kind": "channel_reset", "frame": 2, "slot": 100, "hold_us": 30}]},
            {"name": "check_subst", "case": CASES / "mid_check_subst.json", "drift": -1000, "covers": "D6",
             "events": [STATUS_READS]},
        ],
    },
]

# Ring tags: rows merged from lines left in the rings by the frame before, and S lines whose
# wrong tag names the slot of the L line after them.
CI += [
    {
        "name": "ci_rings",
        "seed": 47,
        "sensors": [
            {"name": "stale_l", "case": CASES / "ring_stale_l.json", "drift": 600, "covers": "D3"},
            {"name": "stale_m", "case": CASES / "ring_stale_m.json", "drift": -900, "covers": "D3"},
            {"name": "s_tag", "case": CASES / "ring_s_tag.json", "drift": 1300, "covers": "D5"},
            {"name": "s_tag_far", "case": CASES / "ring_s_tag_far.json", "drift": -400, "covers": "D5"},
        ],
    },
]

# Frames that the rules decide: sensors without a valid ratio packet from power-up (a wrong
# check word, or rho_M of 15 with a matching one), the first two with a commit while their frames
# run, one without a packet after a return, and pauses before S(0) that make it late on three
# frames. The first three are placed by their streams' frame starts, because the rules and not
# the model decide which of their frames are sent.
COMMIT_MID_FRAME = {"kind": "commit", "frame": 3, "slot": 12}

CI += [
    {
        "name": "ci_fly",
        "seed": 53,
        "sensors": [
            {"name": "no_ratio", "case": CASES / "fly_no_ratio.json", "drift": 400, "covers": "D2",
             "stream_frames": True, "never_live": True, "events": [COMMIT_MID_FRAME]},
            {"name": "out_of_range", "case": CASES / "fly_out_of_range.json", "drift": -600, "covers": "D2",
             "stream_frames": True, "never_live": True, "events": [COMMIT_MID_FRAME]},
            {"name": "return_no_ratio", "case": CASES / "fly_return.json", "drift": 900, "covers": "D2 R9",
             "stream_frames": True},
            {"name": "late_start", "case": CASES / "fly_late_start.json", "drift": -300, "covers": "D4"},
        ],
    },
]

# runs of the link events
CI += LINK

FULL = [
    {
        "name": "full",
        "seed": 1,
        "table": True,
        "sensors": [
            {"name": "static", "case": CASES / "static_full.json", "drift": 300},
            {"name": "motion", "case": CASES / "motion_full.json", "drift": -300},
            {"name": "angles", "case": CASES / "angles_full.json", "drift": 1000},
            {"name": "gradient", "case": CASES / "gradient_120db.json", "drift": -1000},
        ],
    },
]

SUITES = {"ci": CI, "full": FULL}
