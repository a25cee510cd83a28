# ============================================================================
# power.mk: clock gate activity, power breakdown and pre-route estimates
# ============================================================================
# gate-activity     open share of every clock gate in the sustained window and
#                   in the no-burst stretch after it (RTL, locked bench)
# power-breakdown   sign-off's sustained-workload power by place and unit
#                   (needs make signoff, or its sustained-workload run)
# sram-access       SRAM power of the sustained workload counted by access
# power-estimate    estimate of a stage database before routing, for the
#                   flow's own decisions; never a sign-off figure

POWER_OUT      ?= build/reports/power
POWER_SIGNOFF  ?= build/signoff/bdec-workload
POWER_STAGE    ?= build/flow/6_1_cts.odb
POWER_BASE     ?=

# The no-burst stretch runs from the end of the sustained window to the last
# time before the bench's closing reset.
IDLE_FROM := sustained_to_ns
IDLE_TO   := 3948000

.PHONY: gate-activity power-breakdown power-estimate

gate-activity:
	mkdir -p $(POWER_OUT)
	bash scripts/power/gate_activity.sh workload sustained_from_ns sustained_to_ns $(POWER_OUT)/gates_sustained.tsv
	bash scripts/power/gate_activity.sh workload $(IDLE_FROM) $(IDLE_TO) $(POWER_OUT)/gates_idle.tsv

power-breakdown: gate-activity
	test -s $(POWER_SIGNOFF)/power/instances.tsv
	CLASSIFY_DATABASE=$(POWER_SIGNOFF)/layout/final.odb CLASSIFY_OUT=$(POWER_OUT)/clock_network.tsv \
	    openroad -no_init -no_splash -exit scripts/power/classify.tcl
	python3 scripts/power/power_breakdown.py $(POWER_OUT)/clock_network.tsv $(POWER_SIGNOFF)/power/instances.tsv \
	    $(POWER_OUT)/gates_sustained.tsv | tee $(POWER_OUT)/breakdown.txt

power-estimate: gate-activity
	POWER_DATABASE=$(POWER_STAGE) POWER_GATES=$(POWER_OUT)/gates_sustained.tsv POWER_LISTED=registers \
	    POWER_ACTIVITY=$(POWER_BASE) POWER_OUT=$(POWER_OUT)/estimate_instances.tsv \
	    openroad -no_init -no_splash -exit -threads 2 scripts/power/estimate.tcl | grep -v '^\[WARNING' | tee $(POWER_OUT)/estimate.txt
	CLASSIFY_DATABASE=$(POWER_STAGE) CLASSIFY_OUT=$(POWER_OUT)/estimate_clock_network.tsv \
	    openroad -no_init -no_splash -exit scripts/power/classify.tcl
	python3 scripts/power/power_breakdown.py $(POWER_OUT)/estimate_clock_network.tsv $(POWER_OUT)/estimate_instances.tsv \
	    | tee -a $(POWER_OUT)/estimate.txt

# SRAM power of the sustained workload counted by access, an estimate beside
# sign-off's figure
.PHONY: sram-access
sram-access:
	python3 scripts/power/sram_access.py $(POWER_SIGNOFF) | tee $(POWER_OUT)/sram_access.txt
