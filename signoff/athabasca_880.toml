# ============================================================================
# athabasca_880.toml : sign-off configuration of revision B, 880 MHz
# ============================================================================

include  = "signoff/athabasca.limits.toml"
name     = "athabasca-880"
design   = "design.json"
patience = 4

[vars]
database = "build/athabasca_880/6_final.odb"

# Revision B has no synthesis of its own, so equivalence is proved against
# revision A's synthesized netlist.
[files]
synth = "build/athabasca/1_synth.v"
odb   = "$database"
gds   = "build/athabasca_880/6_final.gds"

# ----------------------------------------------------------------------------
# Targets of revision B
# ----------------------------------------------------------------------------
# The limits allow clk up to 1.176 ns, so the 880 MHz period is a goal.
[[goal]]
figure = "period_ns"
max    = 1.136

# Share of instances resized, added or moved by all ECO rounds together, in
# percent, against revision A's routed database. Its instances are the cells
# that carry signals (logic, flops, clock tree, ties and hold buffers), which
# are placed_cells less the added cells plus the removed ones. Taps, fill,
# decaps and the macros are left out. A cell that is both resized and moved
# counts twice, so the share can only read high.
[[goal]]
figure = "eco_touched_pct"
value  = "100 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 4

# ----------------------------------------------------------------------------
# Frozen since revision A's routed database
# ----------------------------------------------------------------------------
# base_layers compares every instance's cell and place, and the exception
# lets standard cells change, so it holds the macros. layers holds the supply
# straps and vias above M7. The grid's wires on M1 to M7 share their layers
# with the signal routing that the ECO changes, so they are held by the ECO
# script adding no supply wire, and judged by the grid and ir checks.
[frozen]
start  = "build/athabasca/6_final.odb"
keep   = ["ports", "logic", "clock_tree", "base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = ["*_ASAP7_75t_*"]
reason = "the ECO may resize, add and move standard cells (masters *_ASAP7_75t_*), while the macros keep their places"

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
# Modes at 880 MHz
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/athabasca_880_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/athabasca_880_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before global placement and stitched by location after it"

# ----------------------------------------------------------------------------
# Power at 880 MHz
# ----------------------------------------------------------------------------
# The bench reads the first period on its command line, so this one stands
# over design.json's 1.176 ns.
[power]
workload = "test=workload +period_ns=1.136"

# ----------------------------------------------------------------------------
# Scan ports in functional mode: half the period of the chain's clock, as in
# shift. They carry no functional data, since scan_en is held at 0.
# ----------------------------------------------------------------------------
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["l2_awaddr[0]", "l2_awaddr[1]", "l2_awaddr[2]", "l2_awaddr[3]", "l2_awaddr[4]", "l2_awaddr[5]", "l2_araddr[0]", "l2_araddr[1]", "l2_araddr[2]", "l2_araddr[3]", "l2_araddr[4]", "l2_araddr[5]", "l2_awlen", "l2_awsize", "l2_awburst", "l2_awid", "l2_arlen", "l2_arsize", "l2_arburst", "l2_arid"]
reason = "fixed AXI fields: 64-byte line addresses, two-beat INCR bursts of 32 bytes on ID 0"

[[allow]]
what   = "unread_input"
names  = ["l2_bid", "l2_rid", "l2_bresp[0]", "l2_rresp[0]"]
reason = "one AXI ID is used, so response IDs carry nothing, and resp[1] alone marks an error"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "pready is registered from the setup phase, so the access phase needs no decode; byte offsets and the upper write bits address no register bit"

# ----------------------------------------------------------------------------
# Clock-domain crossings between clk and pclk
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clk_reset.stage1", "u_clk_reset.stage2"]
reason = "asynchronous core reset into its own reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_pclk_reset.stage1", "u_pclk_reset.stage2"]
reason = "asynchronous APB reset into its own reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["presetn", "rst_n"]
modes  = ["shift"]
reason = "in shift mode test_mode bypasses the reset synchronizers, so both resets reach their flops directly; the tester holds them inactive while the chains shift"

[[crossing]]
scheme = "reset"
from   = ["u_pclk_reset.stage2", "u_apb.alive_c"]
reason = "reset states carried to the other domain through two-flop synchronizers: the APB reset into clk, and the core domain's out-of-reset flag into pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request_p", "u_apb.acknowledge_c", "u_apb.load_pending_p", "u_apb.load_request_c", "u_apb.error_seen_c"]
reason = "four-phase request and acknowledge, the owed-load flags of both sides and the sticky AXI error flag, each a level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.spill_enable_p", "u_apb.watermark_p", "u_apb.spill_base_p", "u_apb.write_value_p", "u_apb.write_target_p", "u_apb.counter_select_p", "u_apb.op_p"]
reason = "APB-side fields held while the request is high and captured in the clk domain only on the synchronized request's first cycle"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.snapshot_c"]
to     = ["u_apb.read_data_p"]
reason = "counter snapshot held while the acknowledge is high and captured in the pclk domain on the synchronized acknowledge"
