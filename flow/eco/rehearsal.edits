# ----------------------------------------------------------------------------
# rehearsal.edits : a register moved to a spare flop of release 1.4
# ----------------------------------------------------------------------------
# A metal-only rehearsal that keeps the function: a spare flop takes over a
# register, loading the same D on the same edges. Each disconnect names the net
# that the pin leaves, so the edits stop on any other database than the base.

# ---------------------------------------------------------------- root gate
# The spare runs on every edge, so the enable OR of its quarter's root gate
# takes the root's tie-high net in place of its tie-low.
disconnect spare_root_3_core_clk_enable B spare_root_3_core_clk_low
connect    spare_root_3_core_clk_enable B spare_root_3_core_clk_high

# ---------------------------------------------------------------- island gate
# Island 45 lies 4 um from the parser's head_valid register; its gate's
# enable OR takes the kit's tie-high net.
disconnect spare_45_0_gate_core_clk_enable B spare_45_0_low
connect    spare_45_0_gate_core_clk_enable B spare_45_0_high

# ---------------------------------------------------------------- u_parser.head_valid on a spare
# The register is reset through its D. Its three logic loads move to the
# spare, which takes the same D; the register keeps its scan links, and the
# spare's QN net keeps its link to spare_45_0_flop_1.
disconnect spare_45_0_flop_0 D spare_45_0_low
connect    spare_45_0_flop_0 D _080922_
disconnect _140233_ A _020702_
connect    _140233_ A spare_45_0_flop_0_QN
disconnect _140149_ C _020702_
connect    _140149_ C spare_45_0_flop_0_QN
disconnect _105961_ B _020702_
connect    _105961_ B spare_45_0_flop_0_QN
