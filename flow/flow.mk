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
SIGNOFF_CONFIG ?= signoff/voqtx.toml

PICTURE_TOOL   ?= openroad
GDS_TOOL       ?= klayout
FLOW_ENV        = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
                  FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(THREADS)

FLOW_COMMON    := flow/settings.tcl flow/stage.tcl
FLOW_SCAN      := flow/scan_common.tcl

.PHONY: floorplan place cts route gds report-modes check-place check-floorplan check-floorplan-case \
        early-place flow-ci clean-flow

floorplan: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/5_3_place.odb $(FLOW_DIR)/5_3_place.png
cts: $(FLOW_DIR)/6_cts.odb
route: $(FLOW_DIR)/8_detail_route.odb
gds: $(FLOW_DIR)/voqtx_final.gds $(FLOW_DIR)/9_final.png

# Each stage reads the last one's database and writes its own, with a DEF and a log.
define run_stage
	mkdir -p $(FLOW_LOG_DIR)
	$(FLOW_ENV) $(PNR_RUN) flow/$(1).tcl 2>&1 | tee $(FLOW_LOG_DIR)/$(2).log
endef

# ----------------------------------------------------------------------------
# Floorplan, taps and power grid
# ----------------------------------------------------------------------------
$(FLOW_DIR)/1_floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_NETLIST) $(FLOW_SDC) $(PLATFORM_DIR).diff
	$(call run_stage,floorplan,1_floorplan)

$(FLOW_DIR)/2_tapcell.odb: flow/tapcell.tcl $(FLOW_COMMON) $(FLOW_DIR)/1_floorplan.odb
	$(call run_stage,tapcell,2_tapcell)

$(FLOW_DIR)/3_pdn.odb: flow/pdn.tcl $(FLOW_COMMON) $(FLOW_DIR)/2_tapcell.odb
	$(call run_stage,pdn,3_pdn)

# ----------------------------------------------------------------------------
# Scan and placement
# ----------------------------------------------------------------------------
$(FLOW_DIR)/4_scan_swap.odb: flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW_SCAN) $(FLOW_DIR)/3_pdn.odb
	$(call run_stage,scan_swap,4_scan_swap)

$(FLOW_DIR)/5_1_global_place.odb: flow/global_place.tcl $(FLOW_COMMON) $(FLOW_DIR)/4_scan_swap.odb
	$(call run_stage,global_place,5_1_global_place)

$(FLOW_DIR)/5_2_scan_stitch.odb: flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_SCAN) $(FLOW_DIR)/5_1_global_place.odb
	$(call run_stage,scan_stitch,5_2_scan_stitch)

$(FLOW_DIR)/5_3_place.odb: flow/place.tcl $(FLOW_COMMON) $(FLOW_DIR)/5_2_scan_stitch.odb
	$(call run_stage,place,5_3_place)

# ----------------------------------------------------------------------------
# Clock tree, routing and hand-off
# ----------------------------------------------------------------------------
$(FLOW_DIR)/6_cts.odb: flow/cts.tcl $(FLOW_COMMON) $(FLOW_DIR)/5_3_place.odb
	$(call run_stage,cts,6_cts)

$(FLOW_DIR)/7_global_route.odb: flow/global_route.tcl $(FLOW_COMMON) $(FLOW_DIR)/6_cts.odb
	$(call run_stage,global_route,7_global_route)

$(FLOW_DIR)/8_detail_route.odb: flow/detail_route.tcl $(FLOW_COMMON) $(FLOW_DIR)/7_global_route.odb
	$(call run_stage,detail_route,8_detail_route)

$(FLOW_DIR)/9_final.odb $(FLOW_DIR)/voqtx_final.def &: flow/finish.tcl $(FLOW_COMMON) $(FLOW_DIR)/8_detail_route.odb
	$(call run_stage,finish,9_final)

$(FLOW_DIR)/voqtx_final.gds: flow/merge_gds.py $(FLOW_DIR)/voqtx_final.def
	$(GDS_TOOL) -zz -rd platform=$(PLATFORM_DIR) -rd def_file=$(FLOW_DIR)/voqtx_final.def \
		-rd gds_file=$@ -r flow/merge_gds.py 2>&1 | tee $(FLOW_LOG_DIR)/merge_gds.log

# ----------------------------------------------------------------------------
# Picture, reports and checks
# ----------------------------------------------------------------------------
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl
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

early-place: $(FLOW_DIR)/5_3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_3_place.def --out $(BUILD_DIR)/signoff_early_place

flow-ci: check-place check-floorplan check-floorplan-case

clean-flow:
	rm -rf $(FLOW_DIR)
