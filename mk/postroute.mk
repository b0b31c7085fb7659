# Post-route repair on the routed database, in a flow variant of its own that the sign-off and the hand-off read.
# A first pass (flow/postroute.tcl) and a second (flow/postroute_chains.tcl), each on the extraction before it.

POSTROUTE_VARIANT := postroute
POSTROUTE_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/oviedo_tsb/$(POSTROUTE_VARIANT)
POSTROUTE_ORFS := $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(POSTROUTE_VARIANT),$(ORFS))

# the final files of the block, for the sign-off, our own checks and the hand-off
FINAL_VARIANT := postroute
FINAL_RESULTS := build/flow/results/ihp-sg13g2/oviedo_tsb/$(FINAL_VARIANT)

# The cells and nets that the post-route repair adds keep the prefix eco_ in their instance and net names
# (eco_clock_pad_*, eco_wire_buffer_* and so on), as in run e13: the stage was called the ECO before
# it got a name of its own, and the names are kept so that the layout is made again name for name.

# settings
# The SRAM data outputs may carry 64 fF. Every such net over 51 fF at the slow corner gets a buffer
# beside its pin, so that a net that the routing of the post-route repair lengthens stays under the limit too.
export POSTROUTE_SRAM_LOAD_FF = 51
export POSTROUTE_SRAM_BUFFER = sg13g2_buf_4
# Every SRAM input gets a diode of this cell beside its pin's halo, unless a tie cell within the reach (um)
# drives it alone.
export POSTROUTE_SRAM_DIODE = sg13g2_antennanp
export POSTROUTE_SRAM_DIODE_REACH = 100
export POSTROUTE_SETUP_ITERATIONS = 100
export POSTROUTE_SETUP_MARGIN = 0.05
export POSTROUTE_SKEW_LIMIT = 0.57
export POSTROUTE_CLOCK_PAD_CELL = sg13g2_buf_4
# Clock pins above this slew at the slow corner (ns) get a buffer among their neighbours within the
# radius (um): 150 ps at the typical corner, which sign-off reads, was 209 ps at the slow corner on
# run r7.
export POSTROUTE_CLOCK_SLEW = 0.175
export POSTROUTE_CLOCK_SLEW_RADIUS = 60
export POSTROUTE_CLOCK_SLEW_CELL = sg13g2_buf_4
# Useful skew: of the worst failing setup paths, those whose capture clock arrives this much before
# the launch clock (ns) may have the capture leaf padded, up to this many leaves, when each register
# on the leaf keeps this much hold and setup slack (ns).
export POSTROUTE_USEFUL_SKEW_PATHS = 200
export POSTROUTE_USEFUL_SKEW_LEAVES = 40
export POSTROUTE_USEFUL_SKEW_EARLY = 0.15
export POSTROUTE_USEFUL_SKEW_ROOM = 0.2
# Weak drivers: a driver whose worst path is within this slack (ns), and whose slow-corner slew and load
# pass the bounds of flow/place.mk (WEAK_DRIVER_*), is upsized or buffered, with a buf_16 above the heavy load.
export POSTROUTE_WIRE_SLACK = 0.25
export POSTROUTE_HOLD_MARGIN = 0.03
export POSTROUTE_HOLD_CELL = sg13g2_dlygate4sd3_1
export POSTROUTE_HOLD_SETUP_ROOM = 1.0
export POSTROUTE_SDC = $(CURDIR)/constraints/oviedo_tsb.sdc
# Second pass: a run of at least this many single-fanout buffers, within this span (um), on a path
# within the slack bound (ns), loses buffers while the hold slack through it keeps the room (ns).
export POSTROUTE_CHAIN_LENGTH = 4
export POSTROUTE_CHAIN_SPAN_UM = 50
export POSTROUTE_CHAIN_SLACK = 0.1
export POSTROUTE_CHAIN_HOLD_ROOM = 0.2

ifneq ($(filter postroute signoff,$(MAKECMDGOALS)),)
POSTROUTE_KEY := $(call content_key,postroute,flow/config.mk flow/place.mk mk/postroute.mk $(wildcard flow/postroute*.tcl) \
  flow/sram_diodes.tcl \
  flow/weak_drivers.tcl constraints/*.sdc)
endif

.PHONY: postroute

postroute: $(FLOW_STAMPS)/postroute.done

# The post-route repair starts from the base variant's final database and writes the filled database of its own
# variant, from which the flow's final report and GDS steps make the 6_final files.
$(FLOW_STAMPS)/postroute.done: $(POSTROUTE_KEY) $(FLOW_STAMPS)/finish.done
	mkdir -p $(POSTROUTE_RESULTS)
	rm -f $(POSTROUTE_RESULTS)/6_*
	POSTROUTE_SOURCE=$(FLOW_RESULTS)/6_final.odb POSTROUTE_NAME=before $(POSTROUTE_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/postroute_extract.tcl RUN_LOG_NAME_STEM=6_0_postroute_before
	POSTROUTE_SOURCE=$(FLOW_RESULTS)/6_final.odb $(POSTROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/postroute.tcl RUN_LOG_NAME_STEM=6_0_postroute
	test -s $(POSTROUTE_RESULTS)/6_1_fill.odb
	mv $(POSTROUTE_RESULTS)/6_1_fill.odb $(POSTROUTE_RESULTS)/6_0_postroute_pass1.odb
	POSTROUTE_SOURCE=$(POSTROUTE_RESULTS)/6_0_postroute_pass1.odb POSTROUTE_NAME=pass1 $(POSTROUTE_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/postroute_extract.tcl RUN_LOG_NAME_STEM=6_0_postroute_pass1
	POSTROUTE_SOURCE=$(POSTROUTE_RESULTS)/6_0_postroute_pass1.odb POSTROUTE_NAME=pass1 $(POSTROUTE_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/postroute_chains.tcl RUN_LOG_NAME_STEM=6_0_postroute_chains
	test -s $(POSTROUTE_RESULTS)/6_1_fill.odb
	POSTROUTE_SOURCE=$(POSTROUTE_RESULTS)/6_1_fill.odb POSTROUTE_NAME=after $(POSTROUTE_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/postroute_extract.tcl RUN_LOG_NAME_STEM=6_0_postroute_after
	cp $(FLOW_RESULTS)/6_final.sdc $(POSTROUTE_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(POSTROUTE_RESULTS)/6_final.sdc
	$(POSTROUTE_ORFS) do-6_report
	$(POSTROUTE_ORFS) do-gds
	touch $@

ifeq ($(FINAL_VARIANT),$(POSTROUTE_VARIANT))
$(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.gds $(FINAL_RESULTS)/6_final.v: $(FLOW_STAMPS)/postroute.done
endif
