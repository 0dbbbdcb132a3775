# ----------------------------------------------------------------------------
# Makefile : build entry points of the voqtx block
# ----------------------------------------------------------------------------
SHELL          := /bin/bash
.SHELLFLAGS    := -eu -o pipefail -c

BUILD_DIR      := build
PLATFORM_DIR   := $(BUILD_DIR)/platform/asap7
SYNTH_DIR      := $(BUILD_DIR)/synth
EQUIV_DIR      := $(BUILD_DIR)/equiv
EQUIV_REAL_DIR  = $(abspath $(shell realpath -m $(EQUIV_DIR)))
SIGNOFF_CONFIG := signoff/voqtx.toml

FLOW_SDC       := constraints/voqtx.sdc
NUM_VOQ        ?=
FLOW_HOME      ?= /opt/orfs/flow

# The RTL list of design.json, in its order
ifeq ($(origin RTL_FILES), undefined)
RTL_FILES      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

include tools/tools.mk
-include flow/flow.mk

.PHONY: all platform synth equiv early signoff-ci ci clean-synth

all: synth

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
platform: $(PLATFORM_DIR).diff

$(PLATFORM_DIR).diff: flow/make_platform.sh
	flow/make_platform.sh $(FLOW_HOME)/platforms/asap7 $(PLATFORM_DIR)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(SYNTH_DIR)/voqtx.v $(SYNTH_DIR)/voqtx.sdc

$(SYNTH_DIR)/voqtx.v: $(RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT) $(wildcard design.json) $(PLATFORM_DIR).diff
	rm -rf $(SYNTH_DIR)/voqtx.v $(SYNTH_DIR)/stages $(SYNTH_DIR)/reference $(SYNTH_DIR)/reports
	mkdir -p $(SYNTH_DIR)/reference $(SYNTH_DIR)/reports
	$(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/reports/summary.txt

$(SYNTH_DIR)/voqtx.sdc: $(FLOW_SDC)
	mkdir -p $(SYNTH_DIR)
	cp $< $@

clean-synth:
	rm -rf $(SYNTH_DIR)

# ----------------------------------------------------------------------------
# Equivalence of the synthesized netlist with the RTL
# ----------------------------------------------------------------------------
equiv: $(SYNTH_DIR)/voqtx.v $(EQUIV_JOB)
	$(EQUIV_JOB) $(SYNTH_DIR) $(PLATFORM_DIR) "$(SYNTH_VT)" $(EQUIV_REAL_DIR)
	$(EQUIV_RUN)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Each partial run keeps its own folder
signoff-ci:
	signoff validate $(SIGNOFF_CONFIG)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff_ci

early: $(SYNTH_DIR)/voqtx.v
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_DIR)/voqtx.v --out $(BUILD_DIR)/signoff_early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: signoff-ci synth early equiv
