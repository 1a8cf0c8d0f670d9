# ----------------------------------------------------------------------
# scan.tcl                   Scan flop swap in OpenDB
# ----------------------------------------------------------------------

# Replace every DFFHQN flop by the SDFH flop of the same drive and
# threshold voltage, keeping its name, and tie the test enables of the
# clock gates to the scan enable port. Chains are stitched after global
# placement, so until then every SE pin is on the scan enable and every
# SI pin is fed from its own flop's QN, which is a legal, driven state
# that the stitcher replaces.
proc scan_swap {scan_enable_port} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set port [$block findBTerm $scan_enable_port]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_swap: no net on port $scan_enable_port"
  }
  set scan_enable [$port getNet]

  set swapped 0
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      lappend flops [list $inst $drive $vt]
    }
  }

  foreach entry $flops {
    lassign $entry inst drive vt
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "scan_swap: SDFHx${drive}_ASAP7_75t_$vt is not loaded"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $master $name]
    foreach pin {CLK D QN} {
      set net [dict get $nets $pin]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable

    # A flop whose QN is unused gets a net of its own for the loop
    set loop [dict get $nets QN]
    if {$loop eq "NULL"} {
      set loop [odb::dbNet_create $block ${name}_qn]
      [$scan findITerm QN] connect $loop
    }
    [$scan findITerm SI] connect $loop
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus $status
    incr swapped
  }

  # Clock gate test enables, tied low by synthesis
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne $scan_enable} {
      $pin disconnect
      $pin connect $scan_enable
      incr gates
    }
  }

  # Tie cells left without a load
  set ties 0
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
    }
    if {$loads == 0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr ties
    }
  }

  puts "scan_swap: $swapped flops swapped, $gates clock gates on $scan_enable_port, $ties tie cells removed"
  return $swapped
}

# ======================================================================
# Chain stitching
# ======================================================================

# Clock port that reaches a flop's CLK pin through clock gates and
# single-input cells, or an empty string
proc scan_clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set iterm [$driver findITerm CLK]
      continue
    }
    set inputs {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# Order flops {inst x y} as a U: north through the west half and south
# through the east half, in bands of band_height (database units) that
# are swept east and west in turn, so both ends lie at the south edge
proc scan_order_u {flops band_height} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set order {}
  foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {1 -1} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set band [expr {$y / $band_height}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list [expr {$direction * $band}] $along $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# Buffer that a port drives, placed at the port's pin, with its output
# on a new net that takes over the port's loads. Returns the new net.
proc port_input_buffer {port_name master_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set master [[ord::get_db] findMaster $master_name]
  set base [string map {[ _ ] {}} $port_name]
  set buffer [odb::dbInst_create $block $master ${base}_buffer]
  set output [odb::dbNet_create $block ${base}_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  place_at_pin $buffer $bterm
  return $output
}

# Buffer that drives an output port from a given net, placed at the pin;
# the port's former driver (the tie cell of the RTL) is removed
proc port_output_buffer {port_name master_name source} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set master [[ord::get_db] findMaster $master_name]
  set base [string map {[ _ ] {}} $port_name]
  set buffer [odb::dbInst_create $block $master ${base}_buffer]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  place_at_pin $buffer $bterm
}

# Place an instance at a port's pin, inside the core; detailed
# placement legalizes it later
proc place_at_pin {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc scan_matches {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Stitch every SDFH flop into the chains of its clock. chains is a list
# of {clock_port {chain indices}}; a clock's flops are cut west to east
# into stripes of equal count, one a chain, each ordered as a U. No
# chain ends on a flop that matches a pattern of no_end (a
# synchronizer's first stage), and each chain's ports get a buffer.
proc scan_stitch {chains no_end buffer_master {band_um 2.16}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band_height [expr {round($band_um * $dbu)}]

  set domains {}
  foreach entry $chains {
    dict set domains [lindex $entry 0] {}
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [scan_clock_port $inst]
    if {![dict exists $domains $clock]} {
      error "scan_stitch: [$inst getName] is clocked from '$clock', which has no chain"
    }
    set box [$inst getBBox]
    dict lappend domains $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                            [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  foreach entry $chains {
    lassign $entry clock indices
    set flops [lsort -integer -index 1 [dict get $domains $clock]]
    set count [llength $indices]
    set total [llength $flops]
    if {$total < 2 * $count} {
      error "scan_stitch: $total flops on $clock for $count chains"
    }

    for {set stripe 0} {$stripe < $count} {incr stripe} {
      set index [lindex $indices $stripe]
      set first [expr {$stripe * $total / $count}]
      set last [expr {($stripe + 1) * $total / $count - 1}]
      set order [scan_order_u [lrange $flops $first $last] $band_height]

      set position [llength $order]
      while {[incr position -1] > 0 && [scan_matches [lindex $order $position] $no_end]} {}
      set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]

      set source [port_input_buffer scan_in\[$index\] $buffer_master]
      set wire 0
      set previous {}
      foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $source
        set source [[$inst findITerm QN] getNet]
        lassign [$inst getLocation] x y
        if {[llength $previous]} {
          set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y]
      }
      port_output_buffer scan_out\[$index\] $buffer_master $source

      puts [format "scan_stitch: chain %d on %s, %d flops from %s to %s, %.0f um between flops" \
        $index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName] \
        [expr {$wire / double($dbu)}]]
    }
  }
}

# The lockup latch in front of a hardened block's ring chain input
# (scan_in[4]), which the RTL puts there
proc scan_lockup {block_inst_name} {
  set block [ord::get_db_block]
  set pin [[$block findInst $block_inst_name] findITerm {scan_in[4]}]
  set net [$pin getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match DLL* [[[$driver getInst] getMaster] getName]]} {
    error "scan_lockup: scan_in\[4\] of $block_inst_name is not driven by a lockup latch"
  }
  return [$driver getInst]
}

# The lockup latch behind the last hardened block's ring chain output,
# found by its RTL name since stitching rewires both of its ends
proc scan_tail_lockup {} {
  set latches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DLL* [[$inst getMaster] getName]] && [string match *u_ring_tail_lockup* [$inst getName]]} {
      lappend latches $inst
    }
  }
  if {[llength $latches] != 1} {
    error "scan_tail_lockup: [llength $latches] latches named u_ring_tail_lockup"
  }
  return [lindex $latches 0]
}
