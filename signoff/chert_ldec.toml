# ---------------------------------------------------------------------------
# chert_ldec.toml : sign-off configuration of the top level
# ---------------------------------------------------------------------------
include  = "signoff/chert_ldec.limits.toml"
design   = "design.json"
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
top_build       = "build/chert_ldec"
partition_build = "build/ldec_partition"
partition_views = "build/ldec_partition"

[[macro]]
name   = "ldec_partition"
lef    = "$partition_views/ldec_partition.lef"
gds    = "$partition_build/6_final.gds"
lib    = { slow = "$partition_views/ldec_partition_slow.lib", typical = "$partition_views/ldec_partition_typical.lib", fast = "$partition_views/ldec_partition_fast.lib" }
report = "build/signoff/ldec_partition/report.json"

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
sdc  = ["constraints/chert_ldec.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/chert_ldec.shift.sdc"]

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
reason = "each reset passes both edges through its own two-flop synchronizer in each domain; scan mode holds the synchronized resets inactive"

# ---------------------------------------------------------------------------
# Power sources
# ---------------------------------------------------------------------------
# Bump feed points at 45 um pitch on the M9 straps of each rail, half a
# pitch apart between the rails.
[power]
mode = "func"
# The bench runs the APB fast to save time; power needs pclk at its own period
workload = "+test=workload +pclk_ns=10"
sources.VDD = [
  ["M9", 11.25, 22.50], ["M9", 11.25, 67.50], ["M9", 11.25, 112.50], ["M9", 11.25, 157.50],
  ["M9", 11.25, 202.50], ["M9", 11.25, 247.50], ["M9", 11.25, 292.50], ["M9", 11.25, 337.50],
  ["M9", 56.25, 22.50], ["M9", 56.25, 67.50], ["M9", 56.25, 112.50], ["M9", 56.25, 157.50],
  ["M9", 56.25, 202.50], ["M9", 56.25, 247.50], ["M9", 56.25, 292.50], ["M9", 56.25, 337.50],
  ["M9", 101.25, 22.50], ["M9", 101.25, 67.50], ["M9", 101.25, 112.50], ["M9", 101.25, 157.50],
  ["M9", 101.25, 202.50], ["M9", 101.25, 247.50], ["M9", 101.25, 292.50], ["M9", 101.25, 337.50],
  ["M9", 146.25, 22.50], ["M9", 146.25, 67.50], ["M9", 146.25, 112.50], ["M9", 146.25, 157.50],
  ["M9", 146.25, 202.50], ["M9", 146.25, 247.50], ["M9", 146.25, 292.50], ["M9", 146.25, 337.50],
  ["M9", 191.25, 22.50], ["M9", 191.25, 67.50], ["M9", 191.25, 112.50], ["M9", 191.25, 157.50],
  ["M9", 191.25, 202.50], ["M9", 191.25, 247.50], ["M9", 191.25, 292.50], ["M9", 191.25, 337.50],
  ["M9", 236.25, 22.50], ["M9", 236.25, 67.50], ["M9", 236.25, 112.50], ["M9", 236.25, 157.50],
  ["M9", 236.25, 202.50], ["M9", 236.25, 247.50], ["M9", 236.25, 292.50], ["M9", 236.25, 337.50],
  ["M9", 281.25, 22.50], ["M9", 281.25, 67.50], ["M9", 281.25, 112.50], ["M9", 281.25, 157.50],
  ["M9", 281.25, 202.50], ["M9", 281.25, 247.50], ["M9", 281.25, 292.50], ["M9", 281.25, 337.50],
]
sources.VSS = [
  ["M9", 33.75, 22.50], ["M9", 33.75, 67.50], ["M9", 33.75, 112.50], ["M9", 33.75, 157.50],
  ["M9", 33.75, 202.50], ["M9", 33.75, 247.50], ["M9", 33.75, 292.50], ["M9", 33.75, 337.50],
  ["M9", 78.75, 22.50], ["M9", 78.75, 67.50], ["M9", 78.75, 112.50], ["M9", 78.75, 157.50],
  ["M9", 78.75, 202.50], ["M9", 78.75, 247.50], ["M9", 78.75, 292.50], ["M9", 78.75, 337.50],
  ["M9", 123.75, 22.50], ["M9", 123.75, 67.50], ["M9", 123.75, 112.50], ["M9", 123.75, 157.50],
  ["M9", 123.75, 202.50], ["M9", 123.75, 247.50], ["M9", 123.75, 292.50], ["M9", 123.75, 337.50],
  ["M9", 168.75, 22.50], ["M9", 168.75, 67.50], ["M9", 168.75, 112.50], ["M9", 168.75, 157.50],
  ["M9", 168.75, 202.50], ["M9", 168.75, 247.50], ["M9", 168.75, 292.50], ["M9", 168.75, 337.50],
  ["M9", 213.75, 22.50], ["M9", 213.75, 67.50], ["M9", 213.75, 112.50], ["M9", 213.75, 157.50],
  ["M9", 213.75, 202.50], ["M9", 213.75, 247.50], ["M9", 213.75, 292.50], ["M9", 213.75, 337.50],
  ["M9", 258.75, 22.50], ["M9", 258.75, 67.50], ["M9", 258.75, 112.50], ["M9", 258.75, 157.50],
  ["M9", 258.75, 202.50], ["M9", 258.75, 247.50], ["M9", 258.75, 292.50], ["M9", 258.75, 337.50],
  ["M9", 303.75, 22.50], ["M9", 303.75, 67.50], ["M9", 303.75, 112.50], ["M9", 303.75, 157.50],
  ["M9", 303.75, 202.50], ["M9", 303.75, 247.50], ["M9", 303.75, 292.50], ["M9", 303.75, 337.50],
]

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
from   = ["u_apb_regs.core_req", "u_apb_regs.ctrl_run", "u_apb_regs.dram_ctrl_cke", "u_apb_regs.dram_ctrl_init_start", "u_apb_regs.dram_ctrl_reset_n", "u_apb_regs.u_scrub_log.log_ack", "u_core_regs.core_ack", "u_core_regs.stat_cmd_busy", "u_core_regs.stat_idle", "u_core_regs.stat_init_complete", "u_core_regs.stat_rank_ready", "u_core_regs.stat_stopped", "u_core_regs.stat_written_toggle", "u_core_regs.u_log_queue.log_req", "u_core_reset.u_sync.stage2_q"]
reason = "single-bit levels and the four-phase request, acknowledge and log handshakes, each through a two-flop synchronizer"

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
reason = "decoder fields are written only while the engine is stopped and idle and copied at frame start; timings and write latency are written while idle and reset only at power-on; ROW_COUNT can be written at any time, and a write during an unload may be seen half-changed, which the interface specification tells software to avoid"
