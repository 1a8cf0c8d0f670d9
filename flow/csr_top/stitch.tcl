# ----------------------------------------------------------------------
# stitch.tcl                 Scan chains of the top
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib scan.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set buffer BUFx2_ASAP7_75t_L

# The spine between the rows, where the lockup latches go
set spine_y0 [[[$block findInst u_slice_4] getBBox] yMax]
set spine_y1 [[[$block findInst u_slice_0] getBBox] yMin]

# Flops by clock port
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_clock_port $inst]
  if {![dict exists $domains $clock]} {
    error "stitch: [$inst getName] is clocked from '$clock', which has no chain"
  }
  set box [$inst getBBox]
  dict lappend domains $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                          [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chain through flops in the given order from source, a net; returns
# the net of the last flop's QN. A synchronizer's first stage never
# ends the chain.
proc chain_flops {flops source} {
  set position [llength $flops]
  while {[incr position -1] > 0 && [scan_matches [lindex $flops $position] {*.stage1}]} {}
  set flops [concat [lreplace $flops $position $position] [list [lindex $flops $position]]]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source
    set source [[$inst findITerm QN] getNet]
  }
  return $source
}

# A lockup latch of the RTL, moved into the spine at the height nearest
# the given slice pin
proc spine_place {latch pin spine_y0 spine_y1} {
  lassign [$pin getAvgXY] - x y
  $latch setLocation $x [expr {min(max($y, $spine_y0), $spine_y1 - [[$latch getMaster] getHeight])}]
  $latch setPlacementStatus PLACED
}

# The pin that drives a pin, through any buffers that synthesis or
# placement left
proc driver_through_buffers {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $driver
}

# Whether a pin reaches a port's net through buffers only
proc reaches_port {iterm port_name} {
  set port_net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getName] ne [$port_net getName]} {
    set next "NULL"
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
          set next [[[$load getInst] findITerm Y] getNet]
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set next [[[$driver getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return [expr {$net ne "NULL"}]
}

# ======================================================================
# Top core chains 32 to 39
# ======================================================================

# The top's clk flops are cut west to east into eight stripes of equal
# count, each ordered as a U. Chains invert at every SDFH flop, since the
# flop has only QN.
set flops [lsort -integer -index 1 [dict get $domains clk]]
set total [llength $flops]
for {set stripe 0} {$stripe < 8} {incr stripe} {
  set index [expr {32 + $stripe}]
  set part  [lrange $flops [expr {$stripe * $total / 8}] [expr {($stripe + 1) * $total / 8 - 1}]]
  set order [scan_order_u $part [expr {round(2.16 * $dbu)}]]
  set last  [chain_flops $order [port_input_buffer scan_in\[$index\] $buffer]]
  port_output_buffer scan_out\[$index\] $buffer $last
  puts "stitch: chain $index on clk, [llength $order] flops"
}

# ======================================================================
# Ring chain 40
# ======================================================================

# As in the RTL, the chain runs from scan_in[40] through the ring chains
# of slices 0 to 7 in ring order, each entered through its lockup latch,
# and ends in the top's own ring-domain flops behind the tail latch. The
# chain passes between levels, and each slice has its own ring_clk tree.
set ring_flops [dict get $domains ring_clk]
if {[llength $ring_flops] < 2} {
  error "stitch: [llength $ring_flops] ring_clk flops at the top"
}

set first [scan_lockup u_slice_0]
if {![reaches_port [$first findITerm D] {scan_in[40]}]} {
  error "stitch: the lockup latch of u_slice_0 does not take scan_in\[40\]"
}
spine_place $first [[$block findInst u_slice_0] findITerm {scan_in[4]}] $spine_y0 $spine_y1

for {set slice 1} {$slice < 8} {incr slice} {
  set latch [scan_lockup u_slice_$slice]
  set driver [driver_through_buffers [$latch findITerm D]]
  set previous u_slice_[expr {$slice - 1}]
  if {$driver eq "NULL" || [[$driver getInst] getName] ne $previous || [[$driver getMTerm] getName] ne {scan_out[4]}} {
    error "stitch: the lockup latch of u_slice_$slice does not take scan_out\[4\] of $previous"
  }
  spine_place $latch [[$block findInst u_slice_$slice] findITerm {scan_in[4]}] $spine_y0 $spine_y1
}

# The tail latch drives scan_out[40] in the RTL; the top's ring flops
# go between the two, and a new buffer drives the latch's former net
set tail   [scan_tail_lockup]
set driver [driver_through_buffers [$tail findITerm D]]
if {$driver eq "NULL" || [[$driver getInst] getName] ne "u_slice_7" || [[$driver getMTerm] getName] ne {scan_out[4]}} {
  error "stitch: the tail lockup latch does not take scan_out\[4\] of u_slice_7"
}
set output [$tail findITerm Q]
if {![reaches_port $output {scan_out[40]}]} {
  error "stitch: the tail lockup latch does not drive scan_out\[40\]"
}
set port_side [$output getNet]
$output disconnect
set tail_net [odb::dbNet_create $block ring_chain_top_head]
$output connect $tail_net
spine_place $tail [[$block findInst u_slice_7] findITerm {scan_out[4]}] $spine_y0 $spine_y1

set order [scan_order_u $ring_flops [expr {round(2.16 * $dbu)}]]
set last  [chain_flops $order $tail_net]
set end   [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] scan_out40_buffer]
[$end findITerm A] connect $last
[$end findITerm Y] connect $port_side
place_at_pin $end [$block findBTerm {scan_out[40]}]
puts "stitch: chain 40 through u_slice_0 to u_slice_7 and [llength $order] top flops, 9 lockup latches"
