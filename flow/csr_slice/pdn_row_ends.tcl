# ----------------------------------------------------------------------
# pdn_row_ends.tcl           Supply straps at the rows' ends
# ----------------------------------------------------------------------

# The core grid's M5 straps stop at the macro halos, and the rows stop
# there too, so a row end beside a macro may lie up to 5.4 um from the
# last strap and is fed from one side only. The slice's worst drop sat
# at such an end, 4.6 um from its strap, beside combining-buffer data
# bank 1 (1.259% on VDD against 0.5%). Every row end inside the core
# whose rows have no strap within 1 um gets a VDD and a VSS strap on M5
# over the rows themselves, with the via stacks of the core grid down
# to each M2 rail of its net and up to each M6 strap.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ======================================================================
# Grid as laid by pdngen
# ======================================================================

# Centres of the M5 straps of both nets, the M2 rails and the M6 straps
# of each net
set straps {}
foreach name {VDD VSS} {
  set rails($name) {}
  set upper($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$layer eq "M5"} {
        lappend straps [list $x [$box yMin] [$box yMax]]
      } elseif {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails($name) [list $y [$box xMin] [$box xMax]]
      } elseif {$layer eq "M6"} {
        lappend upper($name) [list $y [$box xMin] [$box xMax]]
      }
    }
  }
}

# Via stacks of the core grid: M2 rail to M5 strap with its M3 pad, and
# M5 strap to M6 strap
set stack {}
foreach name {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58} {
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    error "pdn_row_ends.tcl: the core grid has no via $name"
  }
  lappend stack $via
}
set upper_via [$block findVia VIA56_8_2_66_58]
if {$upper_via eq "NULL"} {
  error "pdn_row_ends.tcl: the core grid has no via VIA56_8_2_66_58"
}
set m3 [$tech findLayer M3]
set m5 [$tech findLayer M5]

# ======================================================================
# Row ends
# ======================================================================

# Row ends inside the core, by x and side, each with the rows' y span
set ends [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > [$core xMin]} {
    dict lappend ends [list [$box xMin] west] [list [$box yMin] [$box yMax]]
  }
  if {[$box xMax] < [$core xMax]} {
    dict lappend ends [list [$box xMax] east] [list [$box yMin] [$box yMax]]
  }
}

# ======================================================================
# Straps
# ======================================================================

# The VDD strap lies 0.35 um inside the row end and the VSS strap
# 0.192 um further in, the spacing of the core grid's pairs
set inset     [expr {round(0.35 * $dbu)}]
set pair      [expr {round(0.192 * $dbu)}]
set half      [expr {round(0.06 * $dbu)}]
set reach     [expr {round(1.0 * $dbu)}]
set outside   [expr {round(0.3 * $dbu)}]
set pad_x     [expr {round(0.045 * $dbu)}]
set pad_y     [expr {round(0.017 * $dbu)}]
set count     0
dict for {key spans} $ends {
  lassign $key x side
  set inward [expr {$side eq "east" ? -1 : 1}]
  set centres [list VDD [expr {$x + $inward * $inset}] VSS [expr {$x + $inward * ($inset + $pair)}]]

  # Runs of rows that touch
  set runs {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1
    if {[llength $runs] && [lindex $runs end 1] >= $y0} {
      lset runs end 1 $y1
    } else {
      lappend runs [list $y0 $y1]
    }
  }

  foreach run $runs {
    lassign $run y0 y1
    set served 0
    foreach strap $straps {
      lassign $strap strap_x strap_y0 strap_y1
      set depth [expr {$inward * ($strap_x - $x)}]
      if {$depth > -$outside && $depth < $reach && $strap_y0 < $y1 && $strap_y1 > $y0} {
        set served 1
        break
      }
    }
    if {$served} {
      continue
    }

    foreach {name centre} $centres {
      set swire [odb::dbSWire_create [$block findNet $name] ROUTED]
      odb::dbSBox_create $swire $m5 [expr {$centre - $half}] $y0 [expr {$centre + $half}] $y1 STRIPE
      foreach rail $rails($name) {
        lassign $rail rail_y rail_x0 rail_x1
        if {$rail_y < $y0 || $rail_y > $y1 || $rail_x0 > $centre || $rail_x1 < $centre} {
          continue
        }
        odb::dbSBox_create $swire $m3 [expr {$centre - $pad_x}] [expr {$rail_y - $pad_y}] \
          [expr {$centre + $pad_x}] [expr {$rail_y + $pad_y}] STRIPE
        foreach via $stack {
          odb::dbSBox_create $swire $via $centre $rail_y STRIPE
        }
      }
      foreach strap $upper($name) {
        lassign $strap strap_y strap_x0 strap_x1
        if {$strap_y < $y0 || $strap_y > $y1 || $strap_x0 > $centre || $strap_x1 < $centre} {
          continue
        }
        odb::dbSBox_create $swire $upper_via $centre $strap_y STRIPE
      }
      incr count
    }
  }
}
puts "pdn_row_ends: $count straps at row ends"
