# ---------------------------------------------------------------------------
# chert_ldec_l80.toml : sign-off configuration of the 80-lane top level
# ---------------------------------------------------------------------------
include  = "signoff/chert_ldec_l80.limits.toml"
design   = "designs/chert_ldec_l80.json"
patience = 3

[files]
synth = "$top_build/1_synth.v"
def   = "$top_build/6_final.def"
gds   = "$top_build/6_final.gds"

# ---------------------------------------------------------------------------
# Hardened partition and macros
# ---------------------------------------------------------------------------
# The partition's views come from its own flow. An early run on a placed
# top can point them at the early views instead (-D partition_views=...),
# and a scratch build of both levels names its folders by -D top_build=...
# and -D partition_build=...
[vars]
top_build       = "build/chert_ldec_l80"
partition_build = "build/ldec_partition_l80"
partition_views = "build/ldec_partition_l80"

[[macro]]
name   = "ldec_partition_l80"
lef    = "$partition_views/ldec_partition_l80.lef"
gds    = "$partition_build/6_final.gds"
lib    = { slow = "$partition_views/ldec_partition_l80_slow.lib", typical = "$partition_views/ldec_partition_l80_typical.lib", fast = "$partition_views/ldec_partition_l80_fast.lib" }
report = "build/signoff/ldec_partition_l80/report.json"

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/chert_ldec_l80.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/chert_ldec_l80.shift.sdc"]

# ---------------------------------------------------------------------------
# Scan ports in the functional mode
# ---------------------------------------------------------------------------
# Idle, but timed at their chain's first and last flop: the pclk chain keeps
# the APB budget and the clk chains get what one clk cycle holds.
[[timing.port]]
name      = ["scan_in[20]", "scan_out[20]"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.15]

# ---------------------------------------------------------------------------
# DFI row
# ---------------------------------------------------------------------------
# The DFI budget counts from the clock pin, so the pin registers have their
# own early clock branch and are not balanced to the partitions.
[[timing.offset]]
name   = ["u_dfi_outputs.*", "u_core_regs.stat_init_complete*"]
reason = "the DFI pin registers, the dfi_init_complete input register among them, are clocked by their own early branch from the clock pin for pin timing"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched along the clock tree's leaves"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset passes both edges through its own two-flop synchronizer in its domain; the OR of both resets, which is asserted only while both are, passes through one on pclk, where power-on is decided from three successive samples and handed to clk by a two-flop synchronizer, and held until clk's answer has come back through one on pclk; scan mode holds the synchronized resets inactive"

# ---------------------------------------------------------------------------
# Power sources
# ---------------------------------------------------------------------------
# Bumps at 45 um pitch on each rail, half a pitch apart between the rails.
# Each is a 16 um pad, fed at the crossings of its rail's M8 and M9 straps
# under it.
[power]
mode = "func"
# Power is judged on the workload run at the nominal pclk period
workload = "+test=workload +pclk_ns=10"
# Feed points, written by scripts/bump_sources.py
sources.VDD = [
  ["M9", 6.25, 27.50], ["M9", 6.25, 32.50], ["M9", 6.25, 37.50], ["M9", 11.25, 27.50], ["M9", 11.25, 32.50], ["M9", 11.25, 37.50], ["M9", 16.25, 27.50], ["M9", 16.25, 32.50], ["M9", 16.25, 37.50],
  ["M9", 6.25, 72.50], ["M9", 6.25, 77.50], ["M9", 6.25, 82.50], ["M9", 11.25, 72.50], ["M9", 11.25, 77.50], ["M9", 11.25, 82.50], ["M9", 16.25, 72.50], ["M9", 16.25, 77.50], ["M9", 16.25, 82.50],
  ["M9", 6.25, 117.50], ["M9", 6.25, 122.50], ["M9", 6.25, 127.50], ["M9", 11.25, 117.50], ["M9", 11.25, 122.50], ["M9", 11.25, 127.50], ["M9", 16.25, 117.50], ["M9", 16.25, 122.50], ["M9", 16.25, 127.50],
  ["M9", 6.25, 162.50], ["M9", 6.25, 167.50], ["M9", 6.25, 172.50], ["M9", 11.25, 162.50], ["M9", 11.25, 167.50], ["M9", 11.25, 172.50], ["M9", 16.25, 162.50], ["M9", 16.25, 167.50], ["M9", 16.25, 172.50],
  ["M9", 6.25, 207.50], ["M9", 6.25, 212.50], ["M9", 6.25, 217.50], ["M9", 11.25, 207.50], ["M9", 11.25, 212.50], ["M9", 11.25, 217.50], ["M9", 16.25, 207.50], ["M9", 16.25, 212.50], ["M9", 16.25, 217.50],
  ["M9", 6.25, 252.50], ["M9", 6.25, 257.50], ["M9", 6.25, 262.50], ["M9", 11.25, 252.50], ["M9", 11.25, 257.50], ["M9", 11.25, 262.50], ["M9", 16.25, 252.50], ["M9", 16.25, 257.50], ["M9", 16.25, 262.50],
  ["M9", 6.25, 297.50], ["M9", 6.25, 302.50], ["M9", 6.25, 307.50], ["M9", 11.25, 297.50], ["M9", 11.25, 302.50], ["M9", 11.25, 307.50], ["M9", 16.25, 297.50], ["M9", 16.25, 302.50], ["M9", 16.25, 307.50],
  ["M9", 51.25, 27.50], ["M9", 51.25, 32.50], ["M9", 51.25, 37.50], ["M9", 56.25, 27.50], ["M9", 56.25, 32.50], ["M9", 56.25, 37.50], ["M9", 61.25, 27.50], ["M9", 61.25, 32.50], ["M9", 61.25, 37.50],
  ["M9", 51.25, 72.50], ["M9", 51.25, 77.50], ["M9", 51.25, 82.50], ["M9", 56.25, 72.50], ["M9", 56.25, 77.50], ["M9", 56.25, 82.50], ["M9", 61.25, 72.50], ["M9", 61.25, 77.50], ["M9", 61.25, 82.50],
  ["M9", 51.25, 117.50], ["M9", 51.25, 122.50], ["M9", 51.25, 127.50], ["M9", 56.25, 117.50], ["M9", 56.25, 122.50], ["M9", 56.25, 127.50], ["M9", 61.25, 117.50], ["M9", 61.25, 122.50], ["M9", 61.25, 127.50],
  ["M9", 51.25, 162.50], ["M9", 51.25, 167.50], ["M9", 51.25, 172.50], ["M9", 56.25, 162.50], ["M9", 56.25, 167.50], ["M9", 56.25, 172.50], ["M9", 61.25, 162.50], ["M9", 61.25, 167.50], ["M9", 61.25, 172.50],
  ["M9", 51.25, 207.50], ["M9", 51.25, 212.50], ["M9", 51.25, 217.50], ["M9", 56.25, 207.50], ["M9", 56.25, 212.50], ["M9", 56.25, 217.50], ["M9", 61.25, 207.50], ["M9", 61.25, 212.50], ["M9", 61.25, 217.50],
  ["M9", 51.25, 252.50], ["M9", 51.25, 257.50], ["M9", 51.25, 262.50], ["M9", 56.25, 252.50], ["M9", 56.25, 257.50], ["M9", 56.25, 262.50], ["M9", 61.25, 252.50], ["M9", 61.25, 257.50], ["M9", 61.25, 262.50],
  ["M9", 51.25, 297.50], ["M9", 51.25, 302.50], ["M9", 51.25, 307.50], ["M9", 56.25, 297.50], ["M9", 56.25, 302.50], ["M9", 56.25, 307.50], ["M9", 61.25, 297.50], ["M9", 61.25, 302.50], ["M9", 61.25, 307.50],
  ["M9", 96.25, 27.50], ["M9", 96.25, 32.50], ["M9", 96.25, 37.50], ["M9", 101.25, 27.50], ["M9", 101.25, 32.50], ["M9", 101.25, 37.50], ["M9", 106.25, 27.50], ["M9", 106.25, 32.50], ["M9", 106.25, 37.50],
  ["M9", 96.25, 72.50], ["M9", 96.25, 77.50], ["M9", 96.25, 82.50], ["M9", 101.25, 72.50], ["M9", 101.25, 77.50], ["M9", 101.25, 82.50], ["M9", 106.25, 72.50], ["M9", 106.25, 77.50], ["M9", 106.25, 82.50],
  ["M9", 96.25, 117.50], ["M9", 96.25, 122.50], ["M9", 96.25, 127.50], ["M9", 101.25, 117.50], ["M9", 101.25, 122.50], ["M9", 101.25, 127.50], ["M9", 106.25, 117.50], ["M9", 106.25, 122.50], ["M9", 106.25, 127.50],
  ["M9", 96.25, 162.50], ["M9", 96.25, 167.50], ["M9", 96.25, 172.50], ["M9", 101.25, 162.50], ["M9", 101.25, 167.50], ["M9", 101.25, 172.50], ["M9", 106.25, 162.50], ["M9", 106.25, 167.50], ["M9", 106.25, 172.50],
  ["M9", 96.25, 207.50], ["M9", 96.25, 212.50], ["M9", 96.25, 217.50], ["M9", 101.25, 207.50], ["M9", 101.25, 212.50], ["M9", 101.25, 217.50], ["M9", 106.25, 207.50], ["M9", 106.25, 212.50], ["M9", 106.25, 217.50],
  ["M9", 96.25, 252.50], ["M9", 96.25, 257.50], ["M9", 96.25, 262.50], ["M9", 101.25, 252.50], ["M9", 101.25, 257.50], ["M9", 101.25, 262.50], ["M9", 106.25, 252.50], ["M9", 106.25, 257.50], ["M9", 106.25, 262.50],
  ["M9", 96.25, 297.50], ["M9", 96.25, 302.50], ["M9", 96.25, 307.50], ["M9", 101.25, 297.50], ["M9", 101.25, 302.50], ["M9", 101.25, 307.50], ["M9", 106.25, 297.50], ["M9", 106.25, 302.50], ["M9", 106.25, 307.50],
  ["M9", 141.25, 27.50], ["M9", 141.25, 32.50], ["M9", 141.25, 37.50], ["M9", 146.25, 27.50], ["M9", 146.25, 32.50], ["M9", 146.25, 37.50], ["M9", 151.25, 27.50], ["M9", 151.25, 32.50], ["M9", 151.25, 37.50],
  ["M9", 141.25, 72.50], ["M9", 141.25, 77.50], ["M9", 141.25, 82.50], ["M9", 146.25, 72.50], ["M9", 146.25, 77.50], ["M9", 146.25, 82.50], ["M9", 151.25, 72.50], ["M9", 151.25, 77.50], ["M9", 151.25, 82.50],
  ["M9", 141.25, 117.50], ["M9", 141.25, 122.50], ["M9", 141.25, 127.50], ["M9", 146.25, 117.50], ["M9", 146.25, 122.50], ["M9", 146.25, 127.50], ["M9", 151.25, 117.50], ["M9", 151.25, 122.50], ["M9", 151.25, 127.50],
  ["M9", 141.25, 162.50], ["M9", 141.25, 167.50], ["M9", 141.25, 172.50], ["M9", 146.25, 162.50], ["M9", 146.25, 167.50], ["M9", 146.25, 172.50], ["M9", 151.25, 162.50], ["M9", 151.25, 167.50], ["M9", 151.25, 172.50],
  ["M9", 141.25, 207.50], ["M9", 141.25, 212.50], ["M9", 141.25, 217.50], ["M9", 146.25, 207.50], ["M9", 146.25, 212.50], ["M9", 146.25, 217.50], ["M9", 151.25, 207.50], ["M9", 151.25, 212.50], ["M9", 151.25, 217.50],
  ["M9", 141.25, 252.50], ["M9", 141.25, 257.50], ["M9", 141.25, 262.50], ["M9", 146.25, 252.50], ["M9", 146.25, 257.50], ["M9", 146.25, 262.50], ["M9", 151.25, 252.50], ["M9", 151.25, 257.50], ["M9", 151.25, 262.50],
  ["M9", 141.25, 297.50], ["M9", 141.25, 302.50], ["M9", 141.25, 307.50], ["M9", 146.25, 297.50], ["M9", 146.25, 302.50], ["M9", 146.25, 307.50], ["M9", 151.25, 297.50], ["M9", 151.25, 302.50], ["M9", 151.25, 307.50],
  ["M9", 186.25, 27.50], ["M9", 186.25, 32.50], ["M9", 186.25, 37.50], ["M9", 191.25, 27.50], ["M9", 191.25, 32.50], ["M9", 191.25, 37.50], ["M9", 196.25, 27.50], ["M9", 196.25, 32.50], ["M9", 196.25, 37.50],
  ["M9", 186.25, 72.50], ["M9", 186.25, 77.50], ["M9", 186.25, 82.50], ["M9", 191.25, 72.50], ["M9", 191.25, 77.50], ["M9", 191.25, 82.50], ["M9", 196.25, 72.50], ["M9", 196.25, 77.50], ["M9", 196.25, 82.50],
  ["M9", 186.25, 117.50], ["M9", 186.25, 122.50], ["M9", 186.25, 127.50], ["M9", 191.25, 117.50], ["M9", 191.25, 122.50], ["M9", 191.25, 127.50], ["M9", 196.25, 117.50], ["M9", 196.25, 122.50], ["M9", 196.25, 127.50],
  ["M9", 186.25, 162.50], ["M9", 186.25, 167.50], ["M9", 186.25, 172.50], ["M9", 191.25, 162.50], ["M9", 191.25, 167.50], ["M9", 191.25, 172.50], ["M9", 196.25, 162.50], ["M9", 196.25, 167.50], ["M9", 196.25, 172.50],
  ["M9", 186.25, 207.50], ["M9", 186.25, 212.50], ["M9", 186.25, 217.50], ["M9", 191.25, 207.50], ["M9", 191.25, 212.50], ["M9", 191.25, 217.50], ["M9", 196.25, 207.50], ["M9", 196.25, 212.50], ["M9", 196.25, 217.50],
  ["M9", 186.25, 252.50], ["M9", 186.25, 257.50], ["M9", 186.25, 262.50], ["M9", 191.25, 252.50], ["M9", 191.25, 257.50], ["M9", 191.25, 262.50], ["M9", 196.25, 252.50], ["M9", 196.25, 257.50], ["M9", 196.25, 262.50],
  ["M9", 186.25, 297.50], ["M9", 186.25, 302.50], ["M9", 186.25, 307.50], ["M9", 191.25, 297.50], ["M9", 191.25, 302.50], ["M9", 191.25, 307.50], ["M9", 196.25, 297.50], ["M9", 196.25, 302.50], ["M9", 196.25, 307.50],
  ["M9", 231.25, 27.50], ["M9", 231.25, 32.50], ["M9", 231.25, 37.50], ["M9", 236.25, 27.50], ["M9", 236.25, 32.50], ["M9", 236.25, 37.50], ["M9", 241.25, 27.50], ["M9", 241.25, 32.50], ["M9", 241.25, 37.50],
  ["M9", 231.25, 72.50], ["M9", 231.25, 77.50], ["M9", 231.25, 82.50], ["M9", 236.25, 72.50], ["M9", 236.25, 77.50], ["M9", 236.25, 82.50], ["M9", 241.25, 72.50], ["M9", 241.25, 77.50], ["M9", 241.25, 82.50],
  ["M9", 231.25, 117.50], ["M9", 231.25, 122.50], ["M9", 231.25, 127.50], ["M9", 236.25, 117.50], ["M9", 236.25, 122.50], ["M9", 236.25, 127.50], ["M9", 241.25, 117.50], ["M9", 241.25, 122.50], ["M9", 241.25, 127.50],
  ["M9", 231.25, 162.50], ["M9", 231.25, 167.50], ["M9", 231.25, 172.50], ["M9", 236.25, 162.50], ["M9", 236.25, 167.50], ["M9", 236.25, 172.50], ["M9", 241.25, 162.50], ["M9", 241.25, 167.50], ["M9", 241.25, 172.50],
  ["M9", 231.25, 207.50], ["M9", 231.25, 212.50], ["M9", 231.25, 217.50], ["M9", 236.25, 207.50], ["M9", 236.25, 212.50], ["M9", 236.25, 217.50], ["M9", 241.25, 207.50], ["M9", 241.25, 212.50], ["M9", 241.25, 217.50],
  ["M9", 231.25, 252.50], ["M9", 231.25, 257.50], ["M9", 231.25, 262.50], ["M9", 236.25, 252.50], ["M9", 236.25, 257.50], ["M9", 236.25, 262.50], ["M9", 241.25, 252.50], ["M9", 241.25, 257.50], ["M9", 241.25, 262.50],
  ["M9", 231.25, 297.50], ["M9", 231.25, 302.50], ["M9", 231.25, 307.50], ["M9", 236.25, 297.50], ["M9", 236.25, 302.50], ["M9", 236.25, 307.50], ["M9", 241.25, 297.50], ["M9", 241.25, 302.50], ["M9", 241.25, 307.50],
]
sources.VSS = [
  ["M9", 28.75, 30.00], ["M9", 28.75, 35.00], ["M9", 28.75, 40.00], ["M9", 33.75, 30.00], ["M9", 33.75, 35.00], ["M9", 33.75, 40.00], ["M9", 38.75, 30.00], ["M9", 38.75, 35.00], ["M9", 38.75, 40.00],
  ["M9", 28.75, 75.00], ["M9", 28.75, 80.00], ["M9", 28.75, 85.00], ["M9", 33.75, 75.00], ["M9", 33.75, 80.00], ["M9", 33.75, 85.00], ["M9", 38.75, 75.00], ["M9", 38.75, 80.00], ["M9", 38.75, 85.00],
  ["M9", 28.75, 120.00], ["M9", 28.75, 125.00], ["M9", 28.75, 130.00], ["M9", 33.75, 120.00], ["M9", 33.75, 125.00], ["M9", 33.75, 130.00], ["M9", 38.75, 120.00], ["M9", 38.75, 125.00], ["M9", 38.75, 130.00],
  ["M9", 28.75, 165.00], ["M9", 28.75, 170.00], ["M9", 28.75, 175.00], ["M9", 33.75, 165.00], ["M9", 33.75, 170.00], ["M9", 33.75, 175.00], ["M9", 38.75, 165.00], ["M9", 38.75, 170.00], ["M9", 38.75, 175.00],
  ["M9", 28.75, 210.00], ["M9", 28.75, 215.00], ["M9", 28.75, 220.00], ["M9", 33.75, 210.00], ["M9", 33.75, 215.00], ["M9", 33.75, 220.00], ["M9", 38.75, 210.00], ["M9", 38.75, 215.00], ["M9", 38.75, 220.00],
  ["M9", 28.75, 255.00], ["M9", 28.75, 260.00], ["M9", 28.75, 265.00], ["M9", 33.75, 255.00], ["M9", 33.75, 260.00], ["M9", 33.75, 265.00], ["M9", 38.75, 255.00], ["M9", 38.75, 260.00], ["M9", 38.75, 265.00],
  ["M9", 28.75, 300.00], ["M9", 28.75, 305.00], ["M9", 28.75, 310.00], ["M9", 33.75, 300.00], ["M9", 33.75, 305.00], ["M9", 33.75, 310.00], ["M9", 38.75, 300.00], ["M9", 38.75, 305.00], ["M9", 38.75, 310.00],
  ["M9", 73.75, 30.00], ["M9", 73.75, 35.00], ["M9", 73.75, 40.00], ["M9", 78.75, 30.00], ["M9", 78.75, 35.00], ["M9", 78.75, 40.00], ["M9", 83.75, 30.00], ["M9", 83.75, 35.00], ["M9", 83.75, 40.00],
  ["M9", 73.75, 75.00], ["M9", 73.75, 80.00], ["M9", 73.75, 85.00], ["M9", 78.75, 75.00], ["M9", 78.75, 80.00], ["M9", 78.75, 85.00], ["M9", 83.75, 75.00], ["M9", 83.75, 80.00], ["M9", 83.75, 85.00],
  ["M9", 73.75, 120.00], ["M9", 73.75, 125.00], ["M9", 73.75, 130.00], ["M9", 78.75, 120.00], ["M9", 78.75, 125.00], ["M9", 78.75, 130.00], ["M9", 83.75, 120.00], ["M9", 83.75, 125.00], ["M9", 83.75, 130.00],
  ["M9", 73.75, 165.00], ["M9", 73.75, 170.00], ["M9", 73.75, 175.00], ["M9", 78.75, 165.00], ["M9", 78.75, 170.00], ["M9", 78.75, 175.00], ["M9", 83.75, 165.00], ["M9", 83.75, 170.00], ["M9", 83.75, 175.00],
  ["M9", 73.75, 210.00], ["M9", 73.75, 215.00], ["M9", 73.75, 220.00], ["M9", 78.75, 210.00], ["M9", 78.75, 215.00], ["M9", 78.75, 220.00], ["M9", 83.75, 210.00], ["M9", 83.75, 215.00], ["M9", 83.75, 220.00],
  ["M9", 73.75, 255.00], ["M9", 73.75, 260.00], ["M9", 73.75, 265.00], ["M9", 78.75, 255.00], ["M9", 78.75, 260.00], ["M9", 78.75, 265.00], ["M9", 83.75, 255.00], ["M9", 83.75, 260.00], ["M9", 83.75, 265.00],
  ["M9", 73.75, 300.00], ["M9", 73.75, 305.00], ["M9", 73.75, 310.00], ["M9", 78.75, 300.00], ["M9", 78.75, 305.00], ["M9", 78.75, 310.00], ["M9", 83.75, 300.00], ["M9", 83.75, 305.00], ["M9", 83.75, 310.00],
  ["M9", 118.75, 30.00], ["M9", 118.75, 35.00], ["M9", 118.75, 40.00], ["M9", 123.75, 30.00], ["M9", 123.75, 35.00], ["M9", 123.75, 40.00], ["M9", 128.75, 30.00], ["M9", 128.75, 35.00], ["M9", 128.75, 40.00],
  ["M9", 118.75, 75.00], ["M9", 118.75, 80.00], ["M9", 118.75, 85.00], ["M9", 123.75, 75.00], ["M9", 123.75, 80.00], ["M9", 123.75, 85.00], ["M9", 128.75, 75.00], ["M9", 128.75, 80.00], ["M9", 128.75, 85.00],
  ["M9", 118.75, 120.00], ["M9", 118.75, 125.00], ["M9", 118.75, 130.00], ["M9", 123.75, 120.00], ["M9", 123.75, 125.00], ["M9", 123.75, 130.00], ["M9", 128.75, 120.00], ["M9", 128.75, 125.00], ["M9", 128.75, 130.00],
  ["M9", 118.75, 165.00], ["M9", 118.75, 170.00], ["M9", 118.75, 175.00], ["M9", 123.75, 165.00], ["M9", 123.75, 170.00], ["M9", 123.75, 175.00], ["M9", 128.75, 165.00], ["M9", 128.75, 170.00], ["M9", 128.75, 175.00],
  ["M9", 118.75, 210.00], ["M9", 118.75, 215.00], ["M9", 118.75, 220.00], ["M9", 123.75, 210.00], ["M9", 123.75, 215.00], ["M9", 123.75, 220.00], ["M9", 128.75, 210.00], ["M9", 128.75, 215.00], ["M9", 128.75, 220.00],
  ["M9", 118.75, 255.00], ["M9", 118.75, 260.00], ["M9", 118.75, 265.00], ["M9", 123.75, 255.00], ["M9", 123.75, 260.00], ["M9", 123.75, 265.00], ["M9", 128.75, 255.00], ["M9", 128.75, 260.00], ["M9", 128.75, 265.00],
  ["M9", 118.75, 300.00], ["M9", 118.75, 305.00], ["M9", 118.75, 310.00], ["M9", 123.75, 300.00], ["M9", 123.75, 305.00], ["M9", 123.75, 310.00], ["M9", 128.75, 300.00], ["M9", 128.75, 305.00], ["M9", 128.75, 310.00],
  ["M9", 163.75, 30.00], ["M9", 163.75, 35.00], ["M9", 163.75, 40.00], ["M9", 168.75, 30.00], ["M9", 168.75, 35.00], ["M9", 168.75, 40.00], ["M9", 173.75, 30.00], ["M9", 173.75, 35.00], ["M9", 173.75, 40.00],
  ["M9", 163.75, 75.00], ["M9", 163.75, 80.00], ["M9", 163.75, 85.00], ["M9", 168.75, 75.00], ["M9", 168.75, 80.00], ["M9", 168.75, 85.00], ["M9", 173.75, 75.00], ["M9", 173.75, 80.00], ["M9", 173.75, 85.00],
  ["M9", 163.75, 120.00], ["M9", 163.75, 125.00], ["M9", 163.75, 130.00], ["M9", 168.75, 120.00], ["M9", 168.75, 125.00], ["M9", 168.75, 130.00], ["M9", 173.75, 120.00], ["M9", 173.75, 125.00], ["M9", 173.75, 130.00],
  ["M9", 163.75, 165.00], ["M9", 163.75, 170.00], ["M9", 163.75, 175.00], ["M9", 168.75, 165.00], ["M9", 168.75, 170.00], ["M9", 168.75, 175.00], ["M9", 173.75, 165.00], ["M9", 173.75, 170.00], ["M9", 173.75, 175.00],
  ["M9", 163.75, 210.00], ["M9", 163.75, 215.00], ["M9", 163.75, 220.00], ["M9", 168.75, 210.00], ["M9", 168.75, 215.00], ["M9", 168.75, 220.00], ["M9", 173.75, 210.00], ["M9", 173.75, 215.00], ["M9", 173.75, 220.00],
  ["M9", 163.75, 255.00], ["M9", 163.75, 260.00], ["M9", 163.75, 265.00], ["M9", 168.75, 255.00], ["M9", 168.75, 260.00], ["M9", 168.75, 265.00], ["M9", 173.75, 255.00], ["M9", 173.75, 260.00], ["M9", 173.75, 265.00],
  ["M9", 163.75, 300.00], ["M9", 163.75, 305.00], ["M9", 163.75, 310.00], ["M9", 168.75, 300.00], ["M9", 168.75, 305.00], ["M9", 168.75, 310.00], ["M9", 173.75, 300.00], ["M9", 173.75, 305.00], ["M9", 173.75, 310.00],
  ["M9", 208.75, 30.00], ["M9", 208.75, 35.00], ["M9", 208.75, 40.00], ["M9", 213.75, 30.00], ["M9", 213.75, 35.00], ["M9", 213.75, 40.00], ["M9", 218.75, 30.00], ["M9", 218.75, 35.00], ["M9", 218.75, 40.00],
  ["M9", 208.75, 75.00], ["M9", 208.75, 80.00], ["M9", 208.75, 85.00], ["M9", 213.75, 75.00], ["M9", 213.75, 80.00], ["M9", 213.75, 85.00], ["M9", 218.75, 75.00], ["M9", 218.75, 80.00], ["M9", 218.75, 85.00],
  ["M9", 208.75, 120.00], ["M9", 208.75, 125.00], ["M9", 208.75, 130.00], ["M9", 213.75, 120.00], ["M9", 213.75, 125.00], ["M9", 213.75, 130.00], ["M9", 218.75, 120.00], ["M9", 218.75, 125.00], ["M9", 218.75, 130.00],
  ["M9", 208.75, 165.00], ["M9", 208.75, 170.00], ["M9", 208.75, 175.00], ["M9", 213.75, 165.00], ["M9", 213.75, 170.00], ["M9", 213.75, 175.00], ["M9", 218.75, 165.00], ["M9", 218.75, 170.00], ["M9", 218.75, 175.00],
  ["M9", 208.75, 210.00], ["M9", 208.75, 215.00], ["M9", 208.75, 220.00], ["M9", 213.75, 210.00], ["M9", 213.75, 215.00], ["M9", 213.75, 220.00], ["M9", 218.75, 210.00], ["M9", 218.75, 215.00], ["M9", 218.75, 220.00],
  ["M9", 208.75, 255.00], ["M9", 208.75, 260.00], ["M9", 208.75, 265.00], ["M9", 213.75, 255.00], ["M9", 213.75, 260.00], ["M9", 213.75, 265.00], ["M9", 218.75, 255.00], ["M9", 218.75, 260.00], ["M9", 218.75, 265.00],
  ["M9", 208.75, 300.00], ["M9", 208.75, 305.00], ["M9", 208.75, 310.00], ["M9", 213.75, 300.00], ["M9", 213.75, 305.00], ["M9", 213.75, 310.00], ["M9", 218.75, 300.00], ["M9", 218.75, 305.00], ["M9", 218.75, 310.00],
  ["M9", 253.75, 30.00], ["M9", 253.75, 35.00], ["M9", 253.75, 40.00], ["M9", 258.75, 30.00], ["M9", 258.75, 35.00], ["M9", 258.75, 40.00], ["M9", 263.75, 30.00], ["M9", 263.75, 35.00], ["M9", 263.75, 40.00],
  ["M9", 253.75, 75.00], ["M9", 253.75, 80.00], ["M9", 253.75, 85.00], ["M9", 258.75, 75.00], ["M9", 258.75, 80.00], ["M9", 258.75, 85.00], ["M9", 263.75, 75.00], ["M9", 263.75, 80.00], ["M9", 263.75, 85.00],
  ["M9", 253.75, 120.00], ["M9", 253.75, 125.00], ["M9", 253.75, 130.00], ["M9", 258.75, 120.00], ["M9", 258.75, 125.00], ["M9", 258.75, 130.00], ["M9", 263.75, 120.00], ["M9", 263.75, 125.00], ["M9", 263.75, 130.00],
  ["M9", 253.75, 165.00], ["M9", 253.75, 170.00], ["M9", 253.75, 175.00], ["M9", 258.75, 165.00], ["M9", 258.75, 170.00], ["M9", 258.75, 175.00], ["M9", 263.75, 165.00], ["M9", 263.75, 170.00], ["M9", 263.75, 175.00],
  ["M9", 253.75, 210.00], ["M9", 253.75, 215.00], ["M9", 253.75, 220.00], ["M9", 258.75, 210.00], ["M9", 258.75, 215.00], ["M9", 258.75, 220.00], ["M9", 263.75, 210.00], ["M9", 263.75, 215.00], ["M9", 263.75, 220.00],
  ["M9", 253.75, 255.00], ["M9", 253.75, 260.00], ["M9", 253.75, 265.00], ["M9", 258.75, 255.00], ["M9", 258.75, 260.00], ["M9", 258.75, 265.00], ["M9", 263.75, 255.00], ["M9", 263.75, 260.00], ["M9", 263.75, 265.00],
  ["M9", 253.75, 300.00], ["M9", 253.75, 305.00], ["M9", 253.75, 310.00], ["M9", 258.75, 300.00], ["M9", 258.75, 305.00], ["M9", 258.75, 310.00], ["M9", 263.75, 300.00], ["M9", 263.75, 305.00], ["M9", 263.75, 310.00],
]
# End of feed points
# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["dfi_odt"]
reason = "ODT is tied low: write termination comes from RTT_WR, which software sets in MR2 over the DRAM command path"

# ---------------------------------------------------------------------------
# Crossings between pclk and clk
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.core_req", "u_apb_regs.ctrl_run", "u_apb_regs.dram_ctrl_cke", "u_apb_regs.dram_ctrl_init_start", "u_apb_regs.dram_ctrl_reset_n", "u_apb_regs.u_scrub_log.log_ack", "u_core_regs.core_ack", "u_core_regs.stat_cmd_busy", "u_core_regs.stat_idle", "u_core_regs.stat_init_complete", "u_core_regs.stat_rank_ready", "u_core_regs.stat_stopped", "u_core_regs.stat_written_toggle", "u_core_regs.u_log_queue.log_req", "core_reset_hold_n_q", "u_core_active_sync.stage2_q", "power_on_n_q", "core_por_q"]
gated_by = ["u_core_por.u_sync.stage2_q"]
reason = "single-bit levels and the four-phase request, acknowledge and log handshakes, each through a two-flop synchronizer; the core reset crosses as a level held low until its pclk copy has come back through a synchronizer, so a reset shorter than a pclk cycle is never missed, and power-on crosses as one registered decision, held until the clk side's registered answer has come back through a synchronizer; the DRAM control synchronizers on clk are cleared by that power-on reset alone"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.core_req_index", "u_apb_regs.core_req_wdata", "u_apb_regs.core_req_addr", "u_apb_regs.core_req_write"]
reason = "request fields held from the request's rise until its acknowledge falls, taken by the core when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.core_resp_err", "u_core_regs.core_resp_data"]
reason = "response held from the acknowledge's rise until the request falls, taken by the APB side when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.u_log_queue.log_entry"]
reason = "log entry held from the log request's rise until its acknowledge falls, taken when the synchronized request rises"

[[crossing]]
scheme = "static"
from   = ["u_apb_regs.cfg_offset", "u_apb_regs.cfg_iter_limit", "u_apb_regs.cfg_min_iter", "u_apb_regs.cfg_wrlat", "u_apb_regs.cfg_trcd", "u_apb_regs.cfg_trp", "u_apb_regs.cfg_tras", "u_apb_regs.cfg_twr", "u_apb_regs.cfg_tccd_s", "u_apb_regs.cfg_tccd_l", "u_apb_regs.cfg_trrd_s", "u_apb_regs.cfg_trrd_l", "u_apb_regs.cfg_tfaw", "u_apb_regs.cfg_tmrd", "u_apb_regs.cfg_tmod", "u_apb_regs.cfg_cwl", "u_apb_regs.cfg_trefi", "u_apb_regs.cfg_trfc", "u_apb_regs.cfg_txpr", "u_apb_regs.cfg_tzqinit", "u_apb_regs.cfg_row_count"]
reason = "decoder fields are written only while the engine is stopped and idle, and the core copies them into registers that stop following them two clk cycles after presetn falls, before the APB reset can change them, and follow again after it ends, so a frame load copies settled values; timings and write latency are written while idle and reset only at power-on; ROW_COUNT can be written at any time, and a write during an unload may be seen half-changed, which the interface specification tells software to avoid"
