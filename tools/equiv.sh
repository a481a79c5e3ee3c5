#!/usr/bin/env bash
# ============================================================================
# equiv.sh  Equivalence of the last flow netlist with the RTL
# ============================================================================

set -euo pipefail

netlist=$1
work=$2
budget_s=${EQUIV_BUDGET_S:-1800}
threads=${EQUIV_THREADS:-4}

if [[ ! -s $netlist ]]; then
  echo "FAIL  check-equiv: no netlist $netlist"
  exit 1
fi

# eqcheck refuses symbolic links in its paths and inputs in its own folder,
# so it runs in the real folder with the inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cell_lib=$(realpath "$CELL_LIB_SLOW")
sram_lib=$(realpath "$SRAM_LIB_SLOW")

# ----------------------------------------------------------------------------
# Reference and netlist without the scan outputs
# ----------------------------------------------------------------------------

gatesyn ref --top "$TOP" -G "N_TAPS=$N_TAPS" --lib "$cell_lib" --lib "$sram_lib" \
  --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $RTL > "$work/ref.log" 2>&1 \
  || { tail -n 5 "$work/ref.log"; echo "FAIL  check-equiv: reference not written"; exit 1; }

python3 scripts/remove_ports.py "$netlist" "$work/in/net.v" --ports scan_out \
  || { echo "FAIL  check-equiv: scan outputs not removed from $netlist"; exit 1; }

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: ['$cell_lib', '$sram_lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
budget_wall_s: $budget_s
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# A stale netlist whose registers no longer pair with the RTL's can end as
# no answer (exit 2) rather than as a difference, so only exit 0 passes.
start=$(date +%s)
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
grep -m 1 -o 'Verdict: .*' "$work/run.log" | cut -c 1-200 | sed 's/^/  /' || true

case $status in
  0) echo "PASS  check-equiv: $netlist equal to the RTL in $seconds s"; exit 0 ;;
  1) echo "FAIL  check-equiv: $netlist differs from the RTL ($seconds s), see $work/run.log" ;;
  2) echo "FAIL  check-equiv: no answer within $budget_s s ($seconds s), see $work/run.log" ;;
  *) echo "FAIL  check-equiv: eqcheck exit $status ($seconds s), see $work/run.log" ;;
esac
exit 1
