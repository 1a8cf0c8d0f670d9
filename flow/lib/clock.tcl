# ----------------------------------------------------------------------
# clock.tcl                  Clock gate cloning and a tap tree
# ----------------------------------------------------------------------

# Input pins on a net, without its driver
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Centre of a list of instance terminals, in database units
proc clock_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Place an instance with its centre at x y, inside the core
proc clock_place {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Split a list of pins at the median of the longer side of their box
# until no group holds more than size pins, spans more than span (half
# perimeter, database units) or has its centre inside one of the boxes
# in blocked ({x1 y1 x2 y2} each)
proc clock_split {iterms size {span 0} {blocked {}}} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y
    lappend points [list $iterm $x $y]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set inside 0
  foreach box $blocked {
    lassign $box x1 y1 x2 y2
    if {$x1 < $centre_x && $centre_x < $x2 && $y1 < $centre_y && $centre_y < $y2} {
      set inside 1
    }
  }
  if {[llength $iterms] < 2 || ([llength $iterms] <= $size && ($span == 0 || $width + $height <= $span) && !$inside)} {
    return [list $iterms]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $index $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_split [lrange $sorted 0 [expr {$half - 1}]] $size $span $blocked] \
                 [clock_split [lrange $sorted $half end] $size $span $blocked]]
}

# Boxes of the block's macros, as clock_split takes them
proc clock_macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# ======================================================================
# Clock gates
# ======================================================================

# Give every clock gate the master gate_master, and clone each gate
# whose registers number more than size, spread over more than span_um
# (half perimeter) or have their centre inside a macro, so that each
# copy drives a compact group and sits at its centre
proc clock_gates {gate_master size span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $gate_master]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  # A copy whose registers lie on both sides of a macro is legalized
  # to the macro's edge, with long wires to both sides
  set blocked [clock_macro_boxes]
  set clones 0
  foreach gate $gates {
    $gate swapMaster $master
    set output [[$gate findITerm GCLK] getNet]
    set groups [clock_split [clock_loads $output] $size [expr {round($span_um * $dbu)}] $blocked]
    clock_place $gate {*}[clock_centre [lindex $groups 0]]
    set copy 0
    foreach group [lrange $groups 1 end] {
      incr copy
      set name [$gate getName]_clone_$copy
      set clone [odb::dbInst_create $block $master $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_clock]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      clock_place $clone {*}[clock_centre $group]
      incr clones
    }
  }
  puts "clock_gates: [llength $gates] gates as $gate_master, $clones clones for at most $size registers within $span_um um each"
}

# ======================================================================
# Tree
# ======================================================================

# New buffer named name, driven from nothing yet, driving a new net
# (name_net; Verilog has no room for a cell and a wire of one name) that
# takes the given pins, at the centre of the pins. Returns the buffer's
# input pin.
proc clock_buffer {name master_name iterms} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  clock_place $buffer {*}[clock_centre $iterms]
  return [$buffer findITerm A]
}

# Tree from a clock port, built bottom up. Every clock gate is a sink of
# the tree as it stands, every macro clock pin gets a buffer of its own
# (macro_master), and registers without a gate are driven in groups of
# up to group_size by a leaf buffer (leaf_master), so that every branch
# ends in one cell of about a clock gate's delay. These sinks are split
# into groups of at most fanout by location, each group driven by a tap
# buffer at its centre, and so on level by level (tap_master first,
# trunk_master above) until one buffer drives all. fanouts gives the
# largest group of each level; the last entry holds for the levels
# above it. The nets above the taps take the non-default rule
# trunk_rule; the port net keeps the default, since a wide wire on the
# narrow port pin breaks the rule that shapes be rectangles. A load of
# those nets farther than repeat_um from its driver gets trunk_master
# repeaters at most repeat_um apart. Returns the sinks that drive
# registers (the clock gates and leaf buffers), without the macros'.
proc clock_tree {port fanouts group_size leaf_master macro_master tap_master trunk_master trunk_rule repeat_um} {
  set block [ord::get_db_block]
  set source [[$block findBTerm $port] getNet]
  set rule [$block findNonDefaultRule $trunk_rule]
  if {$rule eq "NULL"} {
    error "clock_tree: no non-default rule $trunk_rule"
  }

  set sinks {}
  set registers {}
  foreach iterm [clock_loads $source] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend sinks $iterm
    } elseif {[[$inst getMaster] isBlock]} {
      set name [string map {\\ {} / _ [ _ ] _ . _} [$inst getName]]_[[$iterm getMTerm] getName]
      lappend sinks [clock_buffer ${port}_macro_$name $macro_master [list $iterm]]
    } else {
      lappend registers $iterm
    }
  }
  set register_sinks [lmap sink $sinks {expr {[string match ICG* [[[$sink getInst] getMaster] getName]] ? $sink : [continue]}}]
  set leaves 0
  foreach group [clock_split $registers $group_size] {
    lappend sinks [clock_buffer ${port}_leaf_[incr leaves] $leaf_master $group]
    lappend register_sinks [lindex $sinks end]
  }
  puts "clock_tree: $port has [llength $sinks] sinks, $leaves of them leaf buffers for [llength $registers] registers"

  set level 0
  set master $tap_master
  set upper_nets {}
  while {[llength $sinks] > 1} {
    set fanout [lindex $fanouts [expr {min($level, [llength $fanouts] - 1)}]]
    incr level
    set inputs {}
    set index 0
    foreach group [clock_split $sinks $fanout] {
      lappend inputs [clock_buffer ${port}_level${level}_[incr index] $master $group]
    }
    puts "clock_tree: level $level has [llength $inputs] $master"
    if {$level > 1} {
      foreach input $sinks {
        lappend upper_nets [$input getNet]
      }
    }
    set sinks $inputs
    set master $trunk_master
  }
  [lindex $sinks 0] connect $source

  set repeated {}
  foreach net $upper_nets {
    lappend repeated {*}[clock_repeat $net $trunk_master $repeat_um]
  }
  foreach net [concat $upper_nets $repeated] {
    $net setNonDefaultRule $rule
  }
  puts "clock_tree: [llength $repeated] $trunk_master repeaters at most $repeat_um um apart"
  return $register_sinks
}

# Repeaters (master) at most step_um apart on the way from a net's
# driver to each load farther than step_um, first along x and then
# along y. Returns the nets of the repeaters' outputs.
proc clock_repeat {net master step_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {round($step_um * $dbu)}]
  set driver [[$net getFirstOutput] getInst]
  lassign [[$net getFirstOutput] getAvgXY] - driver_x driver_y
  set nets {}
  foreach load [clock_loads $net] {
    lassign [$load getAvgXY] - load_x load_y
    set along  [expr {$load_x - $driver_x}]
    set across [expr {$load_y - $driver_y}]
    set length [expr {abs($along) + abs($across)}]
    set stages [expr {($length + $step - 1) / $step - 1}]
    set sink $load
    for {set index $stages} {$index > 0} {incr index -1} {
      set distance [expr {$length * $index / ($stages + 1)}]
      if {$distance <= abs($along)} {
        set x [expr {$driver_x + ($along < 0 ? -$distance : $distance)}]
        set y $driver_y
      } else {
        set x $load_x
        set rest [expr {$distance - abs($along)}]
        set y [expr {$driver_y + ($across < 0 ? -$rest : $rest)}]
      }
      set name [$driver getName]_repeat_[expr {[llength $nets] + 1}]
      set sink [clock_buffer $name $master [list $sink]]
      clock_place [$sink getInst] $x $y
      lappend nets [[[$sink getInst] findITerm Y] getNet]
    }
    if {$sink ne $load} {
      $sink connect $net
    }
  }
  return $nets
}

# ======================================================================
# Balance
# ======================================================================

# Latest arrival (ps) at an instance pin
proc clock_arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  return [get_property [get_pins $name] arrival_max_rise]
}

# The timing graph is rebuilt after edits in the database; without a
# full search, reading an arrival can crash
proc clock_update {} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
}

# Latest arrival at the register and macro clock pins below a clock
# gate's or buffer's input pin, through the gates and buffers under it
proc clock_sink_late {sink} {
  set inst [$sink getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set output [$inst findITerm GCLK]
  } elseif {[string match BUF* $master]} {
    set output [$inst findITerm Y]
  } else {
    return [clock_arrival $sink]
  }
  set late 0.0
  foreach load [clock_loads [$output getNet]] {
    set late [expr {max($late, [clock_sink_late $load])}]
  }
  return $late
}

# Input pins of the buffers that drive the given sinks, once each
proc clock_taps {sinks} {
  set taps [dict create]
  foreach sink $sinks {
    set driver [[$sink getNet] getFirstOutput]
    dict set taps [$driver getInst] [[$driver getInst] findITerm A]
  }
  return [dict values $taps]
}

# The tree is built by structure, so its branches differ by their gate
# or buffer, their load and their wires: the slice's spread over 111 ps
# at SS. Each sink (a clock gate, a leaf, macro or tap buffer) whose
# clock pins are reached at least step_ps before the latest sink's gets
# delay buffers (master) in front of it, in up to six rounds, each measured
# again. step_ps is the most that one buffer adds, so the stages never
# overshoot the latest sink and the latest stays where it is; a single
# stage forced into a smaller gap raised the latest sink by 64 ps over
# six rounds. Returns the latest arrival.
proc clock_balance {sinks master step_ps} {
  set added 0
  for {set round 1} {$round <= 6} {incr round} {
    clock_update
    set lates [lmap sink $sinks {clock_sink_late $sink}]
    set target [tcl::mathfunc::max {*}$lates]
    set early [tcl::mathfunc::min {*}$lates]
    puts [format "clock_balance: round %d, sinks from %.1f to %.1f ps" $round $early $target]
    set count 0
    foreach sink $sinks late $lates {
      set stages [expr {int(($target - $late) / $step_ps)}]
      if {!$stages} {
        continue
      }
      set net [$sink getNet]
      for {set index 1} {$index <= $stages} {incr index} {
        set name clock_balance_[incr added]
        set input [clock_buffer $name $master [list $sink]]
        $input connect $net
        set sink $input
      }
      incr count $stages
    }
    if {!$count} {
      break
    }
    puts "clock_balance: round $round added $count $master"
  }
  puts [format "clock_balance: %d buffers, sinks from %.1f to %.1f ps" $added $early $target]
  return $target
}
