// Pins-only fabric policy and line rate records

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <string>
#include <vector>

#include "fabric.h"

extern "C" int tb_backlog_total();
extern "C" int tb_drops(int cause);

namespace {

constexpr int kVoqs = 512;
constexpr int kPorts = 8;
constexpr int kDropCauses = 14;
constexpr int kSharedLimit = 13;
constexpr uint32_t kMaxAllowance = 65535;
constexpr double kLatencyLimitNs = 800.0;
constexpr double kStopLimitNs = 500.0;       // the device's figure
constexpr double kStopSpecNs = 1000.0;       // the specification's limit
constexpr double kPpm = 100e-6;
constexpr int kHalfBuffer = 1280;
constexpr double kLinkSlack = 0.01;         // backlog held at the window edges

// What the fabric knows of each VOQ, all of it from the link. Events are
// numbered in link order, so a backlog report with a higher number than the
// header or report word that settled the VOQ's last grant was made after
// every packet of that grant had been released.
struct PinsVoq {
    int reported_cells = 0;
    uint64_t report_event = 0;
    uint64_t settled_event = 0;
    bool waiting = false;   // its last grant is not yet settled
};

std::vector<PinsVoq> pins_voqs(kVoqs);
uint64_t link_events = 0;

// Highest bytes per cell over this block of headers and the one before,
// kept as the fraction bytes / cells
constexpr int kBlockHeaders = 256;
struct Density {
    uint32_t bytes = 64;
    uint32_t cells = 1;
};
Density block_density[2];
int block_headers = 0;
bool headers_seen = false;

bool denser(const Density& a, const Density& b) {
    return uint64_t(a.bytes) * b.cells > uint64_t(b.bytes) * a.cells;
}

std::string planted;

void settle_check(int voq) {
    PinsVoq& state = pins_voqs[size_t(voq)];
    if (state.waiting && !grant_pacing::unsettled(voq)) {
        state.waiting = false;
        state.settled_event = link_events;
    }
}

// Line rate measurements. Window 0 is the settling time, window 1 the
// steady state that is measured.
struct PortCount {
    uint64_t offered = 0;
    double offered_line_bits = 0.0;
    uint64_t received = 0;
};

struct Window {
    double start_ns = 0.0;
    double end_ns = 0.0;
    PortCount ports[kPorts];
    double link_bytes = 0.0;       // header and payload words
    double figure_link_bytes = 0.0;  // the same for the frames offered
    double frame_bytes_written = 0.0;
    double frame_bytes_read = 0.0;
    double frame_bytes_offered = 0.0;
    double frame_line_bytes = 0.0;  // frames offered, with preamble and gap
    int backlog_start = 0;
    int grants_seen = 0;
};

std::string pattern = "none";
int frame_bytes = 0;
int window_index = -1;   // -1 before, 0 settling, 1 measured, 2 after
Window windows[3];
double settle_start_ns = 0.0;
int peak_first_half = 0;
int peak_second_half = 0;
double half_ns = 0.0;
double latency_worst = 0.0;
double stop_worst = -1.0;
int stops = 0;
bool port_ppm_fixed = false;
double wall_start_s = 0.0;
double wall_end_s = 0.0;

double wall_seconds() {
    using namespace std::chrono;
    return duration<double>(steady_clock::now().time_since_epoch()).count();
}

Window* current() {
    return window_index >= 0 && window_index <= 2 ? &windows[window_index] : nullptr;
}

uint32_t link_words(int length) {
    return 1 + uint32_t((length + 7) / 8);
}

// Worst report age at 8 ports of one frame size, as the interface
// specification derives it (Backlog reports): picks are paced by the report
// slots, one in each control word and at least one in each idle word, with
// a grant report word after every packet
void report_age_limits(int length, double& rising_ns, double& any_ns) {
    const double control_words = 140e6 / 32.0;
    const double data_words = 140e6 * 31.0 / 32.0;
    const double core_cycle = 1.0 / 75e6;
    const double lag = 21.0 * 32.0 / 140e6;
    double frames = 1e9 / (length + 20.0);
    double idle_words = data_words - frames * (link_words(length) + 1.0);
    double slots = control_words + std::max(0.0, idle_words);
    double rising = 683.0 / slots + 127.0 * 3.0 * core_cycle + lag;
    double wait = 3072.0 / slots;
    if (slots > frames)
        wait = std::min(wait, 1024.0 / (slots - frames));
    double any = wait + 127.0 * (3.0 * core_cycle + 1.0 / slots) + lag;
    rising_ns = rising * 1e9;
    any_ns = any * 1e9;
}

}  // namespace

namespace pins_fabric {

// Grant each backlog cell at the highest bytes per cell of the recent
// headers, rounded up. A queue of equal packets then gets exactly their bytes,
// so its grant settles at the last header. At 64 bytes a cell most of a cell
// would be left as room, charged until the report word, and over 512 VOQs
// that charge holds the link below line rate. The highest figure, not the
// mean, is taken because with mixed sizes a mean often gives less than the
// head packet, and the grant then releases nothing.
uint32_t learned_allowance(uint32_t cells) {
    uint64_t bytes = cells * 64ull;
    if (headers_seen && planted != "pins_cells") {
        Density density = denser(block_density[0], block_density[1]) ? block_density[0]
                                                                      : block_density[1];
        bytes = (uint64_t(cells) * density.bytes + density.cells - 1) / density.cells;
    }
    return uint32_t(std::min<uint64_t>(kMaxAllowance, bytes));
}

// Grant the next VOQ in turn that has no unsettled grant and a backlog
// report made after its last grant settled, its whole reported backlog
bool choose(int turn, int& voq, uint32_t& allowance) {
    for (int step = 0; step < kVoqs; step++) {
        int candidate = (turn + step) % kVoqs;
        const PinsVoq& state = pins_voqs[size_t(candidate)];
        if (state.reported_cells == 0 || state.report_event <= state.settled_event ||
            state.waiting)
            continue;
        voq = candidate;
        uint32_t cells = uint32_t(state.reported_cells);
        if (planted == "pins_slow")
            cells = std::min<uint32_t>(cells, 8);
        allowance = learned_allowance(cells);
        return true;
    }
    return false;
}

void grant_sent(int voq) {
    PinsVoq& state = pins_voqs[size_t(voq)];
    state.waiting = true;
    settle_check(voq);
}

void backlog_report(int voq, int cells) {
    link_events++;
    PinsVoq& state = pins_voqs[size_t(voq)];
    state.reported_cells = cells;
    state.report_event = link_events;
}

void header(int voq, int length) {
    link_events++;

    // Start a new block every kBlockHeaders headers
    Density packet{uint32_t(length), uint32_t(length + 63) / 64};
    if (!headers_seen || block_headers == kBlockHeaders) {
        block_density[1] = headers_seen ? block_density[0] : packet;
        block_density[0] = packet;
        block_headers = 0;
        headers_seen = true;
    } else if (denser(packet, block_density[0])) {
        block_density[0] = packet;
    }
    block_headers++;
    settle_check(voq);
}

void report_word(int voq) {
    link_events++;
    settle_check(voq);
}

// Grants without a report word are finished at a resume, and every report
// taken before it is stale
void resume() {
    link_events++;
    for (PinsVoq& state : pins_voqs) {
        state.waiting = false;
        state.settled_event = link_events;
    }
}

}  // namespace pins_fabric

namespace rate_record {

void offered(int port, int length) {
    if (Window* window = current()) {
        window->ports[port].offered++;
        window->ports[port].offered_line_bits += 8.0 * (length + 20);
        window->frame_bytes_offered += length;
        window->frame_line_bytes += length + 20;
        window->figure_link_bytes += 8.0 * link_words(length);
    }
}

void admitted(int port, int length) {
    if (Window* window = current()) {
        window->ports[port].received++;
        window->frame_bytes_written += length;
    }
}

void link_packet(int length) {
    if (Window* window = current()) {
        window->link_bytes += 8.0 * link_words(length);
        window->frame_bytes_read += length;
    }
}

void latency(double ns) {
    latency_worst = std::max(latency_worst, ns);
    if (Window* window = current())
        window->grants_seen++;
}

void stop(double ns) {
    stops++;
    stop_worst = std::max(stop_worst, ns);
}

void clocks_fixed() {
    port_ppm_fixed = true;
}

}  // namespace rate_record

extern "C" {

// Reservation configuration of the run: none, line or tight
static std::string reserve_mode = "none";

void tb_rate_reserve(const char* mode) {
    reserve_mode = mode;
    tb_log("rate: reservation configuration %s", mode);
}

void tb_rate_start(const char* name, int bytes, double measure_ns, const char* plant) {
    pattern = name;
    frame_bytes = bytes;
    half_ns = measure_ns / 2.0;
    planted = plant;
    tb_log("rate: pattern %s, %s frames, granted from the pins only", name,
           bytes > 0 ? std::to_string(bytes).append("-byte").c_str() : "mixed 64- to 1,522-byte");

    // Report age limits of the frame size, or the largest of any size for
    // a mix
    double rising_limit = 0.0;
    double any_limit = 0.0;
    for (int length : {64, 65, 73, 457, 1518, 1521, 1522}) {
        if (bytes > 0 && length != bytes)
            continue;
        double rising = 0.0;
        double any = 0.0;
        report_age_limits(length, rising, any);
        rising_limit = std::max(rising_limit, rising);
        any_limit = std::max(any_limit, any);
    }
    if (rising_limit == 0.0)
        report_age_limits(bytes, rising_limit, any_limit);
    if (planted == "age_tenth") {
        rising_limit /= 10.0;
        any_limit /= 10.0;
    }
    report_order::age_limits(rising_limit, any_limit);
    report_order::plant(plant);
    tb_log("rate: report age limits %.1f us from a rise, %.1f us from any change",
           rising_limit / 1000.0, any_limit / 1000.0);
}

void tb_rate_window(int edge, double time_ns) {
    if (Window* window = current())
        window->end_ns = time_ns;
    window_index = edge;
    Window* next = current();
    next->start_ns = time_ns;
    next->backlog_start = tb_backlog_total();
    if (edge == 0) {
        settle_start_ns = time_ns;
        wall_start_s = wall_seconds();
    }
    if (edge == 2)
        wall_end_s = wall_seconds();
    if (edge == 1)
        tb_log("rate: settled, backlog %d cells; measuring", next->backlog_start);
}

void tb_rate_sample(double time_ns) {
    Window* window = current();
    if (!window)
        return;
    int cells = tb_backlog_total();

    // Halves of the run from the start of traffic to the end of the window
    if (window_index == 0 || time_ns <= windows[1].start_ns + half_ns)
        peak_first_half = std::max(peak_first_half, cells);
    else
        peak_second_half = std::max(peak_second_half, cells);
}

// Check and record the measured window. Rates are in Gb/s, frame rates in
// frames per second.
void tb_rate_finish() {
    const Window& window = windows[1];
    double seconds = (window.end_ns - window.start_ns) * 1e-9;
    if (!tb_check(seconds > 0.0, "rate: no measured window"))
        return;

    // Ports: at line rate, and every frame received
    double offered_line_bits = 0.0;
    double frames_offered = 0.0;
    std::string port_rates;
    for (int port = 0; port < kPorts; port++) {
        const PortCount& count = window.ports[port];
        double line_rate = count.offered_line_bits / seconds;
        offered_line_bits += count.offered_line_bits;
        frames_offered += double(count.offered);
        tb_check(line_rate >= 1e9 * (1.0 - kPpm) - 8.0 * 1542 / seconds,
                 "rate: port %d offered %.4f Gb/s, below line rate", port, line_rate * 1e-9);
        if (reserve_mode != "tight")
            tb_check(count.received + 4 >= count.offered && count.offered + 4 >= count.received,
                     "rate: port %d received %llu frames against %llu offered", port,
                     (unsigned long long)count.received, (unsigned long long)count.offered);
        char text[64];
        snprintf(text, sizeof text, "%s%.1f/%.1f", port ? "," : "", count.offered / seconds / 1e3,
                 count.received / seconds / 1e3);
        port_rates += text;
    }

    // Link payload at the pins against the figure for the frames offered
    double link_rate = window.link_bytes * 8.0 / seconds * 1e-9;
    double figure = window.frame_line_bytes > 0.0
                        ? 8.0 * window.figure_link_bytes / window.frame_line_bytes
                        : 0.0;
    if (planted == "rate_figure")
        figure *= 1.2;

    // Frames dropped as shared_limit leave the link short of the figure for
    // the frames offered, so the tight configuration checks only the drops
    bool tight = reserve_mode == "tight";
    if (!tight)
        tb_check(link_rate >= figure * (1.0 - kPpm) * (1.0 - kLinkSlack),
                 "rate: link payload %.3f Gb/s against the figure %.3f Gb/s", link_rate, figure);

    // Buffer writes and reads together, against 16 Gb/s of line rate
    double buffer_rate =
        (window.frame_bytes_written + window.frame_bytes_read) * 8.0 / seconds * 1e-9;
    double buffer_figure = window.frame_line_bytes > 0.0
                               ? 16.0 * (window.frame_bytes_offered / window.frame_line_bytes)
                               : 0.0;
    if (!tight)
        tb_check(buffer_rate >= buffer_figure * (1.0 - kPpm) * (1.0 - kLinkSlack),
                 "rate: buffer writes and reads %.3f Gb/s against %.3f Gb/s", buffer_rate,
                 buffer_figure);

    // Backlog growth, by the rule of the pacing simulation
    double cells_per_packet =
        frame_bytes > 0 ? double((frame_bytes + 63) / 64) : 13.0;
    int growth_limit = int(std::ceil(16 * cells_per_packet));
    if (!tight)
        tb_check(peak_second_half <= peak_first_half + growth_limit,
                 "rate: the backlog grew from %d to %d cells in the second half of the run",
                 peak_first_half, peak_second_half);
    int peak = std::max(peak_first_half, peak_second_half);
    tb_check(peak <= kHalfBuffer, "rate: backlog %d cells, over half the buffer", peak);

    // Latency of every grant, and the stop after a clock loss
    tb_check(window.grants_seen > 0, "rate: no grant measured in the window");
    tb_check(latency_worst <= kLatencyLimitNs, "rate: worst latency %.1f ns", latency_worst);
    if (stops > 0)
        tb_check(stop_worst <= kStopLimitNs, "rate: stop %.1f ns after the grant clock loss",
                 stop_worst);

    // No drop of any cause, or in the tight configuration shared_limit
    // drops and nothing else
    int drops = 0;
    for (int cause = 0; cause < kDropCauses; cause++)
        if (!tight || cause != kSharedLimit)
            drops += tb_drops(cause);
    tb_check(drops == 0, "rate: %d frames dropped", drops);
    int shared_drops = tight ? tb_drops(kSharedLimit) : 0;
    if (tight) {
        tb_check(shared_drops > 0, "rate: no frame dropped as shared_limit at a factor of 1/64");
        drops = shared_drops;
    }

    tb_log("rate: window %.1f us after %.1f us of settling, %.0f frames offered",
           seconds * 1e6, (window.start_ns - settle_start_ns) / 1000.0, frames_offered);
    tb_log("rate: link payload %.3f Gb/s, figure %.3f Gb/s; buffer %.3f Gb/s, figure %.3f Gb/s",
           link_rate, figure, buffer_rate, buffer_figure);
    tb_log("rate: backlog peak %d cells in the first half, %d in the second, limit +%d",
           peak_first_half, peak_second_half, growth_limit);
    tb_log("rate: worst latency %.1f ns; stop %.1f ns (limit %.0f ns, device %.0f ns)",
           latency_worst, stop_worst, kStopSpecNs, kStopLimitNs);
    double traffic_ms = (window.end_ns - settle_start_ns) * 1e-6;
    double wall_per_ms = (wall_end_s - wall_start_s) / traffic_ms;
    tb_log("rate: %.1f s of wall time per simulated millisecond of traffic", wall_per_ms);
    double age_rising = 0.0;
    double age_any = 0.0;
    report_order::worst_ages(age_rising, age_any);
    tb_log("rate: oldest backlog report %.1f us after its change, %.1f us after a rise",
           age_any / 1000.0, age_rising / 1000.0);

    // One line for the run record
    printf("tb: rate-record pattern=%s reserve=%s size=%d clocks=%s window_us=%.1f "
           "settle_us=%.1f ports=%s link=%.4f link_figure=%.4f buffer=%.4f buffer_figure=%.4f "
           "backlog_first=%d backlog_second=%d backlog_limit=%d latency=%.1f stop=%.1f drops=%d "
           "wall_per_ms=%.1f report_age=%.1f report_age_rising=%.1f\n",
           pattern.c_str(), reserve_mode.c_str(), frame_bytes, port_ppm_fixed ? "fixed" : "drift", seconds * 1e6,
           (window.start_ns - settle_start_ns) / 1000.0, port_rates.c_str(), link_rate, figure,
           buffer_rate, buffer_figure, peak_first_half, peak_second_half, growth_limit,
           latency_worst, stop_worst, drops, wall_per_ms, age_any / 1000.0, age_rising / 1000.0);
    fflush(stdout);
}

}  // extern "C"
