#!/usr/bin/env bash
set -euo pipefail

# Words: output folder, golden netlist, candidate netlist. Both come from the
# synthesis script, which keeps every register under its RTL name, so the
# check pairs the registers by name and compares each one's next state. A
# library clock gate in either netlist may stand for the enable of its flops.
out=$(realpath -m "$1")
golden=$(realpath "$2")
candidate=$(realpath "$3")
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM

libs=()
for vt in LVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
               OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
               SEQ_${vt}_SS_nldm_220123.lib; do
    libs+=("$nldm/asap7sc7p5t_$group")
  done
done
libs+=("$nldm/fakeram_256x128.lib")

# eqcheck refuses inputs in its working folder and paths through links.
rm -rf "$out"
mkdir -p "$out/in"
cp "$golden" "$out/in/golden.v"
cp "$candidate" "$out/in/candidate.v"

lib_list=$(printf "'%s', " "${libs[@]}")
# Scan is compared in functional mode, with scan_en held low.
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/golden.v']
  - ['in/candidate.v']
verilog_design1_top: 'bittern_mc'
verilog_design2_top: 'bittern_mc'
liberty_files: [${lib_list%, }]
registers: paired
clock_gates: as_enables
golden_x: free
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']
threads: ${EQCHECK_THREADS:-4}
budget_wall_s: ${EQCHECK_WALL:-1800}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -3 run.log
if [ "$status" -ne 0 ]; then
  echo "eqcheck: the candidate is not proved equal to the golden register by register (exit $status)"
fi
exit "$status"
