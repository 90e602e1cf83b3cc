#!/usr/bin/env bash
# Antenna check on the streamed GDS, with the metal and gates inside the SRAM macros.
#
# Sign-off's antenna check works from the router's model, which does not hold the metal and
# gates inside a macro. This check runs the kit's KLayout antenna deck, made stricter at run
# time: a protection diode counts for a layer only where that layer's metal joins it, and the
# flag that lifts a net with any diode to the diode limit is dropped, so a driver or a diode
# that only a higher metal joins does not protect the lower layers. The copy of the deck is
# written into the output folder and is not part of the repository.
#
# Usage: antenna_gds.sh GDS OUTDIR [THREADS]
# Last line: "antenna_gds: PASS ..." or "antenna_gds: FAIL ..." (scripts/antenna_gds.py). A gate
# whose cumulative ratio is over 220 fails; one over the kit's ratio of 200 (Ant.b) and up to
# 220 is listed and stands, as the customer's report of the fault allows. An item of any
# other rule fails. A missing tool, deck, GDS or report, or a report that cannot be read,
# fails too.
set -uo pipefail
gds=${1:?GDS}
out=${2:?output folder}
threads=${3:-4}
fail() { echo "antenna_gds: FAIL $*"; exit 1; }
command -v klayout >/dev/null || fail "no klayout on PATH"
[ -s "$gds" ] || fail "no GDS at $gds"
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || fail "no antenna deck in $deck_dir"
mkdir -p "$out"
# KLayout resolves a relative report path from the GDS's folder
gds=$(realpath "$gds")
out=$(realpath "$out")
rm -f "$out/antenna.lyrdb" "$out/strict.drc"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# each of the three edits must have taken
for pattern in "put('has_diode', 0)" '"d" => diode' 'area(d) > 0.16 ? 0 : area('; do
  grep -qF "$pattern" "$out/strict.drc" || fail "the deck edit '$pattern' did not apply"
done
start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell=rsm -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" > "$out/klayout.log" 2>&1 || fail "klayout stopped (see $out/klayout.log)"
[ -s "$out/antenna.lyrdb" ] || fail "no report $out/antenna.lyrdb"
echo "antenna_gds: deck ran in $(( $(date +%s) - start )) s"
python3 "$(dirname "$0")/antenna_gds.py" "$out/antenna.lyrdb" "$gds"
