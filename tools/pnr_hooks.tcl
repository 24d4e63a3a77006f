# ---------------------------------------------------------------------------
# pnr_hooks.tcl : laypnr options beyond OpenROAD's commands
# ---------------------------------------------------------------------------
# laypnr's tree builder spends skew on data paths unless -max_skew bounds
# it, and takes its slew aim from -max_slew. Both limits are the flow's
# settings; only the option names belong to the tool.
proc tree_builder_options {} {
  global cts_max_skew cts_max_slew
  return [list -max_skew $cts_max_skew -max_slew $cts_max_slew]
}
