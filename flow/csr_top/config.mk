# ----------------------------------------------------------------------
# config.mk                  ORFS settings of the top
# ----------------------------------------------------------------------

TOP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
TOP_FLOW := $(TOP_ROOT)/flow/csr_top

export DESIGN_NAME     = csr_top
export DESIGN_NICKNAME = csr_top
export PLATFORM        = asap7
export NUM_CORES       = 4

# ======================================================================
# Netlist and constraints
# ======================================================================

export SYNTH_NETLIST_FILES = $(TOP_ROOT)/build/csr_top/synth/csr_top.synth.v
export SDC_FILE            = $(TOP_ROOT)/constraints/csr_top.func.sdc
export TOP_SDC             = $(SDC_FILE)
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC
export POST_SYNTH_TCL      = $(TOP_FLOW)/scan.tcl

# ======================================================================
# Slice views and corners
# ======================================================================

TOP_SLICE_VIEWS ?= $(TOP_ROOT)/build/csr_slice/views

export ADDITIONAL_LEFS = $(TOP_SLICE_VIEWS)/csr_slice.lef
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TOP_SLICE_VIEWS)/csr_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TOP_SLICE_VIEWS)/csr_slice_fast.lib

# ======================================================================
# Floorplan
# ======================================================================

export TOP_SPINE_HEIGHT = 80.19
export TOP_CHANNEL      = 8.64
export TOP_WEST_SPACE   = 17.28
export TOP_EAST_SPACE   = 4.32
export TOP_MARGIN       = 2.16
export TOP_ROW_HALO     = 2.16

export PRE_FLOORPLAN_TCL   = $(TOP_FLOW)/outline.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ======================================================================
# Power grid
# ======================================================================

export TOP_BUMP_PITCH = 50
export TOP_BUMP_PAD   = 16

# ======================================================================
# Placement
# ======================================================================

export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/clock_root.tcl
export POST_GLOBAL_PLACE_TCL        = $(TOP_FLOW)/stitch.tcl
export PRE_IO_PLACEMENT_TCL         = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H                  = M4 M6
export IO_PLACER_V                  = M5 M7
export PLACE_DENSITY                = 0.55
export PRE_RESIZE_TCL               = $(TOP_FLOW)/resize.tcl
export POST_RESIZE_TCL              = $(TOP_FLOW)/repair.tcl
export POST_DETAIL_PLACE_TCL        = $(TOP_FLOW)/report.tcl

# Slew is repaired to 80% of each limit (percent below), since routing
# lengthens nets past their estimates. The slices' data inputs allow
# 200 ps in their views.
export SLEW_MARGIN                  = 20

# ======================================================================
# Clock tree
# ======================================================================

# cts.tcl builds the root, the slice trunks and the trees of clk and
# ring_clk. The stock builder, which the flow always calls, is limited
# to ring_clk and finds that net already built (CTS-0041). Timing repair
# waits until the constraints are read again on the tree.
export PRE_CTS_TCL            = $(TOP_FLOW)/cts.tcl
export CTS_ARGS               = -sink_clustering_enable -buf_list BUFx12_ASAP7_75t_L -distance_between_buffers 60 -clk_nets ring_clk
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
# Hold is repaired after the tree and at global route with 10 ps of
# margin. Sign-off then found scan inputs short by up to 3.2 ps (fourth
# layout) and 6.3 ps (a rebuild). A margin of 20 ps found 14,284
# endpoints under it after the tree, against 4,039 at 10 ps, took 6,328
# hold buffers against 902 and still left -34.5 ps at the fast corner
# (trial on the fourth layout's slice views), so it was not kept.
export HOLD_SLACK_MARGIN      = 10
export TOP_SLICE_VIEWS

# ======================================================================
# Routing
# ======================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/groute_report.tcl

# ======================================================================
# Final database and GDS
# ======================================================================

# The slice's GDS, from the final folder beside its views, is merged in;
# the macros inside it stay empty cells, since the kit ships no GDS for
# them
export ADDITIONAL_GDS        = $(TOP_SLICE_VIEWS)/../final/csr_slice.gds
export GDS_ALLOW_EMPTY       = fake.*
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW)/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
