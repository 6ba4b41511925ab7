// Verilator harness for rx_bench: plays a stimulus file at the sensor clock,
// runs the pipeline clock beside it, reads the rings like the merge does and
// writes a text log for the Python checks. Ring reads come in back-to-back
// pairs, so a read latency other than two cycles mixes up the words.
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

#include "Vrx_bench.h"
#include "verilated.h"

namespace {

struct Options {
    std::string stim;
    std::string log;
    int period = 2200;
    int window = 32;
    int active = 8;
    int frame = 14;
    double ppm = 0.0;
    int sys_reset = 20;
    bool counts = false;
};

Options parse(int argc, char **argv) {
    Options o;
    for (int i = 1; i + 1 < argc; i += 2) {
        std::string k = argv[i];
        const char *v = argv[i + 1];
        if (k == "--stim") o.stim = v;
        else if (k == "--log") o.log = v;
        else if (k == "--period") o.period = atoi(v);
        else if (k == "--window") o.window = atoi(v);
        else if (k == "--active") o.active = atoi(v);
        else if (k == "--frame") o.frame = atoi(v);
        else if (k == "--ppm") o.ppm = atof(v);
        else if (k == "--sys-reset") o.sys_reset = atoi(v);
        else if (k == "--counts") o.counts = atoi(v) != 0;
        else {
            fprintf(stderr, "unknown option %s\n", argv[i]);
            exit(2);
        }
    }
    if (o.stim.empty() || o.log.empty()) {
        fprintf(stderr, "usage: bench --stim FILE --log FILE [options]\n");
        exit(2);
    }
    return o;
}

const int RING_WORDS = 427;

}  // namespace

int main(int argc, char **argv) {
    Options opt = parse(argc, argv);

    FILE *sf = fopen(opt.stim.c_str(), "rb");
    if (!sf) {
        perror(opt.stim.c_str());
        return 2;
    }
    std::vector<uint32_t> stim;
    uint32_t word;
    while (fread(&word, 4, 1, sf) == 1) stim.push_back(word);
    fclose(sf);
    if (stim.empty()) {
        fprintf(stderr, "empty stimulus\n");
        return 2;
    }

    FILE *log = fopen(opt.log.c_str(), "w");
    if (!log) {
        perror(opt.log.c_str());
        return 2;
    }

    Verilated::commandArgs(argc, argv);
    Vrx_bench *top = new Vrx_bench;

    const double sclk_ps = 1e12 / 111.375e6 / (1.0 + opt.ppm * 1e-6);
    const double sys_ps = 1e12 / 99e6;

    top->sclk = 0;
    top->sys_clk = 0;
    top->sclk_rst_n = 0;
    top->sclk_in_reset = 1;
    top->clk_lost = 1;
    top->sys_rst_n = 0;
    top->cfg_row_period = opt.period;
    top->cfg_tick_window = opt.window;
    top->cfg_active_rows = opt.active;
    top->cfg_frame_rows = opt.frame;
    top->ring_rd_en = 0;
    top->ring_rd_word = 0;
    top->ring_l_slot = 0;
    top->ring_m_slot = 0;
    top->rx_nib = 0;
    top->eval();

    double t_sclk = sclk_ps;
    double t_sys = sys_ps * 0.37;
    size_t sc = 0;
    uint64_t sy = 0;

    // merge-like reader state
    bool reading = false;
    int read_t = 0;
    int read_next = 0;
    int read_wait = 0;
    int pending_word = -1;
    int overtakes = 0;
    // The merge reads word j in the (3 j + 1)-th cycle after pass_start and
    // compares it with a registered copy of s_wr_count; its first word past the
    // count is kept here.
    long merge_cycle = -1;
    int merge_missing = -1;
    std::vector<uint64_t> lw(RING_WORDS), mw(RING_WORDS), swd(RING_WORDS);
    int last_lost = -1;
    int last_lanes = -1;
    int last_gray = 0;
    int last_held = -1;

    while (sc < stim.size()) {
        if (t_sclk <= t_sys) {
            uint32_t s = stim[sc];
            bool stopped = (s >> 26) & 1;
            if (!stopped) {
                top->sclk = 0;
                top->eval();
            }
            top->rx_nib = s & 0xFFFFFF;
            top->sclk_rst_n = ((s >> 24) & 1) ? 0 : 1;
            top->sclk_in_reset = (s >> 24) & 1;
            top->clk_lost = (s >> 25) & 1;
            if (!stopped) {
                top->sclk = 1;
                top->eval();
                if (top->line_event) {
                    fprintf(log, "E %zu %llu %016llx\n", sc, (unsigned long long)sy,
                            (unsigned long long)top->line_info);
                }
                if (top->ring_wr_en) {
                    fprintf(log, "W %zu %d %d %d %09llx\n", sc, top->ring_wr_exposure,
                            top->ring_wr_slot, top->ring_wr_word,
                            (unsigned long long)top->ring_wr_data);
                }
                // The S count crosses in Gray code: one bit a cycle, except the
                // return to zero at the start of an S line.
                int gray = top->s_wr_gray;
                if (gray != 0 && __builtin_popcount(gray ^ last_gray) > 1)
                    fprintf(log, "Q %zu gray count %03x after %03x\n", sc, gray, last_gray);
                // S ring count and its hold, on request
                int held = top->s_count_held;
                if (opt.counts && (gray != last_gray || held != last_held))
                    fprintf(log, "C %zu %03x %d\n", sc, gray, held);
                last_gray = gray;
                last_held = held;
                int lanes = (top->lanes_failed << 6) | top->lanes_down;
                if (lanes != last_lanes) {
                    fprintf(log, "N %zu %d %d\n", sc, top->lanes_down, top->lanes_failed);
                    last_lanes = lanes;
                }
            } else {
                top->eval();
            }
            sc++;
            t_sclk += sclk_ps;
        } else {
            // inputs for this sys edge
            top->sys_rst_n = (sy >= (uint64_t)opt.sys_reset) ? 1 : 0;
            top->ring_rd_en = 0;
            int issued = -1;
            if (merge_cycle >= 0) {
                merge_cycle++;
                if (merge_cycle % 3 == 1) {
                    int j = (int)(merge_cycle / 3);
                    if (j >= RING_WORDS) merge_cycle = -1;
                    else if (merge_missing < 0 && j >= (int)top->s_wr_count) merge_missing = j;
                }
            }
            if (reading) {
                if (read_wait > 0) {
                    read_wait--;
                } else if (read_next < RING_WORDS) {
                    top->ring_rd_en = 1;
                    top->ring_rd_word = read_next;
                    top->ring_l_slot = read_t % 5;
                    top->ring_m_slot = read_t % 5;
                    if (read_next >= (int)top->s_wr_count) overtakes++;
                    issued = read_next;
                    read_wait = (read_next & 1) ? 5 : 0;
                    read_next++;
                }
            }
            top->sys_clk = 0;
            top->eval();
            top->sys_clk = 1;
            top->eval();
            sy++;

            // The read sampled at the previous edge is visible after this
            // one, which is what a reader's register takes at the next edge.
            int arrived = pending_word;
            if (arrived >= 0) {
                lw[arrived] = top->ring_l_data;
                mw[arrived] = top->ring_m_data;
                swd[arrived] = top->ring_s_data;
                if (arrived == RING_WORDS - 1) {
                    fprintf(log, "R %llu %d %d %d ", (unsigned long long)sy, read_t, overtakes, merge_missing);
                    for (int j = 0; j < RING_WORDS; j++) fprintf(log, "%09llx", (unsigned long long)lw[j]);
                    fputc(' ', log);
                    for (int j = 0; j < RING_WORDS; j++) fprintf(log, "%09llx", (unsigned long long)mw[j]);
                    fputc(' ', log);
                    for (int j = 0; j < RING_WORDS; j++) fprintf(log, "%09llx", (unsigned long long)swd[j]);
                    fputc('\n', log);
                    reading = false;
                }
            }
            pending_word = issued;

            if (top->pass_start) {
                fprintf(log, "P %llu %zu %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n",
                        (unsigned long long)sy, sc, top->pass_t, top->frame_start, top->pass_subst,
                        top->frame_live, top->fly_lost, top->ratio_m, top->ratio_s, top->ratio_tag,
                        top->frame_number, top->frm_inserted, top->frm_code_corr,
                        top->frm_code_fatal, top->frm_check_fail, top->loss_events,
                        top->frame_no_ratio, top->frame_lost_flag, top->pass_limit);
                if (top->pass_t < (unsigned)opt.active) {
                    if (reading) fprintf(log, "Q %llu read overrun\n", (unsigned long long)sy);
                    reading = true;
                    read_t = top->pass_t;
                    read_next = 0;
                    read_wait = 0;
                    overtakes = 0;
                    merge_cycle = 0;
                    merge_missing = -1;
                }
            }
            if ((int)top->fly_lost != last_lost) {
                fprintf(log, "L %llu %zu %d\n", (unsigned long long)sy, sc, top->fly_lost);
                last_lost = top->fly_lost;
            }
            t_sys += sys_ps;
        }
    }

    fprintf(log, "END %zu %llu\n", sc, (unsigned long long)sy);
    fclose(log);
    top->final();
    delete top;
    return 0;
}
