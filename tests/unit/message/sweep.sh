#!/usr/bin/env bash
# sweeps early closes under the transmit limit: sweep.sh [BUILD_DIR] [SEED]
# The defaults place the window and tready around the last full set's close,
# where the wider grids found the least margin. LOSSY=1 reports losses
# without failing, for spacings below the limit.
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=${1:-build/unit/message_sweep}
seed=${2:-1}
beams_list=${BEAMS_LIST:-"4 2"}
counts=${RB_COUNTS:-"273"}
tags=${TAGS:-"1"}
kinds=${KINDS-"cut gap"}
patterns=${PATTERNS-"window ready single"}
offsets=${OFFSETS:-"+offset_from=-32 +offset_step=16 +offsets=4"}
pair_patterns=${PAIR_PATTERNS-"window ready"}
pair=${PAIR:-"+tail_from=2 +tail_to=4 +second_from=9 +second_to=24"}
series_patterns=${SERIES_PATTERNS-"window"}
gap_pair_patterns=${GAP_PAIR_PATTERNS-"single window"}
gap_pair=${GAP_PAIR:-"+tail_from=12 +tail_to=14 +second_from=1 +second_to=2"}
gap_offsets=${GAP_OFFSETS:-"+offset_from=-448 +offset_step=64 +offsets=8"}
jobs=${JOBS:-3}

for beams in $beams_list; do
  dir="$build/beams$beams"
  mkdir -p "$dir/logs"
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-ZERODLY -Wno-lint -j 4 \
    --top-module message_path_tb -GBEAMS=$beams -f tests/unit/message/files.f \
    -Mdir "$dir" -o sim > "$dir/build.log" 2>&1 || { echo "build failed, see $dir/build.log"; exit 1; }
done

# one run a line: BEAMS, log name and plusargs
runs="$build/runs.txt"
loss=$([ "${LOSSY:-0}" = 1 ] || echo "+lossless")
: > "$runs"
for beams in $beams_list; do
  for rb in $counts; do
    for tag in $tags; do
      for kind in $kinds; do
        for pattern in $patterns; do
          echo "$beams single-rb$rb-tag$tag-$kind-$pattern +rb=$rb +tag=$tag +kind=$kind +pattern=$pattern $offsets $loss" >> "$runs"
        done
      done
      for pattern in $pair_patterns; do
        echo "$beams pair-rb$rb-tag$tag-$pattern +rb=$rb +tag=$tag +kind=cut +pattern=$pattern $offsets $pair $loss" >> "$runs"
      done

      # a CONTROL gap, then a short symbol at the end of the gap's symbol,
      # with the pattern placed from that symbol's last block
      for pattern in $gap_pair_patterns; do
        echo "$beams gap-pair-rb$rb-tag$tag-$pattern +rb=$rb +tag=$tag +kind=gap_end +pattern=$pattern $gap_offsets $gap_pair $loss" >> "$runs"
      done

      # six short symbols in a row, each q blocks, or q + 1 where q blocks
      # fill the first message
      messages=$(( (rb + 16) / 17 ))
      spacing=$(( rb / messages + (rb % messages == 0 ? 1 : 0) ))
      if [ "$spacing" -lt "$rb" ]; then
        for pattern in $series_patterns; do
          echo "$beams series-rb$rb-tag$tag-$pattern +rb=$rb +tag=$tag +kind=cut +pattern=$pattern $offsets +second_from=$spacing +second_to=$spacing +repeat=6 $loss" >> "$runs"
        done
      fi
    done
  done
done

run_one() {
  set -- $1
  beams=$1
  name=$2
  shift 2
  log="$build/beams$beams/logs/$name.log"
  if "$build/beams$beams/sim" "+seed=$seed" +sweep "$@" > "$log" 2>&1 && grep -qx "PASS" "$log"; then
    echo "BEAMS $beams $name: $(grep "^sweep: " "$log" | sed "s/^sweep: //")"
  else
    echo "BEAMS $beams $name failed, see $log"
  fi
}
export -f run_one
export build seed

xargs -P "$jobs" -d '\n' -n 1 bash -c 'run_one "$1"' _ < "$runs" | sort > "$build/summary.txt"
cat "$build/summary.txt"
echo "$(grep -c ": " "$build/summary.txt" || true) passed, $(grep -c " failed, " "$build/summary.txt" || true) failed"
! grep -q " failed, " "$build/summary.txt"
