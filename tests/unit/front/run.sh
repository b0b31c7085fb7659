#!/bin/sh
# Lint, unit tests and a quick synthesis of the front end; output under build/front
set -e
cd "$(dirname "$0")/../../.."
out=${FRONT_OUT:-build/front}
mkdir -p $out
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl="rtl/tsb_radix4_digits.sv rtl/tsb_partial_product.sv rtl/tsb_cluster_builder.sv rtl/tsb_cluster_list.sv rtl/tsb_staging_buffer.sv rtl/tsb_crossing_loader.sv rtl/tsb_pair_scheduler.sv rtl/tsb_doublet_lane.sv rtl/tsb_front.sv"
models="-DFUNCTIONAL $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
sim="verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Itests/unit/front"

cat > $out/lint.vlt <<EOF
\`verilator_config
lint_off -file "*/sg13g2_sram/*"
lint_off -rule DECLFILENAME -file "*cell_models.sv"
lint_off -rule UNUSEDPARAM -file "*tsb_pkg.sv"
EOF
verilator --lint-only -Wall --top-module tsb_front $out/lint.vlt rtl/tsb_pkg.sv rtl/tsb_clock_gate.sv tb/cell_models.sv $rtl $models

$sim --top-module tb_partial_product -Mdir $out/product rtl/tsb_radix4_digits.sv rtl/tsb_partial_product.sv tests/unit/front/tb_partial_product.sv
$out/product/Vtb_partial_product | grep -q '^PASS'

$sim --top-module tb_doublet_lane -Mdir $out/lane rtl/tsb_pkg.sv rtl/tsb_radix4_digits.sv rtl/tsb_partial_product.sv rtl/tsb_doublet_lane.sv tests/unit/front/tb_doublet_lane.sv
$out/lane/Vtb_doublet_lane | grep -q '^PASS'

$sim --top-module tb_cluster_builder -Mdir $out/builder rtl/tsb_pkg.sv rtl/tsb_clock_gate.sv tb/cell_models.sv rtl/tsb_cluster_builder.sv tests/unit/front/tb_cluster_builder.sv
$out/builder/Vtb_cluster_builder | grep -q '^PASS'

$sim --top-module tb_front -Mdir $out/front rtl/tsb_pkg.sv rtl/tsb_clock_gate.sv tb/cell_models.sv $models $rtl tests/unit/front/tb_front.sv
$out/front/Vtb_front | tee $out/front.log | grep -q '^PASS'

if [ "$1" = synth ]; then
  cat > $out/kit_blackbox.sv <<EOF
(* blackbox *)
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input [31:0] A_DIN, input A_DLY,
  output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN,
  input A_BIST_WEN, input A_BIST_REN, input [7:0] A_BIST_ADDR, input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM);
endmodule
(* blackbox *)
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
endmodule
EOF
  lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  yosys -q -l $out/synth.log -p "read_slang $out/kit_blackbox.sv rtl/tsb_pkg.sv rtl/tsb_clock_gate.sv $rtl --top tsb_front; synth -top tsb_front -flatten; dfflibmap -liberty $lib; abc -D 7130 -liberty $lib; opt_clean; stat -liberty $lib"
fi
echo "front unit tests passed"
