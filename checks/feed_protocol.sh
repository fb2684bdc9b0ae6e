#!/usr/bin/env bash
# Tile feed protocol in every testbench run, on the RTL with the protocol monitor bound in
#
# Usage: checks/feed_protocol.sh [SOURCE]
# SOURCE replaces the RTL file of the same name, for a bad input or a candidate fix. FEED_BUILD
# names the build folder, FEED_TESTS replaces the testbench runs of design.json (plusargs, with
# commas for spaces) and FEED_CHECK the name in the CHECK line.

set -u -o pipefail
cd "$(dirname "$0")/.."

build=${FEED_BUILD:-build/checks/feed_protocol}
source=${1:-}
check=${FEED_CHECK:-feed_protocol}
timeout_seconds=${FEED_TIMEOUT:-900}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

fail() {
  echo "feed_protocol: $1"
  echo "CHECK $check FAIL"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f design.json ] || fail "design.json not found, run from the project's root"
read -r -a rtl < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json has no file list"
read -r -a bench < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
  || fail "design.json has no bench"
read -r -a tests < <(python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))') \
  || fail "design.json has no bench runs"
if [ -n "${FEED_TESTS:-}" ]; then
  read -r -a tests <<< "$FEED_TESTS"
fi
if [ -n "$source" ]; then
  [ -f "$source" ] || fail "missing $source"
  original="rtl/$(basename "$source")"
  [[ " ${rtl[*]} " == *" $original "* ]] || fail "$source replaces no RTL file"
  rtl=("${rtl[@]/$original/$source}")
fi
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v")
for file in "${rtl[@]}" "${bench[@]}" "${models[@]}" formal/thc_feed_protocol.sv checks/feed_protocol_check.sv; do
  [ -f "$file" ] || fail "missing input $file"
done
mkdir -p "$build"
rm -rf "$build/obj" "$build"/run_*.log

# Build
timeout "$timeout_seconds" verilator --binary --timing -j 4 -O1 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
  -DFUNCTIONAL -DUNIT_DELAY= -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 --Mdir "$build/obj" --top-module thc_tb --prefix Vfeed -o feed_tb \
  "${models[@]}" "${rtl[@]}" formal/thc_feed_protocol.sv checks/feed_protocol_check.sv "${bench[@]}" \
  > "$build/build.log" 2>&1 || fail "build failed, see $build/build.log"

# Runs
status=0
total_sweeps=0
for test in "${tests[@]}"; do
  log="$build/run_${test//[^A-Za-z0-9]/_}.log"
  # shellcheck disable=SC2086
  timeout "$timeout_seconds" "$build/obj/feed_tb" ${test//,/ } +period_ns=7.272 > "$log" 2>&1
  summary=$(grep -E '^feed_protocol: [0-9]+ sweeps' "$log" | tail -1)
  bench_end=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  grep -q -E '^BENCH FAIL|%Error' "$log" && bench_end="BENCH FAIL"
  echo "feed_protocol: ${test}: ${summary#feed_protocol: }; bench: $bench_end"
  grep -E '^feed_protocol: tile' "$log" | head -3
  if [ -z "$summary" ]; then
    echo "feed_protocol: ${test}: no summary, see $log"
    status=1
    continue
  fi
  breaks=$(echo "$summary" | sed -E 's/.* ([0-9]+) breaks$/\1/')
  sweeps=$(echo "$summary" | sed -E 's/^feed_protocol: ([0-9]+) sweeps.*/\1/')
  total_sweeps=$((total_sweeps + sweeps))
  [ "$breaks" = 0 ] || status=1
  [ "$bench_end" = "BENCH PASS" ] || status=1
done
[ "$total_sweeps" -gt 0 ] || { echo "feed_protocol: no sweep was seen"; status=1; }
[ $status -eq 0 ] || fail "protocol broken or a run failed"
echo "CHECK $check PASS"
