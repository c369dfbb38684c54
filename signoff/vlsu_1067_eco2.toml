# Sign-off of the VLSU bank slice, release 2.1: ECO 2 on the layout of release 2.0, the 1066.7 MHz
# grade, with the register port's handshake riding through rst and the MBIST busy read under a low
# synchronized done

include = "signoff/vlsu_1067.limits.toml"
design = "build/mend/design_1067.json"

# Timing audits of all five modes take about 40 minutes a corner on one core
patience = 4

[vars]
results = "build/flow/results/asap7/vlsu/g1067_eco2"

[files]
synth = "build/mend/synth/vlsu.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# Metal-only change: the released layout's cells, pins and outline stay, and so do the M8 and M9
# straps with the vias that feed them. Its ports, pins and pin order were held to release 1.2's
# when it was signed off.

[frozen]
start = "build/flow/results/asap7/vlsu/g1067/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M8", "M9", "V7", "V8"]
reason = "ECO 2 reconnects spare cells of release 2.0 and routes only the nets whose pins changed"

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
sdc = ["constraints/1067/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/1067/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/1067/tap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1067/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/1067/capture.sdc"]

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

# One bump array on a 50 um pitch, shared by the two rails, at (25 + 50i, 25 + 50j) um from the die
# origin. The rails alternate like a checkerboard. Of the two assignments, VDD on the sites where
# i + j is even gives the larger drop on the final layout (VSS 1.653% against 1.650%), and is the one
# signed off here; make ir-patterns runs the other and the row pattern. Each pad is about 20 um wide
# and feeds only the M9 straps of its own rail under it, at points 8 um apart.
# Bump feed points, written by scripts/bump_sources.py
# Pattern even: VDD at (25, 25) (125, 25) (75, 75) (25, 125) (125, 125) (75, 175), VSS at (75, 25) (25, 75) (125, 75) (75, 125) (25, 175) (125, 175)
sources.VDD = [
    ["M9", 22.92, 17],
    ["M9", 22.92, 25],
    ["M9", 22.92, 33],
    ["M9", 18.733, 17],
    ["M9", 18.733, 25],
    ["M9", 18.733, 33],
    ["M9", 122.922, 17],
    ["M9", 122.922, 25],
    ["M9", 122.922, 33],
    ["M9", 118.735, 17],
    ["M9", 118.735, 25],
    ["M9", 118.735, 33],
    ["M9", 72.921, 67],
    ["M9", 72.921, 75],
    ["M9", 72.921, 83],
    ["M9", 68.734, 67],
    ["M9", 68.734, 75],
    ["M9", 68.734, 83],
    ["M9", 22.92, 117],
    ["M9", 22.92, 125],
    ["M9", 22.92, 133],
    ["M9", 18.733, 117],
    ["M9", 18.733, 125],
    ["M9", 18.733, 133],
    ["M9", 122.922, 117],
    ["M9", 122.922, 125],
    ["M9", 122.922, 133],
    ["M9", 118.735, 117],
    ["M9", 118.735, 125],
    ["M9", 118.735, 133],
    ["M9", 72.921, 167],
    ["M9", 72.921, 175],
    ["M9", 72.921, 183],
    ["M9", 68.734, 167],
    ["M9", 68.734, 175],
    ["M9", 68.734, 183],
]
sources.VSS = [
    ["M9", 81.241, 17],
    ["M9", 81.241, 25],
    ["M9", 81.241, 33],
    ["M9", 77.081, 17],
    ["M9", 77.081, 25],
    ["M9", 77.081, 33],
    ["M9", 31.24, 67],
    ["M9", 31.24, 75],
    ["M9", 31.24, 83],
    ["M9", 27.08, 67],
    ["M9", 27.08, 75],
    ["M9", 27.08, 83],
    ["M9", 131.242, 67],
    ["M9", 131.242, 75],
    ["M9", 131.242, 83],
    ["M9", 127.082, 67],
    ["M9", 127.082, 75],
    ["M9", 127.082, 83],
    ["M9", 81.241, 117],
    ["M9", 81.241, 125],
    ["M9", 81.241, 133],
    ["M9", 77.081, 117],
    ["M9", 77.081, 125],
    ["M9", 77.081, 133],
    ["M9", 31.24, 167],
    ["M9", 31.24, 175],
    ["M9", 31.24, 183],
    ["M9", 27.08, 167],
    ["M9", 27.08, 175],
    ["M9", 27.08, 183],
    ["M9", 131.242, 167],
    ["M9", 131.242, 175],
    ["M9", 131.242, 183],
    ["M9", 127.082, 167],
    ["M9", 127.082, 175],
    ["M9", 127.082, 183],
]
# End of bump feed points
