// Unit test harness

#pragma once

#include <cstdint>
#include <cstdio>
#include <string>
#include <type_traits>
#include <vector>

struct TestCase {
    const char* name;
    void (*body)();
};

std::vector<TestCase>& test_registry();

struct TestRegistration {
    TestRegistration(const char* name, void (*body)()) { test_registry().push_back({name, body}); }
};

#define TEST(name)                                                     \
    static void name();                                                \
    static TestRegistration registration_##name(#name, name);          \
    static void name()

void check_failed(const char* file, int line, const std::string& text);
int check_failures();

template <typename T>
std::string value_text(T value) {
    if constexpr (std::is_same_v<T, bool>) {
        return value ? "true" : "false";
    } else if constexpr (std::is_enum_v<T>) {
        return std::to_string(static_cast<long long>(value));
    } else if constexpr (std::is_signed_v<T>) {
        return std::to_string(static_cast<long long>(value));
    } else {
        char hex[24];
        snprintf(hex, sizeof hex, "0x%llx", static_cast<unsigned long long>(value));
        return std::to_string(static_cast<unsigned long long>(value)) + " (" + hex + ")";
    }
}

// Compare integers of mixed signedness by value
template <typename A, typename B>
bool same_value(A a, B b) {
    if constexpr (std::is_enum_v<A> || std::is_enum_v<B>) {
        return a == b;
    } else if constexpr (std::is_signed_v<A> == std::is_signed_v<B>) {
        return a == b;
    } else if constexpr (std::is_signed_v<A>) {
        return a >= 0 && static_cast<unsigned long long>(a) == static_cast<unsigned long long>(b);
    } else {
        return b >= 0 && static_cast<unsigned long long>(a) == static_cast<unsigned long long>(b);
    }
}

#define CHECK(condition)                                       \
    do {                                                       \
        if (!(condition)) check_failed(__FILE__, __LINE__, #condition); \
    } while (0)

#define CHECK_EQ(actual, expected)                                                     \
    do {                                                                               \
        const auto actual_value = (actual);                                            \
        const auto expected_value = (expected);                                        \
        if (!same_value(actual_value, expected_value))                                 \
            check_failed(__FILE__, __LINE__,                                           \
                         std::string(#actual) + " is " + value_text(actual_value) +   \
                             ", expected " + value_text(expected_value));              \
    } while (0)

// Stop the test when a later step would only repeat the same failure
#define REQUIRE(condition)                                     \
    do {                                                       \
        if (!(condition)) {                                    \
            check_failed(__FILE__, __LINE__, #condition);      \
            return;                                            \
        }                                                      \
    } while (0)
