#!/bin/sh
# generic synthesis of the front-end units: latch check and a rough cell count in the slow library
cd "$(dirname "$0")/../.."
out=build/unit_front/synth
lib=/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p $out

# the event buffer macro stays a black box
{ echo '(* blackbox *)'; sed -n '/^module sram_2p_512x32/,/^);/p' rtl/sram_2p_512x32.sv; echo 'endmodule'; } > $out/sram_box.sv

status=0
for top in smp_in rot_lane evt_merge evt_fifo; do
  files="rtl/$top.sv"
  [ $top = evt_fifo ] && files="rtl/evt_fifo.sv rtl/sync_2ff.sv $out/sram_box.sv"
  if TMPDIR=/tmp yosys -q -l $out/$top.log -p "
      read_liberty -lib $lib
      read_slang $files --top $top
      synth -top $top -flatten
      select -assert-none t:\$dlatch t:\$_DLATCH_*
      dfflibmap -liberty $lib
      abc -liberty $lib
      opt_clean
      tee -q -o $out/$top.stat stat -liberty $lib
      check -assert" > /dev/null 2>&1; then
    cells=$(awk '/cells$/ {print $1}' $out/$top.stat)
    flops=$(awk '/sg13g2_(s?df|dl)/ {sum += $1} END {print sum + 0}' $out/$top.stat)
    echo "$top: $cells cells, $flops flip-flops, no latch"
  else
    echo "$top: failed, see $out/$top.log"
    status=1
  fi
done
exit $status
