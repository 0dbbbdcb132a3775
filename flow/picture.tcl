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

save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $picture
