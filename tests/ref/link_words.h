// Link words built from the interface specification

#pragma once

#include <cstdint>
#include <vector>

uint64_t field(uint64_t word, int high, int low);
int cells_for(int length);
int payload_words(int length);

// Bit-serial CRC, bit 0 of the data first, register shifted left
uint32_t crc_serial(uint32_t crc, int width, uint32_t polynomial, uint64_t data, int bits);
uint8_t expected_crc8(uint64_t bits_55_0);
uint16_t expected_crc16(uint16_t crc, uint64_t data, int bits);
uint32_t expected_fcs(const std::vector<uint8_t>& bytes);

uint64_t expected_header(int voq, int length, uint16_t link_seq, int gseq);
uint64_t expected_report(int voq, int gseq, bool emptied, uint32_t released, int packets,
                         uint32_t deficit);
uint64_t expected_idle(const int voq[3], const int cells[3]);
uint64_t expected_control(const uint64_t data[31], int start, int ends, unsigned status,
                          int report_voq, int report_cells);
uint64_t expected_grant_lane_word(unsigned type, uint32_t bits_31_4);

constexpr uint64_t kTrainingWord = 0x4B4B4B4B4B4B4B4Bull;
constexpr int kNoReport = 4095;

// Ethernet frame with its FCS, tagged or not, payload from a seed
std::vector<uint8_t> build_frame(bool tagged, int vid, int pcp, int length, uint32_t seed);
