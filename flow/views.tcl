# ----------------------------------------------------------------------------
# views.tcl : abstract LEF and one Liberty view per corner
# ----------------------------------------------------------------------------

source flow/stage.tcl

# One corner a session, because with several loaded every view would take
# the slow corner's clock-to-output.
set view_corner [setting_from_env VIEW_CORNER slow]
set view_suffix [dict get {slow SS typical TT fast FF} $view_corner]
set ::corner_suffix [dict create $view_corner $view_suffix]
set view_dir $flow_dir/views
file mkdir $view_dir

read_libraries
read_db $flow_dir/9_final.odb
set clock_tree_built 1
read_sdc constraints/voqtx_view.sdc
read_spef $flow_dir/voqtx_final.spef

write_timing_model -corner $view_corner -library_name voqtx_$view_suffix $view_dir/voqtx_$view_suffix.lib

if {$view_corner eq "slow"} {
    write_abstract_lef $view_dir/voqtx.lef
}
