# ----------------------------------------------------------------------
# signoff.mk                 Views, sign-off and the project's own checks
# ----------------------------------------------------------------------

OWN         := build/own
PYTHON_EXE  ?= /opt/eda/bin/python3

.PHONY: views signoff own-checks cells-final flat-timing ir-drop power-ratios fourstate

# Hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF, SDC
views: views-slice views-top

# ======================================================================
# Sign-off
# ======================================================================

# Both levels from their sources to GDS, the sign-off command at each
# level (slice first, since the top's run reads the slice's verdict),
# then every check of the project's own. A failing check does not stop
# the others; the target fails at the end if any did.
signoff:
	@failed=; \
	for target in signoff-slice signoff-top own-checks; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff passed"

OWN_CHECKS := cells-final flat-timing power-ratios ir-drop scan-shift-slice scan-shift-top fourstate

own-checks:
	@mkdir -p $(OWN)
	@failed=; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# ======================================================================
# Own checks
# ======================================================================

# Flops behind a clock gate of their own level, and SLVT share
cells-final: views-slice views-top
	$(PYTHON) scripts/check_cells.py $(SLICE_VIEWS)/csr_slice.v
	$(PYTHON) scripts/check_cells.py $(TOP_VIEWS_OUT)/csr_top.v

# Skew, insertion delay and boundary slack over both levels
flat-timing: views-slice views-top
	$(PYTHON) scripts/flat_timing.py --slice-views $(SLICE_VIEWS) --top-views $(TOP_VIEWS_OUT) \
	  --out $(OWN)/flat_timing --jobs 2

# Static drop on the specification's basis, from each level's sign-off
# power, and the IR maps
ir-drop:
	IR_OUT=$(OWN)/ir_drop PYTHON_EXE=$(PYTHON_EXE) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_splash -threads 4 scripts/ir_drop.tcl

# Idle and two-slice standard-cell power as shares of full load, from
# gate-level runs of the final netlists with their parasitics
power-ratios: views-slice views-top
	$(PYTHON) scripts/power_ratios.py $(OWN)/power_ratios --jobs 4

# No control output unknown after reset
fourstate:
	scripts/fourstate.sh $(OWN)/fourstate
