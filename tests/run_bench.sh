#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

build=${SCFR_BENCH_BUILD:-build/tb}
rtl=${SCFR_BENCH_RTL:-rtl}
period_ns=0.909
jobs=${SCFR_BENCH_JOBS:-4}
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
all_runs=(workload rx_reset cfg_reset cfg_held tx_reset pauses overflow drop_turn commit errors anchors ties extremes dispersion halfrate pulse short_resets reset_pulses pulse_counters rx_resets)
# Listed misses: runs that fail on the committed RTL for a reason written in runs/model.rst. Each must fail with
# its stated signature; it then counts as MISS and leaves the status alone. A listed run that passes, or fails in
# another way, fails the script, so the list is kept true.
declare -A listed_misses=(
)
if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=("${all_runs[@]}" phase_selftest unit)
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

# PLANTED ROTATION
# The workload's transmitted points turned by a quarter from block 10 on. The rotation check
# must fail at that block, which out_phase_restart does not mark, and nowhere else.
plant_file=tests/cases/phase_selftest/sent.hex
plant_block=10
plant() {
  python3 - "$plant_block" <<'PLANT'
import sys
block = int(sys.argv[1])
print(f"// tests/cases/workload/sent.hex with every point turned by 90 degrees from block {block} on "
      "(tests/run_bench.sh plant)")
for index, line in enumerate(open("tests/cases/workload/sent.hex").read().split()):
    value = int(line, 16)
    if index >= 124 * block:
        turned = 0
        for k in range(8):
            real, imaginary = value >> 4 * k & 3, value >> 4 * k + 2 & 3
            turned |= ((3 - imaginary) | real << 2) << 4 * k
        value = turned
    print(f"{value:08x}")
PLANT
}

for run in "${runs[@]}"; do
  if [ "$run" = plant ]; then
    plant > "$plant_file" && echo "wrote $plant_file"
    exit $?
  fi
done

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
    if [ "$run" = phase_selftest ]; then
      start=$(date +%s.%N)
      if ! plant | cmp -s - "$plant_file"; then
        printf '%-12s %-6s %8s  %s\n' "$run" FAIL - "$plant_file does not follow tests/cases/workload/sent.hex: tests/run_bench.sh plant"
        status=1
        continue
      fi
      "$build/top/scfr_tb" +test=workload "+sent_file=$plant_file" "+period_ns=$period_ns" "${start_args[@]}" > "$log" 2>&1
      errors=$(grep -c '^ERROR' "$log")
      if grep -q 'BENCH FAIL' "$log" && [ "$errors" -eq 1 ] \
         && grep -q "^ERROR.* block $plant_block of section - comes out turned by .* did not mark it" "$log"; then
        result=PASS
      else
        result=FAIL
        status=1
      fi
      seconds=$(echo "$(date +%s.%N) - $start" | bc)
      printf '%-12s %-6s %8.2f  %s\n' "$run" "$result" "$seconds" "planted turn at block $plant_block: $errors errors, expected 1"
      grep -m 3 -e '^ERROR' -e 'BENCH FAIL' "$log" | cut -c1-300 | sed 's/^/    /'
      continue
    fi
    # pulse: the rx_reset vectors after a power-up that asserts the resets between two edges
    case_name=$run
    run_args=("+test=$run")
    if [ "$run" = pulse ]; then
      case_name=rx_reset
      run_args=(+test=rx_reset +power_up=pulse)
    fi
    if [ ! -f "tests/cases/$case_name/counts.hex" ]; then
      printf '%-12s %-6s %8s  %s\n' "$run" FAIL - "no vectors in tests/cases/$case_name"
      status=1
      continue
    fi
    start=$(date +%s.%N)
    "$build/top/scfr_tb" "${run_args[@]}" "+period_ns=$period_ns" "${start_args[@]}" > "$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    result=$(judge "$log" "$code")
    if [ -n "${listed_misses[$run]:-}" ]; then
      if [ "$result" = FAIL ] && grep -q -E "${listed_misses[$run]}" "$log"; then
        result=MISS
      else
        echo "$run is a listed miss but did not fail with '${listed_misses[$run]}'"
        result=FAIL
      fi
    fi
    [ "$result" = PASS ] || [ "$result" = MISS ] || status=1
    figures=$(grep '^FIGURE ' "$log" | cut -d' ' -f2- | tr '\n' ' ')
    printf '%-12s %-6s %8.2f  %s\n' "$run" "$result" "$seconds" "$figures"
    if [ "$result" != PASS ]; then
      grep -m 3 -e '^ERROR' -e 'BENCH FAIL' -e 'Assertion failed' "$log" | cut -c1-300 | sed 's/^/    /'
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
