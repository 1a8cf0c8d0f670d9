# ----------------------------------------------------------------------
# eco_hold.tcl               Hold ECO on the routed top
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

load_design $::env(ECO_INPUT) 5_route.sdc

# The SDC is read on the extraction. Its port budgets count from the
# register nearest the mean clock arrival, and chosen on the database
# alone that register came 11 ps ahead of the extracted mean at SS, so
# the repair read the input paths 11 ps faster than sign-off does and
# took the clock-gate enables behind wr1_awready to -6.2 ps.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/$::env(ECO_NAME).spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Scan paths are timed as in the flow, with the test pins free
unset_case_analysis [get_ports {scan_en test_mode}]

# ======================================================================
# Snapshot
# ======================================================================

set block [ord::get_db_block]

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# ======================================================================
# Repair
# ======================================================================

# The flow repairs hold on estimated parasitics, and a few scan inputs
# came out of routing 2 to 3 ps short at FF. Here hold is repaired on
# the extraction of the routed top, to the margin below, and no repair
# may take a path's setup slack under the setup margin. Nets that the
# repair leaves alone keep their extracted parasitics.
#
# The flow's dont-use list is read first. Without it the repair took
# HB4xp67 delay cells, about 120 ps each at SS, which the list bars.
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/$::env(ECO_NAME).spef
}
report_worst_slack -min -digits 1

# The slice's views give each output its latest path, since
# write_timing_model writes the max arrival. At FF that is up to 21 ps
# later than the earliest path of flat timing (slice 3's dr_data[218]:
# 203.8 ps from the view, 182.3 ps flat). For this repair only, the
# slices' arcs are derated early to 0.88, which brings that path to the
# flat figure.
set_timing_derate -early $::env(ECO_SLICE_EARLY_DERATE) -cell_delay [get_cells u_slice_*]
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
report_worst_slack -min -digits 1

# ======================================================================
# Placement of new cells
# ======================================================================

# Cells that kept their master are locked, so that only the new and
# resized ones are legalized
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] &&
      [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed_cells $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && $inst ni $changed_cells} {
    $inst setPlacementStatus [lindex [dict get $before_cells $name] 1]
  }
}
check_placement -verbose

# ======================================================================
# Routing
# ======================================================================

# The global routes of the changed nets are renewed first. Then every
# wire is removed, clock nets included, and the whole top is routed
# again from its global routes. Partial routes failed here: with only
# the changed nets rerouted, or those and the nets of every cell within
# 4 um of a new cell, the router stopped on pins of kept nets that it
# had ripped up (DRT-1231); with every data wire removed and the clock
# wires kept, one M2 spacing violation stayed beside a slice.
#
# The incremental global route stopped on overflow (GRT-0116) with the
# 818 hold buffers of make signoff at commit 95c10ff, as the slice's ECO
# had. The detailed router can clear local overflow, and sign-off checks
# the routed result, so the ECO goes on.
global_route -end_incremental -allow_congestion

set changed_nets 0
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  incr changed_nets [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: [llength $changed_cells] new or resized cells, $changed_nets new or changed nets, $rerouted nets routed again"

set arguments {}
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# The ECO is withdrawn, and the routed top goes on unchanged, where the
# router stops or leaves a violation or an unrouted net. The stage then
# writes no database, and make says so.
set drc_file $::env(REPORTS_DIR)/$::env(ECO_NAME)_drc.rpt
file delete $drc_file
if {[catch {detailed_route -output_drc $drc_file -verbose 1 {*}$arguments} message]} {
  puts "ECO withdrawn: detailed routing stopped: $message"
  exit 0
}
set violations 0
if {[file exists $drc_file]} {
  set handle [open $drc_file]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $handle
}
if {$violations} {
  puts "ECO withdrawn: $violations routing violations in $drc_file"
  exit 0
}
if {![design_is_routed]} {
  puts "ECO withdrawn: unrouted nets after detailed routing"
  exit 0
}

# ======================================================================
# Fill and supplies
# ======================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/$::env(ECO_NAME).odb
