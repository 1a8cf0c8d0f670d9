# ----------------------------------------------------------------------
# eco_hold.tcl               Hold ECO on the routed top
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

load_design $::env(ECO_INPUT) 5_route.sdc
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

# The changed nets, and every net of a cell within 4 um of a new or
# resized cell, lose their wires and are routed again from the global
# routes. With only the changed nets rerouted, the router stopped in pin
# access on a net that the repair had not touched (DRT-1231). With every
# data wire removed, it left one M2 spacing violation beside a slice.
# Nearby clock nets are routed again too. Nets of more than 8 pins are
# routed again only if their pins changed: a scan enable that reached
# into the area from afar left pins far outside it without access.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {4 * $dbu}]
set near_fanout 8
set bucket_size [expr {10 * $dbu}]
set buckets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match FILL* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend buckets [expr {$x / $bucket_size}],[expr {$y / $bucket_size}] $inst
}

set near_nets [dict create]
foreach cell $changed_cells {
  lassign [$cell getLocation] cell_x cell_y
  for {set bucket_x [expr {($cell_x - $reach) / $bucket_size}]} {$bucket_x <= ($cell_x + $reach) / $bucket_size} {incr bucket_x} {
    for {set bucket_y [expr {($cell_y - $reach) / $bucket_size}]} {$bucket_y <= ($cell_y + $reach) / $bucket_size} {incr bucket_y} {
      if {![dict exists $buckets $bucket_x,$bucket_y]} {
        continue
      }
      foreach inst [dict get $buckets $bucket_x,$bucket_y] {
        lassign [$inst getLocation] x y
        if {abs($x - $cell_x) > $reach || abs($y - $cell_y) > $reach} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] <= $near_fanout} {
            dict set near_nets [$net getName] 1
          }
        }
      }
    }
  }
}

set changed_nets 0
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  incr changed_nets $changed
  set wire [$net getWire]
  if {$wire ne "NULL" && ($changed || [dict exists $near_nets $name])} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: [llength $changed_cells] new or resized cells, $changed_nets new or changed nets, $rerouted nets routed again"

global_route -end_incremental
set arguments {}
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# The router can stop on a pin that has lost its access point
# (DRT-1231), here on pins whose own nets kept their wires while a
# neighbouring net was routed again. Every net of such a pin's cell then
# loses its wires, and the route starts again, at most twice.
set drc_file $::env(REPORTS_DIR)/$::env(ECO_NAME)_drc.rpt
set attempt 1
while {1} {
  file delete $drc_file
  set route_log ""
  set command [list detailed_route -output_drc $drc_file -verbose 1 {*}$arguments]
  if {![catch {tee -variable route_log $command} message]} {
    break
  }
  set cells {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
    set cell [$block findInst [string range $pin 0 [string last / $pin]-1]]
    if {$cell ne "NULL" && $cell ni $cells} {
      lappend cells $cell
    }
  }
  if {$attempt == 3 || ![llength $cells]} {
    # The ECO is withdrawn, and the routed top goes on unchanged, where
    # the router stops or leaves a violation or an unrouted net. The
    # stage then writes no database, and make says so.
    puts "ECO withdrawn: detailed routing stopped: $message"
    exit 0
  }
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  incr attempt
  puts "ECO: route attempt $attempt, the nets of [llength $cells] cells without pin access routed again: [lmap cell $cells {$cell getName}]"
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
