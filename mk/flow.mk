# Flow stages through OpenROAD-flow-scripts. Each stage reruns when the content of its inputs
# changes, and starts from the database that the stage before it saved under build/flow.

# Every stage, the post-route repair and sign-off included, runs on this many threads by default: the
# count of the signed-off run, so that make signoff with no variables makes that run again. Results
# repeat exactly only at one thread count. The machine has 15 cores and 48 GB.
FLOW_THREADS ?= 14
FLOW_VARIANT ?= base
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/oviedo_tsb/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/oviedo_tsb/$(FLOW_VARIANT)
FLOW_STAMPS := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(shell command -v openroad) \
  OPENSTA_EXE=$(shell command -v sta) YOSYS_EXE=$(shell command -v yosys)

FLOW_SDC ?= constraints/oviedo_tsb.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# $(call content_key,STAGE,FILES) names a file that is rewritten only when the files' content changes.
content_key = $(shell mkdir -p $(FLOW_STAMPS) && \
  key=$$(cat $(2) 2>&1 | sha256sum) && \
  { [ "$$(cat $(FLOW_STAMPS)/$(1).key 2>/dev/null)" = "$$key" ] || echo "$$key" > $(FLOW_STAMPS)/$(1).key; } && \
  echo $(FLOW_STAMPS)/$(1).key)

# Every make in the checkout reads this file, and the keys are written as it is read. They are only
# formed for the flow's own goals, so that a run of the bench or of the model leaves the stamps alone.
FLOW_GOALS := synth floorplan place cts global-route route finish postroute check-floorplan early place-image ci signoff \
  eco-synth eco eco-signoff own-checks eco-checks handoff handoff-base handoff-eco
ifneq ($(filter $(FLOW_GOALS),$(MAKECMDGOALS)),)
SYNTH_KEY := $(call content_key,synth,design.json $(RTL_FILES) flow/config.mk flow/synth.mk \
  flow/synth_abc.tcl flow/synth_abc.script)
FLOORPLAN_KEY := $(call content_key,floorplan,flow/config.mk flow/floorplan.mk constraints/*.sdc \
  flow/make_tracks.tcl flow/fastroute.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pins.tcl \
  flow/check_macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/check_supply.tcl)
PLACE_KEY := $(call content_key,place,flow/config.mk flow/place.mk flow/scan_stitch.tcl \
  flow/check_constraints.tcl flow/report_place.tcl flow/place_resize.tcl flow/weak_drivers.tcl)
CTS_KEY := $(call content_key,cts,flow/config.mk flow/cts.mk $(wildcard flow/cts_*.tcl) flow/weak_drivers.tcl)
ROUTE_KEY := $(call content_key,route,flow/config.mk flow/route.mk flow/finish.mk $(wildcard flow/route_*.tcl))
FINISH_KEY := $(call content_key,finish,flow/config.mk flow/finish.mk $(wildcard flow/finish_*.tcl))
endif

.PHONY: synth floorplan place cts global-route route finish check-floorplan early place-image

synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
place: $(FLOW_STAMPS)/place.done
cts: $(FLOW_STAMPS)/cts.done
global-route: $(FLOW_STAMPS)/grt.done
route: $(FLOW_STAMPS)/route.done
finish: $(FLOW_STAMPS)/finish.done

$(FLOW_STAMPS)/synth.done: $(SYNTH_KEY)
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	$(ORFS) do-yosys-canonicalize do-yosys
	touch $@

# The SDC is read first when the netlist becomes a database: a name in it that matches nothing
# only gives a warning there, so the log is searched for one.
$(FLOW_STAMPS)/floorplan.done: $(FLOORPLAN_KEY) $(FLOW_STAMPS)/synth.done
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	@status=0; grep -E 'STA-[0-9]+\].* not found' $(FLOW_LOGS)/1_synth.log || status=$$?; \
	  test $$status -eq 1 || { echo "The SDC names an object that does not exist"; exit 1; }
	$(ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/place.done: $(PLACE_KEY) $(FLOW_STAMPS)/floorplan.done
	$(ORFS) do-place
	touch $@

$(FLOW_STAMPS)/cts.done: $(CTS_KEY) $(FLOW_STAMPS)/place.done
	$(ORFS) do-cts
	touch $@

# Global routing alone is a stamp of its own, so that a run can be judged before detailed routing.
$(FLOW_STAMPS)/grt.done: $(ROUTE_KEY) $(FLOW_STAMPS)/cts.done
	$(ORFS) do-5_1_grt
	touch $@

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/grt.done
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(FLOW_STAMPS)/finish.done: $(FINISH_KEY) $(FLOW_STAMPS)/route.done
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

check-floorplan: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

place-image: $(FLOW_RESULTS)/3_place.png

early: place
	signoff run signoff/oviedo_tsb.toml --early $(FLOW_RESULTS)/3_place.odb

# picture of the placed design, for the run records
$(FLOW_RESULTS)/3_place.png: $(FLOW_STAMPS)/place.done scripts/layout_image.py
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_RESULTS)/3_place.def' | openroad -no_init -exit -no_splash
	klayout -zz -r scripts/layout_image.py -rd def=$(FLOW_RESULTS)/3_place.def -rd png=$@
