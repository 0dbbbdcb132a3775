# ----------------------------------------------------------------------------
# tools.mk : tool commands and their thread counts
# ----------------------------------------------------------------------------

SYNTH_TOOL    ?= gatesyn
PNR_TOOL      ?= laypnr
SIM_TOOL      ?= poppy
EQUIV_TOOL    ?= eqcheck

# Runs repeat exactly at a fixed thread count
THREADS       ?= 4
