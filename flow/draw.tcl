# ---------------------------------------------------------------------------
# draw.tcl : picture of one stage of a level
# ---------------------------------------------------------------------------
set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set stage     $::env(STAGE)
set lef_dir   $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob -nocomplain $lef_dir/fakeram7_128x64.lef $lef_dir/fakeregfile_128x64.lef \
               $lef_dir/fakeram7_256x32.lef $build_dir/../ldec_partition/ldec_partition.lef] {
  read_lef $lef
}
read_def $build_dir/$stage.def

# Supply straps would hide the cells, so only signal nets are drawn.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [file normalize $build_dir/$stage.png]
