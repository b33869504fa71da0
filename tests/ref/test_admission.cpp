// Admission tests

#include "bench.h"
#include "harness.h"
#include "link_words.h"

using namespace oxted;

TEST(cells_per_frame) {
    Bench bench;
    const int lengths[] = {64, 65, 128, 129, 1518, 1522};
    const int cells[] = {1, 2, 2, 3, 24, 24};
    int total = 0;

    for (int i = 0; i < 6; ++i) {
        Admission admission = bench.offer(2, 4, lengths[i], i);
        CHECK(admission.admitted);
        CHECK_EQ(admission.cells, cells[i]);
        total += cells[i];
        CHECK_EQ(bench.model.free_cells(), 2560 - total);
        CHECK_EQ(bench.model.voq_cells(4), total);
        CHECK_EQ(bench.model.port_cells(2), total);
        CHECK_EQ(bench.model.backlog_cells(4), total);
    }
    CHECK_EQ(total, 56);
    CHECK_EQ(bench.model.queued_packets(4), 6);
    CHECK_EQ(bench.model.port_cells(3), 0);
}

TEST(buffer_full) {
    Bench bench;

    // Fill 106 * 24 = 2,544 cells, spread over ports and VOQs
    for (int i = 0; i < 106; ++i) bench.enqueue(i % 8, 4 * (i % 16) + 1, 1522, i);
    CHECK_EQ(bench.model.free_cells(), 16);

    Admission admission = bench.offer(3, 100, 1522);
    CHECK(!admission.admitted);
    CHECK_EQ(admission.cause, kBufferFull);
    CHECK_EQ(bench.model.free_cells(), 16);
    CHECK_EQ(bench.model.drops(3, kBufferFull), 1u);

    // Take the last 16 cells with a 1,024-byte frame
    admission = bench.offer(3, 100, 1024);
    CHECK(admission.admitted);
    CHECK_EQ(admission.cells, 16);
    CHECK_EQ(bench.model.free_cells(), 0);

    admission = bench.offer(5, 100, 64);
    CHECK_EQ(admission.cause, kBufferFull);
    CHECK_EQ(bench.model.drops(5, kBufferFull), 1u);
    CHECK_EQ(bench.model.queued_packets(100), 1);
}

TEST(voq_limit) {
    Bench bench;
    bench.model.config().voq_limit[8] = 10;

    // Take 9 cells with 576 bytes, then 2 more would make 11
    CHECK(bench.offer(0, 8, 576).admitted);
    Admission admission = bench.offer(0, 8, 128);
    CHECK(!admission.admitted);
    CHECK_EQ(admission.cause, kVoqLimit);
    CHECK_EQ(bench.model.voq_cells(8), 9);

    // Reach the limit exactly, which is allowed
    CHECK(bench.offer(4, 8, 64).admitted);
    CHECK_EQ(bench.model.voq_cells(8), 10);
    admission = bench.offer(4, 8, 64);
    CHECK_EQ(admission.cause, kVoqLimit);
    CHECK_EQ(bench.model.drops(0, kVoqLimit), 1u);
    CHECK_EQ(bench.model.drops(4, kVoqLimit), 1u);

    CHECK(bench.offer(0, 9, 1522).admitted);
    CHECK_EQ(bench.model.free_cells(), 2560 - 10 - 24);
}

TEST(port_limit) {
    Bench bench;
    bench.model.config().port_limit[3] = 5;

    CHECK(bench.offer(3, 4, 256).admitted);
    Admission admission = bench.offer(3, 8, 128);
    CHECK(!admission.admitted);
    CHECK_EQ(admission.cause, kPortLimit);
    CHECK(bench.offer(3, 12, 64).admitted);
    CHECK_EQ(bench.model.port_cells(3), 5);
    CHECK_EQ(bench.offer(3, 16, 64).cause, kPortLimit);
    CHECK_EQ(bench.model.drops(3, kPortLimit), 2u);

    CHECK(bench.offer(2, 8, 128).admitted);
    CHECK_EQ(bench.model.port_cells(2), 2);
}

TEST(disabled_port) {
    Bench bench;
    bench.model.config().port_enable = 0xBF;

    Admission admission = bench.offer(6, 20, 64);
    CHECK(!admission.admitted);
    CHECK_EQ(admission.cause, kDisabled);
    CHECK_EQ(bench.model.drops(6, kDisabled), 1u);
    CHECK_EQ(bench.model.free_cells(), 2560);
    CHECK_EQ(bench.model.queued_packets(20), 0);

    CHECK(bench.offer(7, 20, 64).admitted);
    bench.model.config().port_enable = 0xFF;
    CHECK(bench.offer(6, 20, 64).admitted);
}

// Classification comes before admission, and admission tests the free
// cells, then the VOQ limit, then the port limit. A disabled port is taken
// to refuse the frame before anything else.
TEST(admission_check_order) {
    Bench bench;
    bench.model.config().voq_limit[40] = 3;
    bench.model.config().port_limit[1] = 3;

    // Exceed the VOQ and the port limit together
    CHECK(bench.offer(1, 40, 192).admitted);
    CHECK_EQ(bench.offer(1, 40, 64).cause, kVoqLimit);
    CHECK_EQ(bench.offer(1, 44, 64).cause, kPortLimit);

    // Fill all but 2 cells elsewhere, then exceed the free cells too
    for (int i = 0; i < 106; ++i) bench.enqueue(2 + i % 6, 4 * (i % 8) + 2, 1522, i);
    bench.enqueue(2, 50, 64 * 11);
    CHECK_EQ(bench.model.free_cells(), 2);
    CHECK_EQ(bench.offer(1, 40, 192).cause, kBufferFull);
    CHECK_EQ(bench.offer(1, 44, 192).cause, kBufferFull);
    CHECK_EQ(bench.offer(1, 40, 64).cause, kVoqLimit);

    // Miss the VLAN table with a full buffer
    Admission admission = bench.model.offer(1, build_frame(true, 3000, 0, 1522, 1));
    CHECK_EQ(admission.cause, kVlanMiss);

    // Disable the port with every other cause present
    bench.model.config().port_enable = 0xFD;
    admission = bench.model.offer(1, build_frame(true, 3000, 0, 1522, 2));
    CHECK_EQ(admission.cause, kDisabled);
    CHECK_EQ(bench.offer(1, 40, 1522).cause, kDisabled);

    CHECK_EQ(bench.model.drops(1, kVoqLimit), 2u);
    CHECK_EQ(bench.model.drops(1, kPortLimit), 1u);
    CHECK_EQ(bench.model.drops(1, kBufferFull), 2u);
    CHECK_EQ(bench.model.drops(1, kVlanMiss), 1u);
    CHECK_EQ(bench.model.drops(1, kDisabled), 2u);
}

TEST(mac_drops_counted) {
    Bench bench;
    bench.model.mac_drop(3, kFcs);
    bench.model.mac_drop(3, kFcs);
    bench.model.mac_drop(3, kRunt);
    bench.model.mac_drop(0, kPortReset);
    CHECK_EQ(bench.model.drops(3, kFcs), 2u);
    CHECK_EQ(bench.model.drops(3, kRunt), 1u);
    CHECK_EQ(bench.model.drops(0, kPortReset), 1u);
    CHECK_EQ(bench.model.drops(0, kFcs), 0u);
    CHECK_EQ(bench.model.free_cells(), 2560);
}

// A released packet still holds its cells in the VOQ and port counts
TEST(counts_lowered_only_when_freed) {
    Bench bench;
    bench.model.config().voq_limit[8] = 24;
    bench.enqueue(5, 8, 1522);
    uint16_t seq = bench.model.next_link_seq();

    CHECK_EQ(bench.model.grant(8, 1522, 0).packets, 1);
    take_all(bench.model);
    CHECK_EQ(bench.model.backlog_cells(8), 0);
    CHECK_EQ(bench.model.queued_packets(8), 0);
    CHECK_EQ(bench.model.voq_cells(8), 24);
    CHECK_EQ(bench.model.port_cells(5), 24);
    CHECK_EQ(bench.model.free_cells(), 2536);
    CHECK_EQ(bench.model.in_flight(), 1);
    CHECK_EQ(bench.offer(5, 8, 64).cause, kVoqLimit);

    bench.model.free_sent(seq);
    CHECK_EQ(bench.model.in_flight(), 0);
    CHECK_EQ(bench.model.voq_cells(8), 0);
    CHECK_EQ(bench.model.port_cells(5), 0);
    CHECK_EQ(bench.model.free_cells(), 2560);
    CHECK(bench.offer(5, 8, 64).admitted);
}

// Two lanes admit 1,521-byte frames (24 cells) to a VOQ at 40 of 64 cells
TEST(review_voq_limit_two_lanes) {
    Bench bench;
    const int voq = 33;
    bench.model.config().voq_limit[voq] = 64;

    // Reach 40 cells with 24 + 16
    bench.enqueue(0, voq, 1521);
    bench.enqueue(4, voq, 1024);
    CHECK_EQ(bench.model.voq_cells(voq), 40);

    // Offer from ports 1 and 6, one after the other as admission serves them
    Admission first = bench.offer(1, voq, 1521);
    CHECK(bench.model.voq_cells(voq) <= 64);
    Admission second = bench.offer(6, voq, 1521);
    CHECK(bench.model.voq_cells(voq) <= 64);
    CHECK(first.admitted);
    CHECK_EQ(first.cells, 24);
    CHECK(!second.admitted);
    CHECK_EQ(second.cause, kVoqLimit);
    CHECK_EQ(bench.model.voq_cells(voq), 64);

    // Release everything without freeing, and the limit still holds
    uint16_t seq = bench.model.next_link_seq();
    CHECK_EQ(bench.model.grant(voq, 65535, 1).packets, 3);
    take_all(bench.model);
    CHECK_EQ(bench.offer(6, voq, 1521).cause, kVoqLimit);
    CHECK_EQ(bench.model.voq_cells(voq), 64);

    // Free the first frame, and a 24-cell frame fits again at 40
    bench.model.free_sent(seq);
    CHECK_EQ(bench.model.voq_cells(voq), 40);
    CHECK(bench.offer(6, voq, 1521).admitted);
    CHECK_EQ(bench.model.voq_cells(voq), 64);

    // Start from 41 cells, where neither lane fits
    Bench other;
    other.model.config().voq_limit[voq] = 64;
    other.enqueue(0, voq, 1521);
    other.enqueue(4, voq, 1025);
    CHECK_EQ(other.model.voq_cells(voq), 41);
    CHECK_EQ(other.offer(1, voq, 1521).cause, kVoqLimit);
    CHECK_EQ(other.offer(6, voq, 1521).cause, kVoqLimit);
    CHECK_EQ(other.model.voq_cells(voq), 41);
}

// Admission raises the counts at once, and a frame joins its VOQ only at
// its link request
TEST(admit_then_link) {
    Bench bench;
    std::vector<uint8_t> first = build_frame(true, vid_for(8), pcp_for(8), 200, 1);
    std::vector<uint8_t> second = build_frame(true, vid_for(13), pcp_for(13), 64, 2);

    Admission admission = bench.model.admit(2, first);
    CHECK(admission.admitted);
    CHECK_EQ(admission.voq, 8);
    CHECK(bench.model.admit(2, second).admitted);
    CHECK_EQ(bench.model.pending_links(2), 2);
    CHECK_EQ(bench.model.voq_cells(8), 4);
    CHECK_EQ(bench.model.port_cells(2), 5);
    CHECK_EQ(bench.model.free_cells(), 2555);
    CHECK_EQ(bench.model.queued_packets(8), 0);
    CHECK_EQ(bench.model.backlog_cells(8), 0);

    // Grant before the link, which finds the VOQ empty
    GrantResult result = bench.model.grant(8, 1000, 0);
    CHECK_EQ(result.packets, 0);
    CHECK(result.emptied);
    take_all(bench.model);

    // Link the oldest frame of the port first
    bench.model.link(2);
    CHECK_EQ(bench.model.pending_links(2), 1);
    CHECK_EQ(bench.model.queued_packets(8), 1);
    CHECK_EQ(bench.model.queued_packets(13), 0);
    bench.model.link(2);
    CHECK_EQ(bench.model.pending_links(2), 0);
    CHECK_EQ(bench.model.queued_packets(13), 1);
    CHECK_EQ(bench.model.backlog_cells(8), 4);

    CHECK_EQ(bench.model.grant(8, 200, 1).packets, 1);
    std::vector<SentPacket> packets = packets_of(parse_words(take_all(bench.model)));
    REQUIRE(packets.size() == 1u);
    CHECK(packets[0].bytes == first);
}

// Admit from both lanes before either link request
TEST(review_voq_limit_before_links) {
    Bench bench;
    const int voq = 33;
    bench.model.config().voq_limit[voq] = 64;
    bench.enqueue(0, voq, 1521);
    bench.enqueue(4, voq, 1024);

    std::vector<uint8_t> frame = build_frame(true, vid_for(voq), pcp_for(voq), 1521, 3);
    CHECK(bench.model.admit(1, frame).admitted);
    CHECK_EQ(bench.model.voq_cells(voq), 64);
    Admission second = bench.model.admit(6, frame);
    CHECK(!second.admitted);
    CHECK_EQ(second.cause, kVoqLimit);
    CHECK_EQ(bench.model.voq_cells(voq), 64);
    CHECK_EQ(bench.model.pending_links(6), 0);

    bench.model.link(1);
    CHECK_EQ(bench.model.queued_packets(voq), 3);
    CHECK_EQ(bench.model.voq_cells(voq), 64);
    CHECK_EQ(bench.model.backlog_cells(voq), 64);
}
