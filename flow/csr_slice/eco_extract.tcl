# ----------------------------------------------------------------------
# eco_extract.tcl            Parasitics of a routed slice for an ECO
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/report.tcl

load_design $::env(ECO_INPUT) 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# extract_parasitics drops the router's patches from the database, so
# it runs in a session of its own that writes no database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/$::env(ECO_NAME).spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/$::env(ECO_NAME).spef
}
stage_report $::env(REPORTS_DIR)/$::env(ECO_NAME)_input.rpt "$::env(ECO_INPUT), extracted parasitics" {clk ring_clk}
