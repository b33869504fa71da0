// Case file runner

#include <cstdio>

#include "oxted_ref.h"

int main(int argc, char**) {
    if (argc != 2) {
        std::fprintf(stderr, "usage: oxted_ref CASEFILE\n");
        return 2;
    }
    std::fprintf(stderr, "oxted_ref: case runner not built yet\n");
    return 1;
}
