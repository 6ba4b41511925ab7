// Top-level testbench harness for spume_core: clocks, sensors, QSPI host and port capture
#include <algorithm>
#include <cerrno>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vspume_core.h"
#include "verilated.h"

namespace {

// The PLL clocks are kept on an integer grid of VCO periods, so their edges
// coincide exactly where the hardware's do: sys every 3, pix every 4 and reg
// every 6 VCO periods per half cycle.
const double VCO_PS = 1e12 / 594e6;
const double PIX_PS = 8 * VCO_PS;
const double SCLK_PS = 1e12 / 111.375e6;
const int SENSORS = 4;
const int LANES = 6;
const int WIDTH = 1280;
const int SLOT_WORDS = 825;
const uint16_t IDLE_WORD = 0x040;

[[noreturn]] void fail(const std::string &text) {
    fprintf(stderr, "harness: %s\n", text.c_str());
    exit(2);
}

// configuration
struct Pause {
    int64_t word;
    double duration;
    int64_t cycle = 0;
};

struct SLine {
    int64_t word;
    int frame;
    int row;
    int slot;
    bool clean;
    double time = 0;
};

struct Sensor {
    bool enabled = false;
    std::string stream;
    std::vector<uint16_t> words;
    int64_t count = 0;
    double start_request = 0;
    double clock_ps = 0;
    double ppm = 0;
    double period = SCLK_PS;
    int lane_delay[LANES] = {0, 0, 0, 0, 0, 0};
    std::vector<Pause> pauses;
    std::vector<SLine> slines;
    std::map<int, size_t> by_slot;
    std::map<int, std::vector<size_t>> by_row;
    int offset = 32;
    bool never_live = false;

    int64_t c0 = 0;
    double t0 = 0;
    int64_t cycle = 0;
    size_t pause_next = 0;
    double shift = 0;
    bool high = false;
    bool low_pending = false;
    double next_time = 0;

    double rise_time(int64_t k) const {
        double extra = 0;
        for (const Pause &p : pauses)
            if (p.cycle <= k) extra += p.duration;
        return clock_ps + (double)k * period + extra;
    }
};

enum HostKind { HOST_WRITE, HOST_READ, HOST_PIN };

struct HostOp {
    double at;
    HostKind kind;
    uint32_t addr = 0;
    std::vector<uint32_t> data;
    int count = 0;
    std::string label;
    std::string pin;
    int value = 0;
};

struct Config {
    std::string out;
    double end_ps = 0;
    double lock_ps = 1e6;
    double release_ps = 2e6;
    int active_rows = 16;
    int frame_rows = 24;
    double tolerance = 6;
    double latency_max = 80;
    double qspi_half = 41667;
    uint64_t pll_start = 24;
    Sensor sensor[SENSORS];
    std::vector<HostOp> host;
};

std::vector<std::string> split(const std::string &line) {
    std::istringstream in(line);
    std::vector<std::string> items;
    std::string item;
    while (in >> item) items.push_back(item);
    return items;
}

double number(const std::string &text, int line) {
    char *end = nullptr;
    errno = 0;
    double value = strtod(text.c_str(), &end);
    if (errno || end == text.c_str() || *end) fail("config line " + std::to_string(line) + ": bad number " + text);
    return value;
}

long integer(const std::string &text, int line) {
    char *end = nullptr;
    errno = 0;
    long value = strtol(text.c_str(), &end, 0);
    if (errno || end == text.c_str() || *end) fail("config line " + std::to_string(line) + ": bad integer " + text);
    return value;
}

int sensor_index(const std::string &text, int line) {
    long n = integer(text, line);
    if (n < 0 || n >= SENSORS) fail("config line " + std::to_string(line) + ": sensor out of range");
    return (int)n;
}

Config read_config(const char *path) {
    std::ifstream in(path);
    if (!in) fail(std::string("cannot read ") + path);
    Config c;
    std::string text;
    int line = 0;
    while (std::getline(in, text)) {
        line++;
        auto w = split(text);
        if (w.empty() || w[0][0] == '#') continue;
        auto need = [&](size_t n) {
            if (w.size() < n) fail("config line " + std::to_string(line) + ": too few fields");
        };
        const std::string &key = w[0];
        if (key == "out") { need(2); c.out = w[1]; }
        else if (key == "end_ps") { need(2); c.end_ps = number(w[1], line); }
        else if (key == "lock_ps") { need(2); c.lock_ps = number(w[1], line); }
        else if (key == "release_ps") { need(2); c.release_ps = number(w[1], line); }
        else if (key == "active_rows") { need(2); c.active_rows = (int)integer(w[1], line); }
        else if (key == "frame_rows") { need(2); c.frame_rows = (int)integer(w[1], line); }
        else if (key == "tolerance") { need(2); c.tolerance = number(w[1], line); }
        else if (key == "latency_max") { need(2); c.latency_max = number(w[1], line); }
        else if (key == "qspi_half_ps") { need(2); c.qspi_half = number(w[1], line); }
        else if (key == "pll_start") { need(2); c.pll_start = (uint64_t)integer(w[1], line); }
        else if (key == "sensor") {
            need(13);
            Sensor &s = c.sensor[sensor_index(w[1], line)];
            s.enabled = true;
            if (w[2] != "stream" || w[4] != "start_ps" || w[6] != "clock_ps" || w[8] != "ppm" || w[10] != "lanes")
                fail("config line " + std::to_string(line) + ": sensor fields out of order");
            s.stream = w[3];
            s.start_request = number(w[5], line);
            s.clock_ps = number(w[7], line);
            s.ppm = number(w[9], line);
            if (w.size() != 17) fail("config line " + std::to_string(line) + ": six lane delays expected");
            for (int l = 0; l < LANES; l++) s.lane_delay[l] = (int)integer(w[11 + l], line);
        } else if (key == "pause") {
            need(6);
            Sensor &s = c.sensor[sensor_index(w[1], line)];
            s.pauses.push_back({integer(w[3], line), number(w[5], line)});
        } else if (key == "sline") {
            need(12);
            Sensor &s = c.sensor[sensor_index(w[1], line)];
            s.slines.push_back({integer(w[3], line), (int)integer(w[5], line), (int)integer(w[7], line),
                                (int)integer(w[9], line), integer(w[11], line) != 0});
        } else if (key == "offset") {
            need(3);
            c.sensor[sensor_index(w[1], line)].offset = (int)integer(w[2], line);
        } else if (key == "never_live") {
            need(2);
            c.sensor[sensor_index(w[1], line)].never_live = true;
        } else if (key == "host") {
            need(4);
            HostOp op;
            op.at = number(w[1], line);
            if (w[2] == "write") {
                need(5);
                op.kind = HOST_WRITE;
                op.addr = (uint32_t)integer(w[3], line);
                for (size_t i = 4; i < w.size(); i++) op.data.push_back((uint32_t)integer(w[i], line) & 0xFFFF);
            } else if (w[2] == "read") {
                need(6);
                op.kind = HOST_READ;
                op.addr = (uint32_t)integer(w[3], line);
                op.count = (int)integer(w[4], line);
                op.label = w[5];
            } else if (w[2] == "pin") {
                need(5);
                op.kind = HOST_PIN;
                op.pin = w[3];
                op.value = (int)integer(w[4], line);
                if (op.pin != "rst" && op.pin != "lock") fail("config line " + std::to_string(line) + ": unknown pin");
            } else {
                fail("config line " + std::to_string(line) + ": unknown host operation " + w[2]);
            }
            c.host.push_back(op);
        } else {
            fail("config line " + std::to_string(line) + ": unknown key " + key);
        }
    }
    if (c.out.empty() || c.end_ps <= 0) fail("config needs out and end_ps");
    std::stable_sort(c.host.begin(), c.host.end(), [](const HostOp &a, const HostOp &b) { return a.at < b.at; });
    return c;
}

void load_stream(Sensor &s) {
    FILE *f = fopen(s.stream.c_str(), "rb");
    if (!f) fail("cannot open stream " + s.stream);
    fseek(f, 0, SEEK_END);
    long bytes = ftell(f);
    fseek(f, 0, SEEK_SET);
    if (bytes <= 0 || bytes % (2 * LANES)) fail("stream " + s.stream + " is not a whole number of word times");
    s.words.resize(bytes / 2);
    if (fread(s.words.data(), 2, s.words.size(), f) != s.words.size()) fail("short read on " + s.stream);
    fclose(f);
    s.count = bytes / (2 * LANES);
}

// Stream word 0 starts on the first sclk cycle at or after the requested time.
void place_sensor(Sensor &s) {
    s.period = SCLK_PS / (1.0 + 1e-6 * s.ppm);
    s.c0 = (int64_t)std::ceil((s.start_request - s.clock_ps) / s.period);
    if (s.c0 < 1) s.c0 = 1;
    for (Pause &p : s.pauses) p.cycle = s.c0 + 3 * p.word;
    std::sort(s.pauses.begin(), s.pauses.end(), [](const Pause &a, const Pause &b) { return a.cycle < b.cycle; });
    s.t0 = s.rise_time(s.c0);
    for (size_t i = 0; i < s.slines.size(); i++) {
        SLine &line = s.slines[i];
        line.time = s.rise_time(s.c0 + 3 * line.word);
        s.by_slot[line.slot] = i;
        s.by_row[line.row].push_back(i);
    }
    s.next_time = s.clock_ps;
    s.high = false;
}

inline int lane_bit(const Sensor &s, int lane, int64_t g) {
    int64_t word = g >= 0 ? g / 12 : -((-g + 11) / 12);
    int bit = 11 - (int)(g - word * 12);
    uint16_t value = (word >= 0 && word < s.count) ? s.words[word * LANES + lane] : IDLE_WORD;
    return (value >> bit) & 1;
}

// nibbles of sclk cycle k, bit 4l+3 the earliest on the wire
uint32_t nibbles(const Sensor &s, int64_t k) {
    uint32_t value = 0;
    for (int lane = 0; lane < LANES; lane++) {
        int64_t g = 4 * (k - s.c0) - s.lane_delay[lane];
        for (int j = 0; j < 4; j++)
            value |= (uint32_t)lane_bit(s, lane, g + j) << (4 * lane + 3 - j);
    }
    return value;
}

// port capture
struct Window {
    double begin;
    double end;
};

struct Frame {
    int64_t cycle = 0;
    double ps = 0;
    double end_ps = 0;
    std::vector<std::vector<uint16_t>> lines;
    std::vector<int64_t> line_cycle;
    std::vector<double> line_ps;
    std::vector<std::string> faults;
};

struct DelayStats {
    int lines = 0;
    double delay_min = NAN, delay_max = NAN;
    double latency_min = NAN, latency_max = NAN;
    double slots_min = NAN, slots_max = NAN;
};

struct Port {
    int index = 0;
    FILE *bin = nullptr;
    FILE *txt = nullptr;
    bool fv = false;
    bool lv = false;
    bool in_frame = false;
    Frame frame;
    std::vector<uint16_t> line;
    int64_t line_cycle = 0;
    double line_ps = 0;
    int64_t last_lv_cycle = -10;
    int frames = 0, ok = 0, cut = 0, bad = 0;
    int outside = 0, outside_excused = 0;
    double first_outside = -1;
    DelayStats delay;
    std::vector<Window> windows;
};

bool overlaps(const Port &p, double a, double b) {
    const double margin = 2e6;
    for (const Window &w : p.windows)
        if (a <= w.end + margin && b >= w.begin - margin) return true;
    return false;
}

// Delay of line r: from the wire start of the S line of row r that the
// output line belongs to, and the latency after the S line five slots later,
// which is the tick of pass r + 5.
void line_delay(const Sensor &s, int row, double t, double &delay, double &latency, bool &clean, int &slot) {
    delay = latency = NAN;
    clean = false;
    slot = -1;
    auto found = s.by_row.find(row);
    if (found == s.by_row.end()) return;
    const double slot_ps = SLOT_WORDS * 3 * s.period;
    const SLine *best = nullptr;
    for (size_t i : found->second) {
        const SLine &line = s.slines[i];
        if (line.time <= t - 4.5 * slot_ps && (!best || line.time > best->time)) best = &line;
    }
    if (!best) return;
    auto partner = s.by_slot.find(best->slot + 5);
    if (partner == s.by_slot.end()) return;
    const SLine &later = s.slines[partner->second];
    delay = (t - best->time) / PIX_PS;
    latency = (t - later.time) / PIX_PS - s.offset;
    clean = best->clean;
    slot = best->slot;
}

void finish_frame(const Config &c, const Sensor &s, Port &p, bool open) {
    Frame &f = p.frame;
    const int lines_expected = c.active_rows + 1;
    if ((int)f.lines.size() != lines_expected)
        f.faults.push_back("lines_" + std::to_string(f.lines.size()));
    for (size_t i = 0; i < f.lines.size(); i++)
        if ((int)f.lines[i].size() != WIDTH) {
            f.faults.push_back("length_" + std::to_string(i) + "_" + std::to_string(f.lines[i].size()));
            break;
        }
    std::string state = "ok";
    if (open) state = "open";
    else if (!f.faults.empty()) state = overlaps(p, f.ps, f.end_ps) ? "cut" : "bad";
    p.frames++;
    if (state == "ok") p.ok++;
    if (state == "cut") p.cut++;
    if (state == "bad") p.bad++;

    // Only live frames of a running sensor follow the S lines; a frame flagged lost
    // runs on the flywheel's own ticks after the loss.
    bool live = false;
    if (state == "ok") live = (f.lines.back()[4] & 3) == 1;

    fprintf(p.txt, "frame %d cycle %lld ps %.1f lines %zu state %s live %d faults %s\n", p.frames - 1,
            (long long)f.cycle, f.ps, f.lines.size(), state.c_str(), live ? 1 : 0,
            f.faults.empty() ? "-" : [&] {
                std::string all;
                for (auto &x : f.faults) all += (all.empty() ? "" : ",") + x;
                return all;
            }().c_str());
    for (size_t i = 0; i < f.lines.size(); i++) {
        double delay, latency;
        bool clean;
        int slot;
        line_delay(s, (int)i, f.line_ps[i], delay, latency, clean, slot);
        bool counted = live && clean && !std::isnan(latency);
        if (counted) {
            DelayStats &d = p.delay;
            d.lines++;
            double slots = delay * PIX_PS / (SLOT_WORDS * 3 * s.period);
            // fmin and fmax skip the NaN of an empty range
            d.delay_min = std::fmin(d.delay_min, delay);
            d.delay_max = std::fmax(d.delay_max, delay);
            d.latency_min = std::fmin(d.latency_min, latency);
            d.latency_max = std::fmax(d.latency_max, latency);
            d.slots_min = std::fmin(d.slots_min, slots);
            d.slots_max = std::fmax(d.slots_max, slots);
        }
        fprintf(p.txt, "line %zu cycle %lld ps %.1f length %zu slot %d delay %.2f latency %.2f counted %d\n", i,
                (long long)f.line_cycle[i], f.line_ps[i], f.lines[i].size(), slot, delay, latency, counted ? 1 : 0);
        if (!f.lines[i].empty()) fwrite(f.lines[i].data(), 2, f.lines[i].size(), p.bin);
    }
    p.frame = Frame();
}

void capture(const Config &c, const Sensor &s, Port &p, int64_t cycle, double ps, bool fv, bool lv, uint16_t d) {
    if (lv && !fv) {
        if (overlaps(p, ps, ps)) p.outside_excused++;
        else {
            if (p.outside == 0) p.first_outside = ps;
            p.outside++;
        }
    }
    if (fv && !p.fv) {
        p.in_frame = true;
        p.frame = Frame();
        p.frame.cycle = cycle;
        p.frame.ps = ps;
        if (!lv) p.frame.faults.push_back("fv_rise_without_lv");
    }
    if (p.in_frame) {
        if (lv && !p.lv) {
            p.line.clear();
            p.line_cycle = cycle;
            p.line_ps = ps;
        }
        if (lv) {
            p.line.push_back(d);
            p.last_lv_cycle = cycle;
        }
        bool line_ends = (!lv && p.lv) || (lv && !fv);
        if (line_ends) {
            p.frame.lines.push_back(p.line);
            p.frame.line_cycle.push_back(p.line_cycle);
            p.frame.line_ps.push_back(p.line_ps);
            p.line.clear();
        }
        if (!fv) {
            if (lv) p.frame.faults.push_back("fv_fell_inside_line");
            else if (p.last_lv_cycle != cycle - 1) p.frame.faults.push_back("fv_fell_late");
            p.frame.end_ps = ps;
            p.in_frame = false;
            finish_frame(c, s, p, false);
        }
    }
    p.fv = fv;
    p.lv = lv && p.in_frame;
}

// QSPI host
struct Action {
    double time;
    int kind;  // 0 cs, 1 sclk, 2 io drive, 3 io release, 4 sample
    int value;
};

struct Host {
    double half = 41667;
    std::vector<HostOp> ops;
    size_t next_op = 0;
    std::vector<Action> actions;
    size_t pos = 0;
    HostOp current;
    bool busy = false;
    double ready = 0;
    double op_start = 0;
    std::vector<int> sampled;
    std::vector<double> word_done;
    bool oe_missing = false;
    bool drive = false;
    int contention = 0;
    uint32_t reset_ctrl = 0;
    FILE *log = nullptr;

    double next_time() const {
        if (busy) return actions[pos].time;
        if (next_op < ops.size()) return std::max(ops[next_op].at, ready);
        return INFINITY;
    }

    void plan(double t) {
        current = ops[next_op++];
        op_start = t;
        actions.clear();
        pos = 0;
        sampled.clear();
        word_done.clear();
        oe_missing = false;
        if (current.kind == HOST_PIN) {
            actions.push_back({t, 5, current.value});
            busy = true;
            return;
        }
        std::vector<int> out;
        int command = current.kind == HOST_WRITE ? 0x38 : 0xEB;
        out.push_back(command >> 4);
        out.push_back(command & 15);
        for (int i = 3; i >= 0; i--) out.push_back((current.addr >> (4 * i)) & 15);
        int total;
        if (current.kind == HOST_WRITE) {
            for (uint32_t word : current.data)
                for (int i = 3; i >= 0; i--) out.push_back((word >> (4 * i)) & 15);
            total = (int)out.size();
        } else {
            total = 10 + 4 * current.count;
        }
        actions.push_back({t, 0, 0});
        for (int i = 0; i < total; i++) {
            double base = t + 2 * i * half;
            if (i < (int)out.size()) actions.push_back({base, 2, out[i]});
            else if (i == (int)out.size()) actions.push_back({base, 3, 0});
            if (i >= 10 && current.kind == HOST_READ) actions.push_back({base + half, 4, i - 10});
            actions.push_back({base + half, 1, 1});
            actions.push_back({base + 2 * half, 1, 0});
        }
        actions.push_back({t + (2 * total + 1) * half, 3, 0});
        actions.push_back({t + (2 * total + 1) * half, 0, 1});
        busy = true;
    }
};

// Probe bound into every channel (channel_probe.sv). A build without it never calls these,
// and the summary says that the probe is absent.
struct Probe {
    bool present = false;
    long passes = 0;
    long reads = 0;
    long unwritten = 0;
    long fired = 0;
    long decision_rows = 0;
    long decisions_fired = 0;
    long overtakes = 0;
    long excused = 0;
    long unheld = 0;
};

// Snapshot probe (snapshot_probe in channel_probe.sv): changes of FRAME_COUNT, the anchors and the
// active parameter set.
struct Snapshot {
    bool present = false;
    long count_changes = 0;
    long anchor_changes = 0;
    long active_changes = 0;
    long split = 0;
    long away = 0;
    long active_away = 0;
};

// simulation time of the event being evaluated
double now_ps = 0;
Probe probes[SENSORS];
Snapshot snapshots[SENSORS];
FILE *probe_log = nullptr;
FILE *merge_log = nullptr;
FILE *snapshot_log = nullptr;
int probe_fired_logged = 0;
int snapshot_logged = 0;

bool snapshot_logged_ok() { return snapshot_log && snapshot_logged++ < 40; }

int probe_channel(const char *scope) {
    const char *at = strstr(scope, "g_channel[");
    if (!at) fail(std::string("probe in an unknown scope ") + scope);
    int n = atoi(at + 10);
    if (n < 0 || n >= SENSORS) fail(std::string("probe scope out of range ") + scope);
    return n;
}

}  // namespace

extern "C" void probe_hello(const char *scope) { probes[probe_channel(scope)].present = true; }

extern "C" void probe_pass(const char *scope, int row, int live, int first, int count, int reads, int unwritten) {
    int n = probe_channel(scope);
    Probe &p = probes[n];
    p.passes++;
    p.reads += reads;
    p.unwritten += unwritten;
    if (probe_log)
        fprintf(probe_log, "pass %d ps %.1f row %d live %d first %d count %d reads %d unwritten %d\n", n, now_ps, row,
                live, first, count, reads, unwritten);
}

extern "C" void probe_fired(const char *scope, int row, int column) {
    int n = probe_channel(scope);
    probes[n].fired++;
    if (probe_log && probe_fired_logged < 40) {
        probe_fired_logged++;
        fprintf(probe_log, "fired %d ps %.1f row %d column %d\n", n, now_ps, row, column);
    }
}

// Motion check decisions of one merged row: the fired columns as runs of start+length.
extern "C" void probe_decisions(const char *scope, int row, int live, int first, int fired, const char *runs) {
    int n = probe_channel(scope);
    Probe &p = probes[n];
    p.decision_rows++;
    p.decisions_fired += fired;
    if (merge_log)
        fprintf(merge_log, "decide %d ps %.1f row %d live %d first %d fired %d runs%s\n", n, now_ps, row, live,
                first, fired, fired ? runs : " -");
}

// An overtake of an S line passes when the receiver holds the count at the overtaken word.
// A sensor clock pause during the line excuses it.
extern "C" void probe_overtake(const char *scope, int row, int word, int count, int held, int paused) {
    int n = probe_channel(scope);
    Probe &p = probes[n];
    p.overtakes++;
    const char *verdict = "PASS";
    if (paused) {
        p.excused++;
        verdict = "PAUSED";
    } else if (!held || word != count) {
        p.unheld++;
        verdict = "FAIL";
    }
    if (merge_log)
        fprintf(merge_log, "overtake %d ps %.1f row %d word %d count %d held %d paused %d %s\n", n, now_ps, row, word,
                count, held, paused, verdict);
}

extern "C" void snapshot_hello(const char *scope) { snapshots[probe_channel(scope)].present = true; }

// An anchor change must come with a FRAME_COUNT change, and neither may come, nor a change of the
// active set, away from a frame start.
extern "C" void snapshot_change(const char *scope, int count_moved, int anchors_moved, int active_moved, int near_start,
                                int since_count, int count_before, int count_after, long long anchors_before,
                                long long anchors_after) {
    int n = probe_channel(scope);
    Snapshot &s = snapshots[n];
    s.count_changes += count_moved;
    s.anchor_changes += anchors_moved;
    s.active_changes += active_moved;
    bool split = anchors_moved && !count_moved;
    bool away = (count_moved || anchors_moved) && !near_start;
    bool active_away = active_moved && !near_start;
    s.split += split;
    s.away += away;
    s.active_away += active_away;
    if (!(split || away || active_away) || !snapshot_logged_ok()) return;
    auto anchor = [](long long value, int k) { return (int)((value >> (12 * k)) & 0xFFF); };
    fprintf(snapshot_log,
            "change %d ps %.1f frame_count %d %d anchors %d %d %d to %d %d %d active %d near_start %d "
            "after_count %d%s%s%s\n",
            n, now_ps, count_before, count_after, anchor(anchors_before, 0), anchor(anchors_before, 1),
            anchor(anchors_before, 2), anchor(anchors_after, 0), anchor(anchors_after, 1), anchor(anchors_after, 2),
            active_moved, near_start, since_count, split ? " split" : "", away ? " away" : "",
            active_away ? " active_away" : "");
}

int main(int argc, char **argv) {
    if (argc < 2) fail("usage: harness CONFIG [+verilator options]");
    Config cfg = read_config(argv[1]);
    for (Sensor &s : cfg.sensor)
        if (s.enabled) {
            load_stream(s);
            place_sensor(s);
        }

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc - 1, argv + 1);
    auto top = std::make_unique<Vspume_core>(context.get());

    Port ports[SENSORS];
    for (int n = 0; n < SENSORS; n++) {
        ports[n].index = n;
        std::string base = cfg.out + "/port" + std::to_string(n);
        ports[n].bin = fopen((base + ".bin").c_str(), "wb");
        ports[n].txt = fopen((base + ".txt").c_str(), "w");
        if (!ports[n].bin || !ports[n].txt) fail("cannot write " + base);
    }
    probe_log = fopen((cfg.out + "/probe.txt").c_str(), "w");
    if (!probe_log) fail("cannot write probe log");
    merge_log = fopen((cfg.out + "/probe_merge.txt").c_str(), "w");
    if (!merge_log) fail("cannot write probe merge log");
    snapshot_log = fopen((cfg.out + "/probe_snapshot.txt").c_str(), "w");
    if (!snapshot_log) fail("cannot write snapshot probe log");
    Host host;
    host.half = cfg.qspi_half;
    host.ops = cfg.host;
    host.log = fopen((cfg.out + "/host.txt").c_str(), "w");
    if (!host.log) fail("cannot write host log");

    // initial pin state
    top->sys_clk = top->pix_clk = top->reg_clk = 0;
    top->pll_lock = 0;
    top->rst_pin_n = 0;
    top->sclk = 0;
    for (int i = 0; i < 3; i++) top->rx_nib[i] = 0;
    top->qspi_sclk = 0;
    top->qspi_cs_n = 1;
    top->qspi_io_i = 0xF;
    top->eval();

    bool lock_done = false, release_done = false;
    uint64_t u = cfg.pll_start;
    bool sys_low_pending = false, pix_low_pending = false, reg_low_pending = false;
    int64_t pix_cycle = 0;
    uint64_t evals = 0;

    auto eval = [&]() {
        top->eval();
        evals++;
        sys_low_pending = pix_low_pending = reg_low_pending = false;
        for (Sensor &s : cfg.sensor) s.low_pending = false;
    };

    auto set_nibble = [&](int n, uint32_t value) {
        // rx_nib[24n+23:24n] inside a 96-bit word array
        for (int b = 0; b < 24; b++) {
            int bit = 24 * n + b;
            uint32_t mask = 1u << (bit & 31);
            if ((value >> b) & 1) top->rx_nib[bit >> 5] |= mask;
            else top->rx_nib[bit >> 5] &= ~mask;
        }
    };

    for (int n = 0; n < SENSORS; n++)
        if (cfg.sensor[n].enabled) set_nibble(n, nibbles(cfg.sensor[n], 0));

    while (true) {
        double t_pll = (double)u * VCO_PS;
        double t = t_pll;
        int source = -1;
        for (int n = 0; n < SENSORS; n++)
            if (cfg.sensor[n].enabled && cfg.sensor[n].next_time < t) {
                t = cfg.sensor[n].next_time;
                source = n;
            }
        double t_host = host.next_time();
        if (t_host < t) {
            t = t_host;
            source = 10;
        }
        double t_pins = INFINITY;
        if (!lock_done) t_pins = cfg.lock_ps;
        if (!release_done) t_pins = std::min(t_pins, cfg.release_ps);
        if (t_pins < t) {
            t = t_pins;
            source = 11;
        }
        if (t > cfg.end_ps) break;
        now_ps = t;

        if (source == -1) {
            bool sys_edge = u % 3 == 0, pix_edge = u % 4 == 0, reg_edge = u % 6 == 0;
            bool sys_rise = sys_edge && (u / 3) % 2 == 0;
            bool pix_rise = pix_edge && (u / 4) % 2 == 0;
            bool reg_rise = reg_edge && (u / 6) % 2 == 0;
            if ((sys_rise && sys_low_pending) || (pix_rise && pix_low_pending) || (reg_rise && reg_low_pending))
                eval();
            if (sys_edge) top->sys_clk = sys_rise;
            if (pix_edge) top->pix_clk = pix_rise;
            if (reg_edge) top->reg_clk = reg_rise;
            if (sys_rise || pix_rise || reg_rise) eval();
            if (sys_edge && !sys_rise) sys_low_pending = true;
            if (pix_edge && !pix_rise) pix_low_pending = true;
            if (reg_edge && !reg_rise) reg_low_pending = true;
            if (pix_rise) {
                uint64_t d = top->out_d;
                for (int n = 0; n < SENSORS; n++)
                    capture(cfg, cfg.sensor[n], ports[n], pix_cycle, t, (top->out_fv >> n) & 1,
                            (top->out_lv >> n) & 1, (uint16_t)((d >> (12 * n)) & 0xFFF));
                pix_cycle++;
            }
            do u++;
            while (u % 3 != 0 && u % 4 != 0);
        } else if (source < SENSORS) {
            Sensor &s = cfg.sensor[source];
            uint8_t mask = 1u << source;
            if (!s.high) {
                if (s.low_pending) eval();
                top->sclk |= mask;
                eval();
                s.high = true;
                s.next_time = t + s.period / 2;
            } else {
                top->sclk &= ~mask;
                s.low_pending = true;
                s.high = false;
                s.cycle++;
                set_nibble(source, nibbles(s, s.cycle));
                while (s.pause_next < s.pauses.size() && s.pauses[s.pause_next].cycle <= s.cycle)
                    s.shift += s.pauses[s.pause_next++].duration;
                s.next_time = s.clock_ps + (double)s.cycle * s.period + s.shift;
            }
        } else if (source == 10) {
            if (!host.busy) host.plan(t);
            while (host.busy && host.actions[host.pos].time <= t) {
                const Action &a = host.actions[host.pos++];
                switch (a.kind) {
                case 0:
                    top->qspi_cs_n = a.value;
                    break;
                case 1:
                    if (a.value && host.drive && top->qspi_io_oe) host.contention++;
                    top->qspi_sclk = a.value;
                    break;
                case 2:
                    host.drive = true;
                    top->qspi_io_i = a.value;
                    break;
                case 3:
                    host.drive = false;
                    top->qspi_io_i = 0xF;
                    break;
                case 4:
                    if (!top->qspi_io_oe) host.oe_missing = true;
                    host.sampled.push_back(top->qspi_io_o & 15);
                    break;
                case 5:
                    if (host.current.pin == "rst") top->rst_pin_n = a.value;
                    else top->pll_lock = a.value;
                    break;
                }
                if (host.pos == host.actions.size()) {
                    host.busy = false;
                    host.ready = t + 2 * host.half;
                    const HostOp &op = host.current;
                    if (op.kind == HOST_WRITE) {
                        fprintf(host.log, "write start %.1f end %.1f addr 0x%04x", host.op_start, t, op.addr);
                        for (size_t i = 0; i < op.data.size(); i++) {
                            // last nibble of word i rises at this time
                            double done = host.op_start + (2 * (6 + 4 * i + 3) + 1) * host.half;
                            fprintf(host.log, " 0x%04x@%.1f", op.data[i], done);
                            uint32_t addr = (op.addr + (uint32_t)i) & 0xFFFF;
                            if (addr == 0x0005) {
                                uint32_t before = host.reset_ctrl, after = op.data[i] & 0x1F;
                                for (int n = 0; n < SENSORS; n++) {
                                    bool was = ((before >> n) | (before >> 4)) & 1;
                                    bool is = ((after >> n) | (after >> 4)) & 1;
                                    if (!was && is) ports[n].windows.push_back({done, INFINITY});
                                    if (was && !is && !ports[n].windows.empty()) ports[n].windows.back().end = done;
                                }
                                host.reset_ctrl = after;
                            }
                        }
                        fprintf(host.log, "\n");
                    } else if (op.kind == HOST_READ) {
                        fprintf(host.log, "read start %.1f end %.1f addr 0x%04x label %s driven %d values", host.op_start,
                                t, op.addr, op.label.c_str(), host.oe_missing ? 0 : 1);
                        for (int w = 0; w < op.count; w++) {
                            int value = 0;
                            for (int i = 0; i < 4; i++) value = (value << 4) | host.sampled[4 * w + i];
                            fprintf(host.log, " 0x%04x", value);
                        }
                        fprintf(host.log, "\n");
                    } else {
                        fprintf(host.log, "pin %s %d at %.1f\n", op.pin.c_str(), op.value, t);
                    }
                }
            }
        } else {
            if (!lock_done && cfg.lock_ps <= t) {
                top->pll_lock = 1;
                lock_done = true;
            }
            if (!release_done && cfg.release_ps <= t) {
                top->rst_pin_n = 1;
                release_done = true;
            }
        }
        if (context->gotFinish()) break;
    }

    // open frames at the end are logged but never judged
    for (int n = 0; n < SENSORS; n++)
        if (ports[n].in_frame) finish_frame(cfg, cfg.sensor[n], ports[n], true);

    FILE *summary = fopen((cfg.out + "/summary.txt").c_str(), "w");
    if (!summary) fail("cannot write summary");
    bool pass = true;
    fprintf(summary, "sim end_ps %.1f evals %llu pix_cycles %lld finish %d\n", now_ps, (unsigned long long)evals,
            (long long)pix_cycle, context->gotFinish() ? 1 : 0);
    if (context->gotFinish()) pass = false;
    for (int n = 0; n < SENSORS; n++) {
        const Sensor &s = cfg.sensor[n];
        if (s.enabled)
            fprintf(summary, "sensor %d t0_ps %.3f period_ps %.6f c0 %lld words %lld\n", n, s.t0, s.period,
                    (long long)s.c0, (long long)s.count);
    }
    for (int n = 0; n < SENSORS; n++) {
        Port &p = ports[n];
        for (const Window &w : p.windows)
            fprintf(summary, "port %d reset_window %.1f %.1f\n", n, w.begin, std::isinf(w.end) ? -1.0 : w.end);
        bool frames_ok = p.bad == 0 && p.outside == 0;
        fprintf(summary, "port %d frames %d ok %d cut %d bad %d lv_outside_fv %d excused %d first_outside_ps %.1f %s\n",
                n, p.frames, p.ok, p.cut, p.bad, p.outside, p.outside_excused, p.first_outside,
                frames_ok ? "PASS" : "FAIL");
        const DelayStats &d = p.delay;
        bool delay_ok = d.lines > 0 && d.latency_min >= 0 && d.latency_max <= cfg.latency_max &&
                        d.latency_max - d.latency_min <= cfg.tolerance;
        // a sensor that never aligns must never give a live line
        if (cfg.sensor[n].never_live) delay_ok = d.lines == 0;
        if (cfg.sensor[n].enabled)
            fprintf(summary,
                    "port %d delay lines %d delay_pix %.2f %.2f slots %.5f %.5f latency_pix %.2f %.2f spread %.2f "
                    "%s\n",
                    n, d.lines, d.delay_min, d.delay_max, d.slots_min, d.slots_max, d.latency_min, d.latency_max,
                    d.latency_max - d.latency_min, delay_ok ? "PASS" : "FAIL");
        else
            delay_ok = true;
        pass = pass && frames_ok && delay_ok;
        fprintf(p.txt, "end frames %d\n", p.frames);
        fclose(p.txt);
        fclose(p.bin);
    }
    for (int n = 0; n < SENSORS; n++) {
        const Probe &p = probes[n];
        if (!p.present) {
            fprintf(summary, "probe %d absent\n", n);
            continue;
        }
        fprintf(summary, "probe %d passes %ld reads %ld unwritten %ld fired %ld %s\n", n, p.passes, p.reads,
                p.unwritten, p.fired, p.fired ? "FAIL" : "PASS");
        fprintf(merge_log, "end %d rows %ld fired %ld overtakes %ld paused %ld unheld %ld %s\n", n, p.decision_rows,
                p.decisions_fired, p.overtakes, p.excused, p.unheld, p.unheld ? "FAIL" : "PASS");
        if (p.fired || p.unheld) pass = false;
    }
    for (int n = 0; n < SENSORS; n++) {
        const Snapshot &s = snapshots[n];
        if (!s.present) {
            fprintf(summary, "snapshot %d absent\n", n);
            continue;
        }
        bool ok = s.split == 0 && s.away == 0 && s.active_away == 0;
        fprintf(summary, "snapshot %d frame_count %ld anchors %ld active %ld split %ld away %ld active_away %ld %s\n", n,
                s.count_changes, s.anchor_changes, s.active_changes, s.split, s.away, s.active_away,
                ok ? "PASS" : "FAIL");
        if (!ok) pass = false;
    }
    fclose(probe_log);
    fclose(merge_log);
    fclose(snapshot_log);
    fprintf(summary, "host ops %zu of %zu contention %d %s\n", host.next_op - (host.busy ? 1 : 0), host.ops.size(),
            host.contention, (host.contention == 0 && host.next_op == host.ops.size() && !host.busy) ? "PASS" : "FAIL");
    if (host.contention || host.next_op != host.ops.size() || host.busy) pass = false;
    fprintf(summary, "done %s\n", pass ? "PASS" : "FAIL");
    fclose(summary);
    fclose(host.log);
    top->final();
    return pass ? 0 : 1;
}
