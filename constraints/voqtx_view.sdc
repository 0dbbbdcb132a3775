# ----------------------------------------------------------------------------
# voqtx_view.sdc : functional mode for the integration timing views
# ----------------------------------------------------------------------------
set sdc_mode func
set sdc_view 1
source constraints/voqtx.sdc
