# ---------------------------------------------------------------------------
# chert_ldec_l80.pdn.tcl : bump mesh, partition feeds and spine straps, 80-lane top
# ---------------------------------------------------------------------------
# Both tops share this step; the outline and sizes come from
# chert_ldec_l80.tcl.
source [file dirname [info script]]/chert_ldec.pdn.tcl
