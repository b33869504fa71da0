// Grant pacing tests

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <deque>
#include <memory>
#include <random>
#include <vector>

#include "bench.h"
#include "harness.h"
#include "pacing.h"

using namespace oxted;

namespace {

constexpr double kWordNs = pacing::kWordNs;
constexpr double kGrantWordNs = 6 * kWordNs;

// Assumed time from a control word's last bit at the device pins until the
// fabric has checked it and taken the headers and report words of its frame
constexpr double kFabricDelayNs = 100.0;

// Device VOQs and deficits, as in Normal operation of the specification
class Device {
public:
    virtual ~Device() = default;
    virtual bool admit(int port, int voq, uint32_t length, uint32_t seed) = 0;
    virtual std::vector<uint32_t> grant(int voq, uint32_t allowance, int gseq,
                                        uint32_t& deficit) = 0;
};

class SimpleDevice : public Device {
public:
    bool admit(int, int voq, uint32_t length, uint32_t) override {
        queues_[size_t(voq)].push_back(length);
        return true;
    }

    std::vector<uint32_t> grant(int voq, uint32_t allowance, int, uint32_t& deficit) override {
        std::deque<uint32_t>& queue = queues_[size_t(voq)];
        uint32_t& value = deficits_[size_t(voq)];
        std::vector<uint32_t> released;
        value += allowance;
        while (!queue.empty() && queue.front() <= value) {
            value -= queue.front();
            released.push_back(queue.front());
            queue.pop_front();
        }
        if (queue.empty())
            value = 0;
        deficit = value;
        return released;
    }

private:
    std::vector<std::deque<uint32_t>> queues_ = std::vector<std::deque<uint32_t>>(kVoqs);
    std::vector<uint32_t> deficits_ = std::vector<uint32_t>(kVoqs, 0);
};

// The reference model, with a simple device alongside that must agree with it
class ModelDevice : public Device {
public:
    bool admit(int port, int voq, uint32_t length, uint32_t seed) override {
        if (bench_.model.free_cells() < 2 * 24)
            return false;
        Admission admission = bench_.offer(port, voq, int(length), seed);
        CHECK(admission.admitted);
        if (!admission.admitted)
            return false;
        shadow_.admit(port, voq, length, seed);
        return true;
    }

    std::vector<uint32_t> grant(int voq, uint32_t allowance, int gseq,
                                uint32_t& deficit) override {
        bench_.model.grant(voq, allowance, gseq);
        std::vector<SentItem> items = parse_words(take_all(bench_.model));
        bench_.model.free_all_sent();

        std::vector<uint32_t> released;
        for (size_t index = 0; index + 1 < items.size(); ++index)
            released.push_back(uint32_t(items[index].packet.length));
        CHECK(!items.empty() && items.back().is_report);
        deficit = items.empty() ? 0 : items.back().report.deficit;

        uint32_t shadow_deficit = 0;
        CHECK(shadow_.grant(voq, allowance, gseq, shadow_deficit) == released);
        CHECK_EQ(shadow_deficit, deficit);
        return released;
    }

private:
    Bench bench_;
    SimpleDevice shadow_;
};

// Device link: one word per slot, and slot 31 of every 32 is a control word.
// A grant's words follow those of the grant before it without a gap, from
// the later of the end of that grant and the grant's own ready time, which
// is the latest start that L0 allows.
struct Link {
    int64_t next_slot = 0;

    void start(double ready_ns) {
        next_slot = std::max(next_slot, int64_t(std::floor(ready_ns / kWordNs + 1e-9)));
    }

    int64_t word() {
        if (next_slot % 32 == 31)
            ++next_slot;
        return next_slot++;
    }
};

// The fabric takes a word once the control word of its frame has passed
double known_ns(int64_t slot) { return double(slot / 32 * 32 + 32) * kWordNs + kFabricDelayNs; }

struct Event {
    double time_ns;
    bool is_report;
    int voq;
    int gseq;
    uint32_t value;  // header: length, report: deficit
};

// Count: a fixed number of packets a grant, their bytes as the allowance.
// Backlog: every packet the VOQ holds, their bytes as the allowance.
// Cells: every packet the VOQ holds, 64 bytes for each of their cells.
// Random: allowances that leave deficits, release nothing, or release many.
// Learned: every backlog cell at the highest bytes per cell of recent headers.
enum class Policy { Count, Backlog, Cells, Random, Learned };

struct Traffic {
    std::vector<uint32_t> lengths;  // cycled over the offered packets
    int voqs = 1;                   // packet i goes to VOQ i mod voqs
    Policy policy = Policy::Backlog;
    int per_grant = 1;
    double interval_ns = 0.0;       // between packets from eight ports together
    bool in_phase = false;          // the eight ports' frames arrive together
    long packets = 4000;
    double start_min_ns = pacing::kStartNs;
    double start_max_ns = pacing::kStartNs;
    bool use_model = false;
    unsigned seed = 1;
    pacing::Tracker::Rule rule{};
    bool turn_on_choice = false;    // the turn also passes a VOQ that F holds back
    bool learned_mean = false;      // learn the mean bytes per cell instead
    double learn_delay_ns = 0.0;    // from a packet's arrival until the fabric knows of it
};

struct Result {
    long grants = 0;
    long released = 0;
    long backlog = 0;       // offered and not yet released when the offer ends
    long max_backlog = 0;
    long first_half_backlog = 0;  // largest in the first half of the offer
    long max_backlog_cells = 0;
    uint32_t max_allowance = 0;
    double max_latency_ns = 0.0;
    int bound_misses = 0;
    int word_mismatches = 0;
    long by_header = 0;     // grants settled by a header
    long by_report = 0;     // grants settled by their report word
    long released_half = 0; // released in the first half of the offer
};

double arrival_ns(const Traffic& traffic, long index) {
    if (traffic.in_phase)
        return double(index / 8 * 8) * traffic.interval_ns;
    return double(index) * traffic.interval_ns;
}

struct Known {
    long index;
    uint32_t length;
};

// Random allowances are often the bytes of a few packets plus less than a
// packet more, so that headers settle grants and the room passes on
uint32_t random_allowance(const std::deque<Known>& queue, std::mt19937& random) {
    int kind = int(random() % 8);
    if (kind == 0)
        return 0;
    if (kind == 1)
        return random() % 128;
    if (kind == 2 && random() % 4 == 0)
        return 8000 + random() % 20000;
    if (kind == 3)
        return random() % 3200;
    uint32_t bytes = 0;
    size_t count = std::min<size_t>(queue.size(), random() % 4);
    for (size_t k = 0; k < count; ++k)
        bytes += queue[k].length;
    return bytes + (kind == 4 ? 0 : random() % 64);
}

// Headers that the fabric has taken: the highest bytes per cell of this
// block of 256 and the block before, and the totals for the mean
struct Learned {
    uint32_t bytes[2] = {64, 64};
    uint32_t cells[2] = {1, 1};
    int in_block = 0;
    bool seen = false;
    uint64_t total_bytes = 0;
    uint64_t total_cells = 0;

    void header(uint32_t length) {
        uint32_t packet_cells = (length + 63) / 64;
        total_bytes += length;
        total_cells += packet_cells;
        if (!seen || in_block == 256) {
            bytes[1] = seen ? bytes[0] : length;
            cells[1] = seen ? cells[0] : packet_cells;
            bytes[0] = length;
            cells[0] = packet_cells;
            in_block = 0;
            seen = true;
        } else if (uint64_t(length) * cells[0] > uint64_t(bytes[0]) * packet_cells) {
            bytes[0] = length;
            cells[0] = packet_cells;
        }
        in_block++;
    }
};

// Round up, so a queue of equal packets gets exactly their bytes and the
// grant settles at its last header. The mean is kept to show that it gives
// less than the head packet too often with mixed sizes.
uint32_t learned_allowance(const std::deque<Known>& queue, const Learned& learned, bool mean) {
    uint64_t cells = 0;
    for (const Known& packet : queue)
        cells += (packet.length + 63) / 64;
    uint64_t bytes = cells * 64;
    if (mean && learned.total_cells) {
        bytes = (cells * learned.total_bytes + learned.total_cells - 1) / learned.total_cells;
    } else if (!mean && learned.seen) {
        int block = uint64_t(learned.bytes[0]) * learned.cells[1] >
                            uint64_t(learned.bytes[1]) * learned.cells[0]
                        ? 0
                        : 1;
        bytes = (cells * learned.bytes[block] + learned.cells[block] - 1) / learned.cells[block];
    }
    return uint32_t(std::min<uint64_t>(bytes, 65535));
}

uint32_t allowance_for(const Traffic& traffic, const std::deque<Known>& queue,
                       const Learned& learned, std::mt19937& random) {
    if (traffic.policy == Policy::Random)
        return random_allowance(queue, random);
    if (traffic.policy == Policy::Learned)
        return learned_allowance(queue, learned, traffic.learned_mean);
    uint64_t bytes = 0;
    size_t count = traffic.policy == Policy::Count ? size_t(traffic.per_grant) : queue.size();
    for (size_t k = 0; k < count; ++k) {
        uint32_t length = queue[k].length;
        bytes += traffic.policy == Policy::Cells ? (length + 63) / 64 * 64 : length;
    }
    return uint32_t(std::min<uint64_t>(bytes, 65535));
}

Result simulate(const Traffic& traffic) {
    std::mt19937 random(traffic.seed);
    std::uniform_real_distribution<double> start(traffic.start_min_ns, traffic.start_max_ns);
    std::unique_ptr<Device> device;
    if (traffic.use_model)
        device = std::make_unique<ModelDevice>();
    else
        device = std::make_unique<SimpleDevice>();
    pacing::Tracker tracker(traffic.rule);
    Link link;
    std::deque<Event> events;
    std::vector<std::deque<Known>> pending(size_t(traffic.voqs));  // not yet released
    Result result;

    long arrived = 0;   // packets that have reached the device
    long seen = 0;      // packets the fabric knows of
    long cells = 0;     // in the buffer, arrived and neither released nor dropped
    long admitted = 0;  // packets offered to the device
    std::vector<long> released_unknown(size_t(traffic.voqs), 0);
    std::vector<char> dropped(size_t(traffic.packets), 0);
    double ready_floor = 0.0;
    double link_end_ns = 0.0;
    int gseq = 0;
    int next_voq = 0;
    Learned learned;
    double end_ns = arrival_ns(traffic, traffic.packets);

    double now = kGrantWordNs;
    while (now < end_ns) {
        // Take the words of checked frames
        while (!events.empty() && events.front().time_ns <= now) {
            const Event& event = events.front();
            bool fits = event.is_report ? tracker.report(event.voq, event.gseq, event.value)
                                        : tracker.header(event.voq, event.gseq, event.value);
            if (!fits)
                result.word_mismatches++;
            if (!event.is_report)
                learned.header(event.value);
            events.pop_front();
        }

        // Queue arrivals in the buffer
        while (arrived < traffic.packets && arrival_ns(traffic, arrived) <= now) {
            cells += (traffic.lengths[size_t(arrived) % traffic.lengths.size()] + 63) / 64;
            arrived++;
        }

        // Learn of arrivals, skipping those already released or dropped
        while (seen < arrived && arrival_ns(traffic, seen) + traffic.learn_delay_ns <= now) {
            uint32_t length = traffic.lengths[size_t(seen) % traffic.lengths.size()];
            size_t target = size_t(seen % traffic.voqs);
            if (!dropped[size_t(seen)]) {
                if (released_unknown[target] > 0)
                    released_unknown[target]--;
                else
                    pending[target].push_back({seen, length});
            }
            seen++;
        }
        result.backlog = arrived - result.released;
        result.max_backlog = std::max(result.max_backlog, result.backlog);
        if (now < end_ns / 2) {
            result.first_half_backlog = result.max_backlog;
            result.released_half = result.released;
        }
        result.max_backlog_cells = std::max(result.max_backlog_cells, cells);

        // Choose a VOQ that has packets and that the rule lets the fabric grant
        int voq = -1;
        bool waiting = false;
        bool bound_allows = pacing::may_send(tracker.bound(), now);
        for (int step = 0; step < traffic.voqs && voq < 0; ++step) {
            int candidate = (next_voq + step) % traffic.voqs;
            size_t needed = traffic.policy == Policy::Count ? size_t(traffic.per_grant) : 1;
            if (pending[size_t(candidate)].size() < needed)
                continue;
            waiting = true;
            if (bound_allows && (!traffic.rule.one_unsettled || !tracker.unsettled(candidate)))
                voq = candidate;
        }

        if (voq < 0) {
            // Skip to the next time at which something can change
            double next = end_ns;
            if (!events.empty())
                next = std::min(next, events.front().time_ns);
            if (arrived < traffic.packets)
                next = std::min(next, arrival_ns(traffic, arrived));
            if (seen < traffic.packets)
                next = std::min(next, arrival_ns(traffic, seen) + traffic.learn_delay_ns);
            if (waiting)
                next = std::min(next, tracker.bound() - pacing::kLimitNs + pacing::kMarginNs);
            double later = std::max(now + kGrantWordNs,
                                    std::ceil(next / kGrantWordNs - 1e-9) * kGrantWordNs);

            // Pass the turn on at every grant word, as a fabric would that
            // chose the next VOQ before asking F
            if (traffic.turn_on_choice && waiting)
                next_voq = int((next_voq + std::lround((later - now) / kGrantWordNs)) %
                               traffic.voqs);
            now = later;
            continue;
        }
        std::deque<Known>& queue = pending[size_t(voq)];
        uint32_t allowance = allowance_for(traffic, queue, learned, random);
        result.max_allowance = std::max(result.max_allowance, allowance);
        next_voq = (voq + 1) % traffic.voqs;

        // Check F before and after the grant against the words on the link
        if (link_end_ns > tracker.bound() + 1e-6)
            result.bound_misses++;
        tracker.grant(now, voq, allowance, gseq);
        double bound_after = tracker.bound();

        // Start the grant in the device with every packet that has arrived
        double ready = std::max(ready_floor, now + start(random));
        ready_floor = ready;
        while (admitted < arrived) {
            int port = int(admitted % 8);
            int target = int(admitted % traffic.voqs);
            uint32_t length = traffic.lengths[size_t(admitted) % traffic.lengths.size()];
            if (!device->admit(port, target, length, uint32_t(admitted))) {
                if (admitted < seen) {
                    std::deque<Known>& known = pending[size_t(target)];
                    known.erase(std::find_if(known.begin(), known.end(), [&](const Known& packet) {
                        return packet.index == admitted;
                    }));
                } else {
                    dropped[size_t(admitted)] = 1;
                }
                cells -= (length + 63) / 64;
                result.released++;
            }
            admitted++;
        }
        uint32_t deficit = 0;
        std::vector<uint32_t> released = device->grant(voq, allowance, gseq, deficit);

        // A packet that the fabric does not know of yet can leave with the room
        for (uint32_t length : released) {
            cells -= (length + 63) / 64;
            if (!queue.empty())
                queue.pop_front();
            else
                released_unknown[size_t(voq)]++;
        }
        result.released += long(released.size());

        // Place its words on the link
        link.start(ready);
        int64_t first = -1;
        for (uint32_t length : released) {
            int64_t header = link.word();
            if (first < 0)
                first = header;
            events.push_back({known_ns(header), false, voq, gseq, length});
            for (uint32_t word = 0; word < (length + 7) / 8; ++word)
                link.word();
        }
        int64_t report = link.word();
        if (first < 0)
            first = report;
        events.push_back({known_ns(report), true, voq, gseq, deficit});
        link_end_ns = double(report + 1) * kWordNs;

        result.max_latency_ns = std::max(result.max_latency_ns, double(first) * kWordNs - now);
        if (link_end_ns > bound_after + 1e-6)
            result.bound_misses++;
        result.grants++;
        gseq = (gseq + 1) & 7;
        now += kGrantWordNs;
    }
    result.by_header = tracker.settled_by_header();
    result.by_report = tracker.settled_by_report();
    return result;
}

// Eight ports at line rate offer a packet every length + 20 ns
Traffic line_rate(Policy policy, uint32_t length, int voqs, bool in_phase) {
    Traffic traffic;
    traffic.policy = policy;
    traffic.lengths = {length};
    traffic.voqs = voqs;
    traffic.in_phase = in_phase;
    traffic.interval_ns = double(length + 20);
    traffic.seed = length;
    traffic.packets = std::max(4000L, 64L * voqs);
    return traffic;
}

// Line rate: the backlog stops growing after the first half of the offer,
// and it stays within half the buffer
bool keeps_line_rate(const Result& result) {
    return result.max_backlog <= result.first_half_backlog + 16 &&
           result.max_backlog_cells <= kCells / 2;
}

struct Sweep {
    int short_sizes = 0;
    uint32_t first_short = 0;
    uint32_t last_short = 0;
    uint32_t worst_length = 0;
    long worst_backlog = -1;
    long max_backlog_cells = 0;
    uint32_t max_allowance = 0;
    double max_latency_ns = 0.0;
    int bound_misses = 0;
    int word_mismatches = 0;
};

const char* policy_name(Policy policy) {
    switch (policy) {
    case Policy::Count: return "one-packet";
    case Policy::Backlog: return "backlog";
    case Policy::Cells: return "backlog in cells";
    case Policy::Random: return "random";
    case Policy::Learned: return "learned bytes per cell";
    }
    return "";
}

Sweep sweep(Policy policy, int voqs, bool in_phase, uint32_t from, uint32_t to,
            uint32_t step = 1, pacing::Tracker::Rule rule = {}) {
    Sweep summary;
    for (uint32_t length = from; length <= to; length += step) {
        Traffic traffic = line_rate(policy, length, voqs, in_phase);
        traffic.rule = rule;
        Result result = simulate(traffic);

        // Give a backlog that is still settling four and sixteen times as long
        for (int retry = 0; retry < 2 && !keeps_line_rate(result); ++retry) {
            traffic.packets *= 4;
            result = simulate(traffic);
        }
        if (!keeps_line_rate(result)) {
            if (summary.short_sizes++ == 0)
                summary.first_short = length;
            summary.last_short = length;
        }
        if (result.max_backlog > summary.worst_backlog) {
            summary.worst_backlog = result.max_backlog;
            summary.worst_length = length;
        }
        summary.max_allowance = std::max(summary.max_allowance, result.max_allowance);
        summary.max_backlog_cells = std::max(summary.max_backlog_cells, result.max_backlog_cells);
        summary.max_latency_ns = std::max(summary.max_latency_ns, result.max_latency_ns);
        summary.bound_misses += result.bound_misses;
        summary.word_mismatches += result.word_mismatches;
    }
    printf("    %s grants, %d VOQ%s%s, %u to %u bytes%s: %d sizes short of line rate",
           policy_name(policy), voqs, voqs > 1 ? "s" : "", in_phase ? ", ports in phase" : "",
           from, to, step > 1 ? " in steps" : "", summary.short_sizes);
    if (summary.short_sizes)
        printf(" (%u to %u)", summary.first_short, summary.last_short);
    printf(", largest backlog %ld packets at %u bytes and %ld cells, largest allowance %u, "
           "latency %.1f ns, %d bound misses\n",
           summary.worst_backlog, summary.worst_length, summary.max_backlog_cells,
           summary.max_allowance, summary.max_latency_ns, summary.bound_misses);
    return summary;
}

void check_sweep(const Sweep& summary) {
    CHECK_EQ(summary.short_sizes, 0);
    CHECK_EQ(summary.bound_misses, 0);
    CHECK_EQ(summary.word_mismatches, 0);
    CHECK(summary.max_latency_ns <= pacing::kLimitNs);
}

const std::vector<uint32_t> kSizes = {64, 65, 73, 128, 457, 1518, 1522};

// One line per size, with the share of the offer sent by its end
Sweep size_list(Policy policy, int voqs) {
    Sweep summary;
    printf("    %s grants, %d VOQ%s, ports in phase:\n", policy_name(policy), voqs,
           voqs > 1 ? "s" : "");
    for (uint32_t length : kSizes) {
        Traffic traffic = line_rate(policy, length, voqs, true);
        Result result = simulate(traffic);
        for (int retry = 0; retry < 2 && !keeps_line_rate(result); ++retry) {
            traffic.packets *= 4;
            result = simulate(traffic);
        }
        bool kept = keeps_line_rate(result);
        if (!kept) {
            if (summary.short_sizes++ == 0)
                summary.first_short = length;
            summary.last_short = length;
        }
        summary.max_backlog_cells = std::max(summary.max_backlog_cells, result.max_backlog_cells);
        summary.max_allowance = std::max(summary.max_allowance, result.max_allowance);
        summary.max_latency_ns = std::max(summary.max_latency_ns, result.max_latency_ns);
        summary.bound_misses += result.bound_misses;
        summary.word_mismatches += result.word_mismatches;
        printf("      %4u bytes, %ld packets: %s, %.1f %% of the second half's offer sent, backlog %ld cells, "
               "%.1f packets a grant, %ld grants settled by a header and %ld by the report "
               "word, latency %.1f ns\n",
               length, traffic.packets, kept ? "line rate" : "SHORT",
               100.0 * double(result.released - result.released_half) /
                   double(traffic.packets - traffic.packets / 2),
               result.max_backlog_cells, double(result.released) / double(result.grants),
               result.by_header, result.by_report, result.max_latency_ns);
        fflush(stdout);
    }
    return summary;
}

std::vector<uint32_t> random_lengths(unsigned seed, uint32_t longest) {
    std::mt19937 random(seed);
    std::uniform_int_distribution<uint32_t> length(64, longest);
    std::vector<uint32_t> lengths(4096);
    for (uint32_t& value : lengths)
        value = length(random);
    return lengths;
}

Result random_grants(int voqs, uint32_t longest, double load, pacing::Tracker::Rule rule,
                     bool use_model) {
    Traffic traffic;
    traffic.lengths = random_lengths(3, longest);
    traffic.voqs = voqs;
    traffic.interval_ns = double(64 + longest) / 2 / load;
    traffic.packets = 20000;
    traffic.start_min_ns = 0.0;
    traffic.policy = Policy::Random;
    traffic.use_model = use_model;
    traffic.seed = unsigned(voqs);
    traffic.rule = rule;
    Result result = simulate(traffic);
    printf("    %d VOQ%s, 64 to %u bytes, offer %.1f: %ld grants, %ld packets, latency %.1f ns, "
           "%d bound misses, %d word mismatches\n",
           voqs, voqs > 1 ? "s" : "", longest, load, result.grants, result.released,
           result.max_latency_ns, result.bound_misses, result.word_mismatches);
    return result;
}

}  // namespace

TEST(pacing_backlog_grants_keep_line_rate) {
    check_sweep(sweep(Policy::Backlog, 1, false, 64, 1522));
    check_sweep(sweep(Policy::Cells, 1, true, 64, 1522));
    check_sweep(sweep(Policy::Cells, 8, true, 64, 1522));
}

// Over many VOQs a grant takes few packets, and 64 bytes a cell leaves most
// of a cell of room for each. The grant then settles only at its report word,
// and the room's charge holds the other VOQs' grants back.
TEST(pacing_cells_over_many_voqs_fall_short) {
    for (int voqs : {32, 512}) {
        Sweep summary = size_list(Policy::Cells, voqs);
        CHECK(summary.short_sizes > 0);
        CHECK_EQ(summary.bound_misses, 0);
    }
}

TEST(pacing_learned_grants_keep_line_rate) {
    for (int voqs : {1, 8, 32, 128, 512})
        check_sweep(size_list(Policy::Learned, voqs));
}

// Random lengths of 64 to 1,522 bytes at line rate
Result mixed(Policy policy, int voqs, bool mean) {
    Traffic traffic;
    traffic.policy = policy;
    traffic.lengths = random_lengths(5, 1522);
    traffic.voqs = voqs;
    traffic.in_phase = true;
    double total = 0.0;
    for (uint32_t length : traffic.lengths)
        total += length + 20;
    traffic.interval_ns = total / double(traffic.lengths.size());
    traffic.packets = std::max(8000L, 64L * voqs);
    traffic.learned_mean = mean;
    Result result = simulate(traffic);
    printf("    %s%s grants, %d VOQ%s, mixed sizes: %s, backlog %ld cells, %ld grants settled "
           "by a header and %ld by the report word, latency %.1f ns, %d bound misses\n",
           policy_name(policy), mean ? " (mean)" : "", voqs, voqs > 1 ? "s" : "",
           keeps_line_rate(result) ? "line rate" : "SHORT", result.max_backlog_cells,
           result.by_header, result.by_report, result.max_latency_ns, result.bound_misses);
    return result;
}

// The highest bytes per cell keeps line rate with mixed sizes where 64 bytes
// a cell does, and the mean falls short over 512 VOQs
TEST(pacing_learned_grants_mixed_sizes) {
    for (int voqs : {1, 8, 32, 512}) {
        CHECK(keeps_line_rate(mixed(Policy::Cells, voqs, false)));
        Result result = mixed(Policy::Learned, voqs, false);
        CHECK(keeps_line_rate(result));
        CHECK_EQ(result.bound_misses, 0);
        CHECK(result.max_latency_ns <= pacing::kLimitNs);
    }
    CHECK(!keeps_line_rate(mixed(Policy::Learned, 512, true)));
}

TEST(pacing_learned_grants_sweep) {
    check_sweep(sweep(Policy::Learned, 1, true, 64, 1522));
    check_sweep(sweep(Policy::Learned, 8, true, 64, 1522));
    check_sweep(sweep(Policy::Learned, 32, true, 64, 1522, 3));
    check_sweep(sweep(Policy::Learned, 512, true, 64, 1522, 9));
}

TEST(pacing_one_packet_grants_keep_line_rate) {
    check_sweep(sweep(Policy::Count, 1, false, 900, 1522));
    check_sweep(sweep(Policy::Count, 32, false, 64, 1522));
}

// The same sweep fails when a grant's words are taken from its report word
// alone and a VOQ may have several unsettled grants
TEST(pacing_report_words_alone_fall_behind) {
    pacing::Tracker::Rule rule;
    rule.use_headers = false;
    rule.one_unsettled = false;
    Sweep summary = sweep(Policy::Count, 1, false, 1202, 1522, 20, rule);
    CHECK(summary.short_sizes > 0);
}

// A turn that passes VOQs while F holds every grant back leaves the next
// grant to whichever VOQ the turn has reached. At 65 bytes over eight VOQs
// the backlog then keeps growing at four and sixteen times the length,
// where grants in turn have settled by four times the length.
TEST(pacing_turn_passing_held_voqs_falls_behind) {
    Traffic traffic = line_rate(Policy::Cells, 65, 8, true);
    for (int run = 0; run < 3; ++run) {
        traffic.turn_on_choice = false;
        Result fair = simulate(traffic);
        traffic.turn_on_choice = true;
        Result passed = simulate(traffic);
        printf("    %ld packets: largest backlog %ld packets (%ld in the first half) in turn, "
               "%ld (%ld) with the turn passed at every grant word\n",
               traffic.packets, fair.max_backlog, fair.first_half_backlog, passed.max_backlog,
               passed.first_half_backlog);
        CHECK(!keeps_line_rate(passed));
        if (run > 0)
            CHECK(keeps_line_rate(fair));
        traffic.packets *= 4;
    }
}

// Charging a control word to every grant falls behind at short frames even
// over 32 VOQs
TEST(pacing_per_grant_control_word_falls_behind) {
    pacing::Tracker::Rule rule;
    rule.control_word_each_grant = true;
    Sweep summary = sweep(Policy::Count, 32, false, 64, 80, 1, rule);
    CHECK(summary.short_sizes > 0);
}

TEST(pacing_bound_holds_for_random_grants) {
    for (uint32_t longest : {160u, 1522u}) {
        for (int voqs : {1, 3}) {
            for (double load : {0.3, 1.1}) {
                Result result = random_grants(voqs, longest, load, {}, true);
                CHECK_EQ(result.bound_misses, 0);
                CHECK_EQ(result.word_mismatches, 0);
                CHECK(result.max_latency_ns <= pacing::kLimitNs);
            }
        }
    }
}

// Several unsettled grants to one VOQ, with and without the headers
TEST(pacing_several_unsettled_grants_miss_bound) {
    pacing::Tracker::Rule rule;
    rule.one_unsettled = false;
    for (bool use_headers : {true, false}) {
        rule.use_headers = use_headers;
        Result result = random_grants(1, 1522, 0.9, rule, false);
        CHECK(result.bound_misses > 0);
        CHECK(result.max_latency_ns > pacing::kLimitNs);
    }
}

TEST(pacing_room_kept_until_report_misses_bound) {
    pacing::Tracker::Rule rule;
    rule.pass_room = false;
    CHECK(random_grants(1, 160, 0.3, rule, false).bound_misses > 0);
}

namespace {

// Line rate with learned grants when the fabric learns of each packet a
// fixed delay after it has been queued. A backlog past half the buffer only
// grows in a longer run, so only a growing backlog is run again.
bool keeps_with_delay(uint32_t length, int voqs, double delay_ns, Result& result) {
    Traffic traffic = line_rate(Policy::Learned, length, voqs, true);
    traffic.learn_delay_ns = delay_ns;
    result = simulate(traffic);
    for (int retry = 0; retry < 2 && !keeps_line_rate(result) &&
                        result.max_backlog_cells <= kCells / 2;
         ++retry) {
        traffic.packets *= 4;
        result = simulate(traffic);
    }
    return keeps_line_rate(result);
}

}  // namespace

// The longest learning delay, in whole microseconds, at which learned grants
// keep line rate at every size and VOQ count of the learned runs. The
// specification gives the figure, so a change to it must fail here.
constexpr int kLearningDelayUs = 48;

TEST(pacing_learning_delay) {
    int longest_us = 1000;
    for (int voqs : {1, 8, 32, 128, 512}) {
        for (uint32_t length : kSizes) {
            int low = 0;
            int high = 128;
            Result result;
            REQUIRE(keeps_with_delay(length, voqs, 0.0, result));
            while (high - low > 1) {
                int middle = (low + high) / 2;
                if (keeps_with_delay(length, voqs, middle * 1000.0, result))
                    low = middle;
                else
                    high = middle;
            }
            keeps_with_delay(length, voqs, low * 1000.0, result);
            printf("    %3d VOQ%s, %4u bytes: line rate up to %d us, backlog %ld cells there\n",
                   voqs, voqs > 1 ? "s" : "", length, low, result.max_backlog_cells);
            fflush(stdout);
            longest_us = std::min(longest_us, low);
        }
    }
    printf("    longest learning delay at every size and VOQ count: %d us\n", longest_us);
    CHECK_EQ(longest_us, kLearningDelayUs);
}
