# Mothallah-VBF build flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS := 4
# The top-level ECO layout that the ECO checks read: vbf_top_eco, or the
# functional ECO built on it, vbf_top_eco2. Set before the includes, whose
# prerequisite lists name it.
ECO_TOP ?= vbf_top_eco
# the slice that the ECO checks read beside it
ECO_SLICE_NAME ?= vbf_slice_eco
BUILD := build

include tools/tools.mk

# kit
# The layout takes the technology and cell LEF of the kit's OpenROAD platform,
# whose via rules sign-off reads the DEF with. They, the RC values and the
# extraction rules are copied into the build folder at run time.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_SOURCE := $(FLOW_HOME)/platforms/ihp-sg13g2
PLATFORM_DIR := $(BUILD)/platform
PLATFORM_FILES := $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
	$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

$(PLATFORM_DIR)/%: $(PLATFORM_SOURCE)/%
	@mkdir -p $(@D)
	cp $< $@

BANK_MASTER := RM_IHPSG13_1P_1024x64_c2_bm_bist
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
BANK_LEF := $(KIT)/sg13g2_sram/lef/$(BANK_MASTER).lef
CELL_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
BANK_LIB_SLOW := $(KIT)/sg13g2_sram/lib/$(BANK_MASTER)_slow_1p08V_125C.lib
KIT_FILES := $(PLATFORM_FILES) $(BANK_LEF) $(CELL_LIB_SLOW) $(BANK_LIB_SLOW)

# sources
RTL_COMMON := rtl/vbf_pkg.sv $(sort $(wildcard rtl/common/*.sv))
SLICE_RTL ?= $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL ?= $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv rtl/top/*.sv))
SLICE_SDC := constraints/vbf_slice.sdc
TOP_SDC := constraints/vbf_top.sdc

# content stamps
# Each stage is redone only when the content of its inputs changes, not their
# dates. $(call stamp,FILES,SETTINGS) writes the hash of the files' content
# and the settings to $@, and leaves the file and its date alone if the hash
# is the same, so make sees the stamp as new only after a real change.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d ' ' -f 1; echo '$(strip $(2))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "changed: $(@F)"; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
SYNTH_ENV = SYNTH_THREADS=$(THREADS) \
	SYNTH_STDCELL_LIB=$(CELL_LIB_SLOW) SYNTH_MACRO_LIB=$(BANK_LIB_SLOW) \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(CELL_LEF) SYNTH_MACRO_LEF=$(BANK_LEF) \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_SDC_DIR=/opt/signoff $(if $(SYNTH_OPTIONS),SYNTH_OPTIONS='$(SYNTH_OPTIONS)')

# $(call synthesize,LEVEL,TOP,SOURCES,SDC,RESETS,BLACKBOXES)
define synthesize
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	rm -rf $(BUILD)/$(1)/1_stages
	env $(SYNTH_ENV) SYNTH_TOP=$(2) SYNTH_SOURCES='$(3)' SYNTH_SDC=$(4) SYNTH_RESETS='$(5)' SYNTH_BLACKBOXES='$(6)' \
	  SYNTH_NETLIST=$(BUILD)/$(1)/1_synth.v.new SYNTH_STAGES=$(BUILD)/$(1)/1_stages \
	  SYNTH_REPORTS=$(BUILD)/$(1)/reports \
	  $(SYNTH_RUN) 2>&1 | tee $(BUILD)/$(1)/logs/1_synth.log
	mv $(BUILD)/$(1)/1_synth.v.new $(BUILD)/$(1)/1_synth.v
endef

# slice
SLICE := $(BUILD)/vbf_slice
SLICE_FLOW := flow/slice
SLICE_COMMON := $(SLICE_FLOW)/load.tcl $(SLICE_FLOW)/strict_sdc.tcl $(SLICE_SDC) $(PLATFORM_FILES)
SLICE_LAYERS := Metal1 Metal5
SLICE_DENSITY := 0.60
SLICE_UTILIZATION := 52
SLICE_UTILIZATION_TOLERANCE := 5
SLICE_RESETS := core_rst_n
SLICE_KEEP_OUT := 10.0
SLICE_CHAINS := 8
SLICE_CHAIN_LIMIT := 512
SYNC_FIRST_STAGE := *stage1*

SLICE_ENV = NUM_CORES=$(THREADS) DESIGN_NAME=vbf_slice \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(CELL_LEF) ADDITIONAL_LEFS=$(BANK_LEF) \
	LIB_FILES='$(CELL_LIB_SLOW) $(BANK_LIB_SLOW)' BANK_MASTER=$(BANK_MASTER) \
	SDC_FILE=$(SLICE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(SLICE_FLOW) \
	RESULTS_DIR=$(SLICE) REPORTS_DIR=$(SLICE)/reports \
	MIN_ROUTING_LAYER=$(word 1,$(SLICE_LAYERS)) MAX_ROUTING_LAYER=$(word 2,$(SLICE_LAYERS)) \
	DONT_USE_CELLS='$(SYNTH_DONT_USE)' PLACE_DENSITY=$(SLICE_DENSITY) \
	SCAN_CHAINS=$(SLICE_CHAINS) SCAN_CHAIN_LIMIT=$(SLICE_CHAIN_LIMIT) \
	SYNC_FIRST_STAGE='$(SYNC_FIRST_STAGE)' $(if $(SPARES),PLACE_INPUT=6_spares.odb) $(TIE_SHARE_ENV)

# $(call slice_stage,NAME)
define slice_stage
	@mkdir -p $(SLICE)/logs $(SLICE)/reports
	env $(SLICE_ENV) $(PNR_RUN) $(SLICE_FLOW)/$(1).tcl 2>&1 | tee $(SLICE)/logs/$(1).log
endef

$(SLICE)/stamps/1_synth: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl $(PLATFORM_FILES) FORCE
	$(call stamp,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl $(KIT_FILES),$(SYNTH_ENV) $(SLICE_RTL) $(SLICE_RESETS))
$(SLICE)/1_synth.v: $(SLICE)/stamps/1_synth
	$(call synthesize,$(notdir $(SLICE)),vbf_slice,$(SLICE_RTL),$(SLICE_SDC),$(SLICE_RESETS),)

# The slice's width and height come from the joint outline solver (the top's
# outline report), which sizes both levels together from their netlists.
SLICE_OUTLINE_REPORT := $(BUILD)/vbf_top/reports/outline.rpt
SLICE_PIN_BAND := 7.56

$(SLICE)/stamps/2_floorplan: $(SLICE)/1_synth.v $(SLICE_OUTLINE_REPORT) $(SLICE_COMMON) FORCE
	$(call stamp,$(SLICE)/1_synth.v $(SLICE_OUTLINE_REPORT) $(SLICE_COMMON) $(SLICE_FLOW)/floorplan.tcl \
	  $(SLICE_FLOW)/tracks.tcl $(KIT_FILES),$(SLICE_ENV) $(SLICE_PIN_BAND) $(SLICE_KEEP_OUT))
$(SLICE)/2_floorplan.odb: $(SLICE)/stamps/2_floorplan
	@mkdir -p $(SLICE)/reports
	awk '/^solution/ && $$2 != "exact" { print "outline: the solver found no exact solution" > "/dev/stderr" } \
	  /^slice outline/ { printf "set die_width %.2f\nset die_height %.2f\nset core_height %.2f\nset bank_halo %.2f\n", \
	  $$3, $$5, $$5 - $(SLICE_PIN_BAND), $(SLICE_KEEP_OUT); found = 1 } \
	  END { exit !found }' $(SLICE_OUTLINE_REPORT) > $(SLICE)/2_outline.tcl
	cp $(SLICE_OUTLINE_REPORT) $(SLICE)/reports/2_outline.rpt
	cat $(SLICE)/2_outline.tcl
	$(call slice_stage,floorplan)

$(SLICE)/stamps/3_scan: $(SLICE)/2_floorplan.odb $(SLICE_COMMON) FORCE
	$(call stamp,$(SLICE)/2_floorplan.odb $(SLICE_COMMON) $(SLICE_FLOW)/scan.tcl,$(SLICE_ENV))
$(SLICE)/3_scan.odb: $(SLICE)/stamps/3_scan
	$(call slice_stage,scan)

$(SLICE)/stamps/4_pdn: $(SLICE)/3_scan.odb $(SLICE_COMMON) FORCE
	$(call stamp,$(SLICE)/3_scan.odb $(SLICE)/2_outline.tcl $(SLICE_COMMON) $(SLICE_FLOW)/pdn.tcl,$(SLICE_ENV))
$(SLICE)/4_pdn.odb: $(SLICE)/stamps/4_pdn
	$(call slice_stage,pdn)

$(SLICE)/stamps/5_gpl: $(SLICE)/4_pdn.odb $(SLICE_COMMON) FORCE
	$(call stamp,$(SLICE)/4_pdn.odb $(SLICE_COMMON) $(SLICE_FLOW)/gpl.tcl,$(SLICE_ENV))
$(SLICE)/5_gpl.odb: $(SLICE)/stamps/5_gpl
	$(call slice_stage,gpl)

$(SLICE)/stamps/6_stitch: $(SLICE)/5_gpl.odb $(SLICE_COMMON) FORCE
	$(call stamp,$(SLICE)/5_gpl.odb $(SLICE_COMMON) $(SLICE_FLOW)/stitch.tcl,$(SLICE_ENV))
$(SLICE)/6_stitch.odb: $(SLICE)/stamps/6_stitch
	$(call slice_stage,stitch)

# shared tie cells, in a revision that sets TIE_SHARE_FANOUT
TIE_SHARE_FANOUT ?=
TIE_SHARE_REACH := 30
TIE_SHARE_ENV = $(if $(TIE_SHARE_FANOUT),TIE_SHARE_FANOUT=$(TIE_SHARE_FANOUT) TIE_SHARE_REACH=$(TIE_SHARE_REACH))

# spare cells, in a revision that asks for them with SPARES=1
# They are added after global placement and stitching, so that they follow
# the placed logic and stay out of every scan chain.
SPARES ?=
SPARE_FLOW := flow/spares
SPARE_SCRIPTS := $(SPARE_FLOW)/clusters.tcl scripts/spare_sites.py
SLICE_SPARE_GATES := u_lane_gate.u_gate u_staging_gate.u_gate
SPARE_REACH := 150
# Sites are chosen for a smaller reach, which leaves room for legalization.
SPARE_SITE_REACH := 140
SPARE_ENV = SPARE_REACH=$(SPARE_SITE_REACH) SPARE_FLOP_EVERY=2 SPARE_TIE_FANOUT=8 SPARE_SITES=scripts/spare_sites.py
SLICE_PLACE_INPUT := $(if $(SPARES),6_spares,6_stitch)

$(SLICE)/stamps/6_spares: $(SLICE)/6_stitch.odb $(SLICE_COMMON) $(SPARE_SCRIPTS) FORCE
	$(call stamp,$(SLICE)/6_stitch.odb $(SLICE_COMMON) $(SPARE_SCRIPTS),$(SLICE_ENV) $(SPARE_ENV) $(SLICE_SPARE_GATES))
$(SLICE)/6_spares.odb $(SLICE)/spares.tsv &: $(SLICE)/stamps/6_spares
	@mkdir -p $(SLICE)/logs $(SLICE)/reports
	env $(SLICE_ENV) $(SPARE_ENV) SPARE_CLOCK_GATES='$(SLICE_SPARE_GATES)' STAGE_INPUT=$(SLICE)/6_stitch.odb \
	  STAGE_OUTPUT=$(SLICE)/6_spares.odb SPARE_RECORD=$(SLICE)/spares.tsv \
	  $(PNR_RUN) $(SPARE_FLOW)/clusters.tcl 2>&1 | tee $(SLICE)/logs/spares.log

$(SLICE)/stamps/7_dpl: $(SLICE)/$(SLICE_PLACE_INPUT).odb $(SLICE_COMMON) FORCE
	$(call stamp,$(SLICE)/$(SLICE_PLACE_INPUT).odb $(SLICE_COMMON) $(SLICE_FLOW)/dpl.tcl $(if $(TIE_SHARE_FANOUT),flow/common/ties.tcl),$(SLICE_ENV))
$(SLICE)/7_dpl.odb $(SLICE)/7_dpl.def $(SLICE)/7_dpl.v &: $(SLICE)/stamps/7_dpl
	$(call slice_stage,dpl)
	cat $(SLICE)/reports/7_timing.rpt

.PHONY: synth-slice place-slice check-slice check-slice-bad check-slice-flow-bad ci-flow ci-bad-inputs \
	equiv-slice equiv-slice-bad early-slice clean-slice
synth-slice: $(SLICE)/1_synth.v
place-slice: $(SLICE)/7_dpl.def

# checks of the placed slice
SLICE_LEFS := --lef $(CELL_LEF) --lef $(BANK_LEF)
SLICE_CHECK := scripts/check_slice_floorplan.py $(SLICE_LEFS) --bank $(BANK_MASTER) \
	--keep-out $(SLICE_KEEP_OUT) --top-layer $(word 2,$(SLICE_LAYERS)) \
	--chains $(SLICE_CHAINS) --chain-limit $(SLICE_CHAIN_LIMIT) $(if $(SPARES),--exclude 'spare_*')
SLICE_UTILIZATION_CHECK := scripts/utilization.py $(SLICE_LEFS) \
	--target $(SLICE_UTILIZATION) --tolerance $(SLICE_UTILIZATION_TOLERANCE)

check-slice: $(SLICE)/7_dpl.def
	python3 $(SLICE_UTILIZATION_CHECK) --def $< --report $(SLICE)/reports/7_utilization.rpt
	python3 $(SLICE_CHECK) --def $< --layers $(SLICE)/reports/7_routing_layers.rpt

# Each check is run on deliberately wrong copies of the placed slice and
# must fail on each with the expected finding.
check-slice-bad: $(SLICE)/7_dpl.def
	python3 scripts/check_slice_bad.py --def $< --layers $(SLICE)/reports/7_routing_layers.rpt \
	  --out $(SLICE)/bad $(SLICE_LEFS) --bank $(BANK_MASTER) \
	  --utilization $(SLICE_UTILIZATION) --tolerance $(SLICE_UTILIZATION_TOLERANCE)

# The flow's own checks, each on a bad input: a constraint that matches
# nothing, an unconstrained endpoint, overlapping banks and a cell that the
# grid does not reach. Each stage run must fail with the expected message.
FLOW_BAD := $(SLICE)/bad/flow
# $(call expect_stage_failure,CASE,STAGE,MESSAGE,SDC)
define expect_stage_failure
	@if env $(SLICE_ENV) RESULTS_DIR=$(FLOW_BAD)/$(1) REPORTS_DIR=$(FLOW_BAD)/$(1) SDC_FILE=$(4) \
	  $(PNR_RUN) $(SLICE_FLOW)/$(2).tcl > $(FLOW_BAD)/$(1)/$(2).log 2>&1; then \
	  echo "$(1): the $(2) stage passed a bad input"; exit 1; fi
	@grep -m 1 '$(3)' $(FLOW_BAD)/$(1)/$(2).log | sed 's/^/$(1): fails as expected: /'
endef

check-slice-flow-bad: $(SLICE)/3_scan.odb $(SLICE)/6_stitch.odb
	rm -rf $(FLOW_BAD)
	mkdir -p $(FLOW_BAD)/unmatched $(FLOW_BAD)/unconstrained $(FLOW_BAD)/overlap $(FLOW_BAD)/unpowered
	cp $(SLICE)/6_stitch.odb $(FLOW_BAD)/unmatched/
	cp $(SLICE)/6_stitch.odb $(FLOW_BAD)/unconstrained/
	cp $(SLICE)/2_outline.tcl $(FLOW_BAD)/unpowered/
	{ cat $(SLICE_SDC); echo 'set_false_path -to [get_pins no_such_register/D]'; } > $(FLOW_BAD)/unmatched.sdc
	grep -v 'sum_data' $(SLICE_SDC) > $(FLOW_BAD)/unconstrained.sdc
	env DAMAGE=overlap DAMAGE_INPUT=$(SLICE)/6_stitch.odb DAMAGE_OUTPUT=$(FLOW_BAD)/overlap/6_stitch.odb \
	  $(PNR_RUN) scripts/damage_slice.tcl > $(FLOW_BAD)/overlap/damage.log 2>&1
	env DAMAGE=unpowered DAMAGE_INPUT=$(SLICE)/3_scan.odb DAMAGE_OUTPUT=$(FLOW_BAD)/unpowered/3_scan.odb \
	  $(PNR_RUN) scripts/damage_slice.tcl > $(FLOW_BAD)/unpowered/damage.log 2>&1
	$(call expect_stage_failure,unmatched,dpl,matches nothing,$(FLOW_BAD)/unmatched.sdc)
	$(call expect_stage_failure,unconstrained,dpl,unconstrained endpoints,$(FLOW_BAD)/unconstrained.sdc)
	$(call expect_stage_failure,overlap,dpl,overlaps,$(SLICE_SDC))
	$(call expect_stage_failure,unpowered,pdn,Unconnected instance,$(SLICE_SDC))

ci-flow: place-slice check-slice picture-slice

$(SLICE)/vbf_slice_placed.png: $(SLICE)/7_dpl.def flow/common/picture.tcl
	env $(SLICE_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -exit flow/common/picture.tcl > $(SLICE)/logs/picture.log 2>&1
	test -s $@

.PHONY: picture-slice
picture-slice: $(SLICE)/vbf_slice_placed.png

# slice: clock tree to GDS
# The stages after placement time the slow and the fast corner together. The
# banks' hold margin is 0.05 ns over the 0.3 ns asked, because sign-off times
# the fast corner with 12% less wire capacitance than the flow.
CELL_LIB_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
BANK_LIB_FAST := $(KIT)/sg13g2_sram/lib/$(BANK_MASTER)_fast_1p32V_m55C.lib
SLICE_ROUTE_COMMON := $(SLICE_FLOW)/corners.tcl $(SLICE_FLOW)/clock_report.tcl $(SLICE_FLOW)/strict_sdc.tcl \
	$(SLICE_SDC) $(PLATFORM_FILES) $(CELL_LIB_FAST) $(BANK_LIB_FAST)

SLICE_ROUTE_ENV = $(SLICE_ENV) FAST_LIB_FILES='$(CELL_LIB_FAST) $(BANK_LIB_FAST)' \
	CTS_CLUSTER_SIZE=8 CTS_MAX_SLEW=0.2 CTS_MAX_SKEW=0.15 \
	PORT_BUFFER=sg13g2_buf_2 CLOCK_DELAY_BUFFER=sg13g2_buf_8 CLOCK_DELAY_STAGES=2 BANK_CLOCK_BUFFER=sg13g2_buf_16 \
	SETUP_MARGIN=0.1 HOLD_MARGIN=0.1 BANK_HOLD_MARGIN=0.35 \
	GRT_LAYER_ADJUSTMENTS='Metal2 0.6 Metal3 0.5 Metal4 0.15 Metal5 0.15' \
	ANTENNA_DIODE=sg13g2_antennanp ANTENNA_MARGIN=10 \
	FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8'

# $(call slice_route_stage,NAME)
define slice_route_stage
	@mkdir -p $(SLICE)/logs $(SLICE)/reports
	env $(SLICE_ROUTE_ENV) $(PNR_RUN) $(SLICE_FLOW)/$(1).tcl 2>&1 | tee $(SLICE)/logs/$(1).log
endef

$(SLICE)/stamps/8_cts: $(SLICE)/7_dpl.odb $(SLICE_ROUTE_COMMON) FORCE
	$(call stamp,$(SLICE)/7_dpl.odb $(SLICE_ROUTE_COMMON) $(SLICE_FLOW)/cts.tcl tools/pnr_hooks.tcl,$(SLICE_ROUTE_ENV))
$(SLICE)/8_cts.odb: $(SLICE)/stamps/8_cts
	$(call slice_route_stage,cts)
	cat $(SLICE)/reports/8_cts_clock.rpt $(SLICE)/reports/8_hold_buffers.rpt $(SLICE)/reports/8_cts_timing.rpt

$(SLICE)/stamps/9_grt: $(SLICE)/8_cts.odb $(SLICE_ROUTE_COMMON) FORCE
	$(call stamp,$(SLICE)/8_cts.odb $(SLICE_ROUTE_COMMON) $(SLICE_FLOW)/grt.tcl,$(SLICE_ROUTE_ENV))
$(SLICE)/9_grt.odb: $(SLICE)/stamps/9_grt
	$(call slice_route_stage,grt)
	cat $(SLICE)/reports/9_grt_timing.rpt

$(SLICE)/stamps/10_drt: $(SLICE)/9_grt.odb $(SLICE_ROUTE_COMMON) FORCE
	$(call stamp,$(SLICE)/9_grt.odb $(SLICE_ROUTE_COMMON) $(SLICE_FLOW)/drt.tcl,$(SLICE_ROUTE_ENV))
$(SLICE)/10_drt.odb: $(SLICE)/stamps/10_drt
	$(call slice_route_stage,drt)

$(SLICE)/stamps/11_fill: $(SLICE)/10_drt.odb $(SLICE_ROUTE_COMMON) FORCE
	$(call stamp,$(SLICE)/10_drt.odb $(SLICE_ROUTE_COMMON) $(SLICE_FLOW)/fill.tcl,$(SLICE_ROUTE_ENV))
$(SLICE)/11_fill.odb: $(SLICE)/stamps/11_fill
	$(call slice_route_stage,fill)

$(SLICE)/stamps/final: $(SLICE)/11_fill.odb $(SLICE_ROUTE_COMMON) FORCE
	$(call stamp,$(SLICE)/11_fill.odb $(SLICE_ROUTE_COMMON) $(SLICE_FLOW)/final.tcl,$(SLICE_ROUTE_ENV))
$(SLICE)/final.odb $(SLICE)/final.def $(SLICE)/final.v &: $(SLICE)/stamps/final
	$(call slice_route_stage,final)
	cat $(SLICE)/reports/final_clock.rpt $(SLICE)/reports/final_timing.rpt

# GDS from the final DEF, with every cell's drawn layout from the kit
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
BANK_GDS := $(KIT)/sg13g2_sram/gds/$(BANK_MASTER).gds

$(SLICE)/final.gds: $(SLICE)/final.def $(SLICE_FLOW)/gds.py $(PLATFORM_FILES) $(BANK_LEF) $(LAYER_MAP) $(CELL_GDS) $(BANK_GDS)
	klayout -zz -r $(SLICE_FLOW)/gds.py -rd design_def=$(abspath $<) -rd top_cell=vbf_slice \
	  -rd lefs='$(abspath $(TECH_LEF) $(CELL_LEF) $(BANK_LEF))' -rd layouts='$(abspath $(CELL_GDS) $(BANK_GDS))' \
	  -rd layer_map=$(abspath $(LAYER_MAP)) -rd gds_out=$(abspath $(@:.gds=.new.gds)) > $(SLICE)/logs/gds.log 2>&1
	tail -n 1 $(SLICE)/logs/gds.log
	mv $(@:.gds=.new.gds) $@

$(SLICE)/vbf_slice_routed.png: $(SLICE)/final.def flow/common/picture.tcl
	env $(SLICE_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -exit flow/common/picture.tcl > $(SLICE)/logs/picture_routed.log 2>&1
	test -s $@

# The bank lead and bank paths on the last sign-off run's parasitics
SLICE_SIGNOFF_DIR ?= $(BUILD)/signoff/vbf_slice
$(SLICE)/reports/bank_paths.rpt: $(SLICE_SIGNOFF_DIR)/report.json $(SLICE_FLOW)/bank_paths.tcl $(SLICE_FLOW)/clock_report.tcl
	env $(SLICE_ROUTE_ENV) SIGNOFF_DIR=$(SLICE_SIGNOFF_DIR) \
	  $(PNR_RUN) $(SLICE_FLOW)/bank_paths.tcl > $(SLICE)/logs/bank_paths.log 2>&1 \
	  || { tail -n 5 $(SLICE)/logs/bank_paths.log; exit 1; }
	cat $@

.PHONY: route-slice gds-slice views-slice signoff-slice bank-paths-slice
bank-paths-slice: $(SLICE)/reports/bank_paths.rpt
route-slice: $(SLICE)/final.def
gds-slice: $(SLICE)/final.gds $(SLICE)/vbf_slice_routed.png
# The top's abstract stage writes the slice's views from the routed database.
views-slice: top-abstract

# Only one whole sign-off run goes at a time on the machine.
signoff-slice: $(SLICE)/final.def $(SLICE)/final.gds $(SLICE)/1_synth.v
	@if pgrep -f "signoff[ ]run" > /dev/null; then echo "another sign-off run is going; wait for it"; exit 1; fi
	signoff run -j $(THREADS) signoff/vbf_slice.toml

# the top placed with the slice's abstract, its checks and its picture
.PHONY: ci-top
ci-top: place-top check-top check-top-bad picture-top

# every check of the slice flow on its bad inputs
ci-bad-inputs: check-slice-bad check-slice-flow-bad equiv-slice-bad prove-acquisition-bad

# equivalence of the placed, stitched netlist with the RTL
EQ_SLICE = $(EQ_RUN) vbf_slice $(1) $(2) $(SLICE)/1_stages '$(SLICE_RTL)' '$(CELL_LIB_SLOW) $(BANK_LIB_SLOW)' \
	core_clk scan_out $(THREADS) $(EQ_BUDGET_S)

equiv-slice: $(SLICE)/7_dpl.v $(SLICE)/1_synth.v
	$(call EQ_SLICE,$(SLICE),$(SLICE)/7_dpl.v)

# The same check on the placed netlist with one NAND gate turned into a NOR
# must fail.
equiv-slice-bad: $(SLICE)/7_dpl.v $(SLICE)/1_synth.v
	@mkdir -p $(SLICE)/bad/eq
	sed '0,/^ *sg13g2_nand2_1 /s//  sg13g2_nor2_1 /' $(SLICE)/7_dpl.v > $(SLICE)/bad/eq/7_dpl.v
	@if $(call EQ_SLICE,$(SLICE)/bad/eq,$(SLICE)/bad/eq/7_dpl.v) > $(SLICE)/bad/eq/run.log 2>&1; then \
	  echo "equivalence passed on a changed netlist"; exit 1; fi
	@tail -n 1 $(SLICE)/bad/eq/run.log

early-slice: $(SLICE)/7_dpl.def
	signoff run signoff/vbf_slice.toml --early $<

clean-slice:
	rm -rf $(SLICE)

# top
TOP := $(BUILD)/vbf_top
TOP_RESETS := core_rst_n host_rst_n
TOP_PARTITIONS := vbf_slice

$(TOP)/stamps/1_synth: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(PLATFORM_FILES) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(KIT_FILES),$(SYNTH_ENV) $(TOP_RTL) $(TOP_RESETS) $(TOP_PARTITIONS))
$(TOP)/1_synth.v: $(TOP)/stamps/1_synth
	$(call synthesize,$(notdir $(TOP)),vbf_top,$(TOP_RTL),$(TOP_SDC),$(TOP_RESETS),$(TOP_PARTITIONS))

.PHONY: synth-top versions
synth-top: $(TOP)/1_synth.v

versions:
	@$(TOOL_VERSIONS)

# the top's layout stages
-include flow/top/top.mk

# ---------------------------------------------------------------------------
# Checks beyond sign-off
# ---------------------------------------------------------------------------
# Each check prints a FIGURE line and fails when its limit is missed or when
# it cannot run. Each check-*-bad target gives its check a damaged input and
# fails unless the check fails on it. The checks read whatever layout is
# newest in the build folder and never start a layout stage themselves.

include tools/sim.mk

CHECKS := $(BUILD)/checks
CHECKS_BAD := $(CHECKS)/bad
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog
BANK_MODELS := $(KIT)/sg13g2_sram/verilog/$(BANK_MASTER).v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_CORNERS := slow typ fast
corner_libs = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib $(KIT)/sg13g2_sram/lib/$(BANK_MASTER)_$(2).lib
LIBS_slow := $(call corner_libs,slow_1p08V_125C,slow_1p08V_125C)
LIBS_typ := $(call corner_libs,typ_1p20V_25C,typ_1p20V_25C)
LIBS_fast := $(call corner_libs,fast_1p32V_m40C,fast_1p32V_m55C)
SLICE_VIEWS := $(TOP)/abstract
SLICE_VIEW_LEF := $(SLICE_VIEWS)/vbf_slice.lef
CHECK_SET_RC := $(PLATFORM_DIR)/setRC.tcl

# newest layout of a level
# The routed results are taken once they exist, else the last placement.
newest = $(firstword $(shell ls -t $(1) 2>/dev/null))
level_netlist = $(or $(wildcard $(BUILD)/$(1)/final.v),$(call newest,$(filter-out %/1_synth.v,$(wildcard $(BUILD)/$(1)/[0-9]_*.v))))
level_def = $(or $(wildcard $(BUILD)/$(1)/final.def),$(call newest,$(wildcard $(BUILD)/$(1)/[0-9]_*.def)))
level_db = $(or $(wildcard $(BUILD)/$(1)/final.odb),$(call newest,$(wildcard $(BUILD)/$(1)/[0-9]_*.odb)))
level_spef = $(firstword $(wildcard $(BUILD)/$(1)/final_$(2).spef $(CHECKS)/parasitics/$(1)_routed.spef))
ROUTED = $(and $(wildcard $(SLICE)/final.v),$(wildcard $(TOP)/final.v),$(call level_spef,vbf_slice,$(1)),$(call level_spef,vbf_top,$(1)))

# $(call need,FILES,COUNT) stops a recipe on a missing input; an empty
# newest layout leaves the list short of COUNT
need = for file in $(1) _; do [ "$$file" = _ ] || [ -s "$$file" ] || { echo "missing input: $$file"; exit 1; }; done; \
	[ $(words $(1)) -eq $(2) ] || { echo "missing input: a layout of a level is not in the build folder"; exit 1; }

.PHONY: checks checks-bad check-scan check-scan-bad check-reset check-reset-bad check-latency check-latency-bad \
	check-utilization check-utilization-bad check-channels check-channels-bad check-hold check-hold-bad check-power check-power-bad \
	check-clock-slew check-clock-slew-bad check-flat-timing check-flat-timing-bad signoff

checks: check-scan check-reset check-latency check-utilization check-channels check-hold check-power \
	check-clock-slew check-flat-timing check-top-share check-ir-sources check-ir-sum check-antenna-strict
checks-bad: check-scan-bad check-reset-bad check-latency-bad check-utilization-bad check-channels-bad check-hold-bad check-power-bad \
	check-clock-slew-bad check-flat-timing-bad check-top-share-bad check-ir-sources-bad check-ir-sum-bad check-antenna-strict-bad

include scripts/ir_drop.mk

# scan shift
# The kit's models give a flop's Q no delay, so in a zero-delay run a flop
# behind a clock gate or a tree buffer takes its neighbour's new value. A
# run-time copy of the models gives Q 0.1 ns.
SCAN := $(CHECKS)/scan
SCAN_CELLS := $(SCAN)/cells.v
SCAN_MODELS = $(SCAN_CELLS) $(CELL_MODELS)/sg13g2_udp.v $(BANK_MODELS)
SCAN_SLICE_PORTS := --clock core_clk --hold test_mode=1 --hold scan_en=1 --hold core_rst_n=1
SCAN_TOP_PORTS := --clock core_clk --clock host_clk --hold test_mode=1 --hold scan_en=1 \
	--hold core_rst_n=1 --hold host_rst_n=1

$(SCAN_CELLS): $(CELL_MODELS)/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' $< > $@.new
	test $$(grep -c 'buf #(0.1)' $@.new) -ge 10
	mv $@.new $@

# $(call scan_shift,LEVEL,NETLISTS,CHAINS,STITCH_LOG,PORTS,FOLDER,NETLIST_COUNT)
define scan_shift
	@$(call need,$(2) $(4),$(words _ $(7)))
	@mkdir -p $(6)
	@echo "scan shift of $(1) on $(2)"
	python3 scripts/scan_chains.py trace $(foreach netlist,$(2),--netlist $(netlist)) --top $(1) \
	  --chains $(3) --report $(4) --out $(6)/$(1).json > $(6)/$(1)_chains.txt
	python3 scripts/scan_chains.py bench --chains $(6)/$(1).json $(5) --out $(6)/$(1)_tb.sv
	$(call sim_run,scan_shift_tb,$(SCAN_MODELS) $(2) $(6)/$(1)_tb.sv,$(6)/$(1).log,$(SIM_NETLIST)) \
	  || { tail -n 20 $(6)/$(1).log; exit 1; }
	python3 scripts/scan_chains.py verdict --chains $(6)/$(1).json --log $(6)/$(1).log --level $(1)
endef

check-scan: $(SCAN_CELLS)
	$(call scan_shift,vbf_slice,$(call level_netlist,vbf_slice),$(SLICE_CHAINS),$(SLICE)/logs/stitch.log,$(SCAN_SLICE_PORTS),$(SCAN),1)
	$(call scan_shift,vbf_top,$(call level_netlist,vbf_slice) $(call level_netlist,vbf_top),42,$(TOP)/logs/stitch.log,$(SCAN_TOP_PORTS),$(SCAN),1 2)

# One flop of the slice loses its scan enable, so it takes its functional
# input in shift and breaks its chain.
check-scan-bad: $(SCAN_CELLS)
	@mkdir -p $(CHECKS_BAD)/scan
	sed '0,/\.SCE([^)]*)/s//.SCE(1'"'"'b0)/' $(call level_netlist,vbf_slice) > $(CHECKS_BAD)/scan/vbf_slice.v
	@if $(MAKE) -s --no-print-directory scan-bad-run > $(CHECKS_BAD)/scan/run.log 2>&1; then \
	  echo "scan shift passed a netlist with a flop out of shift"; exit 1; fi
	@grep -E '^chain|^FIGURE' $(CHECKS_BAD)/scan/run.log | sed 's/^/fails as expected: /'

.PHONY: scan-bad-run
scan-bad-run:
	$(call scan_shift,vbf_slice,$(CHECKS_BAD)/scan/vbf_slice.v,$(SLICE_CHAINS),$(SLICE)/logs/stitch.log,$(SCAN_SLICE_PORTS),$(CHECKS_BAD)/scan,1)

# known outputs after reset
RESET := $(CHECKS)/reset
RESET_SEEDS := 1 2 3 4
RESET_DESIGN ?= -f tb/rtl.f
RESET_MODELS ?= -f tb/kit.f
RESET_OPTIONS ?=
RESET_SOURCES = $(1) $(RESET_MODELS) tests/reset_check_tb.sv

# $(call reset_runs,DESIGN,FOLDER)
define reset_runs
	@mkdir -p $(2)
	$(call sim_run,reset_check_tb,$(call RESET_SOURCES,$(1)),$(2)/four_state.log,$(RESET_OPTIONS)) \
	  || { tail -n 20 $(2)/four_state.log; exit 1; }
	for seed in $(RESET_SEEDS); do \
	  $(call sim_run,reset_check_tb,$(call RESET_SOURCES,$(1)),$(2)/random_$$seed.log,$(RESET_OPTIONS) $(call sim_random_start,$$seed,vbf_top)) \
	    || { tail -n 20 $(2)/random_$$seed.log; exit 1; }; \
	done
	cat $(2)/four_state.log $(2)/random_*.log | awk '/^FIGURE reset_unknown_samples/ { count += $$3; runs++ } \
	  /^BENCH PASS/ { passed++ } END { print "FIGURE reset_unknown_samples", count + 0; exit !(runs == 5 && passed == 5) }'
endef

check-reset:
	$(call reset_runs,$(RESET_DESIGN),$(RESET))

# seq_done without its reset value stays unknown until the first edge after release
check-reset-bad:
	@mkdir -p $(CHECKS_BAD)/reset
	sed '0,/seq_done <= 1.b0;/{//d}' rtl/top/vbf_sequencer.sv > $(CHECKS_BAD)/reset/vbf_sequencer.sv
	sed 's|^rtl/top/vbf_sequencer.sv$$|$(CHECKS_BAD)/reset/vbf_sequencer.sv|' tb/rtl.f > $(CHECKS_BAD)/reset/rtl.f
	@grep -q '$(CHECKS_BAD)/reset/vbf_sequencer.sv' $(CHECKS_BAD)/reset/rtl.f
	@if $(call sim_run,reset_check_tb,$(call RESET_SOURCES,-f $(CHECKS_BAD)/reset/rtl.f),$(CHECKS_BAD)/reset/four_state.log); then \
	  echo "the reset check passed a sequencer without the reset of seq_done"; exit 1; fi
	@grep -m 1 -E '^ERROR' $(CHECKS_BAD)/reset/four_state.log | sed 's/^/fails as expected: /'

# issue-to-sum latency
LATENCY := $(CHECKS)/latency
LATENCY_DESIGN ?= -f tb/rtl.f
LATENCY_MODELS ?= -f tb/kit.f
LATENCY_OPTIONS ?=
LATENCY_SOURCES = $(1) $(LATENCY_MODELS) tests/latency_tb.sv

check-latency:
	@mkdir -p $(LATENCY)
	$(call sim_run,latency_tb,$(call LATENCY_SOURCES,$(LATENCY_DESIGN)),$(LATENCY)/run.log,$(LATENCY_OPTIONS)) \
	  || { tail -n 20 $(LATENCY)/run.log; exit 1; }
	@grep -E '^latency|^FIGURE' $(LATENCY)/run.log
	@grep -q '^BENCH PASS' $(LATENCY)/run.log

# The slice adder register loads two cycles after its input register, which
# puts it in cycle 25.
check-latency-bad:
	@mkdir -p $(CHECKS_BAD)/latency
	sed 's/(cycle_valid\[SUM_CYCLE+1\])/(cycle_valid[SUM_CYCLE+3])/' rtl/top/vbf_accumulator.sv \
	  > $(CHECKS_BAD)/latency/vbf_accumulator.sv
	@grep -q 'SUM_CYCLE+3' $(CHECKS_BAD)/latency/vbf_accumulator.sv
	sed 's|^rtl/top/vbf_accumulator.sv$$|$(CHECKS_BAD)/latency/vbf_accumulator.sv|' tb/rtl.f > $(CHECKS_BAD)/latency/rtl.f
	@if $(call sim_run,latency_tb,$(call LATENCY_SOURCES,-f $(CHECKS_BAD)/latency/rtl.f),$(CHECKS_BAD)/latency/run.log); then \
	  echo "the latency check passed a schedule of 25 cycles"; exit 1; fi
	@grep -E '^FIGURE' $(CHECKS_BAD)/latency/run.log | sed 's/^/fails as expected: /'

# utilization of each placed level
UTIL_SLICE_DEF ?= $(SLICE)/7_dpl.def
UTIL_TOP_DB ?= $(TOP)/7_dpl.odb

check-utilization:
	@$(call need,$(UTIL_SLICE_DEF) $(UTIL_TOP_DB),2)
	@mkdir -p $(CHECKS)/utilization
	UTIL_DB=$(UTIL_TOP_DB) UTIL_REPORT=$(CHECKS)/utilization/vbf_top.rpt \
	  $(PNR_RUN) scripts/top_utilization.tcl > $(CHECKS)/utilization/vbf_top.log 2>&1
	python3 $(SLICE_UTILIZATION_CHECK) --def $(UTIL_SLICE_DEF) | tee $(CHECKS)/utilization/vbf_slice.rpt
	@awk '/^utilization/ { print "FIGURE vbf_slice_utilization_pct", $$2 }' $(CHECKS)/utilization/vbf_slice.rpt
	@awk -v target=$(SLICE_UTILIZATION) -v tolerance=$(SLICE_UTILIZATION_TOLERANCE) '/^utilization_pct/ { \
	  print "FIGURE vbf_top_utilization_pct", $$2; found = 1; \
	  if ($$2 - target > tolerance || target - $$2 > tolerance) { print "FAIL top utilization", $$2, "%"; off = 1 } } \
	  END { exit !found || off }' $(CHECKS)/utilization/vbf_top.rpt

# every other placement row of the slice taken away, which doubles its utilization
check-utilization-bad:
	@$(call need,$(SLICE)/7_dpl.def,1)
	@mkdir -p $(CHECKS_BAD)/utilization
	awk '$$1 == "ROW" && (++rows % 2) { next } { print }' $(SLICE)/7_dpl.def > $(CHECKS_BAD)/utilization/vbf_slice.def
	@if python3 $(SLICE_UTILIZATION_CHECK) --def $(CHECKS_BAD)/utilization/vbf_slice.def > $(CHECKS_BAD)/utilization/run.log 2>&1; then \
	  echo "the utilization check passed half the rows"; exit 1; fi
	@grep -m 1 '^FAIL' $(CHECKS_BAD)/utilization/run.log | sed 's/^/fails as expected: /'

# channels between slices
CHANNEL_LIMIT := 50
CHANNEL_CHECK = scripts/channel_width.py --lef $(CELL_LEF) --lef $(BANK_LEF) --lef $(SLICE_VIEW_LEF) --limit $(CHANNEL_LIMIT)

check-channels:
	@$(call need,$(call level_def,vbf_top) $(SLICE_VIEW_LEF),2)
	python3 $(CHANNEL_CHECK) --def $(call level_def,vbf_top)

# u_slice3 moved 30 um east widens its channel to about 70 um
check-channels-bad:
	@$(call need,$(call level_def,vbf_top) $(SLICE_VIEW_LEF),2)
	@mkdir -p $(CHECKS_BAD)/channels
	awk '$$2 == "u_slice3" && $$3 == "vbf_slice" { $$7 += 30 * 1000 } { print }' \
	  $(call level_def,vbf_top) > $(CHECKS_BAD)/channels/vbf_top.def
	@if python3 $(CHANNEL_CHECK) --def $(CHECKS_BAD)/channels/vbf_top.def > $(CHECKS_BAD)/channels/run.log 2>&1; then \
	  echo "the channel check passed a 70 um channel"; exit 1; fi
	@grep -m 1 '^FAIL' $(CHECKS_BAD)/channels/run.log | sed 's/^/fails as expected: /'

# hold cells
# Hold repair names its buffers hold*, and delay cells count under any name.
# The frozen design keeps them under 4% of the cell area, the design after
# the kit update under 10%.
HOLD_LIMIT := 4
HOLD_CHECK = scripts/hold_area.py --lef $(CELL_LEF) --lef $(BANK_LEF) --name 'hold*' \
	--master 'sg13g2_dlygate*' --master 'sg13g2_dlyhold*' --limit $(HOLD_LIMIT)

check-hold:
	@$(call need,$(call level_def,vbf_slice) $(call level_def,vbf_top) $(SLICE_VIEW_LEF),3)
	python3 $(HOLD_CHECK) --level vbf_slice --def $(call level_def,vbf_slice)
	python3 $(HOLD_CHECK) --lef $(SLICE_VIEW_LEF) --level vbf_top --def $(call level_def,vbf_top)

# every flop of the slice renamed as a hold buffer
check-hold-bad:
	@$(call need,$(call level_def,vbf_slice),1)
	@mkdir -p $(CHECKS_BAD)/hold
	awk '$$1 == "-" && $$3 ~ /^sg13g2_sdf/ { $$2 = "hold_flop" NR } { print }' \
	  $(call level_def,vbf_slice) > $(CHECKS_BAD)/hold/vbf_slice.def
	@if python3 $(HOLD_CHECK) --level vbf_slice --def $(CHECKS_BAD)/hold/vbf_slice.def > $(CHECKS_BAD)/hold/run.log 2>&1; then \
	  echo "the hold check passed a layout full of hold cells"; exit 1; fi
	@grep -m 1 '^FAIL' $(CHECKS_BAD)/hold/run.log | sed 's/^/fails as expected: /'

# parasitics of the flat checks
# Until both levels are routed and extracted, each level's placement gives
# estimated parasitics, and every figure that rests on them says so.
PARASITICS := $(CHECKS)/parasitics

.PHONY: check-parasitics
check-parasitics:
	@$(call need,$(call level_db,vbf_slice) $(call level_db,vbf_top) $(PLATFORM_DIR)/setRC.tcl $(TOP)/abstract/vbf_slice_typ.lib,4)
	@mkdir -p $(PARASITICS)
	env CHECK_LIBS='$(LIBS_typ)' CHECK_DB=$(call level_db,vbf_slice) CHECK_RC=$(PLATFORM_DIR)/setRC.tcl \
	  CHECK_SPEF=$(PARASITICS)/vbf_slice.spef $(PNR_RUN) scripts/estimate_spef.tcl > $(PARASITICS)/vbf_slice.log 2>&1
	env CHECK_LIBS='$(LIBS_typ) $(TOP)/abstract/vbf_slice_typ.lib' CHECK_DB=$(call level_db,vbf_top) \
	  CHECK_RC=$(PLATFORM_DIR)/setRC.tcl CHECK_SPEF=$(PARASITICS)/vbf_top.spef \
	  $(PNR_RUN) scripts/estimate_spef.tcl > $(PARASITICS)/vbf_top.log 2>&1

# Once both levels are routed, each is extracted from its final database with
# the flow's extraction rules, at nominal RC for every corner.
.PHONY: check-routed-parasitics
check-routed-parasitics:
	@$(call need,$(SLICE)/final.odb $(TOP)/final.odb $(PLATFORM_DIR)/rcx_patterns.rules,3)
	@mkdir -p $(PARASITICS)
	$(foreach level,vbf_slice vbf_top,env CHECK_DB=$(BUILD)/$(level)/final.odb CHECK_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  CHECK_SPEF=$(PARASITICS)/$(level)_routed.spef $(PNR_RUN) scripts/extract_spef.tcl > $(PARASITICS)/$(level)_routed.log 2>&1 \
	  || { tail -n 5 $(PARASITICS)/$(level)_routed.log; exit 1; };)

# $(call flat_parasitics,CORNER) gives the SPEF variables of a flat session
flat_parasitics = $(if $(call ROUTED,$(1)),\
	CHECK_TOP_SPEF=$(call level_spef,vbf_top,$(1)) CHECK_SLICE_SPEF=$(call level_spef,vbf_slice,$(1)) CHECK_PROPAGATED=1,\
	CHECK_TOP_SPEF=$(PARASITICS)/vbf_top.spef CHECK_SLICE_SPEF=$(PARASITICS)/vbf_slice.spef CHECK_PROPAGATED=0)
flat_basis = $(if $(call ROUTED,$(1)),routed netlists with extracted parasitics,\
	estimate: $(call level_netlist,vbf_slice) and $(call level_netlist,vbf_top) with placement parasitics and ideal clocks)
FLAT_NETLISTS = CHECK_SLICE_NETLIST=$(call level_netlist,vbf_slice) CHECK_TOP_NETLIST=$(call level_netlist,vbf_top)

include scripts/power.mk

# clock-pin slew
# Every corner and mode of both levels is measured against the constraints'
# clock-path slew limit, and a run without that limit fails.
SLEW := $(CHECKS)/clock_slew
SLEW_MODES := func idle shift
level_view_libs = $(if $(filter vbf_top,$(1)),$(SLICE_VIEWS)/vbf_slice_$(2).lib)

# Routed levels are read with sign-off's parasitics of the corner, as the ECO
# check reads its own. The nominal extraction of the routed checks understates
# the slow corner's slew.
SLEW_SIGNOFF_vbf_slice ?= $(BUILD)/signoff/vbf_slice
SLEW_SIGNOFF_vbf_top ?= $(BUILD)/signoff/vbf_top
slew_spef = $(SLEW_SIGNOFF_$(1))/parasitics/$(ECO_CORNER_$(2)).spef

# $(call clock_slew,LEVEL,CORNER,MODE,SDC,LOG)
clock_slew = env CHECK_LIBS='$(LIBS_$(2)) $(call level_view_libs,$(1),$(2))' CHECK_DB=$(call level_db,$(1)) \
	CHECK_MODE=$(3) CHECK_SDC=$(4) CHECK_SPEF=$(if $(call ROUTED,$(2)),$(call slew_spef,$(1),$(2))) \
	CHECK_RC=$(CHECK_SET_RC) $(PNR_RUN) scripts/clock_slew.tcl > $(5) 2>&1 \
	&& grep -q '^RESULT pass' $(5)

check-clock-slew:
	@$(call need,$(call level_db,vbf_slice) $(call level_db,vbf_top),2)
	@mkdir -p $(SLEW)
	@worst=0; failed=0; \
	for level in vbf_slice vbf_top; do \
	  for corner in $(CHECK_CORNERS); do \
	    for mode in $(SLEW_MODES); do \
	      log=$(SLEW)/$${level}_$${corner}_$${mode}.log; \
	      if ! $(MAKE) -s --no-print-directory clock-slew-run LEVEL=$$level CORNER=$$corner MODE=$$mode LOG=$$log; then \
	        failed=$$((failed + 1)); echo "FAIL $$level $$corner $$mode"; grep -E '^(over|RESULT)' $$log; fi; \
	      grep -h '^[0-9]* clock pins' $$log | sed "s/^/$$level $$corner $$mode: /"; \
	      worst=$$(awk -v worst=$$worst '/^SLEW/ { worst = $$2 > worst ? $$2 : worst } END { print worst }' $$log); \
	    done; \
	  done; \
	done; \
	echo "FIGURE clock_pin_slew_ps $$worst"; \
	if [ $$failed -gt 0 ]; then echo "FAIL clock-pin slew: $$failed runs failed"; exit 1; fi

.PHONY: clock-slew-run
clock-slew-run:
	@$(call need,$(call level_db,$(LEVEL)),1)
	$(call clock_slew,$(LEVEL),$(CORNER),$(MODE),$(if $(filter vbf_top,$(LEVEL)),$(TOP_SDC),$(SLICE_SDC)),$(LOG))

# a clock-path limit of 1 ps that no tree meets, constraints without the limit,
# and the slice read with the top's parasitics
check-clock-slew-bad:
	@$(call need,$(call level_db,vbf_slice),1)
	@mkdir -p $(CHECKS_BAD)/clock_slew
	{ cat $(SLICE_SDC); echo 'set_max_transition 0.001 -clock_path [all_clocks]'; } > $(CHECKS_BAD)/clock_slew/vbf_slice.sdc
	@if $(call clock_slew,vbf_slice,slow,func,$(CHECKS_BAD)/clock_slew/vbf_slice.sdc,$(CHECKS_BAD)/clock_slew/run.log); then \
	  echo "the clock slew check passed a limit of 1 ps"; exit 1; fi
	@grep -m 1 '^RESULT' $(CHECKS_BAD)/clock_slew/run.log | sed 's/^/fails as expected: /'
	grep -v -- '-clock_path' $(SLICE_SDC) > $(CHECKS_BAD)/clock_slew/vbf_slice_unlimited.sdc
	@if $(call clock_slew,vbf_slice,slow,func,$(CHECKS_BAD)/clock_slew/vbf_slice_unlimited.sdc,$(CHECKS_BAD)/clock_slew/unlimited.log); then \
	  echo "the clock slew check passed constraints without a clock-path limit"; exit 1; fi
	@grep -m 1 '^RESULT' $(CHECKS_BAD)/clock_slew/unlimited.log | sed 's/^/fails as expected: /'
	@if $(MAKE) -s --no-print-directory clock-slew-run LEVEL=vbf_slice CORNER=slow MODE=func \
	  LOG=$(CHECKS_BAD)/clock_slew/foreign.log 'slew_spef=$(call slew_spef,vbf_top,slow)'; then \
	  echo "the clock slew check passed the slice with the top's parasitics"; exit 1; fi
	@grep -m 1 '^RESULT' $(CHECKS_BAD)/clock_slew/foreign.log | sed 's/^/fails as expected: /'

include scripts/antenna.mk
include scripts/spares.mk
include tests/acquisition_proof.mk

# sign-off of both levels, one at a time, then the checks above
SIGNOFF_LAYOUTS ?= $(SLICE)/final.def $(SLICE)/final.gds $(TOP)/final.def $(TOP)/final.gds

# Sign-off of both frozen levels and the project's checks, then the same for
# both levels after the kit-update ECO (the rule is at the end of this file,
# once the ECO's files are named). SIGNOFF_FLAGS=--record renews
# runs/signoff.csv, and --release applies the release bars. Where other whole
# runs may go on at the same time, SIGNOFF_LOCK names a lock file that each
# run holds.
SIGNOFF_FLAGS ?=
SIGNOFF_LOCK ?=
SIGNOFF_RUN = $(if $(SIGNOFF_LOCK),flock $(SIGNOFF_LOCK) )signoff run -j $(THREADS) $(SIGNOFF_FLAGS)

# The kit's extra DRC rules at the top
# The top's configurations leave the kit's extra rules out for run time. Here
# they run alone, from a copy of each configuration with the rules on, into
# a folder of their own.
DRC_EXTRA := $(BUILD)/drc_extra
# Each group of extra rules took about 16 GB on the top, and four at once
# beside other runs were killed for memory, so two run at a time and
# nothing else large should run beside them.
DRC_EXTRA_THREADS := 2
# $(call drc_extra,CONFIG)
define drc_extra
	@mkdir -p $(DRC_EXTRA)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(1).toml > $(DRC_EXTRA)/$(1).toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA)/$(1).toml
	signoff run $(DRC_EXTRA)/$(1).toml --only drc -j $(DRC_EXTRA_THREADS) --out $(DRC_EXTRA)/$(1)
endef

.PHONY: drc-extra-top drc-extra-top-eco
drc-extra-top: $(TOP)/final.def $(TOP)/final.gds
	$(call drc_extra,vbf_top)

# small pictures of the placed and routed levels for the documents;
# generated, and committed under doc/images
.PHONY: doc-pictures
doc-pictures: $(SLICE)/7_dpl.def $(TOP)/7_dpl.def $(SLICE)/final.def $(TOP)/final.def flow/common/picture.tcl
	@mkdir -p doc/images
	env $(SLICE_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE)/final.def PICTURE_PNG=doc/images/vbf_slice_routed.png \
	  PICTURE_RESOLUTION=3.0 openroad -exit flow/common/picture.tcl > $(SLICE)/logs/doc_picture_routed.log 2>&1
	env $(TOP_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/final.def PICTURE_PNG=doc/images/vbf_top_routed.png \
	  PICTURE_RESOLUTION=3.0 openroad -exit flow/common/picture.tcl > $(TOP)/logs/doc_picture_routed.log 2>&1
	env $(SLICE_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE)/7_dpl.def PICTURE_PNG=doc/images/vbf_slice_placed.png \
	  PICTURE_RESOLUTION=3.0 openroad -exit flow/common/picture.tcl > $(SLICE)/logs/doc_picture.log 2>&1
	env $(TOP_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/7_dpl.def PICTURE_PNG=doc/images/vbf_top_placed.png \
	  PICTURE_RESOLUTION=3.0 openroad -exit flow/common/picture.tcl > $(TOP)/logs/doc_picture.log 2>&1

# kit update and ECO
include flow/eco/eco.mk
include flow/eco/eco2.mk
include flow/revb/revb.mk

# flat timing and the capacitance preview
include scripts/flat_timing.mk

# hand-off views
include flow/handoff/handoff.mk

# the project's checks on the ECO layouts
include scripts/checks_eco.mk

# the project's checks on revision B
include scripts/checks_b.mk

# the kit's extra DRC rules on the ECO top (see drc-extra-top)
drc-extra-top-eco: $(TOP_ECO)/final.def $(TOP_ECO)/final.gds $(SLICE_ECO)/final.gds
	$(call drc_extra,vbf_top_eco)

# Every layout is built first, both ECOs and revision B included. The seven
# whole sign-off runs go one at a time; the frozen levels' checks and the
# strict antenna decks of the later layouts run beside the later runs, into
# build/checks.log and build/antenna_eco.log, and the checks of each ECO and
# of revision B follow their runs.
SIGNOFF_ECO_LAYOUTS := $(SLICE_ECO)/final.def $(SLICE_ECO)/final.gds $(SLICE_ECO_START) $(SLICE_ECO)/1_synth.v \
	$(SLICE_ECO_VIEWS) $(TOP_ECO)/final.def $(TOP_ECO)/final.gds $(TOP_ECO_START) $(TOP_ECO)/1_synth.v \
	$(KIT_ECO_FILES) $(KIT_ECO_REMOVED_FILES) \
	$(ECO2)/final.def $(ECO2)/final.gds $(ECO2_START) $(ECO2)/1_synth.v $(ECO2_SRC)/.applied

.PHONY: signoff
signoff: $(SIGNOFF_LAYOUTS) $(SIGNOFF_ECO_LAYOUTS) $(SLICE_B_SIGNOFF_INPUTS) $(TOP_B_SIGNOFF_INPUTS)
	status=0; \
	$(SIGNOFF_RUN) signoff/vbf_slice.toml || status=1; \
	$(SIGNOFF_RUN) signoff/vbf_top.toml || status=1; \
	{ $(MAKE) --no-print-directory check-routed-parasitics && $(MAKE) --no-print-directory -k checks; } \
	  > $(BUILD)/checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory antenna-decks-eco > $(BUILD)/antenna_eco.log 2>&1 & decks=$$!; \
	$(MAKE) --no-print-directory signoff-slice-eco || status=1; \
	$(MAKE) --no-print-directory signoff-top-eco || status=1; \
	$(MAKE) --no-print-directory signoff-top-eco2 || status=1; \
	$(MAKE) --no-print-directory signoff-slice-b || status=1; \
	$(MAKE) --no-print-directory signoff-top-b || status=1; \
	wait $$checks || { status=1; echo "frozen checks FAILED"; }; \
	echo "frozen checks, from $(BUILD)/checks.log:"; grep -E '^(FIGURE|FAIL|RESULT|PASS|fails)|Error' $(BUILD)/checks.log || true; \
	wait $$decks || { status=1; echo "antenna decks of the ECO layouts FAILED, see $(BUILD)/antenna_eco.log"; }; \
	$(MAKE) --no-print-directory -k checks-eco || status=1; \
	$(MAKE) --no-print-directory -k checks-eco2 || status=1; \
	$(MAKE) --no-print-directory -k checks-b check-b-pins || status=1; \
	exit $$status
