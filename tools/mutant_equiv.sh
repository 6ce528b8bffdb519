#!/usr/bin/env bash
set -euo pipefail

declare -A option=([threads]=4 [wall]=900 [parameters]= [constants]= [resets]= [expect]=equal [unreset]=fixed [removed]=)
for word in "$@"; do
  if [[ ! $word =~ ^([a-z]+)=(.*)$ ]]; then
    echo "mutant: expected key=value, got '$word'" >&2
    exit 2
  fi
  option[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
done
for key in mutant top files libs clocks out; do
  if [[ -z ${option[$key]:-} ]]; then
    echo "mutant: missing $key=..." >&2
    exit 2
  fi
done
case ${option[expect]} in
  equal) ;;
  different) ;;
  *) echo "mutant: expect is equal or different, not '${option[expect]}'" >&2; exit 2 ;;
esac

# registers without reset power up fixed, or as the other design needs after the reset
case ${option[unreset]} in
  fixed) unset_registers=fixed ;;
  matched) unset_registers=chosen_after_reset ;;
  *) echo "mutant: unreset is fixed or matched, not '${option[unreset]}'" >&2; exit 2 ;;
esac

name=$(basename "${option[mutant]}" .toml)
out=$(realpath -m "${option[out]}")
rm -rf "$out"
mkdir -p "$out"
echo "mutant: $name at ${option[top]}, expected ${option[expect]}"

# mutated copy of the RTL
python3 tests/mutants/apply.py "${option[mutant]}" "${option[files]}" "$out/rtl" || {
  echo "mutant: FAIL, $name could not be applied"
  exit 1
}

source=$(python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["source"])' "${option[mutant]}")
module=$(basename "$source" .sv)

libs=()
lib_files=()
for lib in ${option[libs]}; do
  lib_files+=("$(realpath "$lib")")
  libs+=(--lib "$(realpath "$lib")")
done

# reference of the original and netlist of the mutant, for one top in its own folder
build() {
  local top=$1 folder=$2 taken_off=$3
  local -a given=()
  local assignment file port
  file=$(grep -E "(^|/)$top\.sv\$" "${option[files]}")

  # a parameter goes only to a top that declares it
  for assignment in ${option[parameters]//,/ }; do
    if grep -Eq "parameter[[:space:]]+int[[:space:]]+${assignment%%=*}\b" "$file"; then
      given+=("$assignment")
    fi
  done
  local -a removed=()
  for port in $taken_off; do
    removed+=(--remove-port "$port")
  done

  mkdir -p "$folder/inputs"
  gatesyn ref --top "$top" "${libs[@]}" "${given[@]/#/-G}" "${removed[@]}" --threads "${option[threads]}" \
    --findings "$folder/inputs/findings.txt" -o "$folder/inputs/reference.v" -f "${option[files]}" \
    > "$folder/reference.log" 2>&1 || {
    tail -n 20 "$folder/reference.log"
    echo "mutant: FAIL, no reference of $top"
    exit 1
  }
  gatesyn tools/mutant_synth.tcl top="$top" files="$out/rtl/files.f" libs="${lib_files[*]}" \
    parameters="${given[*]}" threads="${option[threads]}" out="$folder/inputs" \
    > "$folder/synth.log" 2>&1 || {
    tail -n 20 "$folder/synth.log"
    echo "mutant: FAIL, no netlist of the mutant of $top"
    exit 1
  }
  if [[ $(tail -n 1 "$folder/inputs/mutant.v") != endmodule ]]; then
    echo "mutant: FAIL, the netlist of the mutant of $top is incomplete"
    exit 1
  fi

  # outputs taken off the comparison become wires of the netlist
  for port in $taken_off; do
    sed -i -e "1,/);/s/\b$port, //" -e "s/^\([[:space:]]*\)output\([[:space:]].*[[:space:]]\|[[:space:]]\)$port;\$/\1wire\2$port;/" \
      "$folder/inputs/mutant.v"
    if sed -n '1,/);/p' "$folder/inputs/mutant.v" | grep -qw -- "$port" ||
       grep -qE "^[[:space:]]*output[[:space:]].*\b$port;" "$folder/inputs/mutant.v"; then
      echo "mutant: FAIL, the port $port stays in the netlist of the mutant"
      exit 1
    fi
  done
}

yaml_list() {
  local text= item
  for item in "$@"; do
    text+="${text:+, }'$item'"
  done
  echo "[$text]"
}

yaml_map() {
  local text= assignment
  for assignment in "$@"; do
    text+="${text:+, }${assignment%%=*}: ${assignment#*=}"
  done
  echo "{$text}"
}

# held inputs that the top has
inputs_of() {
  local top=$1 assignment file
  shift
  file=$(grep -E "(^|/)$top\.sv\$" "${option[files]}")
  for assignment in "$@"; do
    if grep -Eq "^[[:space:]]*input[[:space:]].*\b${assignment%%=*}\b" "$file"; then
      echo "$assignment"
    fi
  done
}

# eqcheck refuses inputs beside its job, so they stay one folder below
write_job() {
  local folder=$1 top=$2 job=$3 claim=$4
  local clocks control_rule=
  clocks=($(inputs_of "$top" ${option[clocks]}))
  if (( ${#clocks[@]} > 1 )); then
    control_rule="control_rule: off"
  fi
  cat > "$folder/$job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/mutant.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(yaml_list "${lib_files[@]}")
$claim
golden_x: free
coarse_cells: true
clock: $(yaml_list "${clocks[@]}")
$control_rule
constants: $(yaml_map $(inputs_of "$top" ${option[constants]}))
hints: ['inputs/stages']
threads: ${option[threads]}
budget_wall_s: ${option[wall]}
report_json: $job.json
log_file: $job.log
EOF
}

# register by register the mutated module must differ, or synthesis has taken the edit out
build "$module" "$out/module" ""
write_job "$out/module" "$module" present "registers: paired"
start=$SECONDS
status=0
(cd "$out/module" && eqcheck --config present.yaml > present.out 2>&1) || status=$?
# registers that synthesis renamed leave it at exit 2, but the differing points are still listed
points=$(python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
for point in report["diagnosis"]["failing"][:4]:
    print(point["candidate"])
' "$out/module/present.json" 2>/dev/null || true)
if (( status == 0 )) || [[ -z $points ]]; then
  grep -h "Verdict" "$out/module/present.out" || tail -n 5 "$out/module/present.out"
  echo "mutant: FAIL, exit $status of the register-by-register check and no differing point, the mutation is not in the netlist"
  exit 1
fi
echo "mutant: the mutation is in the netlist at" $points "($((SECONDS - start)) s)"

# from a reset, at the ports of the top
if [[ ${option[top]} == "$module" && -z ${option[removed]} ]]; then
  scope=$out/module
else
  scope=$out/scope
  build "${option[top]}" "$scope" "${option[removed]}"
fi
write_job "$scope" "${option[top]}" sequential "mode: reset
reset: $(yaml_map $(inputs_of "${option[top]}" ${option[resets]}))
reset_cycles: 2
unset_registers: $unset_registers"
start=$SECONDS
status=0
(cd "$scope" && eqcheck --config sequential.yaml > sequential.out 2>&1) || status=$?
grep -h "Verdict" "$scope/sequential.out" || tail -n 20 "$scope/sequential.out"
took=$((SECONDS - start))

# exit 2 is no answer, never a pass
if [[ ${option[expect]} == equal && $status -eq 0 ]]; then
  echo "mutant: PASS, $name equals the original at ${option[top]} in $took s"
  exit 0
fi
if [[ ${option[expect]} == different && $status -eq 1 ]]; then
  echo "mutant: PASS, $name differs from the original at ${option[top]} in $took s, as expected"
  exit 0
fi
echo "mutant: FAIL, exit $status of eqcheck after $took s, expected ${option[expect]}, see $scope/sequential.out"
exit 1
