# ---------------------------------------------------------------------------
# ldec_partition.pdn.tcl : rails, M5 and M6 straps, M6 supply pins
# ---------------------------------------------------------------------------
# Rails
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps
# M5 straps every 2.7 um keep the rail runs short. At 5.4 um the rows that
# end at a RAM column, whose edge strap the RAM's own grid takes away, were
# fed from one side over 5 um and dropped 7 mV (1.0%).
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 \
  -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 \
  -pitch $m6_strap_pitch -offset $m6_strap_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros
# Their supply pins are M4 rails across their width (8.4 um for a register
# file). The core's M5 straps every 5.4 um crossed each with one pair, and
# the drop at the posterior register files was 8.4 mV (1.2%) where the rows
# saw 1 to 2 mV. Over the macros the M5 straps stand every 1.8 um.
# They keep 1.5 um off both edges, so that the signal pins on either side
# (the FIFOs are mirrored) stay open.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeram7_128x64} \
  -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width $m5_strap_width -spacing 0.072 \
  -pitch $macro_m5_strap_pitch -offset 1.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
