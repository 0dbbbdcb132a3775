# ----------------------------------------------------------------------------
# uplink_off.edits : uplink-off register on spare cells of release 1.2
# ----------------------------------------------------------------------------
# Islands 42 and 18 lie 2 to 12 um from the parser's head register and 13 to
# 16 um from the matching table's valid-bit gates. Uplinks 0 and 3 take
# island 42, uplinks 1 and 2 island 18. Each disconnect names the net that
# the pin leaves, so the edits stop on any other database than the base.

# ---------------------------------------------------------------- free the used spares
disconnect spare_42_0_flop_0    D    spare_42_0_low
disconnect spare_42_0_flop_1    D    spare_42_0_low
disconnect spare_42_0_aoi21x1_0 A1   spare_42_0_low
disconnect spare_42_0_aoi21x1_0 A2   spare_42_0_low
disconnect spare_42_0_aoi21x1_0 B    spare_42_0_low
disconnect spare_42_0_aoi22x1_0 A1   spare_42_0_low
disconnect spare_42_0_aoi22x1_0 A2   spare_42_0_low
disconnect spare_42_0_aoi22x1_0 B1   spare_42_0_low
disconnect spare_42_0_aoi22x1_0 B2   spare_42_0_low
disconnect spare_42_0_invx1_0   A    spare_42_0_low
disconnect spare_42_0_invx1_1   A    spare_42_0_low
disconnect spare_42_0_invx1_2   A    spare_42_0_low
disconnect spare_42_0_nor2x1_0  A    spare_42_0_low
disconnect spare_42_0_nor2x1_0  B    spare_42_0_low
disconnect spare_42_0_nor2x1_1  A    spare_42_0_low
disconnect spare_42_0_nor2x1_1  B    spare_42_0_low
disconnect spare_42_0_nand2x1_0 A    spare_42_0_low
disconnect spare_42_0_nand2x1_0 B    spare_42_0_low
disconnect spare_42_0_nand2x1_1 A    spare_42_0_low
disconnect spare_42_0_nand2x1_1 B    spare_42_0_low
disconnect spare_42_0_or2x2_0   A    spare_42_0_low
disconnect spare_42_0_or2x2_0   B    spare_42_0_low
disconnect spare_42_0_oai21x1_0 A1   spare_42_0_low
disconnect spare_42_0_oai21x1_0 A2   spare_42_0_low
disconnect spare_42_0_oai21x1_0 B    spare_42_0_low
disconnect spare_18_0_flop_0    D    spare_18_0_low
disconnect spare_18_0_flop_1    D    spare_18_0_low
disconnect spare_18_0_aoi21x1_0 A1   spare_18_0_low
disconnect spare_18_0_aoi21x1_0 A2   spare_18_0_low
disconnect spare_18_0_aoi21x1_0 B    spare_18_0_low
disconnect spare_18_0_aoi22x1_0 A1   spare_18_0_low
disconnect spare_18_0_aoi22x1_0 A2   spare_18_0_low
disconnect spare_18_0_aoi22x1_0 B1   spare_18_0_low
disconnect spare_18_0_aoi22x1_0 B2   spare_18_0_low
disconnect spare_18_0_invx1_0   A    spare_18_0_low
disconnect spare_18_0_invx1_1   A    spare_18_0_low
disconnect spare_18_0_nor2x1_0  A    spare_18_0_low
disconnect spare_18_0_nor2x1_0  B    spare_18_0_low
disconnect spare_18_0_nor2x1_1  A    spare_18_0_low
disconnect spare_18_0_nor2x1_1  B    spare_18_0_low
# ---------------------------------------------------------------- write decode and gate enable
# en = reset | (pop & is_register & head_data[51:48] == 3). The register
# write term _076778_ already holds ~reset; head_data[48] enters inverted
# (_002989_, its register's QN), bits 50 and 51 as their QN, bit 49 true.
create_net uplink_off_write_a
create_net uplink_off_write_b
create_net uplink_off_write_n
create_net uplink_off_reset_n
create_net uplink_off_enable
connect spare_42_0_nand2x1_0 A _076778_
connect spare_42_0_nand2x1_0 B _030532_
connect spare_42_0_nand2x1_0 Y uplink_off_write_a
connect spare_42_0_nand2x1_1 A _002991_
connect spare_42_0_nand2x1_1 B _002992_
connect spare_42_0_nand2x1_1 Y uplink_off_write_b
connect spare_42_0_or2x2_0   A uplink_off_write_a
connect spare_42_0_or2x2_0   B uplink_off_write_b
connect spare_42_0_or2x2_0   Y uplink_off_write_n
connect spare_42_0_invx1_2   A net4313
connect spare_42_0_invx1_2   Y uplink_off_reset_n
connect spare_42_0_oai21x1_0 A1 uplink_off_write_n
connect spare_42_0_oai21x1_0 A2 _002989_
connect spare_42_0_oai21x1_0 B uplink_off_reset_n
connect spare_42_0_oai21x1_0 Y uplink_off_enable

# The two islands' gates leave the reset synchronizer's net for the enable.
disconnect spare_42_0_gate_core_clk ENA net11835
connect    spare_42_0_gate_core_clk ENA uplink_off_enable
disconnect spare_18_0_gate_core_clk ENA net11835
connect    spare_18_0_gate_core_clk ENA uplink_off_enable

# ---------------------------------------------------------------- register bits
# D = head_data[u] & ~reset, from the head register's QN and the parser's
# reset (net4313).
create_net uplink_off_d_0
create_net uplink_off_d_1
create_net uplink_off_d_2
create_net uplink_off_d_3
connect spare_42_0_aoi21x1_0 A1 _002941_
connect spare_42_0_aoi21x1_0 A2 _002941_
connect spare_42_0_aoi21x1_0 B  net4313
connect spare_42_0_aoi21x1_0 Y  uplink_off_d_0
connect spare_42_0_flop_0    D  uplink_off_d_0
connect spare_18_0_aoi21x1_0 A1 _002942_
connect spare_18_0_aoi21x1_0 A2 _002942_
connect spare_18_0_aoi21x1_0 B  net4313
connect spare_18_0_aoi21x1_0 Y  uplink_off_d_1
connect spare_18_0_flop_0    D  uplink_off_d_1
connect spare_18_0_aoi22x1_0 A1 _002943_
connect spare_18_0_aoi22x1_0 A2 _002943_
connect spare_18_0_aoi22x1_0 B1 net4313
connect spare_18_0_aoi22x1_0 B2 net4313
connect spare_18_0_aoi22x1_0 Y  uplink_off_d_2
connect spare_18_0_flop_1    D  uplink_off_d_2
connect spare_42_0_aoi22x1_0 A1 _002944_
connect spare_42_0_aoi22x1_0 A2 _002944_
connect spare_42_0_aoi22x1_0 B1 net4313
connect spare_42_0_aoi22x1_0 B2 net4313
connect spare_42_0_aoi22x1_0 Y  uplink_off_d_3
connect spare_42_0_flop_1    D  uplink_off_d_3

# ---------------------------------------------------------------- qualification
# Valid bit 7u+6 of the entry is rd_out & read_written in one AND2 each.
# Their read_written input (_024819_) moves to read_written & ~uplink_off[u],
# made from the written flag's QN (_020747_); the macro's late data input
# stays as it is.
create_net uplink_off_0
create_net uplink_off_1
create_net uplink_off_2
create_net uplink_off_3
create_net uplink_written_0
create_net uplink_written_1
create_net uplink_written_2
create_net uplink_written_3
connect spare_42_0_invx1_0 A spare_42_0_flop_0_QN
connect spare_42_0_invx1_0 Y uplink_off_0
connect spare_18_0_invx1_0 A spare_18_0_flop_0_QN
connect spare_18_0_invx1_0 Y uplink_off_1
connect spare_18_0_invx1_1 A spare_18_0_flop_1_QN
connect spare_18_0_invx1_1 Y uplink_off_2
connect spare_42_0_invx1_1 A spare_42_0_flop_1_QN
connect spare_42_0_invx1_1 Y uplink_off_3
connect spare_42_0_nor2x1_0 A _020747_
connect spare_42_0_nor2x1_0 B uplink_off_0
connect spare_42_0_nor2x1_0 Y uplink_written_0
connect spare_18_0_nor2x1_0 A _020747_
connect spare_18_0_nor2x1_0 B uplink_off_1
connect spare_18_0_nor2x1_0 Y uplink_written_1
connect spare_18_0_nor2x1_1 A _020747_
connect spare_18_0_nor2x1_1 B uplink_off_2
connect spare_18_0_nor2x1_1 Y uplink_written_2
connect spare_42_0_nor2x1_1 A _020747_
connect spare_42_0_nor2x1_1 B uplink_off_3
connect spare_42_0_nor2x1_1 Y uplink_written_3
disconnect _098215_ A _024819_
connect    _098215_ A uplink_written_0
disconnect _098102_ A _024819_
connect    _098102_ A uplink_written_1
disconnect _086021_ A _024819_
connect    _086021_ A uplink_written_2
disconnect _097150_ A _024819_
connect    _097150_ A uplink_written_3
