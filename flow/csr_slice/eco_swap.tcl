# ----------------------------------------------------------------------
# eco_swap.tcl               Setup repair by threshold swaps only
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

load_design $::env(ECO_INPUT) 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The three threshold flavours of a cell differ only in their implant
# layers, so a swap needs no routing. The full route of the ECO moves
# setup by some ps; this pass takes it back.
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/$::env(ECO_NAME).spef
}

# The nets on a swapped cell are estimated from their global routes,
# which read up to 10 ps short of the extraction, so the pass aims 20 ps
# above the target
repair_timing -setup -setup_margin 20 -sequence vt_swap

# The pass also resizes cells, which would overlap their neighbours and
# the fill, and swaps flops, which the flow chooses itself. Only changes
# of the threshold suffix on other cells are kept.
set swaps {}
set refused 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco_swap.tcl: $name was added, the pass may only swap"
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} {
    continue
  }
  set same_cell [expr {[regsub {_ASAP7_75t_(L|R|SL)$} $old {}] eq [regsub {_ASAP7_75t_(L|R|SL)$} $new {}]}]
  if {$same_cell && ![string match {SDF*} $old] && ![string match {DFF*} $old] &&
      ![string match {ICG*} $old] && ![string match {DLL*} $old]} {
    lappend swaps $name $new
  } else {
    incr refused
  }
}
puts "ECO: [expr {[llength $swaps] / 2}] threshold swaps, $refused other changes left out"

# The resizer removes the wires of the nets on a swapped cell, so the
# swaps are made again on a fresh copy of the database, whose wires stay
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set routed_block [[$routed getChip] getBlock]
foreach {name master} $swaps {
  [$routed_block findInst $name] swapMaster [$routed findMaster $master]
}
odb::write_db $routed $::env(RESULTS_DIR)/$::env(ECO_NAME).odb
