# ----------------------------------------------------------------------------
# place_bad.tcl : placement faults the placement check must catch
# ----------------------------------------------------------------------------

# A receive input that the interface does not have
set_input_delay -clock core_clk -max 560 [get_ports rx_strobe]

# One uplink command bit without its output budget
unset_output_delay -clock core_clk [get_ports {up1_cmd[0]}]

# VOQ bank 1 of the high half pushed past the east core edge and left loose
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match *u_voq_store*b1_hi* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 20 * [$block getDbUnitsPerMicron]}] $y
    }
}

# One tap cell cut from the ground net
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        [$inst findITerm VSS] disconnect
        break
    }
}

# One input port wired straight to the logic behind its buffer
set port_net [[$block findBTerm {rx_data[0]}] getNet]
foreach iterm [$port_net getITerms] {
    set buffer [$iterm getInst]
}
foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $port_net
    }
}
odb::dbInst_destroy $buffer
