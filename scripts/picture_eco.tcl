# LIBRARIES
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach library {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a fakeram_256x64 fakeram7_64x256} {
  read_lef $lef_dir/$library.lef
}

# LAYOUT
# One area of the layout, with the supply and signal nets left out so that the cells show.
read_def $::env(PICTURE_DEF)
save_image -area [split $::env(PICTURE_AREA) " "] -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
