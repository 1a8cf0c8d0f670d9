# ----------------------------------------------------------------------
# rules.mk                   Build of the top level
# ----------------------------------------------------------------------

TOP          := build/csr_top
TOP_ORFS     := $(TOP)/orfs
TOP_RESULT   := $(TOP_ORFS)/results/asap7/csr_top/base
TOP_REPORTS  := $(TOP_ORFS)/reports/asap7/csr_top/base
TOP_CONFIG   := flow/csr_top/config.mk
TOP_CORES    := 8
TOP_NETLIST  := $(TOP)/synth/csr_top.synth.v
TOP_SDC      := constraints/csr_top.func.sdc constraints/csr_top.shift.sdc
TOP_SLICE_GDS  = $(TOP_VIEWS)/../final/csr_slice.gds

# Hook scripts by the stage that sources them
TOP_FLOORPLAN_HOOKS := $(addprefix flow/csr_top/,scan.tcl outline.tcl floorplan.tcl pdn.tcl) flow/lib/scan.tcl
TOP_PLACE_HOOKS     := $(addprefix flow/csr_top/,clock_root.tcl stitch.tcl pins.tcl resize.tcl repair.tcl report.tcl) \
                       flow/lib/scan.tcl flow/lib/pins.tcl
TOP_CTS_HOOKS       := $(addprefix flow/csr_top/,cts.tcl post_cts.tcl) flow/lib/clock.tcl flow/lib/scan.tcl flow/lib/report.tcl
TOP_GROUTE_HOOKS    := $(addprefix flow/csr_top/,global_route.tcl groute_report.tcl) flow/lib/report.tcl
TOP_FINAL_HOOKS     := $(addprefix flow/csr_top/,final_layers.tcl final_report.tcl) flow/lib/report.tcl

TOP_FLOORPLAN := $(TOP)/csr_top.floorplan.odb
TOP_PLACED    := $(TOP)/csr_top.place.odb
TOP_CTS       := $(TOP)/csr_top.cts.odb
TOP_GROUTED   := $(TOP)/csr_top.groute.odb
TOP_ROUTED    := $(TOP)/csr_top.route.odb
TOP_FINAL     := $(TOP)/final
TOP_VIEWS_OUT := $(TOP)/views
TOP_LOG       := $(TOP_ORFS)/logs/asap7/csr_top/base
TOP_PICTURE   := runs/csr_top_place.png

# The slice enters as a black box from its views. Other views may stand in
# for the slice's own (make place-top TOP_VIEWS=folder); the slice is then
# not rebuilt.
TOP_VIEWS       ?= $(SLICE_VIEWS)
TOP_SLICE_STAGE := $(if $(filter $(SLICE_VIEWS),$(TOP_VIEWS)),abstract-slice)
TOP_SLICE_FILES := $(addprefix $(TOP_VIEWS)/,csr_slice.lef csr_slice_slow.lib csr_slice_fast.lib slow.log)

# The RTL that the top needs short of the slice, in compile order
ifndef TOP_FILES
TOP_FILES := $(shell $(PYTHON) flow/csr_top/rtl_files.py designs/csr_top.json csr_slice)
endif

.PHONY: synth-top floorplan-top place-top cts-top groute-top route-top trim-top eco-top swap-top final-top views-top signoff-top
.PHONY: picture-top picture-final-top congestion-top bumps-top early-top
.PHONY: do-synth-top do-floorplan-top do-place-top do-cts-top do-groute-top do-route-top do-trim-top do-eco-top do-swap-top
.PHONY: do-final-top do-views-top

# ======================================================================
# Synthesis
# ======================================================================

TOP_SYNTH_INPUTS = designs/csr_top.json $(TOP_FILES) flow/lib/synth.tcl flow/csr_top/rtl_files.py $(TOP_VIEWS)/csr_slice_slow.lib
TOP_SYNTH_WORDS  = $(SYNTH_VT) 1000 $(TOOL_WORDS)

synth-top: $(TOP_SLICE_STAGE)
	@$(call run_stage,$(TOP)/stamps/synth,$(TOP_SYNTH_INPUTS),$(TOP_SYNTH_WORDS),do-synth-top,$(TOP_NETLIST))

do-synth-top:
	@test -n "$(TOP_FILES)" || { echo "synth-top: no RTL files from designs/csr_top.json"; exit 1; }
	$(call synthesize,csr_top,$(TOP_FILES),$(TOP_NETLIST),$(TOP)/synth/reports,$(TOP_VIEWS)/csr_slice_slow.lib,1000,SYNTH_KEEP_ARRAYS=1)
	@grep -m1 -E "^ +[0-9]+ +[0-9.eE+-]+ +cells$$" $(TOP)/synth/reports/stat.txt

# ======================================================================
# Floorplan: outline, scan swap, slices, spine, taps, grid
# ======================================================================

TOP_FLOORPLAN_INPUTS = $(TOP_NETLIST) $(TOP_CONFIG) $(TOP_FLOORPLAN_HOOKS) $(TOP_SDC) $(TOP_SLICE_FILES)
TOP_ORFS_WORDS       = $(DONT_USE_CELLS) $(TOP_CORES) $(TOOL_WORDS)
TOP_ORFS_RUN         = $(call orfs,$(TOP_CONFIG),$(TOP_ORFS),$(TOP_CORES)) TOP_SLICE_VIEWS=$(abspath $(TOP_VIEWS))

floorplan-top: synth-top
	@$(call run_stage,$(TOP)/stamps/floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_ORFS_WORDS),do-floorplan-top,$(TOP_FLOORPLAN) $(TOP_RESULT)/2_1_floorplan.odb)

do-floorplan-top:
	rm -rf $(TOP_ORFS)
	$(TOP_ORFS_RUN) do-yosys do-1_synth do-floorplan
	cp $(TOP_RESULT)/2_floorplan.odb $(TOP_FLOORPLAN)

# ======================================================================
# Placement: clock root, pins, global placement, repair, detailed placement
# ======================================================================

TOP_PLACE_INPUTS = $(TOP)/stamps/floorplan $(TOP_CONFIG) $(TOP_PLACE_HOOKS) $(TOP_SDC)

place-top: floorplan-top
	@$(call run_stage,$(TOP)/stamps/place,$(TOP_PLACE_INPUTS),$(TOP_ORFS_WORDS),do-place-top,$(TOP_PLACED) $(TOP_RESULT)/3_place.odb)

do-place-top:
	$(TOP_ORFS_RUN) do-place
	cp $(TOP_RESULT)/3_place.odb $(TOP_PLACED)
	@grep -A3 "^Setup and hold" $(TOP_REPORTS)/3_place_top.rpt
	@grep -q "^  illegal slices: 0$$" $(TOP_REPORTS)/3_place_top.rpt || \
	  { echo "place-top: a slice is illegal, or the report is missing"; exit 1; }

# ======================================================================
# Clock tree: root, slice trunks, the top's tree, then repair
# ======================================================================

TOP_CTS_INPUTS = $(TOP)/stamps/place $(TOP_CONFIG) $(TOP_CTS_HOOKS) $(TOP_SDC)

cts-top: place-top
	@$(call run_stage,$(TOP)/stamps/cts,$(TOP_CTS_INPUTS),$(TOP_ORFS_WORDS),do-cts-top,$(TOP_CTS) $(TOP_RESULT)/4_cts.odb)

do-cts-top:
	$(TOP_ORFS_RUN) do-cts
	cp $(TOP_RESULT)/4_cts.odb $(TOP_CTS)
	@grep "^cts:" $(TOP_LOG)/4_1_cts.log | tail -4
	@cat $(TOP_REPORTS)/4_cts_top.rpt

# ======================================================================
# Global route, detailed route and fill
# ======================================================================

TOP_GROUTE_INPUTS = $(TOP)/stamps/cts $(TOP_CONFIG) $(TOP_GROUTE_HOOKS)

groute-top: cts-top
	@$(call run_stage,$(TOP)/stamps/groute,$(TOP_GROUTE_INPUTS),$(TOP_ORFS_WORDS),do-groute-top,$(TOP_GROUTED) $(TOP_RESULT)/5_1_grt.odb)

do-groute-top:
	$(TOP_ORFS_RUN) do-grt
	cp $(TOP_RESULT)/5_1_grt.odb $(TOP_GROUTED)
	@cat $(TOP_REPORTS)/5_groute_top.rpt

# Map of the global route's usage over free tracks (runs/csr_top_congestion.png)
congestion-top: groute-top
	$(OPENROAD) -python -threads 4 -no_splash -exit flow/lib/congestion.py \
	  $(TOP_GROUTED) runs/csr_top_congestion.png --log $(TOP_LOG)/5_1_grt.log

TOP_ROUTE_INPUTS = $(TOP)/stamps/groute $(TOP_CONFIG)

route-top: groute-top
	@$(call run_stage,$(TOP)/stamps/route,$(TOP_ROUTE_INPUTS),$(TOP_ORFS_WORDS),do-route-top,$(TOP_ROUTED) $(TOP_RESULT)/5_route.odb)

do-route-top:
	$(TOP_ORFS_RUN) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULT)/5_route.odb $(TOP_ROUTED)
	@grep -E "^\[INFO DRT-0199\]|Total wire length =|Total number of vias =" $(TOP_LOG)/5_2_route.log | tail -3

# ======================================================================
# Clock trims on the extracted routed top
# ======================================================================

# The trunks and the top's registers are balanced on estimated wires at
# the clock tree stage. On the extraction, clock_trim.tcl brings the
# slices' clk pins together and lifts the top's earliest registers
# toward the slices' by threshold swaps in the tree, which need no
# routing. The hold ECO follows on the trimmed top.
TOP_TRIM          := $(TOP)/csr_top.trim.odb
TOP_TRIM_HOOKS    := $(addprefix flow/csr_top/,eco_extract.tcl clock_trim.tcl) flow/lib/report.tcl flow/lib/scan.tcl
TOP_TRIM_INPUTS    = $(TOP)/stamps/route $(TOP_CONFIG) $(TOP_TRIM_HOOKS) $(TOP_SDC) $(TOP_VIEWS)/slow.log

trim-top: route-top
	@$(call run_stage,$(TOP)/stamps/trim,$(TOP_TRIM_INPUTS),$(TOP_ORFS_WORDS),do-trim-top,$(TOP_TRIM))

do-trim-top:
	cp $(TOP_ROUTED) $(TOP_RESULT)/5_route.odb
	rm -f $(TOP_RESULT)/5_3_trim.odb
	@$(call top_eco_step,eco_extract,5_route.odb,5_3_trim)
	@$(call top_eco_step,clock_trim,5_route.odb,5_3_trim)
	@grep -E "^clock_trim: (slice|top|round|mean|input|worst|[0-9]+ )" $(TOP_LOG)/5_3_trim_clock_trim.log
	cp $(TOP_RESULT)/5_3_trim.odb $(TOP_TRIM)

# ======================================================================
# Hold ECO on the extracted routed top
# ======================================================================

# Hold is repaired to 8 ps at FF on the extraction, with the slices'
# arcs derated early to 0.88, and no repair may take a path under 5 ps
# of setup slack. The route of the new cells took up to 5 ps of hold
# from the repair's estimate. The final stage reads
# 5_route.odb, so the ECO's result takes its place. An ECO that does not
# route clean is withdrawn by eco_hold.tcl, and the trimmed top is used.
TOP_ECO          := $(TOP)/csr_top.eco.odb
TOP_ECO_HOOKS    := $(addprefix flow/csr_top/,eco_extract.tcl eco_hold.tcl) flow/lib/report.tcl
TOP_ECO_MARGINS  := ECO_HOLD_MARGIN=8 ECO_SETUP_MARGIN=5 ECO_SLICE_EARLY_DERATE=0.88
TOP_ECO_INPUTS    = $(TOP)/stamps/trim $(TOP_CONFIG) $(TOP_ECO_HOOKS) $(TOP_SDC)

# $(call top_eco_step,SCRIPT[,INPUT_ODB,NAME])
top_eco_step = echo "$(1): $(or $(2),5_route.odb) to $(or $(3),5_4_eco)"; \
  ECO_INPUT=$(or $(2),5_route.odb) ECO_NAME=$(or $(3),5_4_eco) $(TOP_ECO_MARGINS) $(TOP_ORFS_RUN) run \
    RUN_SCRIPT=$(CURDIR)/flow/csr_top/$(1).tcl RUN_LOG_NAME_STEM=$(or $(3),5_4_eco)_$(1) > /dev/null || \
  { tail -20 $(TOP_LOG)/$(or $(3),5_4_eco)_$(1).log; exit 1; }

eco-top: trim-top
	@$(call run_stage,$(TOP)/stamps/eco,$(TOP_ECO_INPUTS),$(TOP_ORFS_WORDS) $(TOP_ECO_MARGINS),do-eco-top,$(TOP_ECO))

do-eco-top:
	cp $(TOP_TRIM) $(TOP_RESULT)/5_route.odb
	rm -f $(TOP_RESULT)/5_4_eco.odb
	@$(call top_eco_step,eco_extract)
	@sed -n '1,9p' $(TOP_REPORTS)/5_4_eco_input.rpt
	@$(call top_eco_step,eco_hold)
	@grep -E "^ECO|^worst slack|^\[INFO (RSZ-00(32|38|40|51)|DRT-0199)\]" $(TOP_LOG)/5_4_eco_eco_hold.log | tail -8
	@if [ -f $(TOP_RESULT)/5_4_eco.odb ]; then \
	  cp $(TOP_RESULT)/5_4_eco.odb $(TOP_ECO); \
	else \
	  echo "eco-top: the ECO was withdrawn (see above), the trimmed top goes on unchanged"; \
	  cp $(TOP_TRIM) $(TOP_ECO); \
	fi
	cp $(TOP_ECO) $(TOP_RESULT)/5_route.odb

# ======================================================================
# Setup repair by threshold swaps
# ======================================================================

# The routed top missed setup at SS by 9.9 ps, and the hold ECO's
# repair and route left 3.0 ps on four ingress paths (make signoff at
# commit 67a58bd). The swaps need no routing, and are
# timed on the extracted parasitics; a last extraction reports the
# result (5_6_check_input.rpt). The final stage reads 5_route.odb, so
# the swapped top takes its place.
TOP_SWAP          := $(TOP)/csr_top.swap.odb
TOP_SWAP_HOOKS    := $(addprefix flow/csr_top/,eco_extract.tcl eco_swap.tcl) flow/lib/report.tcl
TOP_SWAP_INPUTS    = $(TOP)/stamps/eco $(TOP_CONFIG) $(TOP_SWAP_HOOKS) $(TOP_SDC)

swap-top: eco-top
	@$(call run_stage,$(TOP)/stamps/swap,$(TOP_SWAP_INPUTS),$(TOP_ORFS_WORDS) $(TOP_ECO_MARGINS),do-swap-top,$(TOP_SWAP))

do-swap-top:
	cp $(TOP_ECO) $(TOP_RESULT)/5_4_eco.odb
	rm -f $(TOP_RESULT)/5_5_swap.odb
	@$(call top_eco_step,eco_extract,5_4_eco.odb,5_5_swap)
	@$(call top_eco_step,eco_swap,5_4_eco.odb,5_5_swap)
	@grep -E "^ECO swap" $(TOP_LOG)/5_5_swap_eco_swap.log
	@$(call top_eco_step,eco_extract,5_5_swap.odb,5_6_check)
	@sed -n '1,9p' $(TOP_REPORTS)/5_6_check_input.rpt
	cp $(TOP_RESULT)/5_5_swap.odb $(TOP_SWAP)
	cp $(TOP_SWAP) $(TOP_RESULT)/5_route.odb

# ======================================================================
# Final database, extraction, report and GDS with the slice merged in
# ======================================================================

TOP_FINAL_INPUTS = $(TOP)/stamps/swap $(TOP_CONFIG) $(TOP_FINAL_HOOKS) $(TOP_SLICE_GDS)

final-top gds-top: swap-top
	@$(call run_stage,$(TOP)/stamps/final,$(TOP_FINAL_INPUTS),$(TOP_ORFS_WORDS),do-final-top,$(TOP_FINAL)/csr_top.odb $(TOP_FINAL)/csr_top.gds)

do-final-top:
	$(TOP_ORFS_RUN) do-finish do-gds
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULT)/6_final.odb $(TOP_FINAL)/csr_top.odb
	cp $(TOP_RESULT)/6_final.gds $(TOP_FINAL)/csr_top.gds
	@cat $(TOP_REPORTS)/6_final_top.rpt

# ======================================================================
# Hand-off views: LEF, SPEF and Liberty a corner a session, netlist, SDC
# ======================================================================

# Each corner reads the slice's view of that corner
TOP_VIEW_CORNERS = slow:SS fast:FF typical:TT
TOP_VIEW_INPUTS  = $(TOP)/stamps/final flow/lib/views.tcl flow/lib/libs.tcl flow/lib/liberty.tcl constraints/csr_top.func.sdc

views-top: final-top
	@$(call run_stage,$(TOP)/stamps/views,$(TOP_VIEW_INPUTS),$(TOP_VIEW_CORNERS) $(VIEW_INPUT_SLEW) $(TOOL_WORDS),do-views-top,$(TOP_VIEWS_OUT)/csr_top.lef $(TOP_VIEWS_OUT)/csr_top.v)

do-views-top:
	rm -rf $(TOP_VIEWS_OUT)
	mkdir -p $(TOP_VIEWS_OUT)
	@for view in $(TOP_VIEW_CORNERS) handoff:SS; do \
	  name=$${view%%:*}; corner=$${view##*:}; slice=$${name/handoff/slow}; \
	  echo "views: $$name ($$corner)"; \
	  VIEW_ODB=$(TOP_FINAL)/csr_top.odb VIEW_SDC=constraints/csr_top.func.sdc VIEW_CORNER=$$corner VIEW_VT='$(SYNTH_VT)' \
	  VIEW_MACRO_LIBS=$(TOP_VIEWS)/csr_slice_$$slice.lib VIEW_NAME=$$name VIEW_DIR=$(TOP_VIEWS_OUT) VIEW_INPUT_SLEW=$(VIEW_INPUT_SLEW) \
	  VIEW_RCX=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_splash -threads $(TOP_CORES) flow/lib/views.tcl \
	    > $(TOP_VIEWS_OUT)/$$name.log 2>&1 || { tail -20 $(TOP_VIEWS_OUT)/$$name.log; exit 1; }; \
	done
	@ls $(TOP_VIEWS_OUT)

# Whole sign-off of the routed top, after the slice's. The bump feed
# points in its configuration are written again from the floorplan first.
signoff-top: views-top bumps-top
	signoff run signoff/csr_top.toml --out build/signoff/csr_top -j $(TOP_CORES) -D slice_views=$(TOP_VIEWS)

# Picture of the placed top for the run records
TOP_LEFS = $(ASAP7_LEFS)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(abspath $(TOP_VIEWS))/csr_slice.lef

picture-top: place-top
	mkdir -p $(TOP)/picture
	echo "read_db $(TOP_PLACED); write_def $(TOP)/picture/csr_top.def" | $(OPENROAD) -no_splash -exit > $(TOP)/picture/def.log 2>&1
	klayout -zz -rd def_path=$(TOP)/picture/csr_top.def -rd png=$(TOP_PICTURE) \
	  -rd lefs='$(TOP_LEFS)' -r flow/lib/picture.py
	@test -s $(TOP_PICTURE)

picture-final-top: final-top
	mkdir -p $(TOP)/picture
	klayout -zz -rd def_path=$(TOP_RESULT)/6_final.def -rd png=runs/csr_top_final.png \
	  -rd lefs='$(TOP_LEFS)' -rd wires=M2,M3,M4,M5,M6,M7 -r flow/lib/picture.py
	@test -s runs/csr_top_final.png

# ======================================================================
# Bump feed points for sign-off, from the power grid of the floorplan
# ======================================================================

top_setting = $(shell sed -n 's/^export $(1) *= *//p' $(TOP_CONFIG))

bumps-top: floorplan-top
	TOP_ODB=$(TOP_FLOORPLAN) TOP_TOML=signoff/csr_top.toml \
	TOP_BUMP_PITCH=$(call top_setting,TOP_BUMP_PITCH) TOP_BUMP_PAD=$(call top_setting,TOP_BUMP_PAD) \
	  $(OPENROAD) -exit -no_splash flow/csr_top/bumps.tcl

# ======================================================================
# Early sign-off on the synthesized netlist
# ======================================================================

early-top: synth-top
	signoff run signoff/csr_top.toml --early $(TOP_NETLIST) --out build/signoff/csr_top.early -j 4 -D slice_views=$(TOP_VIEWS)
