# ----------------------------------------------------------------------------
# rehearsal_write.edits : a write-loaded register moved to a spare flop
# ----------------------------------------------------------------------------
# A second metal-only rehearsal on release 1.4 that keeps the function: the
# spare takes over a register that loads only on its write and in reset, and
# its island gate's enable takes that register's write decode, so that the
# spare is clocked on the same edges as the register it replaces. Each
# disconnect names the net that the pin leaves, so the edits stop on any
# other database than the base.

# ---------------------------------------------------------------- root gate
# The island gate needs a clock, so the enable OR of its quarter's root gate
# takes the root's tie-high net in place of its tie-low.
disconnect spare_root_3_core_clk_enable B spare_root_3_core_clk_low
connect    spare_root_3_core_clk_enable B spare_root_3_core_clk_high

# ---------------------------------------------------------------- island gate
# Island 45 lies 5 um from the parser's uplink_off[0] register. Its gate's
# enable OR (reset on input A) takes on input B the enable of the parser's
# uplink_off clock gate, the write of register 3 or reset (_081408_).
disconnect spare_45_0_gate_core_clk_enable B spare_45_0_low
connect    spare_45_0_gate_core_clk_enable B _081408_

# ---------------------------------------------------------------- u_parser.uplink_off[0] on a spare
# The spare takes the register's D (0 in reset, the written bit on a write)
# and its one logic load; the register keeps its scan links, and the spare's
# QN net keeps its link to spare_45_0_flop_1.
disconnect spare_45_0_flop_0 D spare_45_0_low
connect    spare_45_0_flop_0 D _047872_
disconnect _085514_ B _018550_
connect    _085514_ B spare_45_0_flop_0_QN
