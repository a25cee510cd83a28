# ============================================================================
# flow.mk: synthesis and physical stages of bdec to GDS
# ============================================================================

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# A trial synthesis at another lane count goes to a build folder of its own:
#   make synth EQ_LANES=3 FLOW_BUILD=build/flow/lanes3
EQ_LANES   ?=
FLOW_BUILD ?= build/flow

ORFS_WORK    = $(FLOW_BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/bdec/base
ORFS         = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
               WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(RTL_FILES)" \
               $(if $(EQ_LANES),VERILOG_TOP_PARAMS="EQ_LANES $(EQ_LANES)")
OPENROAD     = FLOW_BUILD=$(FLOW_BUILD) /usr/bin/time -f "$@: %e s" openroad -no_init -no_splash -exit -threads $(NUM_CORES)

CONSTRAINTS  = $(wildcard constraints/*.sdc constraints/*.tcl)
FLOW_COMMON  = flow/load.tcl $(CONSTRAINTS)

.PHONY: synth floorplan pdn scan place cts grt route eco final gds check-floorplan clock-wires

# ----------------------------------------------------------------------------
# Synthesis (ORFS)
# ----------------------------------------------------------------------------

synth: $(FLOW_BUILD)/1_synth.v

$(FLOW_BUILD)/1_synth.v: $(RTL_FILES) flow/config.mk flow/synth_canonicalize.tcl $(CONSTRAINTS)
	mkdir -p $(FLOW_BUILD)/logs
	rm -f $(ORFS_RESULTS)/1_*
	/usr/bin/time -f "$@: %e s" $(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/ihp-sg13g2/bdec/base/synth_stat.txt $(FLOW_BUILD)/logs/1_synth_stat.txt
	$(OPENROAD) -log $(FLOW_BUILD)/logs/1_synth_units.log flow/synth_units.tcl

# ----------------------------------------------------------------------------
# Physical stages (own OpenROAD scripts)
# ----------------------------------------------------------------------------

floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn:       $(FLOW_BUILD)/3_pdn.odb
scan:      $(FLOW_BUILD)/4_scan.odb
place:     $(FLOW_BUILD)/5_place.odb

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(FLOW_BUILD)/logs/2_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(FLOW_BUILD)/logs/3_pdn.log flow/pdn.tcl

$(FLOW_BUILD)/4_scan.odb: $(FLOW_BUILD)/3_pdn.odb flow/scan.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(FLOW_BUILD)/logs/4_scan.log flow/scan.tcl

$(FLOW_BUILD)/5_place.odb: $(FLOW_BUILD)/4_scan.odb flow/place.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(FLOW_BUILD)/logs/5_place.log flow/place.tcl

cts:   $(FLOW_BUILD)/6_1_cts.odb
grt:   $(FLOW_BUILD)/6_2_grt.odb
route: $(FLOW_BUILD)/6_3_route.odb
eco:   $(FLOW_BUILD)/6_6_eco.odb
final: $(FLOW_BUILD)/6_final.odb
gds:   $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/6_1_cts.odb: $(FLOW_BUILD)/5_place.odb flow/cts.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(FLOW_BUILD)/logs/6_1_cts.log flow/cts.tcl

$(FLOW_BUILD)/6_2_grt.odb: $(FLOW_BUILD)/6_1_cts.odb flow/grt.tcl flow/macro_antennas.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(FLOW_BUILD)/logs/6_2_grt.log flow/grt.tcl

$(FLOW_BUILD)/6_3_route.odb: $(FLOW_BUILD)/6_2_grt.odb flow/route.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(FLOW_BUILD)/logs/6_3_route.log flow/route.tcl

$(FLOW_BUILD)/6_4_eco_in.spef: $(FLOW_BUILD)/6_3_route.odb flow/extract.tcl flow/load.tcl
	EXTRACT_DATABASE=$< EXTRACT_SPEF=$@ $(OPENROAD) -log $(FLOW_BUILD)/logs/6_4_extract.log flow/extract.tcl

$(FLOW_BUILD)/6_4_eco.odb: $(FLOW_BUILD)/6_3_route.odb $(FLOW_BUILD)/6_4_eco_in.spef flow/eco.tcl flow/clock_lead.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(FLOW_BUILD)/logs/6_4_eco.log flow/eco.tcl

$(FLOW_BUILD)/6_5_eco_in.spef: $(FLOW_BUILD)/6_4_eco.odb flow/extract.tcl flow/load.tcl
	EXTRACT_DATABASE=$< EXTRACT_SPEF=$@ $(OPENROAD) -log $(FLOW_BUILD)/logs/6_5_extract.log flow/extract.tcl

$(FLOW_BUILD)/6_5_eco.odb: $(FLOW_BUILD)/6_4_eco.odb $(FLOW_BUILD)/6_5_eco_in.spef flow/eco.tcl flow/clock_lead.tcl $(FLOW_COMMON)
	ECO_ROUND=2 $(OPENROAD) -log $(FLOW_BUILD)/logs/6_5_eco.log flow/eco.tcl

# A third round mends what the second round's routing left: in run 42 one
# tap table endpoint missed setup by 0.012 ns at slow and one macro clock pin
# led by 0.918 ns after it.
$(FLOW_BUILD)/6_6_eco_in.spef: $(FLOW_BUILD)/6_5_eco.odb flow/extract.tcl flow/load.tcl
	EXTRACT_DATABASE=$< EXTRACT_SPEF=$@ $(OPENROAD) -log $(FLOW_BUILD)/logs/6_6_extract.log flow/extract.tcl

$(FLOW_BUILD)/6_6_eco.odb: $(FLOW_BUILD)/6_5_eco.odb $(FLOW_BUILD)/6_6_eco_in.spef flow/eco.tcl flow/clock_lead.tcl $(FLOW_COMMON)
	ECO_ROUND=3 $(OPENROAD) -log $(FLOW_BUILD)/logs/6_6_eco.log flow/eco.tcl

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_6_eco.odb flow/final.tcl flow/clock_lead.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(FLOW_BUILD)/logs/6_final.log flow/final.tcl

# Clock wiring of each routed stage against the stage before. CLOCK_TABLES
# puts the tables elsewhere when FLOW_BUILD cannot be written.
CLOCK_STAGES  = 6_3_route 6_4_eco 6_5_eco 6_6_eco 6_final
CLOCK_TABLES ?= $(FLOW_BUILD)/clock_wires

clock-wires:
	mkdir -p $(CLOCK_TABLES)
	for stage in $(CLOCK_STAGES); do \
	  CLOCK_DATABASE=$(FLOW_BUILD)/$$stage.odb CLOCK_TABLE=$(CLOCK_TABLES)/$$stage.tsv \
	    openroad -no_init -no_splash -exit -threads 1 -log $(CLOCK_TABLES)/$$stage.log flow/clock_wire_table.tcl || exit 1; \
	done
	status=0; previous=; \
	for stage in $(CLOCK_STAGES); do \
	  if [ -n "$$previous" ]; then \
	    tclsh flow/clock_wire_check.tcl $(CLOCK_TABLES)/$$previous.tsv $(CLOCK_TABLES)/$$stage.tsv || status=1; \
	  fi; \
	  previous=$$stage; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# GDS (KLayout)
# ----------------------------------------------------------------------------

# The technology file lists the LEFs with absolute paths, because KLayout
# resolves them from the DEF's folder and drops the vias of any it misses.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS  = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
STREAM_LEFS  = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
STREAM_GDS   = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	mkdir -p $(FLOW_BUILD)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --lef-files $(STREAM_LEFS) \
	  --reference-dir $(abspath $(FLOW_BUILD)) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  /usr/bin/time -f "$@: %e s" klayout -zz -rd design_name=bdec -rd in_def=$(FLOW_BUILD)/6_final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/6_gds.log 2>&1

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

# CHECK_DATABASE picks another database, the final one at sign-off.
CHECK_DATABASE ?= $(FLOW_BUILD)/5_place.odb

check-floorplan: $(CHECK_DATABASE)
	mkdir -p $(FLOW_BUILD)/logs
	CHECK_DATABASE=$(CHECK_DATABASE) $(OPENROAD) -log $(FLOW_BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl
