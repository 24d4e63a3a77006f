# ---------------------------------------------------------------------------
# ldec_partition.pdn.tcl : rails, M5 and M6 straps, M6 supply pins
# ---------------------------------------------------------------------------
# Rails
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps
# M5 straps every 5.4 um keep the rail runs short, so the rails carry
# little current and the drop stays inside the partition's 0.8% share.
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 \
  -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 \
  -pitch $m6_strap_pitch -offset $m6_strap_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros
# Their supply pins are M4 rails, joined by the M5 straps that cross them.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeram7_128x64} \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
