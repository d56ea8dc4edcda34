#!/bin/bash
# Antenna ratios of a GDS with the kit's antenna deck read strictly: a driver's or diode's diffusion
# protects a gate on a layer only where the metal up to that layer joins it to the gate. The kit's
# deck counts a diode anywhere on the net, even one that only a higher metal joins, and so passes
# nets into the SRAMs whose lower metal stands alone at a ratio over the limit. The deck is copied
# at run time into the output folder with three substitutions: the net-wide diode flag is always 0,
# and each layer's ratio is 0 where a diffusion over 0.16 um2 is joined up to that layer.
# scripts/antenna_report.py then reads the markers; a marker up to ANTENNA_STAND times its rule's
# limit stands and is listed. The deck can take over half an hour on the block.
#
# usage: scripts/check_antenna_strict.sh GDS TOPCELL OUT_DIR [THREADS]
set -euo pipefail
[ $# -ge 3 ] || { echo "usage: $0 GDS TOPCELL OUT_DIR [THREADS]" >&2; exit 2; }
gds=$(realpath "$1")
top=$2
out=$3
threads=${4:-4}
stand=${ANTENNA_STAND:-1.1}
decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$gds" ] || { echo "FAIL check-antenna-strict: no GDS $gds"; exit 1; }
[ -f "$decks/antenna.drc" ] || { echo "FAIL check-antenna-strict: no antenna deck in $decks"; exit 1; }
mkdir -p "$out"
out=$(realpath "$out")
rm -f "$out/antenna.lyrdb" "$out/antenna.log"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
# every substitution must have taken
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$decks'"; do
  grep -qF "$pattern" "$out/strict.drc" || { echo "FAIL check-antenna-strict: the deck did not take '$pattern'"; exit 1; }
done
start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" > "$out/antenna.log" 2>&1 \
  || { tail -5 "$out/antenna.log"; echo "FAIL check-antenna-strict: klayout stopped"; exit 1; }
echo "deck ran $(( $(date +%s) - start )) s at $threads threads on $gds"
grep -q 'Executing rule Ant.i' "$out/antenna.log" \
  || { echo "FAIL check-antenna-strict: the deck did not reach its last rule ($out/antenna.log)"; exit 1; }
[ -f "$out/antenna.lyrdb" ] || { echo "FAIL check-antenna-strict: no report $out/antenna.lyrdb"; exit 1; }
python3 "$(dirname "$0")/antenna_report.py" "$out/antenna.lyrdb" "$stand" | tee "$out/antenna.txt"
grep -q '^PASS check-antenna-strict' "$out/antenna.txt"
