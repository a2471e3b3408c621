#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# eqcheck_pair.sh : placed bank pair against its RTL
# -----------------------------------------------------------------------------
# tools/eqcheck_pair.sh BUILD_DIR NETLIST SOURCES..
set -euo pipefail

build=$1
netlist=$2
shift 2
threads=${FLOW_THREADS:-8}

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$build")/eqcheck
rm -rf "$work"
mkdir -p "$work/in"
libs=$FLOW_HOME/platforms/asap7/lib/NLDM

lib_files=()
for flavour in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    for lib in "$libs"/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*; do
      lib_files+=("$lib")
    done
  done
done
lib_files+=("$libs/fakeram_256x64.lib" "$libs/fakeram7_64x28.lib")

# Reference: the RTL as word-level cells, memories as boxes, without the
# scan outputs that only the layout drives
lib_args=()
for lib in "${lib_files[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top ilex_bank_pair "${lib_args[@]}" \
  --blackbox fakeram_256x64 --blackbox fakeram7_64x28 \
  --remove-port scan_out --findings "$work/in/ref.found" \
  -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 || { tail -30 "$work/ref.log"; exit 1; }

# Candidate: the placed netlist with scan_out made an inner wire
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"\bscan_out\s*,\s*", "", text, count=1)
text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
text = re.sub(r"\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PY

if [ -d "$build/synth/stages" ]; then
  cp -r "$build/synth/stages" "$work/in/stages"
fi

quoted_libs=$(printf "'%s', " "${lib_files[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'ilex_bank_pair'
verilog_design2_top: 'ilex_bank_pair'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml
