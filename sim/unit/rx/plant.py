"""Plant one bug per check in a copy of the RTL and show that its test fails.

Each entry names the file, the exact text it replaces, the replacement and the
test that must fail. The copy lives under build/rx2/plant/ ($RX_BUILD/plant/ when
that is set); the RTL in the tree is never touched. Exit status 1 when a planted
bug goes unnoticed or a replacement no longer applies, unless its row is listed
in GONE.
"""

import os
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
PLANT = Path(os.environ.get("RX_BUILD", ROOT / "build" / "rx2")) / "plant"

BUGS = [
    ("offset_1_blind", "sensor_rx_lane.v",
     "match[1] <= (hist[3:1] == 3'b000)", "match[1] <= (hist[3:1] == 3'b001)",
     "test_rx.py::test_alignment_every_offset"),
    ("start_on_any_lane", "sensor_rx.v",
     "wire all_ready = &(head_valid & head_mark);", "wire all_ready = |(head_valid & head_mark);",
     "test_rx.py::test_deskew"),
    ("ring_word_order", "sensor_rx.v",
     "ring_wr_word <= {write_index, phase == 2'd1};", "ring_wr_word <= {write_index, phase == 2'd0};",
     "test_rx.py::test_short_frame"),
    ("wrong_correction", "sensor_rx_decode.v",
     "word[6]  ^ (parity && syndrome == 4'd7)", "word[6]  ^ (parity && syndrome == 4'd6)",
     "test_rx.py::test_single_bit_errors_corrected"),
    ("vote_needs_five", "sensor_rx.v",
     "vote_ok        <= (agree_next >= 3'd4)", "vote_ok        <= (agree_next >= 3'd5)",
     "test_rx.py::test_voted_out_lanes"),
    ("no_early_window_edge", "row_flywheel.v",
     "wire s_accept  = q_valid && window_open && (q_fits_next",
     "wire s_accept  = q_valid && (q_fits_next",
     "test_rx.py::test_miscorrected_code_rejected_by_window"),
    ("inserted_not_substituted", "row_flywheel.v",
     "pass_subst <= pend_inserted || pend_mismatch;", "pass_subst <= pend_mismatch;",
     "test_rx.py::test_lost_s_code_inserts_tick"),
    ("never_lost_on_ticks", "row_flywheel.v",
     "if (missed) begin\n                        lose      = 1'b1;",
     "if (1'b0) begin\n                        lose      = 1'b1;",
     "test_rx.py::test_two_lost_s_codes_declare_loss"),
    ("zeros_look_like_preamble", "sensor_rx_lane.v",
     "match[0] <= zero_nib[0] && zeros_mid && ones_nib[6] && ones_mid;",
     "match[0] <= zero_nib[0] && zeros_mid;",
     "test_rx.py::test_silent_lanes_on_running_clock"),
    ("packet_kept_across_frames", "row_flywheel.v",
     "clear_late <= clear_start || lose;", "clear_late <= lose;",
     "test_rx.py::test_ratio_packets_with_bit_errors"),
    ("live_without_l_start", "row_flywheel.v",
     "wire ready     = packet_valid && seen_l && seen_m;", "wire ready     = packet_valid && seen_m;",
     "test_rx.py::test_live_rule_after_loss"),
    ("black_frame_after_return", "row_flywheel.v",
     "end else if (period_end && next_wraps && aligned) begin",
     "end else if (period_end && next_wraps && aligned && 1'b0) begin",
     "test_rx.py::test_clock_loss_and_return"),
    ("binary_count_crossing", "sensor_rx.v",
     "s_wr_gray <= s_count ^ (s_count >> 1);", "s_wr_gray <= s_count;",
     "test_rx.py::test_s_ring_count_catches_a_pause"),
    ("cut_line_keeps_old_count", "row_flywheel.v",
     "m_done[ev_slot]          <= 1'b0;", "m_done[ev_slot]          <= 1'b1;",
     "test_rx.py::test_receiver_reset_alone"),
    ("absent_sensor_waits", "row_flywheel.v",
     "if (lost_in || silence_end) begin", "if (lost_in) begin",
     "test_rx.py::test_no_sensor_after_reset"),
    ("check_word_ignored", "sensor_rx.v",
     "line_framed && (cut_early || vote_bad_check || !line_complete),",
     "line_framed && (cut_early || !line_complete),",
     "test_rx.py::test_check_word_failure"),
    ("no_rephase", "row_flywheel.v",
     "wire s_rephase = q_valid && q_fits_row && missed && rephase_open;", "wire s_rephase = 1'b0;",
     "test_rx.py::test_late_s_line_rephases"),
    ("frame_start_one_row_late", "row_flywheel.v",
     "next_restart <= (row >= restart_last);", "next_restart <= (row > restart_last);",
     "test_model.py::test_case_against_model[skew_s]"),
    ("inserted_start_keeps_packet", "row_flywheel.v",
     "clear_start   = next_wraps;", "clear_start   = 1'b0;",
     "test_rx.py::test_inserted_frame_start"),
    ("inserted_start_packet_kept", "row_flywheel.v",
     "clear_start  = !q_fits_next || (missed && row_f);", "clear_start  = !q_fits_next;",
     "test_rx.py::test_inserted_frame_start"),
    ("late_start_packet_kept", "row_flywheel.v",
     "clear_start = row_f;", "clear_start = 1'b0;",
     "test_rx.py::test_late_frame_start_rephases"),
    ("late_start_black", "row_flywheel.v",
     "late_start  = row_f;", "late_start  = 1'b0;",
     "test_rx.py::test_late_frame_start_rephases"),
    ("no_ratio_never_set", "row_flywheel.v",
     "pend_no_ratio  <= !frame_black && !frame_packet;", "pend_no_ratio  <= 1'b0;",
     "test_model.py::test_case_against_model[frame_start_lost]"),
    ("frame_number_from_one", "row_flywheel.v",
     "frame_number   <= frames_sent;", "frame_number   <= frames_sent + 24'd1;",
     "test_rx.py::test_short_frame"),
    ("ratio_range_unchecked", "sensor_rx.v",
     "line_packet <= packet_good && packet_range;", "line_packet <= packet_good;",
     "test_rx.py::test_ratio_range"),
    ("join_before_status_line", "row_flywheel.v",
     "wire may_join  = ready && !lost_in && quiet && (status_done || virtual_frame);",
     "wire may_join  = ready && !lost_in && quiet;",
     "test_rx.py::test_clock_loss_and_return"),
    ("join_before_black_status_line", "row_flywheel.v",
     "wire may_join  = !lost_in && quiet && status_done;",
     "wire may_join  = !lost_in && quiet;",
     "test_rx.py::test_clock_loss_and_return"),
    ("lost_flag_only_at_frame_start", "row_flywheel.v",
     "if (mark_lost)\n                frame_lost <= 1'b1;", "if (1'b0)\n                frame_lost <= 1'b1;",
     "test_rx.py::test_two_lost_s_codes_declare_loss"),
    ("counts_latched_a_pass_late", "row_flywheel.v",
     "wire latch_counts = pass_start && (pass_t == cfg_active_rows);",
     "wire latch_counts = pass_start && (pass_t == cfg_active_rows + 10'd1);",
     "test_rx.py::test_single_bit_errors_corrected"),
    ("ring_read_one_cycle", "exposure_rings.v",
     "                if (read_late) begin\n                    l_held",
     "                if (ring_rd_en) begin\n                    l_held",
     "test_rx.py::test_short_frame"),
    ("misdirected_line_written", "sensor_rx.v",
     "!(reading_slot && line_exposure == EXPOSURE_L && vote_slot == read_slot);", "1'b1;",
     "test_rx.py::test_misdirected_line_does_not_overwrite_the_read"),
    ("black_frame_substituted", "row_flywheel.v",
     "pend_inserted  <= tick_inserted && !frame_black;", "pend_inserted  <= tick_inserted;",
     "test_rx.py::test_loss_at_a_frame_start"),
    ("end_code_needs_preamble", "sensor_rx.v",
     "word_code   <= boundary || (position == POSITION_LATE && expect_eav);", "word_code   <= boundary;",
     "test_model.py::test_case_against_model[line_truncated]"),
    ("check_sum_drops_fold", "sensor_rx.v",
     "sum_a1 <= {1'b0, sum_a2[10:0]} + {10'd0, sum_a2[12:11]};", "sum_a1 <= {1'b0, sum_a2[10:0]};",
     "test_rx.py::test_check_word_failure"),
    ("packet_sum_without_tag_parity", "sensor_rx.v",
     "w[11] = ^w[10:0];", "w[11] = 1'b0;",
     "test_rx.py::test_short_frame"),
    ("lane_never_down", "sensor_rx_lane.v",
     "end else if (&quiet) begin\n            down <= 1'b1;", "end else if (1'b0) begin\n            down <= 1'b1;",
     "test_rx.py::test_silent_lane_fails_and_goes_down"),
    ("one_miss_fails", "sensor_rx.v",
     "wire       start_fail = raise && tag_ok && start_risk;", "wire       start_fail = raise && |start_miss;",
     "test_model.py::test_case_against_model[code_several_lanes]"),
    ("s_count_ignores_goodness", "sensor_rx.v",
     "if (s_writing && (good_step || completes))", "if (s_writing && (step && voted_active || completes))",
     "test_model.py::test_case_against_model[cut_s]"),
    ("dropout_ignored", "sensor_rx.v",
     "wire [7:0] good_next = dropped ? drop_word : ", "wire [7:0] good_next = ",
     "test_rx.py::test_lane_dropouts"),
    ("short_line_used_whole", "row_flywheel.v",
     "pass_limit <= {pend_good, 1'b0};", "pass_limit <= 9'd428;",
     "test_model.py::test_case_against_model[cut_lm]"),
    ("early_preamble_ignored", "sensor_rx.v",
     "wire cut_early = step && voted_early && check_armed && line_sav;",
     "wire cut_early = 1'b0;",
     "test_model.py::test_case_against_model[cut_lm]"),
    ("check_word_ignored_beside_stop", "sensor_rx.v",
     "line_framed && (stop_end || cut_early || vote_bad_check || !line_complete),",
     "line_framed && (stop_end || cut_early || !line_complete),",
     "test_rx.py::test_check_word_failure"),
    ("held_count_ignores_goodness", "sensor_rx.v",
     "if (s_writing && (good_step || completes) && !s_frozen)",
     "if (s_writing && (step && voted_active || completes) && !s_frozen)",
     "test_model.py::test_case_against_model[cut_s]"),
    ("zero_word_is_a_pixel", "sensor_rx.v",
     "pixel_word = (word != 12'h000) && (word != 12'hFFF);", "pixel_word = (word != 12'hFFF);",
     "test_link.py::test_dropout_over_4094[over_4094]"),
    ("realign_on_one_miss", "sensor_rx_lane.v",
     "wire realign    = any_match && candidate && !same_place && missed;",
     "wire realign    = any_match && candidate && !same_place;",
     "test_link.py::test_false_preamble[single_5]"),
    ("stopped_line_keeps_packet", "sensor_rx.v",
     "line_packet && !stop_end,", "line_packet,",
     "test_link.py::test_line_open_at_a_stop[blanking_line_with_packet]"),
    ("stopped_line_keeps_counts", "sensor_rx.v",
     "miss_before  <= 6'd0;\n                corrected_count <= 5'd0;", "miss_before  <= 6'd0;",
     "test_link.py::test_line_open_at_a_stop[preamble_one_lane]"),
    ("stop_event_too_soon", "sensor_rx.v",
     "wire      stop_end = stop_wait[4];", "wire      stop_end = stop_wait[0];",
     "test_link.py::test_line_open_at_a_stop[stop_at_row_tag]"),
    ("flush_at_every_stop", "sensor_rx.v",
     "assign flush = pop_all && !heads_full;", "assign flush = group_error;",
     "test_link.py::test_restart_on_the_next_preamble[failure-3-3]"),
    ("restart_on_late_ready", "sensor_rx.v",
     "else if (!running && all_ready && !any_down && (phase != 2'd1 || ready_before))",
     "else if (!running && all_ready && at_pop && !any_down)",
     "test_link.py::test_restart_on_the_next_preamble[failure-1-6]"),
    ("hold_one_word_late", "sensor_rx.v",
     "reader[7:0] >= s_good && s_good", "reader[7:0] > s_good && s_good",
     "test_link.py::test_s_count_hold[0.0]"),
    ("step_in_hold_cycle", "sensor_rx.v",
     "if (s_writing && (good_step || completes) && !s_frozen)",
     "if (s_writing && (good_step || completes))",
     "test_link.py::test_s_count_hold[0.0]"),
]

# Rows whose line the RTL no longer has are reported and not planted. Each has a
# row for the line that replaced it above.
GONE = {
    "check_word_ignored": "the check flag of a stopped line joined that line",
    "s_count_ignores_goodness": "the count hold joined that line",
    "inserted_start_keeps_packet": "the packet state is cleared after the late S(0) or at the next tick",
    "join_before_status_line": "a join no longer waits for a packet",
}


def plant(name, filename, old, new, test):
    rtl = PLANT / name / "rtl"
    obj = PLANT / name / "obj"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)
    path = rtl / filename
    text = path.read_text()
    if name in GONE and text.count(old) == 0:
        print(f"{name:30s} line gone: {GONE[name]}")
        return True
    if text.count(old) != 1:
        print(f"{name}: replacement does not apply to {filename}")
        return False
    path.write_text(text.replace(old, new))
    subprocess.run(["make", "-s", "bench", f"RTL_DIR={rtl}", f"OBJ={obj}"], cwd=HERE,
                   check=True, stdout=subprocess.DEVNULL)
    env = dict(os.environ, RX_BENCH=str(obj / "Vrx_bench"), PYTHONPATH=str(ROOT / "model"))
    result = subprocess.run([sys.executable, "-m", "pytest", "-q", "-x", str(HERE / test)],
                            cwd=ROOT, env=env, capture_output=True, text=True)
    caught = result.returncode == 1
    summary = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "no output"
    print(f"{name:30s} {test:60s} {'caught' if caught else 'MISSED'}  ({summary})")
    return caught


def main():
    selected = sys.argv[1:]
    results = [plant(*bug) for bug in BUGS if not selected or bug[0] in selected]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
