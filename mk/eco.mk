# ECO revision: the four-plane rule as a patch on a copy of the frozen sources, synthesized for the
# equivalence proof, and applied by a script to the signed-off routed database.

ECO_DIR := build/eco
ECO_SIGNOFF_CONFIG := signoff/oviedo_tsb_eco.toml
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_SOURCES := design.json $(RTL_FILES) $(wildcard tb/*) $(wildcard model/*.sv)

.PHONY: eco-src

eco-src: $(ECO_SRC)/design.json

# The copy is made again whenever a source or a patch changes in content. Its design.json names the
# copied files, so that the bench and the sign-off of the ECO revision read the patched ones.
ECO_GOALS := eco-src eco-synth eco eco-signoff eco-checks eco-bench signoff handoff ci

include mk/eco_checks.mk
ifneq ($(filter $(ECO_GOALS),$(MAKECMDGOALS)),)
ECO_SRC_KEY := $(call content_key,eco_src,$(ECO_SOURCES) $(ECO_PATCHES))
ECO_SYNTH_KEY := $(call content_key,eco_synth,design.json $(RTL_FILES) eco/rtl.patch flow/config.mk flow/synth.mk \
  flow/synth_abc.tcl flow/synth_abc.script)
endif

$(ECO_SRC)/design.json: $(ECO_SRC_KEY)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r design.json rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json,sys; \
	  d = json.load(open(sys.argv[1])); root = sys.argv[2] + "/"; \
	  d["files"] = [root + f for f in d["files"]]; d["inc"] = [root + f for f in d["inc"]]; \
	  d["bench"]["files"] = [root + f for f in d["bench"]["files"]]; d["bench"]["inc"] = [root + f for f in d["bench"]["inc"]]; \
	  d["model"] = root + d["model"]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ $(ECO_SRC)

# synthesis of the patched RTL with the base's recipe: the netlist that equivalence proves the ECO
# layout against, and the ECO revision's cell count
ECO_VARIANT := eco
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/oviedo_tsb/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/oviedo_tsb/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/oviedo_tsb/$(ECO_VARIANT)
ECO_STAMPS := $(FLOW_WORK)/stamps/$(ECO_VARIANT)
ECO_ORFS := $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(ORFS))
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

.PHONY: eco-synth

eco-synth: $(ECO_STAMPS)/synth.done

$(ECO_STAMPS)/synth.done: $(ECO_SYNTH_KEY) | $(ECO_SRC)/design.json
	@mkdir -p $(@D)
	$(ECO_ORFS) VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO_RTL_FILES))" do-yosys-canonicalize do-yosys
	touch $@

# The ECO on the signed-off routed database: a first pass that makes the change and routes it, and a
# second that repairs setup and hold of the changed region on the first pass's extraction. Each pass
# has its own stamp, so a change to the second pass's script or settings starts from the first pass's
# database. The variant eco's final report and GDS come from the flow's own steps.
ECO_FLOP_INSTANCE = $(ECO_FLOP)$$_DFFE_PN0P_
# Cells of the script, against the limit of 200 added or moved, which the router's antenna diodes
# share. ECO_PUSH_SELECTS: banks whose four-plane test may read the final mask, with the vote in the
# push mux's select, each on a new inverter where the vote's complement has no free slot.
# ECO_COUNT_XOR_LOADS: the most pins of the base's count bit 1 that its XNOR may drive.
# ECO_PUSH_GATE_SLACK: the base push's setup slack in ns below which the push mux is made of NAND gates.
# ECO_TEST_BUFFER_DISTANCE: the distance in um from a four-plane test to its bank's push beyond which
# the test drives its load through ECO_TEST_BUFFER.
ECO_PUSH_SELECTS := 12
ECO_COUNT_XOR_LOADS := 2
ECO_PUSH_GATE_SLACK := 0.15
ECO_TEST_BUFFER_DISTANCE := 300
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_ENV = ECO_FLOP='$(ECO_FLOP_INSTANCE)' ECO_NETS=$(ECO_RESULTS)/eco_nets.tcl ECO_SCAN_BASE=$(CURDIR)/$(SCAN_REPORT) \
  ECO_SCAN_LINK=$(ECO_RESULTS)/eco_scan_link.txt ECO_LEAF_FANOUT=$(ECO_LEAF_FANOUT) ECO_FANOUT_LIMIT=8 ECO_PUSH_SELECTS=$(ECO_PUSH_SELECTS) \
  ECO_COUNT_XOR_LOADS=$(ECO_COUNT_XOR_LOADS) ECO_FANOUT_BUFFER=sg13g2_buf_16 ECO_FANOUT_INVERTER=sg13g2_inv_8 \
  ECO_PUSH_GATE_SLACK=$(ECO_PUSH_GATE_SLACK) ECO_TEST_BUFFER=sg13g2_buf_8 ECO_TEST_BUFFER_DISTANCE=$(ECO_TEST_BUFFER_DISTANCE)
# The second pass sizes the ECO's cells, and the base's combinational cells on the paths through the
# ECO that miss setup or come within ECO_REPAIR_SETUP_MARGIN of it. The margin covers the change of the
# extraction after the pass routes again (0.03 ns on run f9). A sized base cell without room moves, while the change limit lasts after the first pass's cells
# and ECO_REPAIR_RESERVE antenna diodes.
ECO_REPAIR_ENV = ECO_REPAIR_SETUP_MARGIN=0.05 ECO_REPAIR_ROUNDS=4 ECO_CHANGE_LIMIT=$(ECO_CHANGE_LIMIT) \
  ECO_REPAIR_RESERVE=2

ifneq ($(filter $(ECO_GOALS),$(MAKECMDGOALS)),)
$(shell mkdir -p $(FLOW_STAMPS))
$(file >$(FLOW_STAMPS)/eco_pass1.settings,$(ECO_ENV))
$(file >$(FLOW_STAMPS)/eco_repair.settings,$(ECO_REPAIR_ENV))
ECO_PASS1_KEY := $(call content_key,eco_pass1,mk/postroute.mk flow/eco.tcl flow/eco_route.tcl flow/sram_diodes.tcl flow/eco_nets.py \
  flow/postroute_timing.tcl flow/postroute_extract.tcl constraints/*.sdc $(FLOW_STAMPS)/eco_pass1.settings)
ECO_KEY := $(call content_key,eco,mk/eco.mk mk/postroute.mk flow/eco_repair.tcl flow/eco_route.tcl flow/sram_diodes.tcl flow/eco_verify.py \
  flow/postroute_timing.tcl flow/postroute_extract.tcl constraints/*.sdc $(FLOW_STAMPS)/eco_repair.settings)
endif

.PHONY: eco

eco: $(ECO_STAMPS)/eco.done

$(ECO_STAMPS)/pass1.done: $(ECO_PASS1_KEY) $(ECO_STAMPS)/synth.done $(FLOW_STAMPS)/postroute.done
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	rm -f $(ECO_RESULTS)/6_* $(ECO_RESULTS)/postroute_* $(ECO_STAMPS)/eco.done
	python3 flow/eco_nets.py $(FINAL_NETLIST) $(ECO_LIBERTY) $(ECO_RESULTS)/eco_nets.tcl > $(ECO_LOGS)/eco_nets.log 2>&1 \
	  || { cat $(ECO_LOGS)/eco_nets.log; exit 1; }
	POSTROUTE_SOURCE=$(CURDIR)/$(FINAL_ODB) POSTROUTE_NAME=before $(ECO_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/postroute_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_before
	$(ECO_ENV) ECO_PASS=1 ECO_SOURCE=$(CURDIR)/$(FINAL_ODB) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -s $(ECO_RESULTS)/6_1_fill.odb
	mv $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_0_eco_pass1.odb
	POSTROUTE_SOURCE=$(ECO_RESULTS)/6_0_eco_pass1.odb POSTROUTE_NAME=pass1 $(ECO_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/postroute_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_pass1
	touch $@

$(ECO_STAMPS)/eco.done: $(ECO_KEY) $(ECO_STAMPS)/pass1.done
	rm -f $(ECO_RESULTS)/6_1_* $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/postroute_after.*
	$(ECO_ENV) $(ECO_REPAIR_ENV) ECO_PASS=2 ECO_SOURCE=$(ECO_RESULTS)/6_0_eco_pass1.odb $(ECO_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_repair
	test -s $(ECO_RESULTS)/6_1_fill.odb
	POSTROUTE_SOURCE=$(ECO_RESULTS)/6_1_fill.odb POSTROUTE_NAME=after $(ECO_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/postroute_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_after
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds
	set -o pipefail; python3 flow/eco_verify.py $(ECO_RESULTS)/6_final.v $(ECO_LIBERTY) | tee $(ECO_LOGS)/eco_verify.log
	touch $@

build/flow/results/ihp-sg13g2/oviedo_tsb/eco/6_final.odb build/flow/results/ihp-sg13g2/oviedo_tsb/eco/6_final.gds \
  build/flow/results/ihp-sg13g2/oviedo_tsb/eco/6_final.v build/flow/reports/ihp-sg13g2/oviedo_tsb/eco/scan_chains.txt: \
  $(ECO_STAMPS)/eco.done

# the patched bench on the patched RTL, in CI beside the base's sign-off groups
.PHONY: eco-bench

eco-bench: $(ECO_SRC)/design.json
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/eco_quick
# The simulation of the ECO's rewiring on its netlist with two planted faults: it must fail on both.
.PHONY: eco-verify-test

eco-verify-test: build/flow/results/ihp-sg13g2/oviedo_tsb/eco/6_final.v
	@mkdir -p $(CHECKS_TESTS)
	@sed -f tests/cases/eco/verify_faults.sed $< > $(CHECKS_TESTS)/eco_faults.v
	@$(call expect_failure,eco_verify,ECO VERIFY FAIL CONTROL write,python3 flow/eco_verify.py \
	  $(CHECKS_TESTS)/eco_faults.v $(ECO_LIBERTY))
	@grep -m1 'FAIL bank 3 entry 0 bit 1' $(CHECKS_TESTS)/eco_verify.log || { echo "eco_verify: no bank 3 failure"; exit 1; }

eco-checks-test: eco-verify-test
