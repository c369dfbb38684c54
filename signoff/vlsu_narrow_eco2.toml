# Sign-off of the VLSU bank slice, release 3.1: ECO 2 on the layout of release 3.0, the narrow
# outline, with the register port's handshake riding through rst and the MBIST busy read under a low
# synchronized done

include = "signoff/vlsu_narrow.limits.toml"
design = "build/mend/design.json"

# Timing audits of all five modes take about 40 minutes a corner on one core
patience = 4

[vars]
results = "build/flow/results/asap7/vlsu/narrow_eco2"

[files]
synth = "build/mend/synth/vlsu.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# Metal-only change: the released layout's cells, pins and outline stay, and so do the M8 and M9
# straps with the vias that feed them. Its ports, pins and pin order were held to release 1.2's
# when it was signed off.

[frozen]
start = "build/flow/results/asap7/vlsu/narrow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M8", "M9", "V7", "V8"]
reason = "ECO 2 reconnects spare cells of release 3.0 and routes only the nets whose pins changed"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# Modes, the functional one first

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# SRAMs

# The kit's SRAM views with internal power and leakage taken out (timing unchanged), so that the
# analysed SRAM power is exactly the specification's macro_mw. Made by scripts/sram_power_views.py.

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]
lib = { typical = "build/views/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]
lib = { typical = "build/views/fakeregfile_64x64.lib" }

# Clock-domain crossings

[[crossing]]
scheme = "reset"
from = ["rst_n", "rp_rst_n"]
reason = "Asynchronous reset pins, each into its own three-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request$*"]
reason = "Register port request, rp_clk into clk"

[[crossing]]
scheme = "qualified"
from = ["u_regport.request_write$*", "u_regport.request_address*", "u_regport.request_data*"]
reason = "Register port command, held while the synchronized request takes it"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.ack$*"]
reason = "Register port acknowledge, clk into rp_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regport.result*"]
reason = "Register port read result, held from before the acknowledge until the handshake ends"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.request$*"]
reason = "MBIST start request, tck into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done$*", "u_mbist.hold_q$*"]
reason = "MBIST done and busy, clk into tck, each through its own synchronizer. The TAP captures busy only while the synchronized done is low, so that no word shows both."

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_q*", "u_mbist.pass$*"]
reason = "MBIST result, held while the synchronized done lets Capture-DR take it"

# Scan, stitched by the layout flow

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The chains are stitched after placement. The RTL declares the scan ports and ties the outputs low."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches where a chain changes clock or clock branch"

[[allow]]
what = "unread_input"
names = [
    "uop_data[51]", "uop_data[52]", "uop_data[53]", "uop_data[54]", "uop_data[55]", "uop_data[56]",
    "uop_data[57]", "uop_data[58]", "uop_data[59]", "uop_data[60]", "uop_data[61]", "uop_data[62]",
    "uop_data[63]", "uop_data[64]", "uop_data[65]", "uop_data[66]", "uop_data[67]", "uop_data[68]",
    "uop_data[69]", "uop_data[70]", "uop_data[71]", "uop_data[72]", "uop_data[73]", "uop_data[74]",
    "uop_data[75]", "uop_data[76]", "uop_data[77]", "uop_data[78]", "uop_data[79]", "uop_data[80]",
    "uop_data[81]", "uop_data[82]", "uop_data[83]", "uop_data[84]", "uop_data[85]", "uop_data[86]",
    "uop_data[87]", "uop_data[88]", "uop_data[89]", "uop_data[90]", "uop_data[91]", "uop_data[92]",
    "uop_data[93]", "uop_data[94]", "uop_data[95]", "uop_data[96]", "uop_data[97]", "uop_data[98]",
    "uop_data[99]", "uop_data[100]", "uop_data[101]", "uop_data[102]", "uop_data[103]", "uop_data[104]",
    "uop_data[105]", "uop_data[106]", "uop_data[107]", "uop_data[108]", "uop_data[109]", "uop_data[110]",
    "uop_data[111]", "uop_data[112]", "uop_data[113]", "uop_data[114]", "uop_data[115]", "uop_data[116]",
    "uop_data[117]", "uop_data[118]", "uop_data[119]", "uop_data[120]", "uop_data[121]", "uop_data[122]",
    "uop_data[123]", "uop_data[124]", "uop_data[125]", "uop_data[126]", "uop_data[127]", "rp_wdata[5]",
    "rp_wdata[6]", "rp_wdata[7]", "rp_wdata[8]", "rp_wdata[9]", "rp_wdata[10]", "rp_wdata[11]",
    "rp_wdata[12]", "rp_wdata[13]", "rp_wdata[14]", "rp_wdata[15]", "rp_wdata[16]", "rp_wdata[17]",
    "rp_wdata[18]", "rp_wdata[19]", "rp_wdata[20]", "rp_wdata[21]", "rp_wdata[22]", "rp_wdata[23]",
    "rp_wdata[24]", "rp_wdata[25]", "rp_wdata[26]", "rp_wdata[27]", "rp_wdata[28]", "rp_wdata[29]",
    "rp_wdata[30]", "rp_wdata[31]",
]
reason = "The interface reserves uop_data bits 127 to 51 and ignores them, and no register takes write data above bit 4"

# Power

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# One bump array on a 50 um pitch, shared by the two rails, at (9 + 50i, 18 + 50j) um from the die
# origin: three columns and five rows. The rails alternate like a checkerboard. Of the two
# assignments, VDD on the sites where i + j is odd gives the larger drop on the final layout (VDD
# 1.795% against 1.793% for VSS with the other), and is the one signed off here; make
# narrow-ir-patterns runs the other, the row pattern and the vertical offset with four rows. Each pad is about 20 um wide and
# feeds only the M9 straps of its own rail under it that lie inside the die, at points 8 um apart.
# Bump feed points, written by scripts/bump_sources.py
# Pattern odd: VDD at (59, 18) (9, 68) (109, 68) (59, 118) (9, 168) (109, 168) (59, 218), VSS at (9, 18) (109, 18) (59, 68) (9, 118) (109, 118) (59, 168) (9, 218) (109, 218)
sources.VDD = [
    ["M9", 56.921, 10],
    ["M9", 56.921, 18],
    ["M9", 56.921, 26],
    ["M9", 52.761, 10],
    ["M9", 52.761, 18],
    ["M9", 52.761, 26],
    ["M9", 6.92, 60],
    ["M9", 6.92, 68],
    ["M9", 6.92, 76],
    ["M9", 2.76, 60],
    ["M9", 2.76, 68],
    ["M9", 2.76, 76],
    ["M9", 106.922, 60],
    ["M9", 106.922, 68],
    ["M9", 106.922, 76],
    ["M9", 102.762, 60],
    ["M9", 102.762, 68],
    ["M9", 102.762, 76],
    ["M9", 56.921, 110],
    ["M9", 56.921, 118],
    ["M9", 56.921, 126],
    ["M9", 52.761, 110],
    ["M9", 52.761, 118],
    ["M9", 52.761, 126],
    ["M9", 6.92, 160],
    ["M9", 6.92, 168],
    ["M9", 6.92, 176],
    ["M9", 2.76, 160],
    ["M9", 2.76, 168],
    ["M9", 2.76, 176],
    ["M9", 106.922, 160],
    ["M9", 106.922, 168],
    ["M9", 106.922, 176],
    ["M9", 102.762, 160],
    ["M9", 102.762, 168],
    ["M9", 102.762, 176],
    ["M9", 56.921, 210],
    ["M9", 56.921, 218],
    ["M9", 56.921, 226],
    ["M9", 52.761, 210],
    ["M9", 52.761, 218],
    ["M9", 52.761, 226],
]
sources.VSS = [
    ["M9", 15.24, 10],
    ["M9", 15.24, 18],
    ["M9", 15.24, 26],
    ["M9", 11.08, 10],
    ["M9", 11.08, 18],
    ["M9", 11.08, 26],
    ["M9", 115.242, 10],
    ["M9", 115.242, 18],
    ["M9", 115.242, 26],
    ["M9", 111.082, 10],
    ["M9", 111.082, 18],
    ["M9", 111.082, 26],
    ["M9", 65.241, 60],
    ["M9", 65.241, 68],
    ["M9", 65.241, 76],
    ["M9", 61.081, 60],
    ["M9", 61.081, 68],
    ["M9", 61.081, 76],
    ["M9", 15.24, 110],
    ["M9", 15.24, 118],
    ["M9", 15.24, 126],
    ["M9", 11.08, 110],
    ["M9", 11.08, 118],
    ["M9", 11.08, 126],
    ["M9", 115.242, 110],
    ["M9", 115.242, 118],
    ["M9", 115.242, 126],
    ["M9", 111.082, 110],
    ["M9", 111.082, 118],
    ["M9", 111.082, 126],
    ["M9", 65.241, 160],
    ["M9", 65.241, 168],
    ["M9", 65.241, 176],
    ["M9", 61.081, 160],
    ["M9", 61.081, 168],
    ["M9", 61.081, 176],
    ["M9", 15.24, 210],
    ["M9", 15.24, 218],
    ["M9", 15.24, 226],
    ["M9", 11.08, 210],
    ["M9", 11.08, 218],
    ["M9", 11.08, 226],
    ["M9", 115.242, 210],
    ["M9", 115.242, 218],
    ["M9", 115.242, 226],
    ["M9", 111.082, 210],
    ["M9", 111.082, 218],
    ["M9", 111.082, 226],
]
# End of bump feed points
