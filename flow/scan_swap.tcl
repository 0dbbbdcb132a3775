# ----------------------------------------------------------------------------
# scan_swap.tcl : plain flops replaced by their scan twins
# ----------------------------------------------------------------------------

source flow/stage.tcl
source flow/scan_common.tcl
open_stage 3_pdn

set block [ord::get_db_block]
set db    [ord::get_db]

set keep_plain [reset_sync_flops]
puts "reset synchronizer flops kept plain: [llength $keep_plain]"
foreach name $keep_plain {
    puts "  $name"
}

# Scan inputs stay open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set twin_name [scan_twin_name [[$inst getMaster] getName]]
    if {$twin_name eq "" || [$inst getName] in $keep_plain} {
        continue
    }
    set name        [$inst getName]
    set data_net    [[$inst findITerm D] getNet]
    set clock_net   [[$inst findITerm CLK] getNet]
    set output_net  [[$inst findITerm QN] getNet]
    set group       [$inst getGroup]
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    foreach {pin net} [list D $data_net CLK $clock_net QN $output_net] {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    if {$group ne "NULL"} {
        $group addInst $twin
    }
    incr swapped
}
puts "flops swapped to scan twins: $swapped"

set left_plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] \
            && ![string match ICG* [$master getName]] && [$inst getName] ni $keep_plain} {
        puts "flop without a scan twin: [$inst getName] ([$master getName])"
        incr left_plain
    }
}
if {$left_plain > 0} {
    error "$left_plain flops have no scan twin"
}

global_connect
save_stage 4_scan_swap
