# Synthesis settings

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7130

# Every register maps to sg13g2_dfrbp_1, which the scan swap turns into sg13g2_sdfrbp_1.
export DONT_USE_CELLS = sg13g2_dfrbpq_1 sg13g2_dfrbpq_2
