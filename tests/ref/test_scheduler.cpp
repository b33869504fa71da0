// Deficit scheduler tests

#include <random>

#include "bench.h"
#include "harness.h"
#include "link_words.h"

using namespace oxted;

static void check_report(const SentReport& report, int voq, int gseq, int packets,
                         uint32_t released, uint32_t deficit, bool emptied) {
    CHECK_EQ(report.voq, voq);
    CHECK_EQ(report.gseq, gseq);
    CHECK_EQ(report.packets, packets);
    CHECK_EQ(report.released, released);
    CHECK_EQ(report.deficit, deficit);
    CHECK_EQ(report.emptied, emptied);
    CHECK_EQ(report.word, expected_report(voq, gseq, emptied, released, packets, deficit));
}

static void check_result(const GrantResult& result, int packets, uint32_t released,
                         uint32_t deficit, bool emptied) {
    CHECK_EQ(result.packets, packets);
    CHECK_EQ(result.released, released);
    CHECK_EQ(result.deficit, deficit);
    CHECK_EQ(result.emptied, emptied);
}

// Words that a grant of allowance A may put on the link, D being the deficit
// before it
static int word_bound(uint32_t allowance, uint32_t deficit) {
    uint64_t bytes = allowance + deficit;
    return 1 + static_cast<int>((bytes * 79 + 511) / 512);
}

TEST(deficit_carries_over) {
    Bench bench;
    for (int i = 0; i < 3; ++i) bench.enqueue(0, 4, 1000, i);

    check_result(bench.model.grant(4, 600, 1), 0, 0, 600, false);
    CHECK_EQ(bench.model.deficit(4), 600u);

    // Release one with 600 + 600 = 1,200, leaving 200
    check_result(bench.model.grant(4, 600, 2), 1, 1000, 200, false);
    CHECK_EQ(bench.model.deficit(4), 200u);

    // Release both others with 200 + 1,800 = 2,000, and the VOQ empties
    check_result(bench.model.grant(4, 1800, 3), 2, 2000, 0, true);
    CHECK_EQ(bench.model.deficit(4), 0u);

    std::vector<SentItem> items = parse_words(take_all(bench.model));
    std::vector<SentReport> reports = reports_of(items);
    REQUIRE(reports.size() == 3u);
    check_report(reports[0], 4, 1, 0, 0, 600, false);
    check_report(reports[1], 4, 2, 1, 1000, 200, false);
    check_report(reports[2], 4, 3, 2, 2000, 0, true);
}

TEST(head_that_does_not_fit_blocks) {
    Bench bench;
    bench.enqueue(3, 5, 1522, 1);
    bench.enqueue(3, 5, 64, 2);

    // Keep the 64-byte frame behind the 1,522-byte head
    check_result(bench.model.grant(5, 1000, 0), 0, 0, 1000, false);
    CHECK_EQ(bench.model.queued_packets(5), 2);

    // Release the head exactly at 1,522 and the next at 64
    check_result(bench.model.grant(5, 522, 1), 1, 1522, 0, false);
    check_result(bench.model.grant(5, 63, 2), 0, 0, 63, false);
    check_result(bench.model.grant(5, 1, 3), 1, 64, 0, true);

    std::vector<SentItem> items = parse_words(take_all(bench.model));
    REQUIRE(items.size() == 6u);
    CHECK(items[0].is_report);
    CHECK_EQ(items[1].packet.length, 1522);
    CHECK_EQ(items[1].packet.gseq, 1);
    CHECK(items[2].is_report);
    CHECK(items[3].is_report);
    CHECK_EQ(items[4].packet.length, 64);
    CHECK_EQ(items[4].packet.gseq, 3);
}

TEST(one_grant_releases_several) {
    Bench bench;
    std::vector<std::vector<uint8_t>> frames;
    for (int i = 0; i < 5; ++i) frames.push_back(bench.enqueue(i, 6, 200 + i, 10 + i));
    uint16_t seq = bench.model.next_link_seq();

    // Release 200 + 201 + 202 = 603 of 700, leaving 97 below 203
    check_result(bench.model.grant(6, 700, 5), 3, 603, 97, false);
    CHECK_EQ(bench.model.queued_packets(6), 2);
    CHECK_EQ(bench.model.backlog_cells(6), 8);

    std::vector<SentItem> items = parse_words(take_all(bench.model));
    REQUIRE(items.size() == 4u);
    for (int i = 0; i < 3; ++i) {
        CHECK_EQ(items[i].packet.voq, 6);
        CHECK_EQ(items[i].packet.gseq, 5);
        CHECK_EQ(items[i].packet.link_seq, static_cast<uint16_t>(seq + i));
        CHECK(items[i].packet.bytes == frames[i]);
    }
    check_report(items[3].report, 6, 5, 3, 603, 97, false);
}

TEST(order_within_and_across_grants) {
    Bench bench;
    std::vector<std::vector<uint8_t>> frames;
    const int lengths[] = {64, 300, 1522, 65, 777, 128};
    for (int i = 0; i < 6; ++i) frames.push_back(bench.enqueue(i % 8, 7, lengths[i], 20 + i));
    uint16_t seq = bench.model.next_link_seq();

    // Release 2, then 1, then 3
    CHECK_EQ(bench.model.grant(7, 364, 0).packets, 2);
    CHECK_EQ(bench.model.grant(7, 1522, 1).packets, 1);
    CHECK_EQ(bench.model.grant(7, 970, 2).packets, 3);

    std::vector<SentPacket> packets = packets_of(parse_words(take_all(bench.model)));
    REQUIRE(packets.size() == 6u);
    const int gseqs[] = {0, 0, 1, 2, 2, 2};
    for (int i = 0; i < 6; ++i) {
        CHECK_EQ(packets[i].length, lengths[i]);
        CHECK_EQ(packets[i].gseq, gseqs[i]);
        CHECK_EQ(packets[i].link_seq, static_cast<uint16_t>(seq + i));
        CHECK(packets[i].bytes == frames[i]);
    }
}

TEST(grant_order_across_banks) {
    Bench bench;
    bench.enqueue(0, 5, 1522, 1);
    bench.enqueue(1, 4, 64, 2);
    bench.enqueue(2, 7, 500, 3);
    bench.enqueue(3, 6, 100, 4);

    // Grant class 1, 0, 3, 2 back to back, and expect the words in that order
    bench.model.grant(5, 1522, 1);
    bench.model.grant(4, 64, 2);
    bench.model.grant(7, 500, 3);
    bench.model.grant(6, 100, 4);

    std::vector<SentItem> items = parse_words(take_all(bench.model));
    REQUIRE(items.size() == 8u);
    const int voqs[] = {5, 4, 7, 6};
    for (int g = 0; g < 4; ++g) {
        CHECK_EQ(items[2 * g].packet.voq, voqs[g]);
        CHECK_EQ(items[2 * g].packet.gseq, g + 1);
        CHECK(items[2 * g + 1].is_report);
        CHECK_EQ(items[2 * g + 1].report.voq, voqs[g]);
    }
}

TEST(emptied_clears_leftover) {
    Bench bench;
    bench.enqueue(0, 8, 64);
    check_result(bench.model.grant(8, 65535, 0), 1, 64, 0, true);
    CHECK_EQ(bench.model.deficit(8), 0u);

    bench.enqueue(0, 8, 1522);
    check_result(bench.model.grant(8, 100, 1), 0, 0, 100, false);
}

// A 1,500-byte grant to an empty VOQ, then twenty 64-byte frames and a
// 64-byte grant
TEST(review_grant_to_empty_voq) {
    Bench bench;
    check_result(bench.model.grant(20, 1500, 0), 0, 0, 0, true);
    CHECK_EQ(bench.model.deficit(20), 0u);

    for (int i = 0; i < 20; ++i) bench.enqueue(i % 8, 20, 64, i);
    check_result(bench.model.grant(20, 64, 1), 1, 64, 0, false);
    CHECK_EQ(bench.model.queued_packets(20), 19);
    CHECK_EQ(bench.model.backlog_cells(20), 19);

    std::vector<SentItem> items = parse_words(take_all(bench.model));
    REQUIRE(items.size() == 3u);
    check_report(items[0].report, 20, 0, 0, 0, 0, true);
    CHECK_EQ(items[1].packet.length, 64);
    check_report(items[2].report, 20, 1, 1, 64, 0, false);
}

// Every applied grant gives a report word, even one that releases nothing
TEST(review_report_for_every_grant) {
    Bench bench;

    // Grant an empty VOQ, and expect the report alone
    check_result(bench.model.grant(12, 500, 1), 0, 0, 0, true);
    std::vector<LinkWord> words = take_all(bench.model);
    REQUIRE(words.size() == 1u);
    CHECK(words[0].kind == WordKind::Report);
    CHECK_EQ(words[0].data, expected_report(12, 1, true, 0, 0, 0));

    // Grant too little for the head
    bench.enqueue(1, 13, 1500, 1);
    bench.enqueue(1, 13, 1500, 2);
    check_result(bench.model.grant(13, 1000, 2), 0, 0, 1000, false);
    words = take_all(bench.model);
    REQUIRE(words.size() == 1u);
    CHECK_EQ(words[0].data, expected_report(13, 2, false, 0, 0, 1000));

    // Release both with 1,000 + 2,500 = 3,500 and clear the 500 left
    check_result(bench.model.grant(13, 2500, 3), 2, 3000, 0, true);
    std::vector<SentItem> items = parse_words(take_all(bench.model));
    REQUIRE(items.size() == 3u);
    check_report(items[2].report, 13, 3, 2, 3000, 0, true);

    // Release 100 + 200 of 350 and keep 50
    for (int length : {100, 200, 300, 400}) bench.enqueue(2, 14, length, length);
    check_result(bench.model.grant(14, 350, 4), 2, 300, 50, false);
    items = parse_words(take_all(bench.model));
    REQUIRE(items.size() == 3u);
    check_report(items[2].report, 14, 4, 2, 300, 50, false);
    CHECK(bench.model.output().empty());
}

// Grants given back to back wait behind earlier granted words, leave in
// grant order, and each stays within its word bound
TEST(review_grants_wait_in_order) {
    Bench bench;
    for (int i = 0; i < 4; ++i) bench.enqueue(0, 4, 1522, i);
    for (int i = 0; i < 3; ++i) bench.enqueue(1, 9, 1522, 10 + i);
    for (int i = 0; i < 5; ++i) bench.enqueue(2, 14, 64, 20 + i);

    struct Grant {
        int voq;
        uint32_t allowance;
        int packets;
    };
    const Grant grants[] = {
        {4, 3044, 2},  {9, 1522, 1},  {14, 64, 1},    {4, 1000, 0},  {4, 2000, 1},
        {14, 65535, 4}, {4, 65535, 1}, {9, 800, 0},   {19, 64, 0},
    };
    const int count = sizeof grants / sizeof grants[0];
    for (int g = 0; g < count; ++g)
        CHECK_EQ(bench.model.grant(grants[g].voq, grants[g].allowance, g % 8).packets,
                 grants[g].packets);

    std::vector<SentItem> items = parse_words(take_all(bench.model));
    uint32_t deficit[kVoqs] = {};
    uint16_t seq = 0;
    bool first = true;
    size_t next = 0;
    for (int g = 0; g < count; ++g) {
        int words = 0;
        uint32_t released = 0;
        int packets = 0;
        while (next < items.size() && !items[next].is_report) {
            const SentPacket& packet = items[next].packet;
            CHECK_EQ(packet.voq, grants[g].voq);
            CHECK_EQ(packet.gseq, g % 8);
            if (!first) CHECK_EQ(packet.link_seq, static_cast<uint16_t>(seq + 1));
            first = false;
            seq = packet.link_seq;
            words += items[next].words;
            released += static_cast<uint32_t>(packet.length);
            ++packets;
            ++next;
        }
        REQUIRE(next < items.size());
        const SentReport& report = items[next++].report;
        words += 1;

        CHECK_EQ(report.voq, grants[g].voq);
        CHECK_EQ(report.gseq, g % 8);
        CHECK_EQ(report.packets, packets);
        CHECK_EQ(report.released, released);
        CHECK_EQ(packets, grants[g].packets);

        int bound = word_bound(grants[g].allowance, deficit[grants[g].voq]);
        printf("    grant %d: VOQ %d, %d packets, %d words, bound %d\n", g, grants[g].voq,
               packets, words, bound);
        CHECK(words <= bound);
        deficit[grants[g].voq] = report.deficit;
    }
    CHECK_EQ(next, items.size());
    CHECK_EQ(bench.model.queued_packets(4), 0);
    CHECK_EQ(bench.model.queued_packets(9), 2);
    CHECK_EQ(bench.model.deficit(9), 800u);
}

// Ten 65-byte packets take 10 words each, 101 with the report, against
// 1 + ceil(650 * 79 / 512) = 1 + ceil(100.3) = 102
TEST(word_bound_at_65_bytes) {
    Bench bench;
    for (int i = 0; i < 10; ++i) bench.enqueue(i % 8, 10, 65, i);
    CHECK_EQ(bench.model.grant(10, 650, 0).packets, 10);

    int words = static_cast<int>(take_all(bench.model).size());
    int bound = word_bound(650, 0);
    printf("    650 bytes in 65-byte packets: %d words, bound %d\n", words, bound);
    CHECK_EQ(words, 101);
    CHECK_EQ(bound, 102);
    CHECK(words <= bound);
}

TEST(discarded_grant_counted) {
    Bench bench;
    bench.enqueue(0, 4, 64);
    bench.model.grant_discarded();
    bench.model.grant_discarded();
    CHECK_EQ(bench.model.grants_discarded(), 2u);
    CHECK(bench.model.output().empty());
    CHECK_EQ(bench.model.queued_packets(4), 1);
}

// Load the same queues into a model for the spacing test
static void load_queues(Bench& bench) {
    std::mt19937 random(2026);
    const int voqs[] = {0, 5, 10, 15, 64, 257};
    for (int i = 0; i < 60; ++i) {
        int voq = voqs[random() % 6];
        int length = 64 + static_cast<int>(random() % 1459);
        bench.enqueue(static_cast<int>(random() % 8), voq, length, static_cast<uint32_t>(i));
    }
}

struct SpacedGrant {
    int voq;
    uint32_t allowance;
};

static std::vector<SpacedGrant> spacing_grants() {
    std::mt19937 random(7);
    const int voqs[] = {0, 5, 10, 15, 64, 257, 300};
    std::vector<SpacedGrant> grants;
    for (int i = 0; i < 50; ++i) {
        uint32_t allowance = random() % 8 == 0 ? 65535 : random() % 4000;
        grants.push_back({voqs[random() % 7], allowance});
    }
    return grants;
}

static bool same_words(const std::vector<LinkWord>& a, const std::vector<LinkWord>& b) {
    if (a.size() != b.size()) return false;
    for (size_t i = 0; i < a.size(); ++i)
        if (a[i].data != b[i].data || a[i].kind != b[i].kind || a[i].last != b[i].last)
            return false;
    return true;
}

// The same queues and grants give the same words back to back or spaced
TEST(spacing_gives_same_words) {
    std::vector<SpacedGrant> grants = spacing_grants();

    Bench back_to_back;
    load_queues(back_to_back);
    std::vector<GrantResult> results;
    for (size_t g = 0; g < grants.size(); ++g)
        results.push_back(back_to_back.model.grant(grants[g].voq, grants[g].allowance, g % 8));
    std::vector<LinkWord> reference = take_all(back_to_back.model);
    printf("    %zu grants, %zu words\n", grants.size(), reference.size());
    CHECK(reference.size() > 1000u);

    // Send part of the output and free what has gone between grants
    Bench spaced;
    load_queues(spaced);
    std::mt19937 random(3);
    std::vector<LinkWord> words;
    for (size_t g = 0; g < grants.size(); ++g) {
        GrantResult result = spaced.model.grant(grants[g].voq, grants[g].allowance, g % 8);
        CHECK_EQ(result.packets, results[g].packets);
        CHECK_EQ(result.deficit, results[g].deficit);
        std::vector<LinkWord> sent = take(spaced.model, random() % 400);
        words.insert(words.end(), sent.begin(), sent.end());
        spaced.model.free_all_sent();
    }
    std::vector<LinkWord> rest = take_all(spaced.model);
    words.insert(words.end(), rest.begin(), rest.end());
    CHECK(same_words(words, reference));

    // Drain the output after every grant
    Bench drained;
    load_queues(drained);
    words.clear();
    for (size_t g = 0; g < grants.size(); ++g) {
        drained.model.grant(grants[g].voq, grants[g].allowance, g % 8);
        std::vector<LinkWord> sent = take_all(drained.model);
        words.insert(words.end(), sent.begin(), sent.end());
        drained.model.free_all_sent();
        CHECK_EQ(drained.model.in_flight(), 0);
    }
    CHECK(same_words(words, reference));

    parse_words(reference);
}
