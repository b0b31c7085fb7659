# Hand-off views for chip assembly: GDS, LEF abstract, pin order, Liberty per corner, netlist, SPEF, SDC per mode

HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typ fast

.PHONY: handoff

# One session a corner for the timing models, and one for the shift constraints.
handoff: $(CHECKS_DIR)/clock_tree/6_final.spef $(FINAL_GDS) $(FINAL_NETLIST)
	@mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_GDS) $(HANDOFF_DIR)/oviedo_tsb.gds
	cp $(FINAL_NETLIST) $(HANDOFF_DIR)/oviedo_tsb.v
	cp $< $(HANDOFF_DIR)/oviedo_tsb.spef
	@pids=""; \
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_ODB=$(FINAL_ODB) HANDOFF_SPEF=$< HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(OPENROAD_BATCH) scripts/handoff_views.tcl > $(HANDOFF_DIR)/$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	HANDOFF_ODB=$(FINAL_ODB) HANDOFF_SPEF=$< HANDOFF_CORNER=typ HANDOFF_MODE=shift HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(OPENROAD_BATCH) scripts/handoff_views.tcl > $(HANDOFF_DIR)/shift.log 2>&1 & pids="$$pids $$!"; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^FAIL' $(HANDOFF_DIR)/*.log && status=1; \
	for view in oviedo_tsb.lef oviedo_tsb.pins oviedo_tsb.func.sdc oviedo_tsb.shift.sdc \
	  oviedo_tsb_slow_1p08V_125C.lib oviedo_tsb_typ_1p20V_25C.lib oviedo_tsb_fast_1p32V_m40C.lib; do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "no $$view"; status=1; }; \
	done; \
	exit $$status
