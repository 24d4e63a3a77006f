# ---------------------------------------------------------------------------
# chert_ldec.pdn.tcl : bump mesh, partition feeds and spine straps
# ---------------------------------------------------------------------------
define_pdn_grid -name core -starts_with POWER

# ---------------------------------------------------------------------------
# Spine rails and straps
# ---------------------------------------------------------------------------
# The partitions block M1 to M6, so these stay over the spine and the edge
# rows. M5 straps every 5.4 um cross the RAMs' M4 supply rails.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 \
  -pitch $m6_strap_pitch -offset 0.513

# ---------------------------------------------------------------------------
# Upper mesh
# ---------------------------------------------------------------------------
# M7 straps run over the whole die and reach the partitions' M6 pins. M8
# and M9 carry only supply, so their straps stand every 5 um with the other
# rail's half a pitch away. Repeated only at the bump pitch, with the die
# drawing about 5.4 W/mm2, the mesh dropped 7.2% on VDD and 20.3% on VSS.
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width \
  -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] -pitch $m7_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width \
  -spacing [expr {$mesh_strap_pitch / 2 - $mesh_strap_width}] -pitch $mesh_strap_pitch \
  -offset [expr {fmod($bump_pitch / 2, $mesh_strap_pitch)}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width \
  -spacing [expr {$mesh_strap_pitch / 2 - $mesh_strap_width}] -pitch $mesh_strap_pitch \
  -offset [expr {fmod($bump_offset, $mesh_strap_pitch)}] -extend_to_boundary

# Vias
# Cut pitches above M6 keep pdngen's via arrays inside the kit's cut
# spacing (V6 at 45 nm, V8 as the GDS check wants).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
# Each partition's M6 supply pins join the M7 straps that cross it.
define_pdn_grid -name partitions -macro -cells $partition_master -orient {R0 MY} -halo 0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# ---------------------------------------------------------------------------
# RAMs
# ---------------------------------------------------------------------------
# Their supply pins are M4 rails. As in the partition, M5 straps every
# 1.8 um cross them, 1.5 um clear of the edges where the signal pins are,
# and join the M6 straps above.
define_pdn_grid -name rams -macro -cells {fakeram7_128x64 fakeram7_256x32} \
  -orient {R0 MY} -halo {0 0 0 0}
add_pdn_stripe -grid rams -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch 1.8 -offset 1.5
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
