#!/bin/sh
# unit benches of the sample input, rotation and event units
set -e
cd "$(dirname "$0")/../.."
out=build/unit_front
mkdir -p $out
flags="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style"

python3 tests/unit/rot_lane_ref.py 20000 $out/rot_lane 7
verilator $flags --top-module rot_lane_tb --Mdir $out/rot_lane_obj -o rot_lane_tb \
  tests/unit/rot_lane_tb.sv rtl/rot_lane.sv
verilator $flags --top-module evt_merge_tb --Mdir $out/evt_merge_obj -o evt_merge_tb \
  tests/unit/evt_merge_tb.sv rtl/evt_merge.sv
verilator $flags --top-module evt_fifo_tb --Mdir $out/evt_fifo_obj -o evt_fifo_tb \
  tests/unit/evt_fifo_tb.sv tests/unit/sync_2ff_stub.sv tests/unit/sram_2p_512x32_stub.sv rtl/evt_fifo.sv

status=0
for bench in rot_lane evt_merge evt_fifo; do
  for seed in 1 2 3; do
    $out/${bench}_obj/${bench}_tb +verilator+seed+$seed > $out/$bench.$seed.log 2>&1 || true
    result=$(grep -E "^BENCH (PASS|FAIL)" $out/$bench.$seed.log | tail -1)
    echo "$bench seed $seed: $(grep -E "^$bench:" $out/$bench.$seed.log | tail -1) ${result:-no result}"
    [ "$result" = "BENCH PASS" ] || status=1
  done
done
exit $status
