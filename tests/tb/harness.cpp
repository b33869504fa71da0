// Top-level testbench harness

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "fabric.h"
#include "oxted_ref.h"
#if VM_COVERAGE
#include "verilated.h"
#include "verilated_cov.h"
#endif

using oxted::Model;

#ifdef NETLIST
// The netlist has no probes, so the fabric model calls these at the pins
extern "C" {
void apply_free(uint16_t seq, bool bad);
void tb_probe_grant_start(int voq, int allowance, int gseq);
void tb_probe_resume(int accepted);
}
#endif

// Pins-only fabric policy and line rate records, in fabric_pins.cpp
namespace pins_fabric {
bool choose(int turn, int& voq, uint32_t& allowance);
void grant_sent(int voq);
void backlog_report(int voq, int cells);
void header(int voq, int length);
void report_word(int voq);
void resume();
}  // namespace pins_fabric

namespace rate_record {
void offered(int port, int length);
void admitted(int port, int length);
void link_packet(int length);
void latency(double ns);
void stop(double ns);
void clocks_fixed();
}  // namespace rate_record

namespace {

constexpr double kBitNs = 1000.0 / 560.0;
constexpr double kWordNs = 1000.0 / 140.0;
constexpr double kLatencyLimitNs = 800.0;
constexpr double kStartNs = 600.0;        // L0 of the pacing rule
constexpr double kStopLimitNs = 500.0;   // the device's figure, within the 1 us limit
constexpr uint64_t kTrainingWord = 0x4B4B4B4B4B4B4B4Bull;
constexpr uint32_t kGrantTrainingBits = 0xA3C5E96;
constexpr int kNoReport = 4095;

// Result counting

int checks_passed = 0;
int checks_failed = 0;
int failures_printed = 0;
double now_ns = 0.0;

void fail(const char* format, ...) {
    checks_failed++;
    if (failures_printed++ >= 40)
        return;
    char text[512];
    va_list args;
    va_start(args, format);
    vsnprintf(text, sizeof text, format, args);
    va_end(args);
    printf("tb: FAIL at %.1f ns: %s\n", now_ns, text);
    fflush(stdout);
}

bool check(bool condition, const char* format, ...) {
    if (condition) {
        checks_passed++;
        return true;
    }
    checks_failed++;
    if (failures_printed++ < 40) {
        char text[512];
        va_list args;
        va_start(args, format);
        vsnprintf(text, sizeof text, format, args);
        va_end(args);
        printf("tb: FAIL at %.1f ns: %s\n", now_ns, text);
        fflush(stdout);
    }
    return false;
}

void note(const char* format, ...) {
    char text[512];
    va_list args;
    va_start(args, format);
    vsnprintf(text, sizeof text, format, args);
    va_end(args);
    printf("tb: %9.3f us  %s\n", now_ns / 1000.0, text);
    fflush(stdout);
}

// Link formats, written here again so that the device and the model are
// both checked against the interface specification

uint16_t crc16(uint16_t crc, uint64_t data, int bits) {
    for (int i = 0; i < bits; i++) {
        bool feedback = ((crc >> 15) ^ (data >> i)) & 1;
        crc = uint16_t(crc << 1) ^ (feedback ? 0x1021 : 0);
    }
    return crc;
}

uint8_t crc8(uint64_t data) {
    uint8_t crc = 0;
    for (int i = 0; i < 56; i++) {
        bool feedback = ((crc >> 7) ^ (data >> i)) & 1;
        crc = uint8_t(crc << 1) ^ (feedback ? 0x07 : 0);
    }
    return crc;
}

uint64_t bits(uint64_t word, int low, int width) {
    return (word >> low) & ((uint64_t(1) << width) - 1);
}

// CRC of a link frame whose first data_words words are data and the rest
// training, then bits [47:0] of its control word
uint16_t frame_crc(const uint64_t* words, int data_words, uint64_t control) {
    uint16_t crc = 0xFFFF;
    for (int i = 0; i < 31; i++)
        crc = crc16(crc, i < data_words ? words[i] : kTrainingWord, 64);
    return crc16(crc, control, 48);
}

uint64_t grant_word(uint32_t low) {
    return uint64_t(low) | uint64_t(crc16(0xFFFF, low, 32)) << 32;
}

uint32_t ethernet_crc(const std::vector<uint8_t>& bytes) {
    uint32_t crc = 0xFFFFFFFF;
    for (uint8_t byte : bytes) {
        crc ^= byte;
        for (int i = 0; i < 8; i++)
            crc = (crc >> 1) ^ ((crc & 1) ? 0xEDB88320u : 0);
    }
    return ~crc;
}

// Frames sent by the PHY models

enum FrameKind { kGood, kBadFcs, kRunt, kOversize, kRxError, kBadStart };

struct Frame {
    int kind = kGood;
    int port = 0;
    uint64_t id = 0;
    std::vector<uint8_t> bytes;  // destination address to FCS
    std::vector<uint8_t> start = {0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0xD5};
    int er_byte = -1;            // RX_ER asserted on this byte
    bool on_wire = true;
    bool reset_cut = false;      // cut by a receive domain reset, counted as port_reset
};

struct Phy {
    std::deque<Frame> queue;
    Frame current;
    bool sending = false;
    size_t position = 0;  // byte of preamble, SFD and frame
    int gap = 0;
    bool paused = false;
    double ppm = 0.0;
    double drift = 0.0;  // ppm per microsecond
    std::deque<Frame> sent;     // waiting for their status to be taken
    std::deque<Frame> pending;  // status taken, waiting for admission
    std::deque<Frame> admitted; // admitted, waiting for their link
    uint64_t next_id = 0;
    bool next_cut = false;
    uint64_t takes = 0;
    uint64_t admitted_frames = 0;
    uint64_t admitted_bytes = 0;

    // Line load since the test's last mark, in receive clock cycles
    uint64_t cycle = 0;
    int64_t load_first = -1;
    int64_t load_end = -1;
    uint64_t load_cycles = 0;
    uint64_t load_frames = 0;
    uint64_t held_cycles = 0;
};

Phy phys[8];
std::mt19937_64 random_engine(1);
uint64_t initial_seed = 1;

int random_int(int low, int high) {
    return std::uniform_int_distribution<int>(low, high)(random_engine);
}

// Grants sent by the fabric model

struct Grant {
    int voq = 0;
    uint32_t allowance = 0;
    int gseq = 0;
    double last_bit_ns = 0.0;
    bool paced = true;
    uint64_t log_index = 0;
};

enum class Policy { Explicit, Model, Reported, Pins };
enum class Spacing { Paced, Burst, Spaced };
enum class FabricState { Stopping, Training, Resuming, Up };
enum class RxState { Search, Frame, Training, Data };

struct Fabric {
    // Grant lane transmitter
    FabricState state = FabricState::Stopping;
    bool accepting = false;       // no control word has failed since the last resume
    double stop_event_ns = -1.0;  // last bit of the control word that stopped it
    double first_down_ns = -1.0;
    double reaction_ns = 0.0;     // delay before the first down word
    int down_requests = 0;
    bool down_ignored = false;
    int corrupt_grant = 0;        // 1: the next grant word, 2: the word after it
    int corrupt_control = 0;      // control words to corrupt on receipt
    bool stray_grant = false;     // send a grant in place of the next word
    double stray_start_ns = -1.0;
    double stray_end_ns = -1.0;
    bool last_word_grant = false;
    int training_words_sent = 0;
    int training_frames_seen = 0;
    double resume_sent_ns = 0.0;
    uint16_t accepted = 0xFFFF;
    bool resume_pending = false;
    uint16_t resume_value = 0;
    int resumes_sent = 0;
    Policy policy = Policy::Explicit;
    Spacing spacing = Spacing::Paced;
    double spacing_ns = 2000.0;
    bool hold = false;
    int next_gseq = 0;
    double last_grant_ns = -1e9;
    std::deque<Grant> explicit_grants;
    std::deque<Grant> unreported; // sent, waiting for the report word
    bool grant_open = false;      // the oldest unreported grant's first word was seen
    struct Logged {
        int voq = 0;
        uint32_t allowance = 0;
        bool reported = false;
        uint32_t deficit_after = 0;
        uint32_t packets = 0;
        std::vector<uint16_t> seqs;
    };
    std::deque<Logged> grant_log;  // grants sent since the last resume
    uint64_t log_offset = 0;
    uint64_t log_count = 0;
    std::vector<uint16_t> seqs_since_report;
    uint32_t bytes_since_report = 0;
    std::set<int> voqs_since_report;
    std::vector<uint32_t> log_base = std::vector<uint32_t>(512, 0);
    std::vector<int> reported_cells = std::vector<int>(512, 0);
    std::vector<double> report_time = std::vector<double>(512, -1.0);
    std::vector<double> grant_report_time = std::vector<double>(512, -1.0);
    std::vector<int> outstanding = std::vector<int>(512, 0);
    int round_robin = 0;
    int corrupt_words = 0;
    int down_words = 0;           // down words to send at once, whatever the state
    int down_words_sent = 0;
    bool wrong_epoch = false;     // resumes name the epoch the device does not send
    bool keeps_frame_count = false;  // rule 2 on a frame that training cut
    int control_due = 0;          // words until that frame's control word
    double control_word_ns = -1.0;   // last control word at the lanes
    double stop_at_ns = -1.0;     // grant clock stop at a chosen time
    double stop_for_ns = 0.0;
    std::set<int> stop_words;     // words of the link frame at which the clock stopped
    double clock_stop_ns = 0.0;
    int stop_bits = 0;            // bits of the word after the next grant before a clock stop
    double stop_after_ns = 0.0;
    double fault_ns = -1.0;
    int grants_sent = 0;
    int one_grant_bytes = 0;
    int epoch = 0;              // of the last training control word received
    bool epoch_known = false;
    bool up_since_training = false;
    bool link_was_up = false;
    int resume_epoch = 0;       // of the last resume sent
    int words_since_resume = 0;
    int cut_packets = 0;        // sent without status before the last resume
    uint16_t last_header_seq = 0;
    bool header_seen = false;
    int faults_with_cut = 0;

    // Fabric lane receiver
    RxState rx = RxState::Search;
    uint16_t samples[4] = {0, 0, 0, 0};
    uint64_t sample_count = 0;
    int phase = -1;
    uint64_t word = 0;
    int word_bits = 0;
    double word_start_ns = 0.0;
    int position = 0;
    int training_run = 0;
    uint64_t frame_words[32];
    double frame_times[32];
    int frame_fill = 0;
    int payload_left = 0;
    uint16_t expect_seq = 0;
    bool expect_seq_known = false;
    bool training_seen = true;
    bool fault_probed = false;
    bool device_held = false;   // the test holds rst_n low
    bool core_link_down = true; // reset, or a link fault probed since the last resume
    double last_training_ns = -1.0;
    uint64_t words_taken = 0;
    double max_latency_ns = 0.0;
    int latency_checked = 0;
    int idle_run = 0;           // idle words since the last packet or report word
    bool after_report = false;
    double last_word_ns = 0.0;
    int waiting_grants = 0;     // grants already due when the previous one ended
    int waiting_idles = 0;
    int waiting_idles_max = 0;
    std::vector<uint64_t> recorded;  // data words, for the spacing test
    bool record = false;
    int headers = 0;
    std::vector<int> headers_per_voq = std::vector<int>(512, 0);
    std::vector<int> bad_packets;
    int data_frames = 0;
    int control_words = 0;
    bool training_control_pending = false;
    bool pending_unambiguous = false;  // the frame's words rule out a data control word
    uint64_t pending_control = 0;
    int cut_fill = 0;           // data words of the frame that training cut

    // Packets on the wire, by link sequence
    struct Packet {
        uint16_t seq = 0;
        int voq = 0;
        int length = 0;
        uint64_t id = 0;
        bool mismatch = false;
        int payload_seen = 0;
        std::vector<uint8_t> head;
    };
    Packet current;
    std::deque<Packet> ended;      // ended in the frame being collected
    std::deque<Packet> accepted_list;  // accepted since the last resume
    std::map<uint16_t, bool> status_by_seq;
};

Fabric fabric;

// Grants sent, not yet seen at probe_grant_start. The checker keeps this
// list, the fabric never reads it.
std::deque<Grant> unstarted;

// VOQs that the automatic policies leave ungranted
std::vector<bool> held_voqs(512, false);

// Last bits of the grants sent and report words taken since a test's mark
std::vector<double> grant_times;
int reports_taken = 0;
int grants_started = 0;

// Model state and bookkeeping

std::unique_ptr<Model> model;
std::string test_name;
std::string planted;  // a planted fault that some check must catch
bool long_run = false;
bool verbose = false;
std::map<uint64_t, int> delivered;
std::set<uint64_t> expected_ids;
std::set<uint64_t> ecc_ids;
std::set<uint16_t> settled_seqs;
std::deque<std::pair<uint16_t, bool>> deferred_frees;
std::map<uint16_t, uint64_t> id_by_seq;
uint64_t mac_drops_uncertain[8][16];
std::vector<uint32_t> check_addresses;
std::vector<int> voq_admitted = std::vector<int>(512, 0);
std::vector<int> voq_limit_peak = std::vector<int>(512, 0);
int cells_peak = 0;
int probes_seen = 0;
int grants_skipped = 0;
int discards_probed = 0;
int link_faults_seen = 0;
uint64_t ecc_rows_injected = 0;
uint32_t register_value = 0;

// Backlog changes in the model, for the report order check. Rewinds are
// given a later time, because the device puts packets back one at a time.
std::vector<int> shadow_backlog(512, 0);
constexpr double kRewindNs = 10000.0;

// Line rate measurements of the fabric's backlog grants. Times per VOQ
// are kept across windows, the sums only for the current one.
struct LineWindow {
    uint64_t words = 0;
    uint64_t idle_words = 0;
    int grants = 0;
    int cycles = 0;
    double packets = 0.0;
    double slots = 0.0;
    double between_idles = 0.0;
    double interval = 0.0;
    double running = 0.0;
    double to_taken = 0.0;
    double to_fresh = 0.0;
    double to_grant = 0.0;
    double age = 0.0;
    double stale = 0.0;
    double granted_cells = 0.0;
    double backlog_cells = 0.0;
    double start_ns = 0.0;
};

struct LineStats {
    std::vector<std::deque<std::pair<double, int>>> history =
        std::vector<std::deque<std::pair<double, int>>>(512);
    std::vector<double> report_word_ns = std::vector<double>(512, -1.0);
    std::vector<double> taken_ns = std::vector<double>(512, -1.0);
    std::vector<double> fresh_ns = std::vector<double>(512, -1.0);
    std::vector<double> grant_ns = std::vector<double>(512, -1.0);
    std::vector<double> report_age_ns = std::vector<double>(512, 0.0);
    uint64_t words = 0;
    uint64_t first_word = 0;
    uint64_t report_word = 0;
    bool after_report = false;
    LineWindow window;
};
LineStats line_stats;

// Time since the model last held the backlog that a report gives
double report_staleness(int voq, int cells) {
    const auto& history = line_stats.history[size_t(voq)];
    double until = now_ns;
    for (auto entry = history.rbegin(); entry != history.rend(); ++entry) {
        if (entry->second == cells)
            return now_ns - until;
        until = entry->first;
    }
    return -1.0;
}

void track_backlog(double delay_ns = 0.0) {
    for (int voq = 0; voq < 512; voq++) {
        int cells = model->backlog_cells(voq);
        if (cells == shadow_backlog[voq])
            continue;
        report_order::change(voq, shadow_backlog[voq] == 0, now_ns + delay_ns, cells);
        shadow_backlog[voq] = cells;
        auto& history = line_stats.history[size_t(voq)];
        history.push_back({now_ns, cells});
        while (history.size() > 2 && history.front().first < now_ns - 50000.0)
            history.pop_front();
    }
}

void model_call_failed(const char* where, const std::exception& error) {
    fail("model rejected %s: %s", where, error.what());
}

// Frame construction

Frame make_frame(int port, int kind, bool tagged, int vid, int pcp, int length) {
    Frame frame;
    frame.kind = kind;
    frame.port = port;
    frame.id = (uint64_t(port) << 32) | phys[port].next_id++;
    uint64_t destination = 0x02AA00000000ull | (frame.id & 0xFFFF);
    uint64_t source = 0x020000000000ull | frame.id;
    std::vector<uint8_t>& b = frame.bytes;
    for (int i = 5; i >= 0; i--)
        b.push_back(uint8_t(destination >> (8 * i)));
    for (int i = 5; i >= 0; i--)
        b.push_back(uint8_t(source >> (8 * i)));
    if (tagged) {
        b.push_back(0x81);
        b.push_back(0x00);
        b.push_back(uint8_t((pcp << 5) | ((vid >> 8) & 0x0F)));
        b.push_back(uint8_t(vid));
    }
    b.push_back(0x88);
    b.push_back(0xB5);
    uint32_t x = uint32_t(frame.id * 2654435761u) ^ 0x5A5A1234u;
    while (int(b.size()) < length - 4) {
        x = x * 1664525u + 1013904223u;
        b.push_back(uint8_t(x >> 24));
    }
    b.resize(std::max(length - 4, 0));
    uint32_t fcs = ethernet_crc(b);
    for (int i = 0; i < 4; i++)
        b.push_back(uint8_t(fcs >> (8 * i)));
    if (kind == kBadFcs)
        b[b.size() - 2] ^= 0x10;
    if (kind == kRxError)
        frame.er_byte = length / 2;
    return frame;
}

// Classification as the host configured it, used to tell which good frames
// stop before admission
int classify_cause(int port, const Frame& frame) {
    const oxted::Config& config = model->config();
    const std::vector<uint8_t>& b = frame.bytes;
    bool tagged = b[12] == 0x81 && b[13] == 0x00;
    int vid = tagged ? ((b[14] & 0x0F) << 8) | b[15] : config.pvid[port] & 0xFFF;
    if (!((config.port_enable >> port) & 1))
        return oxted::kDisabled;
    if (!(config.vlan[port][vid] & 0x80))
        return oxted::kVlanMiss;
    return -1;
}

int mac_cause(const Frame& frame) {
    switch (frame.kind) {
    case kBadFcs: return oxted::kFcs;
    case kRunt: return oxted::kRunt;
    case kOversize: return oxted::kOversize;
    case kRxError: return oxted::kRxError;
    case kBadStart: return oxted::kFcs;
    default: return -1;
    }
}

// PAUSE, statistics and MDIO hooks, defined in mgmt.cpp
bool mgmt_phy_may_start(int port);
void mgmt_frame_end(int port);
bool mgmt_stat_take(int port, const Frame& frame);
void mgmt_host_write(uint32_t address, uint32_t value);
void mgmt_core_reset();
void mgmt_device_reset();

// Reservation registers and totals, in reserve.cpp
void snapshot_totals();
bool reserve_host_write(uint32_t address, uint32_t value);
void reserve_check_addresses(std::vector<uint32_t>& addresses);
bool reserve_check_value(uint32_t address, uint32_t value);
void reserve_device_reset();

// Restart the pacing bound, with the planted pacing faults
void reset_pacing() {
    grant_pacing::Faults faults;
    faults.control_word_each_grant = planted == "pacing";
    faults.no_carried_deficit = planted == "bound";
    faults.no_control_words = planted == "late_word";
    grant_pacing::reset(faults);
}

extern "C" int tb_backlog_total();

// Measure a backlog grant against the previous grant to its VOQ
void line_grant(const Grant& grant) {
    LineStats& stats = line_stats;
    LineWindow& window = stats.window;
    size_t voq = size_t(grant.voq);
    double age = now_ns - fabric.report_time[voq];
    window.grants++;
    window.age += age;
    window.stale += stats.report_age_ns[voq] + age;
    window.granted_cells += grant.allowance / 64.0;
    window.backlog_cells += model->backlog_cells(grant.voq);

    // Split the time since the previous grant to the VOQ
    if (stats.grant_ns[voq] >= window.start_ns && stats.report_word_ns[voq] >= 0.0) {
        double fresh = std::max(stats.fresh_ns[voq], stats.taken_ns[voq]);
        window.cycles++;
        window.interval += grant.last_bit_ns - stats.grant_ns[voq];
        window.running += stats.report_word_ns[voq] - stats.grant_ns[voq];
        window.to_taken += stats.taken_ns[voq] - stats.report_word_ns[voq];
        window.to_fresh += fresh - stats.taken_ns[voq];
        window.to_grant += grant.last_bit_ns - fresh;
    }
    if (verbose)
        note("rate: grant to VOQ %d of %u cells, model backlog %d of %d cells, report %.0f ns "
             "old, made at least %.0f ns before", grant.voq, grant.allowance / 64,
             model->backlog_cells(grant.voq), tb_backlog_total(), age,
             stats.report_age_ns[voq] + age);
    stats.grant_ns[voq] = grant.last_bit_ns;
    stats.report_word_ns[voq] = -1.0;
    stats.fresh_ns[voq] = -1.0;
}

// Log the measurements since the previous call and start again
void line_summary() {
    LineWindow& window = line_stats.window;
    if (window.grants > 0 && window.cycles > 0) {
        double grants = window.grants;
        double cycles = window.cycles;
        note("rate: %d backlog grants, %.1f packets each, %.2f link slots per packet, "
             "%.1f idle words between grants", window.grants, window.packets / grants,
             window.slots / std::max(1.0, window.packets), window.between_idles / grants);
        note("rate: link %llu words, %.1f %% idle", (unsigned long long)window.words,
             100.0 * double(window.idle_words) / double(std::max<uint64_t>(1, window.words)));
        note("rate: %.0f ns between grants to a VOQ: %.0f ns to its report word, %.0f ns until "
             "the fabric took it, %.0f ns waiting for a fresh backlog report, %.0f ns to the "
             "grant", window.interval / cycles, window.running / cycles,
             window.to_taken / cycles, window.to_fresh / cycles, window.to_grant / cycles);
        note("rate: granted %.1f cells against %.1f in the queue, report %.0f ns old at the "
             "grant, made at least %.0f ns before", window.granted_cells / grants,
             window.backlog_cells / grants, window.age / grants, window.stale / grants);
    }
    window = LineWindow();
    window.start_ns = now_ns;
}

// Choose the next grant of the automatic policies
bool choose_grant(Grant& grant) {
    if (!fabric.explicit_grants.empty()) {
        grant = fabric.explicit_grants.front();
        return true;
    }
    if (fabric.policy == Policy::Explicit)
        return false;
    if (fabric.policy == Policy::Pins)
        return pins_fabric::choose(fabric.round_robin, grant.voq, grant.allowance);
    for (int step = 0; step < 512; step++) {
        int voq = (fabric.round_robin + step) % 512;
        uint32_t allowance = 0;
        if (held_voqs[size_t(voq)])
            continue;
        if (fabric.policy == Policy::Model) {
            int backlog = model->backlog_cells(voq);
            if (backlog == 0)
                continue;
            if (fabric.one_grant_bytes) {
                if (grant_pacing::unsettled(voq) || model->queued_packets(voq) == 0)
                    continue;
                allowance = fabric.one_grant_bytes;
            } else {
                if (fabric.outstanding[voq])
                    continue;
                allowance = uint32_t(std::min(65535, backlog * 64));
            }
        } else {
            // Reported backlog only, and a fresh report after each grant
            if (fabric.outstanding[voq] || fabric.reported_cells[voq] == 0 ||
                fabric.report_time[voq] <= fabric.grant_report_time[voq])
                continue;
            allowance = uint32_t(std::min(65535, fabric.reported_cells[voq] * 64));
        }
        grant.voq = voq;
        grant.allowance = allowance;
        return true;
    }
    return false;
}

constexpr uint32_t kGrantIdle = 0x1;
constexpr uint32_t kGrantDown = 0x3;
constexpr uint32_t kGrantTraining = 0x4 | kGrantTrainingBits << 4;
constexpr double kFabricReactionNs = 500.0;

void finish_resume_bookkeeping(uint16_t accepted);

// The fabric stops accepting and sends down words, after its reaction delay
void fabric_stop(const char* why, double event_ns) {
    report_order::link_down();
    if (fabric.state == FabricState::Up) {
        for (const Grant& grant : fabric.unreported)
            fabric.outstanding[grant.voq]--;
        fabric.unreported.clear();
        fabric.grant_open = false;
        grant_pacing::link_down();
    }
    if (fabric.state != FabricState::Stopping) {
        note("fabric: stopping, %s", why);
        fabric.first_down_ns = -1.0;
        fabric.down_ignored = false;
        fabric.stop_event_ns = event_ns;
    }
    fabric.state = FabricState::Stopping;
    fabric.accepting = false;
}

// Next word on the grant lanes, with its last bit at last_bit_ns
uint64_t next_grant_word(double last_bit_ns) {
    double start_ns = last_bit_ns - 24 * kBitNs;

    // A grant outside the up state, which the device must ignore. It is kept
    // out of the grants sent, so a start of it fails the grant start check.
    if (fabric.stray_grant) {
        fabric.stray_grant = false;
        fabric.stray_start_ns = start_ns;
        fabric.stray_end_ns = last_bit_ns;
        note("fabric: stray grant to VOQ 4 in state %d", int(fabric.state));
        return grant_word(0x2 | 4u << 4 | 1522u << 13);
    }
    bool was_grant = fabric.last_word_grant;
    fabric.last_word_grant = false;
    switch (fabric.state) {
    case FabricState::Stopping:
        if (fabric.stop_event_ns >= 0.0 && start_ns < fabric.stop_event_ns + fabric.reaction_ns)
            return grant_word(kGrantIdle);
        if (fabric.first_down_ns < 0.0) {
            fabric.first_down_ns = start_ns;
            if (fabric.fault_ns < 0.0 && fabric.rx == RxState::Data)
                fabric.fault_ns = start_ns;
            if (fabric.stop_event_ns >= 0.0)
                check(start_ns - fabric.stop_event_ns <= kFabricReactionNs,
                      "fabric sent its first down word %.1f ns after the failed control word",
                      start_ns - fabric.stop_event_ns);
        }
        if (fabric.first_down_ns >= 0.0 && fabric.rx == RxState::Data &&
            start_ns > fabric.first_down_ns + 2000.0 && !fabric.down_ignored) {
            fabric.down_ignored = true;
            fail("device still sends data %.0f ns after the fabric's first down word",
                 start_ns - fabric.first_down_ns);
        }
        if (planted == "down")
            return grant_word(kGrantTraining);
        fabric.down_words_sent++;
        return grant_word(kGrantDown);
    case FabricState::Training:
        fabric.training_words_sent++;
        if (fabric.training_words_sent >= 64 && fabric.training_frames_seen >= 2 &&
            fabric.clock_stop_ns <= 0.0) {
            fabric.state = FabricState::Resuming;
            fabric.words_since_resume = 16;
            fabric.resumes_sent = 0;
        } else {
            return grant_word(kGrantTraining);
        }
        [[fallthrough]];
    case FabricState::Resuming:
        // Repeat the resume while training is received, once every 16 words.
        // Send training words between resumes, because a grant domain that
        // leaves reset after the first 64 training words can align only on
        // training words. Once data arrives the device has acted on one, so
        // send idle words until its first control word passes.
        if (fabric.rx == RxState::Data)
            return grant_word(kGrantIdle);
        if (fabric.words_since_resume++ < 15)
            return grant_word(kGrantTraining);
        fabric.words_since_resume = 0;
        if (fabric.resumes_sent == 0) {
            note("fabric: resume, accepted %u, epoch %d%s", fabric.accepted,
                 fabric.epoch ^ int(fabric.wrong_epoch),
                 fabric.wrong_epoch ? ", not the training epoch" : "");
            finish_resume_bookkeeping(fabric.accepted);
        }
        fabric.resume_sent_ns = last_bit_ns;
        fabric.resume_value = fabric.accepted;
        fabric.resume_epoch = fabric.epoch ^ int(fabric.wrong_epoch);
        fabric.resumes_sent++;
        fabric.accepting = true;
        return grant_word(0x8 | uint32_t(fabric.accepted) << 4 |
                          uint32_t(fabric.resume_epoch) << 20);
    case FabricState::Up:
        break;
    }

    // Corrupt the word after a grant
    if (fabric.corrupt_grant == 2 && was_grant) {
        fabric.corrupt_grant = 0;
        fabric.fault_ns = last_bit_ns;
        note("fabric: corrupting the word after a grant");
        return grant_word(kGrantIdle) ^ (uint64_t(1) << 40);
    }

    Grant grant;
    if (fabric.down_requests > 0) {
        fabric.down_requests--;
        fabric_stop("as the test asks", -1.0);
        return next_grant_word(last_bit_ns);
    }
    if (fabric.hold || !choose_grant(grant))
        return grant_word(kGrantIdle);

    // A corrupted grant follows an idle word, with no grant unreported, so
    // that the counts it causes are known exactly
    if (fabric.corrupt_grant && (was_grant || !fabric.unreported.empty()))
        return grant_word(kGrantIdle);

    // Apply the spacing of the test
    grant.paced = fabric.spacing == Spacing::Paced;
    if (fabric.spacing == Spacing::Paced) {
        if (!grant_pacing::may_send(last_bit_ns, grant.voq))
            return grant_word(kGrantIdle);
    } else if (fabric.spacing == Spacing::Spaced) {
        if (last_bit_ns - fabric.last_grant_ns < fabric.spacing_ns)
            return grant_word(kGrantIdle);
    }
    // Move the round robin only past a grant that is sent. A VOQ that the
    // pacing rule holds back keeps its turn, or the turn would fall to
    // whichever VOQ the pointer reached when the bound let a grant go.
    if (!fabric.explicit_grants.empty())
        fabric.explicit_grants.pop_front();
    else
        fabric.round_robin = (grant.voq + 1) % 512;

    grant.gseq = fabric.next_gseq;
    fabric.next_gseq = (fabric.next_gseq + 1) & 7;
    grant.last_bit_ns = last_bit_ns;
    fabric.last_grant_ns = last_bit_ns;
    fabric.outstanding[grant.voq]++;
    Fabric::Logged logged;
    logged.voq = grant.voq;
    logged.allowance = grant.allowance;
    fabric.grant_log.push_back(logged);
    grant.log_index = fabric.log_count++;
    unstarted.push_back(grant);
#ifdef NETLIST
    // Start the grant in the model as it is sent, which is exact while
    // every frame was linked before the first grant
    tb_probe_grant_start(grant.voq, int(grant.allowance), grant.gseq);
#endif
    fabric.unreported.push_back(grant);
    fabric.grants_sent++;
    grant_times.push_back(last_bit_ns);
    uint32_t charge = grant_pacing::grant(last_bit_ns, grant.voq, grant.allowance, grant.gseq,
                                          grant.paced);
    pins_fabric::grant_sent(grant.voq);
    if (fabric.policy == Policy::Reported)
        line_grant(grant);
    if (verbose)
        note("grant sent: VOQ %d allowance %u gseq %d, charged %u words", grant.voq,
             grant.allowance, grant.gseq, charge);
    fabric.last_word_grant = true;
    uint64_t word = grant_word(0x2 | uint32_t(grant.voq) << 4 | grant.allowance << 13 |
                               uint32_t(grant.gseq) << 29);
    if (fabric.corrupt_grant == 1) {
        fabric.corrupt_grant = 0;
        fabric.fault_ns = last_bit_ns;
        note("fabric: corrupting the grant word to VOQ %d gseq %d", grant.voq, grant.gseq);
        word ^= uint64_t(1) << 40;
    }
    return word;
}

void clear_since_report() {
    fabric.seqs_since_report.clear();
    fabric.bytes_since_report = 0;
    fabric.voqs_since_report.clear();
}

// Link fault handling at the fabric

void maybe_model_fault() {
    if (!fabric.fault_probed || !fabric.training_seen)
        return;
    fabric.fault_probed = false;
    try {
        model->fault();
    } catch (const std::exception& error) {
        model_call_failed("fault", error);
    }
}

void finish_resume_bookkeeping(uint16_t accepted) {
    int cut = 0;
    for (const Fabric::Logged& logged : fabric.grant_log)
        for (uint16_t seq : logged.seqs)
            cut += int16_t(uint16_t(seq - accepted)) > 0;
    for (uint16_t seq : fabric.seqs_since_report)
        cut += int16_t(uint16_t(seq - accepted)) > 0;

    // Headers of frames that the fabric did not take count too
    if (fabric.header_seen)
        cut = std::max(cut, int(int16_t(uint16_t(fabric.last_header_seq - accepted))));
    if (cut > 0) {
        note("fabric: %d packets sent after packet %u are taken back", cut, accepted);
        fabric.faults_with_cut++;
    }

    // Packets after `accepted` are no longer accepted by the fabric
    while (!fabric.accepted_list.empty()) {
        const Fabric::Packet& packet = fabric.accepted_list.back();
        if (int16_t(uint16_t(accepted - packet.seq)) >= 0)
            break;
        auto it = delivered.find(packet.id);
        if (it != delivered.end() && --it->second == 0)
            delivered.erase(it);
        fabric.accepted_list.pop_back();
    }
    std::set<uint16_t> accepted_seqs;
    for (const Fabric::Packet& packet : fabric.accepted_list)
        accepted_seqs.insert(packet.seq);
    fabric.accepted_list.clear();

    // Deficit bound: the deficit reported before the first grant whose
    // packets were not all accepted, plus every allowance granted since
    std::vector<int64_t> bound(fabric.log_base.begin(), fabric.log_base.end());
    std::vector<bool> found(512, false);
    for (const Fabric::Logged& logged : fabric.grant_log) {
        int voq = logged.voq;
        if (found[voq]) {
            bound[voq] += logged.allowance;
            continue;
        }
        bool all = logged.reported && logged.seqs.size() == logged.packets;
        for (uint16_t seq : logged.seqs)
            all = all && accepted_seqs.count(seq);
        if (all) {
            bound[voq] = logged.deficit_after;
        } else {
            found[voq] = true;
            bound[voq] += logged.allowance;
        }
    }
    for (int voq = 0; voq < 512; voq++)
        fabric.log_base[voq] = uint32_t(std::min<int64_t>(bound[voq], 262143));
    fabric.grant_log.clear();
    fabric.log_offset = fabric.log_count;
    clear_since_report();
    std::fill(fabric.outstanding.begin(), fabric.outstanding.end(), 0);
    fabric.unreported.clear();
    grant_pacing::resume(now_ns, fabric.log_base);
    pins_fabric::resume();
}

// Link frame parsing

void take_model_word(uint64_t data, oxted::WordKind kind, double time_ns, Fabric::Packet* packet) {
    static const char* names[] = {"header", "payload", "report"};
    auto& output = model->output();
    uint64_t index = fabric.words_taken++;
    if (fabric.record)
        fabric.recorded.push_back(data);

    if (output.empty()) {
        fail("device sent a %s word 0x%016llx that the model does not have", names[int(kind)],
             (unsigned long long)data);
        return;
    }
    oxted::LinkWord expected = output.front();
    output.pop_front();
    if (planted == "word" && index == 40)
        data ^= uint64_t(1) << 33;
    bool same = expected.data == data && expected.kind == kind;
    if (!same && packet && kind == oxted::WordKind::Payload && expected.kind == kind) {
        // Judge payload after the packet's status is known
        packet->mismatch = true;
        return;
    }
    check(same, "link word %llu: device %s 0x%016llx, model %s 0x%016llx",
          (unsigned long long)index, names[int(kind)], (unsigned long long)data,
          names[int(expected.kind)], (unsigned long long)expected.data);
}

// Grants leave in order and each ends with its report word, so the first
// header or report word after a report word starts the oldest grant that has
// no report word yet. Its latency and words are measured from there.
void grant_word_seen(double time_ns) {
    if (fabric.grant_open)
        return;
    fabric.grant_open = true;
    line_stats.first_word = line_stats.words;
    if (line_stats.after_report)
        line_stats.window.between_idles +=
            double(line_stats.first_word - line_stats.report_word - 1);
    line_stats.after_report = false;
    if (fabric.unreported.empty()) {
        fail("grant words on the link with no grant outstanding");
        return;
    }
    const Grant& grant = fabric.unreported.front();
    if (!grant.paced)
        return;
    double latency = time_ns - grant.last_bit_ns;
    if (planted == "latency")
        latency += 500.0;
    rate_record::latency(latency);
    fabric.max_latency_ns = std::max(fabric.max_latency_ns, latency);
    fabric.latency_checked++;

    // Idle words between a report word and a grant that was already due
    if (fabric.after_report && grant.last_bit_ns + kStartNs <= fabric.last_word_ns) {
        fabric.waiting_grants++;
        fabric.waiting_idles += fabric.idle_run;
        fabric.waiting_idles_max = std::max(fabric.waiting_idles_max, fabric.idle_run);
    }
    check(latency <= kLatencyLimitNs, "grant to VOQ %d (gseq %d) latency %.1f ns", grant.voq,
          grant.gseq, latency);
}

void report_grant_word(uint64_t data, double time_ns) {
    int gseq = int(bits(data, 2, 3));
    bool emptied = bits(data, 5, 1);
    int voq = int(bits(data, 6, 9));
    uint32_t released = uint32_t(bits(data, 15, 18));
    uint32_t packets = uint32_t(bits(data, 33, 12));
    if (planted == "report" && fabric.grants_sent > 0)
        packets++;
    uint32_t deficit = uint32_t(bits(data, 45, 18));
    check(bits(data, 63, 1) == 0, "report word reserved bit set");

    // The grant's packets are the headers since the previous report word
    size_t headers = fabric.seqs_since_report.size();
    check(packets == headers && released == fabric.bytes_since_report,
          "report word for VOQ %d: %u packets of %u bytes, link carried %zu of %u", voq, packets,
          released, headers, fabric.bytes_since_report);
    check(fabric.voqs_since_report.empty() ||
              (fabric.voqs_since_report.size() == 1 && *fabric.voqs_since_report.begin() == voq),
          "report word for VOQ %d follows packets of another VOQ", voq);
    check(!emptied || deficit == 0, "report word emptied with deficit %u", deficit);
    fabric.grant_report_time[voq] = time_ns;
    if (fabric.policy == Policy::Reported) {
        line_stats.report_word_ns[size_t(voq)] = time_ns;
        line_stats.taken_ns[size_t(voq)] = now_ns;
        line_stats.window.packets += packets;
        line_stats.window.slots += double(line_stats.words - line_stats.first_word);
        line_stats.after_report = true;
        line_stats.report_word = line_stats.words;
        if (verbose)
            note("rate: VOQ %d grant took %llu slots for %u packets", voq,
                 (unsigned long long)(line_stats.words - line_stats.first_word), packets);
    }
    if (verbose)
        note("report word: VOQ %d gseq %d packets %u deficit %u", voq, gseq, packets, deficit);

    // Finish the oldest unreported grant. A grant that the device dropped
    // without a report word leaves the fabric out of step, so it fails once
    // and skips to the grant that the report word names.
    fabric.grant_open = false;
    if (fabric.unreported.empty()) {
        fail("report word for VOQ %d with no grant outstanding", voq);
        return;
    }
    Grant grant = fabric.unreported.front();
    if (!check(grant.voq == voq && grant.gseq == gseq,
               "report word VOQ %d gseq %d, oldest grant VOQ %d gseq %d", voq, gseq, grant.voq,
               grant.gseq)) {
        auto match = std::find_if(fabric.unreported.begin(), fabric.unreported.end(),
                                  [&](const Grant& g) { return g.voq == voq && g.gseq == gseq; });
        if (match == fabric.unreported.end())
            return;
        while (&fabric.unreported.front() != &*match) {
            fabric.outstanding[fabric.unreported.front().voq]--;
            fabric.unreported.pop_front();
        }
        grant = fabric.unreported.front();
    }
    fabric.unreported.pop_front();
    fabric.outstanding[grant.voq]--;
    grant_pacing::report(voq, gseq, deficit, time_ns);
    pins_fabric::report_word(voq);
    if (grant.log_index >= fabric.log_offset) {
        Fabric::Logged& logged = fabric.grant_log[grant.log_index - fabric.log_offset];
        logged.reported = true;
        logged.deficit_after = deficit;
        logged.packets = packets;
        logged.seqs = fabric.seqs_since_report;
    }
    clear_since_report();
    reports_taken++;
}

// Note the first backlog report of a VOQ after its report word
void line_report(int voq, int cells) {
    LineStats& stats = line_stats;
    stats.report_age_ns[size_t(voq)] = std::max(0.0, report_staleness(voq, cells));
    if (verbose && stats.grant_ns[size_t(voq)] >= 0.0)
        note("rate: report VOQ %d cells %d, model %d", voq, cells, model->backlog_cells(voq));
    if (stats.report_word_ns[size_t(voq)] >= 0.0 && stats.fresh_ns[size_t(voq)] < 0.0 &&
        now_ns > stats.report_word_ns[size_t(voq)])
        stats.fresh_ns[size_t(voq)] = now_ns;
}

// Planted faults in the report order: a lost sweep report, or a VOQ whose
// changes are never reported
bool planted_report_lost(int voq) {
    static int reports = 0;
    if (planted == "sweep")
        return ++reports % 1000 == 0;
    return planted == "priority" && voq == 4;
}

void idle_reports(uint64_t data) {
    for (int r = 0; r < 3; r++) {
        int voq = int(bits(data, 21 * r + 1, 9));
        int cells = int(bits(data, 21 * r + 10, 12));
        if (cells == kNoReport) {
            check(voq == 0, "idle word without report %d carries VOQ %d", r, voq);
            continue;
        }
        if (planted_report_lost(voq))
            continue;
        report_order::report(voq, cells, now_ns);
        fabric.reported_cells[voq] = cells;
        fabric.report_time[voq] = now_ns;
        line_report(voq, cells);
        pins_fabric::backlog_report(voq, cells);
    }
}

// The fabric takes the status and report words of the frame being parsed
bool fabric_takes = false;

// Packets accepted under one-packet grants, for the planted fault that
// delivers the hundredth of them twice
int one_grant_accepts = 0;

// Parse one data word of a link frame; returns true for a non-payload word
bool parse_data_word(uint64_t data, double time_ns) {
    line_stats.words++;
    line_stats.window.words++;
    if (fabric.payload_left == 0 && !(data & 1))
        line_stats.window.idle_words++;
    if (fabric.payload_left > 0) {
        Fabric::Packet& packet = fabric.current;
        if (packet.payload_seen < 2)
            for (int b = 0; b < 8; b++)
                packet.head.push_back(uint8_t(data >> (8 * b)));
        packet.payload_seen++;
        take_model_word(data, oxted::WordKind::Payload, time_ns, &packet);
        if (--fabric.payload_left == 0) {
            if (packet.head.size() >= 12) {
                uint64_t source = 0;
                for (int i = 6; i < 12; i++)
                    source = (source << 8) | packet.head[i];
                packet.id = source & 0xFFFFFFFFFFull;
            }
            fabric.ended.push_back(packet);
        }
        return false;
    }

    if (!(data & 1)) {
        if (fabric_takes)
            idle_reports(data);
        fabric.idle_run++;
        return true;
    }
    switch (data & 3) {
    case 1: {
        int voq = int(bits(data, 2, 9));
        int length = int(bits(data, 11, 11));
        uint16_t seq = uint16_t(bits(data, 22, 16));
        check(bits(data, 56, 8) == crc8(data & 0x00FFFFFFFFFFFFFFull),
              "header check 0x%02x wrong", unsigned(bits(data, 56, 8)));
        check(bits(data, 41, 15) == 0, "header reserved bits set");
        check(length >= 64 && length <= 1522, "header length %d", length);
        if (fabric.expect_seq_known)
            check(seq == fabric.expect_seq, "header link sequence %u, expected %u", seq,
                  fabric.expect_seq);
        fabric.expect_seq = uint16_t(seq + 1);
        fabric.expect_seq_known = true;
        fabric.current = Fabric::Packet();
        fabric.current.seq = seq;
        fabric.last_header_seq = seq;
        fabric.header_seen = true;
        fabric.current.voq = voq;
        if (fabric_takes) {
            fabric.seqs_since_report.push_back(seq);
            fabric.bytes_since_report += uint32_t(length);
            fabric.voqs_since_report.insert(voq);
            grant_word_seen(time_ns);
            grant_pacing::header(voq, int(bits(data, 38, 3)), uint32_t(length));
            pins_fabric::header(voq, length);

            // The device releases a large grant's packets as the link takes
            // them, so its backlog changes until the last header, long after
            // the model applied the grant
            report_order::release_seen(voq, time_ns);
        }
        fabric.current.length = length;
        fabric.payload_left = (length + 7) / 8;
        rate_record::link_packet(length);
        fabric.headers++;
        fabric.headers_per_voq[voq]++;
        take_model_word(data, oxted::WordKind::Header, time_ns, nullptr);
        fabric.idle_run = 0;
        fabric.after_report = false;
        break;
    }
    case 3:
        take_model_word(data, oxted::WordKind::Report, time_ns, nullptr);
        if (fabric_takes) {
            grant_word_seen(time_ns);
            report_grant_word(data, time_ns);
        }
        fabric.idle_run = 0;
        fabric.after_report = true;
        fabric.last_word_ns = time_ns;
        break;
    default:
        break;
    }
    return true;
}

void end_data_frame(bool has_control, uint64_t control, double time_ns) {
    // The fabric checks the control word first, as its deserializer gave it
    uint64_t received = control;
    if (has_control && fabric.corrupt_control > 0 && fabric.state == FabricState::Up &&
        bits(control, 13, 3) > 0) {
        fabric.corrupt_control--;
        received ^= uint64_t(1) << 50;
        note("fabric: control word corrupted on receipt");
    }
    bool fabric_crc_good = has_control &&
        bits(received, 48, 16) == frame_crc(fabric.frame_words, 31, received);
    fabric_takes = fabric_crc_good && fabric.accepting &&
                   (fabric.state == FabricState::Up || fabric.state == FabricState::Resuming);

    int start = 31;
    for (int i = 0; i < fabric.frame_fill && i < 31; i++)
        if (parse_data_word(fabric.frame_words[i], fabric.frame_times[i]) && start == 31)
            start = i;
    if (has_control) {
        line_stats.words++;
        line_stats.window.words++;
    }
    if (!has_control) {
        // Cut by training, so nothing that ended here is accepted
        fabric.ended.clear();
        fabric.payload_left = 0;
        return;
    }
    fabric.data_frames++;

    // Training that starts at word 31 sends a training control word after
    // the data words. With payload in every word and no packet ended, it is
    // the same as a data control word except for the epoch, so the next word
    // decides; otherwise it can only be training, and training must follow.
    bool training_like = bits(control, 0, 8) == 0x5C && bits(control, 8, 5) == 31 &&
                         bits(control, 13, 7) == 0 && bits(control, 29, 12) == kNoReport &&
                         bits(control, 42, 6) == 0;
    if (training_like) {
        fabric.training_control_pending = true;
        fabric.pending_control = control;
        fabric.pending_unambiguous = start != 31 || !fabric.ended.empty();
    }
    if (training_like && fabric.pending_unambiguous) {
        check(bits(control, 48, 16) == frame_crc(fabric.frame_words, 31, control),
              "training control word at word 31 CRC");
        fabric.ended.clear();
        fabric.payload_left = 0;
        return;
    }

    // Check the control word
    uint16_t crc = frame_crc(fabric.frame_words, 31, control);
    if (planted == "crc" && fabric.data_frames == 3)
        crc ^= 1;
    bool crc_good = check(bits(control, 48, 16) == crc, "control word CRC 0x%04x, computed 0x%04x",
                          unsigned(bits(control, 48, 16)), crc);
    check(bits(control, 0, 8) == 0x5C, "control word sync 0x%02x", unsigned(bits(control, 0, 8)));
    check(int(bits(control, 8, 5)) == start, "control word start %d, first non-payload word %d",
          int(bits(control, 8, 5)), start);
    int ends = int(bits(control, 13, 3));
    unsigned status = unsigned(bits(control, 16, 4));
    check(ends == int(fabric.ended.size()), "control word ends %d, packets ended %zu", ends,
          fabric.ended.size());
    check(ends == 4 || (status >> ends) == 0, "control word status 0x%x beyond %d ends", status,
          ends);
    check(training_like ? bits(control, 42, 6) == 0 : bits(control, 41, 7) == 0,
          "control word reserved bits set");
    int cells = int(bits(control, 29, 12));
    if (cells != kNoReport && fabric_takes) {
        int voq = int(bits(control, 20, 9));
        report_order::report(voq, cells, time_ns);
        fabric.reported_cells[voq] = cells;
        fabric.report_time[voq] = now_ns;
        line_report(voq, cells);
        pins_fabric::backlog_report(voq, cells);
    }

    // A failed control word stops the fabric, and the first passing one after
    // a resume brings it up
    if (!fabric_crc_good &&
        (fabric.state == FabricState::Up || fabric.state == FabricState::Resuming))
        fabric_stop("control word failed", time_ns);
    if (fabric_takes && fabric.state == FabricState::Resuming) {
        note("fabric: up");
        fabric.state = FabricState::Up;
#ifndef NETLIST
        // The order check needs the probe times of the backlog changes
        report_order::link_up(time_ns);
#endif
    }

    // Accept or refuse the packets that ended here
    int index = 0;
    for (Fabric::Packet& packet : fabric.ended) {
        bool good = index < ends && ((status >> index) & 1);
        index++;
        if (!fabric_takes) {
            check(!packet.mismatch, "payload of packet %u (VOQ %d) differs from the model",
                  packet.seq, packet.voq);
            continue;
        }
        fabric.status_by_seq[packet.seq] = good;
        fabric.accepted = packet.seq;
#ifdef NETLIST
        // Free the packet in the model as its status leaves, as the core does
        apply_free(packet.seq, !good);
#endif
        if (!good) {
            fabric.bad_packets.push_back(packet.seq);
            note("packet %u of VOQ %d marked bad", packet.seq, packet.voq);
            continue;
        }
        check(!packet.mismatch, "payload of packet %u (VOQ %d) differs from the model",
              packet.seq, packet.voq);
        if (!crc_good)
            continue;
        id_by_seq[packet.seq] = packet.id;
        delivered[packet.id]++;
        if (planted == "one_grant" && fabric.one_grant_bytes > 0 && ++one_grant_accepts == 100)
            delivered[packet.id]++;
        fabric.accepted_list.push_back(packet);
    }
    fabric.ended.clear();
}

// The epoch stays the same while the link is down and toggles each time the
// link leaves the up state
void check_epoch(int epoch) {
    if (planted == "epoch" && fabric.link_was_up)
        epoch ^= 1;
    if (fabric.epoch_known) {
        if (fabric.up_since_training)
            check(epoch != fabric.epoch, "training epoch %d again after the link was up", epoch);
        else
            check(epoch == fabric.epoch, "training epoch changed to %d while the link was down",
                  epoch);
    }
    if (verbose && (!fabric.epoch_known || fabric.epoch != epoch))
        note("link: training epoch %d", epoch);
    fabric.epoch = epoch;
    fabric.epoch_known = true;
    fabric.up_since_training = false;
}

// Training control word of a frame whose first data_words words are data
void check_training_control(uint64_t control, int data_words) {
    check(bits(control, 48, 16) == frame_crc(fabric.frame_words, data_words, control),
          "training control word CRC");
    check(bits(control, 8, 5) == 31 && bits(control, 13, 3) == 0 && bits(control, 16, 4) == 0,
          "training control word start, ends or status");
    check(bits(control, 29, 12) == kNoReport, "training control word carries a report");
    check(bits(control, 42, 6) == 0, "training control word reserved bits set");
    check_epoch(int(bits(control, 41, 1)));
    if (fabric.state == FabricState::Stopping) {
        note("fabric: training");
        fabric.state = FabricState::Training;
        fabric.training_words_sent = 0;
        fabric.training_frames_seen = 0;
    }
}

void enter_training(double time_ns, int cut_words) {
    bool from_data = fabric.rx == RxState::Data;
    if (from_data) {
        end_data_frame(false, 0, time_ns);
        note("link: device sends training");
        if (fabric.fault_ns >= 0.0) {
            double stop = time_ns - fabric.fault_ns;
            if (planted == "stop")
                stop += 1000.0;
            note("link: stop %.1f ns after the fault", stop);
            check(stop <= kStopLimitNs, "stop took %.1f ns after the fault", stop);
            rate_record::stop(stop);
            fabric.fault_ns = -1.0;
        }
    }

    // Training that started at word 31 sent the control word before this one
    if (fabric.training_control_pending) {
        if (verbose)
            note("link: training started at word 31");
        check_epoch(int(bits(fabric.pending_control, 41, 1)));
    }
    // Grants without a report word are finished when the link goes down
    if (from_data) {
        report_order::link_down();
        for (const Grant& grant : fabric.unreported)
            fabric.outstanding[grant.voq]--;
        fabric.unreported.clear();
        fabric.grant_open = false;
        grant_pacing::link_down();
    }
    fabric.cut_fill = from_data ? cut_words : 0;
    fabric.control_due = from_data && fabric.keeps_frame_count ? 31 - cut_words : 0;
    fabric.rx = RxState::Frame;
    fabric.training_run = 1;
    fabric.training_control_pending = false;
    fabric.training_seen = true;
    fabric.expect_seq_known = false;
    if (from_data &&
        (fabric.state == FabricState::Up || fabric.state == FabricState::Resuming)) {
        fabric.state = FabricState::Training;
        fabric.training_words_sent = 0;
        fabric.training_frames_seen = 0;
    }
    maybe_model_fault();
}

// One 64-bit word from the fabric lanes
void link_word(uint64_t data, double time_ns) {
    switch (fabric.rx) {
    case RxState::Search:
    case RxState::Frame:
        // A link reset starts training on a new frame boundary, so the
        // control word of the frame it cut can be missing
        if (fabric.control_due > 0 && --fabric.control_due == 0 && bits(data, 0, 8) != 0x5C)
            fabric_stop("control word not found after training cut a frame", time_ns);
        if (data == kTrainingWord) {
            fabric.training_run++;
            return;
        }
        if (fabric.training_run >= 31 && bits(data, 0, 8) == 0x5C) {
            fabric.control_word_ns = time_ns;
            fabric.control_due = 0;
            check_training_control(data, 0);
            fabric.rx = RxState::Training;
            fabric.position = 0;
            fabric.training_frames_seen++;
            note("link: frame lock");
            return;
        }

        // Control word of the frame in which training started
        if (fabric.cut_fill > 0 && fabric.training_run == 31 - fabric.cut_fill &&
            bits(data, 0, 8) == 0x5C) {
            if (verbose)
                note("link: training started at word %d", fabric.cut_fill);
            check_training_control(data, fabric.cut_fill);
        }
        fabric.cut_fill = 0;
        fabric.training_run = 0;
        return;
    default:
        break;
    }

    int position = fabric.position;
    fabric.position = (fabric.position + 1) & 31;
    if (position == 31) {
        // The lanes carry no frame while the device is held in reset
        bool sync = bits(data, 0, 8) == 0x5C;
        bool restart = fabric.keeps_frame_count && data == kTrainingWord;
        if (!sync && fabric.device_held)
            note("link: control word sync lost in the device reset");
        else if (!sync && restart)
            note("link: training in place of the control word");
        else if (!sync)
            fail("control word sync lost (0x%016llx)", (unsigned long long)data);
        if (sync)
            fabric.control_word_ns = time_ns;
        if (!sync) {
            // The link has stopped for the fabric, as if training had started
            if (fabric.state == FabricState::Up || fabric.state == FabricState::Resuming)
                fabric_stop("control word not found", time_ns);
            if (fabric.rx == RxState::Data)
                enter_training(time_ns, 0);
            fabric.control_due = 0;
            fabric.rx = RxState::Search;
            fabric.training_run = 0;
            return;
        }
        if (fabric.rx == RxState::Training) {
            check_training_control(data, 0);
            fabric.training_frames_seen++;
        } else {
            end_data_frame(true, data, time_ns);
        }
        fabric.frame_fill = 0;
        return;
    }

    if (fabric.rx == RxState::Training) {
        if (data == kTrainingWord)
            return;
        if (position != 0) {
            fail("training frame broken at word %d (0x%016llx)", position,
                 (unsigned long long)data);
            fabric.rx = RxState::Search;
            fabric.training_run = 0;
            return;
        }
        note("link: device sends data");
        fabric.rx = RxState::Data;
        fabric.up_since_training = true;
        fabric.link_was_up = true;
        fabric.training_seen = false;
        fabric.payload_left = 0;
        fabric.frame_fill = 0;
        if (fabric.state == FabricState::Resuming && fabric.resumes_sent > 0) {
            // The device acted on the resume that the fabric repeats
            fabric.expect_seq = uint16_t(fabric.resume_value + 1);
            fabric.expect_seq_known = true;
#ifdef NETLIST
            tb_probe_resume(fabric.resume_value);
#endif
        } else {
            fail("device sends data without a resume");
        }
    } else if (data == kTrainingWord) {
        enter_training(time_ns, position);
        return;
    }

    // No training follows, so the last control word was a data control word
    if (fabric.training_control_pending) {
        fabric.training_control_pending = false;
        if (fabric.pending_unambiguous)
            fail("control word start 31 and ends 0 do not match the frame, and no training "
                 "follows");
        else
            check(bits(fabric.pending_control, 41, 1) == 0, "control word reserved bits set");
    }
    fabric.frame_words[position] = data;
    fabric.frame_times[position] = time_ns;
    fabric.frame_fill = position + 1;
}

// Grant clock and board reference, each drifting within 100 ppm like the
// PHY clocks. The drift is fast for a crystal so that a short test sweeps a
// good part of the range.
struct Drift {
    double ppm;
    double rate;  // ppm per microsecond
    double last_ns = 0.0;

    double step(double time_ns) {
        ppm += rate * (time_ns - last_ns) / 1000.0;
        last_ns = time_ns;
        if (ppm > 95.0 || ppm < -95.0) {
            rate = -rate;
            ppm = std::max(-95.0, std::min(95.0, ppm));
        }
        return 1.0 + ppm * 1e-6;
    }
};

Drift grant_drift{-70.0, 3.0};
Drift reference_drift{60.0, -2.0};

// Receive clocks and board reference held at one figure each
bool clocks_fixed = false;
double fixed_reference_ppm = 0.0;

}  // namespace

bool tb_check(bool condition, const char* format, ...) {
    if (condition)
        return check(true, "");
    char text[512];
    va_list args;
    va_start(args, format);
    vsnprintf(text, sizeof text, format, args);
    va_end(args);
    return check(false, "%s", text);
}

void tb_log(const char* format, ...) {
    char text[512];
    va_list args;
    va_start(args, format);
    vsnprintf(text, sizeof text, format, args);
    va_end(args);
    note("%s", text);
}

// DPI functions called by the Verilog testbench

extern "C" {

void tb_init(const char* name, int long_option, int seed, const char* plant) {
    test_name = name;
    verbose = getenv("TB_VERBOSE") != nullptr;
    planted = plant;
    if (!planted.empty())
        note("planted fault: %s", plant);
    reset_pacing();
    long_run = long_option != 0;
    initial_seed = uint64_t(seed);
    random_engine.seed(initial_seed);
    oxted::Config config;
    model.reset(new Model(config));
    for (int port = 0; port < 8; port++) {
        phys[port].ppm = -90.0 + 25.0 * port;
        phys[port].drift = (port & 1) ? 0.5 : -0.5;
    }
    memset(mac_drops_uncertain, 0, sizeof mac_drops_uncertain);
    note("test %s%s, seed %d", name, long_run ? " (long)" : "", seed);
}

int tb_long() {
    return long_run ? 1 : 0;
}

// A receive clock that stops makes one cycle of the stop time, low for the
// first half and high for the second
double clock_stops_ns[8] = {};

double take_clock_stop(int port) {
    double stop = clock_stops_ns[port];
    clock_stops_ns[port] = 0.0;
    return stop;
}

void tb_phy_clock_stop(int port, double stop_ns) {
    note("port %d: receive clock stops for a cycle of %.0f ns", port, stop_ns);
    clock_stops_ns[port] = stop_ns;
}

// Receive clock period in ns, drifting within 100 ppm
double tb_phy_period(int port, double time_ns) {
    Phy& phy = phys[port];
    now_ns = std::max(now_ns, time_ns);
    if (double stop = take_clock_stop(port))
        return stop;
    if (clocks_fixed)
        return 8.0 * (1.0 + phy.ppm * 1e-6);
    phy.ppm += phy.drift * 0.008;
    if (phy.ppm > 95.0 || phy.ppm < -95.0) {
        phy.drift = -phy.drift;
        phy.ppm = std::max(-95.0, std::min(95.0, phy.ppm));
    }
    return 8.0 * (1.0 + phy.ppm * 1e-6);
}

// Byte of the next receive clock cycle: [7:0] data, [8] RX_DV, [9] RX_ER
int tb_phy_byte(int port) {
    Phy& phy = phys[port];
    bool may_start = mgmt_phy_may_start(port);
    phy.cycle++;
    if (phy.gap > 0) {
        phy.gap--;
        return 0;
    }
    if (!phy.sending) {
        if (!phy.paused && !phy.queue.empty() && !may_start)
            phy.held_cycles++;
        if (phy.paused || phy.queue.empty() || !may_start)
            return 0;
        phy.current = phy.queue.front();
        phy.queue.pop_front();
        rate_record::offered(port, int(phy.current.bytes.size()));
        phy.current.reset_cut = phy.next_cut;
        phy.next_cut = false;
        phy.sent.push_back(phy.current);
        phy.sending = true;
        phy.position = 0;
        if (phy.load_first < 0)
            phy.load_first = int64_t(phy.cycle);
    }
    size_t index = phy.position++;
    size_t lead = phy.current.start.size();
    int symbol = 0x100;
    if (index < lead)
        symbol |= phy.current.start[index];
    else
        symbol |= phy.current.bytes[index - lead];
    if (phy.current.er_byte >= 0 && int(index) - int(lead) == phy.current.er_byte)
        symbol |= 0x200;
    if (phy.position >= phy.current.bytes.size() + lead) {
        phy.sending = false;
        phy.gap = 12;
        phy.load_end = int64_t(phy.cycle) + 13;
        phy.load_cycles += phy.position + 12;
        phy.load_frames++;
        if (!phy.sent.empty() && phy.sent.back().id == phy.current.id)
            phy.sent.back().on_wire = false;
        mgmt_frame_end(port);
    }
    return symbol;
}

// Queue frames on a port: kind, VLAN (-1 for untagged), PCP, length range
void tb_frames(int port, int count, int kind, int vid, int pcp, int length_min, int length_max) {
    for (int i = 0; i < count; i++) {
        int length = random_int(length_min, length_max);
        phys[port].queue.push_back(make_frame(port, kind, vid >= 0, vid, pcp, length));
    }
}

void tb_phy_pause(int port, int paused) {
    phys[port].paused = paused != 0;
}

// The next frame starts as a receive reset ends, so the device cuts it
void tb_next_frame_cut(int port) {
    phys[port].next_cut = planted != "reset_cut";
}

int tb_phys_busy() {
    for (Phy& phy : phys)
        if (phy.sending || (!phy.paused && !phy.queue.empty()))
            return 1;
    return 0;
}

static int grant_word_bits = 24;

// Grant lanes: the word to send, with its last bit at last_bit_ns.
// Bits [47:0] are the word; bit 48 asks for the grant clock to stop.
long long tb_grant_word(double last_bit_ns) {
    now_ns = std::max(now_ns, last_bit_ns);
    grant_word_bits = 24;

    // Cut this word short, or stop at its start, for a stop at a chosen time
    double start_ns = last_bit_ns - 24 * kBitNs;
    int bits_to_stop = int(std::ceil((fabric.stop_at_ns - start_ns) / kBitNs));
    if (fabric.stop_at_ns >= 0.0 && bits_to_stop < 24) {
        bits_to_stop = std::max(bits_to_stop, 0);
        double edge_ns = start_ns + (bits_to_stop - 0.5) * kBitNs;
        double frame_ns = 32 * kWordNs;
        double phase_ns = std::fmod(edge_ns - fabric.control_word_ns, frame_ns);
        if (phase_ns < 0.0)
            phase_ns += frame_ns;
        int word = std::min(31, int(phase_ns / kWordNs));
        fabric.stop_words.insert(word);
        note("fabric: grant clock stops for %.0f ns, last edge %.1f ns after a control word at "
             "the lanes (word %d)", fabric.stop_for_ns, phase_ns, word);
        fabric.stop_at_ns = -1.0;
        fabric.clock_stop_ns = fabric.stop_for_ns;
        if (bits_to_stop > 0) {
            grant_word_bits = bits_to_stop;
            return (long long)next_grant_word(last_bit_ns);
        }
    }
    if (fabric.clock_stop_ns > 0.0) {
        double stop = fabric.clock_stop_ns;
        fabric.clock_stop_ns = 0.0;
        fabric.fault_ns = last_bit_ns - 24 * kBitNs;
        return (long long)(uint64_t(1) << 48 | uint64_t(stop) << 49);
    }

    // Cut the idle word after a grant with a clock stop
    if (fabric.stop_bits > 0 && fabric.last_word_grant && fabric.state == FabricState::Up) {
        grant_word_bits = fabric.stop_bits;
        note("fabric: grant clock stops %d bits into the word after a grant", fabric.stop_bits);
        fabric.stop_bits = 0;
        fabric.last_word_grant = false;
        fabric.clock_stop_ns = fabric.stop_after_ns;
        return (long long)grant_word(kGrantIdle);
    }
    if (fabric.down_words > 0) {
        fabric.down_words--;
        fabric.down_words_sent++;
        return (long long)grant_word(kGrantDown);
    }
    uint64_t word = next_grant_word(last_bit_ns);
    if (fabric.corrupt_words > 0) {
        if (fabric.fault_ns < 0.0)
            fabric.fault_ns = last_bit_ns;
        fabric.corrupt_words--;
        word ^= uint64_t(0x0101) << 32;
    }
    return (long long)word;
}

// Bits of the last word from tb_grant_word to send before the clock stops
int tb_grant_word_bits() {
    return grant_word_bits;
}

double tb_grant_bit_ns() {
    return kBitNs * grant_drift.step(now_ns);
}

double tb_ref_half_ns(double time_ns) {
    if (clocks_fixed)
        return 20.0 * (1.0 + fixed_reference_ppm * 1e-6);
    return 20.0 * reference_drift.step(time_ns);
}

void tb_rate_clocks(double port_ppm, double reference_ppm) {
    clocks_fixed = true;
    fixed_reference_ppm = reference_ppm;
    for (Phy& phy : phys)
        phy.ppm = port_ppm;
    rate_record::clocks_fixed();
    note("clocks: receive clocks at %+.0f ppm, board reference at %+.0f ppm", port_ppm,
         reference_ppm);
}

// Fabric lanes, one sample per bit time
void tb_fabric_sample(int lanes, double time_ns) {
    now_ns = std::max(now_ns, time_ns);
    uint64_t count = fabric.sample_count++;
    fabric.samples[count & 3] = uint16_t(lanes);
    if (count < 3)
        return;

    // Find the bit phase of a word on the training pattern
    if (fabric.phase < 0) {
        uint64_t word = 0;
        for (int j = 0; j < 4; j++) {
            uint16_t sample = fabric.samples[(count - 3 + j) & 3];
            for (int lane = 0; lane < 16; lane++)
                word |= uint64_t((sample >> lane) & 1) << (4 * lane + j);
        }
        if (word == kTrainingWord) {
            fabric.phase = int(count & 3);
            note("link: bit phase %d", fabric.phase);
            fabric.training_run = 1;
        }
        return;
    }
    if (int(count & 3) != fabric.phase)
        return;
    uint64_t word = 0;
    for (int j = 0; j < 4; j++) {
        uint16_t sample = fabric.samples[(count - 3 + j) & 3];
        for (int lane = 0; lane < 16; lane++)
            word |= uint64_t((sample >> lane) & 1) << (4 * lane + j);
    }
    link_word(word, time_ns - 3 * kBitNs);
    if ((fabric.rx == RxState::Search || fabric.rx == RxState::Frame) &&
        word != kTrainingWord && bits(word, 0, 8) != 0x5C) {
        // The gearing may restart on another bit phase after a reset
        fabric.phase = -1;
    }
}

// Probes of module core, taken in the order of the design guide

void tb_probe_stat_take(int mask) {
    for (int port = 0; port < 8; port++) {
        if (!((mask >> port) & 1))
            continue;
        Phy& phy = phys[port];
        phy.takes++;

        // Frames cut by a receive reset still have their status taken
        if (!phy.sent.empty() && phy.sent.front().reset_cut) {
            note("port %d: status of the frame cut by the reset taken", port);
            phy.sent.pop_front();
            model->mac_drop(port, oxted::kPortReset);
            continue;
        }
        if (phy.sent.empty() || phy.sent.front().on_wire) {
            fail("port %d status taken with no complete frame sent", port);
            continue;
        }
        Frame frame = phy.sent.front();
        phy.sent.pop_front();
        if (mgmt_stat_take(port, frame))
            continue;
        int cause = mac_cause(frame);
        if (cause >= 0) {
            model->mac_drop(port, cause);
            continue;
        }
        phy.pending.push_back(frame);
    }
}

void tb_probe_adm_done(int port, int voq, int accept, int cause) {
    probes_seen++;
    Phy& phy = phys[port & 7];

    // Frames that fail classification may or may not reach the admission probe
    while (!phy.pending.empty()) {
        int early = classify_cause(port, phy.pending.front());
        if (early < 0 || (!accept && cause == early))
            break;
        model->admit(port, phy.pending.front().bytes);
        phy.pending.pop_front();
    }
    if (phy.pending.empty()) {
        fail("admission on port %d with no frame whose status was taken", port);
        return;
    }
    Frame frame = phy.pending.front();
    phy.pending.pop_front();
    if (planted == "admit" && probes_seen == 5)
        accept = !accept;
    oxted::Admission admission;
    try {
        admission = model->admit(port, frame.bytes);
    } catch (const std::exception& error) {
        model_call_failed("admit", error);
        return;
    }
    check(admission.admitted == (accept != 0),
          "port %d frame of %zu bytes: device %s (cause %d), model %s (cause %d)", port,
          frame.bytes.size(), accept ? "admitted" : "refused", accept ? -1 : cause,
          admission.admitted ? "admitted" : "refused", admission.cause);
    if (!admission.admitted && !accept)
        check(admission.cause == cause, "port %d refusal cause %d, model %d", port, cause,
              admission.cause);
    if (admission.voq >= 0 && (accept || cause >= oxted::kBufferFull))
        check(admission.voq == voq, "port %d admission VOQ %d, model %d", port, voq,
              admission.voq);
    if (admission.admitted) {
        rate_record::admitted(port, int(frame.bytes.size()));
        phy.admitted_frames++;
        phy.admitted_bytes += frame.bytes.size();
        expected_ids.insert(frame.id & 0xFFFFFFFFFFull);
        voq_admitted[admission.voq]++;
        cells_peak = std::max(cells_peak, oxted::kCells - model->free_cells());
        int cells = model->voq_cells(admission.voq);
        voq_limit_peak[admission.voq] = std::max(voq_limit_peak[admission.voq], cells);
        check(cells <= model->config().voq_limit[admission.voq],
              "VOQ %d holds %d cells, above its limit", admission.voq, cells);
    }
    snapshot_totals();
}

// A good frame whose classification fails stops before admission
void tb_settle_unclassified() {
    for (int port = 0; port < 8; port++) {
        Phy& phy = phys[port];
        while (!phy.pending.empty() && classify_cause(port, phy.pending.front()) >= 0) {
            model->admit(port, phy.pending.front().bytes);
            phy.pending.pop_front();
        }
    }
}

void apply_free(uint16_t seq, bool bad) {
    auto settled = settled_seqs.find(seq);
    if (settled != settled_seqs.end()) {
        settled_seqs.erase(settled);
        return;
    }
    auto status = fabric.status_by_seq.find(seq);
    check(status != fabric.status_by_seq.end(),
          "packet %u freed as sent, but the fabric never took its status", seq);
    if (status != fabric.status_by_seq.end()) {
        check(status->second == !bad, "packet %u freed as %s, its status was %s", seq,
              bad ? "bad" : "good", status->second ? "good" : "bad");
        fabric.status_by_seq.erase(status);
    }
    try {
        if (bad)
            model->mark_bad(seq);
        model->free_sent(seq);
    } catch (const std::exception& error) {
        model_call_failed("free", error);
    }
}

void tb_probe_free(int seq, int bad) {
    probes_seen++;
    if (model->link_faulted() && !settled_seqs.count(uint16_t(seq)))
        deferred_frees.emplace_back(uint16_t(seq), bad != 0);
    else
        apply_free(uint16_t(seq), bad != 0);
    snapshot_totals();
}

void tb_probe_link(int mask, int ports) {
    for (int bank = 0; bank < 4; bank++) {
        if (!((mask >> bank) & 1))
            continue;
        int port = (ports >> (3 * bank)) & 7;
        try {
            model->link(port);
        } catch (const std::exception& error) {
            model_call_failed("link", error);
        }
    }
    track_backlog();
}

void tb_probe_grant_start(int voq, int allowance, int gseq) {
    probes_seen++;
    if (verbose)
        note("grant start: VOQ %d allowance %d gseq %d", voq, allowance, gseq);

    // Match the grant the fabric sent, skipping discarded ones
    bool found = false;
    while (!unstarted.empty()) {
        Grant grant = unstarted.front();
        unstarted.pop_front();
        if (grant.voq == voq && grant.allowance == uint32_t(allowance) && grant.gseq == gseq) {
            found = true;
            try {
                model->grant(voq, uint32_t(allowance), gseq);
            } catch (const std::exception& error) {
                model_call_failed("grant", error);
            }
            track_backlog();
            grants_started++;
            break;
        }
        note("grant to VOQ %d gseq %d never started", grant.voq, grant.gseq);
        grants_skipped++;
    }
    check(found, "grant start VOQ %d allowance %d gseq %d matches no grant sent", voq, allowance,
          gseq);
}

void tb_probe_grant_discard() {
    probes_seen++;
    discards_probed++;
    model->grant_discarded();
}

void tb_probe_fault() {
    link_faults_seen++;
    note("core sees a link fault");
    fabric.core_link_down = true;
    fabric.fault_probed = true;
    maybe_model_fault();
}

void tb_probe_resume(int accepted) {
    note("core acts on resume %d", accepted);
    if (!fabric.core_link_down) {
        fail("core acts on a resume with no link fault probed since the link came up");
        fabric.fault_probed = true;
        maybe_model_fault();
    }
    fabric.core_link_down = false;
    check(fabric.resumes_sent > 0 && uint16_t(accepted) == fabric.resume_value,
          "resume with accepted %d, fabric sent %u", accepted, fabric.resume_value);
    if (planted == "resume_epoch")
        fabric.resume_epoch ^= 1;
    check(fabric.resume_epoch == fabric.epoch, "device acted on a resume of epoch %d, its "
          "training epoch is %d", fabric.resume_epoch, fabric.epoch);
    fabric.fault_probed = false;

    // Packets up to `accepted` and bad packets are freed by the resume itself
    for (const auto& entry : fabric.status_by_seq)
        if (!entry.second || int16_t(uint16_t(accepted - entry.first)) >= 0)
            settled_seqs.insert(entry.first);
    fabric.status_by_seq.clear();
    unstarted.clear();
    try {
        model->resume(uint16_t(accepted));
    } catch (const std::exception& error) {
        model_call_failed("resume", error);
    }
    track_backlog(kRewindNs);
    while (!deferred_frees.empty()) {
        apply_free(deferred_frees.front().first, deferred_frees.front().second);
        deferred_frees.pop_front();
    }
}

// Test control

void tb_policy(int policy, int spacing, double spacing_ns) {
    fabric.policy = Policy(policy);
    fabric.spacing = Spacing(spacing);
    fabric.spacing_ns = spacing_ns;
}

void tb_hold(int hold) {
    fabric.hold = hold != 0;
}

void tb_hold_voq(int voq, int hold) {
    held_voqs[size_t(voq)] = hold != 0;
}

void tb_one_grant_bytes(int bytes) {
    fabric.one_grant_bytes = bytes;
}

void tb_grant(int voq, int allowance) {
    Grant grant;
    grant.voq = voq;
    grant.allowance = uint32_t(allowance);
    fabric.explicit_grants.push_back(grant);
}

void tb_device_held(int held) {
    fabric.device_held = held != 0;
}

void tb_crc_burst(int words) {
    note("fabric: CRC burst of %d words", words);
    fabric.corrupt_words = words;
}

void tb_clock_stop(double stop_ns) {
    note("fabric: grant clock stops for %.0f ns", stop_ns);
    fabric.clock_stop_ns = stop_ns;
}

// Stop the grant clock for stop_ns once bits bits of the word after the
// next grant have been sent
void tb_grant_stop_after(int bits, double stop_ns) {
    fabric.stop_bits = bits;
    fabric.stop_after_ns = stop_ns;
}

// The fabric takes the link down from any state with this many down words
void tb_fabric_down_words(int words) {
    note("fabric: %d down words", words);
    fabric_stop("as the test asks", -1.0);
    fabric.down_words = words;
}

int tb_down_words_sent() {
    return fabric.down_words_sent;
}

// Resumes name the other epoch, which the device must discard
void tb_fabric_wrong_epoch(int on) {
    note("fabric: resumes of %s epoch", on ? "the wrong" : "the training");
    fabric.wrong_epoch = on != 0;
}

int tb_resumes_sent() {
    return fabric.resumes_sent;
}

// After training cuts a frame, the fabric still expects that frame's
// control word in its place, and by its rule 2 sends down words
// reaction_ns after the place if none is there
void tb_fabric_keeps_frame_count(int on, double reaction_ns) {
    fabric.keeps_frame_count = on != 0;
    fabric.reaction_ns = reaction_ns;
    fabric.control_due = 0;
}

// Stop the grant clock for stop_ns at offset_ns after a control word ends
// at the lanes, at least two grant words from now
void tb_grant_stop_in_frame(double offset_ns, double stop_ns) {
    double at = fabric.control_word_ns + offset_ns;
    while (at < now_ns + 48 * kBitNs)
        at += 32 * kWordNs;
    fabric.stop_at_ns = at;
    fabric.stop_for_ns = stop_ns;
}

// Words of the link frame at which the grant clock has stopped
int tb_grant_stop_words() {
    return int(fabric.stop_words.size());
}

// Faults whose resume named a packet before the last one sent
int tb_faults_with_cut() {
    return fabric.faults_with_cut;
}

int tb_link_up() {
    return fabric.state == FabricState::Up ? 1 : 0;
}

// A grant word in place of the next word, whatever the state
void tb_stray_grant() {
    fabric.stray_grant = true;
}

// The stray grant's word was on the lanes at time_ns
int tb_stray_grant_spans(double time_ns) {
    return fabric.stray_start_ns <= time_ns && time_ns <= fabric.stray_end_ns;
}

// Counts for the directed link tests
void tb_grant_mark() {
    grant_times.clear();
    reports_taken = 0;
    grants_started = 0;
}

int tb_grants_started() {
    return grants_started;
}

int tb_grants_sent_before(double time_ns) {
    return int(std::count_if(grant_times.begin(), grant_times.end(),
                             [&](double t) { return t < time_ns; }));
}

int tb_reports_taken() {
    return reports_taken;
}

void tb_clear_grants() {
    fabric.explicit_grants.clear();
}

// The line rate test asks at the start and end of its window, so the
// measurements between the two are logged here
int tb_queued_packets() {
    line_summary();
    int packets = 0;
    for (int voq = 0; voq < 512; voq++)
        packets += model->queued_packets(voq);
    return packets;
}

// The fabric takes the link down
void tb_fabric_down(double reaction_ns) {
    fabric.reaction_ns = reaction_ns;
    fabric.down_requests++;
}

// Corrupt the next grant word (1) or the word after the next grant (2)
void tb_corrupt_grant(int which) {
    fabric.corrupt_grant = which;
}

// Corrupt the next control word that carries a status, in the fabric's
// deserializer, and make the fabric react after reaction_ns
void tb_corrupt_control(double reaction_ns) {
    fabric.reaction_ns = reaction_ns;
    fabric.corrupt_control++;
}

int tb_link_training() {
    return fabric.rx == RxState::Training ? 1 : 0;
}

// Nothing queued, granted or in flight, as far as the model knows
int tb_quiet() {
    if (tb_phys_busy())
        return 0;
    for (Phy& phy : phys)
        if (!phy.sent.empty() || !phy.admitted.empty())
            return 0;
    if (!fabric.explicit_grants.empty() || !fabric.unreported.empty() ||
        !model->output().empty() || model->in_flight() > 0)
        return 0;
    for (int port = 0; port < 8; port++)
        if (model->pending_links(port) > 0)
            return 0;
    for (int voq = 0; voq < 512; voq++)
        if (model->backlog_cells(voq) > 0)
            return 0;
    return 1;
}

int tb_backlog_total() {
    int total = 0;
    for (int voq = 0; voq < 512; voq++)
        total += model->backlog_cells(voq);
    return total;
}

void tb_record(int on) {
    fabric.record = on != 0;
}

std::vector<uint64_t> saved_record;

void tb_save_record() {
    saved_record = fabric.recorded;
    fabric.recorded.clear();
    note("spacing: %zu data words recorded", saved_record.size());
}

void tb_compare_records() {
    std::vector<uint64_t>& second = fabric.recorded;
    if (planted == "spacing" && second.size() > 100)
        second[100] ^= 1;
    note("spacing: %zu and %zu data words", saved_record.size(), second.size());
    check(!saved_record.empty() && saved_record.size() == second.size(),
          "spaced grants gave %zu words, back-to-back grants %zu", second.size(),
          saved_record.size());
    size_t count = std::min(saved_record.size(), second.size());
    for (size_t i = 0; i < count; i++)
        if (!check(saved_record[i] == second[i], "spacing: word %zu differs", i))
            break;
}

// Host writes are mirrored into the model configuration
void tb_host_write(int address, int data) {
    oxted::Config& config = model->config();
    uint32_t value = uint32_t(data);
    mgmt_host_write(uint32_t(address), value);
    if (!reserve_host_write(uint32_t(address), value))
        return;
    if (address == 0x000001) {
        config.port_enable = uint8_t(value);
    } else if (address >= 0x10 && address < 0x18) {
        config.pcp_map[address - 0x10] = uint16_t(value);
        config.pvid[address - 0x10] = uint16_t((value >> 16) & 0xFFF);
    } else if (address >= 0x18 && address < 0x20) {
        config.port_limit[address - 0x18] = uint16_t(value & 0xFFF);
    } else if (address >= 0x1000 && address < 0x1200) {
        config.voq_limit[address - 0x1000] = uint16_t(value & 0xFFF);
    } else if (address >= 0x10000 && address < 0x18000) {
        int port = (address - 0x10000) >> 12;
        config.vlan[port][address & 0xFFF] = uint8_t(value);
    }
}

// The core was reset alone: the model restarts with its configuration
void tb_core_reset() {
    note("model: core reset");
    mgmt_core_reset();
    // A core reset clears LINK_FAULTS and ECC_DOUBLE
    link_faults_seen = 0;
    ecc_rows_injected = 0;
    model->core_reset();
    report_order::reset();
    std::fill(shadow_backlog.begin(), shadow_backlog.end(), 0);
    fabric.core_link_down = true;
    for (Phy& phy : phys) {
        for (const Frame& frame : phy.sent) {
            mac_drops_uncertain[frame.port][oxted::kFifoFull]++;
            if (mac_cause(frame) >= 0)
                mac_drops_uncertain[frame.port][mac_cause(frame)]++;
        }
        phy.sent.clear();
        phy.pending.clear();
        phy.admitted.clear();
        phy.admitted_frames = 0;
        phy.admitted_bytes = 0;
    }
    expected_ids.clear();
    for (const auto& entry : delivered)
        expected_ids.insert(entry.first);
    settled_seqs.clear();
    deferred_frees.clear();
    fabric.status_by_seq.clear();
    fabric.fault_probed = false;
    unstarted.clear();
    std::fill(voq_admitted.begin(), voq_admitted.end(), 0);
}

// A receive domain reset is about to cut the frame on the wire. The write
// that sets the reset takes about 5.3 us, so the frame must last longer.
void tb_port_reset(int port) {
    Phy& phy = phys[port];
    if (!check(phy.sending && !phy.sent.empty() && phy.sent.back().id == phy.current.id,
               "port %d has no frame to cut", port))
        return;
    size_t left = phy.current.bytes.size() + phy.current.start.size() - phy.position;
    check(left >= 800, "port %d frame has only %zu bytes left to cut", port, left);
    phy.sent.back().reset_cut = true;
}

// Whole device reset by rst_n: model, fabric and ports start again
void tb_device_reset() {
    note("model: device reset");
    mgmt_device_reset();
    reserve_device_reset();
    random_engine.seed(initial_seed);
    link_faults_seen = 0;
    ecc_rows_injected = 0;
    oxted::Config config;
    model.reset(new Model(config));
    report_order::reset();
    std::fill(shadow_backlog.begin(), shadow_backlog.end(), 0);
    for (Phy& phy : phys) {
        phy.sent.clear();
        phy.pending.clear();
        phy.admitted.clear();
        phy.admitted_frames = 0;
        phy.admitted_bytes = 0;
        phy.next_id = 0;
    }
    memset(mac_drops_uncertain, 0, sizeof mac_drops_uncertain);
    expected_ids.clear();
    delivered.clear();
    settled_seqs.clear();
    deferred_frees.clear();
    ecc_ids.clear();
    unstarted.clear();
    Fabric fresh;
    fresh.record = fabric.record;
    fresh.device_held = fabric.device_held;
    fresh.policy = fabric.policy;
    fresh.spacing = fabric.spacing;
    fresh.spacing_ns = fabric.spacing_ns;
    fresh.hold = fabric.hold;
    fresh.one_grant_bytes = fabric.one_grant_bytes;
    fresh.recorded = fabric.recorded;
    fresh.phase = fabric.phase;
    fresh.sample_count = fabric.sample_count;
    fresh.rx = fabric.rx == RxState::Data ? RxState::Search : fabric.rx;
    fabric = fresh;
    reset_pacing();
    std::fill(voq_admitted.begin(), voq_admitted.end(), 0);
}

void tb_ecc_injected(int rows) {
    ecc_rows_injected += uint64_t(rows);
}

// End-of-test register checks

int tb_check_count() {
    check_addresses.clear();
    check_addresses.push_back(0x000000);
    check_addresses.push_back(0x000003);
    check_addresses.push_back(0x000007);
    check_addresses.push_back(0x000008);
    check_addresses.push_back(0x000009);
    check_addresses.push_back(0x00000B);
    reserve_check_addresses(check_addresses);
    // 64-bit counters are read low word first, then high word
    for (int port = 0; port < 8; port++) {
        // Cause 12 (mac_control) is read with the port statistics
        for (int cause = 0; cause < 14; cause++) {
            if (cause == 12)
                continue;
            check_addresses.push_back(0x100 + 32 * port + 2 * cause);
            check_addresses.push_back(0x100 + 32 * port + 2 * cause + 1);
        }
        for (int kind = 2; kind < 4; kind++) {
            check_addresses.push_back(0x200 + 64 * port + 2 * kind);
            check_addresses.push_back(0x200 + 64 * port + 2 * kind + 1);
        }
    }
    for (int voq = 0; voq < 512; voq++)
        if (voq_admitted[voq] > 0) {
            check_addresses.push_back(0x4000 + 16 * voq);
            check_addresses.push_back(0x4000 + 16 * voq + 1);
        }
    return int(check_addresses.size());
}

int tb_check_address(int index) {
    return int(check_addresses[size_t(index)]);
}

static uint32_t counter_low_word;

void tb_check_value(int address, int data) {
    uint32_t value = uint32_t(data);
    bool counter = (address >= 0x100 && address < 0x400) || (address >= 0x4000 && address < 0x6000);
    if (counter && (address & 1) == 0) {
        counter_low_word = value;
        return;
    }
    uint64_t wide = counter ? (uint64_t(value) << 32) | counter_low_word : value;
    if (reserve_check_value(uint32_t(address), value))
        return;
    if (address == 0x000000) {
        check(value == 0x4F544D31, "ID reads 0x%08x", value);
    } else if (address == 0x000003) {
        check((value & 3) == 3, "STATUS 0x%08x: PLLs not locked", value);
        check(value & 0x1000, "STATUS 0x%08x: initialization not done", value);
        check(((value >> 10) & 3) == 2, "STATUS 0x%08x: link not up", value);
    } else if (address == 0x000007) {
        check(value == ecc_rows_injected, "ECC_DOUBLE %u, rows injected %llu", value,
              (unsigned long long)ecc_rows_injected);
    } else if (address == 0x000008) {
        check(value == uint32_t(link_faults_seen), "LINK_FAULTS %u, faults probed %d", value,
              link_faults_seen);
    } else if (address == 0x000009) {
        check(grants_skipped <= discards_probed, "%d grants never started, %d discards probed",
              grants_skipped, discards_probed);
        check(value == model->grants_discarded(), "GRANTS_DISCARDED %u, model %llu", value,
              (unsigned long long)model->grants_discarded());
    } else if (address == 0x00000B) {
        if (planted == "free")
            value++;
        note("FREE_CELLS %u, model %d", value, model->free_cells());
        check(int(value) == model->free_cells(), "FREE_CELLS %u, model %d", value,
              model->free_cells());
    } else if (address >= 0x100 && address < 0x200) {
        int port = (address - 0x100) >> 5;
        int cause = (address >> 1) & 15;
        uint64_t expected = model->drops(port, cause);
        if (planted == "drops" && port == 0 && cause == 0)
            expected++;
        uint64_t uncertain = mac_drops_uncertain[port][cause];
        if (uncertain > 0) {
            check(wide >= expected && wide <= expected + uncertain,
                  "DROPS port %d cause %d: %llu, model %llu plus up to %llu around resets", port,
                  cause, (unsigned long long)wide, (unsigned long long)expected,
                  (unsigned long long)uncertain);
        } else {
            check(wide == expected, "DROPS port %d cause %d: %llu, model %llu", port, cause,
                  (unsigned long long)wide, (unsigned long long)expected);
        }
    } else if (address >= 0x200 && address < 0x400) {
        int port = (address - 0x200) >> 6;
        if (((address >> 1) & 31) == 2)
            check(wide == phys[port].admitted_frames, "port %d frames admitted %llu, expected %llu",
                  port, (unsigned long long)wide, (unsigned long long)phys[port].admitted_frames);
        else
            check(wide == phys[port].admitted_bytes,
                  "port %d bytes admitted %llu, expected %llu", port, (unsigned long long)wide,
                  (unsigned long long)phys[port].admitted_bytes);
    } else if (address >= 0x4000 && address < 0x6000) {
        int voq = (address - 0x4000) >> 4;
        check(wide == uint64_t(voq_admitted[voq]), "VOQ %d admitted frames %llu, expected %d", voq,
              (unsigned long long)wide, voq_admitted[voq]);
    }
}

// Backlog reports against the model once the link is quiet
void tb_check_backlog_reports() {
    int wrong = 0;
    for (int voq = 0; voq < 512; voq++)
        if (fabric.reported_cells[voq] != model->backlog_cells(voq) && wrong++ < 4)
            fail("VOQ %d last reported backlog %d, model %d", voq, fabric.reported_cells[voq],
                 model->backlog_cells(voq));
    check(wrong == 0, "%d VOQs with a stale backlog report", wrong);
}

// Every admitted frame was accepted exactly once
void tb_check_delivery() {
    for (int port = 0; port < 8; port++)
        check(phys[port].pending.empty(), "port %d: %zu frames taken without a decision", port,
              phys[port].pending.size());
    int missing = 0, extra = 0;
    if (planted == "delivery" && !delivered.empty())
        delivered.begin()->second++;
    for (uint64_t id : expected_ids) {
        if (ecc_ids.count(id))
            continue;
        auto it = delivered.find(id);
        int count = it == delivered.end() ? 0 : it->second;
        if (count != 1 && (missing++ < 4))
            fail("frame %010llx delivered %d times", (unsigned long long)id, count);
    }
    for (const auto& entry : delivered)
        if (!expected_ids.count(entry.first) && extra++ < 4)
            fail("frame %010llx delivered but never admitted", (unsigned long long)entry.first);
    check(missing == 0 && extra == 0, "delivery: %d frames not delivered once, %d unknown",
          missing, extra);
    note("delivery: %zu frames admitted, %zu accepted by the fabric", expected_ids.size(),
         delivered.size());
}

// The one bad packet of the ECC test belongs to the injected frame
void tb_check_ecc(int expected_bad) {
    check(int(fabric.bad_packets.size()) == expected_bad, "%zu packets marked bad, expected %d",
          fabric.bad_packets.size(), expected_bad);
    check(model->ecc_drops() == uint64_t(expected_bad), "model ecc drops %llu, expected %d",
          (unsigned long long)model->ecc_drops(), expected_bad);
}

void tb_mark_ecc_frame(int port) {
    // The injected frame is the newest frame of the port
    ecc_ids.insert(((uint64_t(port) << 32) | (phys[port].next_id - 1)) & 0xFFFFFFFFFFull);
}

void tb_check_no_drops() {
    uint64_t drops = 0;
    for (int port = 0; port < 8; port++)
        for (int cause : {oxted::kFifoFull, oxted::kBufferFull, oxted::kVoqLimit,
                          oxted::kPortLimit})
            drops += model->drops(port, cause);
    check(drops == 0, "%llu frames dropped for lack of room", (unsigned long long)drops);
    note("buffer: at most %d of %d cells in use", cells_peak, oxted::kCells);
}

// Drops of one cause over all ports, as the model counted them
int tb_drops(int cause) {
    uint64_t drops = 0;
    for (int port = 0; port < 8; port++)
        drops += model->drops(port, cause);
    note("%llu frames dropped for cause %d", (unsigned long long)drops, cause);
    return int(drops);
}

int tb_headers(int voq) {
    return voq < 0 ? fabric.headers : fabric.headers_per_voq[voq];
}

int tb_voq_peak(int voq) {
    return voq_limit_peak[voq];
}

void tb_expect(int condition, const char* what) {
    check(condition != 0, "%s", what);
}

void tb_note(const char* what) {
    note("%s", what);
}

void tb_reserve_summary();

int tb_finish() {
    note("latency: %d grants checked, worst %.1f ns", fabric.latency_checked,
         fabric.max_latency_ns);
    note("link: %d data frames, %d packets", fabric.data_frames, fabric.headers);
    note("clocks: grant clock at %+.1f ppm, board reference at %+.1f ppm", grant_drift.ppm,
         reference_drift.ppm);
    report_order::summary();
    grant_pacing::summary();
    tb_reserve_summary();
    if (fabric.waiting_grants > 0)
        note("link: %d grants already due after a report word, %.2f idle words before "
             "each, at most %d", fabric.waiting_grants,
             double(fabric.waiting_idles) / fabric.waiting_grants, fabric.waiting_idles_max);
    printf("tb: %s: %d checks passed, %d failed\n", test_name.c_str(), checks_passed,
           checks_failed);
    fflush(stdout);
    return checks_failed == 0 && checks_passed > 0 ? 0 : 1;
}

// Failing tests end in $fatal, which skips the automatic coverage write
void tb_write_coverage(const char* file) {
#if VM_COVERAGE
    Verilated::threadContextp()->coveragep()->write(file);
#else
    (void)file;
#endif
}

void tb_timeout(const char* where) {
    fail("timed out: %s", where);

    // Show where the traffic stopped
    for (int port = 0; port < 8; port++) {
        const Phy& phy = phys[port];
        note("port %d: %zu queued, %zu sent without status, %zu waiting for admission, "
             "%llu statuses taken, %llu admitted", port, phy.queue.size(), phy.sent.size(),
             phy.pending.size(), (unsigned long long)phy.takes,
             (unsigned long long)phy.admitted_frames);
    }
    note("model: %d cells queued, %d in flight, %zu words unsent; fabric: %zu grants "
         "unreported, %d sent", tb_backlog_total(), model->in_flight(), model->output().size(),
         fabric.unreported.size(), fabric.grants_sent);
}

#ifdef NETLIST
// Take, admit and link every frame that the PHYs have finished, where the
// RTL build would have probed each step
void tb_pins_admit() {
    int frames = 0;
    for (int port = 0; port < 8; port++) {
        Phy& phy = phys[port];
        while (!phy.sent.empty() && !phy.sent.front().on_wire)
            tb_probe_stat_take(1 << port);
        while (!phy.pending.empty()) {
            Frame frame = phy.pending.front();
            phy.pending.pop_front();
            oxted::Admission admission;
            // The planted fault leaves the last frame of port 3 unlinked
            bool unlinked = planted == "pins_link" && port == 3 && phy.pending.empty();
            try {
                admission = model->admit(port, frame.bytes);
                if (admission.admitted && !unlinked)
                    model->link(port);
            } catch (const std::exception& error) {
                model_call_failed("admit", error);
                continue;
            }
            if (!check(admission.admitted, "port %d frame of %zu bytes refused by the model (cause %d)",
                       port, frame.bytes.size(), admission.cause))
                continue;
            frames++;
            phy.admitted_frames++;
            phy.admitted_bytes += frame.bytes.size();
            expected_ids.insert(frame.id & 0xFFFFFFFFFFull);
            voq_admitted[admission.voq]++;
            cells_peak = std::max(cells_peak, oxted::kCells - model->free_cells());
        }
    }
    track_backlog();
    note("model: %d frames admitted and linked at the pins, %d cells", frames,
         tb_backlog_total());
}

// The last backlog report of every VOQ at the pins is the model's backlog
int tb_pins_backlog_agrees() {
    for (int voq = 0; voq < 512; voq++)
        if (fabric.reported_cells[voq] != model->backlog_cells(voq))
            return 0;
    return 1;
}
#endif

}  // extern "C"

// The PAUSE, statistics and MDIO models share this file's PHY models and
// checks, so they are compiled with it
#include "mgmt.cpp"
#include "reserve.cpp"
#include "receive.cpp"
