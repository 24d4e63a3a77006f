// ---------------------------------------------------------------------------
// chert_config.svh : 160-lane configuration
// ---------------------------------------------------------------------------
`ifndef CHERT_CONFIG_SVH
`define CHERT_CONFIG_SVH

// Lane count and module names
`define CHERT_LANES      160
`define CHERT_PARTITION  ldec_partition
`define CHERT_TOP        chert_ldec

// Derived sizes
`define CHERT_PARTITION_LANES  (`CHERT_LANES / 4)
`define CHERT_LAYER_BITS       ((`CHERT_LANES == 160) ? 4 : 5)

`endif
