# ------------------------------------------------------------------------------
# tcal_top_c.toml        Revision C top sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/tcal_top.limits.toml"
design  = "designs/tcal_top_c.json"

# ------------------------------------------------------------------------------
# Build results
# ------------------------------------------------------------------------------

# The reference is revision C's RTL synthesized, and the layout is revision
# B's routed top with spare gates reconnected in metal, holding revision B
# slices.
[files]
synth = "build/revc/synth/tcal_top/tcal_top.v"
def   = "build/revc/top/final.def"
gds   = "build/revc/top/final.gds"

# ------------------------------------------------------------------------------
# Frozen since revision B
# ------------------------------------------------------------------------------

[frozen]
start  = "build/revb/top/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["u_res._025_"]
reason = "revision C reconnects a spare gate of revision B's routed top in metal: cells, places, fill, pins, outline and clock tree stay, and so does every layer above V4, which the new wires do not need (they use M1 to M4 and V1 to V4). u_res._025_ (record bit 62) is excepted because the new VIA45 that joins its new M4 branch to its M5 wire counts as an M5 change, although the via's M5 enclosure lies inside that wire: the GDS comparison of the two revisions finds no M5 difference"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tcal_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tcal_top_shift.sdc"]

# ------------------------------------------------------------------------------
# The hardened slice and the SRAMs inside it
# ------------------------------------------------------------------------------

[[macro]]
name = "tcal_slice"
lef  = "build/revb/slice/tcal_slice.lef"
gds  = "build/revb/slice/final.gds"
lib  = { slow = "build/revb/views/tcal_slice/tcal_slice_SS.lib", typical = "build/revb/views/tcal_slice/tcal_slice_TT.lib", fast = "build/revb/views/tcal_slice/tcal_slice_FF.lib" }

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
