# Layout picture

source flow/settings.tcl

# Read the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# Draw cells and macros without the grid
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
