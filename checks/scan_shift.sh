#!/usr/bin/env bash
# Scan flush through every chain of the tile's and the top's final netlists, in Verilator

set -u -o pipefail

levels=${SCAN_LEVELS:-tile top}
tile_netlist=${SCAN_TILE_NETLIST:-build/thc_tile/results/6_final.v}
top_netlist=${SCAN_TOP_NETLIST:-build/thc_top/results/6_final.v}
build=${SCAN_BUILD:-build/checks/scan}
timeout_seconds=${SCAN_TIMEOUT:-1800}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

fail() {
  echo "scan_shift: $1"
  echo "CHECK scan_shift FAIL $2"
  exit 1
}

# Inputs
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set" "no kit"
srams="RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist"
sram_models="$(printf "$kit/sg13g2_sram/verilog/%s.v " $srams RM_IHPSG13_1P_core_behavioral_bm_bist)"
sram_libs="$(printf "$kit/sg13g2_sram/lib/%s_typ_1p20V_25C.lib " $srams)"
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
own="checks/scan_shift_tb.sv checks/scan_clock_gate.v checks/scan_chains.py checks/netlist.py"
for file in $own $cell_lib $sram_libs $sram_models $tile_netlist \
    $(case " $levels " in *" top "*) echo "$top_netlist" ;; esac); do
  [ -f "$file" ] || fail "missing input $file" "missing input"
done

mkdir -p "$build"

# Cell models
# Yosys builds them from the Liberty functions. It leaves out the clock gates, whose function is
# a state table, and checks/scan_clock_gate.v supplies them.
timeout "$timeout_seconds" yosys -q -l "$build/cells.log" \
  -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $build/cells.v" > /dev/null 2>&1 \
  || fail "cell models failed, see $build/cells.log" "cell model error"

summary=""
failed=0
for level in $levels; do
  case $level in
    tile) netlists="$tile_netlist"; chains=4; module=thc_tile; define="" ;;
    top) netlists="$top_netlist $tile_netlist"; chains=22; module=thc_top; define="-DSCAN_TOP" ;;
    *) fail "unknown level $level" "bad level" ;;
  esac
  work=$build/$level
  rm -rf "$work"
  mkdir -p "$work"

  # Chains in the netlist
  python3 checks/scan_chains.py --liberty $cell_lib $sram_libs --netlist $netlists --top $module \
    --chains $chains --plusargs "$work/lengths.args" | tee "$work/chains.log"
  traced=${PIPESTATUS[0]}
  if [ "$traced" -ge 2 ]; then
    fail "$level netlist could not be traced" "$level trace error"
  fi
  flops=$(sed -nE 's/^scan_chains: ([0-9]+) of ([0-9]+) flops.*/\1/p' "$work/chains.log")
  broken=$(awk '$1 ~ /^[0-9]+$/ && NF > 5 {print $1}' "$work/chains.log")

  # Simulation
  # The SRAM models take no part in shift, but the top's netlist instantiates them.
  models="checks/scan_clock_gate.v $build/cells.v"
  [ "$level" = top ] && models="$models $sram_models"
  timeout "$timeout_seconds" verilator --binary --timing -j 4 -O1 -DFUNCTIONAL $define \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module scan_shift_tb -Mdir "$work/obj" \
    checks/scan_shift_tb.sv $models $netlists > "$work/build.log" 2>&1 \
    || fail "$level build failed, see $work/build.log" "$level build error"
  timeout "$timeout_seconds" "$work/obj/Vscan_shift_tb" $(cat "$work/lengths.args") > "$work/run.log" 2>&1
  status=$?
  grep '^scan_shift:' "$work/run.log"
  [ $status -eq 0 ] || fail "$level simulation ended with status $status, see $work/run.log" "$level simulation error"
  grep -qE '^scan_shift: [0-9]+ chains, [0-9]+ failing' "$work/run.log" \
    || fail "no summary in $work/run.log" "$level no summary"
  [ "$(grep -cE '^scan_shift: chain [0-9]+ length' "$work/run.log")" -eq $chains ] \
    || fail "not every chain reported in $work/run.log" "$level chains missing"
  mismatched=$(sed -nE 's/^scan_shift: chain ([0-9]+) length .* compared ([0-9]+) mismatches ([0-9]+)$/\1 \2 \3/p' \
    "$work/run.log" | awk '$2 == 0 || $3 != 0 {print $1}')

  # A chain fails if its trace breaks or if its flush shows a wrong bit.
  bad=$(printf '%s\n' $broken $mismatched | sort -u | grep -c .)
  [ "$traced" -eq 0 ] && [ "$bad" -eq 0 ] || failed=1
  summary="$summary $level $((chains - bad))/$chains chains ok, $flops flops,"
done

if [ $failed -ne 0 ]; then
  echo "CHECK scan_shift FAIL${summary%,}"
  exit 1
fi
echo "CHECK scan_shift PASS${summary%,}"
