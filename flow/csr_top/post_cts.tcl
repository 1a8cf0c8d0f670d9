# ----------------------------------------------------------------------
# post_cts.tcl               Constraints and repair after the tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib report.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]

set block [ord::get_db_block]

# ======================================================================
# Lockup latches
# ======================================================================

# Each slice's lockup latch takes the ring_clk net of the slice that it
# feeds: data leaves the previous slice about 100 ps after that slice's
# ring_clk pin, and the stock tree brings the slices' pins within a few
# tens of ps of each other. The tail latch is clocked like the top flop
# that it feeds. Each latch has a buffer of its own beside it, since the
# stock tree left the slices' ring_clk nets with slew up to 0.60 ns at
# the latches.
foreach index {0 1 2 3 4 5 6 7} {
  set latch [scan_lockup u_slice_$index]
  set net [[[$block findInst u_slice_$index] findITerm ring_clk] getNet]
  set input [clock_buffer u_slice_${index}_lockup_clock BUFx4_ASAP7_75t_L [list [$latch findITerm CLK]]]
  $input connect $net
}

set tail [scan_tail_lockup]
set net  [[$tail findITerm Q] getNet]
set flop "NULL"
while {$flop eq "NULL" && $net ne "NULL"} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    } elseif {[string match SDFH* $master]} {
      set flop [$iterm getInst]
    } elseif {[string match BUF* $master]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set net $next
}
if {$flop eq "NULL"} {
  error "post_cts: the tail lockup latch feeds no ring flop of the top"
}
set input [clock_buffer ring_tail_lockup_clock BUFx4_ASAP7_75t_L [list [$tail findITerm CLK]]]
$input connect [[$flop findITerm CLK] getNet]

# The nets from the latches into the slices are free for repair again
foreach index {0 1 2 3 4 5 6 7} {
  [[[$block findInst u_slice_$index] findITerm {scan_in[4]}] getNet] setDoNotTouch 0
}

estimate_parasitics -placement
repair_clock_nets -max_wire_length 150

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing repair. The test pins are
# freed as in placement, so that the scan paths get hold repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# Cloning the clock gates left each enable net with one load a clone, up
# to 35 loads over the spine, so slew and capacitance are repaired first
repair_design_helper

# Setup is repaired to 20 ps here and at global route, as in the slice
set ::env(SETUP_SLACK_MARGIN) 20
repair_timing_helper
detailed_placement

# Tree and repair buffers join the supply nets
global_connect

estimate_parasitics -placement
stage_report $::env(REPORTS_DIR)/4_cts_top.rpt "Clock tree, placement parasitics" {clk ring_clk}
