#!/bin/bash
# usage: scan_shift.sh NETLIST OUTDIR
set -euo pipefail

netlist=$(realpath "$1")
out=$2
here=$(dirname "$(realpath "$0")")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=${LIBERTY:-$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib}
jobs=${JOBS:-4}

rm -rf "$out"
mkdir -p "$out"

# Cell models from Liberty. The clock gates have no function there and come
# from hand-written models beside this script.
TMPDIR=/tmp yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v"

flops=$(grep -cE '^\s*sg13g2_sdf[a-z0-9_]+\s' "$netlist" || true)
echo "scan shift: $netlist, $flops scan flops"

sram=$kit/sg13g2_sram/verilog
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -DFUNCTIONAL -j "$jobs" \
  --top-module scan_shift_tb -Mdir "$out/obj" \
  "$here/scan_shift_tb.sv" "$netlist" "$out/cells.v" \
  "$here/sg13g2_slgcp_1.v" "$here/sg13g2_lgcp_1.v" \
  -v "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" -v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -v "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" -v "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  -v "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

"$out/obj/Vscan_shift_tb" +verilator+rand+reset+2 +flops="$flops" 2>&1 | tee "$out/shift.log"
