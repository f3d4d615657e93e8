#!/bin/bash
# Runs a testbench in the four-state simulator with the kit's cell and SRAM models, without
# specify blocks, so that netlists and RTL with kit cells run from X with zero delay.
# usage: tools/simulate.sh LOG TOP FILES... [+PLUSARGS]
set -uo pipefail
log=$1
top=$2
shift 2
cells=${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
        "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for size in 1P_512x64 2P_512x16 2P_256x32 2P_512x32; do
    models+=("$srams/RM_IHPSG13_${size}_c2_bm_bist.v")
done
for model in "${models[@]}"; do
    [ -f "$model" ] || { echo "simulator: no model $model" > "$log"; exit 2; }
done

mkdir -p "$(dirname "$log")"
echo "poppy sim --top $top -nospecify --threads ${SIM_THREADS:-4} ${models[*]} $*" > "$log.cmd"
taskset -c "${CPUS:-0-7}" poppy sim --top "$top" -nospecify --threads "${SIM_THREADS:-4}" "${models[@]}" "$@" > "$log" 2>&1
