// Fabric model declarations

#pragma once

#include <cstdint>
#include <vector>

// Result counting and notes of the harness
bool tb_check(bool condition, const char* format, ...);
void tb_log(const char* format, ...);

// Backlog report order and age, as the interface specification gives them
namespace report_order {

void reset();
void link_down();
void link_up(double time_ns);
void age_limits(double rising_ns, double any_ns);
void plant(const char* fault);
void change(int voq, bool from_empty, double time_ns, int cells);
void release_seen(int voq, double time_ns);
void report(int voq, int cells, double time_ns);
void worst_ages(double& rising_ns, double& any_ns);
void summary();

}  // namespace report_order

// Grant pacing bound, as the interface specification gives it
namespace grant_pacing {

struct Faults {
    bool control_word_each_grant = false;
    bool no_carried_deficit = false;
    bool no_control_words = false;
};

void reset(const Faults& planted);
void link_down();
void resume(double last_bit_ns, const std::vector<uint32_t>& deficits);
double bound();
bool unsettled(int voq);
bool may_send(double last_bit_ns, int voq);
uint32_t grant(double last_bit_ns, int voq, uint32_t allowance, int gseq, bool paced);
void header(int voq, int gseq, uint32_t length);
void report(int voq, int gseq, uint32_t deficit, double time_ns);
void summary();

}  // namespace grant_pacing
