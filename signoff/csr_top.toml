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
  ["M9", 25.912, 19.415],
  ["M9", 25.912, 23.415],
  ["M9", 25.912, 27.415],
  ["M9", 25.912, 31.415],
  ["M9", 25.912, 35.415],
  ["M9", 25.912, 119.415],
  ["M9", 25.912, 123.415],
  ["M9", 25.912, 127.415],
  ["M9", 25.912, 131.415],
  ["M9", 25.912, 135.415],
  ["M9", 25.912, 219.415],
  ["M9", 25.912, 223.415],
  ["M9", 25.912, 227.415],
  ["M9", 25.912, 231.415],
  ["M9", 25.912, 235.415],
  ["M9", 75.912, 69.415],
  ["M9", 75.912, 73.415],
  ["M9", 75.912, 77.415],
  ["M9", 75.912, 81.415],
  ["M9", 75.912, 85.415],
  ["M9", 75.912, 169.415],
  ["M9", 75.912, 173.415],
  ["M9", 75.912, 177.415],
  ["M9", 75.912, 181.415],
  ["M9", 75.912, 185.415],
  ["M9", 75.912, 269.415],
  ["M9", 75.912, 273.415],
  ["M9", 75.912, 277.415],
  ["M9", 75.912, 281.415],
  ["M9", 75.912, 285.415],
  ["M9", 125.912, 19.415],
  ["M9", 125.912, 23.415],
  ["M9", 125.912, 27.415],
  ["M9", 125.912, 31.415],
  ["M9", 125.912, 35.415],
  ["M9", 125.912, 119.415],
  ["M9", 125.912, 123.415],
  ["M9", 125.912, 127.415],
  ["M9", 125.912, 131.415],
  ["M9", 125.912, 135.415],
  ["M9", 125.912, 219.415],
  ["M9", 125.912, 223.415],
  ["M9", 125.912, 227.415],
  ["M9", 125.912, 231.415],
  ["M9", 125.912, 235.415],
  ["M9", 175.912, 69.415],
  ["M9", 175.912, 73.415],
  ["M9", 175.912, 77.415],
  ["M9", 175.912, 81.415],
  ["M9", 175.912, 85.415],
  ["M9", 175.912, 169.415],
  ["M9", 175.912, 173.415],
  ["M9", 175.912, 177.415],
  ["M9", 175.912, 181.415],
  ["M9", 175.912, 185.415],
  ["M9", 175.912, 269.415],
  ["M9", 175.912, 273.415],
  ["M9", 175.912, 277.415],
  ["M9", 175.912, 281.415],
  ["M9", 175.912, 285.415],
  ["M9", 225.912, 19.415],
  ["M9", 225.912, 23.415],
  ["M9", 225.912, 27.415],
  ["M9", 225.912, 31.415],
  ["M9", 225.912, 35.415],
  ["M9", 225.912, 119.415],
  ["M9", 225.912, 123.415],
  ["M9", 225.912, 127.415],
  ["M9", 225.912, 131.415],
  ["M9", 225.912, 135.415],
  ["M9", 225.912, 219.415],
  ["M9", 225.912, 223.415],
  ["M9", 225.912, 227.415],
  ["M9", 225.912, 231.415],
  ["M9", 225.912, 235.415],
  ["M9", 275.912, 69.415],
  ["M9", 275.912, 73.415],
  ["M9", 275.912, 77.415],
  ["M9", 275.912, 81.415],
  ["M9", 275.912, 85.415],
  ["M9", 275.912, 169.415],
  ["M9", 275.912, 173.415],
  ["M9", 275.912, 177.415],
  ["M9", 275.912, 181.415],
  ["M9", 275.912, 185.415],
  ["M9", 275.912, 269.415],
  ["M9", 275.912, 273.415],
  ["M9", 275.912, 277.415],
  ["M9", 275.912, 281.415],
  ["M9", 275.912, 285.415],
  ["M9", 325.912, 19.415],
  ["M9", 325.912, 23.415],
  ["M9", 325.912, 27.415],
  ["M9", 325.912, 31.415],
  ["M9", 325.912, 35.415],
  ["M9", 325.912, 119.415],
  ["M9", 325.912, 123.415],
  ["M9", 325.912, 127.415],
  ["M9", 325.912, 131.415],
  ["M9", 325.912, 135.415],
  ["M9", 325.912, 219.415],
  ["M9", 325.912, 223.415],
  ["M9", 325.912, 227.415],
  ["M9", 325.912, 231.415],
  ["M9", 325.912, 235.415],
  ["M9", 375.912, 69.415],
  ["M9", 375.912, 73.415],
  ["M9", 375.912, 77.415],
  ["M9", 375.912, 81.415],
  ["M9", 375.912, 85.415],
  ["M9", 375.912, 169.415],
  ["M9", 375.912, 173.415],
  ["M9", 375.912, 177.415],
  ["M9", 375.912, 181.415],
  ["M9", 375.912, 185.415],
  ["M9", 375.912, 269.415],
  ["M9", 375.912, 273.415],
  ["M9", 375.912, 277.415],
  ["M9", 375.912, 281.415],
  ["M9", 375.912, 285.415],
  ["M9", 425.912, 19.415],
  ["M9", 425.912, 23.415],
  ["M9", 425.912, 27.415],
  ["M9", 425.912, 31.415],
  ["M9", 425.912, 35.415],
  ["M9", 425.912, 119.415],
  ["M9", 425.912, 123.415],
  ["M9", 425.912, 127.415],
  ["M9", 425.912, 131.415],
  ["M9", 425.912, 135.415],
  ["M9", 425.912, 219.415],
  ["M9", 425.912, 223.415],
  ["M9", 425.912, 227.415],
  ["M9", 425.912, 231.415],
  ["M9", 425.912, 235.415],
  ["M9", 475.912, 69.415],
  ["M9", 475.912, 73.415],
  ["M9", 475.912, 77.415],
  ["M9", 475.912, 81.415],
  ["M9", 475.912, 85.415],
  ["M9", 475.912, 169.415],
  ["M9", 475.912, 173.415],
  ["M9", 475.912, 177.415],
  ["M9", 475.912, 181.415],
  ["M9", 475.912, 185.415],
  ["M9", 475.912, 269.415],
  ["M9", 475.912, 273.415],
  ["M9", 475.912, 277.415],
  ["M9", 475.912, 281.415],
  ["M9", 475.912, 285.415],
  ["M9", 525.912, 19.415],
  ["M9", 525.912, 23.415],
  ["M9", 525.912, 27.415],
  ["M9", 525.912, 31.415],
  ["M9", 525.912, 35.415],
  ["M9", 525.912, 119.415],
  ["M9", 525.912, 123.415],
  ["M9", 525.912, 127.415],
  ["M9", 525.912, 131.415],
  ["M9", 525.912, 135.415],
  ["M9", 525.912, 219.415],
  ["M9", 525.912, 223.415],
  ["M9", 525.912, 227.415],
  ["M9", 525.912, 231.415],
  ["M9", 525.912, 235.415],
  ["M9", 575.912, 69.415],
  ["M9", 575.912, 73.415],
  ["M9", 575.912, 77.415],
  ["M9", 575.912, 81.415],
  ["M9", 575.912, 85.415],
  ["M9", 575.912, 169.415],
  ["M9", 575.912, 173.415],
  ["M9", 575.912, 177.415],
  ["M9", 575.912, 181.415],
  ["M9", 575.912, 185.415],
  ["M9", 575.912, 269.415],
  ["M9", 575.912, 273.415],
  ["M9", 575.912, 277.415],
  ["M9", 575.912, 281.415],
  ["M9", 575.912, 285.415],
  ["M9", 625.912, 19.415],
  ["M9", 625.912, 23.415],
  ["M9", 625.912, 27.415],
  ["M9", 625.912, 31.415],
  ["M9", 625.912, 35.415],
  ["M9", 625.912, 119.415],
  ["M9", 625.912, 123.415],
  ["M9", 625.912, 127.415],
  ["M9", 625.912, 131.415],
  ["M9", 625.912, 135.415],
  ["M9", 625.912, 219.415],
  ["M9", 625.912, 223.415],
  ["M9", 625.912, 227.415],
  ["M9", 625.912, 231.415],
  ["M9", 625.912, 235.415],
  ["M9", 675.912, 69.415],
  ["M9", 675.912, 73.415],
  ["M9", 675.912, 77.415],
  ["M9", 675.912, 81.415],
  ["M9", 675.912, 85.415],
  ["M9", 675.912, 169.415],
  ["M9", 675.912, 173.415],
  ["M9", 675.912, 177.415],
  ["M9", 675.912, 181.415],
  ["M9", 675.912, 185.415],
  ["M9", 675.912, 269.415],
  ["M9", 675.912, 273.415],
  ["M9", 675.912, 277.415],
  ["M9", 675.912, 281.415],
  ["M9", 675.912, 285.415],
]
sources.VSS = [
  ["M9", 29.112, 69.415],
  ["M9", 29.112, 73.415],
  ["M9", 29.112, 77.415],
  ["M9", 29.112, 81.415],
  ["M9", 29.112, 85.415],
  ["M9", 29.112, 169.415],
  ["M9", 29.112, 173.415],
  ["M9", 29.112, 177.415],
  ["M9", 29.112, 181.415],
  ["M9", 29.112, 185.415],
  ["M9", 29.112, 269.415],
  ["M9", 29.112, 273.415],
  ["M9", 29.112, 277.415],
  ["M9", 29.112, 281.415],
  ["M9", 29.112, 285.415],
  ["M9", 79.112, 19.415],
  ["M9", 79.112, 23.415],
  ["M9", 79.112, 27.415],
  ["M9", 79.112, 31.415],
  ["M9", 79.112, 35.415],
  ["M9", 79.112, 119.415],
  ["M9", 79.112, 123.415],
  ["M9", 79.112, 127.415],
  ["M9", 79.112, 131.415],
  ["M9", 79.112, 135.415],
  ["M9", 79.112, 219.415],
  ["M9", 79.112, 223.415],
  ["M9", 79.112, 227.415],
  ["M9", 79.112, 231.415],
  ["M9", 79.112, 235.415],
  ["M9", 129.112, 69.415],
  ["M9", 129.112, 73.415],
  ["M9", 129.112, 77.415],
  ["M9", 129.112, 81.415],
  ["M9", 129.112, 85.415],
  ["M9", 129.112, 169.415],
  ["M9", 129.112, 173.415],
  ["M9", 129.112, 177.415],
  ["M9", 129.112, 181.415],
  ["M9", 129.112, 185.415],
  ["M9", 129.112, 269.415],
  ["M9", 129.112, 273.415],
  ["M9", 129.112, 277.415],
  ["M9", 129.112, 281.415],
  ["M9", 129.112, 285.415],
  ["M9", 179.112, 19.415],
  ["M9", 179.112, 23.415],
  ["M9", 179.112, 27.415],
  ["M9", 179.112, 31.415],
  ["M9", 179.112, 35.415],
  ["M9", 179.112, 119.415],
  ["M9", 179.112, 123.415],
  ["M9", 179.112, 127.415],
  ["M9", 179.112, 131.415],
  ["M9", 179.112, 135.415],
  ["M9", 179.112, 219.415],
  ["M9", 179.112, 223.415],
  ["M9", 179.112, 227.415],
  ["M9", 179.112, 231.415],
  ["M9", 179.112, 235.415],
  ["M9", 229.112, 69.415],
  ["M9", 229.112, 73.415],
  ["M9", 229.112, 77.415],
  ["M9", 229.112, 81.415],
  ["M9", 229.112, 85.415],
  ["M9", 229.112, 169.415],
  ["M9", 229.112, 173.415],
  ["M9", 229.112, 177.415],
  ["M9", 229.112, 181.415],
  ["M9", 229.112, 185.415],
  ["M9", 229.112, 269.415],
  ["M9", 229.112, 273.415],
  ["M9", 229.112, 277.415],
  ["M9", 229.112, 281.415],
  ["M9", 229.112, 285.415],
  ["M9", 279.112, 19.415],
  ["M9", 279.112, 23.415],
  ["M9", 279.112, 27.415],
  ["M9", 279.112, 31.415],
  ["M9", 279.112, 35.415],
  ["M9", 279.112, 119.415],
  ["M9", 279.112, 123.415],
  ["M9", 279.112, 127.415],
  ["M9", 279.112, 131.415],
  ["M9", 279.112, 135.415],
  ["M9", 279.112, 219.415],
  ["M9", 279.112, 223.415],
  ["M9", 279.112, 227.415],
  ["M9", 279.112, 231.415],
  ["M9", 279.112, 235.415],
  ["M9", 329.112, 69.415],
  ["M9", 329.112, 73.415],
  ["M9", 329.112, 77.415],
  ["M9", 329.112, 81.415],
  ["M9", 329.112, 85.415],
  ["M9", 329.112, 169.415],
  ["M9", 329.112, 173.415],
  ["M9", 329.112, 177.415],
  ["M9", 329.112, 181.415],
  ["M9", 329.112, 185.415],
  ["M9", 329.112, 269.415],
  ["M9", 329.112, 273.415],
  ["M9", 329.112, 277.415],
  ["M9", 329.112, 281.415],
  ["M9", 329.112, 285.415],
  ["M9", 379.112, 19.415],
  ["M9", 379.112, 23.415],
  ["M9", 379.112, 27.415],
  ["M9", 379.112, 31.415],
  ["M9", 379.112, 35.415],
  ["M9", 379.112, 119.415],
  ["M9", 379.112, 123.415],
  ["M9", 379.112, 127.415],
  ["M9", 379.112, 131.415],
  ["M9", 379.112, 135.415],
  ["M9", 379.112, 219.415],
  ["M9", 379.112, 223.415],
  ["M9", 379.112, 227.415],
  ["M9", 379.112, 231.415],
  ["M9", 379.112, 235.415],
  ["M9", 429.112, 69.415],
  ["M9", 429.112, 73.415],
  ["M9", 429.112, 77.415],
  ["M9", 429.112, 81.415],
  ["M9", 429.112, 85.415],
  ["M9", 429.112, 169.415],
  ["M9", 429.112, 173.415],
  ["M9", 429.112, 177.415],
  ["M9", 429.112, 181.415],
  ["M9", 429.112, 185.415],
  ["M9", 429.112, 269.415],
  ["M9", 429.112, 273.415],
  ["M9", 429.112, 277.415],
  ["M9", 429.112, 281.415],
  ["M9", 429.112, 285.415],
  ["M9", 479.112, 19.415],
  ["M9", 479.112, 23.415],
  ["M9", 479.112, 27.415],
  ["M9", 479.112, 31.415],
  ["M9", 479.112, 35.415],
  ["M9", 479.112, 119.415],
  ["M9", 479.112, 123.415],
  ["M9", 479.112, 127.415],
  ["M9", 479.112, 131.415],
  ["M9", 479.112, 135.415],
  ["M9", 479.112, 219.415],
  ["M9", 479.112, 223.415],
  ["M9", 479.112, 227.415],
  ["M9", 479.112, 231.415],
  ["M9", 479.112, 235.415],
  ["M9", 529.112, 69.415],
  ["M9", 529.112, 73.415],
  ["M9", 529.112, 77.415],
  ["M9", 529.112, 81.415],
  ["M9", 529.112, 85.415],
  ["M9", 529.112, 169.415],
  ["M9", 529.112, 173.415],
  ["M9", 529.112, 177.415],
  ["M9", 529.112, 181.415],
  ["M9", 529.112, 185.415],
  ["M9", 529.112, 269.415],
  ["M9", 529.112, 273.415],
  ["M9", 529.112, 277.415],
  ["M9", 529.112, 281.415],
  ["M9", 529.112, 285.415],
  ["M9", 579.112, 19.415],
  ["M9", 579.112, 23.415],
  ["M9", 579.112, 27.415],
  ["M9", 579.112, 31.415],
  ["M9", 579.112, 35.415],
  ["M9", 579.112, 119.415],
  ["M9", 579.112, 123.415],
  ["M9", 579.112, 127.415],
  ["M9", 579.112, 131.415],
  ["M9", 579.112, 135.415],
  ["M9", 579.112, 219.415],
  ["M9", 579.112, 223.415],
  ["M9", 579.112, 227.415],
  ["M9", 579.112, 231.415],
  ["M9", 579.112, 235.415],
  ["M9", 629.112, 69.415],
  ["M9", 629.112, 73.415],
  ["M9", 629.112, 77.415],
  ["M9", 629.112, 81.415],
  ["M9", 629.112, 85.415],
  ["M9", 629.112, 169.415],
  ["M9", 629.112, 173.415],
  ["M9", 629.112, 177.415],
  ["M9", 629.112, 181.415],
  ["M9", 629.112, 185.415],
  ["M9", 629.112, 269.415],
  ["M9", 629.112, 273.415],
  ["M9", 629.112, 277.415],
  ["M9", 629.112, 281.415],
  ["M9", 629.112, 285.415],
  ["M9", 679.112, 19.415],
  ["M9", 679.112, 23.415],
  ["M9", 679.112, 27.415],
  ["M9", 679.112, 31.415],
  ["M9", 679.112, 35.415],
  ["M9", 679.112, 119.415],
  ["M9", 679.112, 123.415],
  ["M9", 679.112, 127.415],
  ["M9", 679.112, 131.415],
  ["M9", 679.112, 135.415],
  ["M9", 679.112, 219.415],
  ["M9", 679.112, 223.415],
  ["M9", 679.112, 227.415],
  ["M9", 679.112, 231.415],
  ["M9", 679.112, 235.415],
]
# End of bump feed points
