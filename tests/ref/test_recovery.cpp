// Link fault, resume and buffer error tests

#include "bench.h"
#include "harness.h"
#include "link_words.h"

using namespace oxted;

TEST(resume_sets_link_sequence) {
    Bench bench;
    CHECK_EQ(bench.model.next_link_seq(), 0);

    // Bring the link up with 999 accepted
    bench.model.resume(999);
    CHECK_EQ(bench.model.next_link_seq(), 1000);
    bench.enqueue(0, 4, 64);
    bench.model.grant(4, 64, 0);
    std::vector<SentPacket> packets = packets_of(parse_words(take_all(bench.model)));
    REQUIRE(packets.size() == 1u);
    CHECK_EQ(packets[0].link_seq, 1000);

    // Accept it across a fault, then wrap from 65,535 to 0
    bench.model.fault();
    bench.model.resume(1000);
    CHECK_EQ(bench.model.in_flight(), 0);
    CHECK_EQ(bench.model.free_cells(), 2560);
    CHECK_EQ(bench.model.next_link_seq(), 1001);

    bench.model.fault();
    bench.model.resume(65535);
    CHECK_EQ(bench.model.next_link_seq(), 0);
    bench.enqueue(0, 4, 64);
    bench.enqueue(0, 4, 64);
    bench.model.grant(4, 128, 1);
    packets = packets_of(parse_words(take_all(bench.model)));
    REQUIRE(packets.size() == 2u);
    CHECK_EQ(packets[0].link_seq, 0);
    CHECK_EQ(packets[1].link_seq, 1);
}

// A fault after four packets were sent, none freed, and a resume that
// accepts the second: two are freed and two go back in order
TEST(review_fault_resume_in_middle) {
    Bench bench;
    const int voq = 16;
    const int lengths[] = {100, 200, 1522, 64, 700};
    std::vector<std::vector<uint8_t>> frames;
    for (int i = 0; i < 5; ++i) frames.push_back(bench.enqueue(i, voq, lengths[i], 40 + i));
    CHECK_EQ(bench.model.voq_cells(voq), 42);
    bench.model.resume(99);

    // Release 100 + 200 + 1,522 + 64 = 1,886 and send every word
    GrantResult result = bench.model.grant(voq, 1886, 2);
    CHECK_EQ(result.packets, 4);
    CHECK_EQ(result.deficit, 0u);
    CHECK(!result.emptied);
    take_all(bench.model);
    CHECK_EQ(bench.model.in_flight(), 4);

    bench.model.fault();
    CHECK(bench.model.link_faulted());
    CHECK_EQ(bench.model.in_flight(), 4);
    CHECK_EQ(bench.model.voq_cells(voq), 42);

    // Free 100 and 200 (2 + 4 cells), put back 1,522 and 64 with their bytes
    bench.model.resume(101);
    CHECK(!bench.model.link_faulted());
    CHECK_EQ(bench.model.in_flight(), 0);
    CHECK_EQ(bench.model.queued_packets(voq), 3);
    CHECK_EQ(bench.model.deficit(voq), 1586u);
    CHECK_EQ(bench.model.backlog_cells(voq), 36);
    CHECK_EQ(bench.model.voq_cells(voq), 36);
    CHECK_EQ(bench.model.port_cells(0), 0);
    CHECK_EQ(bench.model.port_cells(1), 0);
    CHECK_EQ(bench.model.port_cells(2), 24);
    CHECK_EQ(bench.model.free_cells(), 2560 - 36);
    CHECK_EQ(bench.model.next_link_seq(), 102);
    CHECK(bench.model.output().empty());

    // Release the two again with no new allowance
    result = bench.model.grant(voq, 0, 3);
    CHECK_EQ(result.packets, 2);
    CHECK_EQ(result.released, 1586u);
    CHECK_EQ(result.deficit, 0u);
    CHECK(!result.emptied);
    result = bench.model.grant(voq, 700, 4);
    CHECK_EQ(result.packets, 1);
    CHECK(result.emptied);

    std::vector<SentPacket> packets = packets_of(parse_words(take_all(bench.model)));
    REQUIRE(packets.size() == 3u);
    for (int i = 0; i < 3; ++i) {
        CHECK_EQ(packets[i].link_seq, 102 + i);
        CHECK_EQ(packets[i].length, lengths[2 + i]);
        CHECK(packets[i].bytes == frames[2 + i]);
    }
    CHECK_EQ(packets[0].gseq, 3);
    CHECK_EQ(packets[2].gseq, 4);

    for (uint16_t seq = 102; seq <= 104; ++seq) bench.model.free_sent(seq);
    CHECK_EQ(bench.model.free_cells(), 2560);
    CHECK_EQ(bench.model.voq_cells(voq), 0);
}

TEST(fault_discards_unsent_words) {
    Bench bench;
    std::vector<uint8_t> first = bench.enqueue(3, 20, 1522, 1);
    std::vector<uint8_t> second = bench.enqueue(3, 20, 64, 2);
    bench.model.resume(9);
    CHECK(bench.model.grant(20, 1586, 0).emptied);

    // Send the header and 49 payload words of the first packet only
    CHECK_EQ(take(bench.model, 50).size(), 50u);
    bench.model.fault();
    CHECK(bench.model.output().empty());

    // Accept nothing and credit 1,586 back to the cleared deficit
    bench.model.resume(9);
    CHECK_EQ(bench.model.queued_packets(20), 2);
    CHECK_EQ(bench.model.deficit(20), 1586u);
    CHECK_EQ(bench.model.backlog_cells(20), 25);
    CHECK_EQ(bench.model.next_link_seq(), 10);

    GrantResult result = bench.model.grant(20, 0, 1);
    CHECK_EQ(result.packets, 2);
    CHECK(result.emptied);
    std::vector<SentPacket> packets = packets_of(parse_words(take_all(bench.model)));
    REQUIRE(packets.size() == 2u);
    CHECK_EQ(packets[0].link_seq, 10);
    CHECK(packets[0].bytes == first);
    CHECK_EQ(packets[1].link_seq, 11);
    CHECK(packets[1].bytes == second);
}

TEST(grant_while_faulted_is_discarded) {
    Bench bench;
    bench.enqueue(0, 8, 64);
    bench.model.fault();
    bench.model.grant(8, 1000, 0);
    CHECK_EQ(bench.model.grants_discarded(), 1u);
    CHECK(bench.model.output().empty());
    CHECK_EQ(bench.model.queued_packets(8), 1);
    CHECK_EQ(bench.model.deficit(8), 0u);

    bench.model.resume(0);
    CHECK_EQ(bench.model.grant(8, 64, 1).packets, 1);
}

// 92 frames of 1,522 bytes with 1,521 carried, a 65,535-byte grant, a fault
// before any status, nothing accepted, and a second 65,535-byte grant
TEST(review_deficit_18_bits) {
    Bench bench;
    const int voq = 100;
    std::vector<std::vector<uint8_t>> frames;
    for (int i = 0; i < 92; ++i) frames.push_back(bench.enqueue(3, voq, 1522, 100 + i));
    CHECK_EQ(bench.model.voq_cells(voq), 2208);
    bench.model.resume(499);

    GrantResult result = bench.model.grant(voq, 1521, 0);
    CHECK_EQ(result.packets, 0);
    CHECK_EQ(result.deficit, 1521u);

    // Release 44 with 1,521 + 65,535 = 67,056, leaving 67,056 - 66,968 = 88
    result = bench.model.grant(voq, 65535, 1);
    CHECK_EQ(result.packets, 44);
    CHECK_EQ(result.released, 66968u);
    CHECK_EQ(result.deficit, 88u);
    take_all(bench.model);

    bench.model.fault();
    bench.model.resume(499);
    CHECK_EQ(bench.model.in_flight(), 0);
    CHECK_EQ(bench.model.queued_packets(voq), 92);
    CHECK_EQ(bench.model.deficit(voq), 67056u);
    CHECK_EQ(bench.model.next_link_seq(), 500);

    // Reach 67,056 + 65,535 = 132,591 and release 87 * 1,522 = 132,414
    result = bench.model.grant(voq, 65535, 2);
    CHECK_EQ(result.packets, 87);
    CHECK_EQ(result.released, 132414u);
    CHECK_EQ(result.deficit, 177u);
    CHECK_EQ(result.released + result.deficit, 132591u);
    CHECK(!result.emptied);
    CHECK_EQ(bench.model.deficit(voq), 177u);
    CHECK_EQ(bench.model.queued_packets(voq), 5);

    std::vector<SentItem> items = parse_words(take_all(bench.model));
    std::vector<SentPacket> packets = packets_of(items);
    std::vector<SentReport> reports = reports_of(items);
    REQUIRE(packets.size() == 87u);
    REQUIRE(reports.size() == 1u);
    for (int i = 0; i < 87; ++i) {
        CHECK_EQ(packets[i].link_seq, 500 + i);
        if (packets[i].bytes != frames[i]) {
            CHECK(packets[i].bytes == frames[i]);
            break;
        }
    }
    CHECK_EQ(reports[0].word, expected_report(voq, 2, false, 132414, 87, 177));
}

TEST(bad_packet_freed_as_ecc_drop) {
    Bench bench;
    bench.enqueue(0, 24, 64, 1);
    bench.enqueue(0, 24, 128, 2);
    bench.enqueue(0, 24, 256, 3);
    bench.model.resume(0);
    CHECK_EQ(bench.model.grant(24, 448, 0).packets, 3);

    // Mark the second bad before it is sent, and expect the flag on its last word
    bench.model.mark_bad(2);
    std::vector<LinkWord> words = take_all(bench.model);
    int last_words = 0;
    for (const LinkWord& word : words) {
        if (!word.last) continue;
        ++last_words;
        CHECK_EQ(word.bad, last_words == 2);
    }
    CHECK_EQ(last_words, 3);

    bench.model.free_sent(1);
    CHECK_EQ(bench.model.ecc_drops(), 0u);
    bench.model.free_sent(2);
    CHECK_EQ(bench.model.ecc_drops(), 1u);
    bench.model.free_sent(3);
    CHECK_EQ(bench.model.ecc_drops(), 1u);
    CHECK_EQ(bench.model.in_flight(), 0);
    CHECK_EQ(bench.model.free_cells(), 2560);
    CHECK_EQ(bench.model.voq_cells(24), 0);
    CHECK_EQ(bench.model.queued_packets(24), 0);
}

// A bad packet among those in flight at a fault is dropped, never put back
TEST(bad_packet_then_fault) {
    for (uint16_t accepted : {uint16_t(1), uint16_t(0)}) {
        printf("    resume accepting %u\n", accepted);
        Bench bench;
        const int lengths[] = {64, 128, 256, 512};
        std::vector<std::vector<uint8_t>> frames;
        for (int i = 0; i < 4; ++i) frames.push_back(bench.enqueue(1, 28, lengths[i], 60 + i));
        bench.model.resume(0);
        CHECK_EQ(bench.model.grant(28, 960, 0).packets, 4);
        take_all(bench.model);
        bench.model.mark_bad(3);

        bench.model.fault();
        bench.model.resume(accepted);
        CHECK_EQ(bench.model.ecc_drops(), 1u);
        CHECK_EQ(bench.model.in_flight(), 0);

        // Expect 128 + 512 back after one accepted, 64 + 128 + 512 after none
        std::vector<int> back = accepted == 1 ? std::vector<int>{1, 3} : std::vector<int>{0, 1, 3};
        uint32_t bytes = 0;
        int cells = 0;
        for (int i : back) {
            bytes += static_cast<uint32_t>(lengths[i]);
            cells += cells_for(lengths[i]);
        }
        CHECK_EQ(bench.model.queued_packets(28), static_cast<int>(back.size()));
        CHECK_EQ(bench.model.deficit(28), bytes);
        CHECK_EQ(bench.model.voq_cells(28), cells);
        CHECK_EQ(bench.model.free_cells(), 2560 - cells);

        GrantResult result = bench.model.grant(28, 0, 1);
        CHECK_EQ(result.packets, static_cast<int>(back.size()));
        CHECK(result.emptied);
        std::vector<SentPacket> packets = packets_of(parse_words(take_all(bench.model)));
        REQUIRE(packets.size() == back.size());
        for (size_t k = 0; k < back.size(); ++k) {
            CHECK_EQ(packets[k].link_seq, accepted + 1 + k);
            CHECK(packets[k].bytes == frames[back[k]]);
        }
    }
}

TEST(free_all_sent_in_order) {
    Bench bench;
    bench.enqueue(0, 32, 64, 1);
    bench.enqueue(0, 32, 1522, 2);
    bench.enqueue(0, 32, 100, 3);
    bench.model.grant(32, 1686, 0);

    // Send the first packet (9 words) and part of the second
    take(bench.model, 20);
    CHECK_EQ(bench.model.free_all_sent(), 1);
    CHECK_EQ(bench.model.in_flight(), 2);
    CHECK_EQ(bench.model.voq_cells(32), 26);

    take_all(bench.model);
    CHECK_EQ(bench.model.free_all_sent(), 2);
    CHECK_EQ(bench.model.in_flight(), 0);
    CHECK_EQ(bench.model.free_cells(), 2560);
    CHECK_EQ(bench.model.free_all_sent(), 0);
}

TEST(core_reset_clears_data_path) {
    Bench bench;
    bench.enqueue(0, 4, 1522);
    bench.enqueue(1, 5, 64);
    bench.model.resume(77);
    bench.model.grant(4, 2000, 0);
    bench.model.grant(5, 10, 1);
    take(bench.model, 3);
    bench.offer(2, 400, 64);
    bench.model.mac_drop(2, kFcs);
    bench.model.grant_discarded();

    bench.model.admit(3, build_frame(true, vid_for(8), pcp_for(8), 1522, 5));
    CHECK_EQ(bench.model.pending_links(3), 1);

    bench.model.core_reset();
    CHECK_EQ(bench.model.pending_links(3), 0);
    CHECK_EQ(bench.model.free_cells(), 2560);
    CHECK_EQ(bench.model.in_flight(), 0);
    CHECK_EQ(bench.model.queued_packets(5), 0);
    CHECK_EQ(bench.model.deficit(5), 0u);
    CHECK_EQ(bench.model.voq_cells(4), 0);
    CHECK_EQ(bench.model.port_cells(0), 0);
    CHECK_EQ(bench.model.drops(2, kFcs), 0u);
    CHECK_EQ(bench.model.drops(2, kVlanMiss), 0u);
    CHECK_EQ(bench.model.grants_discarded(), 0u);
    CHECK_EQ(bench.model.next_link_seq(), 0);
    CHECK(bench.model.output().empty());

    // Keep the configuration
    Admission admission = bench.offer(2, 9, 64);
    CHECK(admission.admitted);
    CHECK_EQ(admission.voq, 9);
}

// In-flight sequences 65,534, 65,535, 0 and 1, with 0 accepted
TEST(resume_across_sequence_wrap) {
    Bench bench;
    for (int i = 0; i < 4; ++i) bench.enqueue(0, 4, 64, i);
    bench.model.resume(65533);
    CHECK_EQ(bench.model.grant(4, 256, 0).packets, 4);
    std::vector<SentPacket> packets = packets_of(parse_words(take_all(bench.model)));
    REQUIRE(packets.size() == 4u);
    CHECK_EQ(packets[0].link_seq, 65534);
    CHECK_EQ(packets[2].link_seq, 0);

    bench.model.fault();
    bench.model.resume(0);
    CHECK_EQ(bench.model.in_flight(), 0);
    CHECK_EQ(bench.model.queued_packets(4), 1);
    CHECK_EQ(bench.model.deficit(4), 64u);
    CHECK_EQ(bench.model.free_cells(), 2559);
    CHECK_EQ(bench.model.next_link_seq(), 1);

    CHECK_EQ(bench.model.grant(4, 0, 1).packets, 1);
    packets = packets_of(parse_words(take_all(bench.model)));
    REQUIRE(packets.size() == 1u);
    CHECK_EQ(packets[0].link_seq, 1);
}

// The fabric may accept a good packet that follows a bad one, and the bad
// one is still an ecc drop
TEST(bad_packet_before_accepted) {
    Bench bench;
    for (int i = 0; i < 3; ++i) bench.enqueue(2, 12, 128, i);
    bench.model.resume(0);
    bench.model.grant(12, 384, 0);
    take_all(bench.model);
    bench.model.mark_bad(2);

    bench.model.fault();
    bench.model.resume(3);
    CHECK_EQ(bench.model.ecc_drops(), 1u);
    CHECK_EQ(bench.model.in_flight(), 0);
    CHECK_EQ(bench.model.queued_packets(12), 0);
    CHECK_EQ(bench.model.free_cells(), 2560);
    CHECK_EQ(bench.model.next_link_seq(), 4);
}

// Rewound packets go back to the heads of their own VOQs, ahead of frames
// that arrived after they were released
TEST(rewind_to_head_of_each_voq) {
    Bench bench;
    std::vector<uint8_t> a1 = bench.enqueue(0, 4, 300, 1);
    std::vector<uint8_t> a2 = bench.enqueue(0, 4, 400, 2);
    std::vector<uint8_t> b1 = bench.enqueue(1, 5, 500, 3);
    bench.model.resume(0);

    bench.model.grant(4, 300, 0);
    bench.model.grant(5, 500, 1);
    bench.model.grant(4, 400, 2);
    take(bench.model, 20);
    std::vector<uint8_t> a3 = bench.enqueue(0, 4, 64, 4);
    std::vector<uint8_t> b2 = bench.enqueue(1, 5, 64, 5);

    // Accept sequence 1 (a1) only, and put b1 and a2 back
    bench.model.fault();
    bench.model.resume(1);
    CHECK_EQ(bench.model.queued_packets(4), 2);
    CHECK_EQ(bench.model.queued_packets(5), 2);
    CHECK_EQ(bench.model.deficit(4), 400u);
    CHECK_EQ(bench.model.deficit(5), 500u);
    CHECK_EQ(bench.model.backlog_cells(4), 8);
    CHECK_EQ(bench.model.backlog_cells(5), 9);

    bench.model.grant(5, 64, 3);
    bench.model.grant(4, 64, 4);
    std::vector<SentPacket> packets = packets_of(parse_words(take_all(bench.model)));
    REQUIRE(packets.size() == 4u);
    CHECK(packets[0].bytes == b1);
    CHECK(packets[1].bytes == b2);
    CHECK(packets[2].bytes == a2);
    CHECK(packets[3].bytes == a3);
    for (int i = 0; i < 4; ++i) CHECK_EQ(packets[i].link_seq, 2 + i);
}

// Release all 2,560 cells as 64-byte packets, rewind them all, and release
// them again with one grant
TEST(report_packets_after_full_rewind) {
    Bench bench;
    for (int i = 0; i < 2560; ++i) bench.enqueue(0, 4, 64, i);
    CHECK_EQ(bench.model.free_cells(), 0);
    bench.model.resume(0);

    // Release 1,023, then 1,024, then the last 513
    CHECK_EQ(bench.model.grant(4, 65535, 0).packets, 1023);
    CHECK_EQ(bench.model.grant(4, 65535, 1).packets, 1024);
    CHECK_EQ(bench.model.grant(4, 65535, 2).packets, 513);
    take_all(bench.model);
    CHECK_EQ(bench.model.in_flight(), 2560);

    // Credit back 2,560 * 64 = 163,840 to a cleared deficit
    bench.model.fault();
    bench.model.resume(0);
    CHECK_EQ(bench.model.deficit(4), 163840u);
    GrantResult result = bench.model.grant(4, 0, 3);
    CHECK_EQ(result.packets, 2560);
    CHECK_EQ(result.released, 163840u);
    CHECK(result.emptied);

    std::vector<SentReport> reports = reports_of(parse_words(take_all(bench.model)));
    REQUIRE(reports.size() == 1u);
    CHECK_EQ(reports[0].released, 163840u);
    CHECK_EQ(reports[0].packets, 2560);
}

// The fabric has seen the report of a grant whose packets are then put
// back, and bounds the deficit by the deficit before that grant plus every
// allowance since
TEST(fabric_deficit_bound_after_resume) {
    Bench bench;
    for (int i = 0; i < 3; ++i) bench.enqueue(0, 4, 1000, i);
    bench.model.resume(0);
    bench.model.grant(4, 2000, 0);
    std::vector<SentReport> reports = reports_of(parse_words(take_all(bench.model)));
    REQUIRE(reports.size() == 1u);
    CHECK_EQ(reports[0].deficit, 0u);

    // Accept nothing and credit 2 * 1,000 bytes back
    bench.model.fault();
    bench.model.resume(0);
    uint32_t deficit_before_grant = 0;
    uint32_t bound = deficit_before_grant + 2000;
    printf("    deficit %u, fabric bound %u\n", bench.model.deficit(4), bound);
    CHECK_EQ(bench.model.deficit(4), 2000u);
    CHECK(bench.model.deficit(4) <= bound);
}
