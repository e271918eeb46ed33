#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

build=${SCFR_BENCH_BUILD:-build/tb}
rtl=${SCFR_BENCH_RTL:-rtl}
period_ns=0.909
jobs=4
# SCFR_BENCH_START=ones, or a seed number, starts every register, memory and variable of the bench
# from all ones or from random values, as the gate-level runs of sign-off do; the default starts from zeros.
start=${SCFR_BENCH_START:-zeros}
start_build=()
start_args=()
case $start in
  zeros) ;;
  ones) start_build=(--x-initial unique --x-assign unique); start_args=(+verilator+rand+reset+1) ;;
  *[!0-9]*|'') echo "SCFR_BENCH_START must be zeros, ones or a seed number, not '$start'"; exit 1 ;;
  *) start_build=(--x-initial unique --x-assign unique); start_args=(+verilator+rand+reset+2 "+verilator+seed+$start") ;;
esac
all_runs=(workload rx_reset cfg_reset tx_reset pauses overflow commit errors anchors extremes dispersion halfrate)
if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=("${all_runs[@]}" unit)
fi
mkdir -p "$build/logs"
status=0

# A run passes when the bench's last line is BENCH PASS and nothing failed on the way
judge() {
  local log=$1 code=$2
  local last
  last=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ "$code" -ne 0 ] || grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log" || [ "$last" != "BENCH PASS" ]; then
    echo FAIL
  else
    echo PASS
  fi
}

# TOP BENCH
top_runs=()
for run in "${runs[@]}"; do
  [ "$run" != unit ] && top_runs+=("$run")
done
if [ ${#top_runs[@]} -gt 0 ]; then
  mapfile -t sources < <(find "$rtl" -name '*.sv' | sort; ls sim/*.sv)
  echo "building scfr_tb from ${#sources[@]} design files under $rtl"
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j "$jobs" --top-module scfr_tb "${start_build[@]}" \
       -Mdir "$build/top" -o scfr_tb "${sources[@]}" tests/tb/*.sv > "$build/logs/build_top.log" 2>&1; then
    grep -m 20 '%Error' "$build/logs/build_top.log"
    echo "build of scfr_tb failed, see $build/logs/build_top.log"
    exit 1
  fi

  printf '%-12s %-6s %8s  %s\n' run result seconds figures
  for run in "${top_runs[@]}"; do
    log="$build/logs/$run.log"
    if [ ! -f "tests/cases/$run/counts.hex" ]; then
      printf '%-12s %-6s %8s  %s\n' "$run" FAIL - "no vectors in tests/cases/$run"
      status=1
      continue
    fi
    start=$(date +%s.%N)
    "$build/top/scfr_tb" "+test=$run" "+period_ns=$period_ns" "${start_args[@]}" > "$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    result=$(judge "$log" "$code")
    [ "$result" = PASS ] || status=1
    figures=$(grep '^FIGURE ' "$log" | cut -d' ' -f2- | tr '\n' ' ')
    printf '%-12s %-6s %8.2f  %s\n' "$run" "$result" "$seconds" "$figures"
    if [ "$result" = FAIL ]; then
      grep -m 3 -e '^ERROR' -e 'BENCH FAIL' "$log" | cut -c1-300 | sed 's/^/    /'
    fi
  done
fi

# INPUT BUFFER UNIT BENCH
for run in "${runs[@]}"; do
  [ "$run" = unit ] || continue
  log="$build/logs/input_buffer.log"
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j "$jobs" --top-module input_buffer_tb \
       -Mdir "$build/unit" -o input_buffer_tb "$rtl"/common/*.sv sim/*.sv "$rtl"/part/scfr_input_buffer.sv \
       tests/unit/input_buffer_tb.sv > "$build/logs/build_unit.log" 2>&1; then
    grep -m 20 '%Error' "$build/logs/build_unit.log"
    echo "build of input_buffer_tb failed, see $build/logs/build_unit.log"
    exit 1
  fi
  start=$(date +%s.%N)
  "$build/unit/input_buffer_tb" "+period_ns=$period_ns" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  result=$(judge "$log" "$code")
  [ "$result" = PASS ] || status=1
  printf '%-12s %-6s %8.2f  %s\n' input_buffer "$result" "$seconds" "$(grep -m 1 '^SUMMARY' "$log" | cut -c9-)"
done

exit $status
