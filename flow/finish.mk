# Fill, final report and GDS settings

# Decap cells next to routed wires break Metal1 spacing, so the fill is plain filler.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
