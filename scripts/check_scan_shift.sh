#!/usr/bin/env bash
# Scan shift simulation of a netlist against its chain report
# usage: check_scan_shift.sh NETLIST CHAIN_REPORT WORK_DIR
set -euo pipefail

netlist=$1
report=$2
work=$3
root=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
threads=${CHECK_THREADS:-3}

fail() {
  echo "SCAN FAIL $*"
  exit 1
}

for file in "$netlist" "$report"; do
  [ -r "$file" ] || fail "cannot read $file"
done
for tool in yosys verilator; do
  command -v $tool >/dev/null || fail "$tool not found"
done
mkdir -p "$work"

# chain lengths
plusargs=()
while IFS= read -r line; do
  [[ $line =~ ^chain\ ([0-9]+):\ ([0-9]+)\ registers, ]] || fail "unparsed line in $report: $line"
  plusargs+=("+length${BASH_REMATCH[1]}=${BASH_REMATCH[2]}")
done < "$report"
[ ${#plusargs[@]} -eq 8 ] || fail "$report lists ${#plusargs[@]} chains, not 8"

# Cell models come from the typical Liberty. It has no function for the clock gate, whose model
# is the testbench's own.
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  write_verilog -noattr $work/cells.v" || fail "no cell models from Liberty (see $work/cells.log)"

sram=$kit/sg13g2_sram/verilog
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
  -DFUNCTIONAL --x-initial unique --x-assign unique -O1 -CFLAGS -O1 -j "$threads" \
  --top-module scan_shift_tb --Mdir "$work/obj" -o shift \
  "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tb/cell_models.sv" "$work/cells.v" "$netlist" "$root/scripts/scan_shift_tb.sv" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "build failed (see $work/build.log)"; }

"$work/obj/shift" +verilator+seed+1 "${plusargs[@]}" > "$work/shift.log" 2>&1 || true
cat "$work/shift.log"
grep -q '^SCAN PASS$' "$work/shift.log" || fail "see $work/shift.log"
