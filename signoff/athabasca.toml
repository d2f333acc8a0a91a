# ============================================================================
# athabasca.toml : sign-off configuration of revision A
# ============================================================================

include  = "signoff/athabasca.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/athabasca/1_synth.v"
odb   = "build/athabasca/6_final.odb"
gds   = "build/athabasca/6_final.gds"

# ----------------------------------------------------------------------------
# Macros with behavioural models of the project's own
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/athabasca_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/athabasca_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Port budgets in scan shift: the functional shares of the 10 ns shift clock,
# and half the period on the scan and reset pins
# ----------------------------------------------------------------------------
[[timing.port]]
name       = ["task*"]
modes      = ["shift"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name       = ["launch*", "apb_*", "scan_*", "rst_n", "presetn"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = ["l2_*", "tex_*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
