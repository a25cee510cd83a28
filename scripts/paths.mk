# ============================================================================
# paths.mk: worst paths, slack and clock arrival of the final layout
# ============================================================================

PATHS_THREADS  ?= 2
PATHS_SESSIONS ?= 4
PATHS_OUT      ?= build/reports/paths
PATHS_SIGNOFF  ?= build/signoff/bdec
PATHS_DATABASE ?= build/flow/6_final.odb

# One session for each mode, corner and extraction: sign-off's own SPEF and
# the one that the final stage wrote
PATHS_SLACK_RUNS := $(foreach mode,func shift bist,$(foreach corner,slow fast,$(foreach source,signoff flow,$(mode)_$(corner)_$(source))))

# Clock arrivals on the final stage's extraction, typical included
PATHS_CLOCK_RUNS := $(foreach mode,func shift bist,$(foreach corner,slow typical fast,$(mode)_$(corner)_clock))

PATHS_RUNS := $(PATHS_SLACK_RUNS) $(PATHS_CLOCK_RUNS)

.PHONY: path-report path-clock-report path-sessions

path-report:
	rm -rf $(PATHS_OUT)
	$(MAKE) --no-print-directory -f scripts/paths.mk -j $(PATHS_SESSIONS) path-sessions \
	    PATHS_OUT=$(PATHS_OUT) PATHS_SIGNOFF=$(PATHS_SIGNOFF) PATHS_DATABASE=$(PATHS_DATABASE) PATHS_WANTED="$(PATHS_RUNS)"
	tclsh scripts/path_summary.tcl all $(PATHS_OUT) $(PATHS_SIGNOFF)/report.json $(PATHS_RUNS)

# The clock sessions alone, which need no sign-off run
path-clock-report:
	rm -rf $(PATHS_OUT)/sessions/*_clock.* $(PATHS_OUT)/clock_arrival.txt
	$(MAKE) --no-print-directory -f scripts/paths.mk -j $(PATHS_SESSIONS) path-sessions \
	    PATHS_OUT=$(PATHS_OUT) PATHS_DATABASE=$(PATHS_DATABASE) PATHS_WANTED="$(PATHS_CLOCK_RUNS)"
	tclsh scripts/path_summary.tcl clock $(PATHS_OUT) $(PATHS_CLOCK_RUNS)

PATHS_WANTED ?= $(PATHS_RUNS)
path-sessions: $(PATHS_WANTED:%=$(PATHS_OUT)/sessions/%.tsv)

# A session that fails leaves no data behind, so the summary never reads a
# partial file.
$(PATHS_OUT)/sessions/%.tsv:
	@mkdir -p $(@D)
	@echo "path session $*"
	@set -- $(subst _, ,$*); \
	PATHS_MODE=$$1 PATHS_CORNER=$$2 PATHS_SOURCE=$$3 PATHS_DATA=$@.part \
	PATHS_SIGNOFF=$(PATHS_SIGNOFF) PATHS_DATABASE=$(PATHS_DATABASE) \
	    /usr/bin/time -f "$* %e s" -o $(@:.tsv=.time) \
	    openroad -no_splash -no_init -threads $(PATHS_THREADS) -exit scripts/path_report.tcl > $(@:.tsv=.log) 2>&1 \
	    || { tail -5 $(@:.tsv=.log); rm -f $@.part; exit 1; }
	@grep -q '^end$$' $@.part || { echo "$* stopped before its end"; tail -5 $(@:.tsv=.log); exit 1; }
	@mv $@.part $@
