# ----------------------------------------------------------------------------
# rehearsal_900.edits : a register moved to a spare flop of release 2.0
# ----------------------------------------------------------------------------
# A metal-only rehearsal that keeps the function: a spare flop takes over a
# register, loading the same D on the same edges. Each disconnect names the net
# that the pin leaves, so the edits stop on any other database than the base.

# ---------------------------------------------------------------- root gate
# The spare runs on every edge, so the enable OR of its quarter's root gate
# takes the root's tie-high net in place of its tie-low.
disconnect spare_root_2_core_clk_enable B spare_root_2_core_clk_low
connect    spare_root_2_core_clk_enable B spare_root_2_core_clk_high

# ---------------------------------------------------------------- island gate
# Island 24 lies 6 um from the parser's head_valid register; its gate's
# enable OR takes the kit's tie-high net.
disconnect spare_24_0_gate_core_clk_enable B spare_24_0_low
connect    spare_24_0_gate_core_clk_enable B spare_24_0_high

# ---------------------------------------------------------------- u_parser.head_valid on a spare
# The register is reset through its D. Its two logic loads move to the
# spare, which takes the same D behind the same hold buffer; the register
# keeps its scan links, and the spare's QN net keeps its link to
# spare_24_0_flop_1.
disconnect spare_24_0_flop_0 D spare_24_0_low
connect    spare_24_0_flop_0 D net17255
disconnect _146484_ C _020702_
connect    _146484_ C spare_24_0_flop_0_QN
disconnect _099126_ A _020702_
connect    _099126_ A spare_24_0_flop_0_QN
