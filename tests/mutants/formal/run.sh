#!/usr/bin/env bash
set -euo pipefail

declare -A option=([wall]=600 [expect]=equal)
for word in "$@"; do
  if [[ ! $word =~ ^([a-z]+)=(.*)$ ]]; then
    echo "formal: expected key=value, got '$word'" >&2
    exit 2
  fi
  option[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
done
for key in proof mutant files out; do
  if [[ -z ${option[$key]:-} ]]; then
    echo "formal: missing $key=..." >&2
    exit 2
  fi
done

here=$(dirname "$0")
proof=${option[proof]}
name=$(basename "${option[mutant]}" .toml)
out=$(realpath -m "${option[out]}")
rm -rf "$out"
mkdir -p "$out/original"
echo "formal: $name in the $proof proof, expected ${option[expect]}"

# original and mutated copies of the RTL side by side
python3 tests/mutants/apply.py "${option[mutant]}" "${option[files]}" "$out/mutant" || {
  echo "formal: FAIL, $name could not be applied"
  exit 1
}
grep -v '^[[:space:]]*$' "${option[files]}" | xargs cp -t "$out/original"
cp "$here/$proof.sby" "$here/$proof"_* "$here"/sram_*_model.sv "$out"/

# the proofs are written for 57 lanes, the count of the macro
if [[ -n ${option[lanes]:-} ]]; then
  sed -i "s/LANES = 57\b/LANES = ${option[lanes]}/" "$out/$proof"_miter.sv
  sed -i "s/LANES=57\b/LANES=${option[lanes]}/" "$out/$proof.sby"
fi

# a run past the budget is no answer, and fails
start=$SECONDS
status=0
(cd "$out" && timeout "${option[wall]}" sby -f "$proof.sby" > sby.log 2>&1) || status=$?
took=$((SECONDS - start))
grep -E "summary: engine_0|failed assertion|DONE" "$out/sby.log" || tail -n 5 "$out/sby.log"

if [[ ${option[expect]} == equal && $status -eq 0 ]] && grep -q "DONE (PASS" "$out/sby.log"; then
  echo "formal: PASS, $name equals the original in the $proof proof, $took s"
  exit 0
fi
if [[ ${option[expect]} == different && $status -eq 2 ]] && grep -q "DONE (FAIL" "$out/sby.log"; then
  echo "formal: PASS, $name differs from the original in the $proof proof, $took s, as expected"
  exit 0
fi
echo "formal: FAIL, exit $status of sby after $took s, expected ${option[expect]}, see $out/sby.log"
exit 1
