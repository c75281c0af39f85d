#!/bin/bash
# Register enables of nfb_slice: reader proofs and the partition's own logic
#
# Environment: OLD_RTL (1.2's rtl folder), NEW_RTL, WORK, LIBERTY, THREADS,
# BUDGET, STEPS (a selection by name, or all). Each step is one eqcheck job in
# mode reset. The golden is written by gatesyn ref, the candidate is lowered to
# Yosys's gate cells by scripts/lower_rtl.tcl, with the same modules boxed in
# both. Only exit 0 passes; a difference (1), no answer (2), a time-out or a
# refusal fails the step.

set -uo pipefail

# One line a step: name, golden top, candidate top, reset ticks, job lines
# (';' between them), golden files, candidate files, boxed modules. A file
# under old/ is read from OLD_RTL, under new/ from NEW_RTL, and others from
# the work tree.
#
# The reader steps compare a current unit with itself under a mask, so they
# show which inputs it ignores: the writer's in_cell without in_valid, and each
# bank's capture outside the two edges after the unit's own request of that
# bank. The shell step shows that the slice memory's shell, with its box
# filled by the units as the slice memory connects them, acts as the slice
# memory. The slice step compares 1.2's partition top with the current one.
# The writer, read stream, frequency interleaver and banks form one box
# (tests/enable/nfb_slice_mem_box.sv inside nfb_slice_mem_boxed.sv), the
# register block is another, and both versions carry the current lane queue
# and mapper lanes. It runs with race: hold, so that no clear sees the edge at
# which it ends. Under race: free the checker may let settle see the edge
# that releases the core reset while the mapper lanes' set flops do not, and
# then finds cell_iq[0] different; with settle held for two edges the same
# job passes. The core reset's recovery and removal checks rule that split
# out.
slice_common="common/nfb_pkg.sv common/nfb_reset_sync.sv common/nfb_clock_gate.sv slice/nfb_plp_table.sv
  slice/nfb_slice_regs.sv slice/nfb_intake.sv slice/nfb_packetizer.sv slice/nfb_mapper.sv"
slice_files() {
  for file in $slice_common slice/nfb_slice.sv; do printf '%s/%s ' "$1" "$file"; done
  printf 'new/slice/nfb_mapper_lane.sv new/slice/nfb_bank_walk.sv new/slice/nfb_lane_queue.sv tests/enable/nfb_slice_mem_boxed.sv tests/enable/nfb_slice_mem_box.sv'
}
mem_files="new/common/nfb_pkg.sv new/common/nfb_sram_512x32.sv new/slice/nfb_bank_map.sv new/slice/nfb_ti_addr.sv
  new/slice/nfb_fi_addr.sv new/slice/nfb_bank_walk.sv new/slice/nfb_ti_write.sv new/slice/nfb_ti_read.sv
  new/slice/nfb_fi_write.sv new/slice/nfb_bank_ctrl.sv new/slice/nfb_lane_queue.sv"
mem_files=$(echo $mem_files)
steps=(
  "ti_write_cell|nfb_ti_write|nfb_ti_write_masked|1||new/common/nfb_pkg.sv new/slice/nfb_bank_map.sv new/slice/nfb_ti_addr.sv new/slice/nfb_ti_write.sv|@golden tests/enable/nfb_ti_write_masked.sv|"
  "ti_read_capture|nfb_ti_read|nfb_ti_read_masked|1||new/common/nfb_pkg.sv new/slice/nfb_bank_map.sv new/slice/nfb_ti_addr.sv new/slice/nfb_ti_read.sv|@golden tests/enable/nfb_ti_read_masked.sv|"
  "lane_queue_capture|nfb_lane_queue|nfb_lane_queue_masked|1||new/common/nfb_pkg.sv new/slice/nfb_bank_walk.sv new/slice/nfb_lane_queue.sv|@golden tests/enable/nfb_lane_queue_masked.sv|"
  "slice_mem_shell|nfb_slice_mem|nfb_slice_mem|1|constants: {scan_en: 0}|$mem_files new/slice/nfb_slice_mem.sv|$mem_files tests/enable/nfb_slice_mem_boxed.sv tests/enable/nfb_slice_mem_box_units.sv|"
  "nfb_slice|nfb_slice|nfb_slice|4|constants: {scan_en: 0, scan_mode: 0};race: hold|$(slice_files old)|$(slice_files new)|nfb_slice_mem_box nfb_slice_regs"
)

resolve() {
  for file in $1; do
    case $file in
      old/*) printf '%s/%s ' "$OLD_RTL" "${file#old/}" ;;
      new/*) printf '%s/%s ' "$NEW_RTL" "${file#new/}" ;;
      *) printf '%s ' "$file" ;;
    esac
  done
}

selected=" ${STEPS:-} "
mkdir -p "$WORK"
work=$(realpath "$WORK")
lib_options=$(for lib in $LIBERTY; do printf -- '--lib %s ' "$lib"; done)
liberty_list=$(sed 's/ \+/, /g' <<< "$(echo $LIBERTY)")
results=()
passed=0
failed=0

for entry in "${steps[@]}"; do
  IFS='|' read -r step golden_top candidate_top ticks lines golden_files candidate_files boxes <<< "$entry"
  [ -z "${STEPS:-}" ] || [[ "$selected" == *" $step "* ]] || continue
  candidate_files=${candidate_files/@golden/$golden_files}
  folder=$work/$step
  rm -rf "$folder" && mkdir -p "$folder/in"
  box_options=$(for module in $boxes; do printf -- '--blackbox %s ' "$module"; done)
  start=$(date +%s)

  # Write the golden and lower the candidate, the same modules boxed
  echo "enable slice step $step: golden $golden_top, candidate $candidate_top${boxes:+, boxes $boxes}"
  status=5
  if ! TMPDIR=/tmp gatesyn ref --top "$golden_top" $lib_options $box_options --findings "$folder/ref.findings" \
      -o "$folder/in/ref.v" $(resolve "$golden_files") > "$folder/ref.log" 2>&1; then
    echo "enable slice step $step: no golden, see $folder/ref.log"
  elif ! TOP=$candidate_top RTL_FILES="$(resolve "$candidate_files")" BOXES="$boxes" LIBERTY="$LIBERTY" \
      OUTPUT=$folder/in/net.v timeout 300 yosys -q -l "$folder/lower.log" -c scripts/lower_rtl.tcl > /dev/null 2>&1; then
    echo "enable slice step $step: candidate not lowered, see $folder/lower.log"
  else

    # Fill in the job, the step's own lines after the defaults
    {
      echo "input_paths:"
      echo "  - ['in/ref.v', 'in/ref.v.boxes']"
      echo "  - ['in/net.v', 'in/ref.v.boxes']"
      echo "verilog_design1_top: '$golden_top'"
      echo "verilog_design2_top: '$candidate_top'"
      echo "liberty_files: [$liberty_list]"
      sed -e "s|@TICKS@|$ticks|" -e "s|@THREADS@|$THREADS|" -e "s|@BUDGET@|$BUDGET|" tools/eqcheck/enable.yaml
      tr ';' '\n' <<< "$lines"
    } | awk -F': ' 'NF { keys[NR] = $1; text[NR] = $0 } END { for (i = 1; i <= NR; i++) if (i in keys) last[keys[i]] = i;
        for (i = 1; i <= NR; i++) if (i in keys && last[keys[i]] == i) print text[i] }' > "$folder/job.yaml"
    (cd "$folder" && timeout $((BUDGET + 120)) eqcheck --config job.yaml > run.log 2>&1)
    status=$?
    grep -h 'Verdict' "$folder/run.log" | sed 's/^.*\[eqcheck\] /  /' | cut -c1-240
    grep -h -m 4 'Found difference' "$folder/run.log" | sed 's/^.*\[eqcheck\] /  /'
  fi
  seconds=$(($(date +%s) - start))

  case $status in
    0) result=pass; extent="proved from reset, $ticks tick(s)"; passed=$((passed + 1)) ;;
    1) result=FAIL; extent="difference, see $step/diff.vcd"; failed=$((failed + 1)) ;;
    2|124|137) result=UNDECIDED; extent="no answer in $BUDGET s"; failed=$((failed + 1)) ;;
    *) result=FAIL; extent="refused or not run (exit $status)"; failed=$((failed + 1)) ;;
  esac
  echo "enable slice step $step: $result after $seconds s"
  results+=("$(printf '%-20s %-40s %-9s %5s s' "$step" "$extent" "$result" "$seconds")")
done

echo
printf '%-20s %-40s %-9s %7s\n' step extent result time
for line in "${results[@]}"; do echo "$line"; done
echo
echo "steps in $work"
[ $((passed + failed)) -gt 0 ] || failed=1
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
