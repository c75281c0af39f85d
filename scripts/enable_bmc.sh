#!/bin/bash
# Bounded check and induction of a unit's miter, release 1.2 against the current RTL
#
# Environment: UNIT, TOP, OLD_RTL, NEW_RTL, FILES (relative to either rtl
# folder), BOXES, LIBERTY, WORK, TICKS, DEPTH, MODE (bmc or prove), SECONDS,
# HARNESS_OPTIONS. Prints one line 'UNIT MODE DEPTH RESULT SECONDS' last.
# Only a bounded check without a counterexample, or a finished induction,
# passes; a time-out is undecided and fails.

set -uo pipefail

folder=$WORK/$UNIT-$MODE
rm -rf "$folder" && mkdir -p "$folder"
folder=$(realpath "$folder")
start=$(date +%s)

finish() {
  echo "enable miter of $UNIT: $MODE, depth $DEPTH, $1 after $(($(date +%s) - start)) s"
  echo "$UNIT $MODE $DEPTH $1 $(($(date +%s) - start))"
  [ "$1" = pass ]
  exit
}

# Flatten each version with its boxes turned into ports
for version in gold gate; do
  root=$OLD_RTL
  [ $version = gate ] && root=$NEW_RTL
  files=$(for file in $FILES; do printf '%s/%s ' "$root" "$file"; done)
  NAME=$version TOP=$TOP RTL_FILES="$files" BOXES="${BOXES:-}" LIBERTY="$LIBERTY" OUTPUT=$folder/$version \
    timeout 600 yosys -q -l "$folder/$version.log" -c scripts/enable_flatten.tcl > /dev/null 2>&1 \
    || { echo "enable miter of $UNIT: $version not flattened, see $folder/$version.log"; finish FAIL; }
done

# Write the harness and the job
python3 scripts/enable_harness.py "$folder/gold.json" "$folder/gate.json" -o "$folder/harness.sv" \
  --ticks "$TICKS" ${HARNESS_OPTIONS:-} || finish FAIL
cat > "$folder/miter.sby" <<JOB
[options]
mode $MODE
depth $DEPTH

[engines]
smtbmc yices

[script]
read_rtlil gold.il
read_rtlil gate.il
read -formal harness.sv
prep -top harness

[files]
$folder/gold.il
$folder/gate.il
$folder/harness.sv
JOB

# Run the solver with a time limit
echo "enable miter of $UNIT: sby $MODE to depth $DEPTH, at most $SECONDS s, log in $folder/miter/logfile.txt"
(cd "$folder" && timeout --kill-after=30 "$SECONDS" sby -f miter.sby > sby.log 2>&1)
status=$?
grep -E 'Assert failed|failed assertion|summary: (engine|counterexample|failed)' "$folder/miter/logfile.txt" 2>/dev/null \
  | head -n 8 | sed 's/^/  /'
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  finish UNDECIDED
elif grep -q 'DONE (PASS' "$folder/miter/logfile.txt" 2>/dev/null; then
  finish pass
elif grep -q 'DONE (FAIL' "$folder/miter/logfile.txt" 2>/dev/null; then
  finish FAIL
else
  finish UNDECIDED
fi
