// Fabric pacing bound

#pragma once

#include <cstdint>
#include <deque>
#include <vector>

#include "oxted_ref.h"

namespace oxted {
namespace pacing {

// Words that packets of at most `room` bytes in all can take, headers
// included. Every packet is at least 64 bytes, so below that nothing fits.
uint32_t room_words(uint32_t room);

// The pacing rule's test for a grant whose last bit is at `last_bit_ns`
bool may_send(double bound, double last_bit_ns);

// The fabric's bound F, kept from the grants it sends and the header and
// report words it has taken from link frames whose control word passed.
// Headers and report words must be given in link order.
class Tracker {
public:
    // Planted rule faults, for the tests that must see a check fail
    struct Rule {
        bool use_headers = true;  // false: a grant is settled only by its report word
        bool pass_room = true;    // false: a settled grant keeps its room until its report word
        bool control_word_each_grant = false;  // charge one control word to every grant
        bool one_unsettled = true;    // false: several unsettled grants to a VOQ
    };

    Tracker() = default;
    explicit Tracker(Rule rule) : rule_(rule) {}

    double bound() const;
    bool unsettled(int voq) const;
    bool may_send(double last_bit_ns, int voq) const;

    void grant(double last_bit_ns, int voq, uint32_t allowance, int gseq);

    // Return false when the word does not fit the oldest unreported grant
    bool header(int voq, int gseq, uint32_t length);
    bool report(int voq, int gseq, uint32_t deficit);

    long settled_by_header() const { return settled_by_header_; }
    long settled_by_report() const { return settled_by_report_; }

private:
    struct Grant {
        double last_bit_ns = 0.0;
        int voq = 0;
        int gseq = 0;
        uint32_t allowance = 0;
        bool oldest = false;     // holds its VOQ's carried deficit
        bool settled = false;    // no further packet can follow
        uint32_t carried = 0;
        uint32_t released = 0;
        uint32_t words = 0;      // header and payload words taken so far
    };

    double advance(double bound, double last_bit_ns, uint32_t words) const;
    uint32_t room(const Grant& grant) const;
    uint32_t charged_words(const Grant& grant) const;
    void settle(size_t index);
    void promote(int voq);

    Rule rule_{};
    std::deque<Grant> grants_;
    std::vector<uint32_t> carried_ = std::vector<uint32_t>(kVoqs, 0);
    double settled_bound_ = 0.0;
    std::vector<int> open_ = std::vector<int>(kVoqs, 0);  // unsettled grants
    long settled_by_header_ = 0;
    long settled_by_report_ = 0;
};

}  // namespace pacing
}  // namespace oxted
