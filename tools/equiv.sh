#!/usr/bin/env bash
set -euo pipefail

declare -A option=([threads]=4 [wall]=1200 [parameters]= [constants]= [removed]=)
for word in "$@"; do
  if [[ ! $word =~ ^([a-z]+)=(.*)$ ]]; then
    echo "equiv: expected key=value, got '$word'" >&2
    exit 2
  fi
  option[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
done
for key in top files netlists stages libs clocks out; do
  if [[ -z ${option[$key]:-} ]]; then
    echo "equiv: missing $key=..." >&2
    exit 2
  fi
done

# newest netlist of the layout, the later stage on a tie
netlist=
for candidate in ${option[netlists]}; do
  if [[ -f $candidate && ( -z $netlist || $candidate -nt $netlist ) ]]; then
    netlist=$candidate
  fi
done
if [[ -z $netlist ]]; then
  echo "equiv: FAIL, no netlist among ${option[netlists]}" >&2
  exit 1
fi
if [[ ! -f ${option[stages]}/hints.lec ]]; then
  echo "equiv: FAIL, no synthesis stages in ${option[stages]}" >&2
  exit 1
fi
echo "equiv: $netlist against the RTL of ${option[files]}"

# eqcheck refuses paths through links and inputs beside its job
out=$(realpath -m "${option[out]}")
inputs=$out/inputs
rm -rf "$inputs"
rm -f "$out"/job.yaml "$out"/eqcheck.log "$out"/eqcheck.out "$out"/report.json
mkdir -p "$inputs"

libs=()
for lib in ${option[libs]}; do
  libs+=("$(realpath "$lib")")
done

# reference
arguments=(--top "${option[top]}" --threads "${option[threads]}")
for lib in "${libs[@]}"; do
  arguments+=(--lib "$lib")
done
for assignment in ${option[parameters]//,/ }; do
  arguments+=(-G "$assignment")
done
for port in ${option[removed]}; do
  arguments+=(--remove-port "$port")
done
gatesyn ref "${arguments[@]}" --findings "$inputs/findings.txt" -o "$inputs/reference.v" \
  -f "${option[files]}" > "$out/reference.log" 2>&1 || {
  cat "$out/reference.log"
  echo "equiv: FAIL, no reference"
  exit 1
}

# netlist copy without the removed outputs
cp "$netlist" "$inputs/source.v"
if [[ $(tail -n 1 "$inputs/source.v") != endmodule ]]; then
  echo "equiv: FAIL, $netlist is incomplete"
  exit 1
fi
script=()
for port in ${option[removed]}; do
  script+=(-e "1,/);/{/^[[:space:]]*$port,\$/d}")
  script+=(-e "s/^\\([[:space:]]*\\)output\\([[:space:]].*[[:space:]]\\|[[:space:]]\\)$port;\$/\\1wire\\2$port;/")
done
sed "${script[@]}" "$inputs/source.v" > "$inputs/netlist.v"
rm "$inputs/source.v"
for port in ${option[removed]}; do
  if sed -n '1,/);/p' "$inputs/netlist.v" | grep -qw -- "$port" ||
     grep -qE "^[[:space:]]*output[[:space:]].*\\b$port;" "$inputs/netlist.v"; then
    echo "equiv: FAIL, the port $port stays in the netlist copy"
    exit 1
  fi
done

cp -r "${option[stages]}" "$inputs/stages"

# job
yaml_list() {
  local text= item
  for item in "$@"; do
    text+="${text:+, }'$item'"
  done
  echo "[$text]"
}
constants=
for assignment in ${option[constants]}; do
  constants+="${constants:+, }${assignment%%=*}: ${assignment#*=}"
done
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '${option[top]}'
verilog_design2_top: '${option[top]}'
liberty_files: $(yaml_list "${libs[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: $(yaml_list ${option[clocks]})
control_rule: off
constants: {$constants}
hints: ['inputs/stages']
threads: ${option[threads]}
budget_wall_s: ${option[wall]}
report_json: report.json
log_file: eqcheck.log
EOF

# exit 2 is no answer and can hide a real fault, so only 0 passes
cd "$out"
start=$SECONDS
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict" eqcheck.out || tail -n 20 eqcheck.out
if (( status != 0 )); then
  echo "equiv: FAIL, exit $status of eqcheck after $((SECONDS - start)) s, see $out/eqcheck.out"
  exit 1
fi
echo "equiv: PASS, $netlist in $((SECONDS - start)) s"
