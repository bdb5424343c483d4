#!/usr/bin/env bash
# builds and runs the combiner bench: run.sh [BUILD_DIR] [SEEDS] [TESTS]
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=${1:-build/unit/combine}
seeds=${2:-"1 2"}
tests=${3:-"skew0 skew510 skew511 skew512 skew513 markers drift reset300 reset_short late_marker late_nosync"}
failed=0
passed=0

mkdir -p "$build"
verilator --binary --timing --assert --x-initial unique --timescale 1ns/1ps -Wno-fatal -Wno-ZERODLY -Wno-lint -j 4 \
  --top-module beam_combine_tb -f tests/unit/combine/files.f \
  -Mdir "$build" -o sim > "$build/build.log" 2>&1 || { echo "build failed, see $build/build.log"; exit 1; }

for test in $tests; do
  for seed in $seeds; do
    log="$build/$test.seed$seed.log"
    if "$build/sim" "+test=$test" "+seed=$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1 && grep -qx "BENCH PASS" "$log"; then
      passed=$((passed + 1))
    else
      echo "$test seed $seed failed, see $log"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
test "$passed" -gt 0
test "$failed" -eq 0
