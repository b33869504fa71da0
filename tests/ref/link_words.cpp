// Link words built from the interface specification

#include "link_words.h"

uint64_t field(uint64_t word, int high, int low) {
    int width = high - low + 1;
    uint64_t mask = width >= 64 ? ~0ull : (1ull << width) - 1;
    return (word >> low) & mask;
}

int cells_for(int length) { return (length + 63) / 64; }

int payload_words(int length) { return (length + 7) / 8; }

uint32_t crc_serial(uint32_t crc, int width, uint32_t polynomial, uint64_t data, int bits) {
    uint32_t top = 1u << (width - 1);
    uint32_t mask = width == 32 ? 0xFFFFFFFFu : (1u << width) - 1;
    for (int i = 0; i < bits; ++i) {
        bool feedback = ((crc & top) != 0) != (((data >> i) & 1) != 0);
        crc = (crc << 1) & mask;
        if (feedback) crc ^= polynomial;
    }
    return crc;
}

// Apply x^8 + x^2 + x + 1 over header bits [55:0], starting from zero
uint8_t expected_crc8(uint64_t bits_55_0) {
    return static_cast<uint8_t>(crc_serial(0x00, 8, 0x07, bits_55_0, 56));
}

uint16_t expected_crc16(uint16_t crc, uint64_t data, int bits) {
    return static_cast<uint16_t>(crc_serial(crc, 16, 0x1021, data, bits));
}

// Compute the Ethernet FCS bit by bit, reflected, as sent on the wire
uint32_t expected_fcs(const std::vector<uint8_t>& bytes) {
    uint32_t crc = 0xFFFFFFFFu;
    for (uint8_t byte : bytes) {
        for (int i = 0; i < 8; ++i) {
            bool feedback = ((crc ^ (byte >> i)) & 1) != 0;
            crc >>= 1;
            if (feedback) crc ^= 0xEDB88320u;
        }
    }
    return ~crc;
}

uint64_t expected_header(int voq, int length, uint16_t link_seq, int gseq) {
    uint64_t word = 0x1;
    word |= uint64_t(voq & 0x1FF) << 2;
    word |= uint64_t(length & 0x7FF) << 11;
    word |= uint64_t(link_seq) << 22;
    word |= uint64_t(gseq & 0x7) << 38;
    word |= uint64_t(expected_crc8(word)) << 56;
    return word;
}

uint64_t expected_report(int voq, int gseq, bool emptied, uint32_t released, int packets,
                         uint32_t deficit) {
    uint64_t word = 0x3;
    word |= uint64_t(gseq & 0x7) << 2;
    word |= uint64_t(emptied ? 1 : 0) << 5;
    word |= uint64_t(voq & 0x1FF) << 6;
    word |= uint64_t(released & 0x3FFFF) << 15;
    word |= uint64_t(packets & 0xFFF) << 33;
    word |= uint64_t(deficit & 0x3FFFF) << 45;
    return word;
}

uint64_t expected_idle(const int voq[3], const int cells[3]) {
    uint64_t word = 0;
    for (int r = 0; r < 3; ++r) {
        if (cells[r] != 4095) word |= uint64_t(voq[r] & 0x1FF) << (21 * r + 1);
        word |= uint64_t(cells[r] & 0xFFF) << (21 * r + 10);
    }
    return word;
}

uint64_t expected_control(const uint64_t data[31], int start, int ends, unsigned status,
                          int report_voq, int report_cells) {
    uint64_t word = 0x5C;
    word |= uint64_t(start & 0x1F) << 8;
    word |= uint64_t(ends & 0x7) << 13;
    word |= uint64_t(status & 0xF) << 16;
    word |= uint64_t(report_voq & 0x1FF) << 20;
    word |= uint64_t(report_cells & 0xFFF) << 29;

    uint16_t crc = 0xFFFF;
    for (int i = 0; i < 31; ++i) crc = expected_crc16(crc, data[i], 64);
    crc = expected_crc16(crc, word, 48);
    return word | uint64_t(crc) << 48;
}

uint64_t expected_grant_lane_word(unsigned type, uint32_t bits_31_4) {
    uint64_t word = (type & 0xF) | uint64_t(bits_31_4 & 0x0FFFFFFFu) << 4;
    return word | uint64_t(expected_crc16(0xFFFF, word, 32)) << 32;
}

std::vector<uint8_t> build_frame(bool tagged, int vid, int pcp, int length, uint32_t seed) {
    std::vector<uint8_t> frame = {0x02, 0x00, 0x5E, 0x10, 0x00, 0x01,
                                  0x02, 0x00, 0x5E, 0x20, 0x00, 0x02};
    if (tagged) {
        frame.push_back(0x81);
        frame.push_back(0x00);
        frame.push_back(static_cast<uint8_t>((pcp & 7) << 5 | (vid >> 8 & 0xF)));
        frame.push_back(static_cast<uint8_t>(vid & 0xFF));
    }
    frame.push_back(0x88);
    frame.push_back(0xB5);

    // Fill the payload from a xorshift sequence
    uint32_t state = seed * 2654435761u + 0x9E3779B9u;
    while (static_cast<int>(frame.size()) < length - 4) {
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        frame.push_back(static_cast<uint8_t>(state));
    }

    // Append the FCS, least significant byte first
    uint32_t fcs = expected_fcs(frame);
    for (int i = 0; i < 4; ++i) frame.push_back(static_cast<uint8_t>(fcs >> (8 * i)));
    return frame;
}
