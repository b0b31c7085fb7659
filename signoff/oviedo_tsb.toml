# Oviedo-TSB sign-off configuration: the implementation's paths and lists
include = "signoff/oviedo_tsb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/oviedo_tsb/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/oviedo_tsb/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/oviedo_tsb/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "sg13g2_slgcp_1/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow; the RTL ties scan_out low"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload"
