# ---------------------------------------------------------------------------
# ldec_partition_l80.toml : sign-off configuration of the 80-lane partition
# ---------------------------------------------------------------------------
include  = "signoff/ldec_partition_l80.limits.toml"
design   = "designs/ldec_partition_l80.json"
patience = 2

[files]
synth = "build/ldec_partition_l80/1_synth.v"
def   = "build/ldec_partition_l80/6_final.def"
gds   = "build/ldec_partition_l80/6_final.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# The edge table of the top, met only in the bench that tests the partition
[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ldec_partition_l80.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ldec_partition_l80.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Every port is registered at the partition edge, scan ports included, so
# the spine owns 580 ps of each 833 ps cycle and the partition 253 ps, as
# at 160 lanes.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.58]
output_ns = [0.0, 0.58]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched by location after global placement"
