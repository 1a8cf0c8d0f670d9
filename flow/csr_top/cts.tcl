# ----------------------------------------------------------------------
# cts.tcl                    Clock root, slice trunks and the top's tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib clock.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]

# The platform estimates clock wires at 51 ohm/um, and the trunks are
# routed on M4 to M7, which have 20 or less
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock [[$block findBTerm clk] getNet]

# ======================================================================
# Slice clock gates
# ======================================================================

# The eight gates stay where clock_root.tcl put them, at the centre of
# the spine, and leave the clk net until the root is built
set slice_gates {}
foreach index {0 1 2 3 4 5 6 7} {
  set pin  [[$block findInst u_slice_$index] findITerm clk]
  set gate [[[$pin getNet] getFirstOutput] getInst]
  lappend slice_gates [list $gate [$gate getLocation] $pin]
  [$gate findITerm CLK] disconnect
  $gate setPlacementStatus PLACED
}

# ======================================================================
# Lockup latches
# ======================================================================

# The ring chain's lockup latches stand at the slices' west edges, across
# the whole die. Left on ring_clk, the stock builder hung them from one
# buffer with a top register (960 ps of slew). They leave the tree here,
# and post_cts.tcl clocks each again, beside the flops that they feed.
foreach index {0 1 2 3 4 5 6 7} {
  [[scan_lockup u_slice_$index] findITerm CLK] disconnect
}
[[scan_tail_lockup] findITerm CLK] disconnect

# ======================================================================
# Top clock gates and tree
# ======================================================================

# As in the slice: every gate drives its registers without a buffer, is
# sized up to ICGx5 and cloned where it has more than 16 registers,
# where they spread over more than 30 um, or where their centre lies in
# a slice. The slice gates, which drive
# their trunks, take ICGx5 too and go back beside the root; detailed
# placement settles them among their neighbours.
clock_gates ICGx5_ASAP7_75t_L 16 30
foreach entry $slice_gates {
  lassign $entry gate location
  $gate setLocation {*}$location
}

create_ndr -name clock_trunk -width {M4 0.12 M5 0.12} -spacing {M4 0.072 M5 0.072}
set top_sinks [clock_tree clk {12 8} 8 BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx24_ASAP7_75t_L clock_trunk 100]

# The tree's top buffer is the one load left on the clk net
set loads [clock_loads $clock]
if {[llength $loads] != 1} {
  error "cts: [llength $loads] loads on clk after the top's tree, expected one"
}
set top_input [lindex $loads 0]
$top_input disconnect

# ======================================================================
# Root
# ======================================================================

# One buffer beside the slice gates drives them and the top's tree
set root_loads [concat [lmap entry $slice_gates {[lindex $entry 0] findITerm CLK}] [list $top_input]]
set root_input [clock_buffer clock_root BUFx24_ASAP7_75t_L $root_loads]
$root_input connect $clock
set root_net [[[$root_input getInst] findITerm Y] getNet]
clock_place [$root_input getInst] {*}[clock_centre [lrange $root_loads 0 7]]

# ======================================================================
# Slice trunks
# ======================================================================

# Each gate drives its slice's clk pin through BUFx24 repeaters at most
# 120 um apart, along the spine and then up or down the channel edge.
# With BUFx16f stages 60 um apart (about 45 ps each at SS) the far
# trunks took 373 ps before balance, and the insertion delay to the
# slice flops missed 600 ps.
#
# The last repeater stands at the pin. One that stopped up to 120 um
# short of it left the slice's first buffer an edge of 73 to 128 ps at
# SS in flat timing, where the slice's view counts an ideal edge at its
# pin, and the slices' first buffers spread over 30 ps.
set step [expr {round(120 * $dbu)}]
foreach entry $slice_gates {
  lassign $entry gate location pin
  set slice [[$pin getInst] getName]
  lassign [$gate getLocation] gate_x gate_y
  lassign [$pin getAvgXY] - pin_x pin_y
  set along  [expr {$pin_x - $gate_x}]
  set across [expr {$pin_y - $gate_y}]
  set length [expr {abs($along) + abs($across)}]
  set count  [expr {($length + $step - 1) / $step}]

  set load $pin
  for {set index $count} {$index > 0} {incr index -1} {
    set distance [expr {$length * $index / $count}]
    if {$distance <= abs($along)} {
      set x [expr {$gate_x + ($along < 0 ? -$distance : $distance)}]
      set y $gate_y
    } else {
      set x $pin_x
      set rest [expr {$distance - abs($along)}]
      set y [expr {$gate_y + ($across < 0 ? -$rest : $rest)}]
    }
    set load [clock_buffer ${slice}_trunk_$index BUFx24_ASAP7_75t_L [list $load]]
    clock_place [$load getInst] $x $y
  }

  # The gate drives one BUFx24 beside it, not the wire; driving 97 um
  # itself, it took about 140 ps
  set load [clock_buffer ${slice}_trunk_0 BUFx24_ASAP7_75t_L [list $load]]
  clock_place [$load getInst] $gate_x $gate_y
  $load connect [[$gate findITerm GCLK] getNet]

  # The trunks keep the default rule. With the wide rule they run along
  # the spine at its most crowded, and the global router went round its
  # overflow rounds again for each trunk net (GRT-0273) without clearing
  # it.
  puts [format "cts: %s trunk %.0f um, %d repeaters" $slice [expr {$length / double($dbu)}] $count]
}

# ======================================================================
# Trunk balance
# ======================================================================

# The near trunks get BUFx4 stages right after their gate, as many as
# fit into the gap to the latest trunk at 29 ps a stage, so the latest
# stays the latest. A stage costs 26 to 29 ps at SS; counted at 23 ps,
# stages overshot and the latest trunk rose by 41 ps over five rounds.
# The first cell after each gate is then sized to bring its slice's clk
# pin within 3 ps of the latest. Sizing keeps the wires, so it needs no
# new parasitics.
proc trunk_arrivals {slice_gates} {
  set arrivals {}
  foreach entry $slice_gates {
    lappend arrivals [clock_arrival [lindex $entry 2]]
  }
  return $arrivals
}

for {set round 1} {$round <= 5} {incr round} {
  clock_update
  set arrivals [trunk_arrivals $slice_gates]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts "cts: round $round, slice clk pins at [lmap value $arrivals {format %.1f $value}] ps"
  set added 0
  foreach entry $slice_gates value $arrivals {
    lassign $entry gate location pin
    set stages [expr {int(($latest - $value) / 29.0)}]
    for {set index 1} {$index <= $stages} {incr index} {
      set output [$gate findITerm GCLK]
      set name   [[$pin getInst] getName]_trunk_delay_${round}_$index
      set input  [clock_buffer $name BUFx4_ASAP7_75t_L [clock_loads [$output getNet]]]
      $input connect [$output getNet]
      clock_place [$input getInst] {*}[$gate getLocation]
      incr added
    }
  }
  if {!$added} {
    break
  }
}

set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
foreach entry $slice_gates value $arrivals {
  lassign $entry gate location pin
  if {$latest - $value <= 3.0} {
    continue
  }
  set cell [[lindex [clock_loads [[$gate findITerm GCLK] getNet]] 0] getInst]
  set best [list [expr {abs($latest - $value)}] [[$cell getMaster] getName]]
  foreach size $sizes {
    $cell swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    set error [expr {abs($latest - [clock_arrival $pin])}]
    if {$error < [lindex $best 0]} {
      set best [list $error ${size}_ASAP7_75t_L]
    }
  }
  $cell swapMaster [[ord::get_db] findMaster [lindex $best 1]]
}
clock_update
set arrivals [trunk_arrivals $slice_gates]
set latest [tcl::mathfunc::max {*}$arrivals]
puts "cts: sized, slice clk pins at [lmap value $arrivals {format %.1f $value}] ps"

# ======================================================================
# Top tree delay
# ======================================================================

# The top's registers are balanced to the slices' flops, not to their
# clk pins: the slice's own tree adds its insertion delay, which its
# timing view run reports. They are aimed at the slice's earliest flops,
# because its outputs leave from those: aimed at the middle of the slice
# tree, the top's registers needed 10,000 hold buffers on the slice
# outputs at the fast corner.
set log [file join $::env(TOP_SLICE_VIEWS) slow.log]
set handle [open $log]
set text [read $handle]
close $handle
if {![regexp {Clock clk\n.*?\n\s*([0-9.]+)\s+([0-9.]+) latency\n} $text -> slice_early slice_late]} {
  error "cts: no clk latency in $log"
}
set target [expr {$latest + $slice_early}]
puts [format "cts: slice tree %.1f to %.1f ps, top registers aimed at %.1f ps" $slice_early $slice_late $target]

# Registers of the top on clk, by their clock pins
set top_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [scan_clock_port $inst] eq "clk"} {
    lappend top_clock_pins [$inst findITerm CLK]
  }
}

# BUFx12 stages (about 21 ps each) between the root and the top's tree
# until the mean arrival at the top's registers is within half a stage
# of the target
proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# The top's taps are first brought to one arrival. Balanced at each
# clock gate and leaf buffer instead, the tree took 5,427 BUFx2 ahead of
# the gates, which run in the idle state too: idle power rose from 7.1%
# to 15.2% of full load, over the limit of 15%.
clock_balance [clock_taps $top_sinks] BUFx2_ASAP7_75t_L 25.0

lassign [[$root_input getInst] getLocation] root_x root_y
set count 0
for {set round 1} {$round <= 5} {incr round} {
  set mean [mean_arrival $top_clock_pins]
  set stages [expr {round(($target - $mean) / 21.0)}]
  if {$stages <= 0} {
    break
  }
  for {set index 1} {$index <= $stages} {incr index} {
    incr count
    set input [clock_buffer clock_top_delay_$count BUFx12_ASAP7_75t_L [list $top_input]]
    $input connect $root_net
    clock_place [$input getInst] $root_x [expr {$root_y - 2 * $count * round(0.27 * $dbu)}]
    set top_input $input
  }
  clock_update
}
set mean   [mean_arrival $top_clock_pins]
set values [lsort -real [lmap iterm $top_clock_pins {clock_arrival $iterm}]]
puts [format "cts: %d top registers from %.1f to %.1f ps, mean %.1f ps, after %d delay stages" \
        [llength $values] [lindex $values 0] [lindex $values end] $mean $count]

# ======================================================================
# ring_clk
# ======================================================================

# ring_clk gets a tree of the same kind, each slice's ring_clk pin a
# BUFx16f of its own. The stock builder, which took it before, gave the
# slices' pins and the top's ring registers separate trees with long
# unbuffered wires to the pins (slew up to 206 ps at FF), and hold repair
# then stopped at the ring words into slice 0, 81 ps short. The stock
# builder is still called by the flow and finds no net left to build.
set ring_sinks [clock_tree ring_clk {8 4} 8 BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx24_ASAP7_75t_L clock_trunk 100]

# The slices' ring_clk pins are balanced with the top's ring registers.
# Left out, slice 1's pin was reached 200 ps after slice 0's, and the
# ring words from slice 0 into slice 1 missed hold by 16 ps in flat
# timing while the slice's timing view showed them met.
#
# clock_balance names its buffers clock_balance_1 and up, so those of
# the clk tree take the prefix clk_ first.
foreach inst [$block getInsts] {
  if {[string match clock_balance_* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    $inst rename clk_[$inst getName]
    $net rename clk_[$net getName]
  }
}
foreach index {0 1 2 3 4 5 6 7} {
  set buffer [$block findInst ring_clk_macro_u_slice_${index}_ring_clk]
  if {$buffer eq "NULL"} {
    error "cts: no ring_clk buffer for u_slice_$index"
  }
  lappend ring_sinks [$buffer findITerm A]
}
clock_balance $ring_sinks BUFx2_ASAP7_75t_L 25.0

