# ----------------------------------------------------------------------
# eco_swap.tcl               Setup repair of the top by threshold swaps
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

load_design $::env(ECO_INPUT) 5_route.sdc

# The SDC is read on the extraction, so that the port budgets count from
# the same register as in sign-off
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/$::env(ECO_NAME).spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The slices' views give each output its latest path, so their hold
# arcs are derated early as in the hold ECO
set_timing_derate -early $::env(ECO_SLICE_EARLY_DERATE) -cell_delay [get_cells u_slice_*]

# The three threshold flavours of a cell differ only in their implant
# layers, so a swap needs no routing. The hold ECO's full route moves
# setup by some ps; this pass takes it back. Every net keeps its
# extracted parasitics, and the swaps are timed on them. They are chosen
# in the functional mode, and the shift mode's hold is read once they
# are made.

# Setup slack aimed at, in ps, and the hold slack that a swapped cell's
# paths must keep at the fast corner
set setup_target 5.0
set hold_floor   5.0

set block [ord::get_db_block]
set db    [ord::get_db]

# The faster twin of a cell: LVT and RVT cells go to SLVT, the fastest.
# Latches, clock gates and the clock tree's cells, whose output is a
# clock net, stay.
proc faster_twin {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match {ICG*} $name] || [string match {DLL*} $name] ||
      [$master isBlock] || ![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  return ${base}_ASAP7_75t_SL
}

# Hold slack at the fast corner on an output pin of a path, in ps
proc hold_slack {pin} {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

proc worst {min_max corner} {
  set ends [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "eco_swap.tcl (top): no $min_max path at $corner"
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

puts [format "ECO swap start: setup %.1f ps at slow, hold %.1f ps at fast" \
        [worst max slow] [worst min fast]]

# In each round the cells of the 200 worst paths under the target that
# are not yet SLVT take their twin, unless a path through them keeps
# less hold slack than the floor. The rounds end when no path is under
# the target or no cell on them may change.
set swaps [dict create]
set held  [dict create]
for {set round 1} {$round <= 20} {incr round} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
              -endpoint_path_count 1 -slack_max $setup_target -sort_by_slack]
  if {![llength $ends]} {
    break
  }
  # The paths are read out first: a later timing query or swap frees
  # them
  set outputs {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin [get_full_name [$pin instance]]
      }
    }
  }
  set changed 0
  foreach {pin name} $outputs {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $swaps $name] || [dict exists $held $name]} {
      continue
    }
    set twin [faster_twin $inst]
    if {$twin eq "" || [hold_slack $pin] < $hold_floor} {
      dict set held $name 1
      continue
    }
    set old [[$inst getMaster] getName]
    $inst swapMaster [$db findMaster $twin]
    dict set swaps $name [list $old $twin]
    incr changed
  }
  puts [format "ECO swap round %d: %d cells, setup %.1f ps, %d paths were under %.1f ps" \
          $round $changed [worst max slow] [llength $ends] $setup_target]
  if {!$changed} {
    break
  }
}

set setup [worst max slow]
set hold  [worst min fast]
set_case_analysis 1 [get_ports {scan_en test_mode}]
set shift_hold [worst min fast]
puts [format "ECO swap end: %d threshold swaps, setup %.1f ps at slow, hold %.1f ps at fast, %.1f ps in shift" \
        [dict size $swaps] $setup $hold $shift_hold]
if {$hold < 0 || $shift_hold < 0} {
  error "eco_swap.tcl (top): the swaps left hold at $hold ps, $shift_hold ps in shift"
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew}

# The swaps are made again on a fresh copy of the database, so that no
# wire can have changed
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set routed_block [[$routed getChip] getBlock]
dict for {name change} $swaps {
  [$routed_block findInst $name] swapMaster [$routed findMaster [lindex $change 1]]
}
odb::write_db $routed $::env(RESULTS_DIR)/$::env(ECO_NAME).odb
