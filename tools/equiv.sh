#!/bin/bash
# Proves a placed netlist equal to the RTL of its level, in functional mode.
# usage: tools/equiv.sh LEVEL NETLIST FOLDER
set -euo pipefail
level=$1
netlist=$2
folder=$3
root=$(pwd)
platform=${FLOW_HOME}/platforms/ihp-sg13g2
sram_dir=${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram

mapfile -t files < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" designs/$level.json)
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for lib in "$sram_dir"/lib/*_slow_1p08V_125C.lib; do
    case $lib in
        *2P_256x32*|*2P_512x32*|*1P_512x64*|*2P_512x16*) libs+=("$lib") ;;
    esac
done
boxes=()
if [ "$level" = ddc_top ]; then
    libs+=("$root/build/ddc_chan/views/ddc_chan_slow.lib")
    boxes=(--blackbox ddc_chan)
fi

# the checker refuses paths through links and inputs in its own folder
rm -rf "$folder"
mkdir -p "$folder"
work=$(realpath "$folder")
mkdir -p "$work/ref" "$work/net"

# the reference without the scan outputs, which only the netlist drives
gatesyn ref --top "$level" $(printf -- '--lib %s ' "${libs[@]}") "${boxes[@]}" --remove-port scan_out \
    --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" "${files[@]}" > "$work/ref.log" 2>&1

# a copy of the netlist with the scan outputs made internal wires
python3 - "$netlist" "$work/net/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(\bmodule\s+\w+\s*\()([^;]*?)\)\s*;", lambda m: m[1] + re.sub(r",?\s*\bscan_out\b", "", m[2]) + ");", text, count=1, flags=re.S)
text = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", lambda m: f"wire {m[1] or ''}scan_out;", text)
open(sys.argv[2], "w").write(text)
PY

dont_care=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/ref/findings.txt"; then
    dont_care=dont_care
fi
clocks=clk,ring_clk
[ "$level" = ddc_top ] && clocks=clk,ring_clk,up_clk
lib_list=$(printf "'%s', " "${libs[@]}")
hints=""
if [ -d "$root/build/$level/stages" ]; then
    cp -r "$root/build/$level/stages" "$work/stages"
    hints="hints: ['stages']"
fi
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $dont_care
coarse_cells: true
clock: [${clocks}]
control_rule: off
constants: {scan_en: 0}
budget_wall_s: 1500
threads: ${THREADS:-8}
report_json: 'report.json'
$hints
YAML

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -3 eqcheck.log
exit $status
