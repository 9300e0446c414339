# ------------------------------------------------------------------------------
# tcal_top_b.toml        Revision B top sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/tcal_top.limits.toml"
design  = "designs/tcal_top_b.json"

# ------------------------------------------------------------------------------
# Build results
# ------------------------------------------------------------------------------

# The reference is revision B's RTL synthesized, and the layout is revision
# A's routed top with the netlist patch of ECO 2, holding revision B slices.
[files]
synth = "build/revb/synth/tcal_top/tcal_top.v"
def   = "build/revb/top/final.def"
gds   = "build/revb/top/final.gds"

# ------------------------------------------------------------------------------
# Frozen since revision A
# ------------------------------------------------------------------------------

[frozen]
start  = "build/top/final.def"
keep   = ["pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = ["u_converge.passed_before*", "u_converge.passed_staged*"]
reason = "ECO 2 is a netlist change on revision A's routed top: macros, pins, outline, clock tree and the grid's upper layers stay; the new flags join existing leaves"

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
