# ----------------------------------------------------------------------------
# spare_gates_bad.tcl : spare gate faults the spare report must catch
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# The first island gate of core_clk hung on the free clock
set gates [lsort [lmap inst [$block getInsts] {
    expr {[regexp {^spare_[0-9]+_[0-9]+_gate_core_clk$} [$inst getName]] ? [$inst getName] : [continue]}
}]]
set gate [$block findInst [lindex $gates 0]]
$gate setDoNotTouch 0
[$gate findITerm CLK] disconnect
[$gate findITerm CLK] connect [[$block findBTerm core_clk] getNet]
$gate setDoNotTouch 1
puts "case: [$gate getName]/CLK on core_clk"

# The first root gate's enable OR with its tie input on the reset net
set enables [lsort [lmap inst [$block getInsts] {
    expr {[regexp {^spare_root_[0-9]+_core_clk_enable$} [$inst getName]] ? [$inst getName] : [continue]}
}]]
set enable [$block findInst [lindex $enables 0]]
set reset_net [[$enable findITerm A] getNet]
$enable setDoNotTouch 0
[$enable findITerm B] disconnect
[$enable findITerm B] connect $reset_net
$enable setDoNotTouch 1
puts "case: [$enable getName]/B on [$reset_net getName]"
