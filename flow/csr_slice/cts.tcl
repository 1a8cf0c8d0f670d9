# ----------------------------------------------------------------------
# cts.tcl                    Clock gates and the core clock tree
# ----------------------------------------------------------------------

source $::env(FLOW_LIB)/clock.tcl

# The platform estimates clock wires at 51 ohm/um, and the tree is
# routed on M4 and M5, which have about 20. Sized on the platform
# figure, the tree comes out with longer insertion delay than routing
# gives it.
set_wire_rc -clock -layer M5

# ======================================================================
# Clock gates
# ======================================================================

# Every gate drives its registers without a buffer, so it is sized up
# to ICGx5 and cloned where it has more than 16 registers, where they
# spread over more than 30 um, or where their centre lies in a macro.
# The stock tree builder gave each gated net a two-level tree of its
# own, which took the slice to 390 ps of insertion and 157 ps of skew at
# SS. Three copies whose registers lay on both sides of degree-counter
# bank 2 stood at its edge and were reached 24 ps after the rest of
# their tap's sinks; split at the macro, the slice's latest register
# came 18 ps earlier after routing.
clock_gates ICGx5_ASAP7_75t_L 16 30

# ======================================================================
# Core clock tree
# ======================================================================

# Clock gates, macro pin buffers and leaf buffers for the few free
# registers form one level of sinks of about equal delay, grouped by
# twelve under BUFx12 taps, with BUFx24 above in groups of eight.
# ring_clk is left to the stock builder (CTS_ARGS).
#
# The nets above the taps cross the slice, and at the minimum width
# their resistance put 100 ps of skew on the tree at global route. They
# take the kit's next legal width on M4 and M5 (0.12 um, whose spacing
# to other wires is 0.072 um), which brought it to 88 ps.
create_ndr -name clock_trunk -width {M4 0.12 M5 0.12} -spacing {M4 0.072 M5 0.072}
clock_tree clk {12 8} 8 BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx24_ASAP7_75t_L clock_trunk 100
