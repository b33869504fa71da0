// Fabric grant pacing

#include <algorithm>
#include <cstdint>
#include <deque>
#include <vector>

#include "fabric.h"

namespace grant_pacing {

namespace {

constexpr double kWordNs = 1000.0 / 140.0;
constexpr double kStartNs = 600.0;   // L0
constexpr double kLimitNs = 800.0;
constexpr double kMarginNs = 50.0;

struct Grant {
    double last_bit_ns = 0.0;
    int voq = 0;
    int gseq = 0;
    uint32_t allowance = 0;
    bool paced = true;
    bool known = false;      // its carried deficit D is known
    bool settled = false;    // no further packet can follow
    int64_t carried = 0;
    int64_t released = 0;
    uint32_t words = 0;      // H, header and payload words taken so far
    uint32_t first_charge = 0;
};

Faults faults;
std::deque<Grant> grants;
std::vector<int64_t> carried(512, 0);
double settled_bound_ns = 0.0;
int settled_by_header = 0;
int settled_by_report = 0;
double worst_end_ns = -1e18;   // report word of a paced grant, less F

int64_t room(const Grant& grant) {
    return grant.carried + grant.allowance - grant.released;
}

// Words that packets of at most `bytes` in all can take. Every packet is at
// least 64 bytes, so below that nothing fits.
uint32_t room_words(int64_t bytes) {
    if (bytes < 64)
        return 0;
    return uint32_t((uint64_t(bytes) * 79 + 511) / 512);
}

uint32_t charge(const Grant& grant) {
    if (grant.settled)
        return 1 + grant.words;
    if (!grant.known)
        return 1 + room_words(grant.allowance);
    return 1 + grant.words + room_words(room(grant));
}

double advance(double bound, double last_bit_ns, uint32_t words) {
    if (faults.control_word_each_grant)
        return std::max(bound, last_bit_ns + kStartNs) + words * kWordNs * 32.0 / 31.0 + kWordNs;
    if (faults.no_control_words)
        return std::max(bound, last_bit_ns + kStartNs) + words * kWordNs;
    return std::max(bound, last_bit_ns + kStartNs + kWordNs) + words * kWordNs * 32.0 / 31.0;
}

void settle(size_t index);

// Give the VOQ's carried deficit to its oldest grant that is not settled.
// Only unpaced grants can be sent while an earlier one is unsettled.
void take_deficit(int voq) {
    for (size_t index = 0; index < grants.size(); index++) {
        Grant& grant = grants[index];
        if (grant.voq != voq || grant.settled)
            continue;
        if (grant.known)
            return;
        grant.known = true;
        grant.carried = faults.no_carried_deficit ? 0 : carried[size_t(voq)];
        grant.first_charge = 1 + room_words(room(grant));
        if (room(grant) < 64)
            settle(index);
        return;
    }
}

void settle(size_t index) {
    Grant& grant = grants[index];
    grant.settled = true;
    carried[size_t(grant.voq)] = room(grant);
    take_deficit(grant.voq);
}

}  // namespace

void reset(const Faults& planted) {
    faults = planted;
    grants.clear();
    std::fill(carried.begin(), carried.end(), 0);
    settled_bound_ns = 0.0;
}

void link_down() {
    grants.clear();
}

void resume(double last_bit_ns, const std::vector<uint32_t>& deficits) {
    grants.clear();
    for (size_t voq = 0; voq < carried.size(); voq++)
        carried[voq] = deficits[voq];
    settled_bound_ns = last_bit_ns;
}

double bound() {
    double bound = settled_bound_ns;
    for (const Grant& grant : grants)
        bound = advance(bound, grant.last_bit_ns, charge(grant));
    return bound;
}

bool unsettled(int voq) {
    for (const Grant& grant : grants)
        if (grant.voq == voq && !grant.settled)
            return true;
    return false;
}

bool may_send(double last_bit_ns, int voq) {
    return !unsettled(voq) && bound() <= last_bit_ns + kLimitNs - kMarginNs;
}

uint32_t grant(double last_bit_ns, int voq, uint32_t allowance, int gseq, bool paced) {
    Grant entry;
    entry.paced = paced;
    entry.last_bit_ns = last_bit_ns;
    entry.voq = voq;
    entry.gseq = gseq;
    entry.allowance = allowance;
    grants.push_back(entry);
    take_deficit(voq);
    return charge(grants.back());
}

// A header belongs to the oldest grant without a report word
void header(int voq, int gseq, uint32_t length) {
    if (!tb_check(!grants.empty(), "header of VOQ %d with no grant waiting for its report word",
                  voq))
        return;
    Grant& grant = grants.front();
    tb_check(grant.voq == voq && grant.gseq == gseq,
             "header of VOQ %d gseq %d, oldest grant VOQ %d gseq %d", voq, gseq, grant.voq,
             grant.gseq);
    tb_check(grant.known && !grant.settled && int64_t(length) <= room(grant),
             "header of %u bytes for VOQ %d, the grant's room is %lld bytes%s", length, voq,
             (long long)room(grant), grant.settled ? " and it is settled" : "");
    grant.released += length;
    grant.words += 1 + (length + 7) / 8;
    if (!grant.settled && room(grant) < 64) {
        settle(0);
        settled_by_header++;
    }
}

// Finish the grant that the report word names, dropping any before it
void report(int voq, int gseq, uint32_t deficit, double time_ns) {
    auto match = std::find_if(grants.begin(), grants.end(), [&](const Grant& grant) {
        return grant.voq == voq && grant.gseq == gseq;
    });
    if (match == grants.end())
        return;
    grants.erase(grants.begin(), match);
    take_deficit(voq);
    Grant grant = grants.front();
    grants.pop_front();

    tb_check(grant.known && int64_t(deficit) <= room(grant),
             "report word for VOQ %d: deficit %u, the grant's room is %lld bytes", voq, deficit,
             (long long)room(grant));
    tb_check(1 + grant.words <= grant.first_charge, "grant to VOQ %d took %u words, bound %u",
             voq, 1 + grant.words, grant.first_charge);

    // Take the reported deficit only when the report word settles the grant
    if (!grant.settled) {
        carried[size_t(voq)] = faults.no_carried_deficit ? 0 : deficit;
        settled_by_report++;
        take_deficit(voq);
    }
    // Every word of a paced grant must have left by F, its report word last
    settled_bound_ns = advance(settled_bound_ns, grant.last_bit_ns, 1 + grant.words);
    if (grant.paced) {
        double late_ns = time_ns + kWordNs - settled_bound_ns;
        worst_end_ns = std::max(worst_end_ns, late_ns);
        tb_check(late_ns <= 0.01,
                 "report word of the grant to VOQ %d (gseq %d, %u words) ended %.1f ns after F",
                 voq, gseq, 1 + grant.words, late_ns);
    }
}

void summary() {
    tb_log("pacing: %d grants settled by a header, %d by their report word", settled_by_header,
           settled_by_report);
    if (worst_end_ns > -1e17)
        tb_log("pacing: latest end of a paced grant's report word against F %+.1f ns",
               worst_end_ns);
}

}  // namespace grant_pacing
