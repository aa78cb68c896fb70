# Top level layout through placement, included by the project Makefile

TOP_FLOW := flow/top
TOP_ABSTRACT := $(TOP)/abstract
TOP_OUTLINE := $(TOP)/reports/outline.rpt
TOP_CORNERS := slow typ fast
TOP_LAYERS := Metal2 TopMetal1
TOP_DENSITY := 0.62
TOP_SLICE_DB ?= $(SLICE)/final.odb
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
	SYNC_FIRST_STAGE='$(SYNC_FIRST_STAGE)' OUTLINE_REPORT=$(TOP_OUTLINE) $(if $(SPARES),PLACE_INPUT=6_spares.odb) $(TIE_SHARE_ENV) \
	$(if $(TOP_KEPT_PINS),KEPT_PINS=$(TOP_KEPT_PINS)) $(if $(TOP_PLACE_WIRELENGTH_ONLY),PLACE_WIRELENGTH_ONLY=1) $(if $(TOP_PLACE_RECOVER_MARGIN),PLACE_RECOVER_MARGIN=$(TOP_PLACE_RECOVER_MARGIN))

# $(call top_stage,SCRIPT)
define top_stage
	@mkdir -p $(TOP)/logs $(TOP)/reports
	env $(TOP_ENV) $(PNR_RUN) $(1) 2>&1 | tee $(TOP)/logs/$(basename $(notdir $(1))).log
endef

# slice abstract
# Each corner's view is written in a session of its own, so that it keeps
# that corner's delays, and the LEF comes with the slow one.
$(TOP)/stamps/abstract: $(TOP_SLICE_DB) $(SLICE_SDC) $(TOP_FLOW)/abstract.tcl $(PLATFORM_FILES) FORCE
	$(call stamp,$(TOP_SLICE_DB) $(SLICE_SDC) $(TOP_FLOW)/abstract.tcl $(PLATFORM_FILES) $(KIT_FILES),$(TOP_CORNERS) $(ABSTRACT_LEF_OPTIONS))

$(TOP_ABSTRACT)/vbf_slice.lef $(TOP_VIEWS) &: $(TOP)/stamps/abstract
	@mkdir -p $(TOP_ABSTRACT) $(TOP)/logs
	for corner in $(TOP_CORNERS); do \
	  env $(TOP_ENV) CORNER=$$corner ABSTRACT_DIR=$(TOP_ABSTRACT) SLICE_DB=$(TOP_SLICE_DB) SLICE_SDC=$(SLICE_SDC) \
	    LEF_OPTIONS='$(ABSTRACT_LEF_OPTIONS)' \
	    $(PNR_RUN) $(TOP_FLOW)/abstract.tcl 2>&1 | tee $(TOP)/logs/abstract_$$corner.log; \
	done

# stages
# A revision that drops into an earlier floorplan names in TOP_KEPT_PINS the
# place_pin commands that put every pin where that layout has it.
TOP_KEPT_PINS ?=

$(TOP)/stamps/2_floorplan: $(TOP)/1_synth.v $(TOP_OUTLINE) $(TOP_COMMON) $(TOP_KEPT_PINS) FORCE
	$(call stamp,$(TOP)/1_synth.v $(TOP_OUTLINE) $(TOP_COMMON) $(TOP_FLOW)/floorplan.tcl $(SLICE_FLOW)/tracks.tcl $(KIT_FILES) \
	  $(TOP_KEPT_PINS),$(TOP_ENV))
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

# spare clusters (see the slice's)
TOP_SPARE_GATES := u_root_gates.u_accumulator_gate.u_gate u_root_gates.u_transmit_gate.u_gate
TOP_PLACE_INPUT := $(if $(SPARES),6_spares,6_stitch)
# The trunk repeaters are placed in the strip above the slices at the clock
# tree stage, within about 45 um of the slices' top edge.
TOP_SPARE_TRUNK := SPARE_TRUNK_BLOCK=vbf_slice SPARE_TRUNK_CLEAR=60 SPARE_SKIP_PORTS=fe_*
# The count of clusters that the utilization window leaves room for, when it
# binds before the reach does; empty for no limit.
TOP_SPARE_CLUSTERS ?=
TOP_SPARE_COUNT = $(if $(TOP_SPARE_CLUSTERS),SPARE_CLUSTERS=$(TOP_SPARE_CLUSTERS))

$(TOP)/stamps/6_spares: $(TOP)/6_stitch.odb $(TOP_COMMON) $(SPARE_SCRIPTS) FORCE
	$(call stamp,$(TOP)/6_stitch.odb $(TOP_COMMON) $(SPARE_SCRIPTS),$(TOP_ENV) $(SPARE_ENV) $(TOP_SPARE_GATES) $(TOP_SPARE_TRUNK) $(TOP_SPARE_COUNT))
$(TOP)/6_spares.odb $(TOP)/spares.tsv &: $(TOP)/stamps/6_spares
	@mkdir -p $(TOP)/logs $(TOP)/reports
	env $(TOP_ENV) $(SPARE_ENV) SPARE_CLOCK_GATES='$(TOP_SPARE_GATES)' $(TOP_SPARE_TRUNK) $(TOP_SPARE_COUNT) STAGE_INPUT=$(TOP)/6_stitch.odb \
	  STAGE_OUTPUT=$(TOP)/6_spares.odb SPARE_RECORD=$(TOP)/spares.tsv \
	  $(PNR_RUN) $(SPARE_FLOW)/clusters.tcl 2>&1 | tee $(TOP)/logs/spares.log

$(TOP)/stamps/7_dpl: $(TOP)/$(TOP_PLACE_INPUT).odb $(TOP_COMMON) FORCE
	$(call stamp,$(TOP)/$(TOP_PLACE_INPUT).odb $(TOP_COMMON) $(TOP_FLOW)/dpl.tcl $(if $(TIE_SHARE_FANOUT),flow/common/ties.tcl),$(TOP_ENV))
$(TOP)/7_dpl.odb $(TOP)/7_dpl.def $(TOP)/7_dpl.v &: $(TOP)/stamps/7_dpl
	$(call top_stage,$(TOP_FLOW)/dpl.tcl)

# clock tree, routing and GDS
# From the clock tree on, each stage times the slow and the fast corner.
TOP_FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(KIT)/sg13g2_sram/lib/$(BANK_MASTER)_fast_1p32V_m55C.lib $(TOP_ABSTRACT)/vbf_slice_fast.lib

# clock tree
TOP_CLOCK_LAYER := Metal3
TOP_CTS_BUFFERS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
TOP_CTS_ROOT := sg13g2_buf_16
TOP_CTS_CLUSTER := 8
TOP_CTS_SLEW := 0.15
TOP_CTS_SKEW := 0.25
TOP_ROOT_GATE := sg13g2_slgcp_1
TOP_BANK_LEAD := 1.4
TOP_BANK_SLEW := 0.17
TOP_BANK_BUFFER := sg13g2_buf_8
TOP_SETUP_MARGIN := 0.2
TOP_MAX_TRANSITION := 0.6
TOP_HOLD_MARGIN := 0.05
TOP_DIODE := sg13g2_antennanp
TOP_PORT_BUFFER := sg13g2_buf_2
TOP_RESET_BRANCH_PIN := core_rst_n
TOP_RESET_BRANCH_BUFFER := sg13g2_buf_16
TOP_RESET_BRANCH_REPEATER := sg13g2_buf_4
TOP_TRUNK_REACH := 700
TOP_TRUNK_REPEATER := sg13g2_buf_16

# single spares in the fe_ band row, in a revision with spares
TOP_BAND_SPARE_PITCH := 150

# routing
TOP_GRT_ADJUSTMENTS := Metal2 0.25 Metal3 0.1 Metal4 0.05 Metal5 0.0 TopMetal1 0.0
TOP_ANTENNA_MARGIN := 10
TOP_ROUTE_THREADS ?= $(THREADS)
TOP_ROUTED_SETUP_MARGIN := 0.3
TOP_ROUTED_HOLD_MARGIN := 0.06

# fill
TOP_FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

TOP_LATE_ENV = $(TOP_ENV) FAST_LIB_FILES='$(TOP_FAST_LIBS)' CLOCK_MIN_LAYER=$(TOP_CLOCK_LAYER) \
	CTS_BUFFERS='$(TOP_CTS_BUFFERS)' CTS_ROOT_BUFFER=$(TOP_CTS_ROOT) CTS_CLUSTER_SIZE=$(TOP_CTS_CLUSTER) \
	CTS_MAX_SLEW=$(TOP_CTS_SLEW) CTS_MAX_SKEW=$(TOP_CTS_SKEW) ROOT_GATE_CELL=$(TOP_ROOT_GATE) BANK_LEAD=$(TOP_BANK_LEAD) \
	BANK_CLOCK_SLEW=$(TOP_BANK_SLEW) BANK_CLOCK_BUFFER=$(TOP_BANK_BUFFER) SETUP_MARGIN=$(TOP_SETUP_MARGIN) MAX_TRANSITION=$(TOP_MAX_TRANSITION) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	DIODE_CELL=$(TOP_DIODE) PORT_BUFFER=$(TOP_PORT_BUFFER) GRT_ADJUSTMENTS='$(TOP_GRT_ADJUSTMENTS)' ANTENNA_MARGIN=$(TOP_ANTENNA_MARGIN) \
	FILL_CELLS='$(TOP_FILL_CELLS)' ROUTED_SETUP_MARGIN=$(TOP_ROUTED_SETUP_MARGIN) \
	ROUTED_HOLD_MARGIN=$(TOP_ROUTED_HOLD_MARGIN) RESET_BRANCH_PIN=$(TOP_RESET_BRANCH_PIN) \
	RESET_BRANCH_BUFFER=$(TOP_RESET_BRANCH_BUFFER) \
	RESET_BRANCH_REPEATER=$(TOP_RESET_BRANCH_REPEATER) TRUNK_REACH=$(TOP_TRUNK_REACH) TRUNK_REPEATER=$(TOP_TRUNK_REPEATER) \
	$(if $(SPARES),BAND_SPARE_PITCH=$(TOP_BAND_SPARE_PITCH)) $(if $(TOP_TRUNK_GATES),TRUNK_GATES=1)
TOP_ROUTED_ENV = $(TOP_LATE_ENV) CLOCK_TREE_BUILT=1 ROUTE_THREADS=$(TOP_ROUTE_THREADS) \
	$(if $(TOP_LEF_VIA_RESISTANCE),LEF_VIA_RESISTANCE=1) $(if $(TOP_CLOCK_RESIZE),CLOCK_RESIZE='$(TOP_CLOCK_RESIZE)')
TOP_LATE_COMMON := $(TOP_COMMON) $(TOP_ABSTRACT)/vbf_slice_fast.lib $(TOP_FLOW)/figures.tcl

# $(call top_late_stage,ENVIRONMENT,SCRIPT)
define top_late_stage
	@mkdir -p $(TOP)/logs $(TOP)/reports
	env $(1) $(PNR_RUN) $(2) 2>&1 | tee $(TOP)/logs/$(basename $(notdir $(2))).log
endef

$(TOP)/stamps/8_cts: $(TOP)/7_dpl.odb $(TOP_LATE_COMMON) FORCE
	$(call stamp,$(TOP)/7_dpl.odb $(TOP_LATE_COMMON) $(TOP_FLOW)/cts.tcl $(if $(SPARES),$(SPARE_FLOW)/band.tcl),$(TOP_LATE_ENV))
$(TOP)/8_cts.odb: $(TOP)/stamps/8_cts
	$(call top_late_stage,$(TOP_LATE_ENV),$(TOP_FLOW)/cts.tcl)

# Each slice's scan_en pin is driven from the earliest stage of its chain
# within reach, which takes the last stages off the top's worst setup path.
TOP_SHORTCUT_PINS := u_slice0/scan_en u_slice1/scan_en u_slice2/scan_en u_slice3/scan_en
TOP_SHORTCUT_REACH := 300
TOP_GRT_ENV = $(TOP_ROUTED_ENV) SHORTCUT_PINS='$(TOP_SHORTCUT_PINS)' SHORTCUT_REACH=$(TOP_SHORTCUT_REACH)

$(TOP)/stamps/9_grt: $(TOP)/8_cts.odb $(TOP_LATE_COMMON) FORCE
	$(call stamp,$(TOP)/8_cts.odb $(TOP_LATE_COMMON) $(TOP_FLOW)/grt.tcl $(TOP_FLOW)/shortcut.tcl,$(TOP_GRT_ENV))
$(TOP)/9_grt.odb: $(TOP)/stamps/9_grt
	$(call top_late_stage,$(TOP_GRT_ENV),$(TOP_FLOW)/grt.tcl)

$(TOP)/stamps/10_drt: $(TOP)/9_grt.odb $(TOP_LATE_COMMON) FORCE
	$(call stamp,$(TOP)/9_grt.odb $(TOP_LATE_COMMON) $(TOP_FLOW)/drt.tcl flow/common/lef_vias.tcl flow/eco/common.tcl tools/pnr_hooks.tcl,$(TOP_ROUTED_ENV))
$(TOP)/10_drt.odb: $(TOP)/stamps/10_drt
	$(call top_late_stage,$(TOP_ROUTED_ENV),$(TOP_FLOW)/drt.tcl)

$(TOP)/stamps/11_fill: $(TOP)/10_drt.odb $(TOP_LATE_COMMON) FORCE
	$(call stamp,$(TOP)/10_drt.odb $(TOP_LATE_COMMON) $(TOP_FLOW)/fill.tcl,$(TOP_ROUTED_ENV))
$(TOP)/11_fill.odb: $(TOP)/stamps/11_fill
	$(call top_late_stage,$(TOP_ROUTED_ENV),$(TOP_FLOW)/fill.tcl)

$(TOP)/stamps/final: $(TOP)/11_fill.odb $(TOP_LATE_COMMON) FORCE
	$(call stamp,$(TOP)/11_fill.odb $(TOP_LATE_COMMON) $(TOP_FLOW)/final.tcl flow/common/lef_vias.tcl,$(TOP_ROUTED_ENV))
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v &: $(TOP)/stamps/final
	$(call top_late_stage,$(TOP_ROUTED_ENV),$(TOP_FLOW)/final.tcl)

# GDS: the routed top with the kit's cells, the banks and the routed slice
TOP_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
TOP_GDS_LEFS := $(TECH_LEF) $(CELL_LEF) $(BANK_LEF) $(TOP_ABSTRACT)/vbf_slice.lef
TOP_GDS_LAYOUTS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(BANK_MASTER).gds
TOP_GDS_BLOCKS := $(SLICE)/final.gds

$(TOP)/final.gds: $(TOP)/final.def $(TOP_FLOW)/gds.py $(TOP_GDS_LEFS) $(TOP_GDS_LAYOUTS) $(TOP_GDS_BLOCKS) $(TOP_LAYER_MAP)
	klayout -zz -r $(TOP_FLOW)/gds.py -rd design_def=$(abspath $<) -rd top_cell=vbf_top \
	  -rd lefs='$(abspath $(TOP_GDS_LEFS))' -rd layouts='$(abspath $(TOP_GDS_LAYOUTS))' \
	  -rd blocks='$(abspath $(TOP_GDS_BLOCKS))' \
	  -rd layer_map=$(TOP_LAYER_MAP) -rd gds_out=$(abspath $(@:.gds=.new.gds)) > $(TOP)/logs/gds.log 2>&1 \
	  || { tail -n 5 $(TOP)/logs/gds.log; exit 1; }
	tail -n 1 $(TOP)/logs/gds.log
	mv $(@:.gds=.new.gds) $@

$(TOP)/vbf_top_routed.png: $(TOP)/final.def flow/common/picture.tcl
	env $(TOP_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -exit flow/common/picture.tcl > $(TOP)/logs/picture_routed.log 2>&1
	test -s $@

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
# A revision that must drop into the same floorplan takes the released
# outline instead, named by TOP_OUTLINE_KEPT.
TOP_OUTLINE_KEPT ?=
ifeq ($(TOP_OUTLINE_KEPT),)
$(TOP_OUTLINE): $(SLICE)/1_synth.v $(TOP)/1_synth.v scripts/solve_outline.py $(TOP_FLOW)/settings.tcl
	@mkdir -p $(TOP)/reports
	python3 scripts/solve_outline.py --slice-netlist $(SLICE)/1_synth.v --top-netlist $(TOP)/1_synth.v \
	  --liberty $(CELL_LIB_SLOW) --bank-lef $(BANK_LEF) --bank $(BANK_MASTER) \
	  --settings $(TOP_FLOW)/settings.tcl --slice-keep-out $(SLICE_KEEP_OUT) | tee $@
else
$(TOP_OUTLINE): $(TOP_OUTLINE_KEPT)
	@mkdir -p $(TOP)/reports
	cp $< $@
endif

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

.PHONY: top-abstract place-top picture-top outline-top check-top check-top-bad route-top gds-top
route-top: $(TOP)/final.def
	@cat $(TOP)/reports/final_timing.rpt $(TOP)/reports/final_clock.rpt $(TOP)/reports/final_hold_cells.rpt
gds-top: $(TOP)/final.gds $(TOP)/vbf_top_routed.png
top-abstract: $(TOP_ABSTRACT)/vbf_slice.lef
place-top: $(TOP)/7_dpl.def $(TOP)/reports/placement_timing.rpt $(TOP)/reports/utilization.rpt
	@cat $(TOP)/reports/placement_timing.rpt $(TOP)/reports/utilization.rpt
picture-top: $(TOP)/vbf_top_placed.png
outline-top: $(TOP)/reports/outline.rpt
