# Oviedo-TSB sign-off configuration of the ECO revision, the four-plane rule on the base's routed layout
include = "signoff/oviedo_tsb.common.toml"
name = "oviedo_tsb-eco"
design = "build/eco/src/design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/oviedo_tsb/eco/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/oviedo_tsb/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/oviedo_tsb/eco/6_final.gds"

# The ECO starts from the signed-off base layout and keeps its ports, pins, outline and clock tree.
[frozen]
start = "build/flow/results/ihp-sg13g2/oviedo_tsb/postroute/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the four-plane rule is a functional ECO on the routed base"
