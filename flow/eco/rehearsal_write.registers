# ----------------------------------------------------------------------------
# rehearsal_write.registers : register names for the second rehearsal's proof
# ----------------------------------------------------------------------------
# The register that the spare replaces keeps only its scan links and takes
# another name in the proof's copy; the spare then takes its name.
# instance                        name in the proof
\u_parser.uplink_off[0]$_DFF_P_  u_parser.uplink_off_0_replaced
spare_45_0_flop_0                 u_parser.uplink_off[0]$_DFF_P_
