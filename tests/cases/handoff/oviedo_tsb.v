module oviedo_tsb (clk_core,
    hit0_valid,
    stub_ready,
    stub_valid,
    scan_out);
 input clk_core;
 input hit0_valid;
 input stub_ready;
 output stub_valid;
 output [1:0] scan_out;

endmodule
