# ---------------------------------------------------------------------------
# chert_ldec_l80.pins.tcl : top and bottom edge pin order, 80-lane top
# ---------------------------------------------------------------------------
# Both tops share this step; the outline and sizes come from
# chert_ldec_l80.tcl.
source [file dirname [info script]]/chert_ldec.pins.tcl
