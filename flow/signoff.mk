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
# level, then every check of the project's own. The slice's sign-off runs
# beside the top's build, and the own checks beside the top's sign-off;
# the drop over both levels waits for both sign-off runs, whose power it
# reads. The top's run reads the slice's verdict, so it starts once the
# slice's run has ended. A failing check does not stop the others; the
# target fails at the end if any did; without the top's views nothing
# after them runs. The logs of the runs beside each other are in
# build/logs.
SIGNOFF_LOGS := build/logs

signoff:
	@mkdir -p $(SIGNOFF_LOGS) $(OWN); \
	echo "== views-slice"; \
	$(MAKE) --no-print-directory views-slice || { echo "make signoff failed: views-slice"; exit 1; }; \
	failed=; \
	echo "== signoff-slice (log $(SIGNOFF_LOGS)/signoff-slice.log) beside views-top"; \
	$(MAKE) --no-print-directory signoff-slice > $(SIGNOFF_LOGS)/signoff-slice.log 2>&1 & slice=$$!; \
	$(MAKE) --no-print-directory views-top || failed="$$failed views-top"; \
	wait $$slice || failed="$$failed signoff-slice"; \
	tail -40 $(SIGNOFF_LOGS)/signoff-slice.log; \
	case "$$failed" in *views-top*) \
	  echo "make signoff failed:$$failed (signoff-top and the own checks not run)"; exit 1;; esac; \
	echo "== signoff-top (log $(SIGNOFF_LOGS)/signoff-top.log) beside the own checks"; \
	$(MAKE) --no-print-directory signoff-top > $(SIGNOFF_LOGS)/signoff-top.log 2>&1 & top=$$!; \
	for check in $(OWN_CHECKS_BESIDE); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	wait $$top || failed="$$failed signoff-top"; \
	tail -40 $(SIGNOFF_LOGS)/signoff-top.log; \
	echo "== ir-drop"; \
	$(MAKE) --no-print-directory ir-drop || failed="$$failed ir-drop"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff passed"

OWN_CHECKS_BESIDE := cells-final flat-timing power-ratios scan-shift-slice scan-shift-top fourstate
OWN_CHECKS        := $(OWN_CHECKS_BESIDE) ir-drop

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
