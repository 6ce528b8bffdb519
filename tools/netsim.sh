#!/usr/bin/env bash
set -euo pipefail

declare -A option=([threads]=4 [wall]=1800 [defines]= [plusargs]=)
for word in "$@"; do
  if [[ ! $word =~ ^([a-z]+)=(.*)$ ]]; then
    echo "netsim: expected key=value, got '$word'" >&2
    exit 2
  fi
  option[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
done
for key in top files netlist out expect; do
  if [[ -z ${option[$key]:-} ]]; then
    echo "netsim: missing $key=..." >&2
    exit 2
  fi
done

# sources, and a netlist that was written to its end
out=${option[out]}
mkdir -p "$out"
netlist=${option[netlist]}
if [[ ! -f $netlist ]]; then
  echo "netsim: FAIL, no netlist $netlist"
  exit 1
fi
if [[ $(tail -n 1 "$netlist") != endmodule ]]; then
  echo "netsim: FAIL, $netlist is incomplete"
  exit 1
fi
list=$out/files.f
: > "$list"
for define in ${option[defines]}; do
  echo "-D$define" >> "$list"
done
for file in ${option[files]} "$netlist"; do
  if [[ ! -f $file ]]; then
    echo "netsim: FAIL, no source $file"
    exit 1
  fi
  realpath "$file" >> "$list"
done

# Four states from X, without specify blocks, so no delay, timing check or
# random start value takes part. The kit's SRAM models carry no time unit.
arguments=(sim -f "$list" --top "${option[top]}" -nospecify --timescale 1ns/1ps
  --threads "${option[threads]}" --build-threads "${option[threads]}")
for plusarg in ${option[plusargs]}; do
  arguments+=("$plusarg")
done
echo "poppy ${arguments[*]}" > "$out/command"
log=$out/sim.log
start=$SECONDS
status=0
timeout "${option[wall]}" poppy "${arguments[@]}" > "$log" 2>&1 || status=$?
tail -n 200 "$log"

# the bench's own closing line must be there too, so that an early end never passes
if (( status != 0 )); then
  echo "netsim: FAIL, exit $status of the simulator after $((SECONDS - start)) s, see $log"
  exit 1
fi
if ! grep -q "^${option[expect]}" "$log"; then
  echo "netsim: FAIL, no '${option[expect]}' line after $((SECONDS - start)) s, see $log"
  exit 1
fi
echo "netsim: PASS, ${option[top]} in $((SECONDS - start)) s"
