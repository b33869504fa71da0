#!/bin/bash
# Lint the whole design with Verilator
set -euo pipefail
cd "$(dirname "$0")/.."

mapfile -t sources < <(find rtl -name '*.v' -not -path 'rtl/sim/*' | sort)
mapfile -t models < <(find rtl/sim -name '*.v' | sort)
echo "lint: ${#sources[@]} design files, ${#models[@]} primitive models"

verilator --lint-only -Wall -Wno-DECLFILENAME -Irtl/common --top-module oxted_tm \
    "${models[@]}" "${sources[@]}"
echo "lint: clean"
