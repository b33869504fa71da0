// Unit test runner

#include <sys/wait.h>
#include <unistd.h>

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <cerrno>
#include <csignal>
#include <exception>

#include "harness.h"

namespace {

int failures = 0;
constexpr int kTestSeconds = 120;

}  // namespace

std::vector<TestCase>& test_registry() {
    static std::vector<TestCase> registry;
    return registry;
}

void check_failed(const char* file, int line, const std::string& text) {
    ++failures;
    printf("    %s:%d: %s\n", file, line, text.c_str());
}

int check_failures() { return failures; }

// Run each test in its own process to survive a crash or a hang
static bool run_one(const TestCase& test) {
    fflush(stdout);
    pid_t child = fork();
    if (child < 0) {
        printf("    fork failed: %s\n", strerror(errno));
        return false;
    }

    if (child == 0) {
        alarm(kTestSeconds);
        try {
            test.body();
        } catch (const std::exception& error) {
            check_failed(__FILE__, __LINE__, std::string("exception: ") + error.what());
        } catch (...) {
            check_failed(__FILE__, __LINE__, "unknown exception");
        }
        fflush(stdout);
        _exit(failures == 0 ? 0 : 1);
    }

    int status = 0;
    waitpid(child, &status, 0);
    if (WIFSIGNALED(status)) {
        int signal = WTERMSIG(status);
        printf("    killed by signal %d (%s)\n", signal,
               signal == SIGALRM ? "time-out" : strsignal(signal));
        return false;
    }
    return WIFEXITED(status) && WEXITSTATUS(status) == 0;
}

int main(int argc, char** argv) {
    int passed = 0;
    int failed = 0;

    for (const TestCase& test : test_registry()) {
        if (argc > 1) {
            bool selected = false;
            for (int i = 1; i < argc; ++i) selected |= strstr(test.name, argv[i]) != nullptr;
            if (!selected) continue;
        }

        printf("test %s\n", test.name);
        if (run_one(test)) {
            ++passed;
            printf("  PASS %s\n", test.name);
        } else {
            ++failed;
            printf("  FAIL %s\n", test.name);
        }
    }

    if (passed + failed == 0) {
        printf("no test selected\n");
        ++failed;
    }
    printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
