# ----------------------------------------------------------------------
# clock_root.tcl             Slice clock gates at the centre of the spine
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Each slice's gate is the cell that drives its clk pin
set gates [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {u_slice_([0-7])$} [$inst getName] -> index]} {
    continue
  }
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "clock_root: clk of [$inst getName] is not driven by a clock gate"
  }
  dict set gates $index [$driver getInst]
}
if {[dict size $gates] != 8} {
  error "clock_root: found [dict size $gates] slice clock gates"
}

# The root lies below the channel between slices 1 and 2, where clk enters,
# halfway up the spine
set root_x [expr {([[[$block findInst u_slice_1] getBBox] xMax] \
                 + [[[$block findInst u_slice_2] getBBox] xMin]) / 2}]
set root_y [expr {([[[$block findInst u_slice_4] getBBox] yMax] \
                 + [[[$block findInst u_slice_0] getBBox] yMin]) / 2}]

proc row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]} {
      return $row
    }
  }
  error "clock_root: no row at ($x, $y)"
}

set upper_row [row_at $block $root_x $root_y]
set lower_row [row_at $block $root_x [expr {[[$upper_row getBBox] yMin] - 1}]]

# First free x at or east of x in the row at y, for a cell of the given
# width, clear of the taps and of gates placed before
proc free_x {block x y width height site} {
  set x [expr {($x / $site) * $site}]
  while {1} {
    set clear 1
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box yMin] < $y + $height && $y < [$box yMax] && [$box xMin] < $x + $width && $x < [$box xMax]} {
        set clear 0
        set x [expr {(([$box xMax] + $site - 1) / $site) * $site}]
        break
      }
    }
    if {$clear} {
      return $x
    }
  }
}

# Gates of slices 0 to 3 in the row at the root, those of 4 to 7 in the
# row below, each group in slice order from west to east and centred
set width  [[[dict get $gates 0] getMaster] getWidth]
set height [[[dict get $gates 0] getMaster] getHeight]
set site   [[$upper_row getSite] getWidth]
set step   [expr {$width + 2 * $site}]
dict for {index gate} $gates {
  set row [expr {$index < 4 ? $upper_row : $lower_row}]
  set y   [[$row getBBox] yMin]
  set x   [free_x $block [expr {$root_x + ($index % 4 - 2) * $step}] $y $width $height $site]
  $gate setOrient [$row getOrient]
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
}

puts [format "clock_root: 8 slice clock gates at (%.2f, %.2f) um" \
        [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]

# ======================================================================
# Lockup latches
# ======================================================================

# Stitching and the tree find each slice's ring-chain lockup latch as the
# driver of its scan_in[4], so those nets are kept from repair until the
# tree is built (post_cts.tcl frees them). The timing-driven placement
# buffered them once the slices' data inputs carried a slew limit.
foreach index {0 1 2 3 4 5 6 7} {
  [[[$block findInst u_slice_$index] findITerm {scan_in[4]}] getNet] setDoNotTouch 1
}
