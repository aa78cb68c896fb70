# Hand-off views of both levels, as frozen, after the kit-update ECO and after
# the functional ECO, included by the project Makefile

# The hand-off packs what the layout stages, the slice views and the whole
# sign-off runs left in the build folder. It starts none of them, and stops
# at the first input that is missing or that changed after its sign-off run.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_VERSIONS := frozen eco eco2 b
HANDOFF_LEVELS := vbf_slice vbf_top
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func idle shift
HANDOFF_THREADS := 2
HANDOFF_LATENCY_SLEW := 0.1
HANDOFF_SDC_vbf_slice := $(SLICE_SDC)
HANDOFF_SDC_vbf_top := $(TOP_SDC)
# a version's own constraints, where it has them
HANDOFF_SDC_b_vbf_top := $(B_SDC)
handoff_sdc_source = $(or $(HANDOFF_SDC_$(1)_$(2)),$(HANDOFF_SDC_$(2)))
HANDOFF_SDC_HELPER := /opt/signoff/sdc.tcl
HANDOFF_SUPPLY_vbf_slice := TopMetal1
HANDOFF_SUPPLY_vbf_top := TopMetal2
HANDOFF_RUN = python3 scripts/handoff.py

# frozen
HANDOFF_frozen_vbf_slice ?= $(SLICE)
HANDOFF_frozen_vbf_top ?= $(TOP)
HANDOFF_frozen_vbf_slice_SIGNOFF ?= $(BUILD)/signoff/vbf_slice
HANDOFF_frozen_vbf_top_SIGNOFF ?= $(BUILD)/signoff/vbf_top
HANDOFF_frozen_SLICE_VIEWS ?= $(TOP_ABSTRACT)
HANDOFF_frozen_LEFS := $(TECH_LEF) $(CELL_LEF) $(BANK_LEF)
handoff_frozen_cells = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib

# after the ECO
HANDOFF_eco_vbf_slice ?= $(BUILD)/vbf_slice_eco
HANDOFF_eco_vbf_top ?= $(BUILD)/vbf_top_eco
HANDOFF_eco_vbf_slice_SIGNOFF ?= $(BUILD)/signoff/vbf_slice_eco
HANDOFF_eco_vbf_top_SIGNOFF ?= $(BUILD)/signoff/vbf_top_eco
HANDOFF_eco_SLICE_VIEWS ?= $(HANDOFF_eco_vbf_slice)/abstract
HANDOFF_eco_LEFS := $(ECO_TECH_LEF) $(ECO_CELL_LEF) $(BANK_LEF)
handoff_eco_cells = $(call eco_liberty,$(1))

# after the functional ECO
# The functional ECO leaves the slice alone, so this version's slice and its
# views are those of the kit-update ECO.
HANDOFF_eco2_vbf_slice ?= $(BUILD)/vbf_slice_eco
HANDOFF_eco2_vbf_top ?= $(BUILD)/vbf_top_eco2
HANDOFF_eco2_vbf_slice_SIGNOFF ?= $(BUILD)/signoff/vbf_slice_eco
HANDOFF_eco2_vbf_top_SIGNOFF ?= $(BUILD)/signoff/vbf_top_eco2
HANDOFF_eco2_SLICE_VIEWS ?= $(HANDOFF_eco2_vbf_slice)/abstract
HANDOFF_eco2_LEFS := $(ECO_TECH_LEF) $(ECO_CELL_LEF) $(BANK_LEF)
handoff_eco2_cells = $(call eco_liberty,$(1))

# the functional ECO's layout script, its patches and its changed masks
HANDOFF_eco2_FILES := flow/eco/top_eco2.tcl
HANDOFF_eco2_CHECKED := $(addprefix $(HANDOFF)/eco2/,$(notdir $(ECO2_PATCHES))) $(HANDOFF)/eco2/changed_masks.rpt
handoff_eco2_checked_sources = $(foreach patch,$(ECO2_PATCHES),echo "eco2/$(notdir $(patch)) $(patch)";) \
	echo "eco2/changed_masks.rpt GDS layers of $(HANDOFF_eco2_vbf_top)/final.gds that differ from $(HANDOFF_eco_vbf_top)/final.gds";
HANDOFF_LAYER_TABLE := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp $(LAYER_MAP)

# revision B, with the spare-cell map of each level
HANDOFF_b_vbf_slice ?= $(SLICE_B)
HANDOFF_b_vbf_top ?= $(TOP_B)
HANDOFF_b_vbf_slice_SIGNOFF ?= $(BUILD)/signoff/vbf_slice_b
HANDOFF_b_vbf_top_SIGNOFF ?= $(BUILD)/signoff/vbf_top_b
HANDOFF_b_SLICE_VIEWS ?= $(HANDOFF_b_vbf_top)/abstract
HANDOFF_b_LEFS := $(ECO_TECH_LEF) $(ECO_CELL_LEF) $(BANK_LEF)
handoff_b_cells = $(call eco_liberty,$(1))
HANDOFF_b_CHECKED := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/b/$(level)_spares.tsv)
handoff_b_checked_sources = $(foreach level,$(HANDOFF_LEVELS),\
	echo "b/$(level)_spares.tsv spare cells of $(HANDOFF_b_$(level))/final.def, written by scripts/spare_map.py";)

# Versions listed here may take the parasitics and views of a partial
# sign-off run. This is for trial hand-offs only, and the MANIFEST says so.
HANDOFF_PARTIAL ?=
handoff_partial = $(if $(filter $(1),$(HANDOFF_PARTIAL)),--accept-partial)

# libraries of a corner
# The banks' fast view is characterized at -55 C and stands in at -40 C.
handoff_short = $(firstword $(subst _, ,$(1)))
handoff_upper = $(subst slow,SLOW,$(subst typ,TYP,$(subst fast,FAST,$(call handoff_short,$(1)))))
handoff_bank = $(KIT)/sg13g2_sram/lib/$(BANK_MASTER)_$(subst m40C,m55C,$(1)).lib
handoff_slice_lib = $(HANDOFF_$(1)_SLICE_VIEWS)/vbf_slice_$(call handoff_short,$(2)).lib
# $(call handoff_libs,VERSION,LEVEL,CORNER)
handoff_libs = $(call handoff_$(1)_cells,$(3)) $(call handoff_bank,$(3)) \
	$(if $(filter vbf_top,$(2)),$(call handoff_slice_lib,$(1),$(3)))
handoff_all_libs = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs,$(1),$(2),$(corner)))
handoff_lefs = $(HANDOFF_$(1)_LEFS) $(if $(filter vbf_top,$(2)),$(HANDOFF_$(1)_SLICE_VIEWS)/vbf_slice.lef)
handoff_need = missing=0; for file in $(1); do [ -s "$$file" ] || { echo "missing input: $$file"; missing=1; }; done; \
	[ $$missing -eq 0 ]

# $(call handoff_level,VERSION,LEVEL) sets the folders and files of one level
define handoff_level
$(1)_$(2)_LAYOUT := $(HANDOFF_$(1)_$(2))
$(1)_$(2)_SIGNOFF := $(HANDOFF_$(1)_$(2)_SIGNOFF)
$(1)_$(2)_OUT := $(HANDOFF)/$(1)/$(2)
$(1)_$(2)_STAMPS := $(HANDOFF_WORK)/$(1)/$(2)/stamps
$(1)_$(2)_LOGS := $(HANDOFF_WORK)/$(1)/$(2)/logs
$(1)_$(2)_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).spef)
$(1)_$(2)_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).lib)
$(1)_$(2)_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(2)/$(2)_$(mode).sdc)
$(1)_$(2)_SIGNED_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_$(1)_$(2)_SIGNOFF)/parasitics/$(corner).spef)
endef

$(foreach version,$(HANDOFF_VERSIONS),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(version),$(level)))))

# GDS and netlist, once the parasitics show that sign-off read this layout
# $(call handoff_layout,VERSION,LEVEL)
define handoff_layout
$($(1)_$(2)_STAMPS)/layout: $($(1)_$(2)_SPEF) FORCE
	@$$(call handoff_need,$($(1)_$(2)_LAYOUT)/final.gds $($(1)_$(2)_LAYOUT)/final.v)
	$$(call stamp,$($(1)_$(2)_LAYOUT)/final.gds $($(1)_$(2)_LAYOUT)/final.v,)
$($(1)_$(2)_OUT)/$(2).gds $($(1)_$(2)_OUT)/$(2).v &: $($(1)_$(2)_STAMPS)/layout
	@mkdir -p $($(1)_$(2)_OUT)
	cp $($(1)_$(2)_LAYOUT)/final.gds $($(1)_$(2)_OUT)/$(2).gds
	cp $($(1)_$(2)_LAYOUT)/final.v $($(1)_$(2)_OUT)/$(2).v
endef

# parasitics
# Each corner's SPEF is the one that the level's last whole sign-off run
# extracted and judged, and that run must have read the DEF of this layout.
# $(call handoff_spef,VERSION,LEVEL)
define handoff_spef
$($(1)_$(2)_STAMPS)/spef: FORCE
	@$$(call handoff_need,$($(1)_$(2)_SIGNOFF)/report.json $($(1)_$(2)_LAYOUT)/final.def $($(1)_$(2)_SIGNED_SPEF))
	$$(call stamp,$($(1)_$(2)_SIGNOFF)/report.json $($(1)_$(2)_LAYOUT)/final.def $($(1)_$(2)_SIGNED_SPEF),$(call handoff_partial,$(1)))
$($(1)_$(2)_SPEF) &: $($(1)_$(2)_STAMPS)/spef
	@mkdir -p $($(1)_$(2)_OUT)
	$(HANDOFF_RUN) signed $(call handoff_partial,$(1)) --report $($(1)_$(2)_SIGNOFF)/report.json --file $($(1)_$(2)_LAYOUT)/final.def
	$(foreach corner,$(HANDOFF_CORNERS),cp $($(1)_$(2)_SIGNOFF)/parasitics/$(corner).spef $($(1)_$(2)_OUT)/$(2)_$(corner).spef;)
endef

# constraints
# One SDC a mode, read on the routed layout and written out with every value
# and object resolved. This runs in OpenROAD, where the sign-off helper that
# the constraints source finds the register nearest the mean clock arrival
# as in sign-off's timing. That register differs between corners, so the
# setup budgets (-max) take the one of the slow corner and the hold budgets
# (-min) the one of the fast corner, where sign-off judges each.
HANDOFF_SETUP_CORNER := slow_1p08V_125C
HANDOFF_HOLD_CORNER := fast_1p32V_m40C

# $(call handoff_sdc,VERSION,LEVEL)
define handoff_sdc
$(1)_$(2)_SDC_INPUTS := $($(1)_$(2)_LAYOUT)/final.def $(call handoff_lefs,$(1),$(2)) $(call handoff_all_libs,$(1),$(2)) \
	$(call handoff_sdc_source,$(1),$(2)) $(HANDOFF_SDC_HELPER)

$($(1)_$(2)_STAMPS)/sdc: $($(1)_$(2)_SPEF) FORCE
	@$$(call handoff_need,$$($(1)_$(2)_SDC_INPUTS))
	$$(call stamp,$$($(1)_$(2)_SDC_INPUTS) $($(1)_$(2)_SPEF) flow/handoff/sdc.tcl scripts/handoff.py,\
	  $(HANDOFF_MODES) $(HANDOFF_SETUP_CORNER) $(HANDOFF_HOLD_CORNER))
$($(1)_$(2)_SDCS) &: $($(1)_$(2)_STAMPS)/sdc
	@mkdir -p $($(1)_$(2)_LOGS)
	$(foreach mode,$(HANDOFF_MODES),$$(call handoff_sdc_mode,$(1),$(2),$(mode)))
endef

# $(call handoff_sdc_corner,VERSION,LEVEL,MODE,CORNER)
define handoff_sdc_corner
	env SDC_MODE=$(3) SDC_CORNER=$(4) SDC_SOURCE=$(call handoff_sdc_source,$(1),$(2)) SDC_DEF=$($(1)_$(2)_LAYOUT)/final.def \
	  SDC_LEFS='$(call handoff_lefs,$(1),$(2))' SDC_LIBS='$(call handoff_libs,$(1),$(2),$(4))' \
	  SDC_SPEF=$($(1)_$(2)_OUT)/$(2)_$(4).spef SDC_OUT=$(HANDOFF_WORK)/$(1)/$(2)/$(2)_$(3)_$(4).sdc \
	  openroad -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/sdc.tcl > $($(1)_$(2)_LOGS)/sdc_$(3)_$(4).log 2>&1 \
	  || { tail -n 5 $($(1)_$(2)_LOGS)/sdc_$(3)_$(4).log; exit 1; }
	@! grep -m 3 -E 'STA-16[0-9]{2}|STA-3192|STA-3366' $($(1)_$(2)_LOGS)/sdc_$(3)_$(4).log \
	  || { echo "handoff: the parasitics do not fit $($(1)_$(2)_LAYOUT)/final.def"; exit 1; }
endef

# $(call handoff_sdc_mode,VERSION,LEVEL,MODE)
define handoff_sdc_mode
$(call handoff_sdc_corner,$(1),$(2),$(3),$(HANDOFF_SETUP_CORNER))
$(call handoff_sdc_corner,$(1),$(2),$(3),$(HANDOFF_HOLD_CORNER))
	$(HANDOFF_RUN) merge-sdc --max $(HANDOFF_WORK)/$(1)/$(2)/$(2)_$(3)_$(HANDOFF_SETUP_CORNER).sdc \
	  --min $(HANDOFF_WORK)/$(1)/$(2)/$(2)_$(3)_$(HANDOFF_HOLD_CORNER).sdc \
	  --header '# $(2), mode $(3): $(call handoff_sdc_source,$(1),$(2)) resolved on the routed layout with its sign-off SPEF.' \
	  --header '# Setup budgets (-max) count from the register that sign-off takes at $(HANDOFF_SETUP_CORNER),' \
	  --header '# hold budgets (-min) from the one at $(HANDOFF_HOLD_CORNER). The reason for each exception is in the source.' \
	  --out $($(1)_$(2)_OUT)/$(2)_$(3).sdc

endef

# read back
# Each SDC is read onto the delivered netlist and parasitics, where it must
# find every object, and the worst setup and hold of the slow and fast
# corners are reported.
# $(call handoff_readback,VERSION,LEVEL)
define handoff_readback
$(HANDOFF_WORK)/$(1)/$(2)/readback.rpt: $($(1)_$(2)_OUT)/$(2).v $($(1)_$(2)_SPEF) $($(1)_$(2)_SDCS) \
	  $(if $(filter vbf_top,$(2)),$($(1)_vbf_slice_LIBS)) flow/handoff/readback.tcl
	@mkdir -p $($(1)_$(2)_LOGS)
	@rm -f $$@.new
	$(foreach mode,$(HANDOFF_MODES),$$(call handoff_readback_mode,$(1),$(2),$(mode)))
	mv $$@.new $$@
	cat $$@
endef

# $(call handoff_readback_libs,VERSION,LEVEL,CORNER)
handoff_readback_libs = $(call handoff_$(1)_cells,$(3)) $(call handoff_bank,$(3)) \
	$(if $(filter vbf_top,$(2)),$($(1)_vbf_slice_OUT)/vbf_slice_$(3).lib)

# $(call handoff_readback_mode,VERSION,LEVEL,MODE)
define handoff_readback_mode
	env READ_DESIGN=$(2) READ_NETLIST=$($(1)_$(2)_OUT)/$(2).v READ_SDC=$($(1)_$(2)_OUT)/$(2)_$(3).sdc \
	  READ_LIBS_SLOW='$(call handoff_readback_libs,$(1),$(2),slow_1p08V_125C)' \
	  READ_LIBS_FAST='$(call handoff_readback_libs,$(1),$(2),fast_1p32V_m40C)' \
	  READ_SPEF_SLOW=$($(1)_$(2)_OUT)/$(2)_slow_1p08V_125C.spef READ_SPEF_FAST=$($(1)_$(2)_OUT)/$(2)_fast_1p32V_m40C.spef \
	  sta -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/readback.tcl > $($(1)_$(2)_LOGS)/readback_$(3).log 2>&1 \
	  || { tail -n 5 $($(1)_$(2)_LOGS)/readback_$(3).log; exit 1; }
	@! grep -m 3 -i -E '^(warning|error)' $($(1)_$(2)_LOGS)/readback_$(3).log \
	  || { echo "handoff: $(2)_$(3).sdc does not read cleanly onto $(2).v"; exit 1; }
	@test $$(grep -c '^worst slack' $($(1)_$(2)_LOGS)/readback_$(3).log) -eq 2 \
	  || { echo "handoff: no worst slack in $($(1)_$(2)_LOGS)/readback_$(3).log"; exit 1; }
	sed 's/^worst slack/$(2) $(3) worst slack/' $($(1)_$(2)_LOGS)/readback_$(3).log >> $@.new

endef

$(foreach version,$(HANDOFF_VERSIONS),$(foreach level,$(HANDOFF_LEVELS),\
	$(eval $(call handoff_layout,$(version),$(level)))\
	$(eval $(call handoff_spef,$(version),$(level)))\
	$(eval $(call handoff_sdc,$(version),$(level)))\
	$(eval $(call handoff_readback,$(version),$(level)))))

# slice views
# The slice's LEF and Liberty are those that the top's sign-off run read.
# $(call handoff_slice_views,VERSION)
define handoff_slice_views
$(1)_SLICE_VIEW_FILES := $(HANDOFF_$(1)_SLICE_VIEWS)/vbf_slice.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_slice_lib,$(1),$(corner)))

$($(1)_vbf_slice_STAMPS)/views: FORCE
	@$$(call handoff_need,$($(1)_vbf_top_SIGNOFF)/report.json $$($(1)_SLICE_VIEW_FILES))
	$$(call stamp,$($(1)_vbf_top_SIGNOFF)/report.json $$($(1)_SLICE_VIEW_FILES),$(call handoff_partial,$(1)))
$($(1)_vbf_slice_OUT)/vbf_slice.lef $($(1)_vbf_slice_LIBS) &: $($(1)_vbf_slice_STAMPS)/views
	@mkdir -p $($(1)_vbf_slice_OUT)
	$(HANDOFF_RUN) signed $(call handoff_partial,$(1)) --report $($(1)_vbf_top_SIGNOFF)/report.json $$(foreach file,$$($(1)_SLICE_VIEW_FILES),--file $$(file))
	cp $(HANDOFF_$(1)_SLICE_VIEWS)/vbf_slice.lef $($(1)_vbf_slice_OUT)/vbf_slice.lef
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_slice_lib,$(1),$(corner)) $($(1)_vbf_slice_OUT)/vbf_slice_$(corner).lib;)
endef

# top views
# Each corner's Liberty is written in a session of its own from the sign-off
# parasitics of that corner, so that it keeps that corner's delays. The LEF
# comes with the slow one.
# $(call handoff_top_views,VERSION)
define handoff_top_views
$(1)_TOP_VIEW_INPUTS := $($(1)_vbf_top_LAYOUT)/final.def $(call handoff_lefs,$(1),vbf_top) \
	$(call handoff_sdc_source,$(1),vbf_top) $(HANDOFF_SDC_HELPER) $(call handoff_all_libs,$(1),vbf_top)

$($(1)_vbf_top_STAMPS)/views: $($(1)_vbf_top_SPEF) FORCE
	@$$(call handoff_need,$$($(1)_TOP_VIEW_INPUTS))
	$$(call stamp,$$($(1)_TOP_VIEW_INPUTS) $($(1)_vbf_top_SPEF) flow/handoff/abstract.tcl,$(ABSTRACT_LEF_OPTIONS))
$($(1)_vbf_top_OUT)/vbf_top.lef $($(1)_vbf_top_LIBS) &: $($(1)_vbf_top_STAMPS)/views
	@mkdir -p $($(1)_vbf_top_OUT) $($(1)_vbf_top_LOGS)
	$(foreach corner,$(HANDOFF_CORNERS),$$(call handoff_top_view,$(1),$(corner)))
endef

# $(call handoff_top_view,VERSION,CORNER)
define handoff_top_view
	env NUM_CORES=$(HANDOFF_THREADS) VIEW_DESIGN=vbf_top VIEW_CORNER=$(2) VIEW_DIR=$(HANDOFF_WORK)/$(1)/vbf_top \
	  VIEW_DEF=$($(1)_vbf_top_LAYOUT)/final.def VIEW_LEFS='$(call handoff_lefs,$(1),vbf_top)' VIEW_SDC=$(call handoff_sdc_source,$(1),vbf_top) \
	  VIEW_LIBS='$(call handoff_libs,$(1),vbf_top,$(2))' VIEW_SPEF=$($(1)_vbf_top_OUT)/vbf_top_$(2).spef \
	  $(if $(filter slow%,$(2)),VIEW_LEF=$($(1)_vbf_top_OUT)/vbf_top.lef VIEW_LEF_OPTIONS='$(ABSTRACT_LEF_OPTIONS)') \
	  $(PNR_RUN) flow/handoff/abstract.tcl > $($(1)_vbf_top_LOGS)/views_$(2).log 2>&1 \
	  || { tail -n 5 $($(1)_vbf_top_LOGS)/views_$(2).log; exit 1; }
	@! grep -m 3 -E 'STA-16[0-9]{2}|STA-3192|STA-3366' $($(1)_vbf_top_LOGS)/views_$(2).log \
	  || { echo "handoff: the parasitics do not fit $($(1)_vbf_top_LAYOUT)/final.def"; exit 1; }
	mv $(HANDOFF_WORK)/$(1)/vbf_top/vbf_top_$(2).lib $($(1)_vbf_top_OUT)/vbf_top_$(2).lib

endef

# a version's folder: every view checked, the clock latency of the views, the
# version's own files and the source of each file
# $(call handoff_version,VERSION)
define handoff_version
$(1)_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$($(1)_$(level)_OUT)/$(level).gds $($(1)_$(level)_OUT)/$(level).v \
	$($(1)_$(level)_OUT)/$(level).lef $($(1)_$(level)_LIBS) $($(1)_$(level)_SPEF) $($(1)_$(level)_SDCS))
$(1)_EXTRAS := $(addprefix $(HANDOFF)/$(1)/,$(notdir $(HANDOFF_$(1)_FILES))) $(HANDOFF_$(1)_CHECKED)

$(HANDOFF)/$(1)/clock_latency.rpt: $($(1)_vbf_slice_LIBS) $($(1)_vbf_top_LIBS) scripts/handoff.py
	$(HANDOFF_RUN) latency --slew $(HANDOFF_LATENCY_SLEW) $($(1)_vbf_slice_LIBS) $($(1)_vbf_top_LIBS) > $$@.new
	mv $$@.new $$@

$(HANDOFF_WORK)/$(1)/sources: $$($(1)_VIEWS) $$($(1)_EXTRAS) $(HANDOFF)/$(1)/clock_latency.rpt \
	  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(1)/$(level)/readback.rpt) scripts/handoff.py
	$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_RUN) check --folder $($(1)_$(level)_OUT) --design $(level) \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)) $(foreach mode,$(HANDOFF_MODES),--mode $(mode)) \
	  --supply-layer $(HANDOFF_SUPPLY_$(level));)
	{ $(foreach level,$(HANDOFF_LEVELS),$$(call handoff_sources,$(1),$(level))) \
	  $(foreach file,$(HANDOFF_$(1)_FILES),echo "$(1)/$(notdir $(file)) $(file)";) $$(handoff_$(1)_checked_sources) \
	  echo "$(1)/clock_latency.rpt clock tree paths of the Liberty views at $(HANDOFF_LATENCY_SLEW) ns of clock slew"; } > $$@.new
	mv $$@.new $$@
endef

# $(call handoff_file,VERSION,FILE)
define handoff_file
$(HANDOFF)/$(1)/$(notdir $(2)): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# $(call handoff_sources,VERSION,LEVEL)
handoff_sources = \
	echo "$(1)/$(2)/$(2).gds $($(1)_$(2)_LAYOUT)/final.gds"; \
	echo "$(1)/$(2)/$(2).v $($(1)_$(2)_LAYOUT)/final.v"; \
	$(if $(filter vbf_slice,$(2)),$(call handoff_slice_sources,$(1)),$(call handoff_top_sources,$(1))) \
	$(foreach corner,$(HANDOFF_CORNERS),echo "$(1)/$(2)/$(2)_$(corner).spef $($(1)_$(2)_SIGNOFF)/parasitics/$(corner).spef \
	  of a sign-off run with verdict $$($(HANDOFF_RUN) verdict --report $($(1)_$(2)_SIGNOFF)/report.json)";) \
	$(foreach mode,$(HANDOFF_MODES),echo "$(1)/$(2)/$(2)_$(mode).sdc $(call handoff_sdc_source,$(1),$(2)) resolved in mode $(mode)";)
handoff_slice_sources = echo "$(1)/vbf_slice/vbf_slice.lef $(HANDOFF_$(1)_SLICE_VIEWS)/vbf_slice.lef"; \
	$(foreach corner,$(HANDOFF_CORNERS),echo "$(1)/vbf_slice/vbf_slice_$(corner).lib $(call handoff_slice_lib,$(1),$(corner))";)
handoff_top_sources = echo "$(1)/vbf_top/vbf_top.lef written from $($(1)_vbf_top_LAYOUT)/final.def"; \
	$(foreach corner,$(HANDOFF_CORNERS),echo "$(1)/vbf_top/vbf_top_$(corner).lib written from \
	  $($(1)_vbf_top_LAYOUT)/final.def with the $(corner) SPEF";)

$(foreach version,$(HANDOFF_VERSIONS),\
	$(eval $(call handoff_slice_views,$(version)))\
	$(eval $(call handoff_top_views,$(version)))\
	$(eval $(call handoff_version,$(version)))\
	$(foreach file,$(HANDOFF_$(version)_FILES),$(eval $(call handoff_file,$(version),$(file)))))

# patches
# The patches are applied to a fresh copy of the released sources, as make
# eco2-source does, and the result must equal the copy in the ECO's build
# folder that the layout was made from. Every file of that copy that the
# top's sign-off run lists must be unchanged since that run. The patches are
# taken once into the work folder, so that the hand-off gets the very files
# that were checked even while someone edits eco/.
HANDOFF_PATCHES := $(HANDOFF_WORK)/eco2/patches
HANDOFF_PATCHED := $(HANDOFF_WORK)/eco2/patched
HANDOFF_PATCH_INPUTS := $(ECO2_PATCHES) $(ECO2_BASE) $(addprefix $(ECO2_SRC)/,$(ECO2_BASE)) $(HANDOFF_eco2_vbf_top_SIGNOFF)/report.json

$(HANDOFF_WORK)/eco2/stamps/patches: FORCE
	@$(call handoff_need,$(HANDOFF_PATCH_INPUTS))
	$(call stamp,$(HANDOFF_PATCH_INPUTS),$(ECO2_PATCHES) $(call handoff_partial,eco2))
$(HANDOFF_WORK)/eco2/patched.txt $(addprefix $(HANDOFF)/eco2/,$(notdir $(ECO2_PATCHES))) &: \
	  $(HANDOFF_WORK)/eco2/stamps/patches scripts/handoff.py
	rm -rf $(HANDOFF_PATCHES) $(HANDOFF_PATCHED)
	mkdir -p $(HANDOFF_PATCHES) $(HANDOFF_PATCHED) $(HANDOFF)/eco2
	cp $(ECO2_PATCHES) $(HANDOFF_PATCHES)/
	cp --parents $(ECO2_BASE) $(HANDOFF_PATCHED)/
	for patch_file in $(notdir $(ECO2_PATCHES)); do \
	  patch -d $(HANDOFF_PATCHED) -p1 -N -F 0 --no-backup-if-mismatch --quiet < $(HANDOFF_PATCHES)/$$patch_file || exit 1; done
	$(HANDOFF_RUN) patched $(call handoff_partial,eco2) --copy $(HANDOFF_PATCHED) --build $(ECO2_SRC) \
	  --report $(HANDOFF_eco2_vbf_top_SIGNOFF)/report.json > $(HANDOFF_WORK)/eco2/patched.txt.new
	cp $(addprefix $(HANDOFF_PATCHES)/,$(notdir $(ECO2_PATCHES))) $(HANDOFF)/eco2/
	mv $(HANDOFF_WORK)/eco2/patched.txt.new $(HANDOFF_WORK)/eco2/patched.txt
	cat $(HANDOFF_WORK)/eco2/patched.txt

# changed masks
# Every GDS layer of the functional ECO's top that differs from the
# kit-update ECO's top, taken once both have passed the sign-off checks
# above. The cells are compared by their content, not by name only.
handoff_masks = python3 scripts/changed_masks.py --before $(1) --after $(2) \
	$(foreach table,$(HANDOFF_LAYER_TABLE),--layer-table $(table)) --out $(3)

$(HANDOFF)/eco2/changed_masks.rpt: $(eco_vbf_top_STAMPS)/layout $(eco2_vbf_top_STAMPS)/layout scripts/changed_masks.py
	@mkdir -p $(@D) $(HANDOFF_WORK)/eco2
	$(call handoff_masks,$(HANDOFF_eco_vbf_top)/final.gds,$(HANDOFF_eco2_vbf_top)/final.gds,$(HANDOFF_WORK)/eco2/changed_masks.rpt) \
	  > $(HANDOFF_WORK)/eco2/changed_masks.log
	mv $(HANDOFF_WORK)/eco2/changed_masks.rpt $@
	tail -n 1 $@

# the spare-cell maps, from the layouts that sign-off read
$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/b/$(level)_spares.tsv): $(HANDOFF)/b/%_spares.tsv: \
	  $(HANDOFF_WORK)/b/%/stamps/layout scripts/spare_map.py scripts/check_spares.py
	@mkdir -p $(@D)
	python3 scripts/spare_map.py --def $(HANDOFF_b_$*)/final.def --level $*_b --out $@

$(HANDOFF)/kit_update.py: scripts/kit_update.py
	@mkdir -p $(@D)
	cp $< $@

# manifest of the versions that a target built
# $(call handoff_manifest,VERSIONS)
define handoff_manifest
	echo "kit_update.py scripts/kit_update.py" > $(HANDOFF_WORK)/kit.sources
	$(HANDOFF_RUN) manifest --root $(HANDOFF) --file kit_update.py --sources $(HANDOFF_WORK)/kit.sources \
	  $(foreach version,$(1),--folder $(version) --sources $(HANDOFF_WORK)/$(version)/sources) \
	  --header '# Mothallah-VBF hand-off, $(1): path, bytes, sha256, source' \
	  --header "# written by make $@ at commit $$(git rev-parse --short HEAD)" \
	  $(if $(filter $(1),$(HANDOFF_PARTIAL)),--header '# not for delivery: $(filter $(1),$(HANDOFF_PARTIAL)) signed off by a partial run') \
	  --out $(HANDOFF)/MANIFEST
endef

.PHONY: handoff handoff-frozen handoff-eco handoff-eco2 handoff-b
handoff: $(foreach version,$(HANDOFF_VERSIONS),$(HANDOFF_WORK)/$(version)/sources) $(HANDOFF)/kit_update.py
	$(call handoff_manifest,$(HANDOFF_VERSIONS))

handoff-frozen: $(HANDOFF_WORK)/frozen/sources $(HANDOFF)/kit_update.py
	$(call handoff_manifest,frozen)

handoff-eco: $(HANDOFF_WORK)/eco/sources $(HANDOFF)/kit_update.py
	$(call handoff_manifest,eco)

handoff-eco2: $(HANDOFF_WORK)/eco2/sources $(HANDOFF)/kit_update.py
	$(call handoff_manifest,eco2)

handoff-b: $(HANDOFF_WORK)/b/sources $(HANDOFF)/kit_update.py
	$(call handoff_manifest,b)

# The hand-off on bad inputs: a slice layout that is not there, a DEF that
# changed after its sign-off run, the report of a partial run, the corners of
# two modes merged into one SDC, a constraint file left unresolved, and
# constraints that name a register missing from the netlist. Each must fail.
HANDOFF_BAD := $(HANDOFF_WORK)/bad
HANDOFF_BAD_SLICE := $(HANDOFF_BAD)/vbf_slice

.PHONY: handoff-bad
handoff-bad:
	@$(call handoff_need,$(frozen_vbf_slice_SDCS) $(frozen_vbf_slice_OUT)/vbf_slice.v $(frozen_vbf_slice_SIGNOFF)/report.json \
	  $(HANDOFF_WORK)/frozen/vbf_slice/vbf_slice_func_$(HANDOFF_SETUP_CORNER).sdc \
	  $(HANDOFF_WORK)/frozen/vbf_slice/vbf_slice_shift_$(HANDOFF_HOLD_CORNER).sdc)
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD_SLICE)
	@if $(MAKE) --no-print-directory handoff-frozen HANDOFF=$(HANDOFF_BAD)/missing \
	  HANDOFF_frozen_vbf_slice=$(HANDOFF_BAD)/no_layout > $(HANDOFF_BAD)/missing.log 2>&1; then \
	  echo "the hand-off passed without the slice's layout"; exit 1; fi
	@grep -m 1 '^missing input' $(HANDOFF_BAD)/missing.log | sed 's/^/fails as expected: /'
	sed -E 's/("$(subst /,\/,$(frozen_vbf_slice_LAYOUT))\/final.def": ")[0-9a-f]+/\10000/' \
	  $(frozen_vbf_slice_SIGNOFF)/report.json > $(HANDOFF_BAD)/report.json
	@if $(HANDOFF_RUN) signed --report $(HANDOFF_BAD)/report.json --file $(frozen_vbf_slice_LAYOUT)/final.def \
	  > $(HANDOFF_BAD)/signed.log 2>&1; then echo "the hand-off took a DEF that sign-off did not read"; exit 1; fi
	@grep -m 1 '^FAIL' $(HANDOFF_BAD)/signed.log | sed 's/^/fails as expected: /'
	sed -E 's/"verdict": "[A-Z]+"/"verdict": "PARTIAL"/' $(frozen_vbf_slice_SIGNOFF)/report.json > $(HANDOFF_BAD)/partial.json
	@if $(HANDOFF_RUN) signed --report $(HANDOFF_BAD)/partial.json --file $(frozen_vbf_slice_LAYOUT)/final.def \
	  > $(HANDOFF_BAD)/partial.log 2>&1; then echo "the hand-off took the parasitics of a partial run"; exit 1; fi
	@grep -m 1 '^FAIL' $(HANDOFF_BAD)/partial.log | sed 's/^/fails as expected: /'
	@if $(HANDOFF_RUN) merge-sdc --max $(HANDOFF_WORK)/frozen/vbf_slice/vbf_slice_func_$(HANDOFF_SETUP_CORNER).sdc \
	  --min $(HANDOFF_WORK)/frozen/vbf_slice/vbf_slice_shift_$(HANDOFF_HOLD_CORNER).sdc --out $(HANDOFF_BAD)/merged.sdc \
	  > $(HANDOFF_BAD)/merge.log 2>&1; then echo "the SDC merge took the corners of two modes"; exit 1; fi
	@grep -m 1 '^FAIL' $(HANDOFF_BAD)/merge.log | sed 's/^/fails as expected: /'
	for file in $(frozen_vbf_slice_OUT)/*; do ln -s $$PWD/$$file $(HANDOFF_BAD_SLICE)/; done
	rm $(HANDOFF_BAD_SLICE)/vbf_slice_shift.sdc
	cp $(HANDOFF_SDC_vbf_slice) $(HANDOFF_BAD_SLICE)/vbf_slice_shift.sdc
	@if $(HANDOFF_RUN) check --folder $(HANDOFF_BAD_SLICE) --design vbf_slice $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)) \
	  $(foreach mode,$(HANDOFF_MODES),--mode $(mode)) --supply-layer $(HANDOFF_SUPPLY_vbf_slice) > $(HANDOFF_BAD)/check.log 2>&1; then \
	  echo "the hand-off check passed an unresolved SDC"; exit 1; fi
	@grep -m 1 '^FAIL' $(HANDOFF_BAD)/check.log | sed 's/^/fails as expected: /'
	sed -E '0,/-reference_pin \[get_pins \{[^}]*\}\]/s//-reference_pin [get_pins {no_such_register\/CLK}]/' \
	  $(frozen_vbf_slice_OUT)/vbf_slice_func.sdc > $(HANDOFF_BAD)/vbf_slice_func.sdc
	@grep -q no_such_register $(HANDOFF_BAD)/vbf_slice_func.sdc
	@if env READ_DESIGN=vbf_slice READ_NETLIST=$(frozen_vbf_slice_OUT)/vbf_slice.v READ_SDC=$(HANDOFF_BAD)/vbf_slice_func.sdc \
	  READ_LIBS_SLOW='$(call handoff_readback_libs,frozen,vbf_slice,slow_1p08V_125C)' \
	  READ_LIBS_FAST='$(call handoff_readback_libs,frozen,vbf_slice,fast_1p32V_m40C)' \
	  READ_SPEF_SLOW=$(frozen_vbf_slice_OUT)/vbf_slice_slow_1p08V_125C.spef \
	  READ_SPEF_FAST=$(frozen_vbf_slice_OUT)/vbf_slice_fast_1p32V_m40C.spef \
	  sta -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/readback.tcl > $(HANDOFF_BAD)/readback.log 2>&1 \
	  && ! grep -q -i -E '^(warning|error)' $(HANDOFF_BAD)/readback.log; then \
	  echo "the read-back passed a register that the netlist lacks"; exit 1; fi
	@grep -m 1 -i -E '^(warning|error)' $(HANDOFF_BAD)/readback.log | sed 's/^/fails as expected: /'

# The masks list on bad inputs: a GDS that is not there, one cut short and a
# DEF in its place must each fail. The functional ECO's top against itself
# must show no changed layer, and against a copy with one more Metal1 shape in
# a standard cell it must show that cell and only Metal1.
HANDOFF_MASKS_BAD := $(HANDOFF_WORK)/masks_bad
HANDOFF_MASKS_BAD_CELL := sg13g2_inv_2
HANDOFF_MASKS_GDS := $(HANDOFF_eco2_vbf_top)/final.gds

# $(call handoff_masks_fail,NAME,AFTER)
define handoff_masks_fail
	@if $(call handoff_masks,$(HANDOFF_MASKS_GDS),$(2),$(HANDOFF_MASKS_BAD)/$(1).rpt) > $(HANDOFF_MASKS_BAD)/$(1).log 2>&1; then \
	  echo "the masks list passed on $(2)"; exit 1; fi
	@grep -m 1 '^FAIL' $(HANDOFF_MASKS_BAD)/$(1).log | sed 's/^/fails as expected: /'
endef

.PHONY: changed-masks changed-masks-bad
changed-masks: $(HANDOFF)/eco2/changed_masks.rpt

changed-masks-bad:
	@$(call handoff_need,$(HANDOFF_MASKS_GDS) $(HANDOFF_eco2_vbf_top)/final.def)
	rm -rf $(HANDOFF_MASKS_BAD)
	mkdir -p $(HANDOFF_MASKS_BAD)
	$(call handoff_masks_fail,missing,$(HANDOFF_MASKS_BAD)/no_layout.gds)
	head -c 1000000 $(HANDOFF_MASKS_GDS) > $(HANDOFF_MASKS_BAD)/short.gds
	$(call handoff_masks_fail,short,$(HANDOFF_MASKS_BAD)/short.gds)
	$(call handoff_masks_fail,def,$(HANDOFF_eco2_vbf_top)/final.def)
	$(call handoff_masks,$(HANDOFF_MASKS_GDS),$(HANDOFF_MASKS_GDS),$(HANDOFF_MASKS_BAD)/same.rpt) > $(HANDOFF_MASKS_BAD)/same.log
	@grep -q '^changed layers: 0 of [1-9][0-9]*: none$$' $(HANDOFF_MASKS_BAD)/same.rpt \
	  || { echo "the masks list found a change between a GDS and itself"; exit 1; }
	@echo "passes as expected: $$(tail -n 1 $(HANDOFF_MASKS_BAD)/same.rpt)"
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.cell(sys.argv[2]).shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 160, 160)); layout.write(sys.argv[3])' \
	  $(HANDOFF_MASKS_GDS) $(HANDOFF_MASKS_BAD_CELL) $(HANDOFF_MASKS_BAD)/cell.gds
	$(call handoff_masks,$(HANDOFF_MASKS_GDS),$(HANDOFF_MASKS_BAD)/cell.gds,$(HANDOFF_MASKS_BAD)/cell.rpt) > $(HANDOFF_MASKS_BAD)/cell.log
	@grep -q '^cell definitions that differ: $(HANDOFF_MASKS_BAD_CELL) ' $(HANDOFF_MASKS_BAD)/cell.rpt \
	  && grep -q '^changed layers: 1 of [0-9]*: Metal1.drawing$$' $(HANDOFF_MASKS_BAD)/cell.rpt \
	  || { echo "the masks list missed a shape added to $(HANDOFF_MASKS_BAD_CELL)"; exit 1; }
	@echo "finds as expected: $$(tail -n 1 $(HANDOFF_MASKS_BAD)/cell.rpt) in $(HANDOFF_MASKS_BAD_CELL)"
	rm -f $(HANDOFF_MASKS_BAD)/short.gds $(HANDOFF_MASKS_BAD)/cell.gds

# The functional ECO's hand-off on bad inputs: a source in the build folder
# that the patches do not make, and a sign-off run that read none of the
# patched sources, must each fail, and so must the masks list's bad inputs.
HANDOFF_ECO2_BAD := $(HANDOFF_WORK)/eco2_bad
HANDOFF_ECO2_BAD_SOURCE := $(lastword $(TOP_RTL))

.PHONY: handoff-eco2-bad
handoff-eco2-bad: changed-masks-bad
	@$(call handoff_need,$(HANDOFF_WORK)/eco2/patched.txt $(ECO2_SRC)/$(HANDOFF_ECO2_BAD_SOURCE) $(HANDOFF_eco_vbf_top_SIGNOFF)/report.json)
	rm -rf $(HANDOFF_ECO2_BAD)
	mkdir -p $(HANDOFF_ECO2_BAD)
	cp -r $(ECO2_SRC) $(HANDOFF_ECO2_BAD)/src
	echo '// not made by the patches' >> $(HANDOFF_ECO2_BAD)/src/$(HANDOFF_ECO2_BAD_SOURCE)
	@if $(HANDOFF_RUN) patched --copy $(HANDOFF_PATCHED) --build $(HANDOFF_ECO2_BAD)/src \
	  --report $(HANDOFF_eco2_vbf_top_SIGNOFF)/report.json > $(HANDOFF_ECO2_BAD)/source.log 2>&1; then \
	  echo "the patch check passed a source that the patches do not make"; exit 1; fi
	@grep -m 1 '^FAIL' $(HANDOFF_ECO2_BAD)/source.log | sed 's/^/fails as expected: /'
	@if $(HANDOFF_RUN) patched --copy $(HANDOFF_PATCHED) --build $(ECO2_SRC) \
	  --report $(HANDOFF_eco_vbf_top_SIGNOFF)/report.json > $(HANDOFF_ECO2_BAD)/report.log 2>&1; then \
	  echo "the patch check passed a sign-off run that read no patched source"; exit 1; fi
	@grep -m 1 '^FAIL' $(HANDOFF_ECO2_BAD)/report.log | sed 's/^/fails as expected: /'
