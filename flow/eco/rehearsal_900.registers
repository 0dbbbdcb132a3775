# ----------------------------------------------------------------------------
# rehearsal_900.registers : register names for the rehearsal's proof
# ----------------------------------------------------------------------------
# The register that the spare replaces keeps only its scan links and takes
# another name in the proof's copy; the spare then takes its name.
# instance                        name in the proof
\u_parser.head_valid$_DFF_P_     u_parser.head_valid_replaced
spare_24_0_flop_0                 u_parser.head_valid$_DFF_P_
