# ---------------------------------------------------------------------------
# route.tcl : detailed routing
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
load_stage 5_1_grt

set_routing_layers -signal ${min_route_layer}-${max_route_layer}
set_routing_layers -clock  ${min_route_layer}-${max_route_layer}
read_guides $build_dir/5_1_grt.guide

detailed_route \
  -bottom_routing_layer $min_route_layer \
  -top_routing_layer $max_route_layer \
  -output_drc $build_dir/5_2_route_drc.rpt

save_stage 5_2_route
