# Our own checks of the ECO revision: its changes against the base layout, the new flop's clock leaf and
# scan chain, and the base revision's own checks on the ECO's files

ECO_CHECK_RESULTS := build/flow/results/ihp-sg13g2/oviedo_tsb/eco
ECO_CHECK_REPORTS := build/flow/reports/ihp-sg13g2/oviedo_tsb/eco
ECO_CHECK_ODB := $(ECO_CHECK_RESULTS)/6_final.odb
ECO_CHECK_GDS := $(ECO_CHECK_RESULTS)/6_final.gds
ECO_CHECK_NETLIST := $(ECO_CHECK_RESULTS)/6_final.v
ECO_CHECK_SYNTH := $(ECO_CHECK_RESULTS)/1_2_yosys.v
ECO_CHECK_CHAINS := $(ECO_CHECK_REPORTS)/scan_chains.txt
ECO_CHECKS_DIR := $(CHECKS_ROOT)/eco

# the start: the signed-off base layout and its chain report
ECO_CHECK_START := build/flow/results/ihp-sg13g2/oviedo_tsb/postroute/6_final.odb
ECO_CHECK_START_CHAINS := $(SCAN_REPORT)

# Instances added plus moved, fill and decap cells left out
ECO_CHANGE_LIMIT := 200
# the new flop, and the kit's fanout limit on a clock net
ECO_FLOP := u_register_file.control_four_planes
ECO_FLOP_CLOCK := clk_core
ECO_LEAF_FANOUT := 8

ECO_CHECKS := eco-check-changes eco-check-flop $(addprefix eco-,$(OWN_CHECKS))

.PHONY: eco-checks eco-checks-test $(ECO_CHECKS) eco-check-changes-test eco-check-flop-test eco-check-fourstate-test

# Every check runs even when an earlier one fails, and the target fails if any did.
eco-checks:
	@$(MAKE) --no-print-directory -k $(ECO_CHECKS)

eco-check-changes: $(ECO_CHECK_ODB) $(ECO_CHECK_START)
	@mkdir -p $(ECO_CHECKS_DIR)
	set -o pipefail; CHECK_ODB=$(ECO_CHECK_ODB) ECO_START=$(ECO_CHECK_START) ECO_CHANGE_LIMIT=$(ECO_CHANGE_LIMIT) \
	  $(OPENROAD_BATCH) scripts/check_eco_changes.tcl 2>&1 | tee $(ECO_CHECKS_DIR)/changes.log

eco-check-flop: $(ECO_CHECK_ODB) $(ECO_CHECK_START) $(ECO_CHECK_CHAINS) $(ECO_CHECK_START_CHAINS)
	@mkdir -p $(ECO_CHECKS_DIR)
	set -o pipefail; CHECK_ODB=$(ECO_CHECK_ODB) ECO_START=$(ECO_CHECK_START) ECO_FLOP=$(ECO_FLOP) \
	  ECO_CLOCK=$(ECO_FLOP_CLOCK) ECO_LEAF_FANOUT=$(ECO_LEAF_FANOUT) ECO_START_CHAINS=$(ECO_CHECK_START_CHAINS) \
	  ECO_CHAINS=$(ECO_CHECK_CHAINS) $(OPENROAD_BATCH) scripts/check_eco_flop.tcl 2>&1 | tee $(ECO_CHECKS_DIR)/flop.log

# the base revision's checks, by the same recipes
eco-check-utilization: $(ECO_CHECK_ODB)
	$(call check_utilization,$<,$(ECO_CHECKS_DIR))

$(ECO_CHECKS_DIR)/clock_tree/6_final.spef: $(ECO_CHECK_ODB)
	$(call extract_parasitics,$<,$@)

eco-check-clock-tree: $(ECO_CHECKS_DIR)/clock_tree/6_final.spef
	$(call check_clock_tree,$(ECO_CHECK_ODB),$<,$(ECO_CHECKS_DIR)/clock_tree)

eco-check-topmetal2: $(ECO_CHECK_GDS)
	$(call check_topmetal2,$<)

eco-check-gds-antennas: $(ECO_CHECK_GDS)
	$(call check_gds_antennas,$<,$(ECO_CHECKS_DIR)/gds_antennas)

# The ECO's chain report holds the chain with the new flop, one register longer than the base's.
eco-check-scan-shift: $(ECO_CHECK_NETLIST) $(ECO_CHECK_CHAINS)
	$(call check_scan_shift,$(ECO_CHECK_NETLIST),$(ECO_CHECK_CHAINS),$(ECO_CHECKS_DIR)/scan_shift)

eco-check-fourstate: $(ECO_CHECK_SYNTH)
	$(call check_fourstate,$<,$(ECO_CHECKS_DIR)/fourstate)

# Bad inputs: small layouts made at test time from tests/cases/eco/start.def by the edit scripts beside it.
# The ECO's other checks run the base's recipes, whose own bad inputs run in own-checks-test.
ECO_CASES := tests/cases/eco
ECO_TESTS := $(CHECKS_TESTS)/eco
eco_edit = ECO_EDIT=$(2) ECO_EDIT_START=$(ECO_TESTS)/start.odb ECO_EDIT_OUT=$(ECO_TESTS)/$(3).odb \
  $(OPENROAD_BATCH) $(ECO_CASES)/$(1) > $(ECO_TESTS)/$(3).edit.log 2>&1 \
  || { tail -5 $(ECO_TESTS)/$(3).edit.log; echo "edit $(2) of $(1) failed"; exit 1; }
expect_success = { $(2); } > $(CHECKS_TESTS)/$(1).log 2>&1 \
  && echo "$(1): passes as it should: $$(tail -1 $(CHECKS_TESTS)/$(1).log)" \
  || { echo "$(1): the good input failed (see $(CHECKS_TESTS)/$(1).log)"; exit 1; }
eco_changes = CHECK_ODB=$(ECO_TESTS)/$(1).odb ECO_START=$(ECO_TESTS)/start.odb ECO_CHANGE_LIMIT=$(ECO_CHANGE_LIMIT) \
  $(OPENROAD_BATCH) scripts/check_eco_changes.tcl
eco_flop = CHECK_ODB=$(ECO_TESTS)/$(1).odb ECO_START=$(ECO_TESTS)/start.odb ECO_FLOP=$(ECO_FLOP) \
  ECO_CLOCK=$(ECO_FLOP_CLOCK) ECO_LEAF_FANOUT=$(ECO_LEAF_FANOUT) ECO_START_CHAINS=$(ECO_CASES)/start_chains.txt \
  ECO_CHAINS=$(ECO_CASES)/$(2) $(OPENROAD_BATCH) scripts/check_eco_flop.tcl

eco-checks-test: eco-check-changes-test eco-check-flop-test eco-check-fourstate-test

$(ECO_TESTS)/start.odb: $(ECO_CASES)/start.def
	@mkdir -p $(@D)
	@printf 'read_lef %s\nread_lef %s\nread_lef %s\nread_def %s\nwrite_db %s\n' \
	  $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $< $@ \
	  | $(OPENROAD_BATCH) > $(@:.odb=.log) 2>&1 || { tail -5 $(@:.odb=.log); rm -f $@; exit 1; }

eco-check-changes-test: $(ECO_TESTS)/start.odb
	@$(call eco_edit,changes.tcl,over,changes_over)
	@$(call expect_failure,eco_changes,FAIL 201 instances added or moved,$(call eco_changes,changes_over))
	@for item in 'cells and macros: 197 added, 4 moved, 1 removed, 1 resized' \
	  'fill and decap cells (CORE SPACER), not counted against the limit: 1 added, 0 moved, 2 removed, 0 resized' \
	  'FAIL macro u_list.sram_0 moved' 'FAIL grid of VDD differs'; do \
	  grep -m1 -F -- "$$item" $(CHECKS_TESTS)/eco_changes.log || { echo "eco_changes: no '$$item'"; exit 1; }; \
	done
	@$(call eco_edit,changes.tcl,limit,changes_limit)
	@$(call expect_success,eco_changes_limit,$(call eco_changes,changes_limit))

eco-check-flop-test: $(ECO_TESTS)/start.odb
	@for edit in good full_leaf new_leaf gated_leaf; do \
	  $(call eco_edit,flop.tcl,$$edit,flop_$$edit); \
	done
	@$(call expect_success,eco_flop_good,$(call eco_flop,flop_good,eco_chains.txt))
	@$(call expect_failure,eco_flop_full_leaf,FAIL clock leaf clknet_leaf_full has 9 sinks,\
	  $(call eco_flop,flop_full_leaf,start_chains.txt))
	@grep -m1 -- 'is on no scan chain of the ECO' $(CHECKS_TESTS)/eco_flop_full_leaf.log \
	  || { echo "eco_flop_full_leaf: no scan chain failure"; exit 1; }
	@$(call expect_failure,eco_flop_new_leaf,so it is not an existing leaf,\
	  $(call eco_flop,flop_new_leaf,start_chains.txt))
	@grep -m1 -- 'FAIL ECO chain 0 traces 12 registers' $(CHECKS_TESTS)/eco_flop_new_leaf.log \
	  || { echo "eco_flop_new_leaf: no chain report failure"; exit 1; }
	@$(call expect_failure,eco_flop_gated_leaf,is not on the clk_core tree through buffers alone,\
	  $(call eco_flop,flop_gated_leaf,eco_chains.txt))

# FOUR_PLANES from a register without reset, read as CONTROL bit 0
eco-check-fourstate-test:
	@mkdir -p $(CHECKS_TESTS)
	@$(call expect_failure,eco_fourstate,FOURSTATE FAIL CONTROL read gives 0000000X,bash scripts/check_fourstate.sh \
	  $(ECO_CASES)/unknown_control.v $(CHECKS_TESTS)/eco_fourstate)
