# ----------------------------------------------------------------------
# global_route.tcl           Repair margins for global route
# ----------------------------------------------------------------------

# 20 ps of setup margin, as in the slice, and capacitance repaired to 80%
# of the Liberty limits
set ::env(SETUP_SLACK_MARGIN) 20
set ::env(CAP_MARGIN)  20

# Slew is repaired to 60% of the limit. The spine's data buses run up to
# 260 um side by side into the slices, and extraction gave them 1.4 to
# 1.5 times the wire capacitance of the global-route estimate, so 21
# drivers repaired to 80% ended at up to 0.407 ns against 0.32 ns.
set ::env(SLEW_MARGIN) 40
