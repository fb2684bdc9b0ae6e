#!/usr/bin/env bash
# Four-state run of the top's RTL in Icarus, where no control output may be unknown after reset

set -u -o pipefail

build=${XPROP_BUILD:-build/checks/xprop}
timeout_seconds=${XPROP_TIMEOUT:-600}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

fail() {
  echo "xprop: $1"
  echo "CHECK xprop FAIL $2"
  exit 1
}

# Inputs
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set" "no kit"
[ -f design.json ] || fail "design.json not found, run from the project's root" "no design"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json has no file list" "no design"
srams="RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist"
sram_models="$(printf "$kit/sg13g2_sram/verilog/%s.v " $srams RM_IHPSG13_1P_core_behavioral_bm_bist)"
sram_libs="$(printf "$kit/sg13g2_sram/lib/%s_typ_1p20V_25C.lib " $srams)"
cell_models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
for file in $rtl checks/xprop_tb.sv $sram_models $cell_models $cell_lib $sram_libs; do
  [ -f "$file" ] || fail "missing input $file" "missing input"
done

mkdir -p "$build"
rm -f "$build/thc_top_rtl.v" "$build/xprop.vvp" "$build/run.log"

# Elaboration
# Icarus cannot read some of the RTL's SystemVerilog (a variable index into a packed array of
# words, whole unpacked arrays in assignments), so the slang frontend elaborates it and only
# the processes are lowered. Memories, clock gates and SRAMs stay as they are.
timeout "$timeout_seconds" yosys -q -l "$build/elaborate.log" -p "
  read_liberty -lib $cell_lib $sram_libs
  read_slang $rtl --top thc_top
  hierarchy -top thc_top
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $build/thc_top_rtl.v" > /dev/null 2>&1 \
  || fail "elaboration failed, see $build/elaborate.log" "elaboration error"

# Compile
# The kit's cells are read as libraries, so that only sg13g2_slgcp_1 is taken from them.
timeout "$timeout_seconds" iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o "$build/xprop.vvp" \
  checks/xprop_tb.sv "$build/thc_top_rtl.v" $sram_models \
  $(printf -- '-l %s ' $cell_models) > "$build/compile.log" 2>&1 \
  || fail "compile failed, see $build/compile.log" "compile error"

# Run
timeout "$timeout_seconds" vvp -n "$build/xprop.vvp" "$@" > "$build/run.log" 2>&1
status=$?
grep '^xprop:' "$build/run.log" | head -40
[ $status -eq 0 ] || fail "simulation ended with status $status, see $build/run.log" "simulation error"

summary=$(grep -E '^xprop: [0-9]+ clk edges' "$build/run.log" | tail -1)
[ -n "$summary" ] || fail "no summary line in $build/run.log" "no summary"
read -r clk_edges hclk_edges shots_in shots_out reads unknown <<< \
  "$(echo "$summary" | sed -E 's/^xprop: ([0-9]+) clk edges, ([0-9]+) hclk edges, ([0-9]+) shots in, ([0-9]+) out, ([0-9]+) reads, ([0-9]+) unknown samples$/\1 \2 \3 \4 \5 \6/')"
[ -n "$unknown" ] || fail "unreadable summary: $summary" "no summary"

# Verdict
# A run without traffic shows nothing, so it fails as well.
figure="unknown_samples=$unknown clk_edges=$clk_edges shots_out=$shots_out reads=$reads"
if [ "$unknown" -ne 0 ]; then
  echo "CHECK xprop FAIL $figure"
  exit 1
fi
if [ "$shots_in" -eq 0 ] || [ "$shots_out" -eq 0 ] || [ "$reads" -eq 0 ]; then
  echo "xprop: the run had no shots or no register reads"
  echo "CHECK xprop FAIL $figure"
  exit 1
fi
echo "CHECK xprop PASS $figure"
