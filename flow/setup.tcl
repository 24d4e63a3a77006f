# ---------------------------------------------------------------------------
# setup.tcl : libraries, corners and design of one level
# ---------------------------------------------------------------------------
set design     $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)
set platform   $::env(FLOW_HOME)/platforms/asap7
set lib_dir    $platform/lib/NLDM
set lef_dir    $platform/lef

source [file dirname [info script]]/$design.tcl

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
define_corners slow fast

foreach {corner tag} {slow SS fast FF} {
  foreach vt {R L SL} {
    set vt_name [string map {R RVT L LVT SL SLVT} $vt]
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt_name}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt_name}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt_name}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt_name}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt_name}_${tag}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach view $block_views {
    read_liberty -corner $corner [string map [list CORNER $corner] $view]
  }
}

# ---------------------------------------------------------------------------
# Physical views
# ---------------------------------------------------------------------------
proc read_physical_views {} {
  global lef_dir macro_masters block_lefs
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
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
proc load_stage {stage} {
  global build_dir
  read_db $build_dir/$stage.odb
  read_functional_sdc
}

proc read_functional_sdc {} {
  global design platform

  # Scan enable stays free in the flow so that shift paths get hold repair;
  # the sign-off modes fix it by case analysis.
  read_sdc [pwd]/constraints/$design.func.sdc
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock clk 0 [get_ports scan_en]

  source $platform/setRC.tcl
}

proc save_stage {stage} {
  global build_dir
  write_db  $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}
