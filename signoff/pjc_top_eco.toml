# Oleron-PJC top level, release 1.3: the relock change on release 1.2's top

include = "signoff/pjc_top.limits.toml"
design = "designs/pjc_top_eco.json"
name = "pjc_top_eco"
patience = 4
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/pjc_top_eco/synth/pjc_top.v"
def = "build/pjc_top_eco/6_final.def"
gds = "build/pjc_top_eco/6_final.gds"

# Release 1.2's final, filled top is the start. The spares alone missed setup at the slow corner, so the
# restart path takes six new cells in free sites beside the logic that it joins: the placement of every start
# cell is kept in place of the base layers, and the fill makes room only where a new cell stands (fill is not
# counted as a start cell).
# The change's wires use the signal layers, so only the grid's upper layers are held:
#   M1, V1    pins of the new cells and of the reconnected spare
#   M2 to M5  the touched nets, rerouted in full, and the neighbours that the router moved beside them
#   M6, M7    the touched nets' long runs along the strip and into channel 3, as the frozen top routes them
#   V2 to V6  their vias
[frozen]
start = "build/pjc_top/6_final.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 6

# The 18 touched nets and the 38 neighbours that the router rerouted beside them (run record r19)
[[goal]]
figure = "nets_rerouted"
max = 56

[[mode]]
name = "func"
sdc = ["constraints/pjc_top/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pjc_top/scan_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["build/eco/src/tb/fakeregfile_128x64.sv"]

[[macro]]
name = "pjc_lane"
lef = "build/pjc_lane/views/pjc_lane.lef"
gds = "build/pjc_lane/6_final.gds"
lib = { slow = "build/pjc_lane/views/pjc_lane_slow.lib", typical = "build/pjc_lane/views/pjc_lane_typ.lib", fast = "build/pjc_lane/views/pjc_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_lane*"]
modes = ["func"]
reason = "each lane releases core_rst_n through its own pjc_reset_sync, which the lane's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released by pjc_reset_sync in the domain it resets"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the register file ignores address bits [1:0], as the interface states"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no register has a field above bit 16, so the upper data bits and the strobe of their byte go unread"

[power]
# One bump array of 50 um pitch, sites alternating between the rails, written by scripts/bump_map.py
sources.VDD = [["M9", 13.33, 19.0], ["M9", 13.33, 23.0], ["M9", 13.33, 27.0], ["M9", 13.33, 31.0], ["M9", 13.33, 35.0], ["M9", 113.33, 19.0], ["M9", 113.33, 23.0], ["M9", 113.33, 27.0], ["M9", 113.33, 31.0], ["M9", 113.33, 35.0], ["M9", 213.33, 19.0], ["M9", 213.33, 23.0], ["M9", 213.33, 27.0], ["M9", 213.33, 31.0], ["M9", 213.33, 35.0], ["M9", 313.33, 19.0], ["M9", 313.33, 23.0], ["M9", 313.33, 27.0], ["M9", 313.33, 31.0], ["M9", 313.33, 35.0], ["M9", 413.33, 19.0], ["M9", 413.33, 23.0], ["M9", 413.33, 27.0], ["M9", 413.33, 31.0], ["M9", 413.33, 35.0], ["M9", 63.33, 69.0], ["M9", 63.33, 73.0], ["M9", 63.33, 77.0], ["M9", 63.33, 81.0], ["M9", 63.33, 85.0], ["M9", 163.33, 69.0], ["M9", 163.33, 73.0], ["M9", 163.33, 77.0], ["M9", 163.33, 81.0], ["M9", 163.33, 85.0], ["M9", 263.33, 69.0], ["M9", 263.33, 73.0], ["M9", 263.33, 77.0], ["M9", 263.33, 81.0], ["M9", 263.33, 85.0], ["M9", 363.33, 69.0], ["M9", 363.33, 73.0], ["M9", 363.33, 77.0], ["M9", 363.33, 81.0], ["M9", 363.33, 85.0], ["M9", 13.33, 119.0], ["M9", 13.33, 123.0], ["M9", 13.33, 127.0], ["M9", 13.33, 131.0], ["M9", 13.33, 135.0], ["M9", 113.33, 119.0], ["M9", 113.33, 123.0], ["M9", 113.33, 127.0], ["M9", 113.33, 131.0], ["M9", 113.33, 135.0], ["M9", 213.33, 119.0], ["M9", 213.33, 123.0], ["M9", 213.33, 127.0], ["M9", 213.33, 131.0], ["M9", 213.33, 135.0], ["M9", 313.33, 119.0], ["M9", 313.33, 123.0], ["M9", 313.33, 127.0], ["M9", 313.33, 131.0], ["M9", 313.33, 135.0], ["M9", 413.33, 119.0], ["M9", 413.33, 123.0], ["M9", 413.33, 127.0], ["M9", 413.33, 131.0], ["M9", 413.33, 135.0]]
sources.VSS = [["M9", 57.08, 19.0], ["M9", 57.08, 23.0], ["M9", 57.08, 27.0], ["M9", 57.08, 31.0], ["M9", 57.08, 35.0], ["M9", 69.58, 19.0], ["M9", 69.58, 23.0], ["M9", 69.58, 27.0], ["M9", 69.58, 31.0], ["M9", 69.58, 35.0], ["M9", 157.08, 19.0], ["M9", 157.08, 23.0], ["M9", 157.08, 27.0], ["M9", 157.08, 31.0], ["M9", 157.08, 35.0], ["M9", 169.58, 19.0], ["M9", 169.58, 23.0], ["M9", 169.58, 27.0], ["M9", 169.58, 31.0], ["M9", 169.58, 35.0], ["M9", 257.08, 19.0], ["M9", 257.08, 23.0], ["M9", 257.08, 27.0], ["M9", 257.08, 31.0], ["M9", 257.08, 35.0], ["M9", 269.58, 19.0], ["M9", 269.58, 23.0], ["M9", 269.58, 27.0], ["M9", 269.58, 31.0], ["M9", 269.58, 35.0], ["M9", 357.08, 19.0], ["M9", 357.08, 23.0], ["M9", 357.08, 27.0], ["M9", 357.08, 31.0], ["M9", 357.08, 35.0], ["M9", 369.58, 19.0], ["M9", 369.58, 23.0], ["M9", 369.58, 27.0], ["M9", 369.58, 31.0], ["M9", 369.58, 35.0], ["M9", 7.08, 69.0], ["M9", 7.08, 73.0], ["M9", 7.08, 77.0], ["M9", 7.08, 81.0], ["M9", 7.08, 85.0], ["M9", 19.58, 69.0], ["M9", 19.58, 73.0], ["M9", 19.58, 77.0], ["M9", 19.58, 81.0], ["M9", 19.58, 85.0], ["M9", 107.08, 69.0], ["M9", 107.08, 73.0], ["M9", 107.08, 77.0], ["M9", 107.08, 81.0], ["M9", 107.08, 85.0], ["M9", 119.58, 69.0], ["M9", 119.58, 73.0], ["M9", 119.58, 77.0], ["M9", 119.58, 81.0], ["M9", 119.58, 85.0], ["M9", 207.08, 69.0], ["M9", 207.08, 73.0], ["M9", 207.08, 77.0], ["M9", 207.08, 81.0], ["M9", 207.08, 85.0], ["M9", 219.58, 69.0], ["M9", 219.58, 73.0], ["M9", 219.58, 77.0], ["M9", 219.58, 81.0], ["M9", 219.58, 85.0], ["M9", 307.08, 69.0], ["M9", 307.08, 73.0], ["M9", 307.08, 77.0], ["M9", 307.08, 81.0], ["M9", 307.08, 85.0], ["M9", 319.58, 69.0], ["M9", 319.58, 73.0], ["M9", 319.58, 77.0], ["M9", 319.58, 81.0], ["M9", 319.58, 85.0], ["M9", 407.08, 69.0], ["M9", 407.08, 73.0], ["M9", 407.08, 77.0], ["M9", 407.08, 81.0], ["M9", 407.08, 85.0], ["M9", 419.58, 69.0], ["M9", 419.58, 73.0], ["M9", 419.58, 77.0], ["M9", 419.58, 81.0], ["M9", 419.58, 85.0], ["M9", 57.08, 119.0], ["M9", 57.08, 123.0], ["M9", 57.08, 127.0], ["M9", 57.08, 131.0], ["M9", 57.08, 135.0], ["M9", 69.58, 119.0], ["M9", 69.58, 123.0], ["M9", 69.58, 127.0], ["M9", 69.58, 131.0], ["M9", 69.58, 135.0], ["M9", 157.08, 119.0], ["M9", 157.08, 123.0], ["M9", 157.08, 127.0], ["M9", 157.08, 131.0], ["M9", 157.08, 135.0], ["M9", 169.58, 119.0], ["M9", 169.58, 123.0], ["M9", 169.58, 127.0], ["M9", 169.58, 131.0], ["M9", 169.58, 135.0], ["M9", 257.08, 119.0], ["M9", 257.08, 123.0], ["M9", 257.08, 127.0], ["M9", 257.08, 131.0], ["M9", 257.08, 135.0], ["M9", 269.58, 119.0], ["M9", 269.58, 123.0], ["M9", 269.58, 127.0], ["M9", 269.58, 131.0], ["M9", 269.58, 135.0], ["M9", 357.08, 119.0], ["M9", 357.08, 123.0], ["M9", 357.08, 127.0], ["M9", 357.08, 131.0], ["M9", 357.08, 135.0], ["M9", 369.58, 119.0], ["M9", 369.58, 123.0], ["M9", 369.58, 127.0], ["M9", 369.58, 131.0], ["M9", 369.58, 135.0]]
