#!/usr/bin/env bash
# Activity capture for the power check
set -euo pipefail
cd "$(dirname "$0")/.."

KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM_MODELS="$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"

design_files() {
  python3 -c 'import json, sys; d = json.load(open("design.json")); print(" ".join(d[sys.argv[1]]["files"] if sys.argv[1] == "bench" else d["files"]))' "$1"
}

build() {
  local level=$1 out=$2
  shift 2
  mkdir -p "$out"

  # Sources by level
  # The RTL instantiates only the clock gate cell, and takes the kit's model. Netlists take
  # cells from the typical Liberty, without delays, like the sign-off gate-level runs.
  local sources cells
  case $level in
    rtl)
      sources="$(design_files design)"
      cells="$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
      ;;
    gate)
      sources="$*"
      yosys -q -p "read_liberty -ignore_miss_func $KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v" \
        > "$out/cells.log" 2>&1 || { echo "power.sh: cell models from Liberty failed" >&2; exit 1; }
      cells="$out/cells.v checks/power_cells.sv"
      ;;
    *) echo "power.sh: unknown level $level" >&2; exit 2 ;;
  esac
  for file in $sources; do
    [ -f "$file" ] || { echo "power.sh: missing $file" >&2; exit 1; }
  done

  # Tracing covers bench.dut and the ports of its cells and macros, but not the inside of the
  # SRAM model. Scopes are named here rather than files, because Verilator inlines small
  # modules into the file that instantiates them. Packages would add top-level instances to
  # the SAIF file, which OpenSTA does not read.
  cat > "$out/trace.vlt" <<'EOF'
`verilator_config
tracing_off -scope "power_tb.*"
tracing_on -scope "power_tb.bench.dut.*"
tracing_off -scope "*.i_SRAM_1P_behavioral_bm_bist*"
tracing_off -scope "*_pkg*"
EOF

  local files
  files="$(for file in $cells $SRAM_MODELS $sources $(design_files bench); do realpath "$file"; done)"
  verilator --binary --timing --trace-saif --trace-underscore -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --Mdir "$out/obj" --top-module power_tb -o power_tb \
    "$out/trace.vlt" $files "$PWD/checks/power_tb.sv" > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log" >&2; echo "power.sh: build of $level failed" >&2; exit 1; }
}

# Two runs of one test: the first finds the window and must pass, the second captures it.
capture() {
  local out=$1 test=$2 saif=$3
  local log=${saif%.saif}.sim.log
  local binary=$out/obj/power_tb
  local clk
  clk=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
  [ -x "$binary" ] || { echo "power.sh: no simulator in $out" >&2; exit 1; }

  "$binary" +verilator+seed+1 "+test=$test" "+period_ns=$clk" > "$log" 2>&1 || true
  if ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    echo "power.sh: run $test does not pass, see $log" >&2
    exit 1
  fi
  local from to
  from=$(awk '$1 == "FIGURE" && $2 == "window_start_ns" { print $3 }' "$log")
  to=$(awk '$1 == "FIGURE" && $2 == "window_end_ns" { print $3 }' "$log")
  [ -n "$from" ] && [ -n "$to" ] || { echo "power.sh: run $test prints no window" >&2; exit 1; }

  "$binary" +verilator+seed+1 "+test=$test" "+period_ns=$clk" \
    "+power_dump=$saif.raw" "+power_from_ns=$from" "+power_to_ns=$to" > "${saif%.saif}.capture.log" 2>&1 || true
  grep -q '^power_tb: activity of bench.dut captured' "${saif%.saif}.capture.log" \
    || { echo "power.sh: capture of $test failed, see ${saif%.saif}.capture.log" >&2; exit 1; }

  # Verilator counts DURATION from time zero, while T1 and TC start with $dumpvars, so the
  # duration is set to the window.
  local duration
  duration=$(awk -v from="$from" -v to="$to" 'BEGIN { printf "%d", (to - from) * 1000 + 0.5 }')
  grep -q '^(TIMESCALE 1ps)' "$saif.raw" || { echo "power.sh: unexpected SAIF time scale" >&2; exit 1; }
  sed "s/^(DURATION [0-9]*)/(DURATION $duration)/" "$saif.raw" > "$saif.tmp"
  rm -f "$saif.raw"
  printf '%s %s %s\n' "$test" "$from" "$to" > "$saif.window"
  mv "$saif.tmp" "$saif"
}

main() {
  local command=${1:-}
  shift || true
  case $command in
    build) build "$@" ;;
    capture) capture "$@" ;;
    *) echo "usage: checks/power.sh build LEVEL OUT [NETLIST...] | capture OUT TEST SAIF" >&2; exit 2 ;;
  esac
}

# Both on one line, so that bash has read them before a long build starts and an edit of
# this file during the build cannot change what runs after it.
main "$@"; exit
