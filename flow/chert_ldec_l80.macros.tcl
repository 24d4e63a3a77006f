# ---------------------------------------------------------------------------
# chert_ldec_l80.macros.tcl : partitions, spine RAMs and shifter regions, 80-lane top
# ---------------------------------------------------------------------------
# Both tops share this step; the outline and sizes come from
# chert_ldec_l80.tcl.
source [file dirname [info script]]/chert_ldec.macros.tcl
