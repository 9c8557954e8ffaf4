#!/usr/bin/env bash
# ============================================================================
# synth.sh : cell counts of the control units at the slow corner
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit/control/synth"
lib="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
sram="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
mkdir -p "$build"

common=(rtl/serang_pkg.sv rtl/clock_gate.sv rtl/load_bank.sv)
declare -A files=(
  [sequencer]="rtl/read_scheduler.sv rtl/nbr_arbiter.sv rtl/record_builder.sv rtl/sram_256x32.sv rtl/sequencer.sv"
  [axi_slave]="rtl/axi_regs.sv rtl/axi_slave.sv"
  [handoff_port]="rtl/handoff_port.sv"
  [soft_port]="rtl/soft_port.sv"
  [fn_port]="rtl/fn_port.sv"
)

for top in sequencer axi_slave handoff_port soft_port fn_port; do
  cat > "$build/$top.ys" <<YS
read_liberty -lib $lib
read_liberty -lib $sram
read_slang ${common[*]/#/$root/} $(for f in ${files[$top]}; do printf '%s ' "$root/$f"; done) --top $top
hierarchy -top $top
synth -top $top -flatten
dfflibmap -liberty $lib
abc -liberty $lib -D 12820 -dont_use *lpflow*
opt_clean
stat -liberty $lib
write_verilog -noattr $build/${top}_net.v
YS
  yosys -q -l "$build/$top.log" -s "$build/$top.ys" > /dev/null
  cells=$(grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$" "$build/$top.log" | tail -1 | awk '{print $1}')
  flops=$(grep -cE "sky130_fd_sc_hd__(dfrtp|dfstp|dfxtp|dfrbp|edfxtp)_" "$build/${top}_net.v" || true)
  gates=$(grep -c "sky130_fd_sc_hd__sdlclkp_" "$build/${top}_net.v" || true)
  echo "$top: $cells cells, $flops flip-flops, $gates clock gates"
done
