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

# laypnr cures nets that neighbours may disturb on its own accord: resets,
# inputs of blocks and wires over hardened blocks. No Liberty or SDC limit
# asks for it, and at the top it buffered about 14,000 nets into the
# partitions and RAMs and cost 19 ps of setup, so the top's global route
# stage turns it off here.
proc repair_to_limits_only {} {
  set_signoff_parts -noise_cures 0
}
