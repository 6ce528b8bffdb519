#!/usr/bin/env bash
# The kit's density rules on a stream after fill, by its own density deck.
#
#   tests/density/density.sh gds=FILE top=CELL out=DIR [threads=N]
#
# Prints each layer's density as the deck reports it, one line a rule with
# markers, and "density: PASS" with no marker or "density: FAIL". A missing
# deck or stream, a crash or a report that can't be read fails too.
set -uo pipefail
threads=4
for arg in "$@"; do
  case $arg in
    gds=*|top=*|out=*|threads=*) declare "${arg%%=*}=${arg#*=}" ;;
    *) echo "density: FAIL unknown argument $arg"; exit 1 ;;
  esac
done
: "${gds:?gds=FILE}" "${top:?top=CELL}" "${out:?out=DIR}"
fail() { echo "density: FAIL $*"; exit 1; }

deck=${PDK_ROOT:?PDK_ROOT is unset}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc
[ -f "$deck" ] || fail "no density deck $deck"
[ -f "$gds" ] || fail "no GDS $gds"
mkdir -p "$out"
# the deck opens a relative report path from the input's folder
report=$(realpath -m "$out/density.lyrdb")
rm -f "$report"
start=$SECONDS
klayout -b -r "$deck" -rd input="$(realpath "$gds")" -rd topcell="$top" -rd report="$report" -rd threads="$threads" \
  > "$out/density.log" 2>&1 || { tail -20 "$out/density.log"; fail "klayout stopped (log $out/density.log)"; }
grep -q '^ERROR' "$out/density.log" && { grep -m3 '^ERROR' "$out/density.log"; fail "klayout reported an error (log $out/density.log)"; }
echo "density: deck ran in $((SECONDS - start)) s"
layers=$(grep -c 'Density % =' "$out/density.log")
[ "$layers" -gt 0 ] || fail "no density table in $out/density.log"
sed -n 's/.*: \([A-Za-z0-9]*\) *Density % = *\(.*\)$/density: \1 \2/p' "$out/density.log"
python3 "$(dirname "$0")/../count_markers.py" "$report" density
