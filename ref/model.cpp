// Traffic manager reference model

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <stdexcept>
#include <string>

#include "oxted_ref.h"

namespace oxted {

namespace {

constexpr uint32_t kDeficitMask = (1u << 18) - 1;
constexpr int kExemptCells = 136;

struct Packet {
    int voq = 0;
    int port = 0;
    int group = 0;
    int cells = 0;
    std::vector<uint8_t> frame;
    uint16_t link_seq = 0;
    bool bad = false;
    uint64_t end_word = 0;  // output index one past the packet's last word
};

void check_range(const char* what, int value, int limit) {
    if (value < 0 || value >= limit)
        throw std::out_of_range(std::string(what) + " " + std::to_string(value) +
                                " out of range");
}

int reservation(uint16_t value) {
    return value & 0xFFF;
}

int factor_code(uint16_t value) {
    return (value >> 12) & 0xF;
}

int reservation_sum(const Config& config) {
    int sum = 0;
    for (uint16_t value : config.reserve)
        sum += reservation(value);
    return sum;
}

// Threshold check max(0, o - R) + s <= a * Fs, exact for every factor
bool within_threshold(int code, int shared, int pool) {
    if (code == 0 || code >= 14)
        return true;
    int shift = code - 7;
    if (shift >= 0)
        return int64_t(shared) <= int64_t(pool) << shift;
    return int64_t(shared) << -shift <= int64_t(pool);
}

}  // namespace

bool reserve_allowed(const Config& config, int group, int cells, int code, bool core_ready) {
    check_range("group", group, kGroups);
    check_range("reservation", cells, 4096);
    check_range("factor code", code, 16);
    if (!core_ready)
        return false;
    int sum = reservation_sum(config) - reservation(config.reserve[group]) + cells;
    return sum == 0 || (sum <= kCells && kCells - sum >= config.pause_free_xon);
}

bool pause_free_allowed(const Config& config, int xoff, int xon) {
    check_range("XOFF level", xoff, 4096);
    check_range("XON level", xon, 4096);
    return reservation_sum(config) == 0 || xon <= kCells - reservation_sum(config);
}

Config::Config() {
    for (auto& table : vlan)
        table.fill(0);
    pcp_map.fill(0);
    pvid.fill(1);
    port_limit.fill(kCells);
    voq_limit.fill(kCells);
}

struct Model::Impl {
    Config config;

    std::array<std::deque<Packet>, kPorts> pending;
    std::array<std::deque<Packet>, kVoqs> queues;
    std::deque<Packet> in_flight;

    std::array<uint32_t, kVoqs> deficit{};
    std::array<int, kVoqs> backlog{};
    std::array<int, kVoqs> voq_cells{};
    std::array<int, kPorts> port_cells{};
    int free_cells = kCells;

    // Buffer reservations, kept as running totals like the cell manager
    std::array<int, kGroups> group_cells{};
    int unused = 0;       // U
    int shared = 0;       // S
    int shared_free = 0;  // Fs

    std::array<std::array<uint64_t, kDropCauses>, kPorts> drops{};
    uint64_t ecc_drops = 0;
    uint64_t grants_discarded = 0;

    uint16_t next_link_seq = 0;
    bool faulted = false;
    bool up = false;

    std::deque<LinkWord> output;
    uint64_t produced = 0;

    explicit Impl(const Config& initial) : config(initial) {
        unused = reservation_sum(config);
        shared_free = std::max(0, free_cells - unused);
        check_totals("reset");
    }

    void clear_state() {
        Config kept = config;
        *this = Impl(kept);
    }

    uint64_t words_gone() const { return produced - output.size(); }

    void emit(uint64_t data, WordKind kind, bool last) {
        LinkWord word;
        word.data = data;
        word.kind = kind;
        word.last = last;
        output.push_back(word);
        produced++;
    }

    void send_packet(Packet& packet, int gseq) {
        int length = int(packet.frame.size());
        emit(header_word(packet.voq, length, packet.link_seq, gseq), WordKind::Header, false);

        // Pack frame bytes little-endian into payload words
        int words = (length + 7) / 8;
        for (int w = 0; w < words; w++) {
            uint64_t data = 0;
            for (int b = 0; b < 8 && 8 * w + b < length; b++)
                data |= uint64_t(packet.frame[8 * w + b]) << (8 * b);
            emit(data, WordKind::Payload, w == words - 1);
        }
        packet.end_word = produced;
    }

    int unused_of(int group) const {
        return std::max(0, reservation(config.reserve[group]) - group_cells[group]);
    }

    int shared_of(int group) const {
        return std::max(0, group_cells[group] - reservation(config.reserve[group]));
    }

    // Move a group's count or reservation and carry the change into U and S
    template <typename Change>
    void change_group(int group, Change change) {
        unused -= unused_of(group);
        shared -= shared_of(group);
        change();
        unused += unused_of(group);
        shared += shared_of(group);
        shared_free = std::max(0, free_cells - unused);
    }

    // Stop on any total that disagrees with its recomputation from the counts
    void check_totals(const char* where) const {
        int held = 0, unused_sum = 0, shared_sum = 0, voq_sum = 0, port_sum = 0;
        for (int g = 0; g < kGroups; g++) {
            held += group_cells[g];
            unused_sum += unused_of(g);
            shared_sum += shared_of(g);
            if (group_cells[g] < 0)
                fail_totals(where, "group " + std::to_string(g) + " below zero");
        }
        for (int cells : voq_cells)
            voq_sum += cells;
        for (int cells : port_cells)
            port_sum += cells;

        if (free_cells < 0)
            fail_totals(where, std::to_string(-free_cells) + " cells taken that were not free");
        if (held != kCells - free_cells)
            fail_totals(where, "group counts sum to " + std::to_string(held) + " with " +
                                   std::to_string(free_cells) + " cells free");
        if (voq_sum != held || port_sum != held)
            fail_totals(where, "VOQ counts sum to " + std::to_string(voq_sum) +
                                   " and port counts to " + std::to_string(port_sum) +
                                   ", group counts to " + std::to_string(held));
        if (unused != unused_sum || shared != shared_sum)
            fail_totals(where, "U " + std::to_string(unused) + " S " + std::to_string(shared) +
                                   ", recomputed U " + std::to_string(unused_sum) + " S " +
                                   std::to_string(shared_sum));
        if (free_cells != shared_free + std::min(unused, free_cells) || shared_free < 0)
            fail_totals(where, "free " + std::to_string(free_cells) + " is not Fs " +
                                   std::to_string(shared_free) + " + min(U " +
                                   std::to_string(unused) + ", free)");
    }

    [[noreturn]] static void fail_totals(const char* where, const std::string& problem) {
        std::fprintf(stderr, "oxted reference model: totals wrong after %s: %s\n", where,
                     problem.c_str());
        std::abort();
    }

    void release_cells(const Packet& packet) {
        voq_cells[packet.voq] -= packet.cells;
        port_cells[packet.port] -= packet.cells;
        free_cells += packet.cells;
        change_group(packet.group, [&] { group_cells[packet.group] -= packet.cells; });
        if (packet.bad)
            ecc_drops++;
        check_totals(packet.bad ? "an ecc drop" : "a free");
    }

    // Buffer checks of a frame of n cells in group g: 0 when it passes
    int buffer_cause(int group, int cells) const {
        int count = group_cells[group];
        int reserved = reservation(config.reserve[group]);
        int take_reserved = std::min(cells, std::max(0, reserved - count));
        int take_shared = cells - take_reserved;

        if (cells > free_cells)
            return kBufferFull;
        if (take_shared == 0)
            return 0;
        if (take_shared > shared_free)
            return kBufferFull;
        int held = std::max(0, count - reserved) + take_shared;
        if (!within_threshold(factor_code(config.reserve[group]), held, shared_free))
            return kSharedLimit;
        return 0;
    }
};

Model::Model(const Config& config) : impl_(new Impl(config)) {}

Model::~Model() {
    delete impl_;
}

Config& Model::config() {
    return impl_->config;
}

// Admission

Admission Model::admit(int port, const std::vector<uint8_t>& frame) {
    check_range("port", port, kPorts);
    Impl& m = *impl_;
    const Config& config = m.config;
    Admission result;
    int length = int(frame.size());

    // Refuse lengths that the MAC would have dropped
    if (length < 64 || length > 1522) {
        result.cause = length < 64 ? kRunt : kOversize;
        m.drops[port][result.cause]++;
        return result;
    }

    // Classify
    bool tagged = frame[12] == 0x81 && frame[13] == 0x00;
    int vid = tagged ? ((frame[14] & 0x0F) << 8) | frame[15] : config.pvid[port] & 0xFFF;
    int pcp = tagged ? frame[14] >> 5 : 0;
    uint8_t entry = config.vlan[port][vid];
    bool valid = entry & 0x80;
    int traffic_class = (config.pcp_map[port] >> (2 * pcp)) & 3;
    if (valid)
        result.voq = (entry & 0x7F) * 4 + traffic_class;
    result.cells = (length + kCellBytes - 1) / kCellBytes;
    int group = 4 * port + traffic_class;

    // Check in the order of the admission logic
    if (!((config.port_enable >> port) & 1))
        result.cause = kDisabled;
    else if (!valid)
        result.cause = kVlanMiss;
    else if (int buffer = m.buffer_cause(group, result.cells))
        result.cause = buffer;
    else if (m.voq_cells[result.voq] + result.cells > config.voq_limit[result.voq])
        result.cause = kVoqLimit;
    else if (m.port_cells[port] + result.cells > config.port_limit[port])
        result.cause = kPortLimit;

    if (result.cause >= 0) {
        m.drops[port][result.cause]++;
        return result;
    }

    // Take the cells
    result.admitted = true;
    m.voq_cells[result.voq] += result.cells;
    m.port_cells[port] += result.cells;
    m.free_cells -= result.cells;
    m.change_group(group, [&] { m.group_cells[group] += result.cells; });
    m.check_totals("an admission");

    Packet packet;
    packet.voq = result.voq;
    packet.port = port;
    packet.group = group;
    packet.cells = result.cells;
    packet.frame = frame;
    m.pending[port].push_back(std::move(packet));
    return result;
}

void Model::link(int port) {
    check_range("port", port, kPorts);
    Impl& m = *impl_;
    if (m.pending[port].empty())
        throw std::logic_error("link: port " + std::to_string(port) + " has no admitted frame");
    Packet packet = std::move(m.pending[port].front());
    m.pending[port].pop_front();
    m.backlog[packet.voq] += packet.cells;
    m.queues[packet.voq].push_back(std::move(packet));
}

Admission Model::offer(int port, const std::vector<uint8_t>& frame) {
    Admission result = admit(port, frame);
    if (result.admitted)
        link(port);
    return result;
}

void Model::mac_drop(int port, int cause) {
    check_range("port", port, kPorts);
    check_range("drop cause", cause, kDropCauses);
    impl_->drops[port][cause]++;
}

void Model::reserve(int group, int cells, int code) {
    check_range("group", group, kGroups);
    check_range("reservation", cells, 4096);
    check_range("factor code", code, 16);
    Impl& m = *impl_;
    m.change_group(group, [&] { m.config.reserve[group] = uint16_t(cells | code << 12); });
    m.check_totals("a RESERVE write");
}

// Deficit scheduler

GrantResult Model::grant(int voq, uint32_t allowance, int gseq) {
    check_range("voq", voq, kVoqs);
    Impl& m = *impl_;
    GrantResult result;
    if (m.faulted) {
        m.grants_discarded++;
        return result;
    }

    uint32_t& deficit = m.deficit[voq];
    std::deque<Packet>& queue = m.queues[voq];
    deficit = (deficit + (allowance & 0xFFFF)) & kDeficitMask;

    // Release head packets that fit
    while (!queue.empty() && queue.front().frame.size() <= deficit) {
        Packet packet = std::move(queue.front());
        queue.pop_front();
        uint32_t length = uint32_t(packet.frame.size());
        deficit -= length;
        m.backlog[voq] -= packet.cells;
        packet.link_seq = m.next_link_seq++;
        m.send_packet(packet, gseq);
        m.in_flight.push_back(std::move(packet));
        result.packets++;
        result.released += length;
    }

    result.emptied = queue.empty();
    if (result.emptied)
        deficit = 0;
    result.deficit = deficit;
    m.emit(report_word(voq, gseq, result), WordKind::Report, false);
    return result;
}

void Model::grant_discarded() {
    impl_->grants_discarded++;
}

// In-flight list

void Model::mark_bad(uint16_t link_seq) {
    Impl& m = *impl_;
    for (Packet& packet : m.in_flight) {
        if (packet.link_seq != link_seq)
            continue;
        packet.bad = true;

        // Flag the last word too if it is still waiting
        uint64_t gone = m.words_gone();
        if (packet.end_word > gone)
            m.output[packet.end_word - 1 - gone].bad = true;
        return;
    }
    throw std::logic_error("mark_bad: no packet with link sequence " + std::to_string(link_seq) +
                           " in flight");
}

void Model::free_sent(uint16_t link_seq) {
    Impl& m = *impl_;
    if (m.faulted)
        throw std::logic_error("free_sent: the link is in fault, nothing is freed");
    if (m.in_flight.empty())
        throw std::logic_error("free_sent: nothing in flight");
    const Packet& oldest = m.in_flight.front();
    if (oldest.link_seq != link_seq)
        throw std::logic_error("free_sent: oldest packet in flight is " +
                               std::to_string(oldest.link_seq) + ", not " +
                               std::to_string(link_seq));
    if (oldest.end_word > m.words_gone())
        throw std::logic_error("free_sent: packet " + std::to_string(link_seq) +
                               " has words not yet sent");
    m.release_cells(oldest);
    m.in_flight.pop_front();
}

int Model::free_all_sent() {
    Impl& m = *impl_;
    int freed = 0;
    while (!m.faulted && !m.in_flight.empty() && m.in_flight.front().end_word <= m.words_gone()) {
        m.release_cells(m.in_flight.front());
        m.in_flight.pop_front();
        freed++;
    }
    return freed;
}

// Link fault and resume

void Model::fault() {
    Impl& m = *impl_;
    m.faulted = true;
    m.up = false;
    m.output.clear();
}

void Model::resume(uint16_t accepted) {
    Impl& m = *impl_;

    // ignore a resume while the link is up
    if (m.up)
        return;
    if (!m.faulted)
        fault();

    // Settle the in-flight list
    std::vector<Packet> rewind;
    for (Packet& packet : m.in_flight) {
        bool sent = int16_t(uint16_t(accepted - packet.link_seq)) >= 0;
        if (packet.bad || sent)
            m.release_cells(packet);
        else
            rewind.push_back(std::move(packet));
    }
    m.in_flight.clear();

    // Put the rest back at the heads of their VOQs, newest first
    for (auto it = rewind.rbegin(); it != rewind.rend(); ++it) {
        int voq = it->voq;
        m.deficit[voq] = (m.deficit[voq] + uint32_t(it->frame.size())) & kDeficitMask;
        m.backlog[voq] += it->cells;
        it->link_seq = 0;
        it->end_word = 0;
        m.queues[voq].push_front(std::move(*it));
    }

    m.next_link_seq = uint16_t(accepted + 1);
    m.faulted = false;
    m.up = true;
}

void Model::core_reset() {
    impl_->clear_state();
}

std::deque<LinkWord>& Model::output() {
    return impl_->output;
}

// Observers

int Model::free_cells() const {
    return impl_->free_cells;
}

int Model::voq_cells(int voq) const {
    check_range("voq", voq, kVoqs);
    return impl_->voq_cells[voq];
}

int Model::port_cells(int port) const {
    check_range("port", port, kPorts);
    return impl_->port_cells[port];
}

int Model::backlog_cells(int voq) const {
    check_range("voq", voq, kVoqs);
    return impl_->backlog[voq];
}

int Model::queued_packets(int voq) const {
    check_range("voq", voq, kVoqs);
    return int(impl_->queues[voq].size());
}

uint32_t Model::deficit(int voq) const {
    check_range("voq", voq, kVoqs);
    return impl_->deficit[voq];
}

int Model::in_flight() const {
    return int(impl_->in_flight.size());
}

uint16_t Model::next_link_seq() const {
    return impl_->next_link_seq;
}

uint64_t Model::drops(int port, int cause) const {
    check_range("port", port, kPorts);
    check_range("drop cause", cause, kDropCauses);
    return impl_->drops[port][cause];
}

uint64_t Model::ecc_drops() const {
    return impl_->ecc_drops;
}

uint64_t Model::grants_discarded() const {
    return impl_->grants_discarded;
}

bool Model::link_faulted() const {
    return impl_->faulted;
}

int Model::pending_links(int port) const {
    check_range("port", port, kPorts);
    return int(impl_->pending[port].size());
}

int Model::group_cells(int group) const {
    check_range("group", group, kGroups);
    return impl_->group_cells[group];
}

int Model::reserved_unused() const {
    return impl_->unused;
}

int Model::shared_used() const {
    return impl_->shared;
}

int Model::shared_free() const {
    return impl_->shared_free;
}

bool Model::port_exempt(int port) const {
    check_range("port", port, kPorts);
    for (int c = 0; c < 4; c++)
        if (impl_->unused_of(4 * port + c) < kExemptCells)
            return false;
    return true;
}

}  // namespace oxted
