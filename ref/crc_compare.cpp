// Compare the RTL CRC vectors with the model

#include <cinttypes>
#include <cstdio>
#include <cstring>
#include <vector>

#include "oxted_ref.h"

int main() {
    char line[256];
    int passed = 0;
    int failed = 0;
    int number = 0;

    while (std::fgets(line, sizeof line, stdin)) {
        number++;
        char kind[16];
        uint64_t a = 0, b = 0, c = 0, d = 0, e = 0;
        int fields = std::sscanf(line, "%15s %" SCNx64 " %" SCNx64 " %" SCNx64 " %" SCNx64
                                 " %" SCNx64, kind, &a, &b, &c, &d, &e);
        uint64_t expected = 0;
        uint64_t got = 0;

        // Recompute each vector with the model functions
        if (std::strcmp(kind, "crc8") == 0 && fields == 3) {
            expected = b;
            got = oxted::crc8_header(a);
        } else if (std::strcmp(kind, "crc16_64") == 0 && fields == 4) {
            expected = c;
            got = oxted::crc16_update(uint16_t(a), b, 64);
        } else if (std::strcmp(kind, "crc16_48") == 0 && fields == 4) {
            expected = c;
            got = oxted::crc16_update(uint16_t(a), b, 48);
        } else if (std::strcmp(kind, "grant") == 0 && fields == 3) {
            expected = b;
            got = oxted::crc16_update(0xFFFF, a, 32);
        } else if (std::strcmp(kind, "grant_word") == 0 && fields == 5) {
            expected = d;
            got = oxted::grant_word(int(a), uint32_t(b), int(c)) >> 32;
        } else if (std::strcmp(kind, "header") == 0 && fields == 6) {
            expected = e;
            got = oxted::header_word(int(a), int(b), uint16_t(c), int(d)) >> 56;
        } else if (std::strcmp(kind, "training_crc") == 0 && fields == 2) {
            std::vector<uint64_t> frame;
            oxted::LinkFramer framer;
            framer.training(frame);
            expected = a;
            got = frame.back() >> 48;
        } else {
            std::printf("line %d: cannot parse: %s", number, line);
            failed++;
            continue;
        }

        if (got == expected) {
            passed++;
        } else {
            failed++;
            std::printf("line %d: %s: RTL %" PRIx64 ", model %" PRIx64 "\n", number, kind,
                        expected, got);
        }
    }
    if (passed + failed == 0)
        failed++;
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
