# Murphi models of the crossing order and the bank pipeline (Debian package rumur)

model_saved_goal := $(.DEFAULT_GOAL)

MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL_SOURCE := $(MODEL_ROOT)/model/murphi
MODEL_BUILD := $(MODEL_ROOT)/build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300

model_run = sh $(MODEL_SOURCE)/run_model.sh $(MODEL_BUILD)

.PHONY: model model-faults model-clean model-tools

model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@command -v cc >/dev/null || { echo "model: cc not found"; exit 1; }
	@command -v timeout >/dev/null || { echo "model: timeout not found"; exit 1; }

model: model-tools
	@$(model_run) crossing_order $(MODEL_SOURCE)/crossing_order.m $(MODEL_THREADS) $(MODEL_TIMEOUT)
	@$(model_run) crossing_order_deep $(MODEL_SOURCE)/crossing_order.m $(MODEL_THREADS) $(MODEL_TIMEOUT) \
	  QUEUE_DEPTH=2 VOTES_MAX=1 DRAIN_CHECK=false
	@$(model_run) bank_pipeline $(MODEL_SOURCE)/bank_pipeline.m $(MODEL_THREADS) $(MODEL_TIMEOUT)
	@$(model_run) bank_pipeline_eco $(MODEL_SOURCE)/bank_pipeline.m $(MODEL_THREADS) $(MODEL_TIMEOUT) \
	  FOUR_PLANE_RULE=true

# One thread searches breadth first, so every counterexample is a shortest one.
model-faults: model-tools
	@$(model_run) crossing_order_no_parity $(MODEL_SOURCE)/crossing_order.m 1 $(MODEL_TIMEOUT) \
	  PARITY_QUEUES=false expect "vote processed outside its crossing"
	@$(model_run) crossing_order_no_hold $(MODEL_SOURCE)/crossing_order.m 1 $(MODEL_TIMEOUT) \
	  HOLD_RULE=false expect "vote processed outside its crossing"
	@$(model_run) crossing_order_no_room $(MODEL_SOURCE)/crossing_order.m 1 $(MODEL_TIMEOUT) \
	  ROOM_RULE=false expect "stub FIFO written while full"
	@$(model_run) bank_pipeline_one_forward $(MODEL_SOURCE)/bank_pipeline.m 1 $(MODEL_TIMEOUT) \
	  FORWARD_DEPTH=1 expect "update stage works on a stale word"
	@$(model_run) bank_pipeline_no_marker_scrub $(MODEL_SOURCE)/bank_pipeline.m 1 $(MODEL_TIMEOUT) \
	  SCRUB_ON_MARKERS=false expect "word outlives its tag"

model-clean:
	rm -rf $(MODEL_BUILD)

.DEFAULT_GOAL := $(model_saved_goal)
