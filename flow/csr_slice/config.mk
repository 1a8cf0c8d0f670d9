# ----------------------------------------------------------------------
# config.mk                  ORFS settings of the slice
# ----------------------------------------------------------------------

export PROJECT_ROOT    ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export SLICE_FLOW       = $(PROJECT_ROOT)/flow/csr_slice
export FLOW_LIB         = $(PROJECT_ROOT)/flow/lib

export DESIGN_NAME      = csr_slice
export DESIGN_NICKNAME  = csr_slice
export PLATFORM         = asap7

# ======================================================================
# Libraries and corners
# ======================================================================

# LVT first: it gives flops, clock gates, ties, taps and fill
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC

SLICE_MACROS            = fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_64x28
export ADDITIONAL_LEFS  = $(foreach macro,$(SLICE_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(SLICE_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# The macros have a typical view only, so both corners read it
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ======================================================================
# Synthesis
# ======================================================================

# The netlist comes from flow/lib/synth.tcl (make synth-slice); the flow
# only loads it and swaps in the scan flops
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/csr_slice/synth/csr_slice.synth.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/csr_slice.flow.sdc
export SLICE_SDC           = $(SDC_FILE)
export POST_SYNTH_TCL      = $(SLICE_FLOW)/scan.tcl

# ======================================================================
# Floorplan
# ======================================================================

export PRE_FLOORPLAN_TCL    = $(SLICE_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(SLICE_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(SLICE_FLOW)/pins.tcl
export TAPCELL_TCL          = $(SLICE_FLOW)/taps.tcl
export PDN_TCL              = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL         = $(SLICE_FLOW)/pdn_row_ends.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2

# Signals route on M2 to M5 (M1 stays inside the cells), M6 is supply
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# ======================================================================
# Placement
# ======================================================================

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(SLICE_FLOW)/stitch.tcl
export POST_RESIZE_TCL        = $(SLICE_FLOW)/resize.tcl
export POST_DETAIL_PLACE_TCL  = $(SLICE_FLOW)/place_report.tcl

# ======================================================================
# Clock tree
# ======================================================================

# cts.tcl builds the clk tree; the stock builder then builds only the
# ring_clk tree. Timing repair waits until the constraints are read
# again on the tree. The hold margin (ps) covers the few ps that flat
# timing loses at the top.
export PRE_CTS_TCL            = $(SLICE_FLOW)/cts.tcl
export CTS_ARGS               = -sink_clustering_enable -buf_list BUFx12_ASAP7_75t_L -clk_nets ring_clk
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SLICE_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# ======================================================================
# Routing
# ======================================================================

export PRE_GLOBAL_ROUTE_TCL   = $(SLICE_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(SLICE_FLOW)/groute_report.tcl

# ======================================================================
# Final database and GDS
# ======================================================================

# The kit ships no GDS for the fake macros, so the merge must let them
# stay empty cells
export POST_FINAL_REPORT_TCL  = $(SLICE_FLOW)/final_report.tcl
export GDS_ALLOW_EMPTY        = fake.*
