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
