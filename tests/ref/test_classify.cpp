// Classification tests

#include "bench.h"
#include "harness.h"
#include "link_words.h"

using namespace oxted;

TEST(config_reset_values) {
    Config config;
    for (int port = 0; port < kPorts; ++port) {
        CHECK_EQ(config.pvid[port], 1);
        CHECK_EQ(config.pcp_map[port], 0);
        CHECK_EQ(config.port_limit[port], 2560);
        for (int vid = 0; vid < 4096; ++vid)
            if (config.vlan[port][vid] != 0) {
                CHECK_EQ(config.vlan[port][vid], 0);
                break;
            }
    }
    for (int voq = 0; voq < kVoqs; ++voq)
        if (config.voq_limit[voq] != 2560) {
            CHECK_EQ(config.voq_limit[voq], 2560);
            break;
        }
    CHECK_EQ(config.port_enable, 0);

    Model model(config);
    CHECK_EQ(model.free_cells(), 2560);
    CHECK_EQ(model.in_flight(), 0);
    CHECK(model.output().empty());
}

TEST(tagged_frame_uses_vid_and_pcp) {
    Config config;
    config.port_enable = 0xFF;
    config.vlan[2][100] = 0x80 | 37;
    config.vlan[2][200] = 0x80 | 9;
    config.pvid[2] = 200;

    // Map PCP 5 to class 3 in bits [11:10] and PCP 1 to class 2 in bits [3:2]
    config.pcp_map[2] = 0x0C08;
    Model model(config);

    // Expect 37 * 4 + 3 = 151, the PVID being ignored
    Admission admission = model.offer(2, build_frame(true, 100, 5, 64, 1));
    CHECK(admission.admitted);
    CHECK_EQ(admission.voq, 151);
    CHECK_EQ(admission.cells, 1);

    // Expect 37 * 4 + 2 = 150
    admission = model.offer(2, build_frame(true, 100, 1, 64, 2));
    CHECK(admission.admitted);
    CHECK_EQ(admission.voq, 150);

    // Expect class 0 for PCP 0, whose bits [1:0] are zero
    admission = model.offer(2, build_frame(true, 100, 0, 64, 3));
    CHECK_EQ(admission.voq, 148);

    CHECK_EQ(model.queued_packets(151), 1);
    CHECK_EQ(model.queued_packets(150), 1);
    CHECK_EQ(model.queued_packets(148), 1);
    CHECK_EQ(model.backlog_cells(151), 1);
}

TEST(untagged_frame_uses_pvid_and_pcp_zero) {
    Config config;
    config.port_enable = 0xFF;
    config.pvid[3] = 200;
    config.vlan[3][200] = 0x80 | 5;

    // Map PCP 0 to class 2 and PCP 7 to class 1 (bits [15:14])
    config.pcp_map[3] = 0x4002;
    Model model(config);

    // Expect 5 * 4 + 2 = 22 whatever the frame carries after its addresses
    Admission admission = model.offer(3, build_frame(false, 0, 0, 64, 4));
    CHECK(admission.admitted);
    CHECK_EQ(admission.voq, 22);

    // Expect 5 * 4 + 1 = 21 for the same VLAN tagged with PCP 7
    admission = model.offer(3, build_frame(true, 200, 7, 64, 5));
    CHECK(admission.admitted);
    CHECK_EQ(admission.voq, 21);
}

TEST(default_pvid_is_one) {
    Config config;
    config.port_enable = 0x01;
    config.vlan[0][1] = 0x80 | 3;
    Model model(config);

    Admission admission = model.offer(0, build_frame(false, 0, 0, 100, 6));
    CHECK(admission.admitted);
    CHECK_EQ(admission.voq, 12);
    CHECK_EQ(admission.cells, 2);
}

TEST(vlan_miss) {
    Config config;
    config.port_enable = 0xFF;
    config.vlan[1][55] = 0x80 | 10;
    config.vlan[0][56] = 0x7F;
    Model model(config);

    // Use an entry that is valid only on another port's table
    Admission admission = model.offer(0, build_frame(true, 55, 0, 64, 7));
    CHECK(!admission.admitted);
    CHECK_EQ(admission.cause, kVlanMiss);
    CHECK_EQ(admission.voq, -1);

    // Use an entry with a destination but no valid bit
    admission = model.offer(0, build_frame(true, 56, 0, 64, 8));
    CHECK(!admission.admitted);
    CHECK_EQ(admission.cause, kVlanMiss);

    // Miss the PVID entry with an untagged frame
    admission = model.offer(0, build_frame(false, 0, 0, 64, 9));
    CHECK(!admission.admitted);
    CHECK_EQ(admission.cause, kVlanMiss);

    CHECK_EQ(model.drops(0, kVlanMiss), 3u);
    CHECK_EQ(model.drops(1, kVlanMiss), 0u);
    CHECK_EQ(model.free_cells(), 2560);
    CHECK_EQ(model.port_cells(0), 0);

    admission = model.offer(1, build_frame(true, 55, 0, 64, 10));
    CHECK(admission.admitted);
    CHECK_EQ(admission.voq, 40);
}

TEST(voq_numbering) {
    Bench bench;
    const int voqs[] = {0, 1, 2, 3, 4, 127, 128, 255, 256, 383, 510, 511};
    for (int voq : voqs) {
        Admission admission = bench.offer(voq % 8, voq, 64, voq);
        CHECK(admission.admitted);
        CHECK_EQ(admission.voq, voq);
        CHECK_EQ(bench.model.queued_packets(voq), 1);
    }

    // Reach VOQ 511 through destination 127 at VID 4095 and class 3
    Config config;
    config.port_enable = 0x80;
    config.vlan[7][4095] = 0xFF;
    config.pcp_map[7] = 0xC000;
    Model model(config);
    Admission admission = model.offer(7, build_frame(true, 4095, 7, 1522, 3));
    CHECK(admission.admitted);
    CHECK_EQ(admission.voq, 511);
    CHECK_EQ(admission.cells, 24);
}

TEST(host_writes_take_effect) {
    Config config;
    config.port_enable = 0xFF;
    Model model(config);

    Admission admission = model.offer(4, build_frame(true, 300, 2, 64, 1));
    CHECK_EQ(admission.cause, kVlanMiss);

    model.config().vlan[4][300] = 0x80 | 100;
    model.config().pcp_map[4] = 0x0030;
    admission = model.offer(4, build_frame(true, 300, 2, 64, 2));
    CHECK(admission.admitted);
    CHECK_EQ(admission.voq, 403);

    model.config().pvid[4] = 300;
    admission = model.offer(4, build_frame(false, 0, 0, 64, 3));
    CHECK_EQ(admission.voq, 400);
}
