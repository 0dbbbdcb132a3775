# ----------------------------------------------------------------------------
# sram_clocks.tcl : SRAM clock arrival and path slack by corner
# ----------------------------------------------------------------------------

source flow/stage.tcl
set clock_tree_built 1
open_stage 9_final

# Sign-off's extraction of each corner, where it exists, else the flow's own
set signoff_dir [setting_from_env SRAM_SIGNOFF build/signoff/voqtx]
foreach {corner suffix} $corner_suffix {
    set spef $signoff_dir/parasitics/$suffix.spef
    if {![file exists $spef]} {
        set spef $flow_dir/voqtx_final.spef
    }
    puts "parasitics of $corner: $spef"
    read_spef -corner $corner $spef
}

# ---------------------------------------------------------------- pins by path

proc sram_setting {setting name} {
    foreach {pattern first second} $setting {
        if {[string match $pattern $name]} {
            return [list $first $second]
        }
    }
    error "$name has no entry in $setting"
}
set window [setting_from_env SRAM_CLOCK_WINDOW $sram_clock_window]
set outside {}

set table [open $report_dir/sram_clocks.txt w]
puts $table [format "%-32s %6s %6s | %-21s | %-21s | %-21s | %s" "SRAM" "SS" "FF" \
                 "address setup SS/FF" "write setup SS/FF" "read setup SS/FF" "input hold FF"]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set groups [dict create address {} write {} read {}]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        regsub {\[.*} $pin {} base
        switch $base {
            addr_in - ce_in { dict lappend groups address $name/$pin }
            wd_in - we_in   { dict lappend groups write $name/$pin }
            rd_out          { dict lappend groups read $name/$pin }
        }
    }

    # Each corner is read on its own
    set figures {}
    foreach group {address write read} {
        set pins [dict get $groups $group]
        set pair {}
        foreach corner {slow fast} {
            set worst ""
            foreach pin $pins {
                if {$group eq "read"} {
                    set path [find_timing_paths -through [get_pins $pin] -path_delay max -corner $corner]
                } else {
                    set path [find_timing_paths -to [get_pins $pin] -path_delay max -corner $corner]
                }
                if {[llength $path]} {
                    set slack [get_property [lindex $path 0] slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
            }
            lappend pair [format %.1f $worst]
        }
        lappend figures [join $pair /]
    }
    set hold ""
    foreach pin [concat [dict get $groups address] [dict get $groups write]] {
        set path [find_timing_paths -to [get_pins $pin] -path_delay min -corner fast]
        if {[llength $path]} {
            set slack [get_property [lindex $path 0] slack]
            if {$hold eq "" || $slack < $hold} {
                set hold $slack
            }
        }
    }
    set clock_pin [get_pins $name/clk]
    set arrival [get_property $clock_pin arrival_max_rise]
    puts $table [format "%-32s %6.1f %6.1f | %-21s | %-21s | %-21s | %.1f" $name \
                     $arrival [get_property $clock_pin arrival_min_rise] {*}$figures $hold]

    set target ""
    foreach {pattern value} $sram_clock_arrival {
        if {[string match $pattern $name]} {
            set target $value
            break
        }
    }
    lassign [sram_setting $window $name] early late
    set deviation [expr {$arrival - $target}]
    if {$deviation < $early || $deviation > $late} {
        lappend outside [format "%s at %.1f ps, %+.1f ps from %d (window %+d to %+d)" \
                             $name $arrival $deviation $target $early $late]
    }
}
foreach line $outside {
    puts $table "  $line"
}
if {[llength $outside]} {
    puts $table "FAIL sram_clock_window: [llength $outside] SRAMs outside their window"
} else {
    puts $table "PASS sram_clock_window: every SRAM within its window"
}
close $table
puts [exec cat $report_dir/sram_clocks.txt]
