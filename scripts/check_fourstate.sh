#!/usr/bin/env bash
# Four-state simulation after reset on a gate-level netlist (Icarus, SRAMs start unknown)
# usage: check_fourstate.sh NETLIST WORK_DIR
set -euo pipefail

netlist=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "FOURSTATE FAIL $*"
  exit 1
}

[ -r "$netlist" ] || fail "cannot read $netlist"
for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done
mkdir -p "$work"

# The kit's flops change Q in the same time step as their clock, so a register behind a clock gate
# would see its source's new value. A build copy of the models delays Q and Q_N by 100 ps.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/cells.v"
[ "$(grep -c 'buf #0.1 (Q' "$work/cells.v")" -gt 10 ] || fail "the Q delay was not applied to the cell models"

sram=$kit/sg13g2_sram/verilog
iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$work/fourstate.vvp" \
  "$work/cells.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$netlist" "$root/scripts/fourstate_tb.sv" > "$work/build.log" 2>&1 \
  || { grep -v 'ifnone with an edge-sensitive path' "$work/build.log" | tail -20; fail "build failed (see $work/build.log)"; }

vvp -n "$work/fourstate.vvp" > "$work/fourstate.log" 2>&1 || true
cat "$work/fourstate.log"
grep -q '^FOURSTATE PASS$' "$work/fourstate.log" || fail "see $work/fourstate.log"
grep -q '^CONTROL reads' "$work/fourstate.log" || fail "no CONTROL read in $work/fourstate.log"
