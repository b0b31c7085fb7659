#!/bin/sh
# Build and run the tsb_voter unit tests; MODEL=kit uses the kit SRAM model instead of the collision model
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${VOTER_OUT:-$ROOT/build/back/voter}
RTL=${RTL:-$ROOT/rtl}
mkdir -p "$OUT"
if [ "${MODEL:-test}" = kit ]; then
  SRAM="-DFUNCTIONAL $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
        $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
else
  SRAM="$ROOT/tests/unit/voter/RM_IHPSG13_2P_256x16_c2_bm_bist.sv"
fi
FILES=$(sed "s|^rtl/|$RTL/|" "$ROOT/tests/unit/voter/files.f")
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
  --top-module tb_voter -Mdir "$OUT" -o tb_voter \
  $RTL/tsb_pkg.sv $ROOT/tb/cell_models.sv $FILES $SRAM $ROOT/tests/unit/voter/tb_voter.sv > "$OUT/build.log" 2>&1 \
  || { tail -30 "$OUT/build.log"; exit 1; }
status=0
for test in ${TESTS:-directed random lag stall saturate reset}; do
  "$OUT/tb_voter" +test=$test +verilator+seed+${SEED:-1} > "$OUT/$test.log" 2>&1 || true
  grep -q "^PASS" "$OUT/$test.log" || { echo "FAIL $test"; grep -m5 "ERROR\|Assert\|%Error" "$OUT/$test.log"; status=1; }
  grep "^PASS\|^cover" "$OUT/$test.log" || true
done
exit $status
