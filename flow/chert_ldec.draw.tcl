# ---------------------------------------------------------------------------
# chert_ldec.draw.tcl : picture of one stage of the top level
# ---------------------------------------------------------------------------
set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set stage     $::env(STAGE)
set lef_dir   $::env(FLOW_HOME)/platforms/asap7/lef
source [file dirname [info script]]/$design.tcl

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
foreach block_lef $block_lefs {
  read_lef $block_lef
}
read_def $build_dir/$stage.def

# The supply mesh and the region boxes would cover the spine's cells.
save_image -resolution 0.27 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Regions false} \
  [file normalize $build_dir/$stage.png]
