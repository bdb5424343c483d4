#!/usr/bin/env bash
# builds and runs the configuration path benches: run.sh [BUILD_DIR] [SEEDS]
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=${1:-build/unit/config}
seeds=${2:-"1 2 3"}
failed=0
passed=0

for bench in clock_root config_regs config_path; do
  mkdir -p "$build/$bench"
  verilator --binary --timing --assert --x-initial unique --timescale 1ns/1ps -Wno-fatal -Wno-ZERODLY -Wno-lint -j 4 \
    --top-module "${bench}_tb" -f "tests/unit/config/$bench.f" \
    -Mdir "$build/$bench" -o sim > "$build/$bench/build.log" 2>&1
  for seed in $seeds; do
    log="$build/$bench/seed$seed.log"
    if "$build/$bench/sim" "+seed=$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1 && grep -qx "PASS" "$log"; then
      passed=$((passed + 1))
    else
      echo "$bench seed $seed failed, see $log"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
