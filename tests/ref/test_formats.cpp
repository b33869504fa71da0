// Word format tests

#include <random>

#include "bench.h"
#include "harness.h"
#include "link_words.h"

using namespace oxted;

static uint64_t reverse_byte(uint8_t byte) {
    uint64_t reversed = 0;
    for (int i = 0; i < 8; ++i)
        if (byte >> i & 1) reversed |= 1u << (7 - i);
    return reversed;
}

// Check the bit-serial loops on the published check values of the
// standard forms, which feed each byte most significant bit first
TEST(crc_loops_match_check_values) {
    const std::string text = "123456789";
    uint32_t crc16 = 0xFFFF;
    uint32_t crc8 = 0x00;
    for (char c : text) {
        crc16 = crc_serial(crc16, 16, 0x1021, reverse_byte(static_cast<uint8_t>(c)), 8);
        crc8 = crc_serial(crc8, 8, 0x07, reverse_byte(static_cast<uint8_t>(c)), 8);
    }
    CHECK_EQ(crc16, 0x29B1u);
    CHECK_EQ(crc8, 0xF4u);
    CHECK_EQ(expected_fcs(std::vector<uint8_t>(text.begin(), text.end())), 0xCBF43926u);
}

TEST(crc8_header_matches_serial) {
    CHECK_EQ(crc8_header(0), 0u);

    // Expect the polynomial from a lone one in bit 55, which enters last
    CHECK_EQ(crc8_header(1ull << 55), 0x07u);
    CHECK_EQ(crc8_header(1), expected_crc8(1));

    std::mt19937_64 random(8);
    for (int i = 0; i < 2000; ++i) {
        uint64_t bits = random() & ((1ull << 56) - 1);
        CHECK_EQ(crc8_header(bits), expected_crc8(bits));
    }
}

TEST(crc16_update_matches_serial) {
    // Shift a single one into a zero register to leave the polynomial
    CHECK_EQ(crc16_update(0x0000, 1, 1), 0x1021u);
    CHECK_EQ(crc16_update(0xFFFF, 0, 0), 0xFFFFu);

    std::mt19937_64 random(16);
    for (int i = 0; i < 2000; ++i) {
        uint16_t start = static_cast<uint16_t>(random());
        int bits = 1 + static_cast<int>(random() % 64);
        uint64_t data = random();
        if (bits < 64) data &= (1ull << bits) - 1;
        CHECK_EQ(crc16_update(start, data, bits), expected_crc16(start, data, bits));
    }

    // Check that two steps chain like one
    uint64_t word = 0x0123456789ABCDEFull;
    uint16_t whole = crc16_update(0xFFFF, word, 64);
    uint16_t split = crc16_update(crc16_update(0xFFFF, word & 0xFFFFFFFF, 32), word >> 32, 32);
    CHECK_EQ(whole, split);
    CHECK_EQ(whole, expected_crc16(0xFFFF, word, 64));
}

TEST(header_word_fields) {
    uint64_t word = header_word(421, 1522, 0xBEEF, 5);
    CHECK_EQ(field(word, 1, 0), 1u);
    CHECK_EQ(field(word, 10, 2), 421u);
    CHECK_EQ(field(word, 21, 11), 1522u);
    CHECK_EQ(field(word, 37, 22), 0xBEEFu);
    CHECK_EQ(field(word, 40, 38), 5u);
    CHECK_EQ(field(word, 55, 41), 0u);
    CHECK_EQ(field(word, 63, 56), expected_crc8(field(word, 55, 0)));
    CHECK_EQ(word, expected_header(421, 1522, 0xBEEF, 5));

    CHECK_EQ(header_word(511, 64, 0, 7), expected_header(511, 64, 0, 7));
    CHECK_EQ(header_word(0, 65, 0xFFFF, 0), expected_header(0, 65, 0xFFFF, 0));
}

TEST(report_word_fields) {
    GrantResult result;
    result.packets = 87;
    result.released = 132414;
    result.deficit = 177;
    result.emptied = false;
    uint64_t word = report_word(300, 6, result);
    CHECK_EQ(field(word, 1, 0), 3u);
    CHECK_EQ(field(word, 4, 2), 6u);
    CHECK_EQ(field(word, 5, 5), 0u);
    CHECK_EQ(field(word, 14, 6), 300u);
    CHECK_EQ(field(word, 32, 15), 132414u);
    CHECK_EQ(field(word, 44, 33), 87u);
    CHECK_EQ(field(word, 62, 45), 177u);
    CHECK_EQ(field(word, 63, 62), 0u);

    // Use the widest values that the fields hold
    result.packets = 2047;
    result.released = 262143;
    result.deficit = 0;
    result.emptied = true;
    CHECK_EQ(report_word(511, 7, result), expected_report(511, 7, true, 262143, 2047, 0));

    result.packets = 0;
    result.released = 0;
    result.deficit = 230896;
    result.emptied = false;
    CHECK_EQ(report_word(1, 0, result), expected_report(1, 0, false, 0, 0, 230896));
}

TEST(idle_word_fields) {
    const int voq[3] = {5, 300, 511};
    const int cells[3] = {0, 2560, 4094};
    uint64_t word = idle_word(voq, cells);
    CHECK_EQ(field(word, 0, 0), 0u);
    CHECK_EQ(field(word, 9, 1), 5u);
    CHECK_EQ(field(word, 21, 10), 0u);
    CHECK_EQ(field(word, 30, 22), 300u);
    CHECK_EQ(field(word, 42, 31), 2560u);
    CHECK_EQ(field(word, 51, 43), 511u);
    CHECK_EQ(field(word, 63, 52), 4094u);
    CHECK_EQ(word, expected_idle(voq, cells));
}

TEST(idle_word_without_report) {
    const int voq[3] = {5, 300, 511};
    const int cells[3] = {0, 2560, kNoReport};
    uint64_t word = idle_word(voq, cells);
    CHECK_EQ(field(word, 51, 43), 0u);
    CHECK_EQ(field(word, 63, 52), 4095u);
    CHECK_EQ(word, expected_idle(voq, cells));

    // Expect only the three cells fields when no slot has a report
    const int none[3] = {kNoReport, kNoReport, kNoReport};
    CHECK_EQ(idle_word(voq, none), 0xFFF0'0000'0000'0000ull | 0xFFFull << 31 | 0xFFFull << 10);
}

TEST(control_word_fields) {
    std::mt19937_64 random(31);
    uint64_t data[31];
    for (uint64_t& word : data) word = random();

    uint64_t word = control_word(data, 7, 3, 0x5, 77, 1234);
    CHECK_EQ(field(word, 7, 0), 0x5Cu);
    CHECK_EQ(field(word, 12, 8), 7u);
    CHECK_EQ(field(word, 15, 13), 3u);
    CHECK_EQ(field(word, 19, 16), 0x5u);
    CHECK_EQ(field(word, 28, 20), 77u);
    CHECK_EQ(field(word, 40, 29), 1234u);
    CHECK_EQ(field(word, 47, 41), 0u);
    CHECK_EQ(word, expected_control(data, 7, 3, 0x5, 77, 1234));

    // Check that every data word is covered by the CRC
    for (int i = 0; i < 31; ++i) {
        uint64_t changed[31];
        std::copy(data, data + 31, changed);
        changed[i] ^= 1ull << (i * 2 % 64);
        CHECK(control_word(changed, 7, 3, 0x5, 77, 1234) != word);
    }

    CHECK_EQ(control_word(data, 31, 0, 0, 0, kNoReport),
             expected_control(data, 31, 0, 0, 0, kNoReport));
    CHECK_EQ(control_word(data, 0, 4, 0xF, 511, 0), expected_control(data, 0, 4, 0xF, 511, 0));
}

TEST(training_word_value) { CHECK_EQ(training_word(), 0x4B4B4B4B4B4B4B4Bull); }

TEST(grant_lane_words) {
    // Pack the grant as voq at bit 4, allowance at 13 and gseq at 29
    uint64_t grant = grant_word(300, 65535, 3);
    CHECK_EQ(field(grant, 3, 0), 0x2u);
    CHECK_EQ(field(grant, 12, 4), 300u);
    CHECK_EQ(field(grant, 28, 13), 65535u);
    CHECK_EQ(field(grant, 31, 29), 3u);
    CHECK_EQ(field(grant, 47, 32), expected_crc16(0xFFFF, field(grant, 31, 0), 32));
    CHECK_EQ(field(grant, 63, 48), 0u);
    CHECK_EQ(grant, expected_grant_lane_word(0x2, 300 | 65535u << 9 | 3u << 25));
    CHECK_EQ(grant_word(0, 0, 0), expected_grant_lane_word(0x2, 0));
    CHECK_EQ(grant_word(511, 1, 7), expected_grant_lane_word(0x2, 511 | 1u << 9 | 7u << 25));

    CHECK_EQ(grant_idle_word(), expected_grant_lane_word(0x1, 0));
    CHECK_EQ(grant_training_word(), expected_grant_lane_word(0x4, 0xA3C5E96));

    uint64_t resume = grant_resume_word(0x1234);
    CHECK_EQ(field(resume, 3, 0), 0x8u);
    CHECK_EQ(field(resume, 19, 4), 0x1234u);
    CHECK_EQ(field(resume, 31, 20), 0u);
    CHECK_EQ(resume, expected_grant_lane_word(0x8, 0x1234));
    CHECK_EQ(grant_resume_word(0xFFFF), expected_grant_lane_word(0x8, 0xFFFF));
}

TEST(frame_helpers) {
    const std::string text = "123456789";
    CHECK_EQ(ethernet_fcs(std::vector<uint8_t>(text.begin(), text.end())), 0xCBF43926u);

    // Check the tag, the length and the FCS, sent least significant byte first
    std::vector<uint8_t> tagged = make_frame(0x020000000001, 0x020000000002, true, 0xABC, 6, 100, 9);
    REQUIRE(tagged.size() == 100u);
    CHECK_EQ(tagged[12], 0x81);
    CHECK_EQ(tagged[13], 0x00);
    CHECK_EQ(tagged[14], 0xCA);
    CHECK_EQ(tagged[15], 0xBC);
    std::vector<uint8_t> body(tagged.begin(), tagged.end() - 4);
    uint32_t fcs = expected_fcs(body);
    CHECK_EQ(ethernet_fcs(body), fcs);
    for (int i = 0; i < 4; ++i) CHECK_EQ(tagged[96 + i], static_cast<uint8_t>(fcs >> (8 * i)));

    std::vector<uint8_t> untagged = make_frame(0x020000000001, 0x020000000002, false, 0, 0, 64, 9);
    REQUIRE(untagged.size() == 64u);
    CHECK(!(untagged[12] == 0x81 && untagged[13] == 0x00));
    body.assign(untagged.begin(), untagged.end() - 4);
    fcs = expected_fcs(body);
    for (int i = 0; i < 4; ++i) CHECK_EQ(untagged[60 + i], static_cast<uint8_t>(fcs >> (8 * i)));

    std::vector<uint8_t> largest = make_frame(1, 2, true, 1, 0, 1522, 0);
    CHECK_EQ(largest.size(), 1522u);

    // Check the addresses, the EtherType and the payload sequence of the header
    const uint8_t addresses[12] = {0x02, 0, 0, 0, 0, 0x01, 0x02, 0, 0, 0, 0, 0x02};
    for (int i = 0; i < 12; ++i) CHECK_EQ(tagged[i], addresses[i]);
    CHECK_EQ(tagged[16], 0x88);
    CHECK_EQ(tagged[17], 0xB5);
    CHECK_EQ(untagged[12], 0x88);
    CHECK_EQ(untagged[13], 0xB5);
    uint32_t x = 9;
    for (int k = 0; k < 100 - 18 - 4; ++k) {
        x = 1664525u * x + 1013904223u;
        CHECK_EQ(tagged[18 + k], static_cast<uint8_t>(x >> 24));
    }
}

// Send a 65-byte and a 1,522-byte frame and check every word of the grant
TEST(packet_words_on_link) {
    Bench bench;
    std::vector<uint8_t> short_frame = bench.enqueue(1, 9, 65, 11);
    std::vector<uint8_t> long_frame = bench.enqueue(1, 9, 1522, 12);
    uint16_t seq = bench.model.next_link_seq();

    // Release both with 1,587 of 2,000 bytes, then the VOQ is empty
    GrantResult result = bench.model.grant(9, 2000, 4);
    CHECK_EQ(result.packets, 2);
    CHECK_EQ(result.released, 1587u);
    CHECK_EQ(result.deficit, 0u);
    CHECK(result.emptied);

    // Expect 1 + 9, then 1 + 191 words, then the report
    std::vector<LinkWord> words = take_all(bench.model);
    REQUIRE(words.size() == 203u);
    CHECK(words[0].kind == WordKind::Header);
    CHECK_EQ(words[0].data, expected_header(9, 65, seq, 4));
    CHECK_EQ(words[0].data, header_word(9, 65, seq, 4));
    CHECK(words[9].last);
    CHECK_EQ(words[9].data, uint64_t(short_frame[64]));
    CHECK(words[10].kind == WordKind::Header);
    CHECK_EQ(words[10].data, expected_header(9, 1522, static_cast<uint16_t>(seq + 1), 4));
    CHECK(words[201].last);
    CHECK(words[202].kind == WordKind::Report);
    CHECK_EQ(words[202].data, expected_report(9, 4, true, 1587, 2, 0));
    CHECK_EQ(words[202].data, report_word(9, 4, result));

    // Check byte i of the frame in byte i mod 8 of word i / 8
    std::vector<SentPacket> packets = packets_of(parse_words(words));
    REQUIRE(packets.size() == 2u);
    CHECK(packets[0].bytes == short_frame);
    CHECK(packets[1].bytes == long_frame);
    CHECK_EQ(words[1].data, uint64_t(short_frame[0]) | uint64_t(short_frame[1]) << 8 |
                                uint64_t(short_frame[2]) << 16 | uint64_t(short_frame[3]) << 24 |
                                uint64_t(short_frame[4]) << 32 | uint64_t(short_frame[5]) << 40 |
                                uint64_t(short_frame[6]) << 48 | uint64_t(short_frame[7]) << 56);
    CHECK_EQ(bench.model.next_link_seq(), static_cast<uint16_t>(seq + 2));
}
