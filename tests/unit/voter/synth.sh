#!/bin/sh
# Quick synthesis of tsb_voter: generic cells, then kit cells for a realistic count; SRAM and clock gate as blackboxes
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${VOTER_OUT:-$ROOT/build/back/voter}
LIB=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p "$OUT"
cat > "$OUT/blackbox.v" <<'EOV'
(* blackbox *)
module RM_IHPSG13_2P_256x16_c2_bm_bist (A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM, A_BIST_CLK,
  A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, B_CLK, B_MEN, B_WEN, B_REN,
  B_ADDR, B_DIN, B_DLY, B_DOUT, B_BM, B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR,
  B_BIST_DIN, B_BIST_BM);
  input A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN;
  input [7:0] A_ADDR, A_BIST_ADDR;
  input [15:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM;
  output [15:0] A_DOUT;
  input B_CLK, B_MEN, B_WEN, B_REN, B_DLY, B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN;
  input [7:0] B_ADDR, B_BIST_ADDR;
  input [15:0] B_DIN, B_BM, B_BIST_DIN, B_BIST_BM;
  output [15:0] B_DOUT;
endmodule
(* blackbox *)
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
endmodule
EOV
FILES=$(sed "s|^|$ROOT/|" "${LIST:-$ROOT/tests/unit/voter/files.f}" | tr '\n' ' ')
yosys -l "$OUT/synth.log" -p "read_verilog $OUT/blackbox.v; read_slang --ignore-assertions $FILES; synth -top tsb_voter -flatten; stat; dfflibmap -liberty $LIB; abc -D 7130 -liberty $LIB; opt_clean -purge; stat -liberty $LIB; write_verilog -noattr $OUT/tsb_voter_mapped.v" > /dev/null
grep -E "^ +[0-9]+ +cells$|^ +[0-9]+ .* cells$|sg13g2_dfrbpq_1|sg13g2_slgcp_1|RM_IHPSG13|Chip area" "$OUT/synth.log" | tail -12
