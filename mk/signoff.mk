# Sign-off: the flow to GDS, the signoff command, our own checks of the targets it does not measure, and
# the hand-off views

SIGNOFF_CONFIG ?= signoff/oviedo_tsb.toml
CHECKS_ROOT := build/checks
CHECKS_THREADS ?= $(FLOW_THREADS)

# The base revision's checks write to CHECKS_DIR, whose extraction the hand-off reads too. The ECO
# revision's run the same recipes into a folder of their own (mk/eco_checks.mk).
CHECKS_DIR := $(CHECKS_ROOT)/base

# the results that signoff/oviedo_tsb.toml names: the final layout (FINAL_RESULTS) and the synthesized netlist
SIGNOFF_RESULTS := build/flow/results/ihp-sg13g2/oviedo_tsb/base
SIGNOFF_REPORTS := build/flow/reports/ihp-sg13g2/oviedo_tsb/base
FINAL_ODB := $(FINAL_RESULTS)/6_final.odb
FINAL_GDS := $(FINAL_RESULTS)/6_final.gds
FINAL_NETLIST := $(FINAL_RESULTS)/6_final.v
SCAN_REPORT := $(SIGNOFF_REPORTS)/scan_chains.txt

# Icarus cannot parse the RTL yet, so the four-state run uses the synthesized netlist.
FOURSTATE_NETLIST ?= $(SIGNOFF_RESULTS)/1_2_yosys.v

UTILIZATION_LIMIT := $(shell sed -n 's/^export UTILIZATION_LIMIT *= *//p' flow/floorplan.mk)
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
OPENROAD_BATCH := openroad -no_init -exit -no_splash
CLOCK_CORNERS := slow typ fast

OWN_CHECKS := check-utilization check-clock-tree check-topmetal2 check-gds-antennas check-scan-shift check-fourstate

.PHONY: signoff own-checks own-checks-test $(OWN_CHECKS) $(addsuffix -test,$(OWN_CHECKS)) sram-diodes-test

# Every part runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= $(FLOW_THREADS)
# The two sign-offs run one after the other, since each needs over 25 GB on 14 threads.
signoff: $(if $(filter $(POSTROUTE_VARIANT),$(FINAL_VARIANT)),postroute,finish) eco
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory -k eco-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# Recipes shared by the revisions, each called with the revision's files and its own folder.
# $(call check_utilization,ODB,FOLDER)
define check_utilization
@test -n "$(UTILIZATION_LIMIT)" || { echo "no UTILIZATION_LIMIT in flow/floorplan.mk"; exit 1; }
@mkdir -p $(2)
set -o pipefail; CHECK_ODB=$(1) UTILIZATION_LIMIT=$(UTILIZATION_LIMIT) \
  $(OPENROAD_BATCH) scripts/check_utilization.tcl 2>&1 | tee $(2)/utilization.log
endef

# $(call extract_parasitics,ODB,SPEF), on our own extraction with the platform's rules
define extract_parasitics
@mkdir -p $(dir $(2))
echo 'read_db $(1); define_process_corner -ext_model_index 0 X; extract_parasitics -ext_model_file $(RCX_RULES); write_spef $(2)' \
  | $(OPENROAD_BATCH) > $(dir $(2))extract.log 2>&1 && test -s $(2) \
  || { tail -3 $(dir $(2))extract.log; echo "no parasitics from $(1)"; rm -f $(2); exit 1; }
endef

# $(call check_clock_tree,ODB,SPEF,FOLDER): one session a corner, at most CHECKS_SESSIONS at once. The
# shift mode only adds sessions where an SDC limits the slew of clock paths, since fanout and insertion
# do not change with it.
CHECKS_SESSIONS ?= 3
define check_clock_tree
@modes=func; grep -q -- '-clock_path' constraints/*.sdc && modes="func shift"; \
rm -f $(3)/*.status; \
for mode in $$modes; do \
  for corner in $(CLOCK_CORNERS); do \
    while [ "$$(jobs -rp | wc -l)" -ge $(CHECKS_SESSIONS) ]; do wait -n; done; \
    { CHECK_ODB=$(1) CLOCK_SPEF=$(2) CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
        $(OPENROAD_BATCH) scripts/check_clock_tree.tcl > $(3)/$$mode.$$corner.log 2>&1; \
      echo $$? > $(3)/$$mode.$$corner.status; } & \
  done; \
done; \
wait; \
status=0; \
for mode in $$modes; do \
  for corner in $(CLOCK_CORNERS); do \
    grep -E '^(FAIL|FIGURE|check_clock_tree|[a-z]+ (clk_core|hclk):|worst tree)' $(3)/$$mode.$$corner.log \
      || { echo "no result in $(3)/$$mode.$$corner.log"; status=1; }; \
    [ "$$(cat $(3)/$$mode.$$corner.status 2>/dev/null)" = 0 ] || status=1; \
  done; \
done; \
exit $$status
endef

# $(call check_topmetal2,GDS)
define check_topmetal2
klayout -b -r scripts/check_topmetal2.py -rd gds=$(1) -rd layers=$(KIT_LAYERS)
endef

# $(call check_gds_antennas,GDS,FOLDER): the kit's antenna deck with a driver or diode counted only from the
# metal that joins it, on the GDS with the SRAMs' own metal and gates (over half an hour on the block)
define check_gds_antennas
@mkdir -p $(dir $(2))
set -o pipefail; bash scripts/check_gds_antennas.sh $(1) oviedo_tsb $(2) $(CHECKS_THREADS) 2>&1 | tee $(2).log
endef

# $(call check_scan_shift,NETLIST,CHAIN_REPORT,FOLDER)
define check_scan_shift
CHECK_THREADS=$(CHECKS_THREADS) bash scripts/check_scan_shift.sh $(1) $(2) $(3)
endef

# $(call check_fourstate,NETLIST,FOLDER)
define check_fourstate
bash scripts/check_fourstate.sh $(1) $(2)
endef

# base revision
own-checks: $(OWN_CHECKS)

check-utilization: $(FINAL_ODB)
	$(call check_utilization,$<,$(CHECKS_DIR))

$(CHECKS_DIR)/clock_tree/6_final.spef: $(FINAL_ODB)
	$(call extract_parasitics,$<,$@)

check-clock-tree: $(CHECKS_DIR)/clock_tree/6_final.spef
	$(call check_clock_tree,$(FINAL_ODB),$<,$(CHECKS_DIR)/clock_tree)

check-topmetal2: $(FINAL_GDS)
	$(call check_topmetal2,$<)

check-gds-antennas: $(FINAL_GDS)
	$(call check_gds_antennas,$<,$(CHECKS_DIR)/gds_antennas)

check-scan-shift: $(FINAL_NETLIST) $(SCAN_REPORT)
	$(call check_scan_shift,$(FINAL_NETLIST),$(SCAN_REPORT),$(CHECKS_DIR)/scan_shift)

check-fourstate: $(FOURSTATE_NETLIST)
	$(call check_fourstate,$<,$(CHECKS_DIR)/fourstate)

# Each check on its bad input from tests/cases: the target passes only when the check fails there,
# with the expected message.
CHECKS_TESTS := $(CHECKS_ROOT)/tests
expect_failure = { $(3); } > $(CHECKS_TESTS)/$(1).log 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -q -- '$(2)' $(CHECKS_TESTS)/$(1).log; then \
    echo "$(1): fails as it should: $$(grep -m1 -- '$(2)' $(CHECKS_TESTS)/$(1).log)"; \
  else \
    echo "$(1): the bad input passed or failed for another reason (exit $$status, see $(CHECKS_TESTS)/$(1).log)"; exit 1; \
  fi
def_to_odb = printf 'read_lef %s\nread_lef %s\nread_def %s\nwrite_db %s\n' \
  $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(1) $(2) \
  | $(OPENROAD_BATCH) > $(2:.odb=.log) 2>&1

own-checks-test: $(addsuffix -test,$(OWN_CHECKS)) sram-diodes-test

check-utilization-test:
	@mkdir -p $(CHECKS_TESTS)
	@$(call def_to_odb,tests/cases/utilization/crowded.def,$(CHECKS_TESTS)/crowded.odb)
	@$(call expect_failure,utilization,FAIL utilization,CHECK_ODB=$(CHECKS_TESTS)/crowded.odb \
	  UTILIZATION_LIMIT=$(UTILIZATION_LIMIT) $(OPENROAD_BATCH) scripts/check_utilization.tcl)

check-clock-tree-test:
	@mkdir -p $(CHECKS_TESTS)
	@$(call def_to_odb,tests/cases/clock_tree/slow_tree.def,$(CHECKS_TESTS)/slow_tree.odb)
	@$(call expect_failure,clock_tree,drives 10 loads,CHECK_ODB=$(CHECKS_TESTS)/slow_tree.odb CLOCK_CORNER=slow \
	  CLOCK_MODE=func CLOCK_SDC=tests/cases/clock_tree/slow_tree.sdc CLOCK_PARASITICS=placement \
	  $(OPENROAD_BATCH) scripts/check_clock_tree.tcl)
	@for item in 'clk_core insertion' 'clk_core skew' 'over the clock-path limit'; do \
	  grep -m1 -- "FAIL .*$$item" $(CHECKS_TESTS)/clock_tree.log || { echo "clock_tree: no '$$item' failure"; exit 1; }; \
	done

check-topmetal2-test:
	@mkdir -p $(CHECKS_TESTS)
	@$(call expect_failure,topmetal2,FAIL TopMetal2 shape,klayout -b -r scripts/check_topmetal2.py \
	  -rd gds=tests/cases/topmetal2/strap.txt -rd layers=$(KIT_LAYERS))

# A cluster list SRAM of the kit with a bare 200 um Metal2 wire on A_ADDR[0], made at test time
SRAM_GDS_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
check-gds-antennas-test:
	@mkdir -p $(CHECKS_TESTS)
	@klayout -b -r scripts/antenna_case.py -rd sram_gds=$(SRAM_GDS_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
	  -rd out=$(CHECKS_TESTS)/antenna_case.gds > $(CHECKS_TESTS)/antenna_case.log 2>&1 \
	  || { cat $(CHECKS_TESTS)/antenna_case.log; exit 1; }
	@$(call expect_failure,gds_antennas,GDS ANTENNA FAIL Ant.b_Metal2 at,bash scripts/check_gds_antennas.sh \
	  $(CHECKS_TESTS)/antenna_case.gds antenna_case $(CHECKS_TESTS)/gds_antennas 4)

# The post-route stage's guard that every SRAM input has a diode (flow/sram_diodes.tcl), on three pins
# of one SRAM: it must fail on the one without, and pass once the stage's insertion has given it one.
sram-diodes-test:
	@mkdir -p $(CHECKS_TESTS)
	@$(call expect_failure,sram_diodes,SRAM input without a diode within 100 um: u_list.sram_0/A_ADDR\[0\],\
	  SRAM_DIODE_MODE=check $(OPENROAD_BATCH) tests/cases/sram_diodes/check.tcl)
	@$(call expect_success,sram_diodes_insert,SRAM_DIODE_MODE=insert $(OPENROAD_BATCH) tests/cases/sram_diodes/check.tcl)

check-scan-shift-test:
	@mkdir -p $(CHECKS_TESTS)
	@$(call expect_failure,scan_shift,SCAN FAIL chain 5,bash scripts/check_scan_shift.sh \
	  tests/cases/scan_shift/broken_chain.v tests/cases/scan_shift/chains.txt $(CHECKS_TESTS)/scan_shift)

check-fourstate-test:
	@mkdir -p $(CHECKS_TESTS)
	@$(call expect_failure,fourstate,FOURSTATE FAIL at,bash scripts/check_fourstate.sh \
	  tests/cases/fourstate/unreset_ready.v $(CHECKS_TESTS)/fourstate)
