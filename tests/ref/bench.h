// Model set-up and output parsing for the tests

#pragma once

#include <cstdint>
#include <memory>
#include <vector>

#include "oxted_ref.h"

// Every port is enabled, VID d + 1 maps to destination d on every port, and
// PCP p maps to class p mod 4. VOQ v is reached with VID v / 4 + 1 and PCP
// v mod 4.
oxted::Config bench_config();

struct Bench {
    oxted::Config initial = bench_config();
    oxted::Model model{initial};

    oxted::Admission offer(int port, int voq, int length, uint32_t seed = 0);
    std::vector<uint8_t> enqueue(int port, int voq, int length, uint32_t seed = 0);
};

int vid_for(int voq);
int pcp_for(int voq);

std::vector<oxted::LinkWord> take(oxted::Model& model, size_t count);
std::vector<oxted::LinkWord> take_all(oxted::Model& model);

struct SentPacket {
    uint64_t header = 0;
    int voq = 0;
    int length = 0;
    uint16_t link_seq = 0;
    int gseq = 0;
    std::vector<uint8_t> bytes;
};

struct SentReport {
    uint64_t word = 0;
    int voq = 0;
    int gseq = 0;
    bool emptied = false;
    uint32_t released = 0;
    int packets = 0;
    uint32_t deficit = 0;
};

struct SentItem {
    bool is_report = false;
    SentPacket packet;
    SentReport report;
    int words = 0;
};

// Split link data words into packets and reports, checking the word kinds,
// the last flags, the header check byte and the zero pad
std::vector<SentItem> parse_words(const std::vector<oxted::LinkWord>& words);

std::vector<SentPacket> packets_of(const std::vector<SentItem>& items);
std::vector<SentReport> reports_of(const std::vector<SentItem>& items);
