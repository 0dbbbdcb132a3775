# ----------------------------------------------------------------------------
# eco.tcl : wiring check of the patched layout
# ----------------------------------------------------------------------------

set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
    error "check_wiring found $wiring_faults opens or dead ends after the ECO route"
}
