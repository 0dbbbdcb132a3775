# ----------------------------------------------------------------------------
# detail_route.tcl : repair of the routed layout on extracted wires
# ----------------------------------------------------------------------------

# The global-route estimate overstates the long clock branches to the SRAMs,
# which hid up to 15 ps of hold at their inputs. Timing and limits are
# repaired once more on extracted parasitics, and the changed nets routed
# again; rounds that leave the layout worse are undone.
repair_routed_timing \
    -hold_margin  $routed_hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
