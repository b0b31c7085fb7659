# ECO on the routed database, in a flow variant of its own that the sign-off and the hand-off read.
# A first pass (flow/eco.tcl) and a second (flow/eco_chains.tcl), each on the extraction before it.

ECO_VARIANT := eco
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/oviedo_tsb/$(ECO_VARIANT)
ECO_ORFS := $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(ORFS))

# the final files of the block, for the sign-off, our own checks and the hand-off
FINAL_VARIANT := eco
FINAL_RESULTS := build/flow/results/ihp-sg13g2/oviedo_tsb/$(FINAL_VARIANT)

# settings
# The SRAM data outputs may carry 64 fF. Every such net over 51 fF at the slow corner gets a buffer
# beside its pin, so that a net that the routing of the ECO lengthens stays under the limit too.
export ECO_SRAM_LOAD_FF = 51
export ECO_SRAM_BUFFER = sg13g2_buf_4
export ECO_SETUP_ITERATIONS = 100
export ECO_SETUP_MARGIN = 0.05
export ECO_SKEW_LIMIT = 0.57
export ECO_CLOCK_PAD_CELL = sg13g2_buf_4
# Clock pins above this slew at the slow corner (ns) get a buffer among their neighbours within the
# radius (um): 150 ps at the typical corner, which sign-off reads, was 209 ps at the slow corner on
# run r7.
export ECO_CLOCK_SLEW = 0.175
export ECO_CLOCK_SLEW_RADIUS = 60
export ECO_CLOCK_SLEW_CELL = sg13g2_buf_4
# Useful skew: of the worst failing setup paths, those whose capture clock arrives this much before
# the launch clock (ns) may have the capture leaf padded, up to this many leaves, when each register
# on the leaf keeps this much hold and setup slack (ns).
export ECO_USEFUL_SKEW_PATHS = 200
export ECO_USEFUL_SKEW_LEAVES = 40
export ECO_USEFUL_SKEW_EARLY = 0.15
export ECO_USEFUL_SKEW_ROOM = 0.2
# Weak drivers: a driver whose worst path is within this slack (ns), and whose slow-corner slew (ns) and load
# (fF) pass these bounds, is upsized or buffered, with a buf_16 above the heavy load.
export ECO_WIRE_SLACK = 0.25
export ECO_WIRE_SLEW = 0.5
export ECO_WIRE_LOAD_FF = 20
export ECO_WIRE_HEAVY_FF = 150
export ECO_WIRE_SMALL_SLEW = 0.25
export ECO_WIRE_SMALL_LOAD_FF = 80
export ECO_HOLD_MARGIN = 0.03
export ECO_HOLD_CELL = sg13g2_dlygate4sd3_1
export ECO_HOLD_SETUP_ROOM = 1.0
export ECO_SDC = $(CURDIR)/constraints/oviedo_tsb.sdc
# Second pass: a run of at least this many single-fanout buffers, within this span (um), on a path
# within the slack bound (ns), loses buffers while the hold slack through it keeps the room (ns).
export ECO_CHAIN_LENGTH = 4
export ECO_CHAIN_SPAN_UM = 50
export ECO_CHAIN_SLACK = 0.1
export ECO_CHAIN_HOLD_ROOM = 0.2

ifneq ($(filter eco signoff,$(MAKECMDGOALS)),)
ECO_KEY := $(call content_key,eco,flow/config.mk mk/eco.mk $(wildcard flow/eco*.tcl) constraints/*.sdc)
endif

.PHONY: eco

eco: $(FLOW_STAMPS)/eco.done

# The ECO starts from the base variant's final database and writes the filled database of its own
# variant, from which the flow's final report and GDS steps make the 6_final files.
$(FLOW_STAMPS)/eco.done: $(ECO_KEY) $(FLOW_STAMPS)/finish.done
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_*
	ECO_SOURCE=$(FLOW_RESULTS)/6_final.odb ECO_NAME=before $(ECO_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_before
	ECO_SOURCE=$(FLOW_RESULTS)/6_final.odb $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -s $(ECO_RESULTS)/6_1_fill.odb
	mv $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_0_eco_pass1.odb
	ECO_SOURCE=$(ECO_RESULTS)/6_0_eco_pass1.odb ECO_NAME=pass1 $(ECO_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_pass1
	ECO_SOURCE=$(ECO_RESULTS)/6_0_eco_pass1.odb ECO_NAME=pass1 $(ECO_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_chains.tcl RUN_LOG_NAME_STEM=6_0_eco_chains
	test -s $(ECO_RESULTS)/6_1_fill.odb
	ECO_SOURCE=$(ECO_RESULTS)/6_1_fill.odb ECO_NAME=after $(ECO_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_after
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds
	touch $@

ifeq ($(FINAL_VARIANT),$(ECO_VARIANT))
$(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.gds $(FINAL_RESULTS)/6_final.v: $(FLOW_STAMPS)/eco.done
endif
