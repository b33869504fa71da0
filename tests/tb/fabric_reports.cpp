// Backlog report order and age check

#include <algorithm>
#include <deque>
#include <set>
#include <string>
#include <utility>
#include <vector>

#include "fabric.h"

namespace report_order {

namespace {

// A report reaches the pins at most kLagNs after the scanner makes it, while
// the link stays up: 16 reports in the report FIFO, three held by the framer
// and the scanner's pipeline, each waiting at worst for a control word. A
// change probed in the model reaches the scanner within kSeeNs, which also
// covers the releases of a usual grant, since the model applies a grant at
// once. A longer grant, such as the first after a link fault, is allowed
// for in answered_by.
constexpr double kLagNs = 6000.0;
constexpr double kSeeNs = 2500.0;
constexpr double kNever = -1e18;

// Model backlog changes are kept this long after they are answered, so
// that a late report can still be matched to the value it carries
constexpr double kHistoryNs = 100000.0;

struct Change {
    double time;
    int cells;
    bool rising;   // from empty, as the device must see it
    bool maybe;    // from empty in the model, perhaps not in the device
    bool waits;    // a change that the device must report
};

struct Voq {
    std::deque<Change> history;
    double answered_until = kNever;
    double last_change = kNever;
    double last_report = kNever;
    double pending_since = -1.0;  // oldest change not yet reported
    double rising_since = -1.0;   // oldest change from empty not yet reported
    bool maybe_rising = false;
    bool rise_left = false;  // its last report was made before a rise that waits
    double emptied_at = kNever;
};

std::vector<Voq> voqs(512);
std::set<std::pair<double, int>> pending;
std::set<std::pair<double, int>> rising;
std::vector<int> sweep;  // where the sweep can be, empty until a sweep report shows it
double checked_from = 1e18;
double up_since = kNever;
double down_at = kNever;   // latest time logged before the last link fault
double latest_ns = kNever;
int sweep_reports = 0;
int change_reports = 0;
int early_reports = 0;
int maybe_rises = 0;

// Report age limits, zero when not checked, and the worst ages seen
double rising_limit_ns = 0.0;
double any_limit_ns = 0.0;
double worst_rising_ns = 0.0;
double worst_any_ns = 0.0;
int worst_voq = -1;
double worst_at_ns = 0.0;

std::string planted;
int lost_count = 0;

// Reports of VOQs that rose since a changed VOQ last passed one that waits.
// A changed VOQ gets one pick after every three rising ones, and two more
// rising picks can go first while its bank is busy.
constexpr int kRisingShare = 3;
int rising_run = kRisingShare;
int share_passes = 0;

void forget(Voq& entry, int voq) {
    pending.erase({entry.pending_since, voq});
    rising.erase({entry.rising_since, voq});
    entry.pending_since = -1.0;
    entry.rising_since = -1.0;
    entry.maybe_rising = false;
}

// Changes logged after answered_until still wait for a report
void rebuild(Voq& entry, int voq) {
    forget(entry, voq);
    for (const Change& change : entry.history) {
        if (change.time <= entry.answered_until)
            continue;
        // A rise that the device may have seen, waited for or not
        entry.maybe_rising = entry.maybe_rising || change.maybe;
        if (!change.waits)
            continue;
        if (entry.pending_since < 0.0)
            entry.pending_since = change.time;
        if (change.rising && entry.rising_since < 0.0)
            entry.rising_since = change.time;
    }
    if (entry.pending_since >= 0.0)
        pending.insert({entry.pending_since, voq});
    if (entry.rising_since >= 0.0)
        rising.insert({entry.rising_since, voq});
}

// The latest change that a report of `cells` can answer: the last time the
// model took that value, or every change when the model never held it, as
// happens while the device releases a grant's packets one by one. A value
// that the model left more than kLagNs + kSeeNs ago is taken the same way,
// because no early report can be that late. The device then still holds it
// in a grant that takes longer to release than kSeeNs, such as the first
// grant after a link fault, and its values can repeat ones that the model
// held before that grant.
double answered_by(const Voq& entry, int cells, double time_ns) {
    // A report that waited in the device while the link was down can be
    // older by the time the link was down
    double made_by = time_ns;
    if (down_at > kNever && up_since > down_at && time_ns < up_since + kLagNs)
        made_by = std::min(time_ns, down_at + (time_ns - up_since));
    double left = time_ns;
    for (auto change = entry.history.rbegin(); change != entry.history.rend(); ++change) {
        if (change->time > time_ns)
            continue;
        if (change->cells == cells)
            return left < made_by - kLagNs - kSeeNs ? time_ns : change->time;
        left = change->time;
    }
    return time_ns;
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

void check_age(int voq, double since, double limit, bool from_empty, double time_ns) {
    double age = time_ns - std::max(since, up_since);
    if (from_empty) {
        worst_rising_ns = std::max(worst_rising_ns, age);
    } else if (age > worst_any_ns) {
        worst_any_ns = age;
        worst_voq = voq;
        worst_at_ns = time_ns;
    }

    // The model logs a release up to kSeeNs before the device makes it
    if (limit > 0.0)
        tb_check(age <= limit + kSeeNs,
                 "backlog report of VOQ %d %.1f us after its %s at %.3f us, limit %.1f us", voq,
                 age / 1000.0, from_empty ? "rise from empty" : "change", since / 1000.0,
                 limit / 1000.0);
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
    up_since = kNever;
    down_at = kNever;
}

// Reports made before the link went down can be lost with their frame
void link_down() {
    down_at = latest_ns;
    pending.clear();
    rising.clear();
    for (Voq& entry : voqs) {
        // Keep the model's values from before the fault, which a report of
        // the device's values from before it answers. They wait for no
        // report, and a rise among them may be reported as one or not,
        // since its report may have been lost.
        entry.maybe_rising = false;
        for (Change& kept : entry.history) {
            kept.maybe = kept.maybe || kept.rising;
            kept.rising = false;
            kept.waits = false;
            entry.maybe_rising = entry.maybe_rising || kept.maybe;
        }
        entry.answered_until = kNever;
        entry.pending_since = -1.0;
        entry.rising_since = -1.0;
    }
    sweep.clear();
    checked_from = 1e18;
}

// Reports made while the link was down drain within kLagNs
void link_up(double time_ns) {
    checked_from = time_ns + kLagNs;
    up_since = time_ns;
}

void age_limits(double rising_ns, double any_ns) {
    rising_limit_ns = rising_ns;
    any_limit_ns = any_ns;
}

void plant(const char* fault) {
    planted = fault;
}

void change(int voq, bool from_empty, double time_ns, int cells) {
    Voq& entry = voqs[size_t(voq)];
    entry.last_change = std::max(entry.last_change, time_ns);
    latest_ns = std::max(latest_ns, time_ns);

    // The model empties a VOQ when a grant starts, the device as the link
    // takes the packets. A frame admitted within kSeeNs of that, or at the
    // same instant, may find the device's VOQ still backlogged, so its rise
    // neither needs nor forbids a rising report. A link fault cuts and
    // rewinds the device's releases, so after one the model's changes of a
    // VOQ are not taken as the device's until its first report after the
    // link is up.
    bool resync = down_at > kNever && entry.last_report < std::max(up_since, down_at);
    bool maybe = from_empty && cells != 0 && (time_ns - entry.emptied_at <= kSeeNs || resync);
    bool rose = from_empty && cells != 0 && !maybe;
    if (maybe)
        maybe_rises++;
    if (cells == 0)
        entry.emptied_at = time_ns;

    entry.history.push_back({time_ns, cells, rose, maybe, !resync});
    while (entry.history.size() > 1 && entry.history.front().time <= entry.answered_until &&
           entry.history.front().time < time_ns - kHistoryNs)
        entry.history.pop_front();

    if (entry.pending_since < 0.0 && !resync) {
        entry.pending_since = time_ns;
        pending.insert({time_ns, voq});
    }
    if (rose && entry.rising_since < 0.0) {
        entry.rising_since = time_ns;
        rising.insert({time_ns, voq});
    }
    entry.maybe_rising = entry.maybe_rising || maybe;
}

// A header at the pins shows a release that the device made before it. The
// release may already have been reported, so it only marks the VOQ changed
// and adds no waiting change.
void release_seen(int voq, double time_ns) {
    Voq& entry = voqs[size_t(voq)];
    entry.last_change = std::max(entry.last_change, time_ns);
}

void report(int voq, int cells, double time_ns) {
    Voq& entry = voqs[size_t(voq)];
    latest_ns = std::max(latest_ns, time_ns);
    bool checking = time_ns >= checked_from;
    std::pair<double, int> oldest;

    // A report answers the changes up to the model's last holding of its
    // value. A report made just before a rise can reach the pins after it,
    // and the rise then still waits for its own report.
    double answered = answered_by(entry, cells, time_ns);
    bool answers_rise = entry.rising_since >= 0.0 && entry.rising_since <= answered;
    // Planted faults: every 16th report of a rise left out, or every report
    // of a rise that an early report of the VOQ did not answer
    if (answers_rise && planted == "rising_lost" && ++lost_count % 16 == 0)
        return;
    if (answers_rise && planted == "early_lost" && entry.rise_left)
        return;

    // Changed since the scanner can have made its previous report of the VOQ
    // or with a change that no report has answered yet
    bool changed = entry.last_change > entry.last_report - kLagNs - kSeeNs ||
                   entry.pending_since >= 0.0 || entry.maybe_rising;
    bool at_sweep = std::find(sweep.begin(), sweep.end(), voq) != sweep.end();

    // Only a report of a VOQ that rose from empty may pass one that waits,
    // or a changed VOQ's share after three rising reports
    if (entry.rising_since >= 0.0 || entry.maybe_rising) {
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

    // Age of the oldest change that the report answers
    if (checking && answers_rise)
        check_age(voq, entry.rising_since, rising_limit_ns, true, time_ns);
    if (checking && entry.pending_since >= 0.0 && entry.pending_since <= answered)
        check_age(voq, entry.pending_since, any_limit_ns, false, time_ns);

    entry.answered_until = std::max(entry.answered_until, answered);
    rebuild(entry, voq);
    if (entry.pending_since >= 0.0)
        early_reports++;
    entry.rise_left = entry.rising_since >= 0.0;
    entry.last_report = time_ns;
}

void worst_ages(double& rising_ns, double& any_ns) {
    rising_ns = worst_rising_ns;
    any_ns = std::max(worst_any_ns, worst_rising_ns);
}

void summary() {
    tb_log("backlog reports: %d of changed VOQs, %d of the sweep, %d changed VOQs passed a "
           "rising one on their share", change_reports, sweep_reports, share_passes);
    tb_log("backlog reports: %d made before a later change, which still waits; %d rises within "
           "%.1f us of a release, taken as either kind", early_reports, maybe_rises,
           kSeeNs / 1000.0);
    tb_log("backlog reports: oldest change reported after %.1f us (VOQ %d at %.3f us), rise "
           "from empty after %.1f us", worst_any_ns / 1000.0, worst_voq, worst_at_ns / 1000.0,
           worst_rising_ns / 1000.0);
}

}  // namespace report_order
