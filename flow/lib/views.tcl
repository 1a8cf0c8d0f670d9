# ----------------------------------------------------------------------
# views.tcl                  Hand-off views of a routed block
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] libs.tcl]
source [file join [file dirname [info script]] liberty.tcl]

foreach name {VIEW_ODB VIEW_SDC VIEW_CORNER VIEW_VT VIEW_NAME VIEW_DIR VIEW_RCX VIEW_INPUT_SLEW FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views.tcl: $name is not set"
  }
}
set name $::env(VIEW_NAME)
set dir  $::env(VIEW_DIR)

read_db $::env(VIEW_ODB)
set design [[ord::get_db_block] getName]
foreach lib [asap7_libs $::env(FLOW_HOME) $::env(VIEW_CORNER) $::env(VIEW_VT)] {
  read_liberty $lib
}
if {[info exists ::env(VIEW_MACRO_LIBS)]} {
  foreach lib $::env(VIEW_MACRO_LIBS) {
    read_liberty $lib
  }
}

# ======================================================================
# Netlist and constraints
# ======================================================================

# The constraints as the functional mode reads them on the built tree,
# with each port delay resolved against its reference register. The
# SDC's loads count only once the parasitics are read again after it.
if {$name eq "handoff"} {
  read_spef $dir/${design}_slow.spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  read_spef $dir/${design}_slow.spef

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $dir/$design.v
  write_sdc -no_timestamp $dir/$design.sdc
  exit
}

# ======================================================================
# Parasitics and timing model of one corner
# ======================================================================

extract_parasitics -ext_model_file $::env(VIEW_RCX)
write_spef $dir/${design}_$name.spef
read_spef $dir/${design}_$name.spef

# No driver on the clock ports (see the SDC): write_timing_model would
# count it into every arc
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $dir/${design}_$name.spef

# Insertion delay from the clock pins, with no driver ahead of them
report_clock_latency -digits 1

# The model would carry the source latency in every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$name $dir/${design}_$name.lib

liberty_input_slew $dir/${design}_$name.lib $::env(VIEW_INPUT_SLEW)

if {$name eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef
}
