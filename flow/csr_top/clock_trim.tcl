# ----------------------------------------------------------------------
# clock_trim.tcl             Clock tree trims on the routed top
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. lib scan.tcl]

load_design $::env(ECO_INPUT) 5_route.sdc

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/$::env(ECO_NAME).spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The trunks and the top's tree are balanced at the clock tree stage on
# estimated wires. Routed and extracted, the slices' clk pins spread
# over 40 ps at SS and the top's registers came 40 ps earlier than
# aimed, so the spread of clock arrival over both levels reached
# 128.7 ps against 100 ps (make signoff at commit ce91cd6). Here the
# tree's cells change threshold flavour, which changes their delay and
# leaves every wire as routed: LVT to SLVT to speed a branch up, LVT to
# RVT to slow it down.

set block [ord::get_db_block]
set db    [ord::get_db]

# Latest clock arrival at a pin at SS, in ps
proc arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Earliest clock arrival at a pin over both corners, which is the one at
# FF, in ps
proc fast_arrival {name} {
  return [get_property [get_pins $name] arrival_min_rise]
}

# The cell of the other threshold flavour named by suffix (L, R or SL),
# or nothing where the cell has no such twin
proc twin {inst suffix} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> base]} {
    return ""
  }
  set master [$::db findMaster ${base}_ASAP7_75t_$suffix]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

proc flavour {inst} {
  regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> suffix
  return $suffix
}

# The next flavour toward a faster or a slower cell, or nothing at the end
proc next_flavour {suffix faster} {
  if {$faster} {
    return [dict get {R L L SL SL ""} $suffix]
  }
  return [dict get {SL L L R R ""} $suffix]
}

# Changes made, by instance, as {old new}
set changes [dict create]

proc swap {inst master} {
  set name [$inst getName]
  if {![dict exists $::changes $name]} {
    dict set ::changes $name [list [[$inst getMaster] getName] ""]
  }
  $inst swapMaster $master
  dict set ::changes $name [list [lindex [dict get $::changes $name] 0] [$master getName]]
}

# ======================================================================
# Slice trunks
# ======================================================================

# Buffers from each slice gate to the slice's clk pin: the gate's delay
# stages, the first buffer and the repeaters
proc trunk_cells {slice} {
  set cells {}
  set net [[[$::block findInst $slice] findITerm clk] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock_trim.tcl: $slice clk trunk has a net without a driver"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}

set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}
set pins [lmap slice $slices {string cat $slice /clk}]
set before [lmap pin $pins {arrival $pin}]
set before_fast [lmap pin $pins {fast_arrival $pin}]
foreach slow $before fast $before_fast pin $pins {
  if {$fast >= $slow} {
    error "clock_trim.tcl: $pin arrives at [format %.1f $fast] ps at FF, not before [format %.1f $slow] ps at SS"
  }
}

# The median of the eight pins at each corner
proc median {values} {
  set sorted [lsort -real $values]
  return [expr {([lindex $sorted 3] + [lindex $sorted 4]) / 2.0}]
}
set target      [median $before]
set target_fast [median $before_fast]
puts "clock_trim: slice clk pins at [lmap value $before {format %.1f $value}] ps at SS, aimed at [format %.1f $target] ps"
puts "clock_trim: slice clk pins at [lmap value $before_fast {format %.1f $value}] ps at FF, aimed at [format %.1f $target_fast] ps"

# Distance of a pin from both aims, the larger of the two in ps
proc trunk_error {pin} {
  return [expr {max(abs([arrival $pin] - $::target), abs([fast_arrival $pin] - $::target_fast))}]
}

# Each trunk takes, one cell at a time, the swap that brings its pin
# nearest both aims, while that gets it nearer. Aimed at SS alone, the
# trims of make signoff at commit 4d267b9 left the pins apart at FF,
# because SLVT and RVT cells change their delay by different shares
# from one corner to the other. Skew then missed at FF (106.9 ps) and
# was met at SS (86.7 ps). Either flavour step of any trunk cell is
# tried, so one trunk can mix them.
set tolerance 2.0
foreach slice $slices pin $pins {
  set cells [trunk_cells $slice]
  for {set step 0} {$step < 2 * [llength $cells]} {incr step} {
    set now [trunk_error $pin]
    if {$now <= $tolerance} {
      break
    }
    set best [list $now "" ""]
    foreach inst $cells {
      foreach faster {1 0} {
        set suffix [next_flavour [flavour $inst] $faster]
        if {$suffix eq "" || [set master [twin $inst $suffix]] eq ""} {
          continue
        }
        set old [$inst getMaster]
        $inst swapMaster $master
        set error [trunk_error $pin]
        $inst swapMaster $old
        if {$error < [lindex $best 0] - 0.1} {
          set best [list $error $inst $master]
        }
      }
    }
    if {[lindex $best 1] eq ""} {
      break
    }
    swap [lindex $best 1] [lindex $best 2]
  }
}
set trunk_pins [lmap pin $pins {arrival $pin}]
puts "clock_trim: slice clk pins at [lmap value $trunk_pins {format %.1f $value}] ps at SS after [dict size $changes] swaps"
puts "clock_trim: slice clk pins at [lmap pin $pins {format %.1f [fast_arrival $pin]}] ps at FF"

# ======================================================================
# Top registers
# ======================================================================

# The slice's own tree, from its slow view: the latest register lies
# slice_late after its clk pin. The top's registers are lifted until
# none lies more than spread_ps before the latest slice register.
set log [file join $::env(TOP_SLICE_VIEWS) slow.log]
set handle [open $log]
set text [read $handle]
close $handle
if {![regexp {Clock clk\n.*?\n\s*([0-9.]+)\s+([0-9.]+) latency\n} $text -> slice_early slice_late]} {
  error "clock_trim.tcl: no clk latency in $log"
}
set spread_ps 85.0
set ceiling [expr {[tcl::mathfunc::max {*}$trunk_pins] + $slice_late}]
set floor   [expr {$ceiling - $spread_ps}]
puts [format "clock_trim: slice registers up to %.1f ps, top registers lifted to %.1f ps" $ceiling $floor]

# Top registers on clk and the clock cells above each, nearest first,
# up to the root buffer, which also drives the slice gates
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [scan_clock_port $inst] eq "clk"} {
    lappend registers [$inst getName]/CLK
  }
}
set above [dict create]
foreach register $registers {
  set cells {}
  set net [[$block findITerm $register] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst getName] eq "clock_root"} {
      break
    }
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      error "clock_trim.tcl: [$inst getName] ($master) in the clock path of $register"
    }
    lappend cells $inst
  }
  dict set above $register $cells
}

# In each round every register under the floor has the highest cell
# above it slowed down whose registers all lie within 10 ps of the
# floor or under it, or else its own gate or leaf buffer. A cell that is
# RVT already is passed over.
set lifted 0
for {set round 1} {$round <= 8} {incr round} {
  set latency [dict create]
  foreach register $registers {
    dict set latency $register [arrival $register]
  }
  set values [lsort -real [dict values $latency]]
  set low [lmap register $registers {
    if {[dict get $latency $register] >= $floor} continue
    set register
  }]
  puts [format "clock_trim: round %d, top registers from %.1f to %.1f ps, %d under %.1f ps" \
          $round [lindex $values 0] [lindex $values end] [llength $low] $floor]
  if {![llength $low]} {
    break
  }

  # Latest register under each cell
  set highest [dict create]
  foreach register $registers {
    set value [dict get $latency $register]
    foreach inst [dict get $above $register] {
      set name [$inst getName]
      if {![dict exists $highest $name] || [dict get $highest $name] < $value} {
        dict set highest $name $value
      }
    }
  }

  set chosen [dict create]
  foreach register $low {
    set pick ""
    foreach inst [lreverse [dict get $above $register]] {
      if {[flavour $inst] eq "R" || [twin $inst R] eq ""} {
        continue
      }
      if {[dict get $highest [$inst getName]] < $floor + 10.0} {
        set pick $inst
        break
      }
    }
    if {$pick eq ""} {
      set first [lindex [dict get $above $register] 0]
      if {$first ne "" && [flavour $first] ne "R" && [twin $first R] ne ""} {
        set pick $first
      }
    }
    if {$pick ne ""} {
      dict set chosen [$pick getName] $pick
    }
  }
  if {![dict size $chosen]} {
    break
  }
  dict for {name inst} $chosen {
    swap $inst [twin $inst R]
    incr lifted
  }
}
set values [lsort -real [lmap register $registers {arrival $register}]]
puts [format "clock_trim: %d top clock cells slowed, top registers from %.1f to %.1f ps" \
        $lifted [lindex $values 0] [lindex $values end]]

# ======================================================================
# Paths from the stack inputs
# ======================================================================

# Flat timing counts the stack inputs from the register nearest the
# mean clock arrival over both levels, which lay 28 ps after the top's
# own mean at commit 24f0d87. A clock gate also checks its enable one
# cell ahead of its registers, so wr1_wready missed flat setup there by
# 8.4 ps at SS. Here the stack inputs count from an estimate of that
# mean, with each slice register at its clk pin plus the middle of the
# slice's latency range. On the routed top of that commit the estimate
# lay 17 ps after the top's mean, where flat timing found 28 ps, so
# every register or gate that a stack input reaches is given 25 ps of
# setup slack. The clock cell nearest it is slowed to RVT, then the next
# one up, while the registers under that cell stay 15 ps under the
# latest slice register.
set input_margin 25.0
set stack_inputs [get_ports {edge_tvalid edge_tdata* edge_tkeep* edge_tlast wr*_awready wr*_wready wr*_bvalid wr*_bresp* wr*_bid*}]

set netlist [file join $::env(TOP_SLICE_VIEWS) csr_slice.v]
set handle [open $netlist]
set slice_registers [regexp -all -line {^\s*SDFH\w+ } [read $handle]]
close $handle
if {!$slice_registers} {
  error "clock_trim.tcl: no scan register in $netlist"
}
set slice_middle [expr {($slice_early + $slice_late) / 2.0}]
set pin_sum [::tcl::mathop::+ {*}[lmap pin $pins {arrival $pin}]]
set sum [expr {$slice_registers * ($pin_sum + [llength $pins] * $slice_middle)}]
foreach register $registers {
  set sum [expr {$sum + [arrival $register]}]
}
set both_mean [expr {$sum / ([llength $registers] + [llength $pins] * $slice_registers)}]
set top_mean [expr {[::tcl::mathop::+ {*}[lmap register $registers {arrival $register}]] / [llength $registers]}]
puts [format "clock_trim: mean clock arrival %.1f ps over both levels (estimate), %.1f ps over the top" $both_mean $top_mean]

set_input_delay -clock clk -max [expr {450.0 + $both_mean}] $stack_inputs

# Endpoints that a stack input reaches under the margin, by instance or
# port, with their worst slack in ps
proc short_ends {} {
  set short [dict create]
  foreach end [find_timing_paths -from $::stack_inputs -path_delay max -corner slow \
                 -group_path_count 100000 -endpoint_path_count 1 -slack_max $::input_margin] {
    set pin [get_full_name [$end pin]]
    set inst [expr {[$::block findITerm $pin] eq "NULL" ? $pin : [file dirname $pin]}]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $short $inst] || [dict get $short $inst] > $slack} {
      dict set short $inst $slack
    }
  }
  return $short
}

# Clock cells above a pin, nearest first, up to the root
proc cells_above {pin} {
  set cells {}
  set net [[$::block findITerm $pin] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[$inst getName] eq "clock_root"} {
      break
    }
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      error "clock_trim.tcl: [$inst getName] ($master) in the clock path of $pin"
    }
    lappend cells $inst
  }
  return $cells
}

set input_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set short [short_ends]
  if {![dict size $short]} {
    puts [format "clock_trim: input round %d, no input path under %.1f ps" $round $input_margin]
    break
  }
  set worst [tcl::mathfunc::min {*}[dict values $short]]
  puts [format "clock_trim: input round %d, %d endpoints under %.1f ps, worst %.1f ps" \
          $round [dict size $short] $input_margin $worst]

  set highest [dict create]
  foreach register $registers {
    set value [arrival $register]
    foreach inst [dict get $above $register] {
      set name [$inst getName]
      if {![dict exists $highest $name] || [dict get $highest $name] < $value} {
        dict set highest $name $value
      }
    }
  }

  set chosen [dict create]
  dict for {end slack} $short {
    if {[$block findITerm $end/CLK] eq "NULL"} {
      continue
    }
    foreach inst [cells_above $end/CLK] {
      if {[flavour $inst] eq "R" || [twin $inst R] eq ""} {
        continue
      }
      set name [$inst getName]
      if {[dict exists $highest $name] && [dict get $highest $name] > $ceiling - 15.0} {
        break
      }
      dict set chosen $name $inst
      break
    }
  }
  if {![dict size $chosen]} {
    break
  }
  dict for {name inst} $chosen {
    swap $inst [twin $inst R]
    incr input_swaps
  }
}
set short [short_ends]
set worst [expr {[dict size $short] ? [tcl::mathfunc::min {*}[dict values $short]] : $input_margin}]
puts [format "clock_trim: %d clock cells slowed for the inputs, %d endpoints under %.1f ps, worst %.1f ps" \
        $input_swaps [dict size $short] $input_margin $worst]
set values [lsort -real [lmap register $registers {arrival $register}]]
puts [format "clock_trim: top registers from %.1f to %.1f ps" [lindex $values 0] [lindex $values end]]
report_checks -from $stack_inputs -path_delay max -corner slow -group_path_count 6 -endpoint_path_count 1 -format end

# The SDC's own input delays again, for the results below
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# ======================================================================
# Result
# ======================================================================

# Worst slack in ps; a path object is read at once, since the next
# query frees it
proc worst {min_max corner} {
  set ends [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "clock_trim.tcl: no $min_max path at $corner"
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

set setup [worst max slow]
set hold  [worst min fast]
set_case_analysis 1 [get_ports {scan_en test_mode}]
set shift_hold [worst min fast]
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts [format "clock_trim: worst setup %.1f ps at slow, hold %.1f ps at fast, %.1f ps in shift" $setup $hold $shift_hold]
puts "clock_trim: [dict size $changes] cells changed"
dict for {name change} $changes {
  puts "clock_trim: $name [lindex $change 0] to [lindex $change 1]"
}

# The swaps are made again on a fresh copy of the database, as in the
# setup swaps
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set routed_block [[$routed getChip] getBlock]
dict for {name change} $changes {
  [$routed_block findInst $name] swapMaster [$routed findMaster [lindex $change 1]]
}
odb::write_db $routed $::env(RESULTS_DIR)/$::env(ECO_NAME).odb
