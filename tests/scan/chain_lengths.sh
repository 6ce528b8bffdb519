#!/usr/bin/env bash
set -euo pipefail

if (( $# != 3 )); then
  echo "usage: chain_lengths.sh PLACEMENT_LOG NETLIST CHAINS" >&2
  exit 2
fi
record=$1
netlist=$2
chains=$3

fail() {
  echo "chain lengths: FAIL, $*" >&2
  exit 1
}

[[ -f $record ]] || fail "no placement log $record"
[[ -f $netlist ]] || fail "no netlist $netlist"

# the stitching's own line, the last one if the log holds several runs
line=$(grep -h '^scan: chain lengths ' "$record" | tail -n 1 || true)
[[ -n $line ]] || fail "no chain lengths in $record"
read -r -a lengths <<< "$(sed -E 's/^scan: chain lengths ([0-9 ]+),.*$/\1/' <<< "$line")"
(( ${#lengths[@]} == chains )) || fail "$record gives ${#lengths[@]} chains, the flow sets $chains"

# A placement newer than the netlist belongs to a run that has not routed yet.
[[ ! $record -nt $netlist ]] || fail "$record is newer than $netlist"

total=0
for length in "${lengths[@]}"; do
  total=$((total + length))
done
flops=$(grep -cE '^[[:space:]]*sg13g2_sdf[a-z0-9_]+[[:space:]]' "$netlist" || true)
(( flops == total )) || fail "$netlist holds $flops scan flip-flops, the chains $total"

for chain in "${!lengths[@]}"; do
  printf '+length%d=%d\n' "$chain" "${lengths[$chain]}"
done
