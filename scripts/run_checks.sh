#!/usr/bin/env bash
# Project checks, as CI runs them

set -u
cd "$(dirname "$0")/.."
out=build/checks
mkdir -p "$out"

# One line a check: name, then the command
checks=(
  "model|python3 -m pytest -q model"
  "bench_nfb_slice|signoff run signoff/nfb_slice.toml --only lock,design,bench,coverage,mutants --out $out/signoff-nfb_slice"
  "bench_nfb_top|signoff run signoff/nfb_top.toml --only lock,design,bench,coverage,mutants --out $out/signoff-nfb_top"
  "xcheck|make xcheck"
  "flow_nfb_slice|make drt BLOCK=nfb_slice"
  "gate_nfb_slice|python3 scripts/check_flow.py nfb_slice build/nfb_slice/drt.summary signoff/pending"
  "early_nfb_slice|signoff run signoff/nfb_slice.toml --early build/nfb_slice/place.def --out $out/early-nfb_slice"
  "floorplan_nfb_slice|make check-floorplan BLOCK=nfb_slice STAGE=place"
  "views_nfb_slice|make finish abstract BLOCK=nfb_slice"
  "spares_nfb_slice|make check-spares BLOCK=nfb_slice STAGE=finish"
  "area_nfb_slice|make area-breakdown BLOCK=nfb_slice STAGE=finish"
  "equivalence_nfb_slice|make equivalence BLOCK=nfb_slice"
  "scan_nfb_slice|make scan-shift BLOCK=nfb_slice"
  "flow_nfb_top|make drt BLOCK=nfb_top"
  "gate_nfb_top|python3 scripts/check_flow.py nfb_top build/nfb_top/drt.summary signoff/pending"
  "early_nfb_top|signoff run signoff/nfb_top.toml --early build/nfb_top/place.def --out $out/early-nfb_top"
  "floorplan_nfb_top|make check-floorplan BLOCK=nfb_top STAGE=place"
  "views_nfb_top|make finish BLOCK=nfb_top"
  "spares_nfb_top|make check-spares BLOCK=nfb_top STAGE=finish"
  "area_nfb_top|make area-breakdown BLOCK=nfb_top STAGE=finish"
  "equivalence_nfb_top|make equivalence BLOCK=nfb_top"
  "scan_nfb_top|make scan-shift BLOCK=nfb_top"
  "bench_nfb_top_nw|signoff run signoff/nfb_top_nw.toml --only lock,design --out $out/signoff-nfb_top_nw"
  "flow_nfb_top_nw|make drt BLOCK=nfb_top_nw"
  "gate_nfb_top_nw|python3 scripts/check_flow.py nfb_top_nw build/nfb_top_nw/drt.summary signoff/pending"
  "early_nfb_top_nw|signoff run signoff/nfb_top_nw.toml --early build/nfb_top_nw/place.def --out $out/early-nfb_top_nw"
  "floorplan_nfb_top_nw|make check-floorplan BLOCK=nfb_top_nw STAGE=place"
  "floorplan_faults_nfb_top_nw|make floorplan-faults BLOCK=nfb_top_nw STAGE=place"
  "crossings_nfb_top_nw|make check-crossings BLOCK=nfb_top_nw STAGE=drt"
  "crossings_bad_input|TRIAL_WAYPOINTS='u_slice0 {{u_slice3 u_slice2} 1400.0 2600.0} u_slice3 {{u_slice2} 1400.0 2600.0}' make place BLOCK=nfb_top_nw BUILD=build/nfb_top_nw_trial && ! make route-trial BLOCK=nfb_top_nw BUILD=build/nfb_top_nw_trial TRIAL_DETAILED=0 > $out/crossings_trial.txt; cat $out/crossings_trial.txt; grep -q 'u_slice2 *FAIL' $out/crossings_trial.txt"
  "views_nfb_top_nw|make finish BLOCK=nfb_top_nw"
  "spares_nfb_top_nw|make check-spares BLOCK=nfb_top_nw STAGE=finish"
  "area_nfb_top_nw|make area-breakdown BLOCK=nfb_top_nw STAGE=finish"
  "equivalence_nfb_top_nw|make equivalence BLOCK=nfb_top_nw"
  "scan_nfb_top_nw|make scan-shift BLOCK=nfb_top_nw"
  "directed|make directed"
  "directed_defects|make directed-defects"
  "directed_mutants|make directed-mutants"
  "directed_netlist_nfb_top|make directed-netlist BLOCK=nfb_top"
  "directed_netlist_nfb_top_nw|make directed-netlist BLOCK=nfb_top_nw"
  "directed_stall_fault|make directed-stall-fault"
  "directed_mbist_netlist_nfb_top|make directed-mbist-netlist BLOCK=nfb_top"
  "directed_mbist_netlist_nfb_top_nw|make directed-mbist-netlist BLOCK=nfb_top_nw"
  "directed_mbist_fault|make directed-mbist-fault"
  "budget_view_bad_input|python3 scripts/budget_view.py build/nfb_slice/abstract/nfb_slice_slow.lib --mean build/nfb_top/budget/nfb_slice_slow.mean --partition-sdc constraints/nfb_top.sdc --top-sdc constraints/nfb_top.sdc --outputs late -o $out/bad_budget.lib --report $out/bad_budget.txt 2>&1 | grep 'values of budget_inside' && ! python3 scripts/budget_view.py build/nfb_slice/abstract/nfb_slice_slow.lib --mean build/nfb_top/budget/nfb_slice_slow.mean --partition-sdc constraints/nfb_top.sdc --top-sdc constraints/nfb_top.sdc --outputs late -o $out/bad_budget.lib --report $out/bad_budget.txt"
  "budget_margins_bad_input|python3 scripts/budget_margins.py bad=tests/budget/truncated_budgets.txt -o $out/bad_margins.rst 2>&1 | grep 'no reset table' && ! python3 scripts/budget_margins.py bad=tests/budget/truncated_budgets.txt -o $out/bad_margins.rst"
  "port_compare|make port-compare"
  "port_compare_fault|make port-compare-fault"
  "preamble_equivalence|make preamble-equivalence"
  "preamble_equivalence_fault|make preamble-equivalence-fault"
  "sram_counts|make sram-counts"
  "docs|python3 scripts/check_docs.py"
  "docs_bad_input|python3 scripts/check_docs.py tests/docs/broken_table.rst | grep 'Malformed table' && ! python3 scripts/check_docs.py tests/docs/broken_table.rst"
  "machine_paths|python3 scripts/check_paths.py"
  "machine_paths_bad_input|python3 scripts/check_paths.py tests/paths/machine_paths.txt | grep -F 'machine_paths.txt:4:' && ! python3 scripts/check_paths.py tests/paths/machine_paths.txt"
)

# Run a selection by name, or all
selected=("$@")
passed=0
failed=0
failed_names=()
for entry in "${checks[@]}"; do
  name=${entry%%|*}
  command=${entry#*|}
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " == *" $name "* ]]; then
    continue
  fi
  echo "check $name: $command"
  start=$(date +%s)
  if bash -c "$command" > "$out/$name.log" 2>&1; then
    status=PASS
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
    failed_names+=("$name")
    tail -n 15 "$out/$name.log" | sed 's/^/    /'
  fi
  echo "$status $name ($(( $(date +%s) - start )) s, log $out/$name.log)"
done

if [ $failed -gt 0 ]; then
  echo "failed: ${failed_names[*]}"
fi
echo "checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
