#!/usr/bin/env bash
# Runs an OpenROAD read-back once per file, each in a fresh session, and gives one verdict
# usage: each.sh NAME SCRIPT VARIABLE FILE...

name=$1
script=$2
variable=$3
shift 3

if [ $# -eq 0 ]; then
  echo "CHECK handoff-$name FAIL no input files"
  exit 1
fi

failed=()
for file in "$@"; do
  log=$(mktemp)
  env "$variable=$file" timeout 1800 openroad -no_splash -no_init -threads 2 -exit "$script" > "$log" 2>&1
  status=$?
  grep -v '^\[INFO' "$log" | grep -v '^\[WARNING ORD-2011\]'
  # A session that ends without its own verdict has crashed or timed out.
  if [ $status -ne 0 ] || ! grep -q ": PASS " "$log"; then
    grep -q ": FAIL " "$log" || echo "$name: $(basename "$file"): session ended with status $status and no verdict"
    failed+=("$(basename "$file")")
  fi
  rm -f "$log"
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "CHECK handoff-$name FAIL ${failed[*]}"
  exit 1
fi
echo "CHECK handoff-$name PASS $# files"
