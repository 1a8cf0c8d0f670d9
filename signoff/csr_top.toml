# ----------------------------------------------------------------------
# csr_top.toml               Sign-off configuration of the top
# ----------------------------------------------------------------------

include = "signoff/csr_top.limits.toml"
design  = "designs/csr_top.json"

# Views of the placed slice; -D slice_views=FOLDER reads others
[vars]
slice_views = "build/csr_slice/views"

[files]
synth = "build/csr_top/synth/csr_top.synth.v"
odb   = "build/csr_top/final/csr_top.odb"
gds   = "build/csr_top/final/csr_top.gds"

# Macros with the project's own behavioural models
[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.v"]

# Hardened slice
[[macro]]
name = "csr_slice"
lef  = "$slice_views/csr_slice.lef"
gds  = "$slice_views/../final/csr_slice.gds"
lib  = { slow = "$slice_views/csr_slice_slow.lib", fast = "$slice_views/csr_slice_fast.lib", typical = "$slice_views/csr_slice_typical.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/csr_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csr_top.shift.sdc"]

# Scan ports: the functional budgets of the core clock, and 4 ns of the
# shift cycle
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Functional ports keep their budgets in shift
[[timing.port]]
name      = ["edge_*", "wr0_*", "wr1_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Clocks, resets and test pins
[[timing.port]]
name   = ["clk", "ring_clk", "rst_n", "ring_rst_n", "test_mode", "scan_en"]
driver = "BUFx4_ASAP7_75t_L"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops in every clock domain that it resets"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester changes the resets only while the clocks are stopped"

# Ring handshake and slice wake
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_node.req", "u_regs.u_core.ack", "u_slice_*.wake"]
reason = "the ring node's request into the core side, the core side's acknowledge back, and each slice's wake into its clock enable, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_node.held"]
reason = "the ring word is held while req is high, and the core side reads it only once req has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_core.rdata"]
to     = ["u_regs.u_node.ring_out_data"]
reason = "the read data are held while ack is high, and the ring side takes them only once ack has passed its synchronizer"

# The slices' core chains run straight from the top's pins
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_slice_*.scan_in"]
modes  = ["func"]
reason = "scan_en is held low in functional use, so no slice flop takes its scan input; the tester changes the pins only in shift mode"

# The ring chain enters slice 0 through a lockup latch from its pin
[[crossing]]
scheme = "static"
from   = ["scan_in[40]"]
to     = ["g_lockup[0].u_lockup.u_latch"]
modes  = ["func"]
reason = "the latch only passes scan_in[40] on to slice 0's ring chain input, which no slice flop takes while scan_en is low in functional use; the tester changes the pin only in shift mode"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps the top's flops for scan flops and stitches chains 32 to 40 after synthesis"

# Lockup latches of the ring chain
[[allow]]
what   = "latch"
names  = ["g_lockup*.u_lockup.u_latch", "u_ring_tail_lockup.u_latch"]
reason = "the ring scan chain passes between levels, so it enters each slice and leaves slice 7 for the top's ring flops through a lockup latch on ring_clk"

# Fixed fields of the write ports
[[allow]]
what   = "constant_output"
names  = ["wr*_awlen", "wr*_awsize", "wr*_awburst", "wr*_wlast"]
reason = "every write is one 32-byte INCR beat, so length, size, burst and last are fixed by the interface specification"

[[allow]]
what   = "constant_output"
names  = ["wr0_awaddr[0]", "wr0_awaddr[1]", "wr0_awaddr[2]", "wr0_awaddr[3]", "wr0_awaddr[4]",
          "wr1_awaddr[0]", "wr1_awaddr[1]", "wr1_awaddr[2]", "wr1_awaddr[3]", "wr1_awaddr[4]",
          "wr0_awid[2]", "wr1_awid[2]", "wr1_awid[3]"]
reason = "lines are 32-byte aligned, so the five low address bits are zero; port 0 carries IDs 0 to 3 and 8, port 1 IDs 4 to 7, so these ID bits never change"

[[allow]]
what   = "unread_input"
names  = ["wr*_bid"]
reason = "B responses are counted per port and their ID is not used"

# Faults that the project's own checks must catch
[[fault]]
patch   = "tests/faults/fourstate_power_on.patch"
command = "scripts/fourstate.sh"
says    = "FOURSTATE FAIL"

# Bump feed points
# Written by flow/csr_top/bumps.tcl (make bumps-top) from the power grid:
# 14 x 6 bumps at 50 um, VDD and VSS in a checkerboard, 16 um pads.
[power]
from_ns = "full_load_start_ns"
to_ns   = "full_load_end_ns"
sources.VDD = [
  ["M9", 25.512, 19.415],
  ["M9", 25.512, 23.415],
  ["M9", 25.512, 27.415],
  ["M9", 25.512, 31.415],
  ["M9", 25.512, 35.415],
  ["M9", 25.512, 119.415],
  ["M9", 25.512, 123.415],
  ["M9", 25.512, 127.415],
  ["M9", 25.512, 131.415],
  ["M9", 25.512, 135.415],
  ["M9", 25.512, 219.415],
  ["M9", 25.512, 223.415],
  ["M9", 25.512, 227.415],
  ["M9", 25.512, 231.415],
  ["M9", 25.512, 235.415],
  ["M9", 75.512, 69.415],
  ["M9", 75.512, 73.415],
  ["M9", 75.512, 77.415],
  ["M9", 75.512, 81.415],
  ["M9", 75.512, 85.415],
  ["M9", 75.512, 169.415],
  ["M9", 75.512, 173.415],
  ["M9", 75.512, 177.415],
  ["M9", 75.512, 181.415],
  ["M9", 75.512, 185.415],
  ["M9", 75.512, 269.415],
  ["M9", 75.512, 273.415],
  ["M9", 75.512, 277.415],
  ["M9", 75.512, 281.415],
  ["M9", 75.512, 285.415],
  ["M9", 125.512, 19.415],
  ["M9", 125.512, 23.415],
  ["M9", 125.512, 27.415],
  ["M9", 125.512, 31.415],
  ["M9", 125.512, 35.415],
  ["M9", 125.512, 119.415],
  ["M9", 125.512, 123.415],
  ["M9", 125.512, 127.415],
  ["M9", 125.512, 131.415],
  ["M9", 125.512, 135.415],
  ["M9", 125.512, 219.415],
  ["M9", 125.512, 223.415],
  ["M9", 125.512, 227.415],
  ["M9", 125.512, 231.415],
  ["M9", 125.512, 235.415],
  ["M9", 175.512, 69.415],
  ["M9", 175.512, 73.415],
  ["M9", 175.512, 77.415],
  ["M9", 175.512, 81.415],
  ["M9", 175.512, 85.415],
  ["M9", 175.512, 169.415],
  ["M9", 175.512, 173.415],
  ["M9", 175.512, 177.415],
  ["M9", 175.512, 181.415],
  ["M9", 175.512, 185.415],
  ["M9", 175.512, 269.415],
  ["M9", 175.512, 273.415],
  ["M9", 175.512, 277.415],
  ["M9", 175.512, 281.415],
  ["M9", 175.512, 285.415],
  ["M9", 225.512, 19.415],
  ["M9", 225.512, 23.415],
  ["M9", 225.512, 27.415],
  ["M9", 225.512, 31.415],
  ["M9", 225.512, 35.415],
  ["M9", 225.512, 119.415],
  ["M9", 225.512, 123.415],
  ["M9", 225.512, 127.415],
  ["M9", 225.512, 131.415],
  ["M9", 225.512, 135.415],
  ["M9", 225.512, 219.415],
  ["M9", 225.512, 223.415],
  ["M9", 225.512, 227.415],
  ["M9", 225.512, 231.415],
  ["M9", 225.512, 235.415],
  ["M9", 275.512, 69.415],
  ["M9", 275.512, 73.415],
  ["M9", 275.512, 77.415],
  ["M9", 275.512, 81.415],
  ["M9", 275.512, 85.415],
  ["M9", 275.512, 169.415],
  ["M9", 275.512, 173.415],
  ["M9", 275.512, 177.415],
  ["M9", 275.512, 181.415],
  ["M9", 275.512, 185.415],
  ["M9", 275.512, 269.415],
  ["M9", 275.512, 273.415],
  ["M9", 275.512, 277.415],
  ["M9", 275.512, 281.415],
  ["M9", 275.512, 285.415],
  ["M9", 325.512, 19.415],
  ["M9", 325.512, 23.415],
  ["M9", 325.512, 27.415],
  ["M9", 325.512, 31.415],
  ["M9", 325.512, 35.415],
  ["M9", 325.512, 119.415],
  ["M9", 325.512, 123.415],
  ["M9", 325.512, 127.415],
  ["M9", 325.512, 131.415],
  ["M9", 325.512, 135.415],
  ["M9", 325.512, 219.415],
  ["M9", 325.512, 223.415],
  ["M9", 325.512, 227.415],
  ["M9", 325.512, 231.415],
  ["M9", 325.512, 235.415],
  ["M9", 375.512, 69.415],
  ["M9", 375.512, 73.415],
  ["M9", 375.512, 77.415],
  ["M9", 375.512, 81.415],
  ["M9", 375.512, 85.415],
  ["M9", 375.512, 169.415],
  ["M9", 375.512, 173.415],
  ["M9", 375.512, 177.415],
  ["M9", 375.512, 181.415],
  ["M9", 375.512, 185.415],
  ["M9", 375.512, 269.415],
  ["M9", 375.512, 273.415],
  ["M9", 375.512, 277.415],
  ["M9", 375.512, 281.415],
  ["M9", 375.512, 285.415],
  ["M9", 425.512, 19.415],
  ["M9", 425.512, 23.415],
  ["M9", 425.512, 27.415],
  ["M9", 425.512, 31.415],
  ["M9", 425.512, 35.415],
  ["M9", 425.512, 119.415],
  ["M9", 425.512, 123.415],
  ["M9", 425.512, 127.415],
  ["M9", 425.512, 131.415],
  ["M9", 425.512, 135.415],
  ["M9", 425.512, 219.415],
  ["M9", 425.512, 223.415],
  ["M9", 425.512, 227.415],
  ["M9", 425.512, 231.415],
  ["M9", 425.512, 235.415],
  ["M9", 475.512, 69.415],
  ["M9", 475.512, 73.415],
  ["M9", 475.512, 77.415],
  ["M9", 475.512, 81.415],
  ["M9", 475.512, 85.415],
  ["M9", 475.512, 169.415],
  ["M9", 475.512, 173.415],
  ["M9", 475.512, 177.415],
  ["M9", 475.512, 181.415],
  ["M9", 475.512, 185.415],
  ["M9", 475.512, 269.415],
  ["M9", 475.512, 273.415],
  ["M9", 475.512, 277.415],
  ["M9", 475.512, 281.415],
  ["M9", 475.512, 285.415],
  ["M9", 525.512, 19.415],
  ["M9", 525.512, 23.415],
  ["M9", 525.512, 27.415],
  ["M9", 525.512, 31.415],
  ["M9", 525.512, 35.415],
  ["M9", 525.512, 119.415],
  ["M9", 525.512, 123.415],
  ["M9", 525.512, 127.415],
  ["M9", 525.512, 131.415],
  ["M9", 525.512, 135.415],
  ["M9", 525.512, 219.415],
  ["M9", 525.512, 223.415],
  ["M9", 525.512, 227.415],
  ["M9", 525.512, 231.415],
  ["M9", 525.512, 235.415],
  ["M9", 575.512, 69.415],
  ["M9", 575.512, 73.415],
  ["M9", 575.512, 77.415],
  ["M9", 575.512, 81.415],
  ["M9", 575.512, 85.415],
  ["M9", 575.512, 169.415],
  ["M9", 575.512, 173.415],
  ["M9", 575.512, 177.415],
  ["M9", 575.512, 181.415],
  ["M9", 575.512, 185.415],
  ["M9", 575.512, 269.415],
  ["M9", 575.512, 273.415],
  ["M9", 575.512, 277.415],
  ["M9", 575.512, 281.415],
  ["M9", 575.512, 285.415],
  ["M9", 625.512, 19.415],
  ["M9", 625.512, 23.415],
  ["M9", 625.512, 27.415],
  ["M9", 625.512, 31.415],
  ["M9", 625.512, 35.415],
  ["M9", 625.512, 119.415],
  ["M9", 625.512, 123.415],
  ["M9", 625.512, 127.415],
  ["M9", 625.512, 131.415],
  ["M9", 625.512, 135.415],
  ["M9", 625.512, 219.415],
  ["M9", 625.512, 223.415],
  ["M9", 625.512, 227.415],
  ["M9", 625.512, 231.415],
  ["M9", 625.512, 235.415],
  ["M9", 675.512, 69.415],
  ["M9", 675.512, 73.415],
  ["M9", 675.512, 77.415],
  ["M9", 675.512, 81.415],
  ["M9", 675.512, 85.415],
  ["M9", 675.512, 169.415],
  ["M9", 675.512, 173.415],
  ["M9", 675.512, 177.415],
  ["M9", 675.512, 181.415],
  ["M9", 675.512, 185.415],
  ["M9", 675.512, 269.415],
  ["M9", 675.512, 273.415],
  ["M9", 675.512, 277.415],
  ["M9", 675.512, 281.415],
  ["M9", 675.512, 285.415],
]
sources.VSS = [
  ["M9", 29.512, 69.415],
  ["M9", 29.512, 73.415],
  ["M9", 29.512, 77.415],
  ["M9", 29.512, 81.415],
  ["M9", 29.512, 85.415],
  ["M9", 29.512, 169.415],
  ["M9", 29.512, 173.415],
  ["M9", 29.512, 177.415],
  ["M9", 29.512, 181.415],
  ["M9", 29.512, 185.415],
  ["M9", 29.512, 269.415],
  ["M9", 29.512, 273.415],
  ["M9", 29.512, 277.415],
  ["M9", 29.512, 281.415],
  ["M9", 29.512, 285.415],
  ["M9", 79.512, 19.415],
  ["M9", 79.512, 23.415],
  ["M9", 79.512, 27.415],
  ["M9", 79.512, 31.415],
  ["M9", 79.512, 35.415],
  ["M9", 79.512, 119.415],
  ["M9", 79.512, 123.415],
  ["M9", 79.512, 127.415],
  ["M9", 79.512, 131.415],
  ["M9", 79.512, 135.415],
  ["M9", 79.512, 219.415],
  ["M9", 79.512, 223.415],
  ["M9", 79.512, 227.415],
  ["M9", 79.512, 231.415],
  ["M9", 79.512, 235.415],
  ["M9", 129.512, 69.415],
  ["M9", 129.512, 73.415],
  ["M9", 129.512, 77.415],
  ["M9", 129.512, 81.415],
  ["M9", 129.512, 85.415],
  ["M9", 129.512, 169.415],
  ["M9", 129.512, 173.415],
  ["M9", 129.512, 177.415],
  ["M9", 129.512, 181.415],
  ["M9", 129.512, 185.415],
  ["M9", 129.512, 269.415],
  ["M9", 129.512, 273.415],
  ["M9", 129.512, 277.415],
  ["M9", 129.512, 281.415],
  ["M9", 129.512, 285.415],
  ["M9", 179.512, 19.415],
  ["M9", 179.512, 23.415],
  ["M9", 179.512, 27.415],
  ["M9", 179.512, 31.415],
  ["M9", 179.512, 35.415],
  ["M9", 179.512, 119.415],
  ["M9", 179.512, 123.415],
  ["M9", 179.512, 127.415],
  ["M9", 179.512, 131.415],
  ["M9", 179.512, 135.415],
  ["M9", 179.512, 219.415],
  ["M9", 179.512, 223.415],
  ["M9", 179.512, 227.415],
  ["M9", 179.512, 231.415],
  ["M9", 179.512, 235.415],
  ["M9", 229.512, 69.415],
  ["M9", 229.512, 73.415],
  ["M9", 229.512, 77.415],
  ["M9", 229.512, 81.415],
  ["M9", 229.512, 85.415],
  ["M9", 229.512, 169.415],
  ["M9", 229.512, 173.415],
  ["M9", 229.512, 177.415],
  ["M9", 229.512, 181.415],
  ["M9", 229.512, 185.415],
  ["M9", 229.512, 269.415],
  ["M9", 229.512, 273.415],
  ["M9", 229.512, 277.415],
  ["M9", 229.512, 281.415],
  ["M9", 229.512, 285.415],
  ["M9", 279.512, 19.415],
  ["M9", 279.512, 23.415],
  ["M9", 279.512, 27.415],
  ["M9", 279.512, 31.415],
  ["M9", 279.512, 35.415],
  ["M9", 279.512, 119.415],
  ["M9", 279.512, 123.415],
  ["M9", 279.512, 127.415],
  ["M9", 279.512, 131.415],
  ["M9", 279.512, 135.415],
  ["M9", 279.512, 219.415],
  ["M9", 279.512, 223.415],
  ["M9", 279.512, 227.415],
  ["M9", 279.512, 231.415],
  ["M9", 279.512, 235.415],
  ["M9", 329.512, 69.415],
  ["M9", 329.512, 73.415],
  ["M9", 329.512, 77.415],
  ["M9", 329.512, 81.415],
  ["M9", 329.512, 85.415],
  ["M9", 329.512, 169.415],
  ["M9", 329.512, 173.415],
  ["M9", 329.512, 177.415],
  ["M9", 329.512, 181.415],
  ["M9", 329.512, 185.415],
  ["M9", 329.512, 269.415],
  ["M9", 329.512, 273.415],
  ["M9", 329.512, 277.415],
  ["M9", 329.512, 281.415],
  ["M9", 329.512, 285.415],
  ["M9", 379.512, 19.415],
  ["M9", 379.512, 23.415],
  ["M9", 379.512, 27.415],
  ["M9", 379.512, 31.415],
  ["M9", 379.512, 35.415],
  ["M9", 379.512, 119.415],
  ["M9", 379.512, 123.415],
  ["M9", 379.512, 127.415],
  ["M9", 379.512, 131.415],
  ["M9", 379.512, 135.415],
  ["M9", 379.512, 219.415],
  ["M9", 379.512, 223.415],
  ["M9", 379.512, 227.415],
  ["M9", 379.512, 231.415],
  ["M9", 379.512, 235.415],
  ["M9", 429.512, 69.415],
  ["M9", 429.512, 73.415],
  ["M9", 429.512, 77.415],
  ["M9", 429.512, 81.415],
  ["M9", 429.512, 85.415],
  ["M9", 429.512, 169.415],
  ["M9", 429.512, 173.415],
  ["M9", 429.512, 177.415],
  ["M9", 429.512, 181.415],
  ["M9", 429.512, 185.415],
  ["M9", 429.512, 269.415],
  ["M9", 429.512, 273.415],
  ["M9", 429.512, 277.415],
  ["M9", 429.512, 281.415],
  ["M9", 429.512, 285.415],
  ["M9", 479.512, 19.415],
  ["M9", 479.512, 23.415],
  ["M9", 479.512, 27.415],
  ["M9", 479.512, 31.415],
  ["M9", 479.512, 35.415],
  ["M9", 479.512, 119.415],
  ["M9", 479.512, 123.415],
  ["M9", 479.512, 127.415],
  ["M9", 479.512, 131.415],
  ["M9", 479.512, 135.415],
  ["M9", 479.512, 219.415],
  ["M9", 479.512, 223.415],
  ["M9", 479.512, 227.415],
  ["M9", 479.512, 231.415],
  ["M9", 479.512, 235.415],
  ["M9", 529.512, 69.415],
  ["M9", 529.512, 73.415],
  ["M9", 529.512, 77.415],
  ["M9", 529.512, 81.415],
  ["M9", 529.512, 85.415],
  ["M9", 529.512, 169.415],
  ["M9", 529.512, 173.415],
  ["M9", 529.512, 177.415],
  ["M9", 529.512, 181.415],
  ["M9", 529.512, 185.415],
  ["M9", 529.512, 269.415],
  ["M9", 529.512, 273.415],
  ["M9", 529.512, 277.415],
  ["M9", 529.512, 281.415],
  ["M9", 529.512, 285.415],
  ["M9", 579.512, 19.415],
  ["M9", 579.512, 23.415],
  ["M9", 579.512, 27.415],
  ["M9", 579.512, 31.415],
  ["M9", 579.512, 35.415],
  ["M9", 579.512, 119.415],
  ["M9", 579.512, 123.415],
  ["M9", 579.512, 127.415],
  ["M9", 579.512, 131.415],
  ["M9", 579.512, 135.415],
  ["M9", 579.512, 219.415],
  ["M9", 579.512, 223.415],
  ["M9", 579.512, 227.415],
  ["M9", 579.512, 231.415],
  ["M9", 579.512, 235.415],
  ["M9", 629.512, 69.415],
  ["M9", 629.512, 73.415],
  ["M9", 629.512, 77.415],
  ["M9", 629.512, 81.415],
  ["M9", 629.512, 85.415],
  ["M9", 629.512, 169.415],
  ["M9", 629.512, 173.415],
  ["M9", 629.512, 177.415],
  ["M9", 629.512, 181.415],
  ["M9", 629.512, 185.415],
  ["M9", 629.512, 269.415],
  ["M9", 629.512, 273.415],
  ["M9", 629.512, 277.415],
  ["M9", 629.512, 281.415],
  ["M9", 629.512, 285.415],
  ["M9", 679.512, 19.415],
  ["M9", 679.512, 23.415],
  ["M9", 679.512, 27.415],
  ["M9", 679.512, 31.415],
  ["M9", 679.512, 35.415],
  ["M9", 679.512, 119.415],
  ["M9", 679.512, 123.415],
  ["M9", 679.512, 127.415],
  ["M9", 679.512, 131.415],
  ["M9", 679.512, 135.415],
  ["M9", 679.512, 219.415],
  ["M9", 679.512, 223.415],
  ["M9", 679.512, 227.415],
  ["M9", 679.512, 231.415],
  ["M9", 679.512, 235.415],
]
# End of bump feed points
