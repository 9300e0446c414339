# ------------------------------------------------------------------------------
# tcal_top_hs.toml       1.25 GHz grade top sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/tcal_top_hs.limits.toml"
design  = "designs/tcal_top_hs.json"

# ------------------------------------------------------------------------------
# Build results
# ------------------------------------------------------------------------------

# The reference is the grade's RTL synthesized, and the layout is the grade's
# own top, holding eight grade slices, built in revision C's outline.
[files]
synth = "build/hs/synth/tcal_top/tcal_top.v"
def   = "build/hs/top/final.def"
gds   = "build/hs/top/final.gds"

# ------------------------------------------------------------------------------
# Footprint of revision C
# ------------------------------------------------------------------------------

[frozen]
start  = "build/revc/top/final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the grade drops into the chip in place of revision C's top, so its outline, pins and pin order must equal that routed top's; cells, slices' places, wiring and clock tree are laid out anew"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tcal_top_hs_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tcal_top_shift.sdc"]

# ------------------------------------------------------------------------------
# The hardened slice and the SRAMs inside it
# ------------------------------------------------------------------------------

[[macro]]
name = "tcal_slice"
lef  = "build/hs/slice/tcal_slice.lef"
gds  = "build/hs/slice/final.gds"
lib  = { slow = "build/hs/views/tcal_slice/tcal_slice_SS.lib", typical = "build/hs/views/tcal_slice/tcal_slice_TT.lib", fast = "build/hs/views/tcal_slice/tcal_slice_FF.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# ------------------------------------------------------------------------------
# Reset ports
# ------------------------------------------------------------------------------

# In shift, test_mode holds each synchronizer's first stage inactive, so the
# reset ports reach no register there and need no entry.
[[crossing]]
scheme = "reset"
from   = ["rst_cal_n", "rst_rd_n"]
modes  = ["func"]
reason = "each reset port passes two flops of its own tcal_sync on its domain's clock"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
