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
      # Antenna diodes and decaps have no output and no activity of their own, so they are
      # left out of the simulation.
      sources=""
      for file in "$@"; do
        [ -f "$file" ] || { echo "power.sh: missing $file" >&2; exit 1; }
        grep -v -E '^ *sg13g2_(antennanp|decap_[0-9]+) [^;]*;$' "$file" > "$out/$(basename "$file")"
        sources="$sources $out/$(basename "$file")"
      done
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
  # Verilator 5.046 stops in V3Localize (AstVarRef not under function) on the routed netlists,
  # and with that pass off it still crashed in a later one on top-flow-20, so its optimisations
  # are off (-O0). The main evaluation file of the routed netlists is about 18 MB, which takes
  # over 25 minutes to compile at -Os and under a minute at -O0.
  verilator --binary --timing --trace-saif --trace-underscore -j 4 --timescale 1ns/1ps -fno-localize -O0 \
    -MAKEFLAGS OPT_FAST=-O0 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --Mdir "$out/obj" --top-module power_tb -o power_tb \
    "$out/trace.vlt" $files "$PWD/checks/power_tb.sv" > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log" >&2; echo "power.sh: build of $level failed" >&2; exit 1; }
}

# Netlist with every cell that has power data
# The flow's netlist leaves out the antenna diodes and decaps, whose pins and leakage count. Fill
# cells have neither signal pins nor leakage in the Liberty and are left out.
netlist() {
  local database=$1 verilog=$2
  [ -f "$database" ] || { echo "power.sh: missing $database" >&2; exit 1; }
  mkdir -p "$(dirname "$verilog")"
  cat > "$verilog.tcl" <<EOF
read_db $database
set fills {}
foreach instance [[ord::get_db_block] getInsts] {
  set master [\$instance getMaster]
  if {[\$master getType] eq "CORE_SPACER" && [string match sg13g2_fill_* [\$master getName]]} {
    lappend fills [\$master getName]
  }
}
set fills [lsort -unique \$fills]
puts "left out: \$fills"
write_verilog -remove_cells \$fills $verilog.new
EOF
  if ! openroad -no_splash -threads 2 -exit "$verilog.tcl" > "$verilog.log" 2>&1 || [ ! -s "$verilog.new" ]; then
    tail -20 "$verilog.log" >&2
    echo "power.sh: netlist from $database failed" >&2
    exit 1
  fi
  mv "$verilog.new" "$verilog"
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
  local from to
  from=$(awk '$1 == "FIGURE" && $2 == "window_start_ns" { print $3 }' "$log")
  to=$(awk '$1 == "FIGURE" && $2 == "window_end_ns" { print $3 }' "$log")
  [ -n "$from" ] && [ -n "$to" ] || { echo "power.sh: run $test prints no window" >&2; exit 1; }

  # A run that fails only after its window still gives valid activity. The idle run does so on
  # a netlist with scan chains, because its shift mode test after the window expects the RTL.
  if ! grep -q '^BENCH PASS' "$log"; then
    local late
    late=$(awk -v to="$to" '/^ERROR / { if ($2 + 0 <= to + 0) early++; else late++ }
      /^%(Error|Fatal)/ { early++ }
      END { if (early == 0 && late > 0) print late }' "$log")
    if ! grep -q '^BENCH FAIL' "$log" || [ -z "$late" ]; then
      echo "power.sh: run $test does not pass, see $log" >&2
      exit 1
    fi
    echo "power.sh: run $test fails after its window ($late errors after $to ns), see $log" >&2
  fi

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
    netlist) netlist "$@" ;;
    *) echo "usage: checks/power.sh build LEVEL OUT [NETLIST...] | capture OUT TEST SAIF | netlist ODB VERILOG" >&2; exit 2 ;;
  esac
}

# Both on one line, so that bash has read them before a long build starts and an edit of
# this file during the build cannot change what runs after it.
main "$@"; exit
