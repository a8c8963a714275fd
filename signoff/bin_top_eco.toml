# ============================================================================
# bin_top_eco.toml    Sign-off of the release 1.2 metal-only ECO
# ============================================================================
# The top's locked limits hold unchanged. The patched sources are the copy
# under build/eco/src, and the layout is the ECO's on release 1.1's base
# layers.

include = ["signoff/bin_top.limits.toml", "signoff/bin_top.bumps.toml"]
name    = "bin_top-eco"
design  = "designs/bin_top_eco.json"

[files]
synth = "build/bin_top_eco/synth.v"
def   = "build/bin_top_eco/final.def"
gds   = "build/bin_top_eco/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# One SDC serves every mode and reads the mode from SIGNOFF_MODE
[[mode]]
name = "func"
sdc  = ["constraints/bin_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bin_top.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/bin_top.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The tile is hardened on its own and placed eight times
[[macro]]
name = "bin_tile"
lef  = "build/bin_tile/bin_tile.lef"
gds  = "build/bin_tile/final.gds"
lib  = { slow = "build/bin_tile/bin_tile_slow.lib", typical = "build/bin_tile/bin_tile_typical.lib", fast = "build/bin_tile/bin_tile_fast.lib" }

# The SRAM views are copies of the kit's with the placeholder internal power
# removed and the timing unchanged, so each SRAM counts power.macro_mw plus
# its stated leakage (scripts/strip_macro_power.py writes them)
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
lib   = "build/sram/fakeregfile_128x64.lib"

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]
lib   = "build/sram/fakeram7_128x64.lib"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_wbuf*.length_write_gray", "u_wbuf*.fetch_gray", "u_wbuf*.fetch_length_gray"]
reason = "Gray-coded length and read pointers of the write buffers into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_resets.request", "u_resets.acknowledge"]
reason = "four-phase request and acknowledge of the pointer-clear handshake, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from   = ["u_wbuf*.length_entry"]
reason = "segment lengths are read only once the synchronized length pointer has published their entry"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "both reset inputs pass through two-flop synchronizers, on assertion and release, in every domain that they reset"


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the top's eight chains stitched after global placement, so the RTL ties their scan_out low"

# ----------------------------------------------------------------------------
# Fixed AXI fields
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["m_axi_awid", "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_awlock",
          "m_axi_awcache", "m_axi_awprot", "m_axi_awqos", "m_axi_wlast",
          "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]"]
reason = "every write is one aligned 32-byte beat with ID 0 (Heartsease-BIN interface, section 6.4, AXI use), so the ID, burst fields, low address bits and wlast are fixed"

[[allow]]
what   = "unread_input"
names  = ["m_axi_bid", "m_axi_bresp[0]"]
reason = "all writes use ID 0, and no exclusive write is issued, so bresp[1] alone tells OKAY from SLVERR and DECERR"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Power is taken over the window in which every tile evaluates and encodes
# at full rate, before the write buffers fill
[power]
workload = "test=virus"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"

# ----------------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------------
# The bump feed points are committed so that every run, the early ones
# included, reads them, and must equal those of the layout just built
[[rebuilt]]
committed = "signoff/bin_top.bumps.toml"
built     = "build/bin_top/bump_sources.toml"

# ----------------------------------------------------------------------------
# Frozen layers
# ----------------------------------------------------------------------------
# Release 1.1's routed layout as the flow rebuilds it. The ECO reconnects
# spare cells in metal, so every cell keeps its master and place, and the
# clock tree, pins, outline and ports stay as they are.
[frozen]
start  = "build/bin_top/final.def"
keep   = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["M8", "M9"]

# A metal-only change adds, removes, resizes and moves nothing
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
