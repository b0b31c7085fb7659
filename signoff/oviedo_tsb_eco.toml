# Oviedo-TSB sign-off configuration of the ECO revision, the four-plane rule on the base's routed layout
include = "signoff/oviedo_tsb.common.toml"
name = "oviedo_tsb-eco"
design = "build/eco/src/design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/oviedo_tsb/eco/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/oviedo_tsb/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/oviedo_tsb/eco/6_final.gds"

# The ECO starts from the signed-off base layout and keeps its ports, pins, outline, clock tree and
# the TopMetal1 straps of its grid. Our own ECO checks hold the macros, the rest of the grid and the
# count of cells added or moved.
[frozen]
start = "build/flow/results/ihp-sg13g2/oviedo_tsb/postroute/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1"]
except = ["u_register_file.control_four_planes$_DFFE_PN0P_"]
reason = "CONTROL.FOUR_PLANES is a new sink of an existing clk_core leaf, which the tree otherwise keeps"
