// Backlog report order check

#include <algorithm>
#include <set>
#include <utility>
#include <vector>

#include "fabric.h"

namespace report_order {

namespace {

// A report reaches the pins at most kLagNs after the scanner makes it, while
// the link stays up: 16 reports in the report FIFO, three held by the framer
// and the scanner's pipeline, each waiting at worst for a control word. A
// change probed in the model reaches the scanner within kSeeNs, which also
// covers the releases of one grant, since the model applies a grant at once.
constexpr double kLagNs = 6000.0;
constexpr double kSeeNs = 2500.0;
constexpr double kNever = -1e18;

struct Voq {
    double last_change = kNever;
    double last_report = kNever;
    double pending_since = -1.0;  // oldest change not yet reported
    double rising_since = -1.0;   // oldest change from empty not yet reported
};

std::vector<Voq> voqs(512);
std::set<std::pair<double, int>> pending;
std::set<std::pair<double, int>> rising;
std::vector<int> sweep;  // where the sweep can be, empty until a sweep report shows it
double checked_from = 1e18;
int sweep_reports = 0;
int change_reports = 0;

// Reports of VOQs that rose since a changed VOQ last passed one that waits.
// A changed VOQ gets one pick after every three rising ones, and two more
// rising picks can go first while its bank is busy.
constexpr int kRisingShare = 3;
int rising_run = kRisingShare;
int share_passes = 0;

void clear_pending(int voq) {
    Voq& entry = voqs[voq];
    pending.erase({entry.pending_since, voq});
    rising.erase({entry.rising_since, voq});
    entry.pending_since = -1.0;
    entry.rising_since = -1.0;
}

// A change that the scanner saw before the report now at the pins was made
bool waited(const std::set<std::pair<double, int>>& changes, int voq, double time_ns,
            std::pair<double, int>& oldest) {
    for (const auto& entry : changes) {
        if (entry.first + kSeeNs >= time_ns - kLagNs)
            return false;
        if (entry.second != voq) {
            oldest = entry;
            return true;
        }
    }
    return false;
}

}  // namespace

// Core or device reset: the scanner clears its tables and its sweep
void reset() {
    rising_run = kRisingShare;
    pending.clear();
    rising.clear();
    for (Voq& entry : voqs)
        entry = Voq();
    sweep.clear();
    checked_from = 1e18;
}

// Reports made before the link went down can be lost with their frame
void link_down() {
    pending.clear();
    rising.clear();
    for (Voq& entry : voqs) {
        entry.pending_since = -1.0;
        entry.rising_since = -1.0;
    }
    sweep.clear();
    checked_from = 1e18;
}

// Reports made while the link was down drain within kLagNs
void link_up(double time_ns) {
    checked_from = time_ns + kLagNs;
}

void change(int voq, bool from_empty, double time_ns) {
    Voq& entry = voqs[voq];
    entry.last_change = std::max(entry.last_change, time_ns);
    if (entry.pending_since < 0.0) {
        entry.pending_since = time_ns;
        pending.insert({time_ns, voq});
    }
    if (from_empty && entry.rising_since < 0.0) {
        entry.rising_since = time_ns;
        rising.insert({time_ns, voq});
    }
}

// A header at the pins shows a release that the device made before it. The
// release may already have been reported, so it only marks the VOQ changed
// and adds no waiting change.
void release_seen(int voq, double time_ns) {
    Voq& entry = voqs[voq];
    entry.last_change = std::max(entry.last_change, time_ns);
}

void report(int voq, int cells, double time_ns) {
    (void)cells;
    Voq& entry = voqs[voq];
    bool checking = time_ns >= checked_from;
    std::pair<double, int> oldest;

    // Changed since the scanner can have made its previous report of the VOQ
    bool changed = entry.last_change > entry.last_report - kLagNs - kSeeNs;
    bool at_sweep = std::find(sweep.begin(), sweep.end(), voq) != sweep.end();

    // Only a report of a VOQ that rose from empty may pass one that waits,
    // or a changed VOQ's share after three rising reports
    if (entry.rising_since >= 0.0) {
        rising_run++;
    } else if (checking && changed && waited(rising, voq, time_ns, oldest)) {
        if (rising_run < kRisingShare)
            tb_check(false, "backlog report of VOQ %d while VOQ %d, backlogged from empty at "
                     "%.3f us, waits, %d rising reports since the last share", voq,
                     oldest.second, oldest.first / 1000.0, rising_run);
        rising_run = 0;
        share_passes++;
    } else if (checking && !changed && waited(rising, voq, time_ns, oldest)) {
        tb_check(false, "backlog report of VOQ %d while VOQ %d, backlogged from empty at "
                 "%.3f us, waits", voq, oldest.second, oldest.first / 1000.0);
    }

    if (!changed) {
        // A sweep report, in order and only while no change waits
        sweep_reports++;
        if (checking && !sweep.empty())
            tb_check(at_sweep, "backlog report of unchanged VOQ %d, the sweep is at VOQ %d",
                     voq, sweep.front());
        if (checking && waited(pending, voq, time_ns, oldest))
            tb_check(false, "sweep report of VOQ %d while VOQ %d, changed at %.3f us, waits",
                     voq, oldest.second, oldest.first / 1000.0);
        sweep.assign(1, (voq + 1) % 512);
    } else {
        // A change report, or a sweep report that met a change of its VOQ
        change_reports++;
        if (at_sweep) {
            sweep.push_back((voq + 1) % 512);
            if (sweep.size() > 4)
                sweep.clear();
        }
    }
    if (checking)
        tb_check(true, "backlog report order");
    clear_pending(voq);
    entry.last_report = time_ns;
}

void summary() {
    tb_log("backlog reports: %d of changed VOQs, %d of the sweep, %d changed VOQs passed a "
           "rising one on their share", change_reports, sweep_reports, share_passes);
}

}  // namespace report_order
