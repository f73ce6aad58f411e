source flow/settings/common.tcl

# LAYOUT
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
# The final stage's layout, or the stage that EXTRACT_STAGE names.
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "8_final"}]
read_def $flow_dir/$stage.def

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance, and the extractor reads it from the cut layers alone, so the
# kit's values (ohms, the same as in its setRC.tcl) are set on them here.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/$stage.spef
