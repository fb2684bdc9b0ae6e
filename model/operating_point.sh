#!/usr/bin/env bash
# Operating point of the specification: the saturation bound of its shift, and the share of
# nodes that change per sweep in the settled partial window at the point and with each
# uncertain coefficient halved and doubled. The figures come from the reference model inside
# the testbench, which checks the RTL against it in the same run (+trace_nodes prints the
# model's counts after every step).
#
# usage: model/operating_point.sh SIMULATOR OUT [POWER_SUMMARY]
# SIMULATOR is the RTL simulator of the power check. With POWER_SUMMARY, the summary of a power
# check on the final netlists, each variant also gets the partial ratio that the breakdown by
# part of the clock network gives for its count of changed nodes.
set -euo pipefail
cd "$(dirname "$0")/.."

binary=$1
out=$2
summary=${3:-}
[ -x "$binary" ] || { echo "CHECK operating-point FAIL no simulator $binary"; exit 1; }
mkdir -p "$out"
rm -f "$out"/*.log

# name, then plusargs. The operating point is a_R = a_S = 30, c = 120, k_R = 0, k_S = 120,
# shift 18; k_R = 0 cannot be halved or doubled, so it gets one and two LSBs.
variants=(
  "workload_shift17 +test=workload +set_shift=17"
  "workload_shift18 +test=workload"
  "partial +test=partial"
  "partial_a_half +test=partial +set_a_r=15 +set_a_s=15"
  "partial_a_double +test=partial +set_a_r=60 +set_a_s=60"
  "partial_c_half +test=partial +set_c=60"
  "partial_c_double +test=partial +set_c=240"
  "partial_k_s_half +test=partial +set_k_s=60"
  "partial_k_s_double +test=partial +set_k_s=240"
  "partial_k_r_1 +test=partial +set_k_r=1"
  "partial_k_r_2 +test=partial +set_k_r=2"
)
# OPERATING_POINT_EXTRA adds plusargs to every run; the bad-input target sets c to zero there,
# which must make the workload saturate at shift 18.
extra=${OPERATING_POINT_EXTRA:-}
jobs=${OPERATING_POINT_JOBS:-6}
for variant in "${variants[@]}"; do
  read -r name args <<< "$variant"
  # shellcheck disable=SC2086
  "$binary" +verilator+seed+1 +power_set=operating +trace_nodes $args $extra > "$out/$name.log" 2>&1 &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
done
wait || true

python3 model/operating_point.py "$out" $summary
