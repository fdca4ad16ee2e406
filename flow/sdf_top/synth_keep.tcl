# ======================================================================
# synth_keep.tcl  Units of sdf_top kept as modules in synthesis
# ======================================================================

# Every cell of these units then carries its instance name, which the
# placement regions select by.
foreach unit {sdf_sorter sdf_result_station sdf_ahb_port sdf_cfg_sender sdf_cfg_receiver sdf_status_counters} {
    setattr -mod -set keep_hierarchy 1 "$unit\$*"
}
