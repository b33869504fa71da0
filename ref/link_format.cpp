// Link word formats and framer

#include <stdexcept>

#include "oxted_ref.h"

namespace oxted {

namespace {

constexpr uint64_t kTrainingWord = 0x4B4B4B4B4B4B4B4Bull;
constexpr int kNoReport = 4095;

uint64_t field(uint64_t value, int low, int width) {
    return (value & ((uint64_t(1) << width) - 1)) << low;
}

uint64_t with_grant_crc(uint64_t low_bits) {
    uint16_t crc = crc16_update(0xFFFF, low_bits, 32);
    return (low_bits & 0xFFFFFFFFull) | field(crc, 32, 16);
}

}  // namespace

uint8_t crc8_header(uint64_t bits_55_0) {
    uint8_t crc = 0;
    for (int i = 0; i < 56; i++) {
        bool feedback = ((crc >> 7) ^ (bits_55_0 >> i)) & 1;
        crc = uint8_t(crc << 1) ^ (feedback ? 0x07 : 0x00);
    }
    return crc;
}

uint16_t crc16_update(uint16_t crc, uint64_t data, int bits) {
    for (int i = 0; i < bits; i++) {
        bool feedback = ((crc >> 15) ^ (data >> i)) & 1;
        crc = uint16_t(crc << 1) ^ (feedback ? 0x1021 : 0x0000);
    }
    return crc;
}

uint64_t header_word(int voq, int length, uint16_t link_seq, int gseq) {
    uint64_t word = 0x1 | field(voq, 2, 9) | field(length, 11, 11) | field(link_seq, 22, 16) |
                    field(gseq, 38, 3);
    return word | field(crc8_header(word), 56, 8);
}

uint64_t report_word(int voq, int gseq, const GrantResult& result) {
    return 0x3 | field(gseq, 2, 3) | field(result.emptied, 5, 1) | field(voq, 6, 9) |
           field(result.released, 15, 18) | field(result.packets, 33, 12) |
           field(result.deficit, 45, 18);
}

uint64_t idle_word(const int voq[3], const int cells[3]) {
    uint64_t word = 0;
    // clear the VOQ of an empty report slot
    for (int r = 0; r < 3; r++) {
        int slot_voq = cells[r] == kNoReport ? 0 : voq[r];
        word |= field(slot_voq, 21 * r + 1, 9) | field(cells[r], 21 * r + 10, 12);
    }
    return word;
}

uint64_t control_word(const uint64_t data[31], int start, int ends, unsigned status,
                      int report_voq, int report_cells, int epoch) {
    int voq = report_cells == kNoReport ? 0 : report_voq;
    uint64_t word = 0x5C | field(start, 8, 5) | field(ends, 13, 3) | field(status, 16, 4) |
                    field(voq, 20, 9) | field(report_cells, 29, 12) | field(epoch, 41, 1);
    uint16_t crc = 0xFFFF;
    for (int i = 0; i < 31; i++)
        crc = crc16_update(crc, data[i], 64);
    crc = crc16_update(crc, word, 48);
    return word | field(crc, 48, 16);
}

uint64_t training_word() {
    return kTrainingWord;
}

uint64_t grant_word(int voq, uint32_t allowance, int gseq) {
    return with_grant_crc(0x2 | field(voq, 4, 9) | field(allowance, 13, 16) | field(gseq, 29, 3));
}

uint64_t grant_idle_word() {
    return with_grant_crc(0x1);
}

uint64_t grant_training_word() {
    return with_grant_crc(0x4 | field(0xA3C5E96, 4, 28));
}

uint64_t grant_resume_word(uint16_t accepted, int epoch) {
    return with_grant_crc(0x8 | field(accepted, 4, 16) | field(epoch, 20, 1));
}

// Link framer

LinkFramer::LinkFramer() {
    restart();
}

void LinkFramer::restart() {
    data_.fill(0);
    position_ = 0;
    start_ = 31;
    ends_ = 0;
    status_ = 0;
}

int LinkFramer::position() const {
    return position_;
}

void LinkFramer::slot(const LinkWord* word, const int report_voq[4], const int report_cells[4],
                      std::vector<uint64_t>& out) {
    uint64_t data = word ? word->data : idle_word(report_voq, report_cells);
    bool payload = word && word->kind == WordKind::Payload;
    if (!payload && start_ == 31)
        start_ = position_;

    // Record the packet end for the control word
    if (word && word->last) {
        if (ends_ == 4)
            throw std::logic_error("LinkFramer: more than four packet ends in one frame");
        if (!word->bad)
            status_ |= 1u << ends_;
        ends_++;
    }

    data_[position_++] = data;
    out.push_back(data);
    if (position_ < 31)
        return;

    out.push_back(control_word(data_.data(), start_, ends_, status_, report_voq[3],
                               report_cells[3]));
    restart();
}

// Leave any partial frame unfinished, since training always starts a frame.
void LinkFramer::training(std::vector<uint64_t>& out, int epoch) {
    restart();
    data_.fill(kTrainingWord);
    for (uint64_t word : data_)
        out.push_back(word);
    out.push_back(control_word(data_.data(), 31, 0, 0, 0, kNoReport, epoch));
    restart();
}

// Ethernet helpers

uint32_t ethernet_fcs(const std::vector<uint8_t>& bytes_without_fcs) {
    uint32_t crc = 0xFFFFFFFF;
    for (uint8_t byte : bytes_without_fcs) {
        crc ^= byte;
        for (int i = 0; i < 8; i++)
            crc = (crc >> 1) ^ ((crc & 1) ? 0xEDB88320u : 0u);
    }
    return ~crc;
}

std::vector<uint8_t> make_frame(uint64_t dst, uint64_t src, bool tagged, int vid, int pcp,
                                int length, uint32_t payload_seed) {
    std::vector<uint8_t> frame;
    frame.reserve(length > 0 ? length : 0);

    // Addresses
    for (int i = 5; i >= 0; i--)
        frame.push_back(uint8_t(dst >> (8 * i)));
    for (int i = 5; i >= 0; i--)
        frame.push_back(uint8_t(src >> (8 * i)));

    // VLAN tag and EtherType
    if (tagged) {
        uint16_t tci = uint16_t(((pcp & 7) << 13) | (vid & 0xFFF));
        frame.push_back(0x81);
        frame.push_back(0x00);
        frame.push_back(uint8_t(tci >> 8));
        frame.push_back(uint8_t(tci));
    }
    frame.push_back(0x88);
    frame.push_back(0xB5);
    if (length < int(frame.size()) + 4)
        throw std::invalid_argument("make_frame: length too short for the headers");

    // Payload
    uint32_t x = payload_seed;
    while (int(frame.size()) < length - 4) {
        x = 1664525u * x + 1013904223u;
        frame.push_back(uint8_t(x >> 24));
    }

    // FCS
    uint32_t fcs = ethernet_fcs(frame);
    for (int i = 0; i < 4; i++)
        frame.push_back(uint8_t(fcs >> (8 * i)));
    return frame;
}

std::vector<uint8_t> case_frame(int port, bool tagged, int vid, int pcp, int length,
                                uint32_t payload_seed) {
    return make_frame(0x020000000001ull, 0x020000000010ull + uint64_t(port & 0xF), tagged, vid,
                      pcp, length, payload_seed);
}

}  // namespace oxted
