# ----------------------------------------------------------------------------
# rehearsal.edits : spare flop clone and spare hold buffer
# ----------------------------------------------------------------------------
# A metal-only rehearsal on the spares of release 1.2. It keeps the function:
# the clone loads the same D on the same clock as the register it copies, and
# the hold buffer only adds delay on a scan-in path.

# ---------------------------------------------------------------- clone of u_parser.head_valid
# The register runs on the free core_clk tree and is reset through its D, so
# the clone in island 42 is enabled by the kit's tie-high cell. The gate's
# enable leaves net11835, the buffered QN of the core reset synchronizer.
create_net spare_42_0_high
connect    spare_42_0_tiehi H spare_42_0_high
disconnect spare_42_0_gate_core_clk ENA
connect    spare_42_0_gate_core_clk ENA spare_42_0_high

disconnect spare_42_0_flop_0 D
connect    spare_42_0_flop_0 D _076861_

# Two of the register's four QN loads move to the clone. The clone's QN net
# still feeds spare_42_0_flop_1 SI, so the scan chain is kept.
disconnect _136279_ A
connect    _136279_ A spare_42_0_flop_0_QN
disconnect _094230_ A
connect    _094230_ A spare_42_0_flop_0_QN

# ---------------------------------------------------------------- hold buffer
# Hold buffer in front of u_packer0.current_length[6] SI, at 7.3 ps of hold
# at FF and 0.8 um from island 6
create_net spare_06_0_hb1xp67_1_Y
disconnect spare_06_0_hb1xp67_1 A
connect    spare_06_0_hb1xp67_1 A _014424_
connect    spare_06_0_hb1xp67_1 Y spare_06_0_hb1xp67_1_Y
disconnect u_packer0.current_length\[6\]$_DFF_P_ SI
connect    u_packer0.current_length\[6\]$_DFF_P_ SI spare_06_0_hb1xp67_1_Y
