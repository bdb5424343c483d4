#!/usr/bin/env bash
# builds and runs the message path bench at BEAMS 4 and 2: run.sh [BUILD_DIR] [SEEDS]
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=${1:-build/unit/message}
seeds=${2:-"1 2 3"}
failed=0
passed=0

# the stimulus of the other cases is sized for 16 streams
for beams in 4 2; do
  dir="$build/beams$beams"
  options=""
  if [ "$beams" -eq 2 ]; then
    options="+buffer_only"
  fi
  mkdir -p "$dir"
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-ZERODLY -Wno-lint -j 4 \
    --top-module message_path_tb -GBEAMS=$beams -f tests/unit/message/files.f \
    -Mdir "$dir" -o sim > "$dir/build.log" 2>&1 || { echo "build failed, see $dir/build.log"; exit 1; }

  for seed in $seeds; do
    log="$dir/seed$seed.log"
    if "$dir/sim" "+seed=$seed" $options > "$log" 2>&1 && grep -qx "PASS" "$log"; then
      grep "transmit overhead G, .* worst\|return to free, \|held set, \|early close, \|CONTROL gaps with" "$log" | sed "s/^/BEAMS $beams: /" || true
      passed=$((passed + 1))
    else
      echo "message_path BEAMS $beams seed $seed failed, see $log"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
test "$passed" -gt 0
test "$failed" -eq 0
