include = "signoff/hms_tile.limits.toml"
design = "design.json"

# ctl_clk is clk divided by two with the same origin. The SDC times the two
# as one synchronous system, the host port's toggle handshake included, so
# no path between them is a crossing.
related_clocks = [["clk", "ctl_clk"]]

# About 99,000 cells after routing: every tool's time-out is multiplied by
# four.
patience = 4

# The build folder, which make passes with -D build=$(BUILD)
[vars]
build = "build"

[files]
synth = "$build/flow/1_synth.v"
odb = "$build/flow/final.odb"
gds = "$build/flow/final.gds"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SHIFT-MODE PORTS
# The specification budgets the functional ports in func mode only. While
# scan shifts they keep the same budgets on the 10 ns clocks, so that every
# port stays timed in both modes.
[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "prs_*"
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "fab_in*"
modes = ["shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "fab_out*"
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, synchronized on clk and on ctl_clk"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
modes = ["func"]
reason = "asynchronous control reset pin, synchronized on ctl_clk and on clk"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis and the chains are stitched after placement"

# Each scan chain that passes from one clock tree to another does so through
# a negative-level lockup latch, placed by the stitching stage.
[[allow]]
what = "latch"
names = ["scan*_lockup*"]
reason = "scan lockup latches where a chain crosses from one clock tree to another"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the AXI4-Lite slave answers only OKAY (00) or SLVERR (10), so bit 0 of both response codes is always 0"

# POWER
# The chip's bump map is not known yet. Bump sites are assumed on a 50 um
# pitch for each rail, each fed over 16 um of its own M9 strap. The M9
# straps alternate every 12.5 um, VDD first at x = 12.5 um, so the VSS sites
# lie 12.5 um east of the VDD sites.
[power]
workload = "test=workload"
sources.VDD = [
    ["M9", 12.5, 17.0], ["M9", 12.5, 21.0], ["M9", 12.5, 25.0], ["M9", 12.5, 29.0], ["M9", 12.5, 33.0],
    ["M9", 12.5, 67.0], ["M9", 12.5, 71.0], ["M9", 12.5, 75.0], ["M9", 12.5, 79.0], ["M9", 12.5, 83.0],
    ["M9", 12.5, 117.0], ["M9", 12.5, 121.0], ["M9", 12.5, 125.0], ["M9", 12.5, 129.0], ["M9", 12.5, 133.0],
    ["M9", 62.5, 17.0], ["M9", 62.5, 21.0], ["M9", 62.5, 25.0], ["M9", 62.5, 29.0], ["M9", 62.5, 33.0],
    ["M9", 62.5, 67.0], ["M9", 62.5, 71.0], ["M9", 62.5, 75.0], ["M9", 62.5, 79.0], ["M9", 62.5, 83.0],
    ["M9", 62.5, 117.0], ["M9", 62.5, 121.0], ["M9", 62.5, 125.0], ["M9", 62.5, 129.0], ["M9", 62.5, 133.0],
    ["M9", 112.5, 17.0], ["M9", 112.5, 21.0], ["M9", 112.5, 25.0], ["M9", 112.5, 29.0], ["M9", 112.5, 33.0],
    ["M9", 112.5, 67.0], ["M9", 112.5, 71.0], ["M9", 112.5, 75.0], ["M9", 112.5, 79.0], ["M9", 112.5, 83.0],
    ["M9", 112.5, 117.0], ["M9", 112.5, 121.0], ["M9", 112.5, 125.0], ["M9", 112.5, 129.0], ["M9", 112.5, 133.0],
    ["M9", 162.5, 17.0], ["M9", 162.5, 21.0], ["M9", 162.5, 25.0], ["M9", 162.5, 29.0], ["M9", 162.5, 33.0],
    ["M9", 162.5, 67.0], ["M9", 162.5, 71.0], ["M9", 162.5, 75.0], ["M9", 162.5, 79.0], ["M9", 162.5, 83.0],
    ["M9", 162.5, 117.0], ["M9", 162.5, 121.0], ["M9", 162.5, 125.0], ["M9", 162.5, 129.0], ["M9", 162.5, 133.0],
    ["M9", 212.5, 17.0], ["M9", 212.5, 21.0], ["M9", 212.5, 25.0], ["M9", 212.5, 29.0], ["M9", 212.5, 33.0],
    ["M9", 212.5, 67.0], ["M9", 212.5, 71.0], ["M9", 212.5, 75.0], ["M9", 212.5, 79.0], ["M9", 212.5, 83.0],
    ["M9", 212.5, 117.0], ["M9", 212.5, 121.0], ["M9", 212.5, 125.0], ["M9", 212.5, 129.0], ["M9", 212.5, 133.0],
    ["M9", 262.5, 17.0], ["M9", 262.5, 21.0], ["M9", 262.5, 25.0], ["M9", 262.5, 29.0], ["M9", 262.5, 33.0],
    ["M9", 262.5, 67.0], ["M9", 262.5, 71.0], ["M9", 262.5, 75.0], ["M9", 262.5, 79.0], ["M9", 262.5, 83.0],
    ["M9", 262.5, 117.0], ["M9", 262.5, 121.0], ["M9", 262.5, 125.0], ["M9", 262.5, 129.0], ["M9", 262.5, 133.0],
    ["M9", 312.5, 17.0], ["M9", 312.5, 21.0], ["M9", 312.5, 25.0], ["M9", 312.5, 29.0], ["M9", 312.5, 33.0],
    ["M9", 312.5, 67.0], ["M9", 312.5, 71.0], ["M9", 312.5, 75.0], ["M9", 312.5, 79.0], ["M9", 312.5, 83.0],
    ["M9", 312.5, 117.0], ["M9", 312.5, 121.0], ["M9", 312.5, 125.0], ["M9", 312.5, 129.0], ["M9", 312.5, 133.0],
]
sources.VSS = [
    ["M9", 25.0, 17.0], ["M9", 25.0, 21.0], ["M9", 25.0, 25.0], ["M9", 25.0, 29.0], ["M9", 25.0, 33.0],
    ["M9", 25.0, 67.0], ["M9", 25.0, 71.0], ["M9", 25.0, 75.0], ["M9", 25.0, 79.0], ["M9", 25.0, 83.0],
    ["M9", 25.0, 117.0], ["M9", 25.0, 121.0], ["M9", 25.0, 125.0], ["M9", 25.0, 129.0], ["M9", 25.0, 133.0],
    ["M9", 75.0, 17.0], ["M9", 75.0, 21.0], ["M9", 75.0, 25.0], ["M9", 75.0, 29.0], ["M9", 75.0, 33.0],
    ["M9", 75.0, 67.0], ["M9", 75.0, 71.0], ["M9", 75.0, 75.0], ["M9", 75.0, 79.0], ["M9", 75.0, 83.0],
    ["M9", 75.0, 117.0], ["M9", 75.0, 121.0], ["M9", 75.0, 125.0], ["M9", 75.0, 129.0], ["M9", 75.0, 133.0],
    ["M9", 125.0, 17.0], ["M9", 125.0, 21.0], ["M9", 125.0, 25.0], ["M9", 125.0, 29.0], ["M9", 125.0, 33.0],
    ["M9", 125.0, 67.0], ["M9", 125.0, 71.0], ["M9", 125.0, 75.0], ["M9", 125.0, 79.0], ["M9", 125.0, 83.0],
    ["M9", 125.0, 117.0], ["M9", 125.0, 121.0], ["M9", 125.0, 125.0], ["M9", 125.0, 129.0], ["M9", 125.0, 133.0],
    ["M9", 175.0, 17.0], ["M9", 175.0, 21.0], ["M9", 175.0, 25.0], ["M9", 175.0, 29.0], ["M9", 175.0, 33.0],
    ["M9", 175.0, 67.0], ["M9", 175.0, 71.0], ["M9", 175.0, 75.0], ["M9", 175.0, 79.0], ["M9", 175.0, 83.0],
    ["M9", 175.0, 117.0], ["M9", 175.0, 121.0], ["M9", 175.0, 125.0], ["M9", 175.0, 129.0], ["M9", 175.0, 133.0],
    ["M9", 225.0, 17.0], ["M9", 225.0, 21.0], ["M9", 225.0, 25.0], ["M9", 225.0, 29.0], ["M9", 225.0, 33.0],
    ["M9", 225.0, 67.0], ["M9", 225.0, 71.0], ["M9", 225.0, 75.0], ["M9", 225.0, 79.0], ["M9", 225.0, 83.0],
    ["M9", 225.0, 117.0], ["M9", 225.0, 121.0], ["M9", 225.0, 125.0], ["M9", 225.0, 129.0], ["M9", 225.0, 133.0],
    ["M9", 275.0, 17.0], ["M9", 275.0, 21.0], ["M9", 275.0, 25.0], ["M9", 275.0, 29.0], ["M9", 275.0, 33.0],
    ["M9", 275.0, 67.0], ["M9", 275.0, 71.0], ["M9", 275.0, 75.0], ["M9", 275.0, 79.0], ["M9", 275.0, 83.0],
    ["M9", 275.0, 117.0], ["M9", 275.0, 121.0], ["M9", 275.0, 125.0], ["M9", 275.0, 129.0], ["M9", 275.0, 133.0],
]

# COVERAGE
[[coverage.exclude]]
module = "chan_seq"
text = ["if (!(store_hold && store_lane == 3'(l))) begin"]
reason = "a lane reaches READY at the earliest 31 cycles after the store took its last channel (dispatch and the 29-pair load), while the store holds the lane's result port for 13 cycles"

[[coverage.exclude]]
module = "chan_seq"
text = ["default: begin"]
reason = "lane_state_t has six codes; reset sets FREE and every assignment is a named code"

[[coverage.exclude]]
module = "chan_store"
text = ["default: begin"]
reason = "phase_t has five codes; reset sets IDLE and every assignment is a named code"
