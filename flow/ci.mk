# ----------------------------------------------------------------------
# ci.mk                      Checks of every landing
# ----------------------------------------------------------------------

CI        := build/ci
CI_VIEWS  := $(CI)/slice_views
CI_CORES  := 4

.PHONY: ci ci-function ci-flow ci-slice-views

# Function and flow run side by side, each on its own cores
ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-flow

# ======================================================================
# Function: lock, design, bench, coverage and mutants of both levels
# ======================================================================

ci-function:
	mkdir -p $(CI)
	$(PYTHON) -m unittest discover -s model
	scripts/fourstate.sh $(CI)/fourstate
	signoff run signoff/csr_slice.toml --only lock,design,bench,coverage,mutants --out $(CI)/csr_slice.function -j $(CI_CORES)
	signoff run signoff/csr_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/csr_top.function -j $(CI_CORES)

# ======================================================================
# Flow: the slice through placement, the top through synthesis
# ======================================================================

ci-flow: place-slice
	PLACED_ODB=$(SLICE_PLACED) $(OPENROAD) -exit -no_splash scripts/check_placed.tcl
	$(MAKE) --no-print-directory check-floorplan
	$(PYTHON) scripts/check_cells.py $(SLICE_NETLIST)
	signoff run signoff/csr_slice.toml --early $(SLICE_PLACED) --out $(CI)/csr_slice.early -j $(CI_CORES)
	$(MAKE) --no-print-directory ci-slice-views
	$(MAKE) --no-print-directory synth-top TOP_VIEWS=$(CI_VIEWS)
	$(PYTHON) scripts/check_cells.py $(TOP_NETLIST)
	signoff run signoff/csr_top.toml --early $(TOP_NETLIST) --out $(CI)/csr_top.early -j $(CI_CORES) -D slice_views=$(CI_VIEWS)

# Abstract views of the placed slice, so that the top can be checked
# without routing the slice; one corner a session
ci-slice-views: place-slice
	mkdir -p $(CI_VIEWS)
	@for view in slow:SS fast:FF typical:TT; do \
	  name=$${view%%:*}; corner=$${view##*:}; \
	  if [ $$name = slow ]; then lef=$(CI_VIEWS)/csr_slice.lef; else lef=; fi; \
	  VIEW_ODB=$(SLICE_PLACED) VIEW_SDC=$(SLICE_SDC) VIEW_CORNER=$$corner VIEW_VT='$(SYNTH_VT)' \
	  VIEW_MACRO_LIBS='$(SLICE_MACRO_LIBS)' VIEW_LIB=$(CI_VIEWS)/csr_slice_$$name.lib VIEW_LEF=$$lef VIEW_INPUT_SLEW=$(VIEW_INPUT_SLEW) \
	  FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_splash -threads $(CI_CORES) flow/lib/placed_views.tcl \
	    > $(CI_VIEWS)/$$name.log 2>&1 || { tail -20 $(CI_VIEWS)/$$name.log; exit 1; }; \
	done
