# ----------------------------------------------------------------------
# clock_trim.tcl             Clock tree trims on the routed slice
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/scan.tcl

load_design $::env(ECO_INPUT) 5_route.sdc

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/$::env(ECO_NAME).spef
}
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# The tree is balanced by structure on estimated wires. Routed, its
# registers spread over about 70 ps at SS: a gate with one register
# takes 28 ps and one with sixteen 50 ps, and a few taps stand 20 to
# 30 ps behind the rest. Here the tree's cells change threshold flavour,
# which changes their delay and leaves every wire as routed. The macros'
# clocks are never slowed, since the counter banks' read paths need
# their early clock.

set block [ord::get_db_block]
set db    [ord::get_db]

# Latest clock arrival at a pin at SS, in ps
proc arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Earliest clock arrival at a pin over both corners, the one at FF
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

proc swap {inst faster} {
  set master [twin $inst [next_flavour [flavour $inst] $faster]]
  set name [$inst getName]
  if {![dict exists $::changes $name]} {
    dict set ::changes $name [list [[$inst getMaster] getName] ""]
  }
  $inst swapMaster $master
  dict set ::changes $name [list [lindex [dict get $::changes $name] 0] [$master getName]]
}

# Clock cells above a clock pin, nearest first, up to the clk port
proc cells_above {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      error "clock_trim.tcl: [$inst getName] ($master) in the clock path of [[$iterm getInst] getName]"
    }
    lappend cells $inst
  }
  return $cells
}

# ======================================================================
# Registers and the cells above them
# ======================================================================

set registers {}
set above [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [scan_clock_port $inst] eq "clk"} {
    set pin [$inst getName]/CLK
    lappend registers $pin
    dict set above $pin [cells_above [$inst findITerm CLK]]
  }
}
if {![llength $registers]} {
  error "clock_trim.tcl: no register on clk"
}

# Cells above a macro clock pin are never slowed
set fixed [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} {
      foreach cell [cells_above $iterm] {
        dict set fixed [$cell getName] 1
      }
    }
  }
}

# A cell may change when it has a twin of the flavour asked for. One
# with a macro clock below it may only be sped up, which keeps the
# macro's clock early.
proc can_swap {inst faster} {
  if {!$faster && [dict exists $::fixed [$inst getName]]} {
    return 0
  }
  set suffix [next_flavour [flavour $inst] $faster]
  return [expr {$suffix ne "" && [twin $inst $suffix] ne ""}]
}

# Latest and earliest register under each cell, from arrivals in latency
proc cell_ranges {latency} {
  set ranges [dict create]
  dict for {register value} $latency {
    foreach inst [dict get $::above $register] {
      set name [$inst getName]
      if {[dict exists $ranges $name]} {
        lassign [dict get $ranges $name] low high
        dict set ranges $name [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
      } else {
        dict set ranges $name [list $value $value]
      }
    }
  }
  return $ranges
}

proc latencies {} {
  set latency [dict create]
  foreach register $::registers {
    dict set latency $register [arrival $register]
  }
  return $latency
}

proc spread_line {label} {
  set slow [lsort -real [lmap register $::registers {arrival $register}]]
  set fast [lsort -real [lmap register $::registers {fast_arrival $register}]]
  puts [format "clock_trim: %s, registers from %.1f to %.1f ps at SS (%.1f ps), %.1f to %.1f ps at FF (%.1f ps)" \
          $label [lindex $slow 0] [lindex $slow end] [expr {[lindex $slow end] - [lindex $slow 0]}] \
          [lindex $fast 0] [lindex $fast end] [expr {[lindex $fast end] - [lindex $fast 0]}]]
}

spread_line "before"

# ======================================================================
# Latest registers
# ======================================================================

# Registers within late_band of the latest have the highest cell above
# them sped up whose registers all lie at least 10 ps above the floor
# (spread_ps before the latest), so that none of them falls under it.
# Where a gate is SLVT already, its tap is the next choice.
set late_band 8.0
set spread_ps 45.0
set sped 0
for {set round 1} {$round <= 8} {incr round} {
  set latency [latencies]
  set ranges [cell_ranges $latency]
  set latest [tcl::mathfunc::max {*}[dict values $latency]]
  set floor [expr {$latest - $spread_ps}]
  set chosen [dict create]
  dict for {register value} $latency {
    if {$value < $latest - $late_band} {
      continue
    }
    foreach inst [lreverse [dict get $above $register]] {
      if {[can_swap $inst 1] && [lindex [dict get $ranges [$inst getName]] 0] >= $floor + 10.0} {
        dict set chosen [$inst getName] $inst
        break
      }
    }
  }
  if {![dict size $chosen]} {
    break
  }
  dict for {name inst} $chosen {
    swap $inst 1
    incr sped
  }
  set now [tcl::mathfunc::max {*}[lmap register $registers {arrival $register}]]
  puts [format "clock_trim: late round %d, %d cells sped up, latest register %.1f to %.1f ps" \
          $round [dict size $chosen] $latest $now]
  if {$now >= $latest - 0.5} {
    break
  }
}
spread_line "after $sped cells sped up"

# ======================================================================
# Earliest registers
# ======================================================================

# Registers more than spread_ps before the latest have the highest cell
# above them slowed down whose registers all lie within 10 ps of the
# floor or under it, or else their own gate or leaf buffer, as the top
# does for its own registers.
set slowed 0
for {set round 1} {$round <= 8} {incr round} {
  set latency [latencies]
  set ranges [cell_ranges $latency]
  set latest [tcl::mathfunc::max {*}[dict values $latency]]
  set floor [expr {$latest - $spread_ps}]
  set chosen [dict create]
  dict for {register value} $latency {
    if {$value >= $floor} {
      continue
    }
    set pick ""
    foreach inst [lreverse [dict get $above $register]] {
      if {[can_swap $inst 0] && [lindex [dict get $ranges [$inst getName]] 1] < $floor + 10.0} {
        set pick $inst
        break
      }
    }
    set first [lindex [dict get $above $register] 0]
    if {$pick eq "" && $first ne "" && [can_swap $first 0]} {
      set pick $first
    }
    if {$pick ne ""} {
      dict set chosen [$pick getName] $pick
    }
  }
  puts [format "clock_trim: early round %d, floor %.1f ps, %d cells to slow" $round $floor [dict size $chosen]]
  if {![dict size $chosen]} {
    break
  }
  dict for {name inst} $chosen {
    swap $inst 0
    incr slowed
  }
}
spread_line "after $slowed cells slowed"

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

puts [format "clock_trim: worst setup %.1f ps at slow, hold %.1f ps at fast" [worst max slow] [worst min fast]]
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
odb::write_db $routed $::env(RESULTS_DIR)/5_3_trim.odb
