# Oviedo-TSB sign-off configuration of the base revision
include = "signoff/oviedo_tsb.common.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/oviedo_tsb/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/oviedo_tsb/postroute/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/oviedo_tsb/postroute/6_final.gds"
