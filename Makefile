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
SIGNOFF_CONFIG := signoff/voqtx_900.toml
STAMP_DIR      := $(BUILD_DIR)/stamps
STAMP_TOOL     := flow/content_stamp.sh

FLOW_SDC       := constraints/voqtx.sdc
NUM_VOQ        ?=
FLOW_HOME      ?= /opt/orfs/flow

# The RTL list of design.json, in its order
ifeq ($(origin RTL_FILES), undefined)
RTL_FILES      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

.DEFAULT_GOAL := all

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Rules depend on the stamps of their sources, not on the sources. A stamp is
# rewritten, and its date moves, only when its source's content changes, so a
# checkout with new file dates rebuilds nothing. Its recipe also runs under
# make -n (+): a dry run then compares contents instead of taking every
# source with a new date as changed.
stamps = $(patsubst %,$(STAMP_DIR)/%.sha256,$(1))

$(STAMP_DIR)/%.sha256: %
	+$(STAMP_TOOL) $@ $<

include tools/tools.mk
-include flow/flow.mk
-include checks/checks.mk

.PHONY: all platform synth equiv equiv-place equiv-final early signoff-ci uplink-mutants uplink-mutants-case ci clean-synth

all: synth

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
platform: $(PLATFORM_DIR).diff

$(PLATFORM_DIR).diff: $(call stamps,flow/make_platform.sh)
	flow/make_platform.sh $(FLOW_HOME)/platforms/asap7 $(PLATFORM_DIR)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(SYNTH_DIR)/voqtx.v $(SYNTH_DIR)/voqtx.sdc

$(SYNTH_DIR)/voqtx.v: $(call stamps,$(RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT) $(wildcard design.json)) \
                      $(PLATFORM_DIR).diff
	rm -rf $(SYNTH_DIR)/voqtx.v $(SYNTH_DIR)/stages $(SYNTH_DIR)/reference $(SYNTH_DIR)/reports
	mkdir -p $(SYNTH_DIR)/reference $(SYNTH_DIR)/reports
	$(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/reports/summary.txt

$(SYNTH_DIR)/voqtx.sdc: $(call stamps,$(FLOW_SDC))
	mkdir -p $(SYNTH_DIR)
	cp $(FLOW_SDC) $@

clean-synth:
	rm -rf $(SYNTH_DIR)

# ----------------------------------------------------------------------------
# Equivalence of the synthesized and placed netlists with the RTL
# ----------------------------------------------------------------------------
equiv: $(SYNTH_DIR)/voqtx.v $(EQUIV_JOB)
	$(EQUIV_ENV) $(EQUIV_JOB) $(SYNTH_DIR) $(PLATFORM_DIR) "$(SYNTH_VT)" $(EQUIV_REAL_DIR)
	$(EQUIV_RUN)

# The placed netlist has its scan chains stitched and its ports buffered.
equiv-place: EQUIV_DIR := $(BUILD_DIR)/equiv_place
equiv-place: $(FLOW_DIR)/5_3_place.v $(SYNTH_DIR)/voqtx.v $(EQUIV_JOB)
	$(EQUIV_ENV) $(EQUIV_JOB) $(SYNTH_DIR) $(PLATFORM_DIR) "$(SYNTH_VT)" $(EQUIV_REAL_DIR) \
		$(FLOW_DIR)/5_3_place.v
	$(EQUIV_RUN)

# The final netlist, after the clock tree stage has stitched the chains again
# and the repairs after routing.
equiv-final: EQUIV_DIR := $(BUILD_DIR)/equiv_final
equiv-final: $(FLOW_DIR)/voqtx_final.v $(SYNTH_DIR)/voqtx.v $(EQUIV_JOB)
	$(EQUIV_ENV) $(EQUIV_JOB) $(SYNTH_DIR) $(PLATFORM_DIR) "$(SYNTH_VT)" $(EQUIV_REAL_DIR) \
		$(FLOW_DIR)/voqtx_final.v
	$(EQUIV_RUN)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Each partial run keeps its own folder
signoff-ci:
	signoff validate $(SIGNOFF_CONFIG)
	signoff validate signoff/voqtx_900_eco.toml
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff_ci

early: $(SYNTH_DIR)/voqtx.v
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_DIR)/voqtx.v --out $(BUILD_DIR)/signoff_early

# Hand-written mutants of the uplink-off register and its use, each of which
# the bench must catch; the case gives a mutant that changes nothing, which
# must survive and fail the run.
uplink-mutants:
	python3 tests/uplink_off_mutants.py --simulator "$(CHECK_SIM_RUN)" --out $(BUILD_DIR)/uplink_off_mutants

uplink-mutants-case:
	! python3 tests/uplink_off_mutants.py --simulator "$(CHECK_SIM_RUN)" --out $(BUILD_DIR)/uplink_off_mutants_case \
		--given-only --mutant rtl/voqtx_parser.sv "uplink_off <= '0;" "uplink_off <= 4'b0000;" \
		> $(BUILD_DIR)/uplink_off_mutants_case.log 2>&1
	grep -E '^given_0 +SURVIVED' $(BUILD_DIR)/uplink_off_mutants_case.log
	grep '^FAIL uplink_off_mutants: 1 of 1 mutants not caught' $(BUILD_DIR)/uplink_off_mutants_case.log

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Sign-off's own checks and the bench first, then synthesis with its early
# checks and equivalence, then the layout through placement.
ci: signoff-ci uplink-mutants uplink-mutants-case synth early equiv flow-ci

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
VIEW_DIR       := $(FLOW_DIR)/views
HANDOFF_DIR    := $(BUILD_DIR)/handoff
VIEW_CORNERS   := slow typical fast
VIEW_SUFFIXES  := SS TT FF
RUN_NAME       ?= local

# A hand-off from a tree with uncommitted changes says so beside the commit.
HANDOFF_COMMIT  = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),+changes)
HANDOFF_NOTE    = voqtx hand-off, run $(RUN_NAME), commit $(HANDOFF_COMMIT)
SRAM_ESTIMATE   = the SRAMs have a typical view only, so the periods and arcs through them are estimates here

$(FLOW_DIR)/voqtx_final.spef: $(FLOW_DIR)/9_final.odb
	$(call written_with,$<)

# One session for each corner's Liberty; the slow one also writes the
# abstract and both netlists.
$(VIEW_DIR)/voqtx_%.stamp: $(FLOW_DIR)/9_final.odb $(FLOW_DIR)/voqtx_final.spef \
                           $(call stamps,flow/views.tcl constraints/voqtx_view.sdc) $(FLOW_COMMON)
	mkdir -p $(VIEW_DIR) $(FLOW_LOG_DIR)
	$(FLOW_ENV) VIEW_CORNER=$* $(PNR_RUN) flow/views.tcl > $(FLOW_LOG_DIR)/views_$*.log 2>&1 \
		|| { tail -20 $(FLOW_LOG_DIR)/views_$*.log; exit 1; }
	touch $@

views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/voqtx_$(corner).stamp)

# Every file gets a comment line with the run and commit where its format has
# one; the GDS goes unchanged, as sign-off judged it, and the manifest names
# its run, commit and checksum with those of the rest.
handoff: $(FLOW_DIR)/voqtx_final.gds views
	test -n "$(shell git rev-parse --short HEAD)"
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/constraints
	cp $(FLOW_DIR)/voqtx_final.gds $(HANDOFF_DIR)/voqtx.gds
	sed '1i # $(HANDOFF_NOTE)' $(VIEW_DIR)/voqtx.lef > $(HANDOFF_DIR)/voqtx.lef
	sed '1i // $(HANDOFF_NOTE), without taps, fill and decap' $(VIEW_DIR)/voqtx.v > $(HANDOFF_DIR)/voqtx.v
	sed '1i // $(HANDOFF_NOTE), with taps, fill, decap and supplies' $(VIEW_DIR)/voqtx_physical.v \
		> $(HANDOFF_DIR)/voqtx_physical.v
	sed '1a // $(HANDOFF_NOTE), one extraction for every corner' $(FLOW_DIR)/voqtx_final.spef \
		> $(HANDOFF_DIR)/voqtx.spef
	sed -e '1i /* $(HANDOFF_NOTE), functional mode */' -e 's|^  comment : "";|  comment : "$(HANDOFF_NOTE)";|' \
		$(VIEW_DIR)/voqtx_TT.lib > $(HANDOFF_DIR)/voqtx_TT.lib
	for suffix in SS FF; do \
		sed -e '1i /* $(HANDOFF_NOTE), functional mode; $(SRAM_ESTIMATE) */' \
			-e 's|^  comment : "";|  comment : "$(HANDOFF_NOTE)";|' \
			$(VIEW_DIR)/voqtx_$$suffix.lib > $(HANDOFF_DIR)/voqtx_$$suffix.lib; \
	done
	for file in voqtx.sdc voqtx_func.sdc voqtx_shift.sdc; do \
		sed '1i # $(HANDOFF_NOTE)' constraints/$$file > $(HANDOFF_DIR)/constraints/$$file; \
	done
	sed '1i # $(HANDOFF_NOTE)' $(FLOW_DIR)/scan_chains.txt > $(HANDOFF_DIR)/voqtx_scan_chains.txt
	for suffix in $(VIEW_SUFFIXES); do \
		grep -q '^  comment : "$(HANDOFF_NOTE)";' $(HANDOFF_DIR)/voqtx_$$suffix.lib; \
	done
	cd $(HANDOFF_DIR) && { echo "# $(HANDOFF_NOTE)"; find . -type f ! -name voqtx_manifest.txt | sort | xargs sha256sum; } > voqtx_manifest.txt
	cat $(HANDOFF_DIR)/voqtx_manifest.txt

# The small picture of the README, from the final DEF
picture-doc: $(FLOW_DIR)/9_final.odb
	$(FLOW_ENV) PICTURE_STAGE=9_final PICTURE_WIDTH=720 PICTURE_FILE=$(abspath doc/layout.png) \
		QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_splash flow/picture.tcl \
		> $(FLOW_LOG_DIR)/doc_picture.log 2>&1
	$(FLOW_ENV) PICTURE_STAGE=9_final PICTURE_WIDTH=720 PICTURE_MARK='spare_*' PICTURE_FILE=$(abspath doc/spares.png) \
		QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -gui -no_splash flow/picture.tcl \
		> $(FLOW_LOG_DIR)/doc_spares_picture.log 2>&1
	test -s doc/spares.png

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# The command judges the layout; the own scripts cover what it does not.
# SIGNOFF_ARGS takes --record for a run that records its figures.
SIGNOFF_JOBS   ?= 8
SIGNOFF_ARGS   ?=

signoff: handoff
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/voqtx \
		|| status=$$?; \
	$(MAKE) checks || status=1; \
	$(MAKE) spare-report || status=1; \
	$(MAKE) spare-report-gates-case || status=1; \
	$(MAKE) spare-report-reach-case || status=1; \
	$(MAKE) flat-hold-case || status=1; \
	$(MAKE) sram-clocks || status=1; \
	$(MAKE) flat-hold || status=1; \
	exit $$status

.PHONY: views handoff picture-doc signoff

# ----------------------------------------------------------------------------
# Metal-only patches
# ----------------------------------------------------------------------------
# The base is the routed layout that the checkout builds. The rehearsal of
# flow/eco/rehearsal_900.edits names nets of release 2.0's layout and stops
# on any other, so it runs at commit 8bafdba, whose build gives the sums of
# runs/base_2.0.sums. The rehearsals on release 1.4 run from that release's
# last commits.
PATCH_FROM     := $(FLOW_DIR)
PATCH_EDITS    := flow/eco/rehearsal_900.edits
PATCH_DIR      := $(BUILD_DIR)/patch
PATCH_HELD     ?= V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
PATCH_LEFT_OUT := spare_24_0_flop_0
PATCH_CASE     := connect    spare_24_0_flop_0 D net17255
PATCH_WRONG    := connect    spare_24_0_flop_0 D _020702_
PATCH_SIGNOFF  := $(BUILD_DIR)/signoff/voqtx_900_eco
PATCH_CHECKS   := $(BUILD_DIR)/checks_patch
PATCH_MADE     := -o $(PATCH_DIR)/9_final.odb -o $(PATCH_DIR)/voqtx_final.gds -o $(PATCH_DIR)/voqtx_final.spef \
                  -o $(PATCH_DIR)/voqtx_final.v -o $(PATCH_DIR)/scan_chains.txt

# The proof of the patched netlist and its wrong case come before routing.
patch: $(FLOW_DIR)/voqtx_final.gds synth
	$(MAKE) eco-equiv ECO_FROM=$(PATCH_FROM) ECO_DIR=$(PATCH_DIR) ECO_EDITS=$(PATCH_EDITS)
	$(MAKE) eco-equiv-case ECO_FROM=$(PATCH_FROM) ECO_DIR=$(PATCH_DIR) ECO_EDITS=$(PATCH_EDITS) \
		ECO_CASE_LINE="$(PATCH_CASE)" ECO_CASE_WRONG="$(PATCH_WRONG)"
	$(MAKE) eco ECO_FROM=$(PATCH_FROM) ECO_DIR=$(PATCH_DIR) ECO_EDITS=$(PATCH_EDITS) ECO_HELD="$(PATCH_HELD)"
	cp $(PATCH_FROM)/scan_chains.txt $(PATCH_DIR)/scan_chains.txt

# The spare report with the used spares and its case, and the idle check,
# which gives the cost of the quarter that the patch opens
patch-checks:
	status=0; \
	$(MAKE) spare-report FLOW_DIR=$(PATCH_DIR) SPARE_USED=$(PATCH_EDITS) $(PATCH_MADE) || status=1; \
	$(MAKE) spare-report-eco-case FLOW_DIR=$(PATCH_DIR) SPARE_USED=$(PATCH_EDITS) SPARE_LEFT_OUT=$(PATCH_LEFT_OUT) \
		$(PATCH_MADE) || status=1; \
	$(MAKE) check-idle-power FLOW_DIR=$(PATCH_DIR) CHECK_DIR=$(PATCH_CHECKS) $(PATCH_MADE) || status=1; \
	exit $$status

signoff-patch: patch
	status=0; signoff run signoff/voqtx_900_eco.toml -D release=$(BUILD_DIR) -D eco=$(PATCH_DIR) \
		-j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(PATCH_SIGNOFF) || status=$$?; \
	$(MAKE) patch-checks || status=1; exit $$status

.PHONY: patch patch-checks signoff-patch
