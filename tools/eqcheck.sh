#!/usr/bin/env bash
set -euo pipefail

# Words: output folder, netlist, synthesis stages, and then either the RTL
# files or --netlist and a golden netlist. A golden netlist is the step of a
# proof in two steps, where the netlist is proved equal to a synthesized
# netlist that a run of its own proves equal to the RTL.
out=$(realpath -m "$1")
netlist=$(realpath "$2")
synth_stages=$(realpath -m "$3")
shift 3
golden_netlist=""
if [ "${1:-}" = "--netlist" ]; then
  golden_netlist=$(realpath "$2")
  shift 2
fi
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

# eqcheck refuses inputs in its working folder and paths through links, so
# the inputs go one folder down in the real build folder.
rm -rf "$out"
mkdir -p "$out/in"
lib_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done
folders=()
for folder in $(for source in "$@"; do dirname "$source"; done | sort -u); do folders+=(-y "$folder"); done

if [ -z "$golden_netlist" ]; then
  gatesyn ref --top bittern_mc "${lib_words[@]}" --remove-port scan_out \
    --findings "$out/in/findings.txt" -o "$out/in/ref.v" "${folders[@]}" "$@" > "$out/ref.log" 2>&1 \
    || { tail -20 "$out/ref.log"; exit 1; }
fi

# The copies of the netlists keep scan_out as an inner wire.
strip_scan_out() {
  python3 - "$1" "$2" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
head = re.search(r"module\s+bittern_mc\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in head.group(1).split(",") if port.strip() != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text, count = re.subn(r"\boutput\s+(\[16:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("eqcheck.sh: no declaration of scan_out in the netlist")
open(sys.argv[2], "w").write(text)
EOF
}

strip_scan_out "$netlist" "$out/in/net.v"
golden_paths="['in/ref.v', 'in/ref.v.boxes']"
candidate_paths="['in/net.v', 'in/ref.v.boxes']"
if [ -n "$golden_netlist" ]; then
  strip_scan_out "$golden_netlist" "$out/in/golden.v"
  golden_paths="['in/golden.v']"
  candidate_paths="['in/net.v']"
fi

hints=""
if [ -z "$golden_netlist" ] && [ -d "$synth_stages" ]; then
  cp -r "$synth_stages" "$out/in/stages"
  hints="hints: ['in/stages']"
fi

# Where the RTL can read past the end of a vector or leaves a net undriven,
# the reference holds an x, and the netlist may give any value there.
golden_x=free
if [ -z "$golden_netlist" ] && grep -Eq '^(x|undriven|full_case|parallel_case) ' "$out/in/findings.txt"; then
  golden_x=dont_care
fi

lib_list=$(printf "'%s', " "${libs[@]}")
# Scan is compared in functional mode, with scan_en held low.
cat > "$out/job.yaml" <<EOF
input_paths:
  - $golden_paths
  - $candidate_paths
verilog_design1_top: 'bittern_mc'
verilog_design2_top: 'bittern_mc'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']
threads: ${EQCHECK_THREADS:-4}
budget_wall_s: ${EQCHECK_WALL:-1800}
report_json: 'report.json'
log_file: 'eqcheck.log'
$hints
EOF

cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "eqcheck: the netlist is not proved equal to the RTL (exit $status)"
fi
exit "$status"
