#!/usr/bin/env bash
# builds and runs the message path bench: run.sh [BUILD_DIR] [SEEDS]
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=${1:-build/unit/message}
seeds=${2:-"1 2 3"}
failed=0
passed=0

mkdir -p "$build"
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-ZERODLY -Wno-lint -j 4 \
  --top-module message_path_tb -f tests/unit/message/files.f \
  -Mdir "$build" -o sim > "$build/build.log" 2>&1 || { echo "build failed, see $build/build.log"; exit 1; }

for seed in $seeds; do
  log="$build/seed$seed.log"
  if "$build/sim" "+seed=$seed" > "$log" 2>&1 && grep -qx "PASS" "$log"; then
    grep "transmit overhead G, .* worst" "$log" || true
    passed=$((passed + 1))
  else
    echo "message_path seed $seed failed, see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
test "$passed" -gt 0
test "$failed" -eq 0
