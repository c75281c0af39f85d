#!/bin/bash
# Register enables: each changed unit against release 1.2's RTL
#
# Environment: OLD_RTL (1.2's rtl folder), NEW_RTL, WORK, LIBERTY, THREADS,
# BUDGET, UNITS (a selection by name, or all). The reference is 1.2's RTL as
# written by gatesyn ref. eqcheck takes no word cells in the candidate, so the
# current RTL is lowered to Yosys's gate cells by scripts/lower_rtl.tcl. Only
# exit 0 of eqcheck passes; a difference (1), no answer (2) or a refusal fails.

set -uo pipefail

# One line a unit: name, top, reset ticks, job lines (';' between them), files
# A top ending in _qualified is the unit inside tests/enable/TOP.sv, which shows
# the data outputs only with their valids; tests/enable/TOP_1.2.sv, where it
# exists, wraps 1.2's ports. The mapper lane's rounding flops have no reset
# and follow the levels two edges later, hence three ticks there and in the
# units around it. The merge and the preamble builder load their unreset
# stages in reset, which the control rule reads as a reset pulse on their
# data, so it is off for those two; glitches are sign-off's concern.
# A top ending in _mission is the unit inside tests/enable/TOP.sv with the
# memory test idle and scan off (release 1.7), on 1.2's ports, against
# tests/enable/TOP_1.2.sv, which passes 1.2's unit through. The qualified
# wrappers of units with memory-test ports hold them idle the same way.
# A file under tests/ stands for both sides: the top registers read the
# revision ties' model there, which gives 1.2's mark on both.
# OLD_RTL carries release 1.8's mends of the TI writer and the register port,
# so those two are compared with 1.2 plus the mend. The port's answer_rst_n,
# new with its mend, is held in reset with the other two resets.
units=(
  "nfb_bank_ctrl|nfb_bank_ctrl_qualified|1||common/nfb_pkg.sv common/nfb_sram_512x32.sv slice/nfb_bank_ctrl.sv"
  "nfb_bank_map|nfb_bank_map_qualified|1||common/nfb_pkg.sv slice/nfb_bank_map.sv"
  "nfb_fi_write|nfb_fi_write|1||common/nfb_pkg.sv slice/nfb_bank_map.sv slice/nfb_fi_addr.sv slice/nfb_fi_write.sv"
  "nfb_intake|nfb_intake_qualified|1||common/nfb_pkg.sv slice/nfb_intake.sv"
  "nfb_lane_queue|nfb_lane_queue|1||common/nfb_pkg.sv slice/nfb_bank_walk.sv slice/nfb_lane_queue.sv"
  "nfb_mapper_lane|nfb_mapper_lane|3||common/nfb_pkg.sv slice/nfb_mapper_lane.sv"
  "nfb_slice_regs|nfb_slice_regs_mission|1|constants: {scan_en: 0}|common/nfb_pkg.sv common/nfb_clock_gate.sv slice/nfb_plp_table.sv slice/nfb_slice_regs.sv"
  "nfb_ti_read|nfb_ti_read|1||common/nfb_pkg.sv slice/nfb_bank_map.sv slice/nfb_ti_addr.sv slice/nfb_ti_read.sv"
  "nfb_ti_write|nfb_ti_write|1||common/nfb_pkg.sv slice/nfb_bank_map.sv slice/nfb_ti_addr.sv slice/nfb_ti_write.sv"
  "nfb_merge|nfb_merge_qualified|1|control_rule: off|common/nfb_pkg.sv top/nfb_merge.sv"
  "nfb_pilot_map|nfb_pilot_map_mission|1||common/nfb_pkg.sv common/nfb_sram_512x64.sv top/nfb_pilot_map.sv"
  "nfb_preamble|nfb_preamble_qualified|3|control_rule: off|common/nfb_pkg.sv common/nfb_sram_512x64.sv slice/nfb_mapper_lane.sv slice/nfb_mapper.sv top/nfb_preamble.sv"
  "nfb_reg_port|nfb_reg_port|1|clock: [reg_clk, clk];reset: {reg_rst_n: 0, rst_n: 0, answer_rst_n: 0};control_rule: off;constants: {scan_en: 0}|common/nfb_clock_gate.sv common/nfb_sync2.sv top/nfb_reg_port.sv"
  "nfb_scheduler|nfb_scheduler_qualified|1||common/nfb_pkg.sv top/nfb_scheduler.sv"
  "nfb_top_regs|nfb_top_regs_mission|1|constants: {scan_en: 0}|common/nfb_pkg.sv common/nfb_clock_gate.sv tests/enable/nfb_revision_mark.sv top/nfb_top_regs.sv"
)

selected=" ${UNITS:-} "
mkdir -p "$WORK"
work=$(realpath "$WORK")
lib_options=$(for lib in $LIBERTY; do printf -- '--lib %s ' "$lib"; done)
liberty_list=$(sed 's/ \+/, /g' <<< "$(echo $LIBERTY)")
results=()
passed=0
failed=0

for entry in "${units[@]}"; do
  IFS='|' read -r unit top ticks lines files <<< "$entry"
  [ -z "${UNITS:-}" ] || [[ "$selected" == *" $unit "* ]] || continue
  folder=$work/$unit
  rm -rf "$folder" && mkdir -p "$folder/in"
  old_files=$(for file in $files; do [[ $file == tests/* ]] && printf '%s ' "$file" || printf '%s/%s ' "$OLD_RTL" "$file"; done)
  new_files=$(for file in $files; do [[ $file == tests/* ]] && printf '%s ' "$file" || printf '%s/%s ' "$NEW_RTL" "$file"; done)
  old_wrapper=
  new_wrapper=
  if [[ $top == *_qualified || $top == *_mission ]]; then
    new_wrapper=tests/enable/$top.sv
    old_wrapper=$new_wrapper
    [ -f "tests/enable/${top}_1.2.sv" ] && old_wrapper=tests/enable/${top}_1.2.sv
  fi
  method="eqcheck, reset"
  [[ $top == *_qualified ]] && method="eqcheck, qualified"
  [[ $top == *_mission ]] && method="eqcheck, mission"
  start=$(date +%s)

  # Write 1.2 as the reference and lower the current RTL
  echo "enable equivalence of $unit: reference from 1.2, candidate from $NEW_RTL, top $top"
  status=5
  if ! TMPDIR=/tmp gatesyn ref --top "$top" $lib_options --findings "$folder/ref.findings" \
      -o "$folder/in/ref.v" $old_files $old_wrapper > "$folder/ref.log" 2>&1; then
    echo "enable equivalence of $unit: no reference, see $folder/ref.log"
  elif ! TOP=$top RTL_FILES="$new_files $new_wrapper" LIBERTY="$LIBERTY" OUTPUT=$folder/in/net.v \
      timeout 300 yosys -q -l "$folder/lower.log" -c scripts/lower_rtl.tcl > /dev/null 2>&1; then
    echo "enable equivalence of $unit: candidate not lowered, see $folder/lower.log"
  else

    # Fill in the job, the unit's own lines after the defaults
    {
      echo "input_paths:"
      echo "  - ['in/ref.v', 'in/ref.v.boxes']"
      echo "  - ['in/net.v', 'in/ref.v.boxes']"
      echo "verilog_design1_top: '$top'"
      echo "verilog_design2_top: '$top'"
      echo "liberty_files: [$liberty_list]"
      sed -e "s|@TICKS@|$ticks|" -e "s|@THREADS@|$THREADS|" -e "s|@BUDGET@|$BUDGET|" tools/eqcheck/enable.yaml
      tr ';' '\n' <<< "$lines"
    } | awk -F': ' 'NF { keys[NR] = $1; text[NR] = $0 } END { for (i = 1; i <= NR; i++) if (i in keys) last[keys[i]] = i;
        for (i = 1; i <= NR; i++) if (i in keys && last[keys[i]] == i) print text[i] }' > "$folder/job.yaml"
    (cd "$folder" && timeout $((BUDGET + 120)) eqcheck --config job.yaml > run.log 2>&1)
    status=$?
    grep -h 'Verdict' "$folder/run.log" | sed 's/^.*\] /  /' | cut -c1-200
  fi
  seconds=$(($(date +%s) - start))

  case $status in
    0) result=pass; extent="proved from reset, $ticks tick(s)"; passed=$((passed + 1)) ;;
    1) result=FAIL; extent="difference, see $unit/diff.vcd"; failed=$((failed + 1)) ;;
    2|124|137) result=UNDECIDED; extent="no answer in $BUDGET s"; failed=$((failed + 1)) ;;
    *) result=FAIL; extent="refused or not run (exit $status)"; failed=$((failed + 1)) ;;
  esac
  echo "enable equivalence of $unit: $result after $seconds s"
  results+=("$(printf '%-16s %-18s %-40s %-9s %5s s' "$unit" "$method" "$extent" "$result" "$seconds")")
done

echo
printf '%-16s %-18s %-40s %-9s %7s\n' unit method extent result time
for line in "${results[@]}"; do echo "$line"; done
echo
echo "units in $work"
[ $((passed + failed)) -gt 0 ] || failed=1
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
