// Model set-up and output parsing for the tests

#include "bench.h"

#include "harness.h"
#include "link_words.h"

oxted::Config bench_config() {
    oxted::Config config;
    config.port_enable = 0xFF;
    for (int port = 0; port < oxted::kPorts; ++port) {
        config.pcp_map[port] = 0xE4E4;
        for (int destination = 0; destination < 128; ++destination)
            config.vlan[port][destination + 1] = static_cast<uint8_t>(0x80 | destination);
    }
    return config;
}

int vid_for(int voq) { return voq / 4 + 1; }
int pcp_for(int voq) { return voq % 4; }

oxted::Admission Bench::offer(int port, int voq, int length, uint32_t seed) {
    return model.offer(port, build_frame(true, vid_for(voq), pcp_for(voq), length, seed));
}

std::vector<uint8_t> Bench::enqueue(int port, int voq, int length, uint32_t seed) {
    std::vector<uint8_t> frame = build_frame(true, vid_for(voq), pcp_for(voq), length, seed);
    oxted::Admission admission = model.offer(port, frame);
    CHECK(admission.admitted);
    CHECK_EQ(admission.voq, voq);
    return frame;
}

std::vector<oxted::LinkWord> take(oxted::Model& model, size_t count) {
    std::vector<oxted::LinkWord> words;
    auto& output = model.output();
    while (count-- > 0 && !output.empty()) {
        words.push_back(output.front());
        output.pop_front();
    }
    return words;
}

std::vector<oxted::LinkWord> take_all(oxted::Model& model) { return take(model, SIZE_MAX); }

std::vector<SentItem> parse_words(const std::vector<oxted::LinkWord>& words) {
    std::vector<SentItem> items;
    size_t i = 0;
    while (i < words.size()) {
        const oxted::LinkWord& word = words[i];
        SentItem item;

        if (word.kind == oxted::WordKind::Report) {
            CHECK_EQ(field(word.data, 1, 0), 3u);
            CHECK(!word.last);
            item.is_report = true;
            item.report.word = word.data;
            item.report.gseq = static_cast<int>(field(word.data, 4, 2));
            item.report.emptied = field(word.data, 5, 5) != 0;
            item.report.voq = static_cast<int>(field(word.data, 14, 6));
            item.report.released = static_cast<uint32_t>(field(word.data, 32, 15));
            item.report.packets = static_cast<int>(field(word.data, 44, 33));
            item.report.deficit = static_cast<uint32_t>(field(word.data, 62, 45));
            CHECK_EQ(field(word.data, 63, 62), 0u);
            item.words = 1;
            items.push_back(item);
            ++i;
            continue;
        }

        if (word.kind != oxted::WordKind::Header) {
            check_failed(__FILE__, __LINE__,
                         "payload word " + std::to_string(i) + " outside a packet");
            return items;
        }

        SentPacket& packet = item.packet;
        packet.header = word.data;
        CHECK_EQ(field(word.data, 1, 0), 1u);
        packet.voq = static_cast<int>(field(word.data, 10, 2));
        packet.length = static_cast<int>(field(word.data, 21, 11));
        packet.link_seq = static_cast<uint16_t>(field(word.data, 37, 22));
        packet.gseq = static_cast<int>(field(word.data, 40, 38));
        CHECK_EQ(field(word.data, 55, 41), 0u);
        CHECK_EQ(field(word.data, 63, 56), expected_crc8(field(word.data, 55, 0)));
        CHECK(!word.last);

        int count = payload_words(packet.length);
        if (i + 1 + count > words.size()) {
            check_failed(__FILE__, __LINE__, "packet at word " + std::to_string(i) + " is cut short");
            return items;
        }
        for (int w = 0; w < count; ++w) {
            const oxted::LinkWord& payload = words[i + 1 + w];
            CHECK(payload.kind == oxted::WordKind::Payload);
            CHECK_EQ(payload.last, w == count - 1);
            for (int b = 0; b < 8; ++b) {
                uint8_t byte = static_cast<uint8_t>(payload.data >> (8 * b));
                if (w * 8 + b < packet.length)
                    packet.bytes.push_back(byte);
                else
                    CHECK_EQ(byte, 0);
            }
        }
        item.words = 1 + count;
        items.push_back(item);
        i += 1 + count;
    }
    return items;
}

std::vector<SentPacket> packets_of(const std::vector<SentItem>& items) {
    std::vector<SentPacket> packets;
    for (const SentItem& item : items)
        if (!item.is_report) packets.push_back(item.packet);
    return packets;
}

std::vector<SentReport> reports_of(const std::vector<SentItem>& items) {
    std::vector<SentReport> reports;
    for (const SentItem& item : items)
        if (item.is_report) reports.push_back(item.report);
    return reports;
}
