#!/bin/bash
# Equivalence of a level's final netlist with its RTL
#
# Environment: BLOCK, NETLIST, WORK, RTL_FILES, LIBERTY, REF_OPTIONS, THREADS,
# BUDGET. Only exit 0 of eqcheck passes. Any other exit (1 not equivalent,
# 2 no answer, 3 to 5 refused or not run), a missing file or a failed step
# fails, for example with NETLIST set to a copy from scripts/bad_netlist.py.

set -uo pipefail

closing() {
  echo "$1 passed, $2 failed"
  exit "$2"
}

stop() {
  echo "equivalence of $BLOCK: $1"
  closing 0 1
}

mkdir -p "$WORK/in"
work=$(realpath "$WORK")
rm -f "$work"/in/* "$work"/job.yaml "$work"/report.json "$work"/eqcheck.log "$work"/run.log

# Write the reference from the RTL, scan_out left out
echo "equivalence of $BLOCK: reference from ${RTL_FILES%% *} and $(($(wc -w <<< "$RTL_FILES") - 1)) more RTL files"
lib_options=$(for lib in $LIBERTY; do printf -- '--lib %s ' "$lib"; done)
TMPDIR=/tmp gatesyn ref --top "$BLOCK" $lib_options $REF_OPTIONS --remove-port scan_out \
  --findings "$work/ref.findings" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 \
  || stop "no reference, see $work/ref.log"
[ -s "$work/in/ref.v" ] && [ -f "$work/in/ref.v.boxes" ] || stop "no reference in $work/in"
echo "equivalence of $BLOCK: reference findings other than names:"
grep -vE '^(wire|memory|file|module) ' "$work/ref.findings" | sed 's/^/  /'

# Copy the candidate without scan_out
[ -s "$NETLIST" ] || stop "no netlist $NETLIST"
echo "equivalence of $BLOCK: candidate $NETLIST, sha256 $(sha256sum "$NETLIST" | cut -c1-16)"
python3 scripts/drop_ports.py "$NETLIST" "$work/in/net.v" --top "$BLOCK" --port scan_out \
  || stop "scan_out not taken off the candidate"

# Fill in the job
template=tools/eqcheck/$BLOCK.yaml
[ -f "$template" ] || stop "no job template $template"
liberty_list=$(sed 's/ \+/, /g' <<< "$(echo $LIBERTY)")
sed -e "s|@LIBERTY@|$liberty_list|" -e "s|@THREADS@|$THREADS|" -e "s|@BUDGET@|$BUDGET|" \
  "$template" > "$work/job.yaml"

# Run the check where its inputs lie one folder below
echo "equivalence of $BLOCK: eqcheck with $THREADS threads and $BUDGET s of wall time, log in $work/eqcheck.log"
start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
seconds=$(($(date +%s) - start))
grep -h 'Verdict' "$work/run.log" | sed 's/^.*\] //'
echo "equivalence of $BLOCK: eqcheck exit $status after $seconds s"

case $status in
  0) echo "equivalence of $BLOCK: equivalent"; closing 1 0 ;;
  1) stop "not equivalent" ;;
  2) stop "no answer within the budget" ;;
  *) stop "refused or not run" ;;
esac
