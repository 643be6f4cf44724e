#!/bin/bash
# Equivalence of two gate netlists of txd, register by register: equiv_netlists.sh GOLDEN CANDIDATE WORK
# EQUIV_HINTS names folders of synthesis stages that guide the search, and EQUIV_CLOCK_GATES=as_enables lets a
# library clock gate stand for an enable, for a candidate that opens a gate at its test enable
# Exit 0 only when eqcheck finds them equivalent; 1 for a difference, 2 for no answer, 4 for a refused input.
set -euo pipefail
golden=$(realpath "$1")
candidate=$(realpath "$2")
mkdir -p "$3"
work=$(realpath "$3")
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-1800}
eqcheck=${EQCHECK:-eqcheck}

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT RVT; do
  for group in INVBUF SIMPLE AO OA; do
    libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz | head -1)")
  done
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram7_256x32.lib")
physical=()
for vt in L SL R; do
  for cell in TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
    physical+=("${cell}_ASAP7_75t_$vt")
  done
done

here=$(dirname "$(realpath "$0")")
rm -rf "$work/in"
mkdir -p "$work/in"
python3 "$here/strip_scan_out.py" "$golden" "$work/in/golden.v"
python3 "$here/strip_scan_out.py" "$candidate" "$work/in/candidate.v"

join() {
  local IFS=,
  echo "$*"
}
quoted=$(printf "'%s' " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: txd
verilog_design2_top: txd
liberty_files: [$(join $quoted)]
registers: paired
$(if [ -n "${EQUIV_CLOCK_GATES:-}" ]; then echo "clock_gates: $EQUIV_CLOCK_GATES"; fi)
$(if [ -n "${EQUIV_HINTS:-}" ]; then printf "hints: [%s]\n" "$(for hint in $EQUIV_HINTS; do printf "'%s', " "$(realpath "$hint")"; done | sed 's/, $//')"; fi)
clock: [clk, ring_clk]
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
ignored_cells: [$(join "${physical[@]}")]
threads: $threads
report_json: report.json
log_file: equiv.log
budget_wall_s: $budget
JOB
sed -i '/^$/d' "$work/job.yaml"
cd "$work"
exec "$eqcheck" --config job.yaml
