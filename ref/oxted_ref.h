// Bit-exact reference model of the ingress traffic manager

#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <string>
#include <vector>

namespace oxted {

constexpr int kPorts = 8;
constexpr int kVoqs = 512;
constexpr int kCells = 2560;
constexpr int kCellBytes = 64;
constexpr int kGroups = 32;  // port * 4 + class
constexpr int kDropCauses = 14;

enum DropCause {
    kFcs = 0,
    kRunt = 1,
    kOversize = 2,
    kRxError = 3,
    kFifoFull = 4,
    kVlanMiss = 5,
    kVlanParity = 6,
    kBufferFull = 7,
    kVoqLimit = 8,
    kPortLimit = 9,
    kPortReset = 10,
    kDisabled = 11,
    kMacControl = 12,
    kSharedLimit = 13,
};

// Host-visible configuration, with the register reset values
struct Config {
    std::array<std::array<uint8_t, 4096>, kPorts> vlan{};  // [6:0] destination, [7] valid
    std::array<uint16_t, kPorts> pcp_map{};                // PORT_CFG[15:0]
    std::array<uint16_t, kPorts> pvid{};                   // PORT_CFG[27:16]
    std::array<uint16_t, kPorts> port_limit{};             // cells
    std::array<uint16_t, kVoqs> voq_limit{};               // cells
    uint8_t port_enable = 0;                               // CTRL[7:0]

    // RESERVE g in the layout of probe_reserve_value: [11:0] reservation in
    // cells, [15:12] factor code. The register itself holds the code in
    // bits [19:16].
    std::array<uint16_t, kGroups> reserve{};
    uint16_t pause_free_xoff = 1152;  // PAUSE_FREE[11:0]
    uint16_t pause_free_xon = 1344;   // PAUSE_FREE[27:16]

    Config();
};

struct Admission {
    bool admitted = false;
    int cause = -1;  // DropCause when refused
    int voq = -1;    // -1 when classification failed
    int cells = 0;
};

enum class WordKind { Header, Payload, Report };

struct LinkWord {
    uint64_t data = 0;
    WordKind kind = WordKind::Payload;
    bool last = false;  // last word of a packet
    bool bad = false;   // with last: packet marked bad (double-bit error)
};

struct GrantResult {
    int packets = 0;
    uint32_t released = 0;
    uint32_t deficit = 0;
    bool emptied = false;
};

class Model {
public:
    explicit Model(const Config& config);

    // Host writes go straight to the configuration.
    Config& config();

    // A frame that passed the MAC checks is offered to admission. The frame
    // holds every byte from the destination address to the FCS. An admitted
    // frame is appended to its VOQ at once.
    Admission offer(int port, const std::vector<uint8_t>& frame);

    // Admission and link request as two steps, for a caller that sees the
    // link request later than the admission. Link takes the oldest admitted
    // frame of the port that is not yet linked.
    Admission admit(int port, const std::vector<uint8_t>& frame);
    void link(int port);

    // A frame dropped before admission (MAC checks), for the counters.
    void mac_drop(int port, int cause);

    // A RESERVE write taken by the cell manager (probe_reserve). It sets
    // config().reserve[group] and moves U and S. Refusals are the host
    // block's, so check reserve_allowed() before calling this.
    void reserve(int group, int cells, int code);

    // A grant starts in the core. Appends the released packets' words and the
    // grant report word to the output.
    GrantResult grant(int voq, uint32_t allowance, int gseq);

    // A grant that was discarded (link down or unconfirmed). A grant given to
    // the model between a fault and the resume is discarded the same way.
    void grant_discarded();

    // The packet with this link sequence was marked bad by the reader.
    void mark_bad(uint16_t link_seq);

    // The cells of the oldest in-flight packet, which must carry this link
    // sequence, are freed after its status left.
    void free_sent(uint16_t link_seq);

    // Free in order every in-flight packet whose words have all been taken
    // from the output. Returns the number freed.
    int free_all_sent();

    // Link fault and resume. On resume, in-flight packets up to `accepted`
    // are freed, bad ones are dropped, and the rest go back to their VOQs.
    // Words not yet taken from the output are discarded at the fault.
    void fault();
    void resume(uint16_t accepted);

    // Core reset: queues, counts and counters cleared, configuration kept.
    // As after construction, grants are applied and the next link sequence
    // is 0 until a resume sets it.
    void core_reset();

    // Link data words in order: headers, payload and grant reports.
    std::deque<LinkWord>& output();

    // Observers
    int free_cells() const;
    int voq_cells(int voq) const;    // admitted, not yet freed
    int port_cells(int port) const;  // admitted, not yet freed
    int backlog_cells(int voq) const;  // queued, not yet released
    int queued_packets(int voq) const;
    uint32_t deficit(int voq) const;
    int in_flight() const;
    uint16_t next_link_seq() const;
    uint64_t drops(int port, int cause) const;
    uint64_t ecc_drops() const;
    uint64_t grants_discarded() const;
    bool link_faulted() const;  // between fault and resume
    int pending_links(int port) const;  // admitted, not yet linked

    // Buffer reservations
    int group_cells(int group) const;  // o(g)
    int reserved_unused() const;       // U
    int shared_used() const;           // S
    int shared_free() const;           // Fs = max(0, free - U)
    bool port_exempt(int port) const;  // R(g) - o(g) >= 136 in all four groups

private:
    struct Impl;
    Impl* impl_;

public:
    ~Model();
    Model(const Model&) = delete;
    Model& operator=(const Model&) = delete;
};

// Host block refusals, judged on the host's registers before the write. Take
// an accepted RESERVE write with Model::reserve() and set an accepted
// PAUSE_FREE write in the configuration.
bool reserve_allowed(const Config& config, int group, int cells, int code, bool core_ready);
bool pause_free_allowed(const Config& config, int xoff, int xon);

// Word formats of the fabric and grant links
uint8_t crc8_header(uint64_t bits_55_0);
uint16_t crc16_update(uint16_t crc, uint64_t data, int bits);  // bit 0 first
uint64_t header_word(int voq, int length, uint16_t link_seq, int gseq);
uint64_t report_word(int voq, int gseq, const GrantResult& result);
uint64_t idle_word(const int voq[3], const int cells[3]);  // cells 4095: none
uint64_t control_word(const uint64_t data[31], int start, int ends, unsigned status,
                      int report_voq, int report_cells, int epoch = 0);  // epoch: training only
uint64_t training_word();
uint64_t grant_word(int voq, uint32_t allowance, int gseq);
uint64_t grant_idle_word();
uint64_t grant_training_word();
uint64_t grant_resume_word(uint16_t accepted, int epoch = 0);

// Link framer: packs data words into 32-word link frames. The caller gives
// one word slot at a time: a data word to send, or none (an idle word with
// backlog reports 0 to 2 is sent). Report 3 goes in the control word, which
// follows slot 30.
class LinkFramer {
public:
    LinkFramer();
    // Appends one word to `out`, or two when a control word follows the slot.
    void slot(const LinkWord* word, const int report_voq[4], const int report_cells[4],
              std::vector<uint64_t>& out);
    void training(std::vector<uint64_t>& out, int epoch = 0);  // one whole training frame
    void restart();                             // next slot is word 0
    int position() const;                       // word index of the next slot

private:
    std::array<uint64_t, 31> data_{};
    int position_ = 0;
    int start_ = 31;
    int ends_ = 0;
    unsigned status_ = 0;
};

// Fabric grant pacing (interface specification, Grant-to-data latency). The
// bound F is the time by which the device will have sent every word of the
// grants sent so far.
namespace pacing {

constexpr double kWordNs = 1000.0 / 140.0;
constexpr double kStartNs = 600.0;   // L0
constexpr double kLimitNs = 800.0;
constexpr double kMarginNs = 50.0;

// Words a grant of allowance plus carried deficit can put on the link
uint32_t word_bound(uint32_t allowance, uint32_t deficit);

// F after a grant with its last bit at last_bit_ns and at most words words
double advance(double bound, double last_bit_ns, uint32_t words);

// A grant may be sent at last_bit_ns only if F leaves the latency margin
bool may_send(double bound, double last_bit_ns);

}  // namespace pacing

// Ethernet helpers for tests
uint32_t ethernet_fcs(const std::vector<uint8_t>& bytes_without_fcs);

// Addresses go most significant byte first. The tag, when present, is TPID
// 0x8100 with DEI 0, and the EtherType is 0x88B5. Payload byte k is bits
// [31:24] of x(k+1), where x(0) = payload_seed and x(n+1) = 1664525 * x(n) +
// 1013904223 mod 2^32. The FCS is appended least significant byte first.
std::vector<uint8_t> make_frame(uint64_t dst, uint64_t src, bool tagged, int vid, int pcp,
                                int length, uint32_t payload_seed);

// The frame of a case file `frame` command: destination 02:00:00:00:00:01,
// source 02:00:00:00:00:1p for port p.
std::vector<uint8_t> case_frame(int port, bool tagged, int vid, int pcp, int length,
                                uint32_t payload_seed);

}  // namespace oxted
