# Hand-off views for chip assembly, one folder a revision: GDS, LEF abstract, pin order, netlist,
# Liberty and SPEF at each corner, and each mode's SDC

HANDOFF_DIR := build/handoff
HANDOFF_THREADS ?= 1

# The ECO revision's final files, from its own flow variant
HANDOFF_ECO_RESULTS := build/flow/results/ihp-sg13g2/oviedo_tsb/eco

handoff_revision = HANDOFF_RULES=$(RCX_RULES) HANDOFF_THREADS=$(HANDOFF_THREADS) \
  bash scripts/handoff_revision.sh $(1) $(2) $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/work/$(1)

.PHONY: handoff handoff-base handoff-eco handoff-check-test

# Both revisions run one after the other, at most three OpenROAD sessions at a time, and each is tried
# even when the other fails. A revision whose database is missing fails.
handoff:
	@status=0; \
	for revision in base eco; do \
	  $(MAKE) --no-print-directory handoff-$$revision || { echo "handoff: the $$revision revision failed"; status=1; }; \
	done; \
	exit $$status

handoff-base: $(FINAL_ODB) $(FINAL_GDS) $(FINAL_NETLIST)
	$(call handoff_revision,base,$(FINAL_RESULTS))

handoff-eco: $(addprefix $(HANDOFF_ECO_RESULTS)/6_final.,odb gds v)
	$(call handoff_revision,eco,$(HANDOFF_ECO_RESULTS))

# The view check on a planted set of faults: it must fail, with each of the expected messages.
handoff-check-test:
	@mkdir -p $(CHECKS_TESTS)
	@$(call expect_failure,handoff,HANDOFF CHECK FAIL,tclsh scripts/handoff_check.tcl tests/cases/handoff)
	@for item in 'clock-to-output of stub_valid' 'hit0_valid .* west' 'no LEF pin stub_ready' \
	  'oviedo_tsb_fast_1p32V_m40C.spef names no corner' 'library oviedo_tsb_typ_1p20V_25C' \
	  'read back: .*library oviedo_tsb_slow_1p08V_125C already exists'; do \
	  grep -m1 -- "FAIL .*$$item" $(CHECKS_TESTS)/handoff.log || { echo "handoff: no '$$item' failure"; exit 1; }; \
	done

own-checks-test: handoff-check-test
