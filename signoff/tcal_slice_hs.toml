# ------------------------------------------------------------------------------
# tcal_slice_hs.toml     1.25 GHz grade slice sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/tcal_slice_hs.limits.toml"
design  = "designs/tcal_slice_hs.json"

# ------------------------------------------------------------------------------
# Build results
# ------------------------------------------------------------------------------

# The reference is the grade's RTL synthesized, and the layout is the grade's
# own, built from that RTL in revision B's outline.
[files]
synth = "build/hs/synth/tcal_slice/tcal_slice.v"
def   = "build/hs/slice/final.def"
gds   = "build/hs/slice/final.gds"

# ------------------------------------------------------------------------------
# Footprint of revision B
# ------------------------------------------------------------------------------

[frozen]
start  = "build/revb/slice/final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the grade drops into the chip in place of revision B's slice (which revision C holds), so its outline, pins and pin order must equal that routed slice's; cells, macros, wiring and clock tree are laid out anew"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tcal_slice_hs_func.sdc"]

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
input_ns  = [0.0, 0.473]
output_ns = [0.0, 0.473]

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
