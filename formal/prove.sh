#!/usr/bin/env bash
# Property proof of one harness in SymbiYosys
#
# Usage: formal/prove.sh NAME TOP "DEFINES" FILE...
# Builds the model in build/formal/NAME, runs PDR on it and prints PROOF NAME PASS or FAIL.
# An undecided proof, a time-out or a tool error is a failure. PROOF_TIMEOUT (seconds) bounds
# the run, and PROOF_EXPECT=fail inverts the verdict for the bad inputs. PROOF_ENGINE and
# PROOF_DEPTH replace PDR by k-induction (for instance "smtbmc z3" at depth 2).

set -u -o pipefail
cd "$(dirname "$0")/.."

name=$1
top=$2
defines=$3
shift 3
build=${PROOF_BUILD:-build/formal}/$name
timeout_seconds=${PROOF_TIMEOUT:-900}
expect=${PROOF_EXPECT:-pass}

verdict() {
  echo "PROOF $name $1${2:+ ($2)}"
  if [ "$expect" = fail ]; then
    [ "$1" = FAIL ] && [ -n "${3:-}" ] && exit 0
    exit 1
  fi
  [ "$1" = PASS ] && exit 0
  exit 1
}

for file in "$@" formal/stubs.sv formal/gate_enables.py; do
  [ -f "$file" ] || verdict FAIL "missing $file"
done
rm -rf "$build"
mkdir -p "$build"

# Model
# The clock gates stay black boxes until gate_enables.py has turned the registers behind them
# into enabled registers. Undriven nets (the SRAMs' read data) become free inputs, and every
# register starts at zero.
define_flags=""
for define in $defines; do
  define_flags="$define_flags -D $define"
done
timeout "$timeout_seconds" yosys -q -l "$build/read.log" -p "
  read_slang $define_flags --top $top $* formal/stubs.sv
  hierarchy -top $top
  proc
  flatten
  opt_clean
  write_json $build/read.json" > /dev/null 2>&1 || verdict FAIL "read failed, see $build/read.log"
python3 formal/gate_enables.py "$build/read.json" "$build/gated.json" "$top" > "$build/gates.log" 2>&1 \
  || verdict FAIL "gate conversion failed, see $build/gates.log"
timeout "$timeout_seconds" yosys -q -l "$build/model.log" -p "
  read_json $build/gated.json
  hierarchy -top $top
  setundef -undriven -anyseq
  setundef -zero -init
  opt_clean
  write_rtlil $build/model.il" > /dev/null 2>&1 || verdict FAIL "model failed, see $build/model.log"

# Proof
# Asynchronous resets stay asynchronous (multiclock), so a reset may fall in any cycle.
engine=${PROOF_ENGINE:-abc pdr}
depth=${PROOF_DEPTH:+depth $PROOF_DEPTH}
cat > "$build/$name.sby" <<EOF
[options]
mode prove
multiclock on
$depth

[engines]
$engine

[script]
read_rtlil model.il
prep -top $top

[files]
model.il
EOF
(cd "$build" && timeout "$timeout_seconds" sby -f "$name.sby" > sby.log 2>&1)
status=$?
[ $status -eq 124 ] && verdict FAIL "time-out after $timeout_seconds s"
result=$(grep -E "DONE \((PASS|FAIL|UNKNOWN|ERROR)" "$build/sby.log" | sed -E 's/.*DONE \(([A-Z]+).*/\1/' | tail -1)
case $result in
  PASS) [ $status -eq 0 ] && verdict PASS || verdict FAIL "sby status $status" ;;
  FAIL)
    where=$(grep -m1 -o "failed assertion.*" "$build/sby.log")
    verdict FAIL "${where:-assertion failed}, trace in $build/$name/engine_0" counterexample ;;
  *) verdict FAIL "${result:-no result}, see $build/sby.log" ;;
esac
