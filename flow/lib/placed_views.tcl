# ----------------------------------------------------------------------
# placed_views.tcl           Abstract views of a placed block
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] libs.tcl]
source [file join [file dirname [info script]] liberty.tcl]

foreach name {VIEW_ODB VIEW_SDC VIEW_CORNER VIEW_VT VIEW_LIB VIEW_INPUT_SLEW FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views.tcl: $name is not set"
  }
}

# One corner a session: with several corners loaded, every view would
# get the slow clock-to-output
read_db $::env(VIEW_ODB)
foreach lib [asap7_libs $::env(FLOW_HOME) $::env(VIEW_CORNER) $::env(VIEW_VT)] {
  read_liberty $lib
}
if {[info exists ::env(VIEW_MACRO_LIBS)]} {
  foreach lib $::env(VIEW_MACRO_LIBS) {
    read_liberty $lib
  }
}

# No driver on the clock ports (see the SDC)
set ::timing_view 1
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# The model would carry the source latency in every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] $::env(VIEW_LIB)
liberty_input_slew $::env(VIEW_LIB) $::env(VIEW_INPUT_SLEW)

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
