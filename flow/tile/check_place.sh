#!/bin/sh
# Reads one log of check_place.tcl and fails on what it found, or on a log that it can't read
log=$1
status=0

fail() {
  echo "$log: $*"
  status=1
}

section() {
  sed -n "/^==== begin $1/,/^==== end $1/p" "$log"
}

[ -s "$log" ] || { echo "$log: missing or empty"; exit 1; }
grep -q '^==== done$' "$log" || fail "the check stopped before its end"
grep -E '^(Error|\[ERROR)' "$log" && fail "the tool reported an error"

# Constraints that match nothing
section sdc | grep -E '\[(WARNING|ERROR) STA-[0-9]+\]' && fail "the constraints name objects that the tile lacks"

# Unconstrained endpoints, unclocked registers and the like
section constrained | grep -q '^==== end constrained' || fail "no check_setup section"
section constrained | grep -E '^Warning:' && fail "check_setup found logic that is not fully constrained"

# Placement
section placement | grep -qE '^placement violations *0?$' || fail "illegal placement"

# Supplies
section supply | grep -q '^unconnected supply pins 0$' || fail "supply pins without a supply net"
section supply | grep -E '\[(WARNING|ERROR) PSM-[0-9]+\]' && fail "the supply grid is not in one piece"

[ $status -eq 0 ] && echo "$log: clean"
exit $status
