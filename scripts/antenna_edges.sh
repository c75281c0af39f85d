#!/usr/bin/env bash
# Antenna ratios of a final GDS, nets across the partitions' edges included

set -euo pipefail
if [ $# -lt 3 ]; then
  echo "usage: antenna_edges.sh GDS DEF OUT_DIR [report options]"
  echo "antenna: 0 passed, 1 failed"
  exit 1
fi
gds=$1
def=$2
out=$3
minutes=${ANTENNA_MINUTES:-60}
threads=${THREADS:-4}
python=${PYTHON_EXE:-python3}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
  echo "antenna: $1"
  echo "antenna: 0 passed, 1 failed"
  exit 1
}

for file in "$gds" "$def" "$decks/antenna.drc"; do
  [ -f "$file" ] || fail "$file is missing"
done
top=$(awk '$1 == "DESIGN" { print $2; exit }' "$def")
[ -n "$top" ] || fail "no design name in $def"
mkdir -p "$out"
report=${out%/}/antenna.lyrdb
out=$(cd "$out" && pwd)
rm -f "$out/antenna.lyrdb"

# Derive the stricter deck from the kit's. The kit's deck sets a net's diode
# flag once, from all its layers, so that a driver which only a higher metal
# joins protects the lower metals as well. This copy sets each layer's ratio
# to 0 only where a diode is already joined up to that layer, and never
# applies the diode limits.
deck=$out/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
  -e 's/{ var =>/{ "d" => diode, var =>/' \
  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
  "$decks/antenna.drc" > "$deck"
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  grep -qF "$pattern" "$deck" || fail "the kit's antenna deck no longer takes the edit for: $pattern"
done
echo "antenna: deck $deck derived from the kit's antenna.drc"

# Run the deck with a time limit
echo "antenna: $top of $gds, $threads threads, at most $minutes minutes, log in $out/deck.log"
start=$(date +%s)
status=0
# The deck ignores the terminate signal inside a rule, hence the kill after it
timeout -k 30 $((minutes * 60)) klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" -rd log="$out/deck.log" \
  > "$out/deck.out" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  tail -n 3 "$out/deck.out"
  fail "the deck did not finish within $minutes minutes"
elif [ $status -ne 0 ] || [ ! -f "$out/antenna.lyrdb" ]; then
  tail -n 10 "$out/deck.out"
  fail "the deck stopped with status $status after $elapsed s"
fi
echo "antenna: deck finished in $elapsed s"

# Name the nets of each violation and judge the ratios, with the report
# named as the caller gave it so that logs carry no machine path
"$python" scripts/antenna_edges.py "$report" "$def" "${@:4}"
