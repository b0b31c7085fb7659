# ECO revision: the four-plane rule as a patch on a copy of the frozen sources, synthesized for the
# equivalence proof, and applied by a script to the signed-off routed database.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_SOURCES := design.json $(RTL_FILES) $(wildcard tb/*) $(wildcard model/*.sv)

.PHONY: eco-src

eco-src: $(ECO_SRC)/design.json

# The copy is made again whenever a source or a patch changes in content. Its design.json names the
# copied files, so that the bench and the sign-off of the ECO revision read the patched ones.
ECO_GOALS := eco-src eco-synth eco eco-signoff eco-checks eco-bench signoff handoff ci
ifneq ($(filter $(ECO_GOALS),$(MAKECMDGOALS)),)
ECO_SRC_KEY := $(call content_key,eco_src,$(ECO_SOURCES) $(ECO_PATCHES) mk/eco.mk)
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
