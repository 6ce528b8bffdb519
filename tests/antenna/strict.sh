#!/usr/bin/env bash
# Antenna rules in a GDS that holds hardened copies of the macro.
#
# The kit's antenna deck counts a net as protected by a driver that only a
# higher metal joins, and the macro's abstract gives the router no gate area
# at its inputs, so a wire of a top into a copy can break the rule while both
# the router's check and the deck pass. This run reads the kit's antenna deck
# with that allowance taken out: a net's ratio counts from its gates alone,
# and only a diode of more than 0.16 um2 on the net protects it. The edited
# deck is written into the output folder at run time.
#
#   tests/antenna/strict.sh gds=FILE top=CELL out=DIR [threads=N]
#
# Prints "antenna: PASS" with no marker, else "antenna: FAIL" and the count
# of each rule; a missing deck, a failed edit, a crash or a report that can't
# be read fails too.
set -uo pipefail
threads=4
for arg in "$@"; do
  case $arg in
    gds=*|top=*|out=*|threads=*) declare "${arg%%=*}=${arg#*=}" ;;
    *) echo "antenna: FAIL unknown argument $arg"; exit 1 ;;
  esac
done
: "${gds:?gds=FILE}" "${top:?top=CELL}" "${out:?out=DIR}"
fail() { echo "antenna: FAIL $*"; exit 1; }

decks=${PDK_ROOT:?PDK_ROOT is unset}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "no antenna deck in $decks"
[ -f "$gds" ] || fail "no GDS $gds"
mkdir -p "$out"
deck=$out/strict_antenna.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|  script_dir = '$decks'|" "$decks/antenna.drc" > "$deck"
# each of the four edits must have taken
grep -q "put('has_diode', 0)" "$deck" || fail "the diode flag was not cleared in $deck"
grep -q '{ "d" => diode, var =>' "$deck" || fail "the diode layer was not added in $deck"
grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$deck" || fail "the ratio was not edited in $deck"
grep -q "script_dir = '$decks'" "$deck" || fail "the deck folder was not set in $deck"

# the deck opens a relative report path from the input's folder
report=$(realpath -m "$out/antenna.lyrdb")
rm -f "$report"
start=$SECONDS
klayout -b -r "$deck" -rd input="$(realpath "$gds")" -rd topcell="$top" -rd report="$report" -rd threads="$threads" \
  > "$out/antenna.log" 2>&1 || { tail -20 "$out/antenna.log"; fail "klayout stopped (log $out/antenna.log)"; }
grep -q '^ERROR' "$out/antenna.log" && { grep -m3 '^ERROR' "$out/antenna.log"; fail "klayout reported an error (log $out/antenna.log)"; }
echo "antenna: deck ran in $((SECONDS - start)) s"
python3 "$(dirname "$0")/../count_markers.py" "$report" antenna
