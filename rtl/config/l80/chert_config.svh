// ---------------------------------------------------------------------------
// chert_config.svh : 80-lane configuration, two passes per block column
// ---------------------------------------------------------------------------
`ifndef CHERT_CONFIG_SVH
`define CHERT_CONFIG_SVH

// Lane count and module names
`define CHERT_LANES      80
`define CHERT_PARTITION  ldec_partition_l80
`define CHERT_TOP        chert_ldec_l80

// The module declarations test this flag, because the sign-off command finds
// a module's definition by its text and does not expand a macro name there.
`define CHERT_L80

// Derived sizes
`define CHERT_PARTITION_LANES  (`CHERT_LANES / 4)
`define CHERT_LAYER_BITS       ((`CHERT_LANES == 160) ? 4 : 5)

`endif
