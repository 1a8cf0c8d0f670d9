# ----------------------------------------------------------------------
# Makefile                   Build of the CSR builder
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all
MAKEFLAGS   += --no-builtin-rules

FLOW_HOME   ?= /opt/orfs/flow
PYTHON      ?= python3
OPENROAD    ?= $(shell command -v openroad)
YOSYS       ?= $(shell command -v yosys)
ASAP7_LIBS  := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# ======================================================================
# Common functions
# ======================================================================

# Content hash of files (names and bytes) and of setting words
# $(call inputs_hash,FILES,WORDS)
inputs_hash = { printf '%s\n' '$(2)'; sha256sum $(1); } | sha256sum | cut -d' ' -f1

# Make TARGET unless the inputs hash equals the one in STAMP and every
# OUTPUT exists; the stamp is written only once TARGET has succeeded.
# $(call run_stage,STAMP,FILES,WORDS,TARGET,OUTPUTS)
run_stage = hash=$$($(call inputs_hash,$(2),$(3))); \
  if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ] && ls $(5) > /dev/null 2>&1; then \
    echo "$(patsubst do-%,%,$(4)): inputs unchanged, skipped"; \
  else \
    rm -f $(1); \
    $(MAKE) --no-print-directory $(4); \
    mkdir -p $(dir $(1)); \
    echo "$$hash" > $(1); \
  fi

# Yosys synthesis by flow/lib/synth.tcl, with optional settings in ENV
# $(call synthesize,TOP,FILES,NETLIST,REPORTS,MACRO_LIBS,PERIOD_PS[,ENV])
SYNTH_VT     := LVT RVT SLVT
synthesize = mkdir -p $(4) && \
  $(7) SYNTH_TOP=$(1) SYNTH_FILES='$(2)' SYNTH_NETLIST=$(3) SYNTH_REPORTS=$(4) \
  SYNTH_MACRO_LIBS='$(5)' SYNTH_PERIOD_PS=$(6) SYNTH_VT='$(SYNTH_VT)' FLOW_HOME=$(FLOW_HOME) \
  TMPDIR=/tmp $(YOSYS) -c flow/lib/synth.tcl > $(4)/synth.log 2>&1 || \
  { tail -20 $(4)/synth.log; exit 1; }

# ORFS with a design configuration and a work folder
# $(call orfs,CONFIG,WORK_HOME,CORES)
# DONT_USE_CELLS goes on the command line because the platform sets it
# after the design configuration. DFFHQx4 has no scan twin. The stages
# named on one command line must run in order, also under make -j.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(1) WORK_HOME=$(CURDIR)/$(2) NUM_CORES=$(3) \
  OPENROAD_EXE=$(OPENROAD) YOSYS_EXE=$(YOSYS) DONT_USE_CELLS='$(DONT_USE_CELLS)'

# Setting words that every stage hashes
TOOL_WORDS   = $(shell $(YOSYS) -V) $(shell $(OPENROAD) -version 2>/dev/null) $(FLOW_HOME)

# ======================================================================
# Slice: csr_slice
# ======================================================================

SLICE        := build/csr_slice
SLICE_ORFS   := $(SLICE)/orfs
SLICE_RESULT := $(SLICE_ORFS)/results/asap7/csr_slice/base
SLICE_REPORT := $(SLICE_ORFS)/reports/asap7/csr_slice/base
SLICE_LOG    := $(SLICE_ORFS)/logs/asap7/csr_slice/base
SLICE_CONFIG := flow/csr_slice/config.mk
SLICE_CORES  := 6
SLICE_PERIOD_PS := 1000
SLICE_FILES  ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/csr_slice.json"))["files"]))')
SLICE_MACROS := fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_64x28
SLICE_MACRO_LIBS := $(foreach macro,$(SLICE_MACROS),$(ASAP7_LIBS)/$(macro).lib)
SLICE_NETLIST := $(SLICE)/synth/csr_slice.synth.v

# The flow reads csr_slice.flow.sdc, which is the functional SDC with
# scan_en left free; views and sign-off read the functional SDC itself
SLICE_SDC      := constraints/csr_slice.func.sdc
SLICE_FLOW_SDC := constraints/csr_slice.flow.sdc

# Hook scripts of each stage
SLICE_FLOORPLAN_HOOKS := $(addprefix flow/csr_slice/,scan.tcl floorplan.tcl macros.tcl pins.tcl taps.tcl pdn.tcl pdn_row_ends.tcl) \
                         flow/lib/scan.tcl flow/lib/macros.tcl flow/lib/pins.tcl flow/lib/area.tcl
SLICE_PLACE_HOOKS     := $(addprefix flow/csr_slice/,stitch.tcl resize.tcl place_report.tcl) \
                         flow/lib/scan.tcl flow/lib/area.tcl
SLICE_CTS_HOOKS       := $(addprefix flow/csr_slice/,cts.tcl post_cts.tcl) flow/lib/clock.tcl flow/lib/report.tcl
SLICE_GROUTE_HOOKS    := $(addprefix flow/csr_slice/,global_route.tcl groute_report.tcl) flow/lib/report.tcl
SLICE_ECO_HOOKS       := $(addprefix flow/csr_slice/,eco_extract.tcl clock_trim.tcl eco.tcl eco_swap.tcl) flow/lib/report.tcl flow/lib/scan.tcl
SLICE_FINAL_HOOKS     := $(addprefix flow/csr_slice/,final_report.tcl) flow/lib/report.tcl

SLICE_FLOORPLAN := $(SLICE)/csr_slice.floorplan.odb
SLICE_PLACED    := $(SLICE)/csr_slice.place.odb
SLICE_CTS       := $(SLICE)/csr_slice.cts.odb
SLICE_GROUTED   := $(SLICE)/csr_slice.groute.odb
SLICE_ROUTED    := $(SLICE)/csr_slice.route.odb
SLICE_ECO       := $(SLICE)/csr_slice.eco.odb
SLICE_FINAL     := $(SLICE)/final
SLICE_VIEWS     := $(SLICE)/views

.PHONY: all synth-slice synth-slice-units floorplan-slice place-slice cts-slice groute-slice route-slice
.PHONY: eco-slice do-eco-slice do-eco-route-slice do-eco-swap-slice
.PHONY: final-slice gds-slice views-slice abstract-slice signoff-slice check-floorplan early-slice
.PHONY: picture-slice picture-final-slice
.PHONY: do-synth-slice do-floorplan-slice do-place-slice do-cts-slice do-groute-slice do-route-slice
.PHONY: do-final-slice do-views-slice

all: views-slice check-floorplan

# Synthesis
SLICE_SYNTH_INPUTS = designs/csr_slice.json $(SLICE_FILES) flow/lib/synth.tcl flow/lib/libs.tcl
SLICE_SYNTH_ENV    = SYNTH_KEEP_ARRAYS=1
SLICE_SYNTH_WORDS  = $(SYNTH_VT) $(SLICE_MACROS) $(SLICE_PERIOD_PS) $(SLICE_SYNTH_ENV) $(TOOL_WORDS)

synth-slice:
	@$(call run_stage,$(SLICE)/stamps/synth,$(SLICE_SYNTH_INPUTS),$(SLICE_SYNTH_WORDS),do-synth-slice,$(SLICE_NETLIST))

do-synth-slice:
	$(call synthesize,csr_slice,$(SLICE_FILES),$(SLICE_NETLIST),$(SLICE)/synth/reports,$(SLICE_MACRO_LIBS),$(SLICE_PERIOD_PS),$(SLICE_SYNTH_ENV))
	@grep -m1 -E "^ +[0-9]+ +[0-9.eE+-]+ +cells$$" $(SLICE)/synth/reports/stat.txt

# Area by module, from a run that keeps the module boundaries; the flow
# itself reads the flat netlist
synth-slice-units:
	$(call synthesize,csr_slice,$(SLICE_FILES),$(SLICE)/synth_units/csr_slice.units.v,$(SLICE)/synth_units,$(SLICE_MACRO_LIBS),$(SLICE_PERIOD_PS),SYNTH_KEEP_HIERARCHY=1)
	@sed -n '/=== design hierarchy ===/,/ wires$$/p' $(SLICE)/synth_units/stat_by_module.txt

# Floorplan: load, scan swap, size, macros, pins, taps, grid
SLICE_FLOORPLAN_INPUTS = $(SLICE_NETLIST) $(SLICE_CONFIG) $(SLICE_FLOORPLAN_HOOKS) $(SLICE_FLOW_SDC) $(SLICE_SDC)
SLICE_ORFS_WORDS       = $(DONT_USE_CELLS) $(SLICE_CORES) $(TOOL_WORDS)

floorplan-slice: synth-slice
	@$(call run_stage,$(SLICE)/stamps/floorplan,$(SLICE_FLOORPLAN_INPUTS),$(SLICE_ORFS_WORDS),do-floorplan-slice,$(SLICE_FLOORPLAN) $(SLICE_RESULT)/2_1_floorplan.odb)

do-floorplan-slice:
	rm -rf $(SLICE_ORFS)
	$(call orfs,$(SLICE_CONFIG),$(SLICE_ORFS),$(SLICE_CORES)) do-yosys do-1_synth do-floorplan
	cp $(SLICE_RESULT)/2_floorplan.odb $(SLICE_FLOORPLAN)

# Placement: global placement, scan stitch, repair, detailed placement
SLICE_PLACE_INPUTS = $(SLICE)/stamps/floorplan $(SLICE_CONFIG) $(SLICE_PLACE_HOOKS) $(SLICE_FLOW_SDC) $(SLICE_SDC)

place-slice: floorplan-slice
	@$(call run_stage,$(SLICE)/stamps/place,$(SLICE_PLACE_INPUTS),$(SLICE_ORFS_WORDS),do-place-slice,$(SLICE_PLACED) $(SLICE_RESULT)/3_place.odb)

do-place-slice:
	$(call orfs,$(SLICE_CONFIG),$(SLICE_ORFS),$(SLICE_CORES)) do-place
	cp $(SLICE_RESULT)/3_place.odb $(SLICE_PLACED)
	@sed -n 1,7p $(SLICE_REPORT)/3_place_slow.rpt

# Clock tree, then setup and hold repair on the built tree
SLICE_CTS_INPUTS = $(SLICE)/stamps/place $(SLICE_CONFIG) $(SLICE_CTS_HOOKS) $(SLICE_FLOW_SDC) $(SLICE_SDC)

cts-slice: place-slice
	@$(call run_stage,$(SLICE)/stamps/cts,$(SLICE_CTS_INPUTS),$(SLICE_ORFS_WORDS),do-cts-slice,$(SLICE_CTS) $(SLICE_RESULT)/4_cts.odb)

do-cts-slice:
	$(call orfs,$(SLICE_CONFIG),$(SLICE_ORFS),$(SLICE_CORES)) do-cts
	cp $(SLICE_RESULT)/4_cts.odb $(SLICE_CTS)
	@cat $(SLICE_REPORT)/4_cts_slice.rpt

# Global route with repair on its parasitics; detailed routing starts
# from here only once the congestion report shows no overflow
SLICE_GROUTE_INPUTS = $(SLICE)/stamps/cts $(SLICE_CONFIG) $(SLICE_GROUTE_HOOKS)

groute-slice: cts-slice
	@$(call run_stage,$(SLICE)/stamps/groute,$(SLICE_GROUTE_INPUTS),$(SLICE_ORFS_WORDS),do-groute-slice,$(SLICE_GROUTED) $(SLICE_RESULT)/5_1_grt.odb)

do-groute-slice:
	$(call orfs,$(SLICE_CONFIG),$(SLICE_ORFS),$(SLICE_CORES)) do-grt
	cp $(SLICE_RESULT)/5_1_grt.odb $(SLICE_GROUTED)
	@cat $(SLICE_REPORT)/5_groute_slice.rpt

# Detailed route and filler cells
SLICE_ROUTE_INPUTS = $(SLICE)/stamps/groute $(SLICE_CONFIG)

route-slice: groute-slice
	@$(call run_stage,$(SLICE)/stamps/route,$(SLICE_ROUTE_INPUTS),$(SLICE_ORFS_WORDS),do-route-slice,$(SLICE_ROUTED) $(SLICE_RESULT)/5_route.odb)

do-route-slice:
	$(call orfs,$(SLICE_CONFIG),$(SLICE_ORFS),$(SLICE_CORES)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(SLICE_RESULT)/5_route.odb $(SLICE_ROUTED)
	@grep -E "^\[INFO DRT-0199\]|Total wire length =|Total number of vias =" $(SLICE_LOG)/5_2_route.log | tail -3

# ECO on the extracted routed layout: clock trims by threshold swaps,
# slew, setup and hold repair and a new detailed route, then setup
# repair by threshold swaps. The swaps need no routing. Each run starts
# from the router's own database; ORFS finishes from 5_route.odb, so the
# ECO's result takes its place.
# $(call eco_step,SCRIPT,INPUT_ODB,NAME)
eco_step = echo "$(1): $(2) to $(3)"; \
  ECO_INPUT=$(2) ECO_NAME=$(3) $(call orfs,$(SLICE_CONFIG),$(SLICE_ORFS),$(SLICE_CORES)) run \
    RUN_SCRIPT=$(CURDIR)/flow/csr_slice/$(1).tcl RUN_LOG_NAME_STEM=$(3)_$(1) > /dev/null || \
  { tail -20 $(SLICE_LOG)/$(3)_$(1).log; exit 1; }

SLICE_ECO_INPUTS = $(SLICE)/stamps/route $(SLICE_CONFIG) $(SLICE_ECO_HOOKS) $(SLICE_FLOW_SDC) $(SLICE_SDC)

eco-slice: route-slice
	@$(call run_stage,$(SLICE)/stamps/eco,$(SLICE_ECO_INPUTS),$(SLICE_ORFS_WORDS),do-eco-slice,$(SLICE_ECO))

do-eco-slice:
	$(MAKE) --no-print-directory do-eco-route-slice
	$(MAKE) --no-print-directory do-eco-swap-slice

do-eco-route-slice:
	cp $(SLICE_ROUTED) $(SLICE_RESULT)/5_route.odb
	rm -f $(SLICE_RESULT)/5_3_trim.odb $(SLICE_RESULT)/5_4_eco.odb $(SLICE_RESULT)/5_5_swap.odb
	@$(call eco_step,eco_extract,5_route.odb,5_4_eco)
	@$(call eco_step,clock_trim,5_route.odb,5_4_eco)
	@grep -E "^clock_trim: (before|after|worst|late|early|[0-9]+ cells)" $(SLICE_LOG)/5_4_eco_clock_trim.log
	@$(call eco_step,eco,5_3_trim.odb,5_4_eco)
	@grep -E "^ECO:|^\[INFO (RSZ-00(32|38|40|51)|DRT-0199)\]" $(SLICE_LOG)/5_4_eco_eco.log | tail -8

# The swap pass times its swaps on the extracted parasitics; a last
# extraction reports the result (5_6_check_input.rpt).
do-eco-swap-slice:
	@$(call eco_step,eco_extract,5_4_eco.odb,5_5_swap)
	@$(call eco_step,eco_swap,5_4_eco.odb,5_5_swap)
	@grep -E "^ECO swap" $(SLICE_LOG)/5_5_swap_eco_swap.log
	@$(call eco_step,eco_extract,5_5_swap.odb,5_6_check)
	@sed -n '1,8p' $(SLICE_REPORT)/5_6_check_input.rpt
	cp $(SLICE_RESULT)/5_5_swap.odb $(SLICE_ECO)
	cp $(SLICE_ECO) $(SLICE_RESULT)/5_route.odb

# Final database, extraction and report at each corner, and the GDS
SLICE_FINAL_INPUTS = $(SLICE)/stamps/eco $(SLICE_CONFIG) $(SLICE_FINAL_HOOKS)

final-slice gds-slice: eco-slice
	@$(call run_stage,$(SLICE)/stamps/final,$(SLICE_FINAL_INPUTS),$(SLICE_ORFS_WORDS),do-final-slice,$(SLICE_FINAL)/csr_slice.odb $(SLICE_FINAL)/csr_slice.gds)

do-final-slice:
	$(call orfs,$(SLICE_CONFIG),$(SLICE_ORFS),$(SLICE_CORES)) do-finish do-gds
	mkdir -p $(SLICE_FINAL)
	cp $(SLICE_RESULT)/6_final.odb $(SLICE_FINAL)/csr_slice.odb
	cp $(SLICE_RESULT)/6_final.gds $(SLICE_FINAL)/csr_slice.gds
	@cat $(SLICE_REPORT)/6_final_slice.rpt

# Hand-off views of the routed slice: abstract LEF, and SPEF and Liberty
# at each corner, each corner in its own session (with several loaded,
# every view would get the slow clock-to-output), then netlist and SDC.
# The models' arcs are taken with an ideal edge at each data input, and
# each such input carries the limit below (ps) for the parent's repair.
VIEW_INPUT_SLEW := 200

SLICE_VIEW_CORNERS = slow:SS fast:FF typical:TT
SLICE_VIEW_INPUTS  = $(SLICE)/stamps/final flow/lib/views.tcl flow/lib/libs.tcl flow/lib/liberty.tcl $(SLICE_SDC)

views-slice abstract-slice: final-slice
	@$(call run_stage,$(SLICE)/stamps/views,$(SLICE_VIEW_INPUTS),$(SLICE_VIEW_CORNERS) $(VIEW_INPUT_SLEW) $(TOOL_WORDS),do-views-slice,$(SLICE_VIEWS)/csr_slice.lef $(SLICE_VIEWS)/csr_slice.v)

do-views-slice:
	rm -rf $(SLICE_VIEWS)
	mkdir -p $(SLICE_VIEWS)
	@for view in $(SLICE_VIEW_CORNERS) handoff:SS; do \
	  name=$${view%%:*}; corner=$${view##*:}; \
	  echo "views: $$name ($$corner)"; \
	  VIEW_ODB=$(SLICE_FINAL)/csr_slice.odb VIEW_SDC=$(SLICE_SDC) VIEW_CORNER=$$corner VIEW_VT='$(SYNTH_VT)' \
	  VIEW_MACRO_LIBS='$(SLICE_MACRO_LIBS)' VIEW_NAME=$$name VIEW_DIR=$(SLICE_VIEWS) VIEW_INPUT_SLEW=$(VIEW_INPUT_SLEW) \
	  VIEW_RCX=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_splash -threads $(SLICE_CORES) flow/lib/views.tcl \
	    > $(SLICE_VIEWS)/$$name.log 2>&1 || { tail -20 $(SLICE_VIEWS)/$$name.log; exit 1; }; \
	done
	@ls $(SLICE_VIEWS)

# Whole sign-off of the routed slice
signoff-slice: final-slice
	signoff run signoff/csr_slice.toml --out build/signoff/csr_slice -j $(SLICE_CORES)

# Floorplan and scan targets of the placed slice
check-floorplan: place-slice
	$(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py \
	  --floorplan $(SLICE_RESULT)/2_1_floorplan.odb --placed $(SLICE_PLACED) --config $(SLICE_CONFIG)

# Pictures of the placed slice (runs/csr_slice_place.png) and of the
# routed one (runs/csr_slice_final.png)
ASAP7_LEFS := $(FLOW_HOME)/platforms/asap7/lef
SLICE_LEFS := $(ASAP7_LEFS)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach macro,$(SLICE_MACROS),$(ASAP7_LEFS)/$(macro).lef)

picture-slice: place-slice
	mkdir -p $(SLICE)/picture
	echo "read_db $(SLICE_PLACED); write_def $(SLICE)/picture/csr_slice.def" | $(OPENROAD) -no_splash -exit > $(SLICE)/picture/def.log 2>&1
	klayout -zz -rd def_path=$(SLICE)/picture/csr_slice.def -rd png=runs/csr_slice_place.png \
	  -rd lefs='$(SLICE_LEFS)' -r flow/lib/picture.py

picture-final-slice: final-slice
	mkdir -p $(SLICE)/picture
	klayout -zz -rd def_path=$(SLICE_RESULT)/6_final.def -rd png=runs/csr_slice_final.png \
	  -rd lefs='$(SLICE_LEFS)' -rd wires=M2,M3,M4,M5 -r flow/lib/picture.py

# Early sign-off of the placed slice
early-slice: place-slice
	signoff run signoff/csr_slice.toml --early $(SLICE_PLACED) --out build/signoff/csr_slice.early -j 4

# ======================================================================
# Top level
# ======================================================================

-include flow/csr_top/rules.mk

-include flow/ci.mk

-include flow/scan.mk

-include flow/signoff.mk
