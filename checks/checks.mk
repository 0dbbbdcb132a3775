# ----------------------------------------------------------------------------
# checks.mk : project checks on the final layout
# ----------------------------------------------------------------------------

FLOW_DIR        ?= $(BUILD_DIR)/flow
CHECK_DIR       ?= $(BUILD_DIR)/checks
SELFTEST_DIR    := $(CHECK_DIR)/selftest
FINAL_NETLIST   ?= $(FLOW_DIR)/voqtx_final.v
FINAL_DEF       ?= $(FLOW_DIR)/voqtx_final.def
FINAL_SPEF      ?= $(FLOW_DIR)/voqtx_final.spef
SCAN_CHAIN_LIST ?= $(FLOW_DIR)/scan_chains.txt

CHECK_NAMES     := scan_shift xprop idle_power slvt_share outline_clocks
CHECK_TARGETS   := check-scan-shift check-xprop check-idle-power check-slvt check-outline-clocks

.PHONY: checks checks-selftest $(CHECK_TARGETS)

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit has Verilog for its RVT cells only. LVT and SLVT cells have the same
# functions, so run-time copies take their names; the primitives that every
# kit file repeats are kept once.
KIT_VERILOG     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_FILES  := $(addprefix $(KIT_VERILOG)/, asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                     asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                     asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
CELL_DIR        := $(CHECK_DIR)/cells
CELL_MODELS     := $(CELL_DIR)/primitives.v $(CELL_DIR)/asap7_R.v $(CELL_DIR)/asap7_L.v $(CELL_DIR)/asap7_SL.v
SRAM_MODELS     := models/fakeram_256x64.sv models/fakeram7_64x28.sv
BENCH_FILES      = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(d["model"], *d["bench"]["files"])')

$(CELL_DIR)/primitives.v: $(KIT_VERILOG)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
	mkdir -p $(CELL_DIR)
	awk '/^primitive/,/^endprimitive/' $< > $@.tmp
	grep -q '^primitive altos_dff ' $@.tmp
	mv $@.tmp $@

$(CELL_DIR)/asap7_%.v: $(KIT_CELL_FILES)
	mkdir -p $(CELL_DIR)
	cat $(KIT_CELL_FILES) | sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@.tmp
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The final layout is never a prerequisite, so that no check starts the
# layout flow; each script fails on a missing file instead.
checks:
	rm -f $(addprefix $(CHECK_DIR)/, $(addsuffix .log, $(CHECK_NAMES)))
	status=0; \
	for target in $(CHECK_TARGETS); do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	echo "---- checks"; \
	for name in $(CHECK_NAMES); do \
		grep -h -E "^(PASS|FAIL) $$name" $(CHECK_DIR)/$$name.log 2>/dev/null || echo "FAIL $$name: no result"; \
	done; \
	exit $$status

check-scan-shift: $(CELL_MODELS)
	mkdir -p $(CHECK_DIR)
	python3 checks/scan_shift.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAIN_LIST) \
		--bench checks/scan_shift_tb.sv --simulator "$(CHECK_SIM_RUN)" --out $(CHECK_DIR)/scan_shift \
		$(CELL_MODELS) $(SRAM_MODELS) 2>&1 | tee $(CHECK_DIR)/scan_shift.log

check-xprop: $(CELL_MODELS)
	mkdir -p $(CHECK_DIR)
	python3 checks/xprop.py --netlist $(FINAL_NETLIST) --bench checks/xprop_tb.sv \
		--simulator "$(CHECK_SIM_RUN)" --out $(CHECK_DIR)/xprop \
		$(CELL_MODELS) $(SRAM_MODELS) 2>&1 | tee $(CHECK_DIR)/xprop.log

check-idle-power: $(CELL_MODELS)
	mkdir -p $(CHECK_DIR)
	$(FLOW_ENV) python3 checks/idle_power.py --netlist $(FINAL_NETLIST) --layout $(FINAL_DEF) \
		--spef $(FINAL_SPEF) --simulator "$(CHECK_SIM_RUN)" --analyser "$(PNR_RUN)" \
		--script checks/idle_power.tcl --out $(CHECK_DIR)/idle_power \
		--models $(CELL_MODELS) $(SRAM_MODELS) --bench $(BENCH_FILES) checks/power_dump.sv \
		2>&1 | tee $(CHECK_DIR)/idle_power.log

check-slvt:
	mkdir -p $(CHECK_DIR)
	python3 checks/slvt_share.py $(FINAL_NETLIST) 2>&1 | tee $(CHECK_DIR)/slvt_share.log

check-outline-clocks:
	mkdir -p $(CHECK_DIR)
	$(FLOW_ENV) $(PNR_RUN) checks/outline_clocks.tcl 2>&1 | tee $(CHECK_DIR)/outline_clocks.log
	grep -q '^PASS outline_clocks' $(CHECK_DIR)/outline_clocks.log

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each check must fail on its bad input, and for the expected reason.
checks-selftest: $(CELL_MODELS)
	mkdir -p $(SELFTEST_DIR)

# Scan: two like chains swapped at their outputs, and one chain cut
	python3 tests/cases/scan_fault.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAIN_LIST) \
		--swapped $(SELFTEST_DIR)/scan_swapped.v --broken $(SELFTEST_DIR)/scan_broken.v
	! python3 checks/scan_shift.py --netlist $(SELFTEST_DIR)/scan_swapped.v --chains $(SCAN_CHAIN_LIST) \
		--bench checks/scan_shift_tb.sv --simulator "$(CHECK_SIM_RUN)" --out $(SELFTEST_DIR)/scan_swapped \
		$(CELL_MODELS) $(SRAM_MODELS) > $(SELFTEST_DIR)/scan_swapped.log 2>&1
	grep -H '^FAIL scan_shift: 2 of 16 chains wrong' $(SELFTEST_DIR)/scan_swapped.log
	! python3 checks/scan_shift.py --netlist $(SELFTEST_DIR)/scan_broken.v --chains $(SCAN_CHAIN_LIST) \
		--bench checks/scan_shift_tb.sv --simulator "$(CHECK_SIM_RUN)" --out $(SELFTEST_DIR)/scan_broken \
		$(CELL_MODELS) $(SRAM_MODELS) > $(SELFTEST_DIR)/scan_broken.log 2>&1
	grep -H '^FAIL scan_shift: 1 of 16 chains wrong' $(SELFTEST_DIR)/scan_broken.log

# Unknown output: a netlist whose host_desc_ready stays X
	! python3 checks/xprop.py --netlist tests/cases/xprop_stuck.v --bench checks/xprop_tb.sv \
		--simulator "$(CHECK_SIM_RUN)" --out $(SELFTEST_DIR)/xprop \
		$(CELL_MODELS) $(SRAM_MODELS) > $(SELFTEST_DIR)/xprop.log 2>&1
	grep -H '^FAIL xprop: [0-9]* unknown control output samples after reset' $(SELFTEST_DIR)/xprop.log

# Idle power: full-load activity given as idle, and an empty dump
	test -f $(CHECK_DIR)/idle_power/workload.vcd || $(MAKE) --no-print-directory check-idle-power || true
	! $(FLOW_ENV) python3 checks/idle_power.py --netlist $(FINAL_NETLIST) --layout $(FINAL_DEF) \
		--spef $(FINAL_SPEF) --simulator "$(CHECK_SIM_RUN)" --analyser "$(PNR_RUN)" \
		--script checks/idle_power.tcl --out $(SELFTEST_DIR)/idle_power_loaded \
		--models $(CELL_MODELS) $(SRAM_MODELS) --bench $(BENCH_FILES) checks/power_dump.sv \
		--idle-vcd $(CHECK_DIR)/idle_power/workload.vcd --workload-vcd $(CHECK_DIR)/idle_power/workload.vcd \
		> $(SELFTEST_DIR)/idle_power_loaded.log 2>&1
	grep -H '^FAIL idle_power: 100.0% of full load' $(SELFTEST_DIR)/idle_power_loaded.log
	! $(FLOW_ENV) python3 checks/idle_power.py --netlist $(FINAL_NETLIST) --layout $(FINAL_DEF) \
		--spef $(FINAL_SPEF) --simulator "$(CHECK_SIM_RUN)" --analyser "$(PNR_RUN)" \
		--script checks/idle_power.tcl --out $(SELFTEST_DIR)/idle_power_empty \
		--models $(CELL_MODELS) $(SRAM_MODELS) --bench $(BENCH_FILES) checks/power_dump.sv \
		--idle-vcd tests/cases/empty_activity.vcd --workload-vcd $(CHECK_DIR)/idle_power/workload.vcd \
		> $(SELFTEST_DIR)/idle_power_empty.log 2>&1
	grep -H '^FAIL idle_power: idle activity reaches' $(SELFTEST_DIR)/idle_power_empty.log

# SLVT share over the limit
	! python3 checks/slvt_share.py tests/cases/slvt_heavy.v > $(SELFTEST_DIR)/slvt_share.log 2>&1
	grep -H '^FAIL slvt_share' $(SELFTEST_DIR)/slvt_share.log

# Outline one row taller than 3:2
	! $(FLOW_ENV) CHECK_CASE=tests/cases/outline_stretched.tcl $(PNR_RUN) checks/outline_clocks.tcl \
		> $(SELFTEST_DIR)/outline_clocks.log 2>&1
	grep -H '^FAIL outline_clocks: outline not 3:2' $(SELFTEST_DIR)/outline_clocks.log

	@echo "checks-selftest: every check failed on its bad input"
