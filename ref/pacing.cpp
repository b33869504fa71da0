// Fabric grant pacing

#include "pacing.h"

#include <algorithm>

namespace oxted {
namespace pacing {

uint32_t word_bound(uint32_t allowance, uint32_t deficit) {
    uint64_t bytes = uint64_t(allowance) + deficit;
    return uint32_t(1 + (bytes * 79 + 511) / 512);
}

// Charge one control word where the link may have gone idle, and none while
// it stays busy, since a run of N data words meets at most N / 31 + 1 of them
double advance(double bound, double last_bit_ns, uint32_t words) {
    return std::max(bound, last_bit_ns + kStartNs + kWordNs) + words * kWordNs * 32.0 / 31.0;
}

bool may_send(double bound, double last_bit_ns) {
    return bound <= last_bit_ns + kLimitNs - kMarginNs;
}

uint32_t room_words(uint32_t room) {
    if (room < 64)
        return 0;
    return uint32_t((uint64_t(room) * 79 + 511) / 512);
}

double Tracker::advance(double bound, double last_bit_ns, uint32_t words) const {
    if (rule_.control_word_each_grant)
        return std::max(bound, last_bit_ns + kStartNs) + words * kWordNs * 32.0 / 31.0 + kWordNs;
    return pacing::advance(bound, last_bit_ns, words);
}

uint32_t Tracker::room(const Grant& grant) const {
    return grant.carried + grant.allowance - grant.released;
}

uint32_t Tracker::charged_words(const Grant& grant) const {
    if (grant.settled)
        return 1 + grant.words;
    if (!grant.oldest)
        return word_bound(grant.allowance, 0);
    if (!rule_.use_headers)
        return word_bound(grant.allowance, grant.carried);
    return 1 + grant.words + room_words(room(grant));
}

double Tracker::bound() const {
    double bound = settled_bound_;
    for (const Grant& grant : grants_)
        bound = advance(bound, grant.last_bit_ns, charged_words(grant));
    return bound;
}

bool Tracker::unsettled(int voq) const {
    return open_[size_t(voq)] > 0;
}

// A second unsettled grant to a VOQ could spend the first one's unused
// allowance after the link has gone idle, where F no longer holds the words
// charged for it, so it waits until the first is settled
bool Tracker::may_send(double last_bit_ns, int voq) const {
    if (rule_.one_unsettled && unsettled(voq))
        return false;
    return pacing::may_send(bound(), last_bit_ns);
}

// Hand the carried deficit to the VOQ's oldest grant that can still release
// a packet. Under the planted fault a settled grant keeps it until its report.
void Tracker::promote(int voq) {
    for (size_t index = 0; index < grants_.size(); ++index) {
        Grant& grant = grants_[index];
        if (grant.voq != voq)
            continue;
        if (grant.settled) {
            if (rule_.use_headers && rule_.pass_room)
                continue;
            return;
        }
        if (grant.oldest)
            return;
        grant.oldest = true;
        grant.carried = carried_[size_t(voq)];
        if (rule_.use_headers && room(grant) < 64)
            settle(index);
        return;
    }
}

void Tracker::settle(size_t index) {
    Grant& grant = grants_[index];
    grant.settled = true;
    open_[size_t(grant.voq)]--;
    settled_by_header_++;
    if (!rule_.pass_room)
        return;
    carried_[size_t(grant.voq)] = room(grant);
    promote(grant.voq);
}

void Tracker::grant(double last_bit_ns, int voq, uint32_t allowance, int gseq) {
    Grant grant;
    grant.last_bit_ns = last_bit_ns;
    grant.voq = voq;
    grant.gseq = gseq;
    grant.allowance = allowance;
    grants_.push_back(grant);
    open_[size_t(voq)]++;
    promote(voq);
}

bool Tracker::header(int voq, int gseq, uint32_t length) {
    if (grants_.empty())
        return false;
    Grant& grant = grants_.front();
    if (grant.voq != voq || grant.gseq != gseq || !grant.oldest || grant.settled)
        return false;
    if (length > room(grant))
        return false;

    grant.released += length;
    grant.words += 1 + (length + 7) / 8;
    if (rule_.use_headers && room(grant) < 64)
        settle(0);
    return true;
}

bool Tracker::report(int voq, int gseq, uint32_t deficit) {
    if (grants_.empty())
        return false;
    Grant grant = grants_.front();
    if (grant.voq != voq || grant.gseq != gseq || !grant.oldest || deficit > room(grant))
        return false;

    // Settle the grant on its report word unless a header settled it first,
    // and take the reported deficit, which is exact
    grants_.pop_front();
    if (!grant.settled) {
        open_[size_t(voq)]--;
        settled_by_report_++;
    }
    settled_bound_ = advance(settled_bound_, grant.last_bit_ns, 1 + grant.words);
    if (!grant.settled || !rule_.use_headers || !rule_.pass_room) {
        carried_[size_t(voq)] = deficit;
        promote(voq);
    }
    return true;
}

}  // namespace pacing
}  // namespace oxted
