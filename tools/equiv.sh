#!/bin/bash
set -euo pipefail

netlist=$(realpath "$1")
hints=$(realpath "$2")
mkdir -p "$3"
work=$(realpath "$3")
shift 3
rtl=()
for file in "$@"; do
  rtl+=("$(realpath "$file")")
done
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-1800}
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}

# LIBRARIES
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT RVT; do
  for group in INVBUF SIMPLE AO OA; do
    libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz | head -1)")
  done
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
# The bank view is in ns and pF, so it goes last and leaves the cells' units in force
libs+=("$lib_dir/fakeram7_256x32.lib")

physical=()
for vt in L SL R; do
  for cell in TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
    physical+=("${cell}_ASAP7_75t_$vt")
  done
done

# REFERENCE
# The RTL ties scan_out low and the layout drives the chains, so scan_out comes off both sides.
# eqcheck refuses a path through a link and inputs in its own folder: it runs in the real folder, inputs one below.
rm -rf "$work/in"
mkdir -p "$work/in"
"$gatesyn" ref --top txd --threads "$threads" $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}"

# NETLIST WITHOUT SCAN OUTPUTS
python3 "$(dirname "$(realpath "$0")")/strip_scan_out.py" "$netlist" "$work/in/net.v"

# JOB
join() {
  local IFS=,
  echo "$*"
}
quoted=$(printf "'%s' " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: txd
verilog_design2_top: txd
liberty_files: [$(join $quoted)]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, ring_clk]
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
ignored_cells: [$(join "${physical[@]}")]
hints: ['$hints']
threads: $threads
report_json: report.json
log_file: equiv.log
budget_wall_s: $budget
EOF

cd "$work"
exec "$eqcheck" --config job.yaml
