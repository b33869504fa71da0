// Buffer reservation tests

#include <algorithm>
#include <array>
#include <random>
#include <stdexcept>
#include <string>

#include "bench.h"
#include "harness.h"
#include "link_words.h"

using namespace oxted;

namespace {

// Port p sends group c to VOQ 4p + c, so VOQ g holds exactly group g's cells
int voq_of(int group) { return group; }
int port_of(int group) { return group / 4; }

// The rules recounted from scratch at every step, with the factor taken as
// 2^(code - 1) / 64 in place of a shift
struct Recount {
    std::array<int, kGroups> count{};
    std::array<int, kGroups> reserved{};
    std::array<int, kGroups> code{};
    std::array<int, kGroups> voq_limit{};
    std::array<int, kPorts> port_limit{};
    int xon = 1344;

    Recount() {
        voq_limit.fill(kCells);
        port_limit.fill(kCells);
    }

    int free_cells() const {
        int used = 0;
        for (int cells : count) used += cells;
        return kCells - used;
    }

    int unused() const {
        int total = 0;
        for (int g = 0; g < kGroups; ++g) total += std::max(0, reserved[g] - count[g]);
        return total;
    }

    int shared() const {
        int total = 0;
        for (int g = 0; g < kGroups; ++g) total += std::max(0, count[g] - reserved[g]);
        return total;
    }

    int shared_free() const { return std::max(0, free_cells() - unused()); }

    int port_cells(int port) const {
        int total = 0;
        for (int c = 0; c < 4; ++c) total += count[4 * port + c];
        return total;
    }

    bool exempt(int port) const {
        for (int c = 0; c < 4; ++c)
            if (reserved[4 * port + c] - count[4 * port + c] < 136) return false;
        return true;
    }

    bool limited(int g) const { return code[g] >= 1 && code[g] <= 13; }

    // Cause of a frame of n cells in group g, or -1 when it is admitted
    int decide(int g, int n) const {
        int from_reserve = std::min(n, std::max(0, reserved[g] - count[g]));
        int from_pool = n - from_reserve;
        int pool = shared_free();
        int held = std::max(0, count[g] - reserved[g]);

        if (n > free_cells()) return kBufferFull;
        if (from_pool > 0 && from_pool > pool) return kBufferFull;
        if (from_pool > 0 && limited(g) &&
            int64_t(held + from_pool) * 64 > int64_t(pool) * (int64_t(1) << (code[g] - 1)))
            return kSharedLimit;
        if (count[g] + n > voq_limit[g]) return kVoqLimit;
        if (port_cells(port_of(g)) + n > port_limit[port_of(g)]) return kPortLimit;
        return -1;
    }

    // The threshold holds with equality
    bool decide_at_edge(int g, int n) const {
        int from_pool = n - std::min(n, std::max(0, reserved[g] - count[g]));
        int held = std::max(0, count[g] - reserved[g]);
        return from_pool > 0 && limited(g) && from_pool <= shared_free() &&
               int64_t(held + from_pool) * 64 ==
                   int64_t(shared_free()) * (int64_t(1) << (code[g] - 1));
    }

    int reservation_sum() const {
        int total = 0;
        for (int cells : reserved) total += cells;
        return total;
    }

    bool reserve_allowed(int g, int cells) const {
        int total = reservation_sum() - reserved[g] + cells;
        return total == 0 || (total <= kCells && kCells - total >= xon);
    }
};

// Compare every observer with the recount
bool agree(const Model& model, const Recount& recount, const std::string& step) {
    int wrong = check_failures();
    for (int g = 0; g < kGroups; ++g) CHECK_EQ(model.group_cells(g), recount.count[g]);
    CHECK_EQ(model.free_cells(), recount.free_cells());
    CHECK_EQ(model.reserved_unused(), recount.unused());
    CHECK_EQ(model.shared_used(), recount.shared());
    CHECK_EQ(model.shared_free(), recount.shared_free());
    for (int port = 0; port < kPorts; ++port) {
        CHECK_EQ(model.port_exempt(port), recount.exempt(port));
        CHECK_EQ(model.port_cells(port), recount.port_cells(port));
    }
    if (check_failures() != wrong) {
        printf("    after %s\n", step.c_str());
        return false;
    }
    return true;
}

// Take the cells that the model freed from the VOQ counts, one VOQ per group
void follow_frees(const Model& model, Recount& recount) {
    for (int g = 0; g < kGroups; ++g) recount.count[g] = model.voq_cells(voq_of(g));
}

// Returns the frames that met a threshold with equality
int random_run(uint32_t seed, int steps) {
    Bench bench;
    Model& model = bench.model;
    Recount recount;
    std::mt19937 random(seed);
    auto pick = [&](int low, int high) {
        return std::uniform_int_distribution<int>(low, high)(random);
    };

    // A low XON level lets the reservations squeeze the pool
    model.config().pause_free_xoff = 0;
    model.config().pause_free_xon = 0;
    recount.xon = 0;

    int admitted = 0, shared_limited = 0, pool_full = 0, limited = 0, below = 0, edge = 0;
    int rewound = 0;
    for (int step = 0; step < steps; ++step) {
        int action = pick(0, 99);
        std::string name;

        if (action < 60) {
            // Offer a frame
            int g = pick(0, kGroups - 1);
            int kind = pick(0, 2);
            int length = kind == 0 ? 1522 : kind == 1 ? 64 : pick(64, 1522);
            int cells = cells_for(length);
            int expected = recount.decide(g, cells);
            below += recount.free_cells() < recount.unused();
            edge += expected != kSharedLimit && recount.decide_at_edge(g, cells);
            Admission admission = bench.offer(port_of(g), voq_of(g), length, step);
            name = "frame of " + std::to_string(cells) + " cells in group " + std::to_string(g);
            CHECK_EQ(admission.admitted, expected < 0);
            CHECK_EQ(admission.cause, expected);
            if (expected < 0) recount.count[g] += cells;
            admitted += expected < 0;
            shared_limited += expected == kSharedLimit;
            pool_full += expected == kBufferFull;
            limited += expected == kVoqLimit || expected == kPortLimit;
        } else if (action < 72) {
            // Write RESERVE where the host block allows it
            int g = pick(0, kGroups - 1);
            int cells = pick(0, 4) == 0 ? pick(0, 4095) : pick(0, 400);
            int code = pick(0, 15);
            bool allowed = recount.reserve_allowed(g, cells);
            name = "RESERVE " + std::to_string(g) + " = " + std::to_string(cells) + " code " +
                   std::to_string(code);
            CHECK_EQ(reserve_allowed(model.config(), g, cells, code, true), allowed);
            CHECK(!reserve_allowed(model.config(), g, cells, code, false));
            if (allowed) {
                model.reserve(g, cells, code);
                recount.reserved[g] = cells;
                recount.code[g] = code;
                CHECK_EQ(model.config().reserve[g], cells | code << 12);
            }
        } else if (action < 75) {
            // Write PAUSE_FREE where the host block allows it
            int xon = pick(0, 4095);
            bool allowed = recount.reservation_sum() == 0 ||
                           xon <= kCells - recount.reservation_sum();
            name = "PAUSE_FREE XON " + std::to_string(xon);
            CHECK_EQ(pause_free_allowed(model.config(), 0, xon), allowed);
            if (allowed) {
                model.config().pause_free_xon = uint16_t(xon);
                recount.xon = xon;
            }
        } else if (action < 78) {
            // Set a VOQ or port limit
            int g = pick(0, kGroups - 1);
            int cells = pick(0, 300);
            if (pick(0, 1)) {
                model.config().voq_limit[voq_of(g)] = uint16_t(cells);
                recount.voq_limit[g] = cells;
                name = "VOQ_LIMIT " + std::to_string(g) + " = " + std::to_string(cells);
            } else {
                model.config().port_limit[port_of(g)] = uint16_t(cells + 100);
                recount.port_limit[port_of(g)] = cells + 100;
                name = "PORT_LIMIT " + std::to_string(port_of(g));
            }
        } else if (action < 90) {
            // Grant a VOQ and sometimes free what the link has sent, so
            // that a later fault finds packets in flight
            int g = pick(0, kGroups - 1);
            model.grant(voq_of(g), uint32_t(pick(0, 6000)), step & 7);
            take_all(model);
            if (pick(0, 1)) model.free_all_sent();
            follow_frees(model, recount);
            name = "grant and free of VOQ " + std::to_string(g);
        } else if (action < 94) {
            // Fault with one bad packet, accepting part of the rest
            int in_flight = model.in_flight();
            uint16_t oldest = uint16_t(model.next_link_seq() - in_flight);
            if (in_flight > 0) model.mark_bad(uint16_t(oldest + pick(0, in_flight - 1)));
            model.fault();
            model.resume(uint16_t(oldest - 1 + pick(0, in_flight)));
            follow_frees(model, recount);
            name = "fault and resume";
        } else if (action < 98) {
            // A rewind alone changes no count
            std::array<int, kGroups> before = recount.count;
            rewound += model.in_flight();
            model.fault();
            model.resume(uint16_t(model.next_link_seq() - model.in_flight() - 1));
            follow_frees(model, recount);
            CHECK(recount.count == before);
            name = "rewind";
        } else {
            model.core_reset();
            recount.count.fill(0);
            name = "core reset";
        }

        if (!agree(model, recount, "step " + std::to_string(step) + ", " + name)) return 0;
    }

    // The run must have reached the pool and the threshold
    printf("    seed %u: %d admitted, %d shared_limit, %d buffer_full, %d at a limit, "
           "%d with free below U, %d passed the threshold exactly, %d rewound\n",
           seed, admitted, shared_limited, pool_full, limited, below, edge, rewound);
    CHECK(below > 0);
    CHECK(rewound > 0);
    return edge;
    CHECK(shared_limited > 0);
    CHECK(pool_full > 0);
    CHECK(limited > 0);
}

}  // namespace

TEST(reserve_random_against_recount) {
    int edge = 0;
    for (uint32_t seed = 1; seed <= 6; ++seed) edge += random_run(seed, 6000);
    CHECK(edge > 0);
}

TEST(reserve_reset_values_are_release_1_0) {
    // Codes 0, 14 and 15 with no reservation, against n <= free alone
    for (int code : {0, 14, 15}) {
        Bench bench;
        Model& model = bench.model;
        for (int g = 0; g < kGroups; ++g) model.reserve(g, 0, code);
        std::mt19937 random(100 + code);
        int used = 0;
        std::array<int, kVoqs> voq{};
        bench.model.config().voq_limit[voq_of(5)] = 200;

        for (int step = 0; step < 400; ++step) {
            int g = int(random() % kGroups);
            int length = 64 + int(random() % 1459);
            int cells = cells_for(length);
            int expected = cells > kCells - used                        ? kBufferFull
                           : g == 5 && voq[voq_of(g)] + cells > 200     ? kVoqLimit
                                                                        : -1;
            Admission admission = bench.offer(port_of(g), voq_of(g), length);
            CHECK_EQ(admission.cause, expected);
            if (expected < 0) {
                used += cells;
                voq[voq_of(g)] += cells;
            }
            CHECK_EQ(model.shared_free(), model.free_cells());
            CHECK_EQ(model.reserved_unused(), 0);
            CHECK_EQ(model.shared_used(), kCells - model.free_cells());
        }
        CHECK_EQ(model.free_cells(), kCells - used);
        uint64_t full = 0;
        for (int port = 0; port < kPorts; ++port) full += model.drops(port, kBufferFull);
        CHECK(full > 0);
    }
}

TEST(reserve_refusal_rules) {
    Config config;
    CHECK_EQ(config.pause_free_xoff, 1152);
    CHECK_EQ(config.pause_free_xon, 1344);
    for (uint16_t value : config.reserve) CHECK_EQ(value, 0);

    // 1,216 cells leave the reset XON level of 1,344, and 1,217 do not
    CHECK(reserve_allowed(config, 0, 1216, 0, true));
    CHECK(!reserve_allowed(config, 0, 1217, 0, true));
    CHECK(!reserve_allowed(config, 0, 1216, 0, false));
    config.reserve[0] = 616;
    config.reserve[31] = uint16_t(600 | 13 << 12);
    CHECK(!reserve_allowed(config, 1, 1, 0, true));
    CHECK(reserve_allowed(config, 31, 600, 1, true));
    CHECK(reserve_allowed(config, 31, 0, 0, true));
    CHECK(pause_free_allowed(config, 1152, 1344));
    CHECK(!pause_free_allowed(config, 1152, 1345));

    // At XON 0 the sum may reach 2,560
    config.pause_free_xon = 0;
    CHECK(reserve_allowed(config, 0, 1960, 0, true));
    CHECK(!reserve_allowed(config, 0, 1961, 0, true));
    config.reserve[0] = 1960;
    CHECK(pause_free_allowed(config, 0, 0));
    CHECK(!pause_free_allowed(config, 0, 1));

    // A write outside its field is a caller's error
    bool thrown = false;
    try {
        reserve_allowed(config, 32, 0, 0, true);
    } catch (const std::out_of_range&) {
        thrown = true;
    }
    CHECK(thrown);
}

TEST(reserve_shared_limit_counted) {
    Bench bench;
    Model& model = bench.model;
    model.config().pause_free_xon = 0;

    // Group 9 at factor 1/64 with Fs = 63 refuses one cell, drop cause 13
    model.reserve(31, 2497, 0);
    model.reserve(9, 0, 1);
    CHECK_EQ(model.shared_free(), 63);
    Admission admission = bench.offer(port_of(9), voq_of(9), 64);
    CHECK(!admission.admitted);
    CHECK_EQ(admission.cause, kSharedLimit);
    CHECK_EQ(model.drops(2, kSharedLimit), 1u);
    CHECK_EQ(int(kSharedLimit), 13);
    CHECK_EQ(kDropCauses, 14);
    model.mac_drop(2, kMacControl);
    CHECK_EQ(model.drops(2, kMacControl), 1u);
}

TEST(reserve_threshold_edge_every_code) {
    for (int code = 1; code <= 13; ++code) {
        Bench bench;
        Model& model = bench.model;
        model.config().pause_free_xon = 0;

        // Hold a * 24 - 1 shared cells at a >= 1, or 23 below it
        int shift = code - 7;
        int held = shift >= 0 ? (24 << shift) - 1 : 23;
        int pool = shift >= 0 ? 24 : 24 << -shift;
        for (int cells = 0; cells < held; cells += cells + 24 <= held ? 24 : 1)
            CHECK(bench.offer(0, 0, cells + 24 <= held ? 1522 : 64).admitted);
        REQUIRE(model.group_cells(0) == held);
        model.reserve(0, 0, code);

        // One cell more than a * Fs is shared_limit, exactly a * Fs passes
        model.reserve(31, model.free_cells() - pool + 1, 0);
        REQUIRE(model.shared_free() == pool - 1);
        Admission admission = bench.offer(0, 0, 64);
        CHECK_EQ(admission.cause, kSharedLimit);
        model.reserve(31, model.free_cells() - pool, 0);
        REQUIRE(model.shared_free() == pool);
        admission = bench.offer(0, 0, 64);
        if (!admission.admitted) printf("    code %d refused at the edge\n", code);
        CHECK(admission.admitted);
    }
}

TEST(reserve_unlimited_codes) {
    for (int code : {0, 14, 15}) {
        Bench bench;
        Model& model = bench.model;
        model.config().pause_free_xon = 0;

        // 2,016 shared cells against Fs = 1 pass, where any factor would not
        for (int frame = 0; frame < 84; ++frame) CHECK(bench.offer(1, 4, 1522).admitted);
        model.reserve(4, 0, code);
        model.reserve(31, model.free_cells() - 1, 0);
        REQUIRE(model.shared_free() == 1);
        Admission admission = bench.offer(1, 4, 64);
        if (!admission.admitted) printf("    code %d refused\n", code);
        CHECK(admission.admitted);
        CHECK_EQ(model.group_cells(4), 2017);
        CHECK_EQ(model.shared_free(), 0);
        CHECK_EQ(bench.offer(1, 4, 64).cause, kBufferFull);
    }
}

TEST(reserve_dynamic_threshold_fixed_point) {
    // Groups 0 to N - 1 of port 0 fill in turn with 24-cell frames, with no
    // reservation and P = 2,560
    for (int code : {5, 7, 8}) {
        for (int groups : {1, 2, 4}) {
            Bench bench;
            Model& model = bench.model;
            for (int g = 0; g < groups; ++g) model.reserve(g, 0, code);

            bool any = true;
            while (any) {
                any = false;
                for (int g = 0; g < groups; ++g) {
                    Admission admission = bench.offer(0, g, 1522);
                    CHECK(admission.admitted || admission.cause == kSharedLimit);
                    any |= admission.admitted;
                }
            }

            // Each count ends within one frame of a * P / (1 + N a)
            double factor = code >= 7 ? double(1 << (code - 7)) : 1.0 / double(1 << (7 - code));
            double figure = factor * kCells / (1 + groups * factor);
            for (int g = 0; g < groups; ++g) {
                int cells = model.group_cells(g);
                printf("    factor %g, %d groups: group %d holds %d, figure %.1f\n", factor,
                       groups, g, cells, figure);
                CHECK(cells >= figure - 24 && cells <= figure + 24);
            }
        }
    }
}
