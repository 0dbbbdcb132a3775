# ----------------------------------------------------------------------------
# idle_power.tcl : standard-cell power of one activity dump
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count

# ---------------------------------------------------------------- typical corner

# Power is judged at the typical corner of the sign-off power check.
dict for {flavour vt} $vt_flavours {
    dict for {group date} $liberty_dates {
        set path $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_${date}.lib
        if {![file exists $path]} {
            set path $path.gz
        }
        read_liberty $path
    }
}
foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
}

# ---------------------------------------------------------------- layout

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour [dict keys $vt_flavours] {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_$cell_lef_version.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $env(POWER_DEF)

# ---------------------------------------------------------------- constraints

# Functional mode gives the clocks, drivers and loads.
set clock_tree_built 1
read_sdc constraints/voqtx_func.sdc
read_spef $env(POWER_SPEF)

# ---------------------------------------------------------------- activity

read_vcd -scope $env(POWER_SCOPE) $env(POWER_VCD)
report_activity_annotation > $env(POWER_ANNOTATION)
report_power -digits 6 > $env(POWER_REPORT)
