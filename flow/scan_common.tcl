# ----------------------------------------------------------------------------
# scan_common.tcl : flop queries shared by scan stages and checks
# ----------------------------------------------------------------------------

proc scan_twin_name {master_name} {
    if {[regsub {^DFFHQN(x[0-9]+)_} $master_name {SDFH\1_} twin_name]} {
        return $twin_name
    }
    return ""
}

# Both stages of each reset synchronizer, found from the reset ports forward.
proc reset_sync_flops {} {
    set ports [get_ports $::reset_ports]
    set first_stages [get_fanout -from $ports -endpoints_only -only_cells]
    set flops {}
    foreach cell $first_stages {
        set name [get_full_name $cell]
        if {$name eq ""} {
            continue
        }
        lappend flops $name
        set outputs [get_pins -of_objects $cell -filter "direction==output"]
        foreach next [get_fanout -from $outputs -endpoints_only -only_cells] {
            set next_name [get_full_name $next]
            set next_inst [[ord::get_db_block] findInst $next_name]
            if {$next_inst ne "NULL" && [[$next_inst getMaster] isSequential]} {
                lappend flops $next_name
            }
        }
    }
    return [lsort -unique $flops]
}

proc flop_clock {inst_name} {
    set clocks [get_property [get_pins $inst_name/CLK] clocks]
    if {[llength $clocks] != 1} {
        return ""
    }
    return [get_name [lindex $clocks 0]]
}

# A first stage takes its data from a register or port of another clock.
proc sync_first_stage {inst_name} {
    set clock [flop_clock $inst_name]
    foreach start [get_fanin -to [get_pins $inst_name/D] -startpoints_only] {
        set start_clocks [get_property $start clocks]
        if {[llength $start_clocks] == 0} {
            continue
        }
        foreach start_clock $start_clocks {
            if {[get_name $start_clock] ne $clock} {
                return 1
            }
        }
    }
    return 0
}
