# ----------------------------------------------------------------------------
# voqtx_shift.sdc : scan shift mode, both clocks at 10 ns
# ----------------------------------------------------------------------------
set sdc_mode shift
source constraints/voqtx.sdc
