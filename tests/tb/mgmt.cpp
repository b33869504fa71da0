// PAUSE, MAC control, port statistics and MDIO models

namespace {

constexpr int kPauseFrame = 10;    // frame kinds beyond FrameKind
constexpr int kControlFrame = 11;
constexpr int kMacControl = 12;    // drop cause
constexpr int kPortStats = 21;
constexpr int kPreamble = 8;
constexpr int kMinimumGap = 12;
constexpr double kReactionNs = 1024.0;  // partner's reaction, 1,024 bit times
constexpr double kPathNs = 169 * 8.0;    // PHYs and cable one way, as the PAUSE levels assume
constexpr double kPauseStartNs = 24 * 8.0 + 85 * 8.0;  // a PAUSE frame starts after its cause
constexpr uint32_t kPortStatsBase = 0x000200;
constexpr uint32_t kDropsBase = 0x000100;

// Frames of the statistics test, as tb_mgmt_frames takes them
enum MgmtKind { kBroadcast, kMulticast, kFragment, kJabber, kPauseIn, kControlIn, kPauseBadFcs };

struct PortStats {
    uint64_t expected[kPortStats] = {};
    uint64_t uncertain_frames = 0;
    uint64_t uncertain_bytes = 0;
    uint64_t control_drops = 0;
};

// The device's transmit pins as one PHY sees them
struct TxSide {
    std::vector<uint8_t> bytes;
    bool in_frame = false;
    bool seen_frame = false;
    double idle_from_ns = 0.0;
    double start_ns = 0.0;
    uint64_t xoff = 0;
    uint64_t xon = 0;
    uint64_t sent = 0;          // PAUSE frames, for PORT_STATS 20
    uint64_t sent_uncertain = 0;
    double last_end_ns = -1e9;
    bool xoff_in_force = false;
    double xoff_start_ns = 0.0;
    uint16_t xoff_quanta = 0;
    bool renewal_missed = false;
    double pause_from_ns = 0.0;
    double pause_until_ns = 0.0;
    double paused_ns = 0.0;     // time spent holding frames back
    double last_cycle_ns = 0.0;
    bool holding = false;
};

struct PauseConfig {
    bool enable = false;
    uint16_t quanta = 0xFFFF;
    uint64_t source = 0;
    double changed_ns = -1e9;
};

PortStats port_stats[8];
TxSide tx_side[8];
PauseConfig pause_config[8];

// Frames cut by rst_n. The state outlives the model's device reset, which
// comes while rst_n is still low.
struct TxCut {
    bool in_reset = false;
    bool pending[8] = {};
    int cut[8] = {};
};

TxCut tx_cut;
std::vector<uint32_t> stats_addresses;

void reset_pause_config() {
    for (int port = 0; port < 8; port++) {
        pause_config[port] = PauseConfig();
        pause_config[port].source = 0x020000000000ull | uint64_t(port);
    }
}

// Set the PAUSE_SA reset values before the first test step
struct PauseConfigInit {
    PauseConfigInit() { reset_pause_config(); }
} pause_config_init;

// Statistics classes of one frame on the wire

struct Classes {
    int length = 0;
    bool fcs_bad = false;
    bool rx_error = false;
    int destination = 0;  // 0 individual, 1 multicast, 2 broadcast
    int control = 0;      // 0 none, 1 PAUSE, 2 other MAC control
};

Classes classify_frame(const Frame& frame) {
    Classes c;
    const std::vector<uint8_t>& b = frame.bytes;
    c.length = int(b.size());
    c.rx_error = frame.er_byte >= 0;
    if (c.length >= 4) {
        std::vector<uint8_t> body(b.begin(), b.end() - 4);
        uint32_t fcs = ethernet_crc(body);
        for (int i = 0; i < 4; i++)
            if (b[b.size() - 4 + i] != uint8_t(fcs >> (8 * i)))
                c.fcs_bad = true;
    }
    if (c.length >= 6) {
        bool all_ones = true;
        for (int i = 0; i < 6; i++)
            all_ones = all_ones && b[i] == 0xFF;
        c.destination = all_ones ? 2 : (b[0] & 1) ? 1 : 0;
    }
    if (c.length >= 16 && b[12] == 0x88 && b[13] == 0x08)
        c.control = (b[14] == 0x00 && b[15] == 0x01) ? 1 : 2;
    return c;
}

// A frame with RX_ER has no size class
void count_classes(PortStats& stats, const Classes& c) {
    uint64_t* e = stats.expected;
    bool in_range = c.length >= 64 && c.length <= 1522;
    bool good = in_range && !c.fcs_bad && !c.rx_error;
    e[0]++;
    e[1] += uint64_t(c.length);
    if (c.rx_error)
        return;
    if (good && c.destination == 2)
        e[4]++;
    if (good && c.destination == 1)
        e[5]++;
    if (in_range && c.fcs_bad)
        e[6]++;
    if (c.length < 64)
        e[c.fcs_bad ? 9 : 7]++;
    if (c.length > 1522)
        e[c.fcs_bad ? 10 : 8]++;
    if (in_range) {
        static const int limits[] = {64, 127, 255, 511, 1023, 1518, 1522};
        int bucket = 0;
        while (c.length > limits[bucket])
            bucket++;
        e[11 + bucket]++;
    }
    if (good && c.control == 1)
        e[18]++;
    if (good && c.control == 2)
        e[19]++;
}

// A frame has left a PHY. A frame cut by a receive reset may be counted
// with any length, so it only widens the range.
void mgmt_frame_end(int port) {
    Phy& phy = phys[port];
    const Frame& frame = phy.current;
    bool cut = frame.reset_cut ||
               (!phy.sent.empty() && phy.sent.back().id == frame.id && phy.sent.back().reset_cut);
    PortStats& stats = port_stats[port];
    if (cut) {
        stats.uncertain_frames++;
        stats.uncertain_bytes += frame.bytes.size();
        return;
    }

    // A burst that never passes a start delimiter has no bytes to count
    if (frame.kind == kBadStart) {
        stats.expected[0]++;
        return;
    }
    count_classes(stats, classify_frame(frame));
}

// A MAC control frame's status is taken: it is dropped, never admitted
bool mgmt_stat_take(int port, const Frame& frame) {
    if (frame.kind != kPauseFrame && frame.kind != kControlFrame)
        return false;
    port_stats[port].control_drops++;
    return true;
}

// Register writes that the PAUSE checks follow
void mgmt_host_write(uint32_t address, uint32_t value) {
    if (address >= 0x20 && address < 0x38) {
        PauseConfig& config = pause_config[address & 7];
        if (address < 0x28) {
            config.enable = value & 1;
            config.quanta = uint16_t(value >> 16);
        } else if (address < 0x30) {
            config.source = (config.source & 0xFFFF00000000ull) | value;
        } else {
            config.source = (config.source & 0xFFFFFFFFull) | uint64_t(value & 0xFFFF) << 32;
        }
        config.changed_ns = now_ns;
    }
}

void mgmt_core_reset() {
    for (int port = 0; port < 8; port++) {
        PortStats fresh;
        for (const Frame& frame : phys[port].sent) {
            fresh.uncertain_frames++;
            fresh.uncertain_bytes += frame.bytes.size();
        }
        port_stats[port] = fresh;

        // A PAUSE frame near the reset's end may be counted or not
        TxSide& tx = tx_side[port];
        tx.sent = 0;
        tx.sent_uncertain = (tx.in_frame || now_ns - tx.last_end_ns < 1000.0) ? 1 : 0;
    }
}

void mgmt_device_reset() {
    for (int port = 0; port < 8; port++) {
        port_stats[port] = PortStats();

        // A port in reset holds TXC low, so the PHY sees the end of a frame
        // cut by rst_n only when TXC runs again
        TxSide fresh;
        if (tx_cut.pending[port]) {
            fresh.in_frame = tx_side[port].in_frame;
            fresh.bytes = tx_side[port].bytes;
            fresh.start_ns = tx_side[port].start_ns;
        }
        tx_side[port] = fresh;
    }
    reset_pause_config();
}

// Called once per receive clock cycle of a PHY; false holds back a new frame
bool mgmt_phy_may_start(int port) {
    TxSide& tx = tx_side[port];
    double now = now_ns;

    // An XOFF in force must be renewed once half its quanta have passed
    double renew_by = tx.xoff_start_ns + tx.xoff_quanta * 256.0 * 1.0001 + kPauseStartNs;
    if (tx.xoff_in_force && !tx.in_frame && now > renew_by && !tx.renewal_missed) {
        tx.renewal_missed = true;
        fail("port %d: XOFF of %d quanta at %.1f us not renewed", port, tx.xoff_quanta,
             tx.xoff_start_ns / 1000.0);
    }

    bool hold = now >= tx.pause_from_ns && now < tx.pause_until_ns;
    if (planted == "obey")
        hold = false;
    if (hold)
        tx.paused_ns += now - tx.last_cycle_ns;
    tx.last_cycle_ns = now;
    if (hold != tx.holding && verbose)
        note("port %d PHY %s", port, hold ? "holds its frames" : "sends again");
    tx.holding = hold;
    return !hold;
}

// Check one frame that the device sent; only PAUSE frames are allowed
void check_pause_frame(int port, const std::vector<uint8_t>& bytes, double end_ns) {
    TxSide& tx = tx_side[port];
    const PauseConfig& config = pause_config[port];
    size_t size = bytes.size();
    bool preamble = size >= kPreamble;
    for (int i = 0; i < 7 && preamble; i++)
        preamble = bytes[size_t(i)] == 0x55;
    if (!check(preamble && bytes[7] == 0xD5, "port %d transmit: preamble or SFD wrong", port))
        return;
    std::vector<uint8_t> frame(bytes.begin() + kPreamble, bytes.end());
    if (!check(frame.size() == 64, "port %d transmit: frame of %zu bytes, PAUSE is 64", port,
               frame.size()))
        return;
    if (planted == "pause_field")
        frame[13] ^= 0x01;

    static const uint8_t destination[6] = {0x01, 0x80, 0xC2, 0x00, 0x00, 0x01};
    bool destination_ok = memcmp(frame.data(), destination, 6) == 0;
    uint64_t source = 0;
    for (int i = 6; i < 12; i++)
        source = (source << 8) | frame[size_t(i)];
    int ether_type = frame[12] << 8 | frame[13];
    int opcode = frame[14] << 8 | frame[15];
    int quanta = frame[16] << 8 | frame[17];
    bool padding = true;
    for (int i = 18; i < 60; i++)
        padding = padding && frame[size_t(i)] == 0;
    std::vector<uint8_t> body(frame.begin(), frame.begin() + 60);
    uint32_t fcs = ethernet_crc(body);
    bool fcs_ok = true;
    for (int i = 0; i < 4; i++)
        fcs_ok = fcs_ok && frame[size_t(60 + i)] == uint8_t(fcs >> (8 * i));

    check(destination_ok, "port %d PAUSE destination %02x-%02x-%02x-%02x-%02x-%02x", port,
          frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]);
    check(source == config.source, "port %d PAUSE source %012llx, PAUSE_SA %012llx", port,
          (unsigned long long)source, (unsigned long long)config.source);
    check(ether_type == 0x8808, "port %d PAUSE EtherType 0x%04x", port, ether_type);
    check(opcode == 0x0001, "port %d PAUSE opcode 0x%04x", port, opcode);
    check(quanta == 0 || quanta == config.quanta, "port %d PAUSE quanta 0x%04x, PAUSE_CTRL 0x%04x",
          port, quanta, config.quanta);
    check(padding, "port %d PAUSE padding not zero", port);
    check(fcs_ok, "port %d PAUSE FCS wrong", port);

    // After PAUSE is disabled only the XON that ends an XOFF may follow
    bool enabled = config.enable || tx.start_ns < config.changed_ns + kPauseStartNs;
    if (!enabled)
        check(quanta == 0 && tx.xoff_in_force, "port %d sent %s while PAUSE_CTRL disables it",
              port, quanta ? "XOFF" : "a second XON");
    if (quanta == 0) {
        check(tx.xoff_in_force, "port %d sent XON with no XOFF in force", port);
    } else if (tx.xoff_in_force && quanta == tx.xoff_quanta) {
        double interval = tx.start_ns - tx.xoff_start_ns;
        check(interval > quanta * 256.0 * 0.9999, "port %d renewed XOFF after %.1f us", port,
              interval / 1000.0);
    }
    tx.sent++;

    // The partner obeys after its PHYs, the cable and its reaction time, and
    // a renewal that reaches it while it pauses only moves the end
    double bit_ns = 1.0 + phys[port].ppm * 1e-6;
    double effect_ns = end_ns + 2 * kPathNs;
    if (quanta == 0) {
        tx.xon++;
        tx.xoff_in_force = false;
        tx.pause_until_ns = effect_ns;
    } else {
        tx.xoff++;
        tx.xoff_in_force = true;
        tx.xoff_start_ns = tx.start_ns;
        tx.xoff_quanta = uint16_t(quanta);
        tx.renewal_missed = false;
        if (tx.pause_until_ns <= effect_ns)
            tx.pause_from_ns = effect_ns + kReactionNs;
        tx.pause_until_ns = effect_ns + quanta * 512.0 * bit_ns;
    }
    if (verbose || tx.sent <= 4)
        note("port %d sent %s (quanta %d)", port, quanta ? "XOFF" : "XON", quanta);
}

bool complete_pause_frame(const std::vector<uint8_t>& bytes) {
    if (bytes.size() != size_t(kPreamble + 64) || bytes[7] != 0xD5)
        return false;
    std::vector<uint8_t> body(bytes.begin() + kPreamble, bytes.begin() + kPreamble + 60);
    uint32_t fcs = ethernet_crc(body);
    for (int i = 0; i < 4; i++)
        if (bytes[size_t(kPreamble + 60 + i)] != uint8_t(fcs >> (8 * i)))
            return false;
    return true;
}

// A frame on the pins when rst_n fell must end cut, and the PHY takes
// nothing from it
bool cut_frame_end(int port, const std::vector<uint8_t>& bytes) {
    if (!tx_cut.pending[port])
        return false;
    tx_cut.pending[port] = false;
    check(!complete_pause_frame(bytes),
          "port %d: the PAUSE frame on the pins as rst_n fell ended complete with a good FCS",
          port);
    tx_cut.cut[port]++;
    note("port %d: PAUSE frame cut by rst_n after %zu bytes", port, bytes.size());
    return true;
}

}  // namespace

extern "C" {

// rst_n changed: a frame being sent is cut, and the partner's pause runs
// out by itself, since no renewal or XON follows
void tb_tx_device_reset(int asserted) {
    tx_cut.in_reset = asserted != 0;
    if (!asserted)
        return;
    for (int port = 0; port < 8; port++) {
        TxSide& tx = tx_side[port];
        tx_cut.pending[port] = tx.in_frame;
        tx.xoff_in_force = false;
    }
}

int tb_pause_cut(int port) {
    return tx_cut.cut[port];
}

// One transmit clock cycle of port p: [7:0] data, [8] TX_EN, [9] TX_ER
void tb_phy_tx(int port, int symbol, double time_ns) {
    now_ns = std::max(now_ns, time_ns);
    TxSide& tx = tx_side[port];
    bool enable = (symbol >> 8) & 1;
    bool error = (symbol >> 9) & 1;
    if (error)
        fail("port %d transmit: TX_ER asserted", port);
    if (enable) {
        if (!tx.in_frame) {
            check(!tx_cut.in_reset, "port %d starts a frame while rst_n is low", port);
            int gap = int(std::lround((time_ns - tx.idle_from_ns) / 8.0));
            if (tx.seen_frame)
                check(gap >= kMinimumGap, "port %d transmit: gap of %d bytes", port, gap);
            tx.in_frame = true;
            tx.start_ns = time_ns;
            tx.bytes.clear();
        }
        tx.bytes.push_back(uint8_t(symbol));
        return;
    }
    if (tx.in_frame) {
        tx.in_frame = false;
        tx.seen_frame = true;
        tx.idle_from_ns = time_ns;
        tx.last_end_ns = time_ns;
        if (!cut_frame_end(port, tx.bytes))
            check_pause_frame(port, tx.bytes, time_ns);
    }
}

// Queue frames of the statistics test on a port, untagged
void tb_mgmt_frames(int port, int count, int kind, int length_min, int length_max) {
    for (int i = 0; i < count; i++) {
        int length = random_int(length_min, length_max);
        Frame frame;
        switch (kind) {
        case kBroadcast:
        case kMulticast:
            frame = make_frame(port, kGood, false, 0, 0, length);
            if (kind == kBroadcast)
                std::fill(frame.bytes.begin(), frame.bytes.begin() + 6, 0xFF);
            else
                frame.bytes[0] = 0x01, frame.bytes[5] = uint8_t(length);
            break;
        case kFragment:
            frame = make_frame(port, kRunt, false, 0, 0, length);
            break;
        case kJabber:
            frame = make_frame(port, kOversize, false, 0, 0, length);
            break;
        default:
            frame = make_frame(port, kGood, false, 0, 0, 64);
            frame.kind = kind == kControlIn ? kControlFrame :
                         kind == kPauseIn ? kPauseFrame : kBadFcs;
            {
                static const uint8_t destination[6] = {0x01, 0x80, 0xC2, 0x00, 0x00, 0x01};
                std::copy(destination, destination + 6, frame.bytes.begin());
                std::fill(frame.bytes.begin() + 12, frame.bytes.end(), 0);
                frame.bytes[12] = 0x88;
                frame.bytes[13] = 0x08;
                frame.bytes[14] = kind == kControlIn ? 0x01 : 0x00;
                frame.bytes[15] = 0x01;
                frame.bytes[16] = 0x00;
                frame.bytes[17] = kind == kControlIn ? 0x00 : 0x20;
            }
            break;
        }

        // Seal the frame again; fragments and jabbers keep a bad FCS
        frame.bytes.resize(frame.bytes.size() - 4);
        uint32_t fcs = ethernet_crc(frame.bytes);
        for (int b = 0; b < 4; b++)
            frame.bytes.push_back(uint8_t(fcs >> (8 * b)));
        if (kind == kFragment || kind == kJabber || kind == kPauseBadFcs)
            frame.bytes[frame.bytes.size() - 2] ^= 0x10;
        phys[port].queue.push_back(frame);
    }
}

// PAUSE frames seen by a PHY: 0 XOFF, 1 XON
int tb_pause_frames(int port, int xon) {
    return int(xon ? tx_side[port].xon : tx_side[port].xoff);
}

int tb_phy_holding(int port) {
    return tx_side[port].holding ? 1 : 0;
}

void tb_pause_summary() {
    for (int port = 0; port < 8; port++) {
        const TxSide& tx = tx_side[port];
        if (tx.sent > 0)
            note("port %d: %llu XOFF, %llu XON, PHY held frames for %.1f us", port,
                 (unsigned long long)tx.xoff, (unsigned long long)tx.xon, tx.paused_ns / 1000.0);
    }
}

// Port statistics to read at the end of a test, as 64-bit pairs
int tb_stats_count(int port_mask) {
    stats_addresses.clear();
    for (int port = 0; port < 8; port++) {
        if (!((port_mask >> port) & 1))
            continue;
        stats_addresses.push_back(kDropsBase + 32 * port + 2 * kMacControl);
        for (int k = 0; k < kPortStats; k++)
            if (k != 2 && k != 3)
                stats_addresses.push_back(kPortStatsBase + 64 * port + 2 * k);
    }
    return int(stats_addresses.size());
}

int tb_stats_address(int index) {
    return int(stats_addresses[size_t(index)]);
}

void tb_stats_value(int address, int low, int high) {
    uint64_t value = uint64_t(uint32_t(low)) | uint64_t(uint32_t(high)) << 32;
    uint32_t offset = uint32_t(address);
    uint64_t expected = 0;
    uint64_t uncertain = 0;
    char name[64];
    if (offset < kPortStatsBase) {
        int port = int((offset - kDropsBase) / 32);
        expected = port_stats[port].control_drops;
        uncertain = port_stats[port].uncertain_frames;
        snprintf(name, sizeof name, "DROPS port %d cause 12", port);
    } else {
        int port = int((offset - kPortStatsBase) / 64);
        int k = int((offset - kPortStatsBase) % 64) / 2;
        const PortStats& stats = port_stats[port];
        expected = stats.expected[k];
        uncertain = (k == 1) ? stats.uncertain_bytes : stats.uncertain_frames;
        if (k == 2)
            expected = phys[port].admitted_frames, uncertain = 0;
        if (k == 3)
            expected = phys[port].admitted_bytes, uncertain = 0;
        if (k == 20)
            expected = tx_side[port].sent, uncertain = tx_side[port].sent_uncertain;
        if (planted == "statistic" && port == 1 && k == 12)
            expected++;
        snprintf(name, sizeof name, "PORT_STATS port %d entry %d", port, k);
    }
    if (uncertain > 0)
        check(value >= expected && value <= expected + uncertain,
              "%s: %llu, expected %llu plus up to %llu around resets", name,
              (unsigned long long)value, (unsigned long long)expected,
              (unsigned long long)uncertain);
    else
        check(value == expected, "%s: %llu, expected %llu", name, (unsigned long long)value,
              (unsigned long long)expected);
}

}  // extern "C"

// MDIO PHY register model

namespace {

constexpr double kMdcPeriodNs = 32 * 1000.0 / 75.0;
constexpr double kMdcMinimumHalfNs = 160.0;
constexpr double kMdioSetupNs = 10.0;
constexpr double kMdioHoldNs = 10.0;

struct MdioAccess {
    bool read = false;
    int phy = 0;
    int reg = 0;
    uint16_t data = 0;
};

struct Mdio {
    uint16_t regs[32][32];
    int ones = 0;
    int index = -1;         // bit of the frame after the preamble, -1 in the preamble
    bool read = false;
    int phy = 0;
    int reg = 0;
    uint16_t data = 0;
    bool phy_drives = false; // the model drives, or has just released, the line
    double release_ns = 1e18;
    double last_rise_ns = -1.0;
    double last_fall_ns = -1.0;
    double last_change_ns = -1.0;
    std::vector<MdioAccess> accesses;
    int bad_periods = 0;
    int output_ns = 150;     // PHY data valid after MDC rises, 0 to 300 ns

    Mdio() {
        for (int p = 0; p < 32; p++)
            for (int r = 0; r < 32; r++)
                regs[p][r] = uint16_t(0xA500 ^ (p << 5) ^ (r * 0x0111));
    }
};

Mdio mdio;

// Action for tb_mdio_phy.sv: [0] level, [1] drive, [2] change the driver,
// [3] check release, [31:16] delay of the change in ns
int drive_action(bool drive, int level) {
    return mdio.output_ns << 16 | 4 | (drive ? 2 : 0) | (level & 1);
}

int mdio_rise(int level, double time_ns) {
    if (mdio.phy_drives && mdio.index < 0 && time_ns > mdio.release_ns)
        mdio.phy_drives = false;

    // Clock period and the device's setup time, within one access
    bool in_access = mdio.ones > 0 || mdio.index >= 0;
    if (!in_access && mdio.last_rise_ns >= 0.0)
        check(time_ns - mdio.last_rise_ns >= 2 * kMdcPeriodNs * 0.99,
              "MDC rises %.1f ns after the last frame's last bit", time_ns - mdio.last_rise_ns);
    if (in_access && mdio.last_rise_ns >= 0.0) {
        double period = time_ns - mdio.last_rise_ns;
        if ((period < kMdcPeriodNs * 0.99 || period > kMdcPeriodNs * 1.01) &&
            mdio.bad_periods++ < 4)
            fail("MDC period %.1f ns, expected %.0f", period, kMdcPeriodNs);
    }
    if (in_access && mdio.last_fall_ns > mdio.last_rise_ns && mdio.last_rise_ns >= 0.0)
        check(mdio.last_fall_ns - mdio.last_rise_ns >= kMdcMinimumHalfNs,
              "MDC high for %.1f ns", mdio.last_fall_ns - mdio.last_rise_ns);
    if (in_access && mdio.last_fall_ns >= 0.0)
        check(time_ns - mdio.last_fall_ns >= kMdcMinimumHalfNs, "MDC low for %.1f ns",
              time_ns - mdio.last_fall_ns);
    mdio.last_rise_ns = time_ns;
    if (!mdio.phy_drives)
        check(time_ns - mdio.last_change_ns >= kMdioSetupNs,
              "MDIO changed %.1f ns before the MDC rising edge", time_ns - mdio.last_change_ns);

    // Preamble and start
    if (mdio.index < 0) {
        if (level) {
            mdio.ones++;
            return 0;
        }
        check(mdio.ones == 32, "MDIO start after %d preamble bits", mdio.ones);
        mdio.ones = 0;
        mdio.index = 1;
        return 0;
    }

    int index = mdio.index++;
    if (index == 1) {
        check(level == 1, "MDIO start bits 00");
    } else if (index == 2 || index == 3) {
        mdio.read = index == 2 ? level == 1 : mdio.read;
        if (index == 3)
            check(level == (mdio.read ? 0 : 1), "MDIO opcode %d%d", mdio.read ? 1 : 0, level);
    } else if (index <= 8) {
        mdio.phy = (mdio.phy << 1 | level) & 31;
    } else if (index <= 13) {
        mdio.reg = (mdio.reg << 1 | level) & 31;
    } else if (mdio.read) {
        // Turnaround: released in the first bit, the model drives 0 in the second
        if (index == 14) {
            mdio.output_ns = (mdio.accesses.size() % 2) ? 290 : 20;
            mdio.phy_drives = true;
            mdio.release_ns = 1e18;
            mdio.data = mdio.regs[mdio.phy][mdio.reg];
            return 8 | drive_action(true, 0);
        }
        if (index == 15) {
            check(level == 0, "MDIO turnaround reads 1 while the PHY drives 0");
            return drive_action(true, mdio.data >> 15);
        }
        int bit = 31 - index;
        check(level == ((mdio.data >> bit) & 1), "MDIO read data bit %d reads %d while the PHY "
              "drives %d", bit, level, (mdio.data >> bit) & 1);
        if (bit > 0)
            return drive_action(true, mdio.data >> (bit - 1));
        mdio.accesses.push_back({true, mdio.phy, mdio.reg, mdio.data});
        note("MDIO read PHY %d register %d: 0x%04x", mdio.phy, mdio.reg, mdio.data);
        mdio.index = -1;
        mdio.phy = mdio.reg = 0;
        mdio.release_ns = time_ns + mdio.output_ns;
        return drive_action(false, 1);
    } else {
        if (index == 14 || index == 15) {
            check(level == (index == 14 ? 1 : 0), "MDIO write turnaround bit %d reads %d",
                  index - 14, level);
            return 0;
        }
        mdio.data = uint16_t(mdio.data << 1 | level);
        if (index == 31) {
            mdio.regs[mdio.phy][mdio.reg] = mdio.data;
            mdio.accesses.push_back({false, mdio.phy, mdio.reg, mdio.data});
            note("MDIO write PHY %d register %d: 0x%04x", mdio.phy, mdio.reg, mdio.data);
            mdio.index = -1;
            mdio.phy = mdio.reg = 0;
        }
    }
    return 0;
}

}  // namespace

extern "C" {

int tb_mdio_edge(int rising, int level, double time_ns) {
    now_ns = std::max(now_ns, time_ns);
    if (rising)
        return mdio_rise(level, time_ns);
    mdio.last_fall_ns = time_ns;
    return 0;
}

// Any change of the line that the model did not make is the device's
void tb_mdio_change(int level, double time_ns) {
    (void)level;
    now_ns = std::max(now_ns, time_ns);
    if (mdio.phy_drives) {
        if (!(mdio.index < 0 && time_ns > mdio.release_ns + 1.0))
            return;
        mdio.phy_drives = false;
    }
    if (mdio.last_rise_ns >= 0.0)
        check(time_ns - mdio.last_rise_ns >= kMdioHoldNs,
              "MDIO changed %.1f ns after the MDC rising edge", time_ns - mdio.last_rise_ns);
    mdio.last_change_ns = time_ns;
}

// The line followed the test pull-up and pull-down in the read turnaround
void tb_mdio_released(int with_pull_up, int with_pull_down) {
    if (planted == "mdio_turnaround")
        with_pull_down = 0;
    check(with_pull_up && with_pull_down, "device drives MDIO in the read turnaround (%s)",
          with_pull_up ? "low" : "high");
}

// A value written straight into a counter's RAM word
void tb_stats_deposit(int port, int k, int low, int high) {
    port_stats[port].expected[k] = uint64_t(uint32_t(low)) | uint64_t(uint32_t(high)) << 32;
}

int tb_mdio_register(int phy, int reg) {
    return mdio.regs[phy & 31][reg & 31];
}

int tb_mdio_accesses() {
    return int(mdio.accesses.size());
}

}  // extern "C"
