# ----------------------------------------------------------------------------
# tools.mk : tool commands and their thread counts
# ----------------------------------------------------------------------------

SYNTH_TOOL    ?= gatesyn
PNR_TOOL      ?= laypnr
SIM_TOOL      ?= poppy
EQUIV_TOOL    ?= eqcheck

# Runs repeat exactly at a fixed thread count
THREADS       ?= 4

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
PNR_RUN       ?= $(PNR_TOOL) -exit -no_splash

# Stage hooks with the router's own commands
PNR_HOOKS     ?= tools/laypnr

# Sign-off's own timer, for timing that must read as sign-off
STA_RUN       ?= openroad -exit -no_splash

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_VT      ?= LVT RVT SLVT
SYNTH_ENV      = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(SYNTH_DIR) FLOW_SDC=$(FLOW_SDC) \
                 RTL_FILES="$(RTL_FILES)" SYNTH_VT="$(SYNTH_VT)" THREADS=$(THREADS) NUM_VOQ=$(NUM_VOQ)
SYNTH_RUN      = $(SYNTH_ENV) $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/synth.run.json $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real build folder with its inputs one level below.
EQUIV_JOB      = tools/eqcheck/make_job.sh
EQUIV_ENV      = SYNTH_TOOL=$(SYNTH_TOOL) RTL_FILES="$(RTL_FILES)" NUM_VOQ=$(NUM_VOQ)
EQUIV_RUN      = cd $(EQUIV_REAL_DIR) && $(EQUIV_TOOL) --config job.yaml
PATCH_EQUIV_JOB = tools/eqcheck/make_patch_job.sh
# The bad case of a patch proof: passes only when the checker fails the patch
PATCH_EQUIV_CASE = EQUIV_TOOL=$(EQUIV_TOOL) tools/eqcheck/check_case.sh

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Gate-level runs in four states; the top module follows the command.
CHECK_SIM_RUN ?= $(SIM_TOOL) sim --threads $(THREADS) -nospecify --top
