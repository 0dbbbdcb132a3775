# ----------------------------------------------------------------------------
# picture.tcl : layout picture from a stage's DEF
# ----------------------------------------------------------------------------

source flow/settings.tcl

set stage   [setting_from_env PICTURE_STAGE 5_3_place]
set picture [file normalize [setting_from_env PICTURE_FILE $flow_dir/$stage.png]]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour [dict keys $vt_flavours] {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_$cell_lef_version.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $flow_dir/$stage.def

# Supply straps would hide the cells at this scale.
set width   [setting_from_env PICTURE_WIDTH 1600]
set mark    [setting_from_env PICTURE_MARK ""]

if {$mark eq ""} {
    save_image -width $width \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        $picture
    exit
}

# Marked cells are highlighted over the bare placement. Selection needs the
# viewer, so this picture runs with the GUI offscreen, over the whole die or
# the area given in um. Marked nets are drawn alone, over the cells.
set mark_nets [setting_from_env PICTURE_MARK_NETS ""]
set area      [setting_from_env PICTURE_AREA ""]
foreach pattern $mark {
    select -type Inst -name $pattern -highlight 0
}
foreach pattern $mark_nets {
    select -type Net -name $pattern -highlight 1
}
if {$area eq ""} {
    set die  [[ord::get_db_block] getDieArea]
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}
save_image -width $width \
    -area $area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $picture
exit
