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

  # Print hook
  # The bench marks its window only by printing it, so the simulator's print routine is
  # replaced by one that also tells power_tb, in the same time step, that a window line went out.
  # The replacement is declared only to Verilator's own library, through a response file,
  # because an include ahead of the model's precompiled header would disable that header.
  cat > "$out/window_hook.h" <<'EOF'
int power_printf(const char* format, ...);
#define VL_PRINTF power_printf
EOF
  printf -- '-Os -include %s/window_hook.h\n' "$(realpath "$out")" > "$out/global.flags"
  cat > "$out/window_hook.cpp" <<'EOF'
#include <cstdarg>
#include <cstdio>
#include <string>
#include "svdpi.h"
#include "Vpower_tb__Dpi.h"

int power_printf(const char* format, ...) {
  va_list arguments;
  va_start(arguments, format);
  int length = vsnprintf(nullptr, 0, format, arguments);
  va_end(arguments);
  if (length < 0) {
    return length;
  }
  std::string text(length + 1, '\0');
  va_start(arguments, format);
  vsnprintf(&text[0], text.size(), format, arguments);
  va_end(arguments);
  text.resize(length);
  fputs(text.c_str(), stdout);

  const bool start = text.rfind("FIGURE window_start_ns ", 0) == 0;
  if (start || text.rfind("FIGURE window_end_ns ", 0) == 0) {
    fflush(stdout);
    svSetScope(svGetScopeFromName("power_tb"));
    power_window(start ? 1 : 0);
  }
  return length;
}
EOF

  local files
  files="$(for file in $cells $SRAM_MODELS $sources $(design_files bench); do realpath "$file"; done)"
  # Verilator 5.046 stops in V3Localize (AstVarRef not under function) on the routed netlists,
  # and with that pass off it still crashed in a later one on top-flow-20, so its optimisations
  # are off (-O0). The main evaluation file of the routed netlists is about 18 MB, which takes
  # over 25 minutes to compile at -Os and under a minute at -O0.
  verilator --binary --timing --trace-saif --trace-underscore -j 4 --timescale 1ns/1ps -fno-localize -O0 \
    -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS "OPT_GLOBAL=@$(realpath "$out")/global.flags" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --Mdir "$out/obj" --top-module power_tb -o power_tb \
    "$out/trace.vlt" $files "$PWD/checks/power_tb.sv" "$(realpath "$out")/window_hook.cpp" > "$out/build.log" 2>&1 \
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

# One run of one test, which captures its window and gives its verdict
# A run is named after its test. Runs at the operating point of the specification carry the
# test's name alone, runs at the testbench's high-diffusion set the prefix hd_.
capture() {
  local out=$1 test=$2 saif=$3
  local set=operating
  case $test in
    hd_*)
      test=${test#hd_}
      set=high_diffusion
      ;;
  esac
  local log=${saif%.saif}.sim.log
  local binary=$out/obj/power_tb
  local clk
  clk=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
  [ -x "$binary" ] || { echo "power.sh: no simulator in $out" >&2; exit 1; }
  rm -f "$saif" "$saif.raw" "$saif.window"

  "$binary" +verilator+seed+1 "+test=$test" "+power_set=$set" "+period_ns=$clk" "+power_dump=$saif.raw" > "$log" 2>&1 || true
  grep -q "^info: test $test, .*, power set $set\$" "$log" || { echo "power.sh: run $test does not report the $set set, see $log" >&2; exit 1; }

  # Window
  local starts ends from to
  starts=$(grep -c '^FIGURE window_start_ns ' "$log" || true)
  ends=$(grep -c '^FIGURE window_end_ns ' "$log" || true)
  if [ "$starts" -eq 0 ] || [ "$ends" -eq 0 ]; then
    echo "power.sh: run $test prints no window, see $log" >&2
    exit 1
  fi
  if [ "$starts" -ne 1 ] || [ "$ends" -ne 1 ]; then
    echo "power.sh: run $test prints $starts window starts and $ends ends, see $log" >&2
    exit 1
  fi
  read -r from to < <(awk '/^power_tb: activity of bench.dut captured from / { print $7, $9 }' "$log") || true
  if [ -z "$from" ] || [ -z "$to" ] || [ ! -f "$saif.raw" ]; then
    echo "power.sh: capture of $test failed, see $log" >&2
    exit 1
  fi
  if ! awk -v from="$from" -v to="$to" '
      $1 == "FIGURE" && $2 == "window_start_ns" && ($3 - from > 0.05 || from - $3 > 0.05) { bad++ }
      $1 == "FIGURE" && $2 == "window_end_ns" && ($3 - to > 0.05 || to - $3 > 0.05) { bad++ }
      END { exit bad > 0 }' "$log"; then
    echo "power.sh: run $test was captured from $from to $to ns, not over its printed window" >&2
    exit 1
  fi

  # Verdict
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

  # Duration
  # Verilator counts DURATION and T0 from time zero, while T1 and TC start with $dumpvars. A
  # file that does not end at the window end has gone on adding up after it.
  local start_ps end_ps duration
  start_ps=$(awk -v time="$from" 'BEGIN { printf "%.0f", time * 1000 }')
  end_ps=$(awk -v time="$to" 'BEGIN { printf "%.0f", time * 1000 }')
  duration=$((end_ps - start_ps))
  grep -q '^(TIMESCALE 1ps)' "$saif.raw" || { echo "power.sh: unexpected SAIF time scale in $saif.raw" >&2; exit 1; }
  if ! grep -q "^(DURATION $end_ps)\$" "$saif.raw"; then
    echo "power.sh: $saif.raw has $(grep -m1 '^(DURATION' "$saif.raw" || echo 'no DURATION'), the window ends at $end_ps ps" >&2
    exit 1
  fi
  if ! awk -v duration="$duration" '
      /^\(DURATION [0-9]+\)$/ { print "(DURATION " duration ")"; next }
      match($0, /\(T0 [0-9]+\) \(T1 [0-9]+\)/) {
        split(substr($0, RSTART, RLENGTH), field, /[ ()]+/)
        if (field[5] + 0 > duration + 0) {
          long++
        }
        $0 = substr($0, 1, RSTART - 1) sprintf("(T0 %.0f) (T1 %s)", duration - field[5], field[5]) substr($0, RSTART + RLENGTH)
      }
      { print }
      END { exit long > 0 }' "$saif.raw" > "$saif.tmp"; then
    echo "power.sh: $saif.raw has nets high for longer than the window of $duration ps" >&2
    exit 1
  fi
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
