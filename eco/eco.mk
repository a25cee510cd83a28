# ============================================================================
# eco.mk: antenna ECO on the released layout
# ============================================================================

ECO_BUILD   = build/eco
ECO_OPENROAD = FLOW_BUILD=$(ECO_BUILD) /usr/bin/time -f "$@: %e s" openroad -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: eco-antenna eco-final eco-gds

eco-antenna: $(ECO_BUILD)/6_6_eco.odb
eco-final:   $(ECO_BUILD)/6_final.odb
eco-gds:     $(ECO_BUILD)/6_final.gds

# The nets come from the released database, so that the ECO protects what
# the strict deck judges on the release.
$(ECO_BUILD)/antenna_nets.tsv: $(FLOW_BUILD)/6_final.odb eco/antenna_nets.py
	mkdir -p $(ECO_BUILD)/logs
	openroad -python -no_splash -exit eco/antenna_nets.py $< $@ > $(ECO_BUILD)/logs/antenna_nets.log 2>&1 \
	    || { tail -5 $(ECO_BUILD)/logs/antenna_nets.log; exit 1; }
	tail -2 $(ECO_BUILD)/logs/antenna_nets.log

$(ECO_BUILD)/6_6_eco.odb: $(FLOW_BUILD)/6_final.odb $(ECO_BUILD)/antenna_nets.tsv eco/antenna.tcl $(FLOW_COMMON)
	ECO_START=$(FLOW_BUILD)/6_final.odb ECO_NETS=$(ECO_BUILD)/antenna_nets.tsv \
	    $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/6_6_eco.log eco/antenna.tcl

# The released final stage writes the hand-off files and extraction again.
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_6_eco.odb flow/final.tcl flow/clock_lead.tcl $(FLOW_COMMON)
	$(ECO_OPENROAD) -log $(ECO_BUILD)/logs/6_final.log flow/final.tcl

# Streamed by the released GDS recipe in a make of its own, with the ECO's
# database taken as made.
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb
	rm -f $@
	$(MAKE) --no-print-directory -f flow/flow.mk FLOW_BUILD=$(ECO_BUILD) NUM_CORES=$(NUM_CORES) -o $(ECO_BUILD)/6_final.odb $@

# Protection after the ECO, by the same estimate
$(ECO_BUILD)/antenna_nets_after.tsv: $(ECO_BUILD)/6_final.odb eco/antenna_nets.py
	openroad -python -no_splash -exit eco/antenna_nets.py $< $@ > $(ECO_BUILD)/logs/antenna_nets_after.log 2>&1 \
	    || { tail -5 $(ECO_BUILD)/logs/antenna_nets_after.log; exit 1; }
	tail -2 $(ECO_BUILD)/logs/antenna_nets_after.log
