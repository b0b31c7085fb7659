# Oviedo-TSB build: make help lists the targets
SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/oviedo_tsb.toml

include mk/sim.mk
include mk/model.mk
include mk/flow.mk
include mk/postroute.mk
include mk/signoff.mk
include mk/handoff.mk
include mk/eco.mk

.PHONY: help ci early signoff signoff-quick

help:
	@echo "make sim        testbench runs on the RTL (Verilator)"
	@echo "make model      Murphi protocol models (outside CI)"
	@echo "make synth      synthesis with scan flops"
	@echo "make place      floorplan, power grid and placement"
	@echo "make cts        clock tree and timing repair"
	@echo "make route      global and detailed routing with antenna repair"
	@echo "make finish     fill, final report, GDS, netlist and DEF"
	@echo "make postroute  post-route repair: SRAM loads, hold and antennas repaired on the routed database"
	@echo "make eco        the ECO revision: the four-plane rule by script on the routed base"
	@echo "make handoff    views for chip assembly of both revisions: GDS, LEF, pin order, Liberty, netlist, SPEF, SDC"
	@echo "make own-checks our own checks of the targets that sign-off does not measure (eco-checks: of the ECO)"
	@echo "make ci         what CI runs"
	@echo "make signoff    both revisions to GDS, both sign-offs, our own checks and the hand-off views"

# sign-off groups that need only the sources
signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/quick

ci: signoff-quick eco-bench place early check-floorplan
