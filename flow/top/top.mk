# Top level layout through placement, included by the project Makefile

TOP_FLOW := flow/top
TOP_ABSTRACT := $(TOP)/abstract
TOP_CORNERS := slow typ fast
TOP_LAYERS := Metal2 TopMetal1
TOP_DENSITY := 0.62
TOP_SLICE_DB := $(SLICE)/7_dpl.odb
TOP_VIEWS := $(foreach corner,$(TOP_CORNERS),$(TOP_ABSTRACT)/vbf_slice_$(corner).lib)
TOP_COMMON := $(TOP_FLOW)/load.tcl $(TOP_FLOW)/settings.tcl $(TOP_SDC) $(PLATFORM_FILES) \
	$(TOP_ABSTRACT)/vbf_slice.lef $(TOP_ABSTRACT)/vbf_slice_slow.lib

TOP_ENV = NUM_CORES=$(THREADS) DESIGN_NAME=vbf_top \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(CELL_LEF) \
	ADDITIONAL_LEFS='$(BANK_LEF) $(TOP_ABSTRACT)/vbf_slice.lef' \
	LIB_FILES='$(CELL_LIB_SLOW) $(BANK_LIB_SLOW) $(TOP_ABSTRACT)/vbf_slice_slow.lib' \
	BANK_MASTER=$(BANK_MASTER) SDC_FILE=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_DIR=$(TOP_FLOW) SLICE_FLOW_DIR=$(SLICE_FLOW) RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports \
	MIN_ROUTING_LAYER=$(word 1,$(TOP_LAYERS)) MAX_ROUTING_LAYER=$(word 2,$(TOP_LAYERS)) \
	DONT_USE_CELLS='$(SYNTH_DONT_USE)' PLACE_DENSITY=$(TOP_DENSITY) \
	SYNC_FIRST_STAGE='$(SYNC_FIRST_STAGE)'

# $(call top_stage,SCRIPT)
define top_stage
	@mkdir -p $(TOP)/logs $(TOP)/reports
	env $(TOP_ENV) $(PNR_RUN) $(1) 2>&1 | tee $(TOP)/logs/$(basename $(notdir $(1))).log
endef

# slice abstract
# Each corner's view is written in a session of its own, so that it keeps
# that corner's delays, and the LEF comes with the slow one.
$(TOP)/stamps/abstract: $(TOP_SLICE_DB) $(SLICE_SDC) $(TOP_FLOW)/abstract.tcl $(PLATFORM_FILES) FORCE
	$(call stamp,$(TOP_SLICE_DB) $(SLICE_SDC) $(TOP_FLOW)/abstract.tcl $(PLATFORM_FILES) $(KIT_FILES),$(TOP_CORNERS))

$(TOP_ABSTRACT)/vbf_slice.lef $(TOP_VIEWS) &: $(TOP)/stamps/abstract
	@mkdir -p $(TOP_ABSTRACT) $(TOP)/logs
	for corner in $(TOP_CORNERS); do \
	  env $(TOP_ENV) CORNER=$$corner ABSTRACT_DIR=$(TOP_ABSTRACT) SLICE_DB=$(TOP_SLICE_DB) SLICE_SDC=$(SLICE_SDC) \
	    $(PNR_RUN) $(TOP_FLOW)/abstract.tcl 2>&1 | tee $(TOP)/logs/abstract_$$corner.log; \
	done

# stages
$(TOP)/stamps/2_floorplan: $(TOP)/1_synth.v $(TOP_COMMON) FORCE
	$(call stamp,$(TOP)/1_synth.v $(TOP_COMMON) $(TOP_FLOW)/floorplan.tcl $(SLICE_FLOW)/tracks.tcl $(KIT_FILES),$(TOP_ENV))
$(TOP)/2_floorplan.odb: $(TOP)/stamps/2_floorplan
	$(call top_stage,$(TOP_FLOW)/floorplan.tcl)

$(TOP)/stamps/3_scan: $(TOP)/2_floorplan.odb $(TOP_COMMON) FORCE
	$(call stamp,$(TOP)/2_floorplan.odb $(TOP_COMMON) $(SLICE_FLOW)/scan.tcl,$(TOP_ENV))
$(TOP)/3_scan.odb: $(TOP)/stamps/3_scan
	$(call top_stage,$(SLICE_FLOW)/scan.tcl)

$(TOP)/stamps/4_pdn: $(TOP)/3_scan.odb $(TOP_COMMON) FORCE
	$(call stamp,$(TOP)/3_scan.odb $(TOP_COMMON) $(TOP_FLOW)/pdn.tcl,$(TOP_ENV))
$(TOP)/4_pdn.odb: $(TOP)/stamps/4_pdn
	$(call top_stage,$(TOP_FLOW)/pdn.tcl)

$(TOP)/stamps/5_gpl: $(TOP)/4_pdn.odb $(TOP_COMMON) FORCE
	$(call stamp,$(TOP)/4_pdn.odb $(TOP_COMMON) $(TOP_FLOW)/gpl.tcl,$(TOP_ENV))
$(TOP)/5_gpl.odb: $(TOP)/stamps/5_gpl
	$(call top_stage,$(TOP_FLOW)/gpl.tcl)

$(TOP)/stamps/6_stitch: $(TOP)/5_gpl.odb $(TOP_COMMON) FORCE
	$(call stamp,$(TOP)/5_gpl.odb $(TOP_COMMON) $(TOP_FLOW)/stitch.tcl,$(TOP_ENV))
$(TOP)/6_stitch.odb: $(TOP)/stamps/6_stitch
	$(call top_stage,$(TOP_FLOW)/stitch.tcl)

$(TOP)/stamps/7_dpl: $(TOP)/6_stitch.odb $(TOP_COMMON) FORCE
	$(call stamp,$(TOP)/6_stitch.odb $(TOP_COMMON) $(TOP_FLOW)/dpl.tcl,$(TOP_ENV))
$(TOP)/7_dpl.odb $(TOP)/7_dpl.def $(TOP)/7_dpl.v &: $(TOP)/stamps/7_dpl
	$(call top_stage,$(TOP_FLOW)/dpl.tcl)

# reports
$(TOP)/reports/placement_timing.rpt: $(TOP)/7_dpl.odb $(TOP_FLOW)/report.tcl
	$(call top_stage,$(TOP_FLOW)/report.tcl)

$(TOP)/reports/utilization.rpt: $(TOP)/7_dpl.odb scripts/top_utilization.tcl
	@mkdir -p $(TOP)/reports
	UTIL_DB=$< UTIL_REPORT=$@ $(PNR_RUN) scripts/top_utilization.tcl > $(TOP)/logs/utilization.log 2>&1

$(TOP)/vbf_top_placed.png: $(TOP)/7_dpl.def flow/common/picture.tcl
	env $(TOP_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -exit flow/common/picture.tcl > $(TOP)/logs/picture.log 2>&1
	test -s $@

# outline from both levels' synthesized areas
$(TOP)/reports/outline.rpt: $(SLICE)/1_synth.v $(TOP)/1_synth.v scripts/solve_outline.py $(TOP_FLOW)/settings.tcl
	@mkdir -p $(TOP)/reports
	python3 scripts/solve_outline.py --slice-netlist $(SLICE)/1_synth.v --top-netlist $(TOP)/1_synth.v \
	  --liberty $(CELL_LIB_SLOW) --bank-lef $(BANK_LEF) --bank $(BANK_MASTER) \
	  --settings $(TOP_FLOW)/settings.tcl --slice-keep-out $(SLICE_KEEP_OUT) | tee $@

# floorplan check, and its test: each damage named here must make it fail
TOP_CHECK_DAMAGE := die slices banks channels pins utilization supply chains

check-top: $(TOP)/7_dpl.odb scripts/top_check_floorplan.tcl
	CHECK_DB=$< $(PNR_RUN) scripts/top_check_floorplan.tcl > $(TOP)/logs/check_floorplan.log 2>&1 \
	  || { grep -E '^(PASS|FAIL)' $(TOP)/logs/check_floorplan.log; exit 1; }
	grep -E '^(PASS|FAIL)' $(TOP)/logs/check_floorplan.log

check-top-bad: $(TOP)/7_dpl.odb scripts/top_check_floorplan.tcl
	@for damage in $(TOP_CHECK_DAMAGE); do \
	  log=$(TOP)/logs/check_damage_$$damage.log; \
	  if CHECK_DB=$< CHECK_DAMAGE=$$damage $(PNR_RUN) scripts/top_check_floorplan.tcl > $$log 2>&1; then \
	    echo "check-top passed a design with damage '$$damage'"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$damage " $$log || { echo "check-top gave no FAIL $$damage line"; exit 1; }; \
	  echo "damage $$damage: $$(grep "^FAIL $$damage " $$log | cut -c 25-)"; \
	done

.PHONY: top-abstract place-top picture-top outline-top check-top check-top-bad
top-abstract: $(TOP_ABSTRACT)/vbf_slice.lef
place-top: $(TOP)/7_dpl.def $(TOP)/reports/placement_timing.rpt $(TOP)/reports/utilization.rpt
	@cat $(TOP)/reports/placement_timing.rpt $(TOP)/reports/utilization.rpt
picture-top: $(TOP)/vbf_top_placed.png
outline-top: $(TOP)/reports/outline.rpt
