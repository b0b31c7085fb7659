# Synthesis settings

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
# ABC restructures once for delay and maps with &nf, which keeps multiplexers whole. The area
# script's mapper leaves 118,000 logic cells against the size check's 96,000, and the speed script's
# five rounds fold the counters' carry trees into chains.
# Structural choices come from &dch and the mapper runs six area-flow rounds: on the RTL of commit
# 649a289 that left 95,528 logic cells where &synch2 with four rounds left 97,226 (runs/ record
# "Synthesis recipe", section "Choices and area flow").
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth_abc.tcl
export ABC_CLOCK_PERIOD_IN_PS = 7130

# Yosys's generic script maps the design once with a quick ABC pass of its own, and ours takes that
# netlist apart again. Without the first pass, synthesis of commit 208abe2 took 3.5 minutes less and
# gave 117 logic cells fewer and 6 registers more, placed at -0.579 ns against -1.761 ns.
export SYNTH_ARGS = -noabc

# Every register maps to sg13g2_dfrbp_1, which the scan swap turns into sg13g2_sdfrbp_1.
export DONT_USE_CELLS = sg13g2_dfrbpq_1 sg13g2_dfrbpq_2
