#!/usr/bin/env bash
# Builds and runs the bus unit testbench; fails unless every run ends with BENCH PASS
# The late build replaces the synchronizers with a model whose first stage resolves one edge late at random.
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/bus/unit
mkdir -p "$out"

build() {
  local name=$1 sync=$2
  verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --x-initial unique --x-assign unique \
    --top-module tsb_bus_tb --Mdir "$out/$name" -o tsb_bus_tb \
    rtl/tsb_pkg.sv "$sync" rtl/tsb_reset_sync.sv rtl/tsb_ahb_slave.sv rtl/tsb_register_file.sv \
    tests/unit/bus/tsb_bus_tb.sv > "$out/$name.log" 2>&1 || { tail -30 "$out/$name.log"; exit 1; }
}
build exact rtl/tsb_sync.sv
build late tests/unit/bus/tsb_sync_late.sv

status=0
for run in "exact registers 1" "exact counters 2" "exact resets 3" "late resets 4" "late resets 5" "late resets 6" "late registers 7"; do
  set -- $run
  log="$out/$1_$2_$3.log"
  "$out/$1/tsb_bus_tb" +test="$2" +verilator+seed+"$3" +verilator+rand+reset+2 > "$log" 2>&1 || true
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass $1 $2 seed $3"
  else
    echo "FAIL $1 $2 seed $3 (see $log)"
    status=1
  fi
done
# four-state run: no unknown on the bus or register outputs after reset
iverilog -g2012 -o "$out/x.vvp" rtl/tsb_pkg.sv rtl/tsb_sync.sv rtl/tsb_reset_sync.sv rtl/tsb_ahb_slave.sv \
  rtl/tsb_register_file.sv tests/unit/bus/tsb_bus_x_tb.sv > "$out/x_build.log" 2>&1 || { tail -20 "$out/x_build.log"; exit 1; }
vvp -n "$out/x.vvp" > "$out/x.log" 2>&1 || true
if grep -q "^BENCH PASS" "$out/x.log" && ! grep -q "BENCH FAIL" "$out/x.log"; then
  echo "pass four-state"
else
  echo "FAIL four-state (see $out/x.log)"
  status=1
fi
exit $status
