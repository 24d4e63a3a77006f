# ---------------------------------------------------------------------------
# ldec_partition_l80.pdn.tcl : grid of the 80-lane partition
# ---------------------------------------------------------------------------
# Both products share the partition grid and its strap period.
source [file dirname [info script]]/ldec_partition.pdn.tcl
