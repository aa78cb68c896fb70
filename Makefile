# Mothallah-VBF build flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS := 4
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
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_SDC_DIR=/opt/signoff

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
	SYNC_FIRST_STAGE='$(SYNC_FIRST_STAGE)'

# $(call slice_stage,NAME)
define slice_stage
	@mkdir -p $(SLICE)/logs $(SLICE)/reports
	env $(SLICE_ENV) $(PNR_RUN) $(SLICE_FLOW)/$(1).tcl 2>&1 | tee $(SLICE)/logs/$(1).log
endef

$(SLICE)/stamps/1_synth: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl $(PLATFORM_FILES) FORCE
	$(call stamp,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl $(KIT_FILES),$(SYNTH_ENV) $(SLICE_RTL) $(SLICE_RESETS))
$(SLICE)/1_synth.v: $(SLICE)/stamps/1_synth
	$(call synthesize,vbf_slice,vbf_slice,$(SLICE_RTL),$(SLICE_SDC),$(SLICE_RESETS),)

SLICE_OUTLINE := scripts/slice_outline.py --liberty $(CELL_LIB_SLOW) --macro-lef $(BANK_LEF) \
	--macro $(BANK_MASTER) --utilization $(SLICE_UTILIZATION) --halo $(SLICE_KEEP_OUT)

$(SLICE)/stamps/2_floorplan: $(SLICE)/1_synth.v $(SLICE_COMMON) FORCE
	$(call stamp,$(SLICE)/1_synth.v $(SLICE_COMMON) scripts/slice_outline.py $(SLICE_FLOW)/floorplan.tcl \
	  $(SLICE_FLOW)/tracks.tcl $(KIT_FILES),$(SLICE_ENV) $(SLICE_OUTLINE))
$(SLICE)/2_floorplan.odb: $(SLICE)/stamps/2_floorplan
	@mkdir -p $(SLICE)/reports
	python3 $(SLICE_OUTLINE) --netlist $(SLICE)/1_synth.v \
	  --tcl $(SLICE)/2_outline.tcl --report $(SLICE)/reports/2_outline.rpt
	cat $(SLICE)/reports/2_outline.rpt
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

$(SLICE)/stamps/7_dpl: $(SLICE)/6_stitch.odb $(SLICE_COMMON) FORCE
	$(call stamp,$(SLICE)/6_stitch.odb $(SLICE_COMMON) $(SLICE_FLOW)/dpl.tcl,$(SLICE_ENV))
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
	--chains $(SLICE_CHAINS) --chain-limit $(SLICE_CHAIN_LIMIT)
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

# the top placed with the slice's abstract, its checks and its picture
.PHONY: ci-top
ci-top: place-top check-top check-top-bad picture-top

# every check of the slice flow on its bad inputs
ci-bad-inputs: check-slice-bad check-slice-flow-bad equiv-slice-bad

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
	$(call synthesize,vbf_top,vbf_top,$(TOP_RTL),$(TOP_SDC),$(TOP_RESETS),$(TOP_PARTITIONS))

.PHONY: synth-top versions
synth-top: $(TOP)/1_synth.v

versions:
	@$(TOOL_VERSIONS)

# the top's layout stages
-include flow/top/top.mk
