# ----------------------------------------------------------------------
# flat_timing.tcl            Flat timing of one corner and mode
# ----------------------------------------------------------------------
# sta -exit -threads N scripts/flat_timing.tcl, started by flat_timing.py
# with the FLAT_* settings below. Exit status: 0 pass, 1 fail, 2 cannot run

set skew_limit      100
set insertion_limit 600
set slice_count     8
set macros          {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_64x28}

proc cannot_run {message} {
  puts "flat_timing: cannot run: $message"
  exit 2
}

# ======================================================================
# Settings and inputs
# ======================================================================

foreach name {FLAT_CORNER FLAT_MODE FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_TOP_NETLIST FLAT_TOP_SPEF
              FLAT_SDC FLAT_TABLE FLAT_TSV FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}

# Corner and mode
set corner      $::env(FLAT_CORNER)
set mode        $::env(FLAT_MODE)
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
if {![dict exists {slow SS fast FF typical TT} $corner]} {
  cannot_run "unknown corner $corner"
}
set process [dict get {slow SS fast FF typical TT} $corner]

# Input files
foreach name {FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_TOP_NETLIST FLAT_SDC} {
  if {![file isfile $::env($name)]} {
    cannot_run "$::env($name) is missing"
  }
}

# The placed top of a development run has no extraction
set top_spef $::env(FLAT_TOP_SPEF)
if {![file isfile $top_spef]} {
  if {!$development} {
    cannot_run "$top_spef is missing"
  }
  puts "flat_timing: NOT SIGN-OFF: no top SPEF ($top_spef), top nets without parasitics"
  set top_spef ""
}

# ======================================================================
# Libraries and netlists
# ======================================================================

# The kit's SIMPLE libraries warn on every timing group of an output pin
suppress_msg 1212

source [file join [file dirname [info script]] .. flow lib libs.tcl]
foreach lib [asap7_libs $::env(FLOW_HOME) $process {LVT RVT SLVT}] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}

# Both netlists, linked flat
if {[catch {
  read_verilog $::env(FLAT_SLICE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
} message]} {
  cannot_run "netlist not read: $message"
}
if {[catch {link_design -no_black_boxes csr_top} message] || !$message} {
  cannot_run "csr_top not linked: $message"
}

# Slice instances
for {set index 0} {$index < $slice_count} {incr index} {
  set slice [get_cells -quiet u_slice_$index]
  if {[llength $slice] != 1 || ![get_property $slice is_hierarchical]} {
    cannot_run "u_slice_$index is not an instance of the slice netlist"
  }
}

# ======================================================================
# Parasitics
# ======================================================================

# Output of a command as text. with_output_to_variable is not used
# because it drops the command's errors.
proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    return -code error $message
  }
  return $text
}

# Any warning of the reader (a net or pin not found) means the SPEF and
# the netlist differ
proc read_parasitics {file args} {
  if {[catch {capture {read_spef {*}$args $file}} text]} {
    cannot_run "$file not read: $text"
  }
  if {[regexp -line {^(Warning|Error).*$} $text line]} {
    cannot_run "$file does not match the netlist: $line"
  }
}

# Top SPEF, then the slice SPEF at each instance
if {$top_spef ne ""} {
  read_parasitics $top_spef
}
for {set index 0} {$index < $slice_count} {incr index} {
  read_parasitics $::env(FLAT_SLICE_SPEF) -path u_slice_$index
}

# Drivers without parasitics. A driver that reaches no load (an unused
# input port, a clock-tree dummy load) has no wire to annotate.
set text [capture {report_parasitic_annotation -report_unannotated}]
set section ""
set counts {}
set faults {}
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set counts $section $count
  } elseif {[regexp {^  (\S+)$} $line] && $section eq "partially unannotated"} {
    continue
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      cannot_run "unparsed annotation report line: $line"
    }
    set loads [llength [get_fanout -from $pin -pin_levels 1 -flat]]
    if {$section eq "partially unannotated" || $loads > 1} {
      lappend faults "$name ($section)"
    }
  } elseif {[string trim $line] ne ""} {
    cannot_run "unparsed annotation report line: $line"
  }
}
if {[dict size $counts] != 2} {
  cannot_run "report_parasitic_annotation gave no counts"
}
if {[llength $faults] && !$development} {
  cannot_run "[llength $faults] drivers without parasitics, first [lrange $faults 0 9]"
}
puts "flat_timing: parasitics: [dict get $counts unannotated] drivers without a wire, [llength $faults] faults"

# ======================================================================
# Constraints
# ======================================================================

set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  cannot_run "$::env(FLAT_SDC) not read: $message"
}

# Propagated clk
set clock [get_clocks -quiet clk]
if {[llength $clock] != 1 || ![get_property $clock is_propagated]} {
  cannot_run "clk is missing or not propagated after $::env(FLAT_SDC)"
}

# In shift, OpenSTA disables the rising CLK to GCLK arc of the kit's
# clock gates once their SE pin is a constant 1, and every gated register
# loses its clock edge. scan_en is therefore held high at the SE pins of
# the registers instead of at the port. The gates pass both clock edges
# either way, and their enable checks come back into the shift analysis.
if {$mode eq "shift"} {
  set scan_enables [get_pins -quiet -of_objects [all_registers -cells] -filter "lib_pin_name == SE"]
  if {![llength $scan_enables]} {
    cannot_run "no scan enable pin on the registers"
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
  puts "flat_timing: scan_en held at [llength $scan_enables] register SE pins"
}

# The SRAM views are typical only. The top's SDC leaves them at the
# common derate, so they take the slice's 10% here.
foreach macro $macros {
  set cells [get_lib_cells -quiet */$macro]
  if {![llength $cells]} {
    cannot_run "no library cell $macro"
  }
  set_timing_derate -early 0.90 -cell_delay $cells
  set_timing_derate -late  1.10 -cell_delay $cells
}

# ======================================================================
# Slack
# ======================================================================

# Worst setup (max) and hold (min) path as {slack_ps startpoint endpoint};
# a side without a constrained path is left out
proc worst_paths {args} {
  set worst {}
  foreach end [find_timing_paths -path_delay min_max -group_path_count 1 -sort_by_slack {*}$args] {
    set side [$end min_max]
    set slack [expr {1e12 * [$end slack]}]
    if {![dict exists $worst $side] || $slack < [lindex [dict get $worst $side] 0]} {
      set start [get_full_name [[[$end path] start_path] pin]]
      dict set worst $side [list $slack $start [get_full_name [$end pin]]]
    }
  }
  return $worst
}

set overall [worst_paths]

# Paths across the slice boundary
set top_registers {}
set slice_registers {}
foreach register [all_registers -cells] {
  if {[string match u_slice_* [get_full_name $register]]} {
    lappend slice_registers $register
  } else {
    lappend top_registers $register
  }
}
if {![llength $top_registers] || ![llength $slice_registers]} {
  cannot_run "no register in the top or in the slices"
}
set into_slice [worst_paths -from $top_registers -to $slice_registers]
set from_slice [worst_paths -from $slice_registers -to $top_registers]

# ======================================================================
# Clock latency
# ======================================================================

# Clock pin edge that clocks the register, from its clock-to-output arc,
# by cell and pin
proc active_edge {pin} {
  set key [[[$pin instance] cell] name]/[get_property $pin lib_pin_name]
  if {[info exists ::active_edges($key)]} {
    return $::active_edges($key)
  }
  set found {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      lappend found [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    cannot_run "$key has no single clock edge to its outputs ($found)"
  }
  set ::active_edges($key) $found
  return $found
}

# Early and late latency in ps from the clk port to a register clock pin.
# A path starts at the port with the clock edge time, so the difference
# of the two arrivals is the latency.
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $pin]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set source [$path start_path]
      if {[get_full_name [$source pin]] ne "clk" || ![sta::Pin_is_top_level_port [$source pin]]} {
        continue
      }
      set time [expr {1e12 * ([$path arrival] - [$source arrival])}]
      if {![dict exists $times $side]} {
        dict set times $side $time
      } else {
        dict set times $side [tcl::mathfunc::$side [dict get $times $side] $time]
      }
    }
    $paths finish
  }
  if {[dict size $times] != 2} {
    cannot_run "no clock path from clk to [get_full_name $pin]"
  }
  return [list [dict get $times min] [dict get $times max]]
}

# Extremes by group (all, top, slice) as {value pin}
proc keep {name side value pin} {
  upvar 1 extremes extremes
  if {[dict exists $extremes $name]} {
    set current [lindex [dict get $extremes $name] 0]
    if {($side eq "min" && $value >= $current) || ($side eq "max" && $value <= $current)} {
      return
    }
  }
  dict set extremes $name [list $value $pin]
}

# Latency of every register on clk
set extremes {}
set top_count 0
set slice_counts [lrepeat $slice_count 0]
foreach pin [all_registers -clock $clock -clock_pins] {
  set name [get_full_name $pin]
  if {[regexp {^u_slice_(\d+)/} $name -> index] && $index < $slice_count} {
    set group slice
    lset slice_counts $index [expr {[lindex $slice_counts $index] + 1}]
  } else {
    set group top
    incr top_count
  }
  lassign [latency $pin] early late
  foreach scope [list all $group] {
    keep $scope,early_min min $early $name
    keep $scope,late_min  min $late  $name
    keep $scope,late_max  max $late  $name
  }
}

# OpenSTA's own figures of the same tree, for the log
report_clock_latency -clocks $clock -digits 1

# Registers that no clock reaches
set clocked [llength [all_registers -clock [all_clocks] -clock_pins]]
set unclocked [expr {[llength [all_registers -clock_pins]] - $clocked}]

# ======================================================================
# Table
# ======================================================================

set rows {}
set failed 0

# One figure: name, value, unit, limit, sense (max, min, info, or fail
# to fail it outright) and where. A figure without a value fails.
proc row {figure value unit limit sense where} {
  upvar 1 rows rows failed failed
  if {$sense eq "info"} {
    set result info
  } elseif {$sense ne "fail" && $value ne "" && (($sense eq "max" && $value <= $limit) || ($sense eq "min" && $value >= $limit))} {
    set result pass
  } else {
    set result fail
    set failed 1
  }
  set bound [expr {$sense in {max min} ? "[dict get {max <= min >=} $sense] $limit" : ""}]
  lappend rows [list $figure $value $unit $limit $bound $result $where]
}

# Every slice carries the same registers on clk
row "registers on clk, top" $top_count count 1 min ""
if {[llength [lsort -unique $slice_counts]] == 1} {
  row "registers on clk, each slice" [lindex $slice_counts 0] count 1 min ""
} else {
  row "registers on clk, each slice" [tcl::mathfunc::min {*}$slice_counts] count 1 fail "unequal: $slice_counts"
}
row "registers without a clock" $unclocked count 0 max ""

# Missing extremes (no register on clk) leave the figures empty
foreach name {all,early_min all,late_min all,late_max slice,late_max top,late_max} {
  if {![dict exists $extremes $name]} {
    dict set extremes $name {"" ""}
  }
}
lassign [dict get $extremes all,late_max] late_max late_pin
lassign [dict get $extremes all,early_min] early_min early_pin
lassign [dict get $extremes all,late_min] late_min late_min_pin
# Skew is the spread of clock arrival at the corner, the latest late
# latency less the earliest. The on-chip variation of the branches that
# two registers do not share is a timing margin, which the slack rows
# carry. The spread as report_clock_latency counts it, the latest late
# latency less the earliest early one, is given beside it.
if {$late_max ne ""} {
  row "skew, all registers" [expr {$late_max - $late_min}] ps $skew_limit max "$late_min_pin to $late_pin"
  row "skew with on-chip variation" [expr {$late_max - $early_min}] ps "" info "$early_pin to $late_pin"
} else {
  row "skew, all registers" "" ps $skew_limit max "no register on clk"
}
lassign [dict get $extremes slice,late_max] value pin
row "insertion, slice registers" $value ps $insertion_limit max $pin
lassign [dict get $extremes top,late_max] value pin
row "insertion, top registers" $value ps "" info $pin

# Slack
foreach {label paths} [list "top to slice" $into_slice "slice to top" $from_slice "worst overall" $overall] {
  foreach {check side} {setup max hold min} {
    if {[dict exists $paths $side]} {
      lassign [dict get $paths $side] slack start end
      row "$check, $label" $slack ps 0 min "$start to $end"
    } else {
      row "$check, $label" "" ps 0 min "no constrained path"
    }
  }
}

# ======================================================================
# Output
# ======================================================================

set title "Corner $corner ($process), mode $mode"
if {$development} {
  append title ", NOT SIGN-OFF (development inputs)"
}

# Table and figures
set table [open $::env(FLAT_TABLE) w]
set tsv [open $::env(FLAT_TSV) w]
puts $table $title
puts $table [format "  %-30s %10s %10s  %-6s  %s" figure value limit result where]
foreach row $rows {
  lassign $row figure value unit limit bound result where
  if {$unit eq "ps" && $value ne ""} {
    set shown [format %.1f $value]
    set value [format %.2f $value]
  } else {
    set shown $value
  }
  puts $table [string trimright [format "  %-30s %10s %10s  %-6s  %s" $figure $shown $bound $result $where]]
  puts $tsv [join [list $corner $mode $figure $value $unit $limit $result $where] \t]
}
set verdict [expr {$failed ? "fail" : "pass"}]
puts $tsv [join [list $corner $mode verdict "" "" "" $verdict ""] \t]
close $tsv
close $table

puts [format "flat_timing: %s %s %s after %.0f s" $corner $mode $verdict [elapsed_run_time]]
exit [expr {$failed ? 1 : 0}]
