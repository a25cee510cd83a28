# ==============================================================================
# grid.mk: grid figures and drop maps of both peak workloads
# ==============================================================================

GRID_BIST      ?= build/signoff/bdec
GRID_SUSTAINED ?= build/signoff/bdec-workload
GRID_OUT       ?= build/handoff/grid
GRID_THREADS   := 2

.PHONY: grid-report

# Run after make signoff, which writes both sign-off folders. The geometry
# dump runs one OpenROAD thread at a time and NumPy is held to GRID_THREADS.
grid-report: scripts/grid_report.py scripts/grid_check.py scripts/grid_check.tcl
	rm -rf $(GRID_OUT)
	mkdir -p $(GRID_OUT)
	OMP_NUM_THREADS=$(GRID_THREADS) OPENBLAS_NUM_THREADS=$(GRID_THREADS) python3 scripts/grid_report.py \
	    --out $(GRID_OUT) \
	    --workload bist $(GRID_BIST) "Memory BIST" "BIST" \
	    --workload sustained $(GRID_SUSTAINED) "Sustained MCS-9" "MCS-9"
