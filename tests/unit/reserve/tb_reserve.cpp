// Reservation arithmetic against the reference model

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <stdexcept>
#include <string>
#include <vector>

#include "Vreserve_top.h"
#include "oxted_ref.h"
#include "verilated.h"

namespace {

constexpr int kGroups = 32;
constexpr int kCells = 2560;
constexpr int kBufferFull = 7;
constexpr int kVoqLimit = 8;
constexpr int kPortLimit = 9;
constexpr int kSharedLimit = 13;

struct Packet {
    int voq = 0;
    int port = 0;
    int cells = 0;
    int length = 0;
    uint32_t seed = 0;
    bool bad = false;
    bool freed = false;
    std::vector<int> cell_list;
};

struct Request {
    bool active = false;
    bool issued = false;
    int voq = 0;
    int port = 0;
    int length = 0;
    uint32_t seed = 0;
    bool done = false;  // directed requests keep their answer here
    bool accept = false;
    int cause = 0;
};

enum class OpKind { Admit, Free, Reserve };

struct Op {
    OpKind kind = OpKind::Admit;
    int lane = 0;
    int packet = -1;
    int group = 0;
    int value = 0;
    uint64_t issued = 0;
};

// Random traffic settings of one phase
struct Traffic {
    double admit = 0.0;     // chance per idle lane and cycle
    double release = 0.0;  // chance per cycle of a free
    double reserve = 0.0;  // chance per cycle of a RESERVE write
    double ecc = 0.1;      // share of frees that are ecc drops
    double big = 0.3;      // share of 24-cell frames
    int destinations = 128;
    int reserve_sum = kCells;
};

template <typename Wide>
int field(const Wide& wide, int lsb, int width) {
    uint64_t low = wide[lsb / 32];
    uint64_t high = (lsb / 32 + 1) < int(sizeof(wide) / 4) ? wide[lsb / 32 + 1] : 0;
    return int(((high << 32 | low) >> (lsb % 32)) & ((1u << width) - 1));
}

int cells_of(int length) {
    return (length + 63) / 64;
}

int factor_code(int value) {
    return (value >> 12) & 15;
}

class Bench {
public:
    explicit Bench(uint64_t seed) : rng_(seed) {
        if (const char* trace = std::getenv("RESERVE_TRACE"))
            std::sscanf(trace, "%llu,%llu", (unsigned long long*)&trace_from_,
                        (unsigned long long*)&trace_to_);
        top_ = std::make_unique<Vreserve_top>();
        new_model();
        cell_owner_.assign(kCells, -1);
    }

    // Checks and results

    void check(bool condition, const std::string& what) {
        if (condition) {
            passed_++;
            return;
        }
        failed_++;
        std::string kind = what.substr(0, what.find_first_of("0123456789:("));
        failure_kinds_[kind]++;
        if (failed_ <= 30)
            std::printf("FAIL cycle %llu: %s\n", (unsigned long long)cycle_, what.c_str());
    }

    void failure_summary() const {
        for (const auto& entry : failure_kinds_)
            std::printf("reserve: %d failures of kind \"%s\"\n", entry.second, entry.first.c_str());
    }

    int passed() const { return passed_; }
    int failed() const { return failed_; }

    // Resets

    void full_reset() {
        top_->rst = 1;
        top_->cfg_rst = 1;
        clear_traffic();
        for (int i = 0; i < 4; i++)
            step();
        top_->cfg_rst = 0;
        top_->rst = 0;
        new_model();
        reserve_copy_.fill(0);
        voq_limit_.fill(kCells);
        for (int port = 0; port < 8; port++)
            set_port_limit(port, kCells);
        wait_ready();
    }

    // Requests that are waiting keep asking through the reset, so that
    // the first cycle after it can carry an access.
    void core_reset(int hold) {
        top_->rst = 1;
        clear_traffic();
        model_->core_reset();
        for (int i = 0; i < hold; i++)
            step();
        top_->rst = 0;
        resets_++;
    }

    void wait_ready() {
        for (int i = 0; i < 6000 && !top_->init_done; i++)
            step();
        check(top_->init_done, "initialization ends");
        run(4);
        compare_state();
        compare_exempt();
    }

    // Configuration

    void set_voq_limit(int voq, int cells) {
        top_->voq_limit_wr = 1;
        top_->voq_limit_addr = voq;
        top_->voq_limit_wdata = cells;
        step();
        top_->voq_limit_wr = 0;
        model_->config().voq_limit[voq] = cells;
        voq_limit_[voq] = cells;
    }

    void set_port_limit(int port, int cells) {
        port_limit_[port] = cells;
        model_->config().port_limit[port] = cells;
        std::array<uint32_t, 3> words{};
        for (int p = 0; p < 8; p++)
            for (int bit = 0; bit < 12; bit++)
                if ((port_limit_[p] >> bit) & 1)
                    words[(12 * p + bit) / 32] |= 1u << ((12 * p + bit) % 32);
        for (int w = 0; w < 3; w++)
            top_->port_limit[w] = words[w];
    }

    // A RESERVE write, waiting until the cell manager takes it
    void reserve(int group, int cells, int code) {
        reserve_request_ = true;
        reserve_group_ = group;
        reserve_value_ = (code << 12) | cells;
        for (int i = 0; i < 200 && reserve_request_; i++)
            step();
        check(!reserve_request_, "RESERVE write taken");
        run(8);
    }

    int reserve_sum() const {
        int sum = 0;
        for (int value : reserve_copy_)
            sum += value & 0xFFF;
        return sum;
    }

    // Directed admission on the lane of the port; returns the cause, 0 when
    // admitted, and leaves the frame's cells taken
    int admit(int port, int voq, int cells) {
        int lane = port / 4;
        Request& request = request_[lane];
        for (int i = 0; i < 200 && request.active; i++)
            step();
        request = Request();
        request.active = true;
        request.voq = voq;
        request.port = port;
        request.length = length_of(cells);
        request.seed = uint32_t(rng_());
        for (int i = 0; i < 200 && !request.done; i++)
            step();
        check(request.done, "directed admission answered");
        int cause = request.accept ? 0 : request.cause;
        request.active = false;
        settle();
        return cause;
    }

    // Directed free of the oldest packet of a VOQ
    void release(int voq, bool bad = false) {
        if (voq_packets_[voq].empty()) {
            check(false, "directed free of VOQ " + std::to_string(voq) + " with no packet");
            return;
        }
        release_voq_ = voq;
        release_bad_ = bad;
        for (int i = 0; i < 200 && release_voq_ >= 0; i++)
            step();
        check(release_voq_ < 0, "directed free taken");
        settle();
    }

    // Admit frames of a group until `cells` more cells are held or a
    // frame is refused; returns the cells taken
    int fill(int port, int voq, int cells) {
        int taken = 0;
        while (taken < cells) {
            int size = std::min(24, cells - taken);
            if (admit(port, voq, size) != 0)
                break;
            taken += size;
        }
        return taken;
    }

    // Let every operation, cell take and free walk finish
    void settle() {
        for (int i = 0; i < 400; i++) {
            step();
            if (ops_.empty() && !reserve_request_ && release_voq_ < 0 && !lanes_busy() &&
                !top_->free_valid && i > 80)
                break;
        }
    }

    void run(int cycles) {
        for (int i = 0; i < cycles; i++)
            step();
    }

    void random_phase(const Traffic& traffic, int cycles) {
        traffic_ = traffic;
        random_ = true;
        run(cycles);
        random_ = false;
        for (Request& request : request_)
            if (!request.issued)
                request.active = false;
        settle();
    }

    // Random core reset in mid-traffic
    void random_reset_phase(const Traffic& traffic, int rounds) {
        for (int round = 0; round < rounds; round++) {
            traffic_ = traffic;
            random_ = true;
            run(300 + int(rng_() % 1500));
            core_reset(2 + int(rng_() % 6));
            wait_for_init();
        }
        random_ = false;
        for (Request& request : request_)
            if (!request.issued)
                request.active = false;
        settle();
    }

    // Host reads of GROUP_CELLS while nothing changes the counts
    void read_groups() {
        for (int group = 0; group < kGroups; group++) {
            top_->group_read_group = group;
            run(2);
            check(int(top_->group_read_cells) == model_->group_cells(group),
                  "GROUP_CELLS " + std::to_string(group) + " reads " +
                      std::to_string(top_->group_read_cells) + ", model " +
                      std::to_string(model_->group_cells(group)));
        }
    }

    int free_cells() const { return model_->free_cells(); }
    int group_cells(int group) const { return model_->group_cells(group); }
    int reserved_unused() const { return model_->reserved_unused(); }
    int shared_used() const { return model_->shared_used(); }
    int shared_free() const { return model_->shared_free(); }
    int rtl_free_count() const { return top_->free_count; }
    int rtl_shared_free() const { return top_->shared_free; }
    int packets_of(int voq) const { return int(voq_packets_[voq].size()); }

    void report(const char* name) {
        std::printf("reserve: %s: %llu cycles, %d decisions (%d admitted, %d buffer_full, "
                    "%d shared_limit, %d voq_limit, %d port_limit), %d frees, %d RESERVE, "
                    "%d resets, %d checks passed, %d failed\n",
                    name, (unsigned long long)cycle_, decisions_, causes_[0],
                    causes_[kBufferFull], causes_[kSharedLimit], causes_[kVoqLimit],
                    causes_[kPortLimit], frees_, reserves_, resets_, passed_, failed_);
        std::fflush(stdout);
    }

    int decisions() const { return decisions_; }
    int cause_count(int cause) const { return causes_[cause]; }
    int shared_admissions() const { return shared_admissions_; }
    int above_reservation() const { return above_reservation_; }
    int short_of_reservation() const { return short_of_reservation_; }

private:
    std::unique_ptr<Vreserve_top> top_;
    std::unique_ptr<oxted::Model> model_;
    std::mt19937_64 rng_;
    uint64_t cycle_ = 0;
    int passed_ = 0;
    int failed_ = 0;
    std::map<std::string, int> failure_kinds_;

    std::deque<Packet> packets_;
    int first_packet_ = 0;  // id of packets_.front()
    std::array<std::deque<int>, 512> voq_packets_;
    std::array<std::deque<int>, 2> owed_;  // packets with cells still to take
    std::array<int, 2> last_cell_{{-1, -1}};
    std::array<Request, 2> request_;
    std::deque<Op> ops_;
    std::vector<int> cell_owner_;

    std::array<int, kGroups> reserve_copy_{};
    std::array<int, 512> voq_limit_{};
    std::array<int, 8> port_limit_{};

    bool reserve_request_ = false;
    int reserve_group_ = 0;
    int reserve_value_ = 0;
    int release_voq_ = -1;
    bool release_bad_ = false;
    int free_packet_ = -1;
    uint64_t check_at_ = 0;
    uint64_t exempt_at_ = 0;
    uint64_t trace_from_ = 1, trace_to_ = 0;
    uint64_t last_issue_ = 0;
    int gseq_ = 0;

    bool random_ = false;
    Traffic traffic_;

    int decisions_ = 0;
    std::array<int, 16> causes_{};
    int frees_ = 0;
    int reserves_ = 0;
    int resets_ = 0;
    int shared_admissions_ = 0;
    int above_reservation_ = 0;
    int short_of_reservation_ = 0;

    Packet& packet(int id) { return packets_[id - first_packet_]; }

    void new_model() {
        oxted::Config config;
        config.port_enable = 0xFF;
        for (int port = 0; port < 8; port++) {
            config.pcp_map[port] = 0xE4;  // PCP 0 to 3 give classes 0 to 3
            for (int destination = 0; destination < 128; destination++)
                config.vlan[port][destination + 1] = uint8_t(0x80 | destination);
        }
        model_ = std::make_unique<oxted::Model>(config);
    }

    int length_of(int cells) {
        int low = cells == 1 ? 64 : 64 * (cells - 1) + 1;
        int high = std::min(1522, 64 * cells);
        return low + int(rng_() % uint64_t(high - low + 1));
    }

    bool lanes_busy() const {
        return request_[0].active || request_[1].active || !owed_[0].empty() ||
               !owed_[1].empty();
    }

    void clear_traffic() {
        for (auto& list : voq_packets_)
            list.clear();
        for (int lane = 0; lane < 2; lane++) {
            owed_[lane].clear();
            last_cell_[lane] = -1;
            request_[lane].issued = false;
        }
        ops_.clear();
        packets_.clear();
        first_packet_ = 0;
        cell_owner_.assign(kCells, -1);
        reserve_request_ = false;
        release_voq_ = -1;
        free_packet_ = -1;
        check_at_ = 0;
        exempt_at_ = 0;
        top_->free_valid = 0;
        top_->reserve_valid = 0;
        top_->alloc_take = 0;
        top_->chain_wr = 0;
    }

    void wait_for_init() {
        for (int i = 0; i < 6000 && !top_->init_done; i++)
            step();
        check(top_->init_done, "initialization ends after a core reset");
    }

    // One clock cycle: drive, sample the handshakes, clock, then act on
    // what the edge produced
    void step() {
        drive();
        top_->clk = 0;
        top_->eval();
        handshakes();
        top_->clk = 1;
        top_->eval();
        cycle_++;
        observe();
        plan();
    }

    void drive() {
        top_->adm_valid = 0;
        for (int lane = 0; lane < 2; lane++) {
            const Request& request = request_[lane];
            if (!request.active || request.issued || top_->rst)
                continue;
            top_->adm_valid |= 1 << lane;
            int shift = 9 * lane;
            top_->adm_voq = (top_->adm_voq & ~(0x1FFu << shift)) | uint32_t(request.voq) << shift;
            top_->adm_port = (top_->adm_port & ~(7u << (3 * lane))) | uint32_t(request.port) << (3 * lane);
            top_->adm_cells = (top_->adm_cells & ~(0x1Fu << (5 * lane))) |
                              uint32_t(cells_of(request.length)) << (5 * lane);
        }

        top_->reserve_valid = reserve_request_ && !top_->rst;
        top_->reserve_group = reserve_group_;
        top_->reserve_value = reserve_value_;

        top_->free_valid = 0;
        if (release_voq_ >= 0 && !top_->rst) {
            const Packet& head = packet(voq_packets_[release_voq_].front());
            top_->free_valid = 1;
            top_->free_head = head.cell_list.front();
            top_->free_cells = head.cells;
            top_->free_voq = head.voq;
            top_->free_port = head.port;
        }
    }

    void handshakes() {
        int issued = 0;
        if (top_->reserve_valid && top_->reserve_take) {
            Op op;
            op.kind = OpKind::Reserve;
            op.group = reserve_group_;
            op.value = reserve_value_;
            op.issued = cycle_;
            ops_.push_back(op);
            reserve_request_ = false;
            issued++;
        }
        for (int lane = 0; lane < 2; lane++) {
            if (!((top_->adm_valid >> lane) & 1) || !((top_->adm_ready >> lane) & 1))
                continue;
            Op op;
            op.kind = OpKind::Admit;
            op.lane = lane;
            op.issued = cycle_;
            ops_.push_back(op);
            request_[lane].issued = true;
            issued++;
        }
        if (top_->free_valid && top_->free_ready) {
            Op op;
            op.kind = OpKind::Free;
            op.packet = voq_packets_[release_voq_].front();
            op.issued = cycle_;
            packet(op.packet).bad = release_bad_;
            voq_packets_[release_voq_].pop_front();
            ops_.push_back(op);
            release_voq_ = -1;
            issued++;
        }
        if (issued > 1)
            check(false, "more than one operation taken in a cycle");
        if (issued > 0) {
            if (last_issue_ != 0 && cycle_ - last_issue_ < 2)
                check(false, "operations taken in consecutive cycles");
            last_issue_ = cycle_;
        }
    }

    void observe() {
        if (top_->rst)
            return;

        // Compare the state a cycle after the model took an operation
        if (check_at_ != 0 && cycle_ == check_at_) {
            compare_state();
            check_at_ = 0;
        }

        // port_exempt is registered once more than the totals
        if (exempt_at_ != 0 && cycle_ == exempt_at_) {
            compare_exempt();
            exempt_at_ = 0;
        }

        if (trace_from_ <= cycle_ && cycle_ <= trace_to_ &&
            (top_->probe_adm_done || top_->probe_free_taken || top_->probe_reserve))
            std::printf("trace %llu: adm %d/%d port %d voq %d free %d reserve %d group %d "
                        "value 0x%04x, group 0 holds %d\n",
                        (unsigned long long)cycle_, top_->probe_adm_done, top_->probe_adm_accept,
                        top_->probe_adm_port, top_->probe_adm_voq, top_->probe_free_taken,
                        top_->probe_reserve, top_->probe_reserve_group, top_->probe_reserve_value,
                        field(top_->state_group_count, 0, 12));

        int probes = top_->probe_adm_done + top_->probe_free_taken + top_->probe_reserve;
        if (probes > 1)
            check(false, "more than one probe in a cycle");
        if (top_->probe_reserve)
            apply_reserve();
        if (top_->probe_adm_done)
            decision();
        if (top_->probe_free_taken)
            free_taken();
        if (!ops_.empty() && cycle_ > ops_.front().issued + 8) {
            check(false, "operation taken but never probed");
            ops_.pop_front();
        }

        take_cells();
    }

    void apply_reserve() {
        if (ops_.empty() || ops_.front().kind != OpKind::Reserve) {
            check(false, "RESERVE probe with no RESERVE write taken");
            return;
        }
        Op op = ops_.front();
        ops_.pop_front();
        check(top_->probe_reserve_group == op.group && top_->probe_reserve_value == op.value,
              "RESERVE probe names the write taken");
        model_->reserve(op.group, op.value & 0xFFF, factor_code(op.value));
        reserve_copy_[op.group] = op.value;
        reserves_++;
        check_at_ = cycle_ + 1;
        exempt_at_ = cycle_ + 2;
    }

    void decision() {
        if (ops_.empty() || ops_.front().kind != OpKind::Admit) {
            check(false, "admission probe with no admission waiting");
            return;
        }
        Op op = ops_.front();
        ops_.pop_front();
        Request& request = request_[op.lane];
        int lane = op.lane;

        // Model decision
        int group = 4 * request.port + (request.voq & 3);
        int held = model_->group_cells(group);
        int reservation = reserve_copy_[group] & 0xFFF;
        std::vector<uint8_t> frame = oxted::case_frame(request.port, true, (request.voq >> 2) + 1,
                                                       request.voq & 3, request.length,
                                                       request.seed);
        oxted::Admission expected = model_->offer(request.port, frame);
        int expected_cause = expected.admitted ? 0 : expected.cause;
        check(expected.voq == request.voq, "model classifies to VOQ " + std::to_string(request.voq));

        bool accept = top_->probe_adm_accept;
        int cause = accept ? 0 : top_->probe_adm_cause;
        bool lane_done = (top_->adm_done >> lane) & 1;
        bool lane_accept = (top_->adm_accept >> lane) & 1;
        int lane_cause = (top_->adm_cause >> (4 * lane)) & 15;
        char text[256];
        std::snprintf(text, sizeof text,
                      "decision port %d VOQ %d cells %d group %d (o %d, R %d, code %d, free %d, "
                      "U %d, Fs %d): RTL %d/%d, model %d/%d",
                      request.port, request.voq, cells_of(request.length), group, held,
                      reservation, factor_code(reserve_copy_[group]), model_->free_cells(),
                      model_->reserved_unused(), model_->shared_free(), accept, cause,
                      expected.admitted, expected_cause);
        check(accept == expected.admitted && cause == expected_cause, text);
        check(lane_done && lane_accept == accept && (accept || lane_cause == cause),
              "lane " + std::to_string(lane) + " answer matches the probe");
        check(top_->probe_adm_port == request.port && top_->probe_adm_voq == request.voq,
              "probe port and VOQ");

        decisions_++;
        causes_[expected_cause & 15]++;
        if (expected.admitted) {
            int cells = cells_of(request.length);
            if (held + cells > reservation)
                shared_admissions_++;
            if (held >= reservation && reservation > 0)
                above_reservation_++;
            if (held < reservation && held + cells > reservation)
                short_of_reservation_++;

            Packet entry;
            entry.voq = request.voq;
            entry.port = request.port;
            entry.cells = cells;
            entry.length = request.length;
            entry.seed = request.seed;
            packets_.push_back(entry);
            int id = first_packet_ + int(packets_.size()) - 1;
            owed_[lane].push_back(id);
            voq_packets_[request.voq].push_back(id);
        }

        request.issued = false;
        request.done = true;
        request.accept = accept;
        request.cause = cause;
        if (random_)
            request.active = false;
        check_at_ = cycle_ + 1;
        exempt_at_ = cycle_ + 2;
    }

    void free_taken() {
        if (ops_.empty() || ops_.front().kind != OpKind::Free) {
            check(false, "free probe with no free waiting");
            return;
        }
        Op op = ops_.front();
        ops_.pop_front();
        Packet& freed = packet(op.packet);

        // Release the packet in the model with a grant of its own length
        oxted::GrantResult result = model_->grant(freed.voq, uint32_t(freed.length), gseq_);
        gseq_ = (gseq_ + 1) & 7;
        check(result.packets == 1 && int(result.released) == freed.length,
              "model releases the freed packet of VOQ " + std::to_string(freed.voq));
        model_->output().clear();
        uint16_t sequence = uint16_t(model_->next_link_seq() - 1);
        if (freed.bad)
            model_->mark_bad(sequence);
        model_->free_sent(sequence);

        for (int cell : freed.cell_list)
            cell_owner_[cell] = -1;
        freed.cell_list.clear();
        freed.freed = true;
        frees_++;
        check_at_ = cycle_ + 1;
        exempt_at_ = cycle_ + 2;

        // Drop finished packets from the front of the store
        while (!packets_.empty() && packets_.front().freed) {
            packets_.pop_front();
            first_packet_++;
        }
    }

    // Each lane takes a cell in its own write slot and chains it to the
    // frame's previous cell
    void take_cells() {
        top_->alloc_take = 0;
        top_->chain_wr = 0;
        for (int lane = 0; lane < 2; lane++) {
            if (owed_[lane].empty() || int(top_->wr_slot) != lane)
                continue;
            if (!((top_->alloc_valid >> lane) & 1))
                continue;
            if (random_ && rng_() % 4 == 0)
                continue;
            Packet& frame = packet(owed_[lane].front());
            int cell = (top_->alloc_cell >> (12 * lane)) & 0xFFF;
            if (cell >= kCells || cell_owner_[cell] >= 0) {
                check(false, "cell " + std::to_string(cell) + " offered while in use");
            } else {
                cell_owner_[cell] = owed_[lane].front();
            }
            top_->alloc_take |= 1 << lane;
            if (!frame.cell_list.empty()) {
                top_->chain_wr |= 1 << lane;
                top_->chain_from = (top_->chain_from & ~(0xFFFu << (12 * lane))) |
                                   uint32_t(frame.cell_list.back()) << (12 * lane);
                top_->chain_to = (top_->chain_to & ~(0xFFFu << (12 * lane))) |
                                 uint32_t(cell) << (12 * lane);
            }
            frame.cell_list.push_back(cell);
            if (int(frame.cell_list.size()) == frame.cells)
                owed_[lane].pop_front();
        }
    }

    // Random requests for the next cycle
    void plan() {
        if (!random_ || top_->rst)
            return;
        std::uniform_real_distribution<double> chance(0.0, 1.0);

        for (int lane = 0; lane < 2; lane++) {
            Request& request = request_[lane];
            if (request.active || chance(rng_) >= traffic_.admit)
                continue;
            request = Request();
            request.active = true;
            request.port = 4 * lane + int(rng_() % 4);
            int destination = int(rng_() % uint64_t(traffic_.destinations));
            request.voq = 4 * destination + int(rng_() % 4);
            int cells = chance(rng_) < traffic_.big ? 24 : 1 + int(rng_() % 24);
            request.length = length_of(cells);
            request.seed = uint32_t(rng_());
        }

        if (release_voq_ < 0 && chance(rng_) < traffic_.release) {
            int voq = int(rng_() % 512);
            for (int tries = 0; tries < 512; tries++, voq = (voq + 1) % 512) {
                if (voq_packets_[voq].empty())
                    continue;
                const Packet& head = packet(voq_packets_[voq].front());
                if (int(head.cell_list.size()) != head.cells)
                    continue;
                release_voq_ = voq;
                release_bad_ = chance(rng_) < traffic_.ecc;
                break;
            }
        }

        if (!reserve_request_ && top_->init_done && chance(rng_) < traffic_.reserve) {
            int group = int(rng_() % kGroups);
            int others = reserve_sum() - (reserve_copy_[group] & 0xFFF);
            int room = std::max(0, traffic_.reserve_sum - others);
            int cells;
            switch (rng_() % 10) {
            case 0: case 1: case 2: cells = 0; break;
            case 3: case 4: case 5: cells = int(rng_() % 49); break;
            case 6: case 7: case 8: cells = int(rng_() % 200); break;
            default: cells = int(rng_() % (uint64_t(room) + 1)); break;
            }
            cells = std::min(cells, room);
            int code = int(rng_() % 16);

            // the host block refuses what would leave the pool below the XON level
            model_->config().pause_free_xon = uint16_t(kCells - traffic_.reserve_sum);
            if (oxted::reserve_allowed(model_->config(), group, cells, code, true)) {
                reserve_request_ = true;
                reserve_group_ = group;
                reserve_value_ = (code << 12) | cells;
            }
        }
    }

    // Counts, totals and identities against the model
    void compare_state() {
        char text[256];
        bool match = true;
        int free = model_->free_cells();
        int sum_o = 0, recomputed_u = 0, recomputed_s = 0;

        if (int(top_->free_count) != free) {
            std::snprintf(text, sizeof text, "free_count %d, model %d", top_->free_count, free);
            check(false, text);
            match = false;
        }
        for (int group = 0; group < kGroups; group++) {
            int count = field(top_->state_group_count, 12 * group, 12);
            int copy = field(top_->state_group_reserve, 16 * group, 16);
            int expected = model_->group_cells(group);
            if (count != expected || copy != reserve_copy_[group]) {
                std::snprintf(text, sizeof text, "group %d: o %d R 0x%04x, model o %d R 0x%04x",
                              group, count, copy, expected, reserve_copy_[group]);
                check(false, text);
                match = false;
            }
            sum_o += count;
            recomputed_u += std::max(0, (copy & 0xFFF) - count);
            recomputed_s += std::max(0, count - (copy & 0xFFF));
        }

        int u = top_->state_reserved_unused;
        int s = top_->state_shared_used;
        int fs = top_->state_shared_free;
        if (u != model_->reserved_unused() || s != model_->shared_used() ||
            fs != model_->shared_free() || int(top_->shared_free) != fs) {
            std::snprintf(text, sizeof text, "U %d S %d Fs %d (port %d), model U %d S %d Fs %d", u,
                          s, fs, top_->shared_free, model_->reserved_unused(),
                          model_->shared_used(), model_->shared_free());
            check(false, text);
            match = false;
        }
        if (u != recomputed_u || s != recomputed_s) {
            std::snprintf(text, sizeof text, "U %d S %d, from the counts %d and %d", u, s,
                          recomputed_u, recomputed_s);
            check(false, text);
            match = false;
        }
        int rtl_free = top_->free_count;
        if (sum_o != kCells - rtl_free || rtl_free != fs + std::min(u, rtl_free)) {
            std::snprintf(text, sizeof text, "identities: sum o %d, free %d, Fs %d, U %d", sum_o,
                          rtl_free, fs, u);
            check(false, text);
            match = false;
        }

        if (match)
            check(true, "");
    }

    void compare_exempt() {
        int exempt = 0;
        for (int port = 0; port < 8; port++)
            exempt |= int(model_->port_exempt(port)) << port;
        char text[64];
        std::snprintf(text, sizeof text, "port_exempt 0x%02x, expected 0x%02x", top_->port_exempt,
                      exempt);
        check(int(top_->port_exempt) == exempt, text);
    }
};

// Directed cases, each from a fresh core with every reservation at zero

void clear_reservations(Bench& bench) {
    bench.full_reset();
}

void expect_cause(Bench& bench, int got, int want, const char* what) {
    bench.check(got == want, std::string(what) + ": cause " + std::to_string(got) + ", expected " +
                                 std::to_string(want));
}

// VOQ of a destination and class; port p and class c make group 4p + c
constexpr int voq(int destination, int cls) {
    return 4 * destination + cls;
}

void case_count_at_reservation(Bench& bench) {
    clear_reservations(bench);
    bench.reserve(0, 48, 1);  // a = 1/64

    expect_cause(bench, bench.admit(0, voq(1, 0), 24), 0, "first frame inside R");
    expect_cause(bench, bench.admit(0, voq(1, 0), 24), 0, "frame up to o = R");
    bench.check(bench.group_cells(0) == 48 && bench.reserved_unused() == 0,
                "o(0) = R(0) = 48 and U = 0");

    // fill group 1 until Fs = 640, so group 0 may hold 10 shared cells
    int room = bench.free_cells() - 640;
    bench.fill(0, voq(2, 1), room);
    bench.check(bench.shared_free() == 640, "Fs = 640 after the fill, got " +
                                                std::to_string(bench.shared_free()));

    expect_cause(bench, bench.admit(0, voq(1, 0), 11), kSharedLimit, "11 shared at o = R");
    expect_cause(bench, bench.admit(0, voq(1, 0), 10), 0, "10 shared at o = R, 640 <= 640");
    expect_cause(bench, bench.admit(0, voq(1, 0), 1), kSharedLimit, "one more over 630 / 64");
    bench.check(bench.shared_used() == room + 10, "S counts group 1 and 10 of group 0");

    // the pool check takes exactly Fs
    bench.reserve(0, 48, 0);
    bench.fill(1, voq(3, 2), bench.shared_free() - 5);
    bench.check(bench.shared_free() == 5, "Fs = 5");
    expect_cause(bench, bench.admit(1, voq(3, 2), 6), kBufferFull, "6 shared cells with Fs = 5");
    expect_cause(bench, bench.admit(0, voq(1, 0), 5), 0, "5 shared cells with Fs = 5");
    bench.report("o(g) = R(g) and a = 1/64");
}

void case_review_22(Bench& bench) {
    clear_reservations(bench);
    bench.fill(1, voq(5, 1), kCells - 10);
    bench.check(bench.free_cells() == 10, "10 cells free");
    bench.reserve(0, 100, 0);
    bench.check(bench.reserved_unused() == 100 && bench.shared_free() == 0,
                "U = 100, Fs reads 0 with 10 free");
    expect_cause(bench, bench.admit(0, voq(6, 0), 24), kBufferFull,
                 "24-cell frame inside R with 10 free");
    bench.check(bench.free_cells() == 10 && bench.rtl_free_count() == 10, "FREE_CELLS stays 10");
    expect_cause(bench, bench.admit(2, voq(6, 0), 1), kBufferFull, "shared frame with Fs = 0");
    expect_cause(bench, bench.admit(0, voq(6, 0), 10), 0, "10 cells inside R with 10 free");
    bench.check(bench.free_cells() == 0 && bench.group_cells(0) == 10, "buffer full, o(0) = 10");

    // frees bring free back up to U, then shared frames pass again
    bench.release(voq(5, 1));
    bench.check(bench.free_cells() == 24 && bench.shared_free() == 0, "free 24 below U = 90");
    expect_cause(bench, bench.admit(2, voq(6, 0), 1), kBufferFull, "shared frame below U");
    while (bench.packets_of(voq(5, 1)) > 0 && bench.free_cells() < bench.reserved_unused() + 24)
        bench.release(voq(5, 1), bench.packets_of(voq(5, 1)) % 2 == 0);
    expect_cause(bench, bench.admit(2, voq(6, 0), 24), 0, "shared frame once free >= U + 24");
    bench.report("raised reservation with few cells free");
}

void case_sum(Bench& bench, int per_group) {
    clear_reservations(bench);
    for (int group = 0; group < kGroups; group++)
        bench.reserve(group, per_group, 7);
    bench.check(bench.reserved_unused() == kGroups * per_group, "U is the sum of reservations");

    // fill every group to its reservation, then one frame over it
    for (int group = 0; group < kGroups; group++) {
        int port = group / 4;
        bench.check(bench.fill(port, voq(group % 16, group % 4), per_group) == per_group,
                    "group " + std::to_string(group) + " fills its reservation");
    }
    int free = bench.free_cells();
    int over = bench.admit(3, voq(9, 2), 24);
    expect_cause(bench, over, free - bench.reserved_unused() >= 24 ? 0 : kBufferFull,
                 "frame above the reservation");
    bench.core_reset(3);
    bench.wait_ready();
    bench.check(bench.reserved_unused() == kGroups * per_group && bench.shared_used() == 0,
                "U is the sum again after a core reset");
    bench.read_groups();
    bench.report(per_group == 80 ? "reservations summing to 2,560" : "reservations summing to 1,216");
}

void case_factor_64(Bench& bench) {
    clear_reservations(bench);
    bench.reserve(4, 0, 13);  // a = 64
    int held = bench.fill(1, voq(2, 0), 127);
    bench.check(held == 127, "group 4 holds 127 cells");
    bench.fill(2, voq(3, 3), bench.free_cells() - 2);
    bench.check(bench.shared_free() == 2, "Fs = 2");
    expect_cause(bench, bench.admit(1, voq(2, 0), 2), kSharedLimit, "129 > 64 x 2");
    expect_cause(bench, bench.admit(1, voq(2, 0), 1), 0, "128 <= 64 x 2");
    for (int code : {0, 14, 15}) {
        bench.release(voq(3, 3));
        bench.reserve(4, 0, code);
        bench.fill(2, voq(3, 3), bench.free_cells() - 1);
        expect_cause(bench, bench.admit(1, voq(2, 0), 1), 0, "unlimited factor");
    }
    bench.report("a = 64 and unlimited codes");
}

void case_lowered(Bench& bench) {
    clear_reservations(bench);
    bench.reserve(8, 100, 1);
    bench.fill(2, voq(4, 0), 96);
    bench.check(bench.shared_used() == 0, "S = 0 inside R");
    bench.reserve(8, 10, 1);
    bench.check(bench.shared_used() == 86 && bench.reserved_unused() == 0, "lowered R: S = 86");
    expect_cause(bench, bench.admit(2, voq(4, 0), 1), kSharedLimit, "over its threshold");
    bench.reserve(8, 10, 8);
    expect_cause(bench, bench.admit(2, voq(4, 0), 24), 0, "a = 2 lets it in");
    // partly reserved frame: 5 reserved and 19 shared
    bench.reserve(12, 5, 7);
    expect_cause(bench, bench.admit(3, voq(7, 0), 24), 0, "frame partly in R");
    bench.check(bench.group_cells(12) == 24 && bench.reserved_unused() == 0, "o(12) = 24");
    bench.report("lowered and partly used reservations");
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    uint64_t seed = 1;
    int scale = 1;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        if (arg.rfind("--seed=", 0) == 0)
            seed = std::stoull(arg.substr(7));
        else if (arg.rfind("--scale=", 0) == 0)
            scale = std::stoi(arg.substr(8));
    }

    Bench bench(seed);
    try {
        // Directed edges
        bench.full_reset();
        case_count_at_reservation(bench);
        case_review_22(bench);
        case_sum(bench, 80);
        case_sum(bench, 38);
        case_factor_64(bench);
        case_lowered(bench);

        // Random traffic
        bench.full_reset();
        for (int voq = 0; voq < 64; voq += 5)
            bench.set_voq_limit(voq, 30 + voq % 40);
        bench.set_port_limit(3, 200);
        bench.set_port_limit(6, 120);

        // The walker returns a cell every other cycle, so frees carry about
        // half a cell per cycle and admissions are set around that.
        Traffic filling;
        filling.admit = 0.04;
        filling.release = 0.3;
        filling.reserve = 0.003;
        filling.destinations = 16;
        Traffic balanced = filling;
        balanced.admit = 0.015;
        balanced.release = 0.6;
        balanced.destinations = 128;
        Traffic draining = balanced;
        draining.admit = 0.005;
        draining.release = 0.9;
        Traffic narrow = filling;
        narrow.admit = 0.02;
        narrow.reserve_sum = 1216;
        narrow.destinations = 4;

        for (int round = 0; round < 4 * scale; round++) {
            bench.random_phase(filling, 15000);
            bench.random_phase(balanced, 15000);
            bench.random_phase(narrow, 15000);
            bench.random_phase(draining, 10000);
        }
        bench.report("random traffic");
        bench.random_reset_phase(balanced, 6 * scale);
        bench.report("core resets in mid-traffic");
        bench.read_groups();

        // The random run must reach the cases it is there for
        bench.check(bench.cause_count(kSharedLimit) > 20, "random run reaches shared_limit");
        bench.check(bench.cause_count(kBufferFull) > 20, "random run reaches buffer_full");
        bench.check(bench.cause_count(kVoqLimit) > 5, "random run reaches voq_limit");
        bench.check(bench.cause_count(kPortLimit) > 5, "random run reaches port_limit");
        bench.check(bench.above_reservation() > 20, "random run admits above a reservation");
        bench.check(bench.short_of_reservation() > 20, "random run admits across a reservation");
    } catch (const std::exception& error) {
        bench.check(false, std::string("exception: ") + error.what());
    }

    bench.report("end");
    bench.failure_summary();
    std::printf("%d passed, %d failed\n", bench.passed(), bench.failed());
    return bench.failed() == 0 ? 0 : 1;
}
