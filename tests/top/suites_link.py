"""Top-level runs of the link events: stops, restarts, S count holds, false preambles."""

from bench import ROOT

CASES = ROOT / "tests" / "cases"

LINK = [
    {
        "name": "link_a",
        "seed": 41,
        "sensors": [
            {"name": "stop_end", "case": CASES / "link_stop_end.json", "drift": 800, "covers": "E1 E2"},
            {"name": "hold_fast", "case": CASES / "link_hold.json", "drift": 5000, "covers": "E4"},
            {"name": "hold_slow", "seed": 211, "case": CASES / "link_hold.json", "drift": -5000, "covers": "E4"},
            {"name": "restart", "case": CASES / "link_restart.json", "drift": -1500, "covers": "E3"},
        ],
    },
    {
        "name": "link_b",
        "seed": 42,
        "sensors": [
            {"name": "second_stop", "case": CASES / "link_second_stop.json", "drift": 2000, "covers": "E5"},
            {"name": "fail_black", "case": CASES / "link_fail_black.json", "drift": -2000, "covers": "E6",
             "events": [
                 {"kind": "lane_status", "label": "aligned", "line": [1, 13, "L"], "down": 0},
                 {"kind": "lane_status", "label": "failed", "line": [2, 2, "L"], "down": 0, "failed": [0x08]},
             ]},
            {"name": "stop_s", "case": CASES / "link_stop_s.json", "drift": 1200, "covers": "E7"},
            {"name": "false_lm", "case": CASES / "link_false_lm.json", "drift": -800, "covers": "E8"},
        ],
    },
    {
        "name": "link_c",
        "seed": 43,
        "sensors": [
            {"name": "false_s", "case": CASES / "link_false_s.json", "drift": 3000, "covers": "E8"},
            {"name": "dropout_4094", "case": CASES / "link_dropout_4094.json", "drift": -3000, "covers": "E9"},
            {"name": "stop_end_slow", "seed": 223, "case": CASES / "link_stop_end.json", "drift": -4000,
             "covers": "E1 E2"},
            {"name": "restart_fast", "seed": 227, "case": CASES / "link_restart.json", "drift": 4000, "covers": "E3"},
        ],
    },
]
