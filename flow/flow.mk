# ----------------------------------------------------------------------------
# flow.mk : layout stages from floorplan to GDS
# ----------------------------------------------------------------------------

BUILD_DIR      ?= build
SYNTH_DIR      ?= $(BUILD_DIR)/synth
PLATFORM_DIR   ?= $(BUILD_DIR)/platform/asap7
FLOW_SDC       ?= constraints/voqtx.sdc
FLOW_DIR       ?= $(BUILD_DIR)/flow
FLOW_NETLIST   ?= $(SYNTH_DIR)/voqtx.v
FLOW_LOG_DIR   := $(FLOW_DIR)/logs
SIGNOFF_CONFIG ?= signoff/voqtx_900.toml

PICTURE_TOOL   ?= openroad
GDS_TOOL       ?= klayout
FLOW_ENV        = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
                  FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(THREADS) FLOW_HOOKS=$(PNR_HOOKS)

STAMP_DIR      ?= $(BUILD_DIR)/stamps
STAMP_TOOL     ?= flow/content_stamp.sh

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Each section of the settings has a stamp of its own, so that a stage is
# redone only for the settings that it or an earlier stage reads. Every stage
# reads the head, the design, the libraries, the layers and the SDC.
setting_stamps  = $(patsubst %,$(STAMP_DIR)/settings/%.sha256,$(1))

$(STAMP_DIR)/settings/%.sha256: flow/settings.tcl
	+$(STAMP_TOOL) $@ flow/settings.tcl $*

FLOW_COMMON    := $(call stamps,flow/stage.tcl $(FLOW_SDC)) $(call setting_stamps,head design libraries layers)
FLOW_SCAN      := $(call stamps,flow/scan_common.tcl)
stage_inputs    = $(call stamps,flow/$(1).tcl) $(call setting_stamps,$(2)) $(FLOW_COMMON)

.PHONY: floorplan place spares cts route gds report-modes check-place check-place-case check-floorplan \
        check-floorplan-case early-place flow-ci clean-flow

floorplan: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/5_3_place.odb $(FLOW_DIR)/5_3_place.png
spares: $(FLOW_DIR)/5_4_spares.odb
cts: $(FLOW_DIR)/6_cts.odb
route: $(FLOW_DIR)/8_detail_route.odb
gds: $(FLOW_DIR)/voqtx_final.gds $(FLOW_DIR)/9_final.png

# Each stage reads the last one's database and writes its own, with a DEF and a log.
define run_stage
	mkdir -p $(FLOW_LOG_DIR)
	$(FLOW_ENV) $(PNR_RUN) flow/$(1).tcl 2>&1 | tee $(FLOW_LOG_DIR)/$(2).log
endef

# A file that a stage writes beside its database has a rule of its own rather
# than a grouped target, whose update make -n does not pass on.
define written_with
	@test -f $@ || { echo "$@ is missing: remove $(1) to run its stage again" >&2; exit 1; }
endef

# ----------------------------------------------------------------------------
# Floorplan, taps and power grid
# ----------------------------------------------------------------------------
$(FLOW_DIR)/1_floorplan.odb: $(call stage_inputs,floorplan,floorplan macros pins scan) $(FLOW_SCAN) \
                             $(FLOW_NETLIST) $(PLATFORM_DIR).diff
	$(call run_stage,floorplan,1_floorplan)

$(FLOW_DIR)/2_tapcell.odb: $(call stage_inputs,tapcell,taps macros) $(FLOW_DIR)/1_floorplan.odb
	$(call run_stage,tapcell,2_tapcell)

$(FLOW_DIR)/3_pdn.odb: $(call stage_inputs,pdn,power_grid macros) $(FLOW_DIR)/2_tapcell.odb
	$(call run_stage,pdn,3_pdn)

# ----------------------------------------------------------------------------
# Scan and placement
# ----------------------------------------------------------------------------
$(FLOW_DIR)/4_scan_swap.odb: $(call stage_inputs,scan_swap,scan) $(FLOW_SCAN) $(FLOW_DIR)/3_pdn.odb
	$(call run_stage,scan_swap,4_scan_swap)

$(FLOW_DIR)/5_1_global_place.odb: $(call stage_inputs,global_place,placement) $(FLOW_DIR)/4_scan_swap.odb
	$(call run_stage,global_place,5_1_global_place)

$(FLOW_DIR)/5_2_scan_stitch.odb: $(call stage_inputs,scan_stitch,scan) $(FLOW_SCAN) $(FLOW_DIR)/5_1_global_place.odb
	$(call run_stage,scan_stitch,5_2_scan_stitch)

$(FLOW_DIR)/5_3_place.odb: $(call stage_inputs,place,repair) $(FLOW_DIR)/5_2_scan_stitch.odb
	$(call run_stage,place,5_3_place)

$(FLOW_DIR)/5_3_place.v: $(FLOW_DIR)/5_3_place.odb
	$(call written_with,$<)

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
$(FLOW_DIR)/5_4_spares.odb: $(call stage_inputs,spares,spares scan macros floorplan) $(FLOW_SCAN) \
                            $(call stamps,flow/spare_islands.py) $(FLOW_DIR)/5_3_place.odb
	$(call run_stage,spares,5_4_spares)

# ----------------------------------------------------------------------------
# Clock tree, routing and hand-off
# ----------------------------------------------------------------------------
$(FLOW_DIR)/6_cts.odb: $(call stage_inputs,cts,clock_tree repair scan routing) $(FLOW_SCAN) $(call stamps,flow/scan_reorder.tcl) \
                       $(FLOW_DIR)/5_4_spares.odb
	$(call run_stage,cts,6_cts)

$(FLOW_DIR)/7_global_route.odb: $(call stage_inputs,global_route,routing repair) $(FLOW_DIR)/6_cts.odb
	$(call run_stage,global_route,7_global_route)

$(FLOW_DIR)/8_detail_route.odb: $(call stage_inputs,detail_route,routing repair) \
                                $(call stamps,$(wildcard $(PNR_HOOKS)/detail_route.tcl)) $(FLOW_DIR)/7_global_route.odb
	$(call run_stage,detail_route,8_detail_route)

$(FLOW_DIR)/9_final.odb: $(call stage_inputs,finish,routing) $(FLOW_DIR)/8_detail_route.odb
	$(call run_stage,finish,9_final)

$(FLOW_DIR)/voqtx_final.def: $(FLOW_DIR)/9_final.odb
	$(call written_with,$<)

$(FLOW_DIR)/voqtx_final.gds: $(call stamps,flow/merge_gds.py) $(FLOW_DIR)/voqtx_final.def
	$(GDS_TOOL) -zz -rd platform=$(PLATFORM_DIR) -rd def_file=$(FLOW_DIR)/voqtx_final.def \
		-rd gds_file=$@ -r flow/merge_gds.py 2>&1 | tee $(FLOW_LOG_DIR)/merge_gds.log

# ----------------------------------------------------------------------------
# Picture, reports and checks
# ----------------------------------------------------------------------------
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb $(call stamps,flow/picture.tcl) $(call setting_stamps,head design libraries)
	mkdir -p $(FLOW_LOG_DIR)
	$(FLOW_ENV) PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_splash flow/picture.tcl \
		> $(FLOW_LOG_DIR)/$*_picture.log 2>&1

REPORT_STAGE   ?= 5_3_place

report-modes: $(FLOW_DIR)/$(REPORT_STAGE).odb
	for mode in func shift; do \
		$(FLOW_ENV) REPORT_STAGE=$(REPORT_STAGE) REPORT_MODE=$$mode $(PNR_RUN) flow/report_mode.tcl \
			> $(FLOW_LOG_DIR)/$(REPORT_STAGE)_$$mode.log 2>&1; \
		cat $(FLOW_DIR)/reports/$(REPORT_STAGE)_$$mode.rpt; \
	done

CHECK_STAGE    ?= 5_3_place

check-place: $(FLOW_DIR)/$(CHECK_STAGE).odb
	$(FLOW_ENV) CHECK_STAGE=$(CHECK_STAGE) $(PNR_RUN) flow/check_place.tcl 2>&1 \
		| tee $(FLOW_LOG_DIR)/check_place.log

# The check must fail on each fault of a known bad placement.
check-place-case: $(FLOW_DIR)/$(CHECK_STAGE).odb
	! $(FLOW_ENV) CHECK_STAGE=$(CHECK_STAGE) CHECK_CASE=tests/cases/place_bad.tcl \
		$(PNR_RUN) flow/check_place.tcl > $(FLOW_LOG_DIR)/check_place_case.log 2>&1
	grep '^FAIL  constraints_matched' $(FLOW_LOG_DIR)/check_place_case.log
	grep '^FAIL  endpoints_constrained' $(FLOW_LOG_DIR)/check_place_case.log
	grep '^FAIL  macros_legal' $(FLOW_LOG_DIR)/check_place_case.log
	grep '^FAIL  port_buffers' $(FLOW_LOG_DIR)/check_place_case.log
	grep '^FAIL  supplies_connected' $(FLOW_LOG_DIR)/check_place_case.log

check-floorplan: $(FLOW_DIR)/$(CHECK_STAGE).odb
	$(FLOW_ENV) CHECK_STAGE=$(CHECK_STAGE) $(PNR_RUN) flow/check_floorplan.tcl 2>&1 \
		| tee $(FLOW_LOG_DIR)/check_floorplan.log

# The check must fail on a known bad floorplan.
check-floorplan-case: $(FLOW_DIR)/$(CHECK_STAGE).odb
	! $(FLOW_ENV) CHECK_STAGE=$(CHECK_STAGE) CHECK_CASE=tests/cases/floorplan_bad.tcl \
		$(PNR_RUN) flow/check_floorplan.tcl > $(FLOW_LOG_DIR)/check_floorplan_case.log 2>&1
	grep '^FAIL  orientation_u_voq_store_lo' $(FLOW_LOG_DIR)/check_floorplan_case.log
	grep '^FAIL  pin_sides' $(FLOW_LOG_DIR)/check_floorplan_case.log
	grep '^FAIL  routing_layers' $(FLOW_LOG_DIR)/check_floorplan_case.log
	grep '^FAIL  outline_frozen' $(FLOW_LOG_DIR)/check_floorplan_case.log

# The DEF of the placed stage has its scan ports stitched and buffered.
early-place: $(FLOW_DIR)/5_3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_3_place.def --out $(BUILD_DIR)/signoff_early_place

# ----------------------------------------------------------------------------
# Timing plan
# ----------------------------------------------------------------------------
# Every failing setup endpoint of a stage at the slow corner, one line each,
# and their classes by unit, ends, logic levels and wire span. TIMING_STAGE
# 9_final reads the stage's SPEF (TIMING_SPEF names another). TIMING_AFTER
# names the list of another layout, whose slack of the same endpoints is
# added beside each class.
TIMING_STAGE   ?= 5_3_place
TIMING_SPEF    ?=
TIMING_BELOW   ?= 0
TIMING_AFTER   ?=

# It reads the stage as it stands and builds none: FLOW_DIR may name the
# folder of another run.
timing-plan: $(call stamps,flow/timing_plan.tcl flow/timing_classes.py)
	test -f $(FLOW_DIR)/$(TIMING_STAGE).odb
	mkdir -p $(FLOW_LOG_DIR) $(FLOW_DIR)/reports
	$(FLOW_ENV) TIMING_STAGE=$(TIMING_STAGE) TIMING_SPEF=$(TIMING_SPEF) TIMING_BELOW=$(TIMING_BELOW) \
		TIMING_OUT=$(FLOW_DIR)/reports/$(TIMING_STAGE)_failing.tsv $(PNR_RUN) flow/timing_plan.tcl \
		> $(FLOW_LOG_DIR)/$(TIMING_STAGE)_timing_plan.log 2>&1 \
		|| { tail -5 $(FLOW_LOG_DIR)/$(TIMING_STAGE)_timing_plan.log; exit 1; }
	python3 flow/timing_classes.py $(FLOW_DIR)/reports/$(TIMING_STAGE)_failing.tsv \
		$(if $(TIMING_AFTER),--after $(TIMING_AFTER)) > $(FLOW_DIR)/reports/$(TIMING_STAGE)_classes.txt
	cat $(FLOW_DIR)/reports/$(TIMING_STAGE)_classes.txt

.PHONY: timing-plan

# ----------------------------------------------------------------------------
# Clock tree stability
# ----------------------------------------------------------------------------
# Tree nets, core_clk register skew without and with the spare flops, and
# each spare flop's arrival beside the registers within its island's reach,
# on the final layout as it stands (FLOW_DIR may name another run's folder).
clock-report:
	test -f $(FLOW_DIR)/9_final.odb
	mkdir -p $(FLOW_LOG_DIR) $(FLOW_DIR)/reports
	$(FLOW_ENV) $(PNR_RUN) flow/clock_report.tcl > $(FLOW_LOG_DIR)/clock_report.log 2>&1 \
		|| { tail -5 $(FLOW_LOG_DIR)/clock_report.log; exit 1; }
	head -3 $(FLOW_DIR)/reports/clock_report.txt
	tail -1 $(FLOW_DIR)/reports/clock_report.txt

.PHONY: clock-report

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------
# Clock arrival of each SRAM and the slack of its address, write and read
# paths at SS and FF, on sign-off's parasitics where they exist.
SRAM_SIGNOFF   ?= $(BUILD_DIR)/signoff/voqtx

sram-clocks: $(FLOW_DIR)/9_final.odb
	$(FLOW_ENV) SRAM_SIGNOFF=$(SRAM_SIGNOFF) $(PNR_RUN) flow/sram_clocks.tcl \
		> $(FLOW_LOG_DIR)/sram_clocks.log 2>&1 || { tail -5 $(FLOW_LOG_DIR)/sram_clocks.log; exit 1; }
	cat $(FLOW_DIR)/reports/sram_clocks.txt
	grep -q '^PASS sram_clock_window' $(FLOW_DIR)/reports/sram_clocks.txt

# The window check must fail where the window is shut.
sram-clocks-case: $(FLOW_DIR)/9_final.odb
	$(FLOW_ENV) SRAM_SIGNOFF=$(SRAM_SIGNOFF) SRAM_CLOCK_WINDOW="* 0 0" $(PNR_RUN) flow/sram_clocks.tcl \
		> $(FLOW_LOG_DIR)/sram_clocks_case.log 2>&1 || { tail -5 $(FLOW_LOG_DIR)/sram_clocks_case.log; exit 1; }
	grep '^FAIL sram_clock_window' $(FLOW_DIR)/reports/sram_clocks.txt

.PHONY: sram-clocks sram-clocks-case

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# Count by master and island, reach from the control registers, and the ties
# of every spare, on the final layout. The check must fail on the placed
# stage, which has no spares yet.
# On a patched layout, SPARE_USED names the patch's edit file.
SPARE_USED     ?=

spare-report: $(FLOW_DIR)/9_final.odb
	$(FLOW_ENV) SPARE_USED=$(SPARE_USED) $(PNR_RUN) flow/spare_report.tcl > $(FLOW_LOG_DIR)/spare_report.log 2>&1 \
		|| { tail -5 $(FLOW_LOG_DIR)/spare_report.log; exit 1; }
	cat $(FLOW_DIR)/reports/spare_report.txt
	grep -q '^PASS spares' $(FLOW_DIR)/reports/spare_report.txt

# The same check on the spare stage, before the clock tree
check-spares: $(FLOW_DIR)/5_4_spares.odb
	$(FLOW_ENV) SPARE_STAGE=5_4_spares SPARE_REPORT=$(FLOW_DIR)/reports/spare_report_placed.txt $(PNR_RUN) \
		flow/spare_report.tcl > $(FLOW_LOG_DIR)/spare_report_placed.log 2>&1 \
		|| { tail -5 $(FLOW_LOG_DIR)/spare_report_placed.log; exit 1; }
	grep -E '^(spare cells|PASS|FAIL)' $(FLOW_DIR)/reports/spare_report_placed.txt
	grep -q '^PASS spares' $(FLOW_DIR)/reports/spare_report_placed.txt

spare-report-case: $(FLOW_DIR)/5_3_place.odb
	$(FLOW_ENV) SPARE_STAGE=5_3_place SPARE_REPORT=$(FLOW_DIR)/reports/spare_report_case.txt $(PNR_RUN) \
		flow/spare_report.tcl > $(FLOW_LOG_DIR)/spare_report_case.log 2>&1
	grep '^FAIL spares' $(FLOW_DIR)/reports/spare_report_case.txt

# The check must fail on an island gate hung on the free clock and a root
# enable whose tie input is on the reset net.
spare-report-gates-case: $(FLOW_DIR)/9_final.odb
	$(FLOW_ENV) SPARE_CASE=tests/cases/spare_gates_bad.tcl SPARE_REPORT=$(FLOW_DIR)/reports/spare_report_gates_case.txt \
		$(PNR_RUN) flow/spare_report.tcl > $(FLOW_LOG_DIR)/spare_report_gates_case.log 2>&1
	grep -E '^  spare_[0-9]+_[0-9]+_gate_core_clk/CLK does not come from a root gate' \
		$(FLOW_DIR)/reports/spare_report_gates_case.txt
	grep -E '^  spare_root_[0-9]+_core_clk_enable/B is not on a tie net' $(FLOW_DIR)/reports/spare_report_gates_case.txt
	grep '^FAIL spares' $(FLOW_DIR)/reports/spare_report_gates_case.txt

# On a patched layout the check must fail when the edit file leaves out a
# used spare (SPARE_LEFT_OUT), which then counts as a spare that lost its tie.
SPARE_LEFT_OUT ?=

spare-report-eco-case: $(FLOW_DIR)/9_final.odb
	test -f "$(SPARE_USED)" -a -n "$(SPARE_LEFT_OUT)"
	grep -v '$(SPARE_LEFT_OUT) ' $(SPARE_USED) > $(FLOW_DIR)/reports/spare_used_case.edits
	$(FLOW_ENV) SPARE_USED=$(FLOW_DIR)/reports/spare_used_case.edits SPARE_REPORT=$(FLOW_DIR)/reports/spare_report_eco_case.txt \
		$(PNR_RUN) flow/spare_report.tcl > $(FLOW_LOG_DIR)/spare_report_eco_case.log 2>&1
	grep -E '^  $(SPARE_LEFT_OUT)/' $(FLOW_DIR)/reports/spare_report_eco_case.txt
	grep '^FAIL spares' $(FLOW_DIR)/reports/spare_report_eco_case.txt

# The check must fail on a control register moved out of every island's
# reach: the report allows nothing beyond 25 um.
spare-report-reach-case: $(FLOW_DIR)/9_final.odb
	$(FLOW_ENV) SPARE_CASE=tests/cases/spare_reach_bad.tcl SPARE_REPORT=$(FLOW_DIR)/reports/spare_report_reach_case.txt \
		$(PNR_RUN) flow/spare_report.tcl > $(FLOW_LOG_DIR)/spare_report_reach_case.log 2>&1
	grep '^case: ' $(FLOW_LOG_DIR)/spare_report_reach_case.log
	grep -E '^  a control register lies [0-9.]+ um from the nearest island' \
		$(FLOW_DIR)/reports/spare_report_reach_case.txt
	grep '^FAIL spares' $(FLOW_DIR)/reports/spare_report_reach_case.txt

.PHONY: spare-report spare-report-case spare-report-gates-case spare-report-reach-case spare-report-eco-case check-spares

# ----------------------------------------------------------------------------
# Hold in a parent
# ----------------------------------------------------------------------------
# Hold at every endpoint of the signed-off block, alone and flat in a parent
# whose clock leaf is strong, nominal or weak, at each corner and mode, on the
# parasitics and constraints that sign-off wrote. The block alone is timed in
# sign-off's own timer and must read as sign-off within 0.1 ps, with hold at
# or above zero. The parents are timed in the router, whose flat parent is
# annotated but whose timer reads some arcs of the kit apart from sign-off's.
# A parent's hold at each endpoint is therefore sign-off's slack plus the
# parent's effect, the router's slack in the parent less its slack alone, and
# it must not fall below zero. FLAT_RUN may name another timer for the
# router's runs.
FLAT_SIGNOFF     ?= $(BUILD_DIR)/signoff/voqtx
FLAT_DIR         ?= $(BUILD_DIR)/flat_hold
FLAT_LEAVES      := BUFx16f_ASAP7_75t_L:10:10 BUFx12f_ASAP7_75t_L:30:20 BUFx4_ASAP7_75t_L:60:40
FLAT_RUN         ?= $(PNR_RUN)
FLAT_TIMEOUT     ?= 1800
FLAT_JOBS        ?= 6
flat_hold_env     = $(FLOW_ENV) FLAT_SIGNOFF=$(FLAT_SIGNOFF)
flat_hold_run     = $(flat_hold_env) timeout $(FLAT_TIMEOUT) $(FLAT_RUN) flow/flat_hold.tcl
flat_signoff_run  = $(flat_hold_env) FLOW_THREADS=1 timeout $(FLAT_TIMEOUT) $(STA_RUN) flow/flat_hold.tcl
flat_hold_check   = [ $$rc -eq 0 ] && grep -q '^PASS flat_hold' $$log \
                    || { echo "$$log: exit status $$rc"; tail -5 $$log; status=1; }
flat_hold_wait    = log=$${job\#*:}; rc=0; wait $${job%%:*} || rc=$$?; $(flat_hold_check)

# A run passes on exit status 0 with its PASS line. Old results are removed
# first, so that a parent never reads a block table of an earlier run. The
# runs against sign-off take one thread and about 3.2 GB each, and up to
# FLAT_JOBS of them run at once. Each is waited on in the order started, and
# all are done before the router starts.
flat-hold: $(FLOW_DIR)/voqtx_final.v
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)
	status=0; jobs=; \
	for corner in FF TT SS; do for mode in func shift; do \
		log=$(FLAT_DIR)/signoff_$${mode}_$$corner.log; \
		FLAT_DIR=$(FLAT_DIR) FLAT_VIEW=signoff FLAT_CORNER=$$corner FLAT_MODE=$$mode \
			$(flat_signoff_run) > $$log 2>&1 & \
		jobs="$$jobs $$!:$$log"; \
		set -- $$jobs; \
		if [ $$# -ge $(FLAT_JOBS) ]; then job=$$1; shift; jobs="$$*"; $(flat_hold_wait); fi; \
	done; done; \
	for job in $$jobs; do $(flat_hold_wait); done; \
	for corner in FF TT SS; do for mode in func shift; do \
		log=$(FLAT_DIR)/block_$${mode}_$$corner.log; rc=0; \
		FLAT_DIR=$(FLAT_DIR) FLAT_VIEW=block FLAT_CORNER=$$corner FLAT_MODE=$$mode \
			$(flat_hold_run) > $$log 2>&1 || rc=$$?; \
		$(flat_hold_check); \
		for leaf in $(FLAT_LEAVES); do \
			IFS=: read cell wire slew <<< "$$leaf"; \
			log=$(FLAT_DIR)/parent_$${cell}_$${mode}_$$corner.log; rc=0; \
			FLAT_DIR=$(FLAT_DIR) FLAT_VIEW=parent FLAT_CORNER=$$corner FLAT_MODE=$$mode \
				FLAT_LEAF=$$cell FLAT_LEAF_WIRE=$$wire FLAT_LEAF_SLEW=$$slew \
				$(flat_hold_run) > $$log 2>&1 || rc=$$?; \
			$(flat_hold_check); \
		done; \
	done; done; \
	grep -h -E '^sign-off: ' $(FLAT_DIR)/signoff_*.log || status=1; \
	grep -H -E '^(case|mode, corner|worst (sum|in parent|effect|alone) |under 30 ps)' $(FLAT_DIR)/compare_*.txt || status=1; \
	grep -h -E '^(PASS|FAIL) flat_hold' $(FLAT_DIR)/*.log || status=1; \
	exit $$status

# The check must fail on hold below zero in a parent, on a block that reads
# apart from sign-off at one endpoint, and on sign-off timing that is missing
# or cut short, each at FF in func. The first run gives the router's block
# table that the parent case reads, and its verdict is left to flat-hold. The
# stand-in sign-off timing of the second case is sign-off's own table with
# its first endpoint 0.5 ps better in every row, so that only this endpoint
# can read apart, by 0.5 ps to within 1 fs.
FLAT_CASE_DIR    ?= $(BUILD_DIR)/flat_hold_case
FLAT_CASE_TIMING  = $(FLAT_SIGNOFF)/timing/func/FF/sta.tsv
flat_case_run     = FLAT_CORNER=FF FLAT_MODE=func $(flat_hold_run)
flat_case_signoff = FLAT_CORNER=FF FLAT_MODE=func $(flat_signoff_run)

flat-hold-case: $(FLOW_DIR)/voqtx_final.v
	rm -rf $(FLAT_CASE_DIR)
	mkdir -p $(FLAT_CASE_DIR)/apart $(FLAT_CASE_DIR)/missing $(FLAT_CASE_DIR)/cut
	FLAT_DIR=$(FLAT_CASE_DIR) FLAT_VIEW=block $(flat_case_run) > $(FLAT_CASE_DIR)/block.log 2>&1 || true
	test -s $(FLAT_CASE_DIR)/block_func_FF.tsv || { tail -5 $(FLAT_CASE_DIR)/block.log; exit 1; }
	! FLAT_DIR=$(FLAT_CASE_DIR) FLAT_VIEW=parent FLAT_CASE_FILE=tests/cases/flat_hold_bad.tcl $(flat_case_run) \
		> $(FLAT_CASE_DIR)/slack.log 2>&1
	grep '^case: ' $(FLAT_CASE_DIR)/slack.log
	grep -E '^FAIL flat_hold parent \S+: hold below zero at [0-9]+ endpoints, worst -[0-9.]+ ps' $(FLAT_CASE_DIR)/slack.log
	awk -F '\t' '$$1 == "slack" && $$2 == "min" && $$4 == 0 && name == "" { name = $$6 } \
		$$1 == "slack" && $$2 == "min" && $$6 == name { $$5 = sprintf("%.6f", $$5 + 0.0005) } 1' OFS='\t' \
		$(FLAT_CASE_TIMING) > $(FLAT_CASE_DIR)/apart/sta.tsv
	! FLAT_DIR=$(FLAT_CASE_DIR)/apart FLAT_VIEW=signoff FLAT_TIMING=$(FLAT_CASE_DIR)/apart/sta.tsv \
		$(flat_case_signoff) > $(FLAT_CASE_DIR)/apart.log 2>&1
	grep -E '^FAIL flat_hold signoff func_FF: endpoints apart from sign-off by over 0\.1 ps: 1, at most -0\.(499|500|501) ps' \
		$(FLAT_CASE_DIR)/apart.log
	! FLAT_DIR=$(FLAT_CASE_DIR)/missing FLAT_VIEW=signoff FLAT_TIMING=$(FLAT_CASE_DIR)/missing/sta.tsv \
		$(flat_case_signoff) > $(FLAT_CASE_DIR)/missing.log 2>&1
	grep '^FAIL flat_hold signoff func_FF: sign-off timing unreadable: ' $(FLAT_CASE_DIR)/missing.log
	awk -F '\t' '$$1 == "slack" && $$2 == "min" { printf "%s\t%s\t%s\t%s\t%s", $$1, $$2, $$3, $$4, $$5; exit } 1' \
		$(FLAT_CASE_TIMING) > $(FLAT_CASE_DIR)/cut/sta.tsv
	! FLAT_DIR=$(FLAT_CASE_DIR)/cut FLAT_VIEW=signoff FLAT_TIMING=$(FLAT_CASE_DIR)/cut/sta.tsv \
		$(flat_case_signoff) > $(FLAT_CASE_DIR)/cut.log 2>&1
	grep -E '^FAIL flat_hold signoff func_FF: sign-off timing unreadable: line [0-9]+ of \S+ not understood' \
		$(FLAT_CASE_DIR)/cut.log

.PHONY: flat-hold flat-hold-case

# ----------------------------------------------------------------------------
# Continuous integration of the layout
# ----------------------------------------------------------------------------
# Through the scan stitch and detailed placement: the placement checks and
# their bad case, the floorplan checks and theirs, equivalence of the placed
# netlist with the RTL, sign-off's early checks of the placed DEF, and the
# spare stage with its check and that check's bad case.
flow-ci: check-place check-place-case check-floorplan check-floorplan-case equiv-place early-place \
         check-spares spare-report-case

clean-flow:
	rm -rf $(FLOW_DIR)

# ----------------------------------------------------------------------------
# Metal-only ECO
# ----------------------------------------------------------------------------
# The edits are applied to the routed release in ECO_FROM, which is never a
# prerequisite, so that no ECO starts the layout flow. The patch must leave
# the masks in ECO_HELD as they were; the layer comparison fails otherwise.
ECO_EDITS      ?=
ECO_FROM       ?= $(FLOW_DIR)
ECO_DIR        ?= $(BUILD_DIR)/eco
ECO_HELD       ?= M5 M6 M7 M8 M9 V4 V5 V6 V7 V8
ECO_ROUTE_LAYERS ?=
ECO_REGISTERS  ?= $(wildcard $(basename $(ECO_EDITS)).registers)
TECH_LEF       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# The patched netlist comes first, from the same edits, with nothing routed.
eco-netlist:
	test -f "$(ECO_EDITS)" || { echo "ECO_EDITS must name a file of edits" >&2; exit 1; }
	test -f $(ECO_FROM)/9_final.odb
	rm -f $(ECO_DIR)/voqtx_patched.v
	mkdir -p $(ECO_DIR)/logs
	$(FLOW_ENV) ECO_STAGE=netlist ECO_EDITS=$(ECO_EDITS) ECO_FROM=$(ECO_FROM) ECO_DIR=$(ECO_DIR) \
		$(PNR_RUN) flow/eco.tcl > $(ECO_DIR)/logs/eco_netlist.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/logs/eco_netlist.log; exit 1; }
	test -s $(ECO_DIR)/voqtx_patched.v

# Equivalence of the patched netlist with the synthesized netlist of the RTL
# that the patch implements, before routing.
ECO_EQUIV_DIR   = $(abspath $(shell realpath -m $(ECO_DIR)))/equiv
eco-equiv: eco-netlist $(SYNTH_DIR)/voqtx.v
	$(PATCH_EQUIV_JOB) $(SYNTH_DIR)/voqtx.v $(PLATFORM_DIR) "$(SYNTH_VT)" $(ECO_EQUIV_DIR) $(ECO_DIR)/voqtx_patched.v \
		$(ECO_REGISTERS)
	cd $(ECO_EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml

# The proof must fail on a wrong patch: the edit line ECO_CASE_LINE of the
# edit file is replaced by ECO_CASE_WRONG. The checker ends that search
# either with the difference (exit status 1) or, when its budget runs out
# first, with no answer (exit status 2); both fail the patch, and a proof
# or a setup fault (3 to 5) fails the case (tools/ reads the verdict).
ECO_CASE_LINE  ?=
ECO_CASE_WRONG ?=

eco-equiv-case: $(SYNTH_DIR)/voqtx.v
	test -f "$(ECO_EDITS)"
	test -n "$(ECO_CASE_LINE)" -a -n "$(ECO_CASE_WRONG)"
	mkdir -p $(ECO_DIR)/case
	sed -e 's/^$(ECO_CASE_LINE)$$/$(ECO_CASE_WRONG)/' $(ECO_EDITS) > $(ECO_DIR)/case/wrong.edits
	test $$(diff $(ECO_EDITS) $(ECO_DIR)/case/wrong.edits | grep -c '^>') -eq 1
	$(MAKE) eco-netlist ECO_EDITS=$(ECO_DIR)/case/wrong.edits ECO_DIR=$(ECO_DIR)/case
	$(PATCH_EQUIV_JOB) $(SYNTH_DIR)/voqtx.v $(PLATFORM_DIR) "$(SYNTH_VT)" $(ECO_EQUIV_DIR)_case \
		$(ECO_DIR)/case/voqtx_patched.v $(ECO_REGISTERS)
	$(PATCH_EQUIV_CASE) $(ECO_EQUIV_DIR)_case

eco:
	test -f "$(ECO_EDITS)" || { echo "ECO_EDITS must name a file of edits" >&2; exit 1; }
	test -f $(ECO_FROM)/9_final.odb
	rm -rf $(ECO_DIR)/logs $(ECO_DIR)/reports $(ECO_DIR)/9_final.odb $(ECO_DIR)/voqtx_final.*
	mkdir -p $(ECO_DIR)/logs
	$(FLOW_ENV) ECO_EDITS=$(ECO_EDITS) ECO_FROM=$(ECO_FROM) ECO_DIR=$(ECO_DIR) ECO_ROUTE_LAYERS=$(ECO_ROUTE_LAYERS) \
		$(PNR_RUN) flow/eco.tcl 2>&1 \
		| tee $(ECO_DIR)/logs/eco.log
	$(GDS_TOOL) -zz -rd platform=$(PLATFORM_DIR) -rd def_file=$(ECO_DIR)/voqtx_final.def \
		-rd gds_file=$(ECO_DIR)/voqtx_final.gds -r flow/merge_gds.py 2>&1 | tee $(ECO_DIR)/logs/merge_gds.log
	python3 flow/eco_layers.py $(ECO_FROM)/voqtx_final.def $(ECO_DIR)/voqtx_final.def --lef $(TECH_LEF) \
		--hold "$(ECO_HELD)" --report $(ECO_DIR)/reports/eco_layers.rpt

# The comparison must fail on a copy of the release's DEF with a moved M6
# wire, a moved M8 strap and a moved cell.
eco-layers-case:
	test -f $(ECO_FROM)/voqtx_final.def
	mkdir -p $(ECO_DIR)/logs
	python3 tests/cases/eco_layers_bad.py $(ECO_FROM)/voqtx_final.def $(ECO_DIR)/eco_layers_bad.def
	! python3 flow/eco_layers.py $(ECO_FROM)/voqtx_final.def $(ECO_DIR)/eco_layers_bad.def --lef $(TECH_LEF) \
		--hold "$(ECO_HELD)" > $(ECO_DIR)/logs/eco_layers_case.log
	cat $(ECO_DIR)/logs/eco_layers_case.log
	grep -E '^M6 +1 +1 ' $(ECO_DIR)/logs/eco_layers_case.log
	grep -E '^M8 +1 +1 ' $(ECO_DIR)/logs/eco_layers_case.log
	grep -E '^cells moved +1 ' $(ECO_DIR)/logs/eco_layers_case.log
	grep '^FAIL  held layers or base changed: M6 M8 base layers$$' $(ECO_DIR)/logs/eco_layers_case.log

.PHONY: eco eco-netlist eco-equiv eco-equiv-case eco-layers-case
