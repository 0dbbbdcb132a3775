# ----------------------------------------------------------------------------
# voqtx_func.sdc : functional mode, scan_en and test_mode low
# ----------------------------------------------------------------------------
set sdc_mode func
source constraints/voqtx.sdc
