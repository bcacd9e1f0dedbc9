# Oleron-PJC top level sign-off

include = "signoff/pjc_top.limits.toml"
design = "design.json"
name = "pjc_top"
patience = 4
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/pjc_top/synth/pjc_top.v"
def = "build/pjc_top/6_final.def"
gds = "build/pjc_top/6_final.gds"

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
model = ["tb/fakeregfile_128x64.sv"]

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
sources.VDD = [["M9", 13.33, 19.0], ["M9", 13.33, 23.0], ["M9", 13.33, 27.0], ["M9", 13.33, 31.0], ["M9", 13.33, 35.0], ["M9", 63.33, 19.0], ["M9", 63.33, 23.0], ["M9", 63.33, 27.0], ["M9", 63.33, 31.0], ["M9", 63.33, 35.0], ["M9", 113.33, 19.0], ["M9", 113.33, 23.0], ["M9", 113.33, 27.0], ["M9", 113.33, 31.0], ["M9", 113.33, 35.0], ["M9", 163.33, 19.0], ["M9", 163.33, 23.0], ["M9", 163.33, 27.0], ["M9", 163.33, 31.0], ["M9", 163.33, 35.0], ["M9", 213.33, 19.0], ["M9", 213.33, 23.0], ["M9", 213.33, 27.0], ["M9", 213.33, 31.0], ["M9", 213.33, 35.0], ["M9", 263.33, 19.0], ["M9", 263.33, 23.0], ["M9", 263.33, 27.0], ["M9", 263.33, 31.0], ["M9", 263.33, 35.0], ["M9", 313.33, 19.0], ["M9", 313.33, 23.0], ["M9", 313.33, 27.0], ["M9", 313.33, 31.0], ["M9", 313.33, 35.0], ["M9", 363.33, 19.0], ["M9", 363.33, 23.0], ["M9", 363.33, 27.0], ["M9", 363.33, 31.0], ["M9", 363.33, 35.0], ["M9", 413.33, 19.0], ["M9", 413.33, 23.0], ["M9", 413.33, 27.0], ["M9", 413.33, 31.0], ["M9", 413.33, 35.0], ["M9", 463.33, 19.0], ["M9", 463.33, 23.0], ["M9", 463.33, 27.0], ["M9", 463.33, 31.0], ["M9", 463.33, 35.0], ["M9", 13.33, 69.0], ["M9", 13.33, 73.0], ["M9", 13.33, 77.0], ["M9", 13.33, 81.0], ["M9", 13.33, 85.0], ["M9", 63.33, 69.0], ["M9", 63.33, 73.0], ["M9", 63.33, 77.0], ["M9", 63.33, 81.0], ["M9", 63.33, 85.0], ["M9", 113.33, 69.0], ["M9", 113.33, 73.0], ["M9", 113.33, 77.0], ["M9", 113.33, 81.0], ["M9", 113.33, 85.0], ["M9", 163.33, 69.0], ["M9", 163.33, 73.0], ["M9", 163.33, 77.0], ["M9", 163.33, 81.0], ["M9", 163.33, 85.0], ["M9", 213.33, 69.0], ["M9", 213.33, 73.0], ["M9", 213.33, 77.0], ["M9", 213.33, 81.0], ["M9", 213.33, 85.0], ["M9", 263.33, 69.0], ["M9", 263.33, 73.0], ["M9", 263.33, 77.0], ["M9", 263.33, 81.0], ["M9", 263.33, 85.0], ["M9", 313.33, 69.0], ["M9", 313.33, 73.0], ["M9", 313.33, 77.0], ["M9", 313.33, 81.0], ["M9", 313.33, 85.0], ["M9", 363.33, 69.0], ["M9", 363.33, 73.0], ["M9", 363.33, 77.0], ["M9", 363.33, 81.0], ["M9", 363.33, 85.0], ["M9", 413.33, 69.0], ["M9", 413.33, 73.0], ["M9", 413.33, 77.0], ["M9", 413.33, 81.0], ["M9", 413.33, 85.0], ["M9", 463.33, 69.0], ["M9", 463.33, 73.0], ["M9", 463.33, 77.0], ["M9", 463.33, 81.0], ["M9", 463.33, 85.0], ["M9", 13.33, 119.0], ["M9", 13.33, 123.0], ["M9", 13.33, 127.0], ["M9", 13.33, 131.0], ["M9", 13.33, 135.0], ["M9", 63.33, 119.0], ["M9", 63.33, 123.0], ["M9", 63.33, 127.0], ["M9", 63.33, 131.0], ["M9", 63.33, 135.0], ["M9", 113.33, 119.0], ["M9", 113.33, 123.0], ["M9", 113.33, 127.0], ["M9", 113.33, 131.0], ["M9", 113.33, 135.0], ["M9", 163.33, 119.0], ["M9", 163.33, 123.0], ["M9", 163.33, 127.0], ["M9", 163.33, 131.0], ["M9", 163.33, 135.0], ["M9", 213.33, 119.0], ["M9", 213.33, 123.0], ["M9", 213.33, 127.0], ["M9", 213.33, 131.0], ["M9", 213.33, 135.0], ["M9", 263.33, 119.0], ["M9", 263.33, 123.0], ["M9", 263.33, 127.0], ["M9", 263.33, 131.0], ["M9", 263.33, 135.0], ["M9", 313.33, 119.0], ["M9", 313.33, 123.0], ["M9", 313.33, 127.0], ["M9", 313.33, 131.0], ["M9", 313.33, 135.0], ["M9", 363.33, 119.0], ["M9", 363.33, 123.0], ["M9", 363.33, 127.0], ["M9", 363.33, 131.0], ["M9", 363.33, 135.0], ["M9", 413.33, 119.0], ["M9", 413.33, 123.0], ["M9", 413.33, 127.0], ["M9", 413.33, 131.0], ["M9", 413.33, 135.0], ["M9", 463.33, 119.0], ["M9", 463.33, 123.0], ["M9", 463.33, 127.0], ["M9", 463.33, 131.0], ["M9", 463.33, 135.0]]
sources.VSS = [["M9", 32.08, 19.0], ["M9", 32.08, 23.0], ["M9", 32.08, 27.0], ["M9", 32.08, 31.0], ["M9", 32.08, 35.0], ["M9", 82.08, 19.0], ["M9", 82.08, 23.0], ["M9", 82.08, 27.0], ["M9", 82.08, 31.0], ["M9", 82.08, 35.0], ["M9", 132.08, 19.0], ["M9", 132.08, 23.0], ["M9", 132.08, 27.0], ["M9", 132.08, 31.0], ["M9", 132.08, 35.0], ["M9", 182.08, 19.0], ["M9", 182.08, 23.0], ["M9", 182.08, 27.0], ["M9", 182.08, 31.0], ["M9", 182.08, 35.0], ["M9", 232.08, 19.0], ["M9", 232.08, 23.0], ["M9", 232.08, 27.0], ["M9", 232.08, 31.0], ["M9", 232.08, 35.0], ["M9", 282.08, 19.0], ["M9", 282.08, 23.0], ["M9", 282.08, 27.0], ["M9", 282.08, 31.0], ["M9", 282.08, 35.0], ["M9", 332.08, 19.0], ["M9", 332.08, 23.0], ["M9", 332.08, 27.0], ["M9", 332.08, 31.0], ["M9", 332.08, 35.0], ["M9", 382.08, 19.0], ["M9", 382.08, 23.0], ["M9", 382.08, 27.0], ["M9", 382.08, 31.0], ["M9", 382.08, 35.0], ["M9", 432.08, 19.0], ["M9", 432.08, 23.0], ["M9", 432.08, 27.0], ["M9", 432.08, 31.0], ["M9", 432.08, 35.0], ["M9", 32.08, 69.0], ["M9", 32.08, 73.0], ["M9", 32.08, 77.0], ["M9", 32.08, 81.0], ["M9", 32.08, 85.0], ["M9", 82.08, 69.0], ["M9", 82.08, 73.0], ["M9", 82.08, 77.0], ["M9", 82.08, 81.0], ["M9", 82.08, 85.0], ["M9", 132.08, 69.0], ["M9", 132.08, 73.0], ["M9", 132.08, 77.0], ["M9", 132.08, 81.0], ["M9", 132.08, 85.0], ["M9", 182.08, 69.0], ["M9", 182.08, 73.0], ["M9", 182.08, 77.0], ["M9", 182.08, 81.0], ["M9", 182.08, 85.0], ["M9", 232.08, 69.0], ["M9", 232.08, 73.0], ["M9", 232.08, 77.0], ["M9", 232.08, 81.0], ["M9", 232.08, 85.0], ["M9", 282.08, 69.0], ["M9", 282.08, 73.0], ["M9", 282.08, 77.0], ["M9", 282.08, 81.0], ["M9", 282.08, 85.0], ["M9", 332.08, 69.0], ["M9", 332.08, 73.0], ["M9", 332.08, 77.0], ["M9", 332.08, 81.0], ["M9", 332.08, 85.0], ["M9", 382.08, 69.0], ["M9", 382.08, 73.0], ["M9", 382.08, 77.0], ["M9", 382.08, 81.0], ["M9", 382.08, 85.0], ["M9", 432.08, 69.0], ["M9", 432.08, 73.0], ["M9", 432.08, 77.0], ["M9", 432.08, 81.0], ["M9", 432.08, 85.0], ["M9", 32.08, 119.0], ["M9", 32.08, 123.0], ["M9", 32.08, 127.0], ["M9", 32.08, 131.0], ["M9", 32.08, 135.0], ["M9", 82.08, 119.0], ["M9", 82.08, 123.0], ["M9", 82.08, 127.0], ["M9", 82.08, 131.0], ["M9", 82.08, 135.0], ["M9", 132.08, 119.0], ["M9", 132.08, 123.0], ["M9", 132.08, 127.0], ["M9", 132.08, 131.0], ["M9", 132.08, 135.0], ["M9", 182.08, 119.0], ["M9", 182.08, 123.0], ["M9", 182.08, 127.0], ["M9", 182.08, 131.0], ["M9", 182.08, 135.0], ["M9", 232.08, 119.0], ["M9", 232.08, 123.0], ["M9", 232.08, 127.0], ["M9", 232.08, 131.0], ["M9", 232.08, 135.0], ["M9", 282.08, 119.0], ["M9", 282.08, 123.0], ["M9", 282.08, 127.0], ["M9", 282.08, 131.0], ["M9", 282.08, 135.0], ["M9", 332.08, 119.0], ["M9", 332.08, 123.0], ["M9", 332.08, 127.0], ["M9", 332.08, 131.0], ["M9", 332.08, 135.0], ["M9", 382.08, 119.0], ["M9", 382.08, 123.0], ["M9", 382.08, 127.0], ["M9", 382.08, 131.0], ["M9", 382.08, 135.0], ["M9", 432.08, 119.0], ["M9", 432.08, 123.0], ["M9", 432.08, 127.0], ["M9", 432.08, 131.0], ["M9", 432.08, 135.0]]
