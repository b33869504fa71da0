// Case file runner

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "oxted_ref.h"

using namespace oxted;

namespace {

const char* const kCauseNames[] = {
    "fcs",       "runt",       "oversize",   "rx_error",    "fifo_full",
    "vlan_miss", "vlan_parity", "buffer_full", "voq_limit", "port_limit",
    "port_reset", "disabled",   "mac_control", "shared_limit",
};
static_assert(sizeof kCauseNames / sizeof kCauseNames[0] == kDropCauses, "a name per cause");

struct ParseError : std::runtime_error {
    using std::runtime_error::runtime_error;
};

class Line {
public:
    Line(const std::string& text) {
        std::istringstream stream(text.substr(0, text.find('#')));
        std::string token;
        while (stream >> token)
            tokens_.push_back(token);
    }

    bool empty() const { return tokens_.empty(); }
    size_t size() const { return tokens_.size(); }
    const std::string& word(size_t i) const { return tokens_.at(i); }

    void arguments(size_t low, size_t high) const {
        size_t count = tokens_.size() - 1;
        if (count < low || count > high)
            throw ParseError("wrong number of arguments");
    }

    uint64_t number(size_t i, uint64_t limit) const {
        const std::string& text = tokens_.at(i);
        bool hex = text.size() > 2 && text[0] == '0' && (text[1] == 'x' || text[1] == 'X');
        const std::string digits = hex ? text.substr(2) : text;
        const char* allowed = hex ? "0123456789abcdefABCDEF" : "0123456789";
        if (digits.empty() || digits.size() > 16 ||
            digits.find_first_not_of(allowed) != std::string::npos)
            throw ParseError("not a number: " + text);
        uint64_t value = std::stoull(digits, nullptr, hex ? 16 : 10);
        if (value > limit)
            throw ParseError(text + " is above " + std::to_string(limit));
        return value;
    }

    int cause(size_t i) const {
        for (int c = 0; c < kDropCauses; c++)
            if (tokens_.at(i) == kCauseNames[c])
                return c;
        return int(number(i, kDropCauses - 1));
    }

private:
    std::vector<std::string> tokens_;
};

struct Decoded {
    bool found = false;
    uint64_t word = 0;
    std::string problem;
};

class Runner {
public:
    Runner() : model_(Config()) {}

    int passed = 0;
    int failed = 0;

    void run(int number, const std::string& text);

private:
    Model model_;
    std::vector<LinkWord> sent_;
    size_t packet_cursor_ = 0;
    size_t report_cursor_ = 0;
    Admission last_;
    bool offered_ = false;

    void expect(int number, const Line& line);
    void check(int number, const std::string& text, bool ok, const std::string& got);
    void refused(int number, const std::string& what);
    Decoded next_packet();
    void drop_cut_packet();
    Decoded next_report();
};

void Runner::check(int number, const std::string& text, bool ok, const std::string& got) {
    if (ok) {
        passed++;
        std::printf("line %d: pass: %s\n", number, text.c_str());
    } else {
        failed++;
        std::printf("line %d: FAIL: %s (model: %s)\n", number, text.c_str(), got.c_str());
    }
}

// A configuration write that the host block would refuse never reaches the
// cell manager, so a case that makes one is wrong
void Runner::refused(int number, const std::string& what) {
    failed++;
    std::printf("line %d: FAIL: the host block refuses %s, so it is not applied\n", number,
                what.c_str());
}

// Forget a packet whose words were cut by a fault, as the fabric does
void Runner::drop_cut_packet() {
    size_t index = sent_.size();
    while (index > 0 && sent_[index - 1].kind == WordKind::Payload && !sent_[index - 1].last)
        index--;
    if (index > 0 && sent_[index - 1].kind == WordKind::Header) {
        sent_.resize(index - 1);
        packet_cursor_ = std::min(packet_cursor_, sent_.size());
        report_cursor_ = std::min(report_cursor_, sent_.size());
    }
}

// Find the next header after the last one checked and verify its payload
// once every payload word has been sent
Decoded Runner::next_packet() {
    Decoded result;
    while (packet_cursor_ < sent_.size() && sent_[packet_cursor_].kind != WordKind::Header)
        packet_cursor_++;
    if (packet_cursor_ == sent_.size())
        return result;
    result.found = true;
    result.word = sent_[packet_cursor_++].data;

    // Check the header and the frame FCS
    if (crc8_header(result.word & 0x00FFFFFFFFFFFFFFull) != result.word >> 56)
        result.problem = "bad header check";
    int length = int((result.word >> 11) & 0x7FF);
    std::vector<uint8_t> frame;
    size_t index = packet_cursor_;
    while (index < sent_.size() && sent_[index].kind == WordKind::Payload) {
        for (int b = 0; b < 8; b++)
            frame.push_back(uint8_t(sent_[index].data >> (8 * b)));
        if (sent_[index++].last)
            break;
    }
    if (int(frame.size()) < length || length < 8)
        return result;
    frame.resize(length);
    uint32_t fcs = frame[length - 4] | frame[length - 3] << 8 | frame[length - 2] << 16 |
                   uint32_t(frame[length - 1]) << 24;
    frame.resize(length - 4);
    if (ethernet_fcs(frame) != fcs)
        result.problem = "payload FCS wrong";
    return result;
}

Decoded Runner::next_report() {
    Decoded result;
    while (report_cursor_ < sent_.size() && sent_[report_cursor_].kind != WordKind::Report)
        report_cursor_++;
    if (report_cursor_ < sent_.size()) {
        result.found = true;
        result.word = sent_[report_cursor_++].data;
    }
    return result;
}

void Runner::run(int number, const std::string& text) {
    Line line(text);
    if (line.empty())
        return;
    const std::string& command = line.word(0);
    Config& config = model_.config();

    if (command == "vlan") {
        line.arguments(4, 4);
        int port = int(line.number(1, kPorts - 1));
        int vid = int(line.number(2, 4095));
        uint64_t destination = line.number(3, 127);
        uint64_t valid = line.number(4, 1);
        config.vlan[port][vid] = uint8_t(destination | valid << 7);
    } else if (command == "pcp") {
        line.arguments(2, 2);
        config.pcp_map[line.number(1, kPorts - 1)] = uint16_t(line.number(2, 0xFFFF));
    } else if (command == "pvid") {
        line.arguments(2, 2);
        config.pvid[line.number(1, kPorts - 1)] = uint16_t(line.number(2, 4095));
    } else if (command == "voq_limit") {
        line.arguments(2, 2);
        config.voq_limit[line.number(1, kVoqs - 1)] = uint16_t(line.number(2, 4095));
    } else if (command == "port_limit") {
        line.arguments(2, 2);
        config.port_limit[line.number(1, kPorts - 1)] = uint16_t(line.number(2, 4095));
    } else if (command == "reserve") {
        line.arguments(3, 3);
        int group = int(line.number(1, kGroups - 1));
        int cells = int(line.number(2, 4095));
        int code = int(line.number(3, 15));
        if (reserve_allowed(config, group, cells, code, true))
            model_.reserve(group, cells, code);
        else
            refused(number, "RESERVE " + std::to_string(group));
    } else if (command == "pause_free") {
        line.arguments(2, 2);
        int xoff = int(line.number(1, 4095));
        int xon = int(line.number(2, 4095));
        if (pause_free_allowed(config, xoff, xon)) {
            config.pause_free_xoff = uint16_t(xoff);
            config.pause_free_xon = uint16_t(xon);
        } else {
            refused(number, "PAUSE_FREE");
        }
    } else if (command == "enable") {
        line.arguments(1, 1);
        config.port_enable = uint8_t(line.number(1, 0xFF));
    } else if (command == "frame") {
        line.arguments(4, 5);
        int port = int(line.number(1, kPorts - 1));
        bool tagged = line.word(2) != "untagged";
        int vid = tagged ? int(line.number(2, 4095)) : 0;
        int pcp = int(line.number(3, 7));
        int length = int(line.number(4, 2047));
        uint32_t seed = line.size() > 5 ? uint32_t(line.number(5, 0xFFFFFFFF)) : 0;
        if (length < (tagged ? 22 : 18))
            throw ParseError("length too short for the frame headers");
        last_ = model_.offer(port, case_frame(port, tagged, vid, pcp, length, seed));
        offered_ = true;
    } else if (command == "frames") {
        line.arguments(5, 5);
        int count = int(line.number(1, kCells));
        int port = int(line.number(2, kPorts - 1));
        bool tagged = line.word(3) != "untagged";
        int vid = tagged ? int(line.number(3, 4095)) : 0;
        int pcp = int(line.number(4, 7));
        int length = int(line.number(5, 2047));
        if (count == 0)
            throw ParseError("no frames to offer");
        if (length < (tagged ? 22 : 18))
            throw ParseError("length too short for the frame headers");
        for (int i = 0; i < count; i++)
            last_ = model_.offer(port, case_frame(port, tagged, vid, pcp, length, uint32_t(i)));
        offered_ = true;
    } else if (command == "mac_drop") {
        line.arguments(2, 2);
        model_.mac_drop(int(line.number(1, kPorts - 1)), line.cause(2));
    } else if (command == "grant") {
        line.arguments(3, 3);
        model_.grant(int(line.number(1, kVoqs - 1)), uint32_t(line.number(2, 0xFFFF)),
                     int(line.number(3, 7)));
    } else if (command == "discard") {
        line.arguments(0, 0);
        model_.grant_discarded();
    } else if (command == "send") {
        line.arguments(1, 1);
        std::deque<LinkWord>& output = model_.output();
        size_t count = line.word(1) == "all" ? output.size() : line.number(1, 1u << 30);
        if (count > output.size()) {
            failed++;
            std::printf("line %d: FAIL: send %zu, but only %zu words are waiting\n", number,
                        count, output.size());
            count = output.size();
        }
        for (size_t i = 0; i < count; i++) {
            sent_.push_back(output.front());
            output.pop_front();
        }
    } else if (command == "bad") {
        line.arguments(1, 1);
        model_.mark_bad(uint16_t(line.number(1, 0xFFFF)));
    } else if (command == "free") {
        line.arguments(1, 1);
        model_.free_sent(uint16_t(line.number(1, 0xFFFF)));
    } else if (command == "free_sent") {
        line.arguments(0, 0);
        model_.free_all_sent();
    } else if (command == "fault") {
        line.arguments(0, 0);
        model_.fault();
        drop_cut_packet();
    } else if (command == "resume") {
        line.arguments(1, 1);
        model_.resume(uint16_t(line.number(1, 0xFFFF)));
    } else if (command == "core_reset") {
        line.arguments(0, 0);
        model_.core_reset();
    } else if (command == "expect") {
        expect(number, line);
    } else {
        throw ParseError("unknown command " + command);
    }
}

void Runner::expect(int number, const Line& line) {
    if (line.size() < 2)
        throw ParseError("expect needs a check");
    const std::string& what = line.word(1);
    std::string text;
    for (size_t i = 0; i < line.size(); i++)
        text += (i ? " " : "") + line.word(i);
    auto compare = [&](uint64_t expected, uint64_t got) {
        check(number, text, expected == got, std::to_string(got));
    };

    if (what == "admitted") {
        line.arguments(2, 3);
        bool admitted = line.number(2, 1);
        int cause = line.size() > 3 ? line.cause(3) : -1;
        if (admitted && cause >= 0)
            throw ParseError("an admitted frame has no cause");
        std::string got = !offered_      ? "no frame offered"
                          : last_.admitted ? "admitted"
                                         : std::string("refused, ") + kCauseNames[last_.cause];
        bool ok = offered_ && last_.admitted == admitted && (cause < 0 || cause == last_.cause);
        check(number, text, ok, got);
    } else if (what == "reserve") {
        line.arguments(5, 5);
        bool allowed = reserve_allowed(model_.config(), int(line.number(2, kGroups - 1)),
                                       int(line.number(3, 4095)), int(line.number(4, 15)), true);
        compare(line.number(5, 1), allowed);
    } else if (what == "pause_free") {
        line.arguments(4, 4);
        bool allowed = pause_free_allowed(model_.config(), int(line.number(2, 4095)),
                                          int(line.number(3, 4095)));
        compare(line.number(4, 1), allowed);
    } else if (what == "group_cells") {
        line.arguments(3, 3);
        compare(line.number(3, kCells), model_.group_cells(int(line.number(2, kGroups - 1))));
    } else if (what == "shared_free") {
        line.arguments(2, 2);
        compare(line.number(2, kCells), model_.shared_free());
    } else if (what == "totals") {
        line.arguments(3, 3);
        uint64_t unused = line.number(2, kGroups * 4095);
        uint64_t shared = line.number(3, kCells);
        int got_unused = model_.reserved_unused();
        int got_shared = model_.shared_used();
        check(number, text, unused == uint64_t(got_unused) && shared == uint64_t(got_shared),
              std::to_string(got_unused) + " " + std::to_string(got_shared));
    } else if (what == "exempt") {
        line.arguments(3, 3);
        compare(line.number(3, 1), model_.port_exempt(int(line.number(2, kPorts - 1))));
    } else if (what == "deficit") {
        line.arguments(3, 3);
        compare(line.number(3, 1u << 18), model_.deficit(int(line.number(2, kVoqs - 1))));
    } else if (what == "backlog") {
        line.arguments(3, 3);
        compare(line.number(3, kCells), model_.backlog_cells(int(line.number(2, kVoqs - 1))));
    } else if (what == "queued") {
        line.arguments(3, 3);
        compare(line.number(3, kCells), model_.queued_packets(int(line.number(2, kVoqs - 1))));
    } else if (what == "free") {
        line.arguments(2, 2);
        compare(line.number(2, kCells), model_.free_cells());
    } else if (what == "voq_cells") {
        line.arguments(3, 3);
        compare(line.number(3, kCells), model_.voq_cells(int(line.number(2, kVoqs - 1))));
    } else if (what == "port_cells") {
        line.arguments(3, 3);
        compare(line.number(3, kCells), model_.port_cells(int(line.number(2, kPorts - 1))));
    } else if (what == "drops") {
        line.arguments(4, 4);
        compare(line.number(4, ~0ull),
                model_.drops(int(line.number(2, kPorts - 1)), line.cause(3)));
    } else if (what == "ecc_drops") {
        line.arguments(2, 2);
        compare(line.number(2, ~0ull), model_.ecc_drops());
    } else if (what == "inflight") {
        line.arguments(2, 2);
        compare(line.number(2, kCells), model_.in_flight());
    } else if (what == "packet") {
        line.arguments(3, 3);
        uint64_t voq = line.number(2, kVoqs - 1);
        uint64_t length = line.number(3, 2047);
        Decoded packet = next_packet();
        uint64_t got_voq = (packet.word >> 2) & 0x1FF;
        uint64_t got_length = (packet.word >> 11) & 0x7FF;
        std::string got = !packet.found ? "no packet sent"
                                        : "voq " + std::to_string(got_voq) + " length " +
                                              std::to_string(got_length) + " " + packet.problem;
        check(number, text,
              packet.found && packet.problem.empty() && got_voq == voq && got_length == length,
              got);
    } else if (what == "report") {
        line.arguments(7, 7);
        uint64_t expected[6] = {line.number(2, kVoqs - 1), line.number(3, 7),
                                line.number(4, 2047),      line.number(5, (1u << 18) - 1),
                                line.number(6, (1u << 18) - 1), line.number(7, 1)};
        Decoded report = next_report();
        uint64_t w = report.word;
        uint64_t got[6] = {(w >> 6) & 0x1FF,        (w >> 2) & 0x7,        (w >> 33) & 0xFFF,
                           (w >> 15) & 0x3FFFF,     (w >> 45) & 0x3FFFF,   (w >> 5) & 0x1};
        std::string got_text = "no report sent";
        bool ok = report.found;
        if (report.found) {
            got_text.clear();
            for (int i = 0; i < 6; i++) {
                got_text += (i ? " " : "") + std::to_string(got[i]);
                ok = ok && got[i] == expected[i];
            }
        }
        check(number, text, ok, got_text);
    } else if (what == "idle") {
        line.arguments(1, 1);
        size_t waiting = model_.output().size();
        check(number, text, waiting == 0, std::to_string(waiting) + " words waiting");
    } else {
        throw ParseError("unknown check " + what);
    }
}

}  // namespace

int main(int argc, char** argv) {
    if (argc != 2) {
        std::fprintf(stderr, "usage: oxted_ref CASEFILE\n");
        return 2;
    }
    std::ifstream file(argv[1]);
    if (!file) {
        std::printf("%s: cannot open\n0 passed, 1 failed\n", argv[1]);
        return 1;
    }
    std::printf("case %s\n", argv[1]);

    // Run the lines in order and stop at the first one that does not parse
    Runner runner;
    std::string text;
    int number = 0;
    while (std::getline(file, text)) {
        number++;
        try {
            runner.run(number, text);
        } catch (const ParseError& error) {
            std::printf("line %d: cannot parse: %s: %s\n", number, error.what(), text.c_str());
            runner.failed++;
            break;
        } catch (const std::exception& error) {
            std::printf("line %d: FAIL: %s: %s\n", number, error.what(), text.c_str());
            runner.failed++;
        }
    }

    // Count a case without checks as a failure
    if (runner.passed + runner.failed == 0) {
        std::printf("no checks in the case\n");
        runner.failed++;
    }

    std::printf("%d passed, %d failed\n", runner.passed, runner.failed);
    return runner.failed ? 1 : 0;
}
