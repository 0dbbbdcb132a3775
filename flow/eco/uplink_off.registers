# ----------------------------------------------------------------------------
# uplink_off.registers : spare flip-flops and the RTL registers they hold
# ----------------------------------------------------------------------------
# spare instance          register of the synthesized RTL
spare_42_0_flop_0         u_parser.uplink_off[0]$_DFF_P_
spare_18_0_flop_0         u_parser.uplink_off[1]$_DFF_P_
spare_18_0_flop_1         u_parser.uplink_off[2]$_DFF_P_
spare_42_0_flop_1         u_parser.uplink_off[3]$_DFF_P_
