source flow/settings/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells show only at 50 nm a pixel or finer; make scales the picture down. The supply mesh would hide them.
save_image -resolution 0.05 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
