# ----------------------------------------------------------------------
# eco.tcl                    Slew, setup and hold ECO on the routed slice
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

load_design $::env(ECO_INPUT) 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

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

proc is_signal {net} {
  expr {[$net getSigType] ni {POWER GROUND}}
}

set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[is_signal $net]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# ======================================================================
# Repair
# ======================================================================

# Nets that the repair leaves alone keep the parasitics extracted by
# eco_extract.tcl; the nets it changes are estimated from their global
# routes
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/$::env(ECO_NAME).spef
}

# A changed net is routed afresh and can come out longer than its
# estimate, so slew and setup keep 10% and 10 ps in hand
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10
repair_timing -hold -setup_margin 10 -hold_margin $::env(HOLD_SLACK_MARGIN)

# ======================================================================
# Placement of new and resized cells
# ======================================================================

# Cells that kept their master and place are locked, so that only the
# new and resized ones are legalized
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
    $inst setPlacementStatus [lindex [dict get $before_cells $name] 2]
  }
}
check_placement -verbose

# ======================================================================
# Routing
# ======================================================================

# Every signal wire is removed and the router starts again from the
# global routes, which the changed nets renew. Routed incrementally
# with the other wires kept, the router ripped up kept nets whose pins
# it had given no access point (DRT-1231), a new pin on each of three
# tries.
set changed_nets 0
foreach net [$block getNets] {
  if {![is_signal $net]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    incr changed_nets
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $changed_cells] new or resized cells, $changed_nets new or changed nets"

# The incremental global route stopped on overflow (GRT-0116) on the
# slice of commit 563b3a6, with 466 changed cells. The detailed router
# can clear local overflow, and sign-off checks the routed result, so
# the ECO goes on. The incremental route writes no congestion report.
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# ======================================================================
# Fill and supplies
# ======================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/$::env(ECO_NAME).odb
