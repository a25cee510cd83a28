# ============================================================================
# antenna.mk: strict antenna deck on the final GDS
# ============================================================================

ANTENNA_GDS     ?= build/flow/6_final.gds
ANTENNA_OUT     ?= build/antenna
ANTENNA_THREADS ?= 4
ANTENNA_DECKS    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-strict

# The kit's deck counts a diode that only a higher metal joins. The copy made
# here counts a diode at a layer only where the metal up to that layer
# reaches it, and never marks a net as protected as a whole.
antenna-strict:
	rm -rf $(ANTENNA_OUT)
	mkdir -p $(ANTENNA_OUT)
	test -s $(ANTENNA_GDS) || { echo "antenna-strict: no GDS at $(ANTENNA_GDS)"; exit 1; }
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
	    -e 's/{ var =>/{ "d" => diode, var =>/' \
	    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" \
	    $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_OUT)/strict.drc
	python3 scripts/antenna_markers.py --deck $(ANTENNA_OUT)/strict.drc
	/usr/bin/time -f "antenna-strict: %e s" klayout -b -r $(ANTENNA_OUT)/strict.drc \
	    -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=bdec -rd threads=$(ANTENNA_THREADS) \
	    -rd report=$(abspath $(ANTENNA_OUT))/strict.lyrdb > $(ANTENNA_OUT)/strict.log 2>&1 \
	    || { tail -5 $(ANTENNA_OUT)/strict.log; exit 1; }
	python3 scripts/antenna_markers.py --report $(ANTENNA_OUT)/strict.lyrdb --log $(ANTENNA_OUT)/strict.log
