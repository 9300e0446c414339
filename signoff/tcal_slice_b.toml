# ------------------------------------------------------------------------------
# tcal_slice_b.toml      Revision B slice sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/tcal_slice.limits.toml"
design  = "designs/tcal_slice_b.json"

# ------------------------------------------------------------------------------
# Build results
# ------------------------------------------------------------------------------

# The reference is revision B's RTL synthesized, and the layout is revision
# A's routed slice with the netlist patch of ECO 1.
[files]
synth = "build/revb/synth/tcal_slice/tcal_slice.v"
def   = "build/revb/slice/final.def"
gds   = "build/revb/slice/final.gds"

# ------------------------------------------------------------------------------
# Frozen since revision A
# ------------------------------------------------------------------------------

[frozen]
start  = "build/slice/final.def"
keep   = ["pins", "pin_order", "outline", "clock_tree"]
except = ["g_bank*.u_bank.stage2_carry*"]
reason = "ECO 1 is a netlist change on revision A's routed slice: macros, pins, outline and clock tree stay; the new increment flops join their lanes' existing leaves"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tcal_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tcal_slice_shift.sdc"]

# ------------------------------------------------------------------------------
# SRAMs, with the project's own models
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# ------------------------------------------------------------------------------
# Port budgets: the top's share of each cycle, outside the pin
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.5618]
output_ns = [0.0, 0.5618]

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name   = ["clk_cal"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["hit_word[22]", "hit_word[46]"]
reason = "bit 22 of each hit word is spare and ignored (Interface Specification, section 3.2)"
