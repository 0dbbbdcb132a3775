# ----------------------------------------------------------------------------
# floorplan_bad.tcl : floorplan faults the floorplan check must catch
# ----------------------------------------------------------------------------

# Signals allowed onto the supply layer M8
set signal_layers M2-M8

# VOQ bank 0 of the low half turned to face away from its channel
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_voq_store*b0_lo* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}

# One uplink pin moved to the west edge
place_pin -pin_name up0_valid -layer M4 -location {0 40} -force_to_die_boundary

# Die one row taller than the frozen outline
set die [[ord::get_db_block] getDieArea]
[ord::get_db_block] setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 270}]]
