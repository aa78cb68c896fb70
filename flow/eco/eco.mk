# Kit update and the ECO of the frozen layouts, included by the project Makefile

# updated kit
# Written from the installed kit at build time. The layout and sign-off take
# the platform's LEF, the flow its RC and rules, and sign-off the kit's
# extraction rules, which hold the same tables as the platform's copy.
KIT_ECO := $(BUILD)/kit_eco
KIT_ECO_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
KIT_ECO_BANNED := sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 \
	sg13g2_inv_1 sg13g2_buf_1 sg13g2_a221oi_1
KIT_ECO_SCALES := Metal2,Metal3,Metal4,Metal5=1.12 TopMetal1,TopMetal2=1.08
# The estimate without a layer stands for signal and clock wires on Metal2 to
# Metal5, so it takes their factor.
KIT_ECO_WIRE_SCALE := 1.12
KIT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

kit_liberty = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib
KIT_ECO_INPUTS := $(foreach corner,$(KIT_ECO_CORNERS),$(call kit_liberty,$(corner))) \
	$(PLATFORM_SOURCE)/lef/sg13g2_stdcell.lef $(PLATFORM_SOURCE)/lef/sg13g2_tech.lef \
	$(KIT_RULES) $(PLATFORM_SOURCE)/rcx_patterns.rules $(PLATFORM_SOURCE)/setRC.tcl

ECO_CELL_LEF := $(KIT_ECO)/lef/sg13g2_stdcell.lef
ECO_TECH_LEF := $(KIT_ECO)/lef/sg13g2_tech.lef
ECO_RULES := $(KIT_ECO)/rcx_patterns.rules
ECO_SIGNOFF_RULES := $(KIT_ECO)/IHP_rcx_patterns.rules
ECO_SET_RC := $(KIT_ECO)/setRC.tcl
eco_liberty = $(KIT_ECO)/lib/sg13g2_stdcell_$(1).lib
# The removed cells alone, a Liberty a corner: sign-off reads them beside the
# updated Liberty only to take in the frozen start of an ECO configuration.
eco_removed_liberty = $(KIT_ECO)/lib/sg13g2_stdcell_$(1)_removed.lib
KIT_ECO_REMOVED_FILES := $(foreach corner,$(KIT_ECO_CORNERS),$(call eco_removed_liberty,$(corner)))
KIT_ECO_FILES := $(foreach corner,$(KIT_ECO_CORNERS),$(call eco_liberty,$(corner))) \
	$(ECO_CELL_LEF) $(ECO_TECH_LEF) $(ECO_RULES) $(ECO_SIGNOFF_RULES) $(ECO_SET_RC)

# $(call kit_update,LIBERTY_IN,OUT_DIR,REPORT)
kit_update = python3 scripts/kit_update.py \
	$(foreach corner,$(KIT_ECO_CORNERS),--liberty $(1)/sg13g2_stdcell_$(corner).lib $(2)/lib/sg13g2_stdcell_$(corner).lib) \
	$(foreach corner,$(KIT_ECO_CORNERS),--removed-liberty $(1)/sg13g2_stdcell_$(corner).lib $(2)/lib/sg13g2_stdcell_$(corner)_removed.lib) \
	--cell-lef $(PLATFORM_SOURCE)/lef/sg13g2_stdcell.lef $(2)/lef/sg13g2_stdcell.lef \
	--tech-lef $(PLATFORM_SOURCE)/lef/sg13g2_tech.lef $(2)/lef/sg13g2_tech.lef \
	--rules $(KIT_RULES) $(2)/IHP_rcx_patterns.rules \
	--rules $(PLATFORM_SOURCE)/rcx_patterns.rules $(2)/rcx_patterns.rules \
	--set-rc $(PLATFORM_SOURCE)/setRC.tcl $(2)/setRC.tcl \
	$(foreach cell,$(KIT_ECO_BANNED),--ban $(cell)) $(foreach scale,$(KIT_ECO_SCALES),--scale $(scale)) \
	--wire-scale $(KIT_ECO_WIRE_SCALE) --report $(3)

$(KIT_ECO)/stamps/kit: $(KIT_ECO_INPUTS) scripts/kit_update.py FORCE
	$(call stamp,$(KIT_ECO_INPUTS) scripts/kit_update.py,$(KIT_ECO_BANNED) $(KIT_ECO_SCALES) $(KIT_ECO_WIRE_SCALE))
$(KIT_ECO_FILES) $(KIT_ECO_REMOVED_FILES) &: $(KIT_ECO)/stamps/kit
	$(call kit_update,$(KIT)/sg13g2_stdcell/lib,$(KIT_ECO),$(KIT_ECO)/kit_update.rpt)

.PHONY: kit-eco kit-eco-bad
kit-eco: $(KIT_ECO_FILES) $(KIT_ECO_REMOVED_FILES)

# The updated kit given as the installed one: no banned cell is left to remove.
kit-eco-bad: $(KIT_ECO_FILES)
	@mkdir -p $(KIT_ECO)/bad
	@if $(call kit_update,$(KIT_ECO)/lib,$(KIT_ECO)/bad,$(KIT_ECO)/bad/kit_update.rpt) > $(KIT_ECO)/bad/run.log 2>&1; then \
	  echo "the kit update passed a kit without the banned cells"; exit 1; fi
	@grep -m 1 'not found' $(KIT_ECO)/bad/run.log | sed 's/^/fails as expected: /'

# area recovery in the ECO
# After the swaps and splits, each level takes out repair buffers and
# inverter pairs and downsizes cells where every pin of the change keeps the
# setup guard plus the flow's offset to sign-off's max RC, measured by make
# recovery-candidates on sign-off's worst endpoints (slice +0.014 to
# +0.094 ns, top +0.050 to +0.335 ns). Hold keeps the level's hold margin
# plus the offset at fast (up to 0.021 and 0.076 ns). A change that misses a
# guard on the final route is excluded in the next run by the list of its
# level.
RECOVERY_SETUP_GUARD := 0.5
RECOVERY_MAX_SLEW := 0.6
RECOVERY_MAX_LOAD := 0.3
RECOVERY_MAX_FANOUT := 8
RECOVERY_SETUP_OFFSET_vbf_slice := 0.1
RECOVERY_SETUP_OFFSET_vbf_top := 0.34
RECOVERY_FLOW_HOLD_GUARD_vbf_slice := 0.13
RECOVERY_FLOW_HOLD_GUARD_vbf_top := 0.13
RECOVERY_EXCLUDED_vbf_slice := flow/eco/recovery_excluded_vbf_slice.txt
RECOVERY_EXCLUDED_vbf_top := flow/eco/recovery_excluded_vbf_top.txt
recovery_env = RECOVERY_SETUP_GUARD=$(RECOVERY_SETUP_GUARD) RECOVERY_SETUP_OFFSET=$(RECOVERY_SETUP_OFFSET_$(1)) \
	RECOVERY_HOLD_GUARD=$(RECOVERY_FLOW_HOLD_GUARD_$(1)) RECOVERY_MAX_SLEW=$(RECOVERY_MAX_SLEW) \
	RECOVERY_MAX_LOAD=$(RECOVERY_MAX_LOAD) RECOVERY_MAX_FANOUT=$(RECOVERY_MAX_FANOUT) \
	RECOVERY_EXCLUDED=$(RECOVERY_EXCLUDED_$(1))

# slice ECO
# The frozen routed slice with the updated kit's cells, RC and rules. Only
# the cells that the ECO adds or resizes move, and only their nets are routed
# again.
SLICE_ECO := $(BUILD)/vbf_slice_eco
SLICE_ECO_INPUT := $(SLICE)/final.odb
SLICE_ECO_COMMON := $(SLICE_FLOW)/corners.tcl $(SLICE_FLOW)/clock_report.tcl $(SLICE_FLOW)/strict_sdc.tcl \
	$(SLICE_SDC) $(BANK_LIB_SLOW) $(BANK_LIB_FAST) $(KIT_ECO_FILES)
SLICE_ECO_ENV = $(SLICE_ROUTE_ENV) PLATFORM_DIR=$(KIT_ECO) TECH_LEF=$(ECO_TECH_LEF) SC_LEF=$(ECO_CELL_LEF) \
	LIB_FILES='$(call eco_liberty,slow_1p08V_125C) $(BANK_LIB_SLOW)' \
	FAST_LIB_FILES='$(call eco_liberty,fast_1p32V_m40C) $(BANK_LIB_FAST)' \
	ECO_INPUT=$(SLICE_ECO_INPUT) RESULTS_DIR=$(SLICE_ECO) REPORTS_DIR=$(SLICE_ECO)/reports \
	BANNED_CELLS='$(KIT_ECO_BANNED)' $(call recovery_env,vbf_slice)
SLICE_ECO_SCRIPTS := flow/eco/slice_eco.tcl flow/eco/common.tcl flow/eco/recover.tcl tools/pnr_hooks.tcl \
	$(RECOVERY_EXCLUDED_vbf_slice)

$(SLICE_ECO)/stamps/eco: $(SLICE_ECO_INPUT) $(SLICE_ECO_COMMON) $(SLICE_ECO_SCRIPTS) FORCE
	$(call stamp,$(SLICE_ECO_INPUT) $(SLICE_ECO_COMMON) $(SLICE_ECO_SCRIPTS),$(SLICE_ECO_ENV))
$(SLICE_ECO)/final.odb $(SLICE_ECO)/final.def $(SLICE_ECO)/final.v $(SLICE_ECO)/split_instances.txt &: $(SLICE_ECO)/stamps/eco
	@mkdir -p $(SLICE_ECO)/logs $(SLICE_ECO)/reports
	env $(SLICE_ECO_ENV) $(PNR_RUN) flow/eco/slice_eco.tcl 2>&1 | tee $(SLICE_ECO)/logs/eco.log
	cat $(SLICE_ECO)/reports/eco_banned_after.rpt $(SLICE_ECO)/reports/final_timing.rpt

# Sign-off compares the final netlist with a synthesized one, register by
# register, and reads both with the updated kit: the RTL is synthesized again
# on that kit.
$(SLICE_ECO)/1_synth.v: CELL_LIB_SLOW := $(call eco_liberty,slow_1p08V_125C)
$(SLICE_ECO)/1_synth.v: TECH_LEF := $(ECO_TECH_LEF)
$(SLICE_ECO)/1_synth.v: CELL_LEF := $(ECO_CELL_LEF)
$(SLICE_ECO)/stamps/1_synth: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl $(KIT_ECO_FILES) FORCE
	$(call stamp,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl $(KIT_ECO_FILES) $(BANK_LIB_SLOW) $(BANK_LEF),$(SYNTH_DONT_USE) $(SLICE_RTL) $(SLICE_RESETS))
$(SLICE_ECO)/1_synth.v: $(SLICE_ECO)/stamps/1_synth
	$(call synthesize,vbf_slice_eco,vbf_slice,$(SLICE_RTL),$(SLICE_SDC),$(SLICE_RESETS),)

SLICE_ECO_GDS_LEFS := $(ECO_TECH_LEF) $(ECO_CELL_LEF) $(BANK_LEF)

# The GDS carries the time it was written, and sign-off's levels check pairs
# the top with the slice's run by the GDS's hash, so it is written again only
# when its inputs' content changes.
$(SLICE_ECO)/stamps/gds: $(SLICE_ECO)/final.def $(SLICE_FLOW)/gds.py $(SLICE_ECO_GDS_LEFS) $(LAYER_MAP) $(CELL_GDS) $(BANK_GDS) FORCE
	$(call stamp,$(SLICE_ECO)/final.def $(SLICE_FLOW)/gds.py $(SLICE_ECO_GDS_LEFS) $(LAYER_MAP) $(CELL_GDS) $(BANK_GDS),)
$(SLICE_ECO)/final.gds: $(SLICE_ECO)/stamps/gds
	klayout -zz -r $(SLICE_FLOW)/gds.py -rd design_def=$(abspath $(SLICE_ECO)/final.def) -rd top_cell=vbf_slice \
	  -rd lefs='$(abspath $(SLICE_ECO_GDS_LEFS))' -rd layouts='$(abspath $(CELL_GDS) $(BANK_GDS))' \
	  -rd layer_map=$(abspath $(LAYER_MAP)) -rd gds_out=$(abspath $(@:.gds=.new.gds)) > $(SLICE_ECO)/logs/gds.log 2>&1 \
	  || { tail -n 5 $(SLICE_ECO)/logs/gds.log; exit 1; }
	tail -n 1 $(SLICE_ECO)/logs/gds.log
	mv $(@:.gds=.new.gds) $@

# The sign-off tools cannot read the router's own database, so the start of
# the frozen comparison is the frozen DEF read with the LEFs it was built on.
SLICE_ECO_START := $(SLICE_ECO)/start.odb
$(SLICE_ECO_START): $(SLICE)/final.def flow/eco/start_db.tcl $(PLATFORM_FILES) $(BANK_LEF)
	@mkdir -p $(@D)/logs
	env START_LEFS='$(TECH_LEF) $(CELL_LEF) $(BANK_LEF)' START_DEF=$< START_DB=$@.new \
	  openroad -no_splash -exit flow/eco/start_db.tcl > $(@D)/logs/start.log 2>&1 || { tail -n 5 $(@D)/logs/start.log; exit 1; }
	mv $@.new $@

.PHONY: eco-slice
eco-slice: $(SLICE_ECO)/final.def $(SLICE_ECO)/final.gds $(SLICE_ECO_START) $(SLICE_ECO)/1_synth.v

# equivalence of the ECO netlist with the frozen one
# Both are read with the installed kit, which still has the removed cells.
ECO_EQ_LIBS := $(CELL_LIB_SLOW) $(BANK_LIB_SLOW)
EQ_SLICE_ECO = $(EQ_NETLISTS_RUN) vbf_slice $(1) $(SLICE)/final.v $(2) '$(ECO_EQ_LIBS)' core_clk $(THREADS) $(EQ_BUDGET_S)

.PHONY: equiv-slice-eco equiv-slice-eco-bad
equiv-slice-eco: $(SLICE)/final.v $(SLICE_ECO)/final.v
	$(call EQ_SLICE_ECO,$(SLICE_ECO),$(SLICE_ECO)/final.v)

# The first split with the inputs of its nor2b exchanged must fail.
equiv-slice-eco-bad: $(SLICE)/final.v $(SLICE_ECO)/final.v
	@mkdir -p $(SLICE_ECO)/bad/eq
	awk '!done && /sg13g2_nor2b_1 .*_nor \(\.A\(/ { first = $$0; getline second; \
	  sub(/\.A\(/, ".B_N(", first); sub(/\.B_N\(/, ".A(", second); print first; print second; done = 1; next } { print }' \
	  $(SLICE_ECO)/final.v > $(SLICE_ECO)/bad/eq/final.v
	@! cmp -s $(SLICE_ECO)/final.v $(SLICE_ECO)/bad/eq/final.v
	@if $(call EQ_SLICE_ECO,$(SLICE_ECO)/bad/eq,$(SLICE_ECO)/bad/eq/final.v) > $(SLICE_ECO)/bad/eq/run.log 2>&1; then \
	  echo "equivalence passed a split with its inputs exchanged"; exit 1; fi
	@tail -n 1 $(SLICE_ECO)/bad/eq/run.log | sed 's/^/fails as expected: /'

# checks of the ECO layouts
# Each level after the kit update: no banned instance in its final netlist,
# clock trees and scan included, and its macros and the supply shapes on
# Metal1, Metal5 and TopMetal1 as in the frozen layout. A level whose ECO
# layout is missing fails.
ECO_LEVELS := vbf_slice vbf_top
ECO_SUPPLY_LAYERS := Metal1 Metal5 TopMetal1
eco_dir = $(BUILD)/$(1)_eco
eco_frozen_lefs = $(TECH_LEF) $(CELL_LEF) $(BANK_LEF) $(if $(filter vbf_top,$(1)),$(TOP)/abstract/vbf_slice.lef)
eco_final_lefs = $(ECO_TECH_LEF) $(ECO_CELL_LEF) $(BANK_LEF) $(if $(filter vbf_top,$(1)),$(call eco_dir,vbf_slice)/abstract/vbf_slice.lef)
# four banks in the slice; four banks and four slices at the top
eco_macros = $(if $(filter vbf_top,$(1)),8,4)
ECO_CHECKS := $(CHECKS)/eco
BANNED_CHECK = python3 scripts/banned_cells.py $(foreach cell,$(KIT_ECO_BANNED),--ban $(cell))

# $(call supply_macros,LEFS,DEF,OUT)
supply_macros = env CHECK_LEFS='$(1)' CHECK_DEF=$(2) CHECK_LAYERS='$(ECO_SUPPLY_LAYERS)' CHECK_OUT=$(3) \
	openroad -no_splash -exit scripts/supply_macros.tcl > $(3).log 2>&1 || { tail -n 5 $(3).log; exit 1; }
# $(call compare_frozen,LEVEL,FINAL_DEF,FOLDER)
define compare_frozen
	@mkdir -p $(3)
	@$(call need,$(BUILD)/$(1)/final.def $(2),2)
	$(call supply_macros,$(call eco_frozen_lefs,$(1)),$(BUILD)/$(1)/final.def,$(3)/$(1)_frozen.txt)
	$(call supply_macros,$(call eco_final_lefs,$(1)),$(2),$(3)/$(1)_eco.txt)
	python3 scripts/compare_frozen_layout.py --start $(3)/$(1)_frozen.txt --final $(3)/$(1)_eco.txt \
	  $(foreach layer,$(ECO_SUPPLY_LAYERS),--layer $(layer)) --macros $(call eco_macros,$(1))
endef

.PHONY: check-banned-cells check-banned-cells-bad check-eco-layout check-eco-layout-bad
check-banned-cells:
	@status=0; for level in $(ECO_SLICE_NAME) $(ECO_TOP); do \
	  $(BANNED_CHECK) --level $$level --netlist $(BUILD)/$$level/final.v || status=1; \
	done; exit $$status

# the frozen slice, full of them
check-banned-cells-bad:
	@$(call need,$(SLICE)/final.v,1)
	@if $(BANNED_CHECK) --level vbf_slice --netlist $(SLICE)/final.v > $(SLICE_ECO)/logs/banned_bad.log 2>&1; then \
	  echo "the banned-cell check passed the frozen slice"; exit 1; fi
	@grep -m 1 '^FAIL' $(SLICE_ECO)/logs/banned_bad.log | sed 's/^/fails as expected: /'

# Points behind the split cells
# The frozen comparison of sign-off takes a register's logic gate by gate, so
# every register, macro input and output behind a split sg13g2_a221oi_1 reads
# as changed, though equivalence proves it equal. The ECO configurations list
# those points under except: the trace of scripts/split_registers.py, less
# the points that sign-off's comparison finds unchanged although the trace
# reaches them (at the top, three bits of the sequencer's wait counter, which
# the split reaches through a mux2 select).
ECO_UNREPORTED_vbf_slice :=
ECO_UNREPORTED_vbf_top := u_sequencer.wait_count[6] u_sequencer.wait_count[8] u_sequencer.wait_count[11]
# $(call eco_except,LEVEL,POINTS,ACTION)
eco_except = python3 scripts/eco_except.py --points $(2) --config signoff/$(1)_eco.toml \
	$(foreach name,$(ECO_UNREPORTED_$(1)),'--unreported=$(name)') $(3)

$(BUILD)/%_eco/split_points.txt: $(BUILD)/%_eco/final.v $(BUILD)/%_eco/split_instances.txt scripts/split_registers.py scripts/netlist.py
	python3 scripts/split_registers.py --netlist $(BUILD)/$*_eco/final.v --splits $(BUILD)/$*_eco/split_instances.txt \
	  --top $* --out $@.new
	mv $@.new $@

.PHONY: eco-except check-eco-except check-eco-except-bad
# rewrites the except lists of both ECO configurations
eco-except: $(foreach level,$(ECO_LEVELS),$(call eco_dir,$(level))/split_points.txt)
	$(foreach level,$(ECO_LEVELS),$(call eco_except,$(level),$(call eco_dir,$(level))/split_points.txt,--write) &&) true

check-eco-except: $(foreach level,$(ECO_LEVELS),$(call eco_dir,$(level))/split_points.txt)
	@status=0; $(foreach level,$(ECO_LEVELS),$(call eco_except,$(level),$(call eco_dir,$(level))/split_points.txt,--check) || status=1;) \
	exit $$status

# the slice's traced points less the first one
check-eco-except-bad: $(SLICE_ECO)/split_points.txt
	@mkdir -p $(ECO_CHECKS)/bad
	tail -n +2 $(SLICE_ECO)/split_points.txt > $(ECO_CHECKS)/bad/split_points.txt
	@if $(call eco_except,vbf_slice,$(ECO_CHECKS)/bad/split_points.txt,--check) > $(ECO_CHECKS)/bad/except.log 2>&1; then \
	  echo "the except check passed a list with a point too many"; exit 1; fi
	@grep -m 1 '^FAIL' $(ECO_CHECKS)/bad/except.log | sed 's/^/fails as expected: /'

check-eco-layout:
	@status=0; for level in $(ECO_LEVELS); do \
	  $(MAKE) --no-print-directory -s eco-layout-run LEVEL=$$level || status=1; \
	done; exit $$status

.PHONY: eco-layout-run
eco-layout-run:
	$(call compare_frozen,$(LEVEL),$(call eco_layout,$(LEVEL),def),$(ECO_CHECKS))

# The slice's ECO layout with a bank moved 10 um east and one Metal5 via of
# the grid taken out.
check-eco-layout-bad:
	@mkdir -p $(ECO_CHECKS)/bad
	@$(call need,$(SLICE_ECO)/final.def,1)
	awk '/^ *- .* $(BANK_MASTER) / && !moved { match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3) + 10000; \
	  $$0 = substr($$0, 1, RSTART + 1) x substr($$0, RSTART + RLENGTH - 1); moved = 1 } \
	  /^ *NEW Metal5 .*via/ && !dropped { dropped = 1; next } { print }' \
	  $(SLICE_ECO)/final.def > $(ECO_CHECKS)/bad/vbf_slice.def
	@if $(MAKE) --no-print-directory -s eco-layout-bad-run > $(ECO_CHECKS)/bad/run.log 2>&1; then \
	  echo "the ECO layout check passed a moved bank and a missing via"; exit 1; fi
	@grep '^FAIL' $(ECO_CHECKS)/bad/run.log | sed 's/^/fails as expected: /'

.PHONY: eco-layout-bad-run
eco-layout-bad-run:
	$(call compare_frozen,vbf_slice,$(ECO_CHECKS)/bad/vbf_slice.def,$(ECO_CHECKS)/bad)

# views of the ECO slice
# Each corner's Liberty is written in a session of its own from the ECO
# slice, extracted with the updated rules, and the LEF with the slow one.
SLICE_ECO_ABSTRACT := $(SLICE_ECO)/abstract
SLICE_ECO_VIEW_CORNERS := slow typ fast
SLICE_ECO_VIEWS := $(SLICE_ECO_ABSTRACT)/vbf_slice.lef \
	$(foreach corner,$(SLICE_ECO_VIEW_CORNERS),$(SLICE_ECO_ABSTRACT)/vbf_slice_$(corner).lib)
eco_view_libs_slow := $(call eco_liberty,slow_1p08V_125C) $(BANK_LIB_SLOW)
eco_view_libs_typ := $(call eco_liberty,typ_1p20V_25C) $(KIT)/sg13g2_sram/lib/$(BANK_MASTER)_typ_1p20V_25C.lib
eco_view_libs_fast := $(call eco_liberty,fast_1p32V_m40C) $(BANK_LIB_FAST)

$(SLICE_ECO)/stamps/abstract: $(SLICE_ECO)/final.odb $(SLICE_SDC) flow/eco/slice_abstract.tcl $(KIT_ECO_FILES) FORCE
	$(call stamp,$(SLICE_ECO)/final.odb $(SLICE_SDC) flow/eco/slice_abstract.tcl $(KIT_ECO_FILES) \
	  $(foreach corner,$(SLICE_ECO_VIEW_CORNERS),$(eco_view_libs_$(corner))),$(SLICE_ECO_VIEW_CORNERS) $(ABSTRACT_LEF_OPTIONS))
$(SLICE_ECO_VIEWS) &: $(SLICE_ECO)/stamps/abstract
	@mkdir -p $(SLICE_ECO_ABSTRACT) $(SLICE_ECO)/logs
	$(foreach corner,$(SLICE_ECO_VIEW_CORNERS),env NUM_CORES=$(THREADS) CORNER=$(corner) ABSTRACT_DIR=$(SLICE_ECO_ABSTRACT) \
	  CORNER_LIBS='$(eco_view_libs_$(corner))' SLICE_DB=$(SLICE_ECO)/final.odb SLICE_SDC=$(SLICE_SDC) PLATFORM_DIR=$(KIT_ECO) \
	  LEF_OPTIONS='$(ABSTRACT_LEF_OPTIONS)' \
	  $(PNR_RUN) flow/eco/slice_abstract.tcl > $(SLICE_ECO)/logs/abstract_$(corner).log 2>&1 \
	  || { tail -n 5 $(SLICE_ECO)/logs/abstract_$(corner).log; exit 1; };)

.PHONY: views-slice-eco
views-slice-eco: $(SLICE_ECO_VIEWS)

# hold cells of each ECO level, against the budget after the kit update
ECO_HOLD_LIMIT := 10
ECO_HOLD_CHECK = python3 scripts/hold_area.py --lef $(ECO_CELL_LEF) --lef $(BANK_LEF) --name 'hold*' \
	--master 'sg13g2_dlygate*' --master 'sg13g2_dlyhold*' --limit $(ECO_HOLD_LIMIT)

.PHONY: check-hold-eco
check-hold-eco:
	@$(call need,$(call eco_layout,vbf_slice,def) $(call eco_layout,vbf_top,def) $(SLICE_ECO_ABSTRACT)/vbf_slice.lef,3)
	$(ECO_HOLD_CHECK) --level $(ECO_SLICE_NAME) --def $(call eco_layout,vbf_slice,def)
	$(ECO_HOLD_CHECK) --lef $(SLICE_ECO_ABSTRACT)/vbf_slice.lef --level $(ECO_TOP) --def $(call eco_layout,vbf_top,def)

# whole sign-off of the ECO slice, with the flags and lock of make signoff
.PHONY: signoff-slice-eco
signoff-slice-eco: $(SLICE_ECO)/final.def $(SLICE_ECO)/final.gds $(SLICE_ECO_START) $(SLICE_ECO)/1_synth.v $(KIT_ECO_FILES) \
	$(KIT_ECO_REMOVED_FILES)
	$(SIGNOFF_RUN) signoff/vbf_slice_eco.toml

# top ECO
# The frozen routed top on the updated kit, with the ECO slice's abstract,
# its Liberty of each corner and its GDS. The clock trees stay as frozen.
# Setup is repaired with a margin for sign-off, whose max RC and mean clock
# arrival read the top's worst path about 0.2 ns later than the flow's
# nominal extraction does.
TOP_ECO := $(BUILD)/vbf_top_eco
TOP_ECO_INPUT := $(TOP)/final.odb
TOP_ECO_SETUP_MARGIN := 0.3
TOP_ECO_HOLD_MARGIN := 0.05
# Each slice's scan_en pin is driven from the earliest stage of its chain
# within reach, which takes the last stages off the top's worst setup path.
TOP_ECO_SHORTCUT_PINS := u_slice0/scan_en u_slice1/scan_en u_slice2/scan_en u_slice3/scan_en
TOP_ECO_SHORTCUT_REACH := 300
TOP_ECO_SLICE_CLEARANCE := 0.3
TOP_ECO_SLICE_BLOCKED := Metal2 Metal3
TOP_ECO_COMMON := $(TOP_FLOW)/load.tcl $(TOP_FLOW)/figures.tcl $(TOP_FLOW)/shortcut.tcl $(SLICE_FLOW)/clock_report.tcl $(TOP_SDC) \
	$(BANK_LIB_SLOW) $(BANK_LIB_FAST) $(KIT_ECO_FILES) $(SLICE_ECO_VIEWS)
TOP_ECO_ENV = $(TOP_ROUTED_ENV) PLATFORM_DIR=$(KIT_ECO) TECH_LEF=$(ECO_TECH_LEF) SC_LEF=$(ECO_CELL_LEF) \
	LIB_FILES='$(eco_view_libs_slow) $(SLICE_ECO_ABSTRACT)/vbf_slice_slow.lib' \
	FAST_LIB_FILES='$(eco_view_libs_fast) $(SLICE_ECO_ABSTRACT)/vbf_slice_fast.lib' \
	SLICE_LEF=$(SLICE_ECO_ABSTRACT)/vbf_slice.lef ECO_INPUT=$(TOP_ECO_INPUT) \
	RESULTS_DIR=$(TOP_ECO) REPORTS_DIR=$(TOP_ECO)/reports BANNED_CELLS='$(KIT_ECO_BANNED)' \
	SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ANTENNA_DIODE=$(TOP_DIODE) \
	SHORTCUT_PINS='$(TOP_ECO_SHORTCUT_PINS)' SHORTCUT_REACH=$(TOP_ECO_SHORTCUT_REACH) \
	SLICE_CLEARANCE=$(TOP_ECO_SLICE_CLEARANCE) SLICE_BLOCKED_LAYERS='$(TOP_ECO_SLICE_BLOCKED)' \
	$(call recovery_env,vbf_top)
TOP_ECO_SCRIPTS := flow/eco/top_eco.tcl flow/eco/common.tcl flow/eco/recover.tcl tools/pnr_hooks.tcl \
	$(RECOVERY_EXCLUDED_vbf_top)

$(TOP_ECO)/stamps/eco: $(TOP_ECO_INPUT) $(TOP_ECO_COMMON) $(TOP_ECO_SCRIPTS) FORCE
	$(call stamp,$(TOP_ECO_INPUT) $(TOP_ECO_COMMON) $(TOP_ECO_SCRIPTS),$(TOP_ECO_ENV))
$(TOP_ECO)/final.odb $(TOP_ECO)/final.def $(TOP_ECO)/final.v $(TOP_ECO)/split_instances.txt &: $(TOP_ECO)/stamps/eco
	@mkdir -p $(TOP_ECO)/logs $(TOP_ECO)/reports
	env $(TOP_ECO_ENV) $(PNR_RUN) flow/eco/top_eco.tcl 2>&1 | tee $(TOP_ECO)/logs/eco.log
	cat $(TOP_ECO)/reports/eco_banned_after.rpt $(TOP_ECO)/reports/eco_clock_tree.rpt $(TOP_ECO)/reports/final_timing.rpt

# the RTL synthesized again on the updated kit, for sign-off's equiv
$(TOP_ECO)/1_synth.v: CELL_LIB_SLOW := $(call eco_liberty,slow_1p08V_125C)
$(TOP_ECO)/1_synth.v: TECH_LEF := $(ECO_TECH_LEF)
$(TOP_ECO)/1_synth.v: CELL_LEF := $(ECO_CELL_LEF)
$(TOP_ECO)/stamps/1_synth: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(KIT_ECO_FILES) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(KIT_ECO_FILES) $(BANK_LIB_SLOW) $(BANK_LEF),$(SYNTH_DONT_USE) $(TOP_RTL) $(TOP_RESETS) $(TOP_PARTITIONS))
$(TOP_ECO)/1_synth.v: $(TOP_ECO)/stamps/1_synth
	$(call synthesize,vbf_top_eco,vbf_top,$(TOP_RTL),$(TOP_SDC),$(TOP_RESETS),$(TOP_PARTITIONS))

# GDS with the ECO slice's GDS merged in
TOP_ECO_GDS_LEFS := $(ECO_TECH_LEF) $(ECO_CELL_LEF) $(BANK_LEF) $(SLICE_ECO_ABSTRACT)/vbf_slice.lef
TOP_ECO_GDS_INPUTS := $(TOP_ECO)/final.def $(TOP_FLOW)/gds.py $(TOP_ECO_GDS_LEFS) $(TOP_GDS_LAYOUTS) $(SLICE_ECO)/final.gds $(TOP_LAYER_MAP)
$(TOP_ECO)/stamps/gds: $(TOP_ECO_GDS_INPUTS) FORCE
	$(call stamp,$(TOP_ECO_GDS_INPUTS),)
$(TOP_ECO)/final.gds: $(TOP_ECO)/stamps/gds
	klayout -zz -r $(TOP_FLOW)/gds.py -rd design_def=$(abspath $(TOP_ECO)/final.def) -rd top_cell=vbf_top \
	  -rd lefs='$(abspath $(TOP_ECO_GDS_LEFS))' -rd layouts='$(abspath $(TOP_GDS_LAYOUTS))' \
	  -rd blocks='$(abspath $(SLICE_ECO)/final.gds)' \
	  -rd layer_map=$(TOP_LAYER_MAP) -rd gds_out=$(abspath $(@:.gds=.new.gds)) > $(TOP_ECO)/logs/gds.log 2>&1 \
	  || { tail -n 5 $(TOP_ECO)/logs/gds.log; exit 1; }
	tail -n 1 $(TOP_ECO)/logs/gds.log
	mv $(@:.gds=.new.gds) $@

# start of sign-off's frozen comparison: the frozen DEF with the LEFs it was built on
TOP_ECO_START := $(TOP_ECO)/start.odb
$(TOP_ECO_START): $(TOP)/final.def flow/eco/start_db.tcl $(PLATFORM_FILES) $(BANK_LEF) $(TOP_ABSTRACT)/vbf_slice.lef
	@mkdir -p $(@D)/logs
	env START_LEFS='$(TECH_LEF) $(CELL_LEF) $(BANK_LEF) $(TOP_ABSTRACT)/vbf_slice.lef' START_DEF=$< START_DB=$@.new \
	  openroad -no_splash -exit flow/eco/start_db.tcl > $(@D)/logs/start.log 2>&1 || { tail -n 5 $(@D)/logs/start.log; exit 1; }
	mv $@.new $@

.PHONY: eco-top
eco-top: $(TOP_ECO)/final.def $(TOP_ECO)/final.gds $(TOP_ECO_START) $(TOP_ECO)/1_synth.v

# equivalence of the top ECO netlist with the frozen one, the slices black boxes
EQ_TOP_ECO = $(EQ_NETLISTS_RUN) vbf_top $(1) $(TOP)/final.v $(2) '$(ECO_EQ_LIBS) $(TOP_ABSTRACT)/vbf_slice_slow.lib' \
	'core_clk host_clk' $(THREADS) $(EQ_BUDGET_S)

.PHONY: equiv-top-eco equiv-top-eco-bad
equiv-top-eco: $(TOP)/final.v $(TOP_ECO)/final.v
	$(call EQ_TOP_ECO,$(TOP_ECO),$(TOP_ECO)/final.v)

# The first split with the inputs of its nor2b exchanged must fail.
equiv-top-eco-bad: $(TOP)/final.v $(TOP_ECO)/final.v
	@mkdir -p $(TOP_ECO)/bad/eq
	awk '!done && /sg13g2_nor2b_1 .*_nor \(\.A\(/ { first = $$0; getline second; \
	  sub(/\.A\(/, ".B_N(", first); sub(/\.B_N\(/, ".A(", second); print first; print second; done = 1; next } { print }' \
	  $(TOP_ECO)/final.v > $(TOP_ECO)/bad/eq/final.v
	@! cmp -s $(TOP_ECO)/final.v $(TOP_ECO)/bad/eq/final.v
	@if $(call EQ_TOP_ECO,$(TOP_ECO)/bad/eq,$(TOP_ECO)/bad/eq/final.v) > $(TOP_ECO)/bad/eq/run.log 2>&1; then \
	  echo "equivalence passed a split with its inputs exchanged"; exit 1; fi
	@tail -n 1 $(TOP_ECO)/bad/eq/run.log | sed 's/^/fails as expected: /'

# whole sign-off of the ECO top, after the ECO slice's own
.PHONY: signoff-top-eco
signoff-top-eco: $(TOP_ECO)/final.def $(TOP_ECO)/final.gds $(TOP_ECO_START) $(TOP_ECO)/1_synth.v $(KIT_ECO_FILES) \
	$(KIT_ECO_REMOVED_FILES) \
	$(SLICE_ECO_VIEWS) $(SLICE_ECO)/final.gds
	$(SIGNOFF_RUN) signoff/vbf_top_eco.toml

# both ECO levels signed off in order, then the project's checks on them
.PHONY: signoff-eco
signoff-eco:
	status=0; \
	$(MAKE) --no-print-directory signoff-slice-eco || status=1; \
	$(MAKE) --no-print-directory signoff-top-eco || status=1; \
	$(MAKE) --no-print-directory -k checks-eco || status=1; \
	exit $$status

# area-recovery candidates
# Each ECO level's final database on sign-off's parasitics of its
# configuration, one corner a session: setup, slew and load at slow, hold at
# fast. Sign-off's own worst endpoints of each corner are timed on its
# parasitics and on the flow's extraction, which gives the flow's offset. The
# sign-off folders can be given, for runs with --only.
RECOVERY_REPORTS := $(BUILD)/recovery
RECOVERY_SIGNOFF_vbf_slice ?= $(BUILD)/signoff/vbf_slice_eco
RECOVERY_SIGNOFF_vbf_top ?= $(BUILD)/signoff/vbf_top_eco
RECOVERY_HOLD_GUARD := 0.05
# The top's cell area must fall by about 6,700 um2 to meet the placement
# utilization window; the slice is inside it.
RECOVERY_TARGET_vbf_slice := 0
RECOVERY_TARGET_vbf_top := 6700
recovery_clocks_vbf_slice := core_clk
recovery_clocks_vbf_top := core_clk host_clk
recovery_sdc_vbf_slice := $(SLICE_SDC)
recovery_sdc_vbf_top := $(TOP_SDC)
recovery_libs_vbf_slice_slow := $(eco_view_libs_slow)
recovery_libs_vbf_slice_fast := $(eco_view_libs_fast)
recovery_libs_vbf_top_slow := $(eco_view_libs_slow) $(SLICE_ECO_ABSTRACT)/vbf_slice_slow.lib
recovery_libs_vbf_top_fast := $(eco_view_libs_fast) $(SLICE_ECO_ABSTRACT)/vbf_slice_fast.lib
recovery_corner_slow := slow_1p08V_125C setup max
recovery_corner_fast := fast_1p32V_m40C hold min

# $(call recovery_session,LEVEL,CORNER)
recovery_session = env NUM_CORES=$(THREADS) CORNER_LIBS='$(recovery_libs_$(1)_$(2))' \
	RECOVERY_DB=$(call eco_dir,$(1))/final.odb SDC_FILE=$(recovery_sdc_$(1)) \
	RECOVERY_SPEF=$(RECOVERY_SIGNOFF_$(1))/parasitics/$(word 1,$(recovery_corner_$(2))).spef \
	CLOCK_PORTS='$(recovery_clocks_$(1))' BANK_MASTER=$(BANK_MASTER) BANNED_CELLS='$(KIT_ECO_BANNED)' \
	DONT_USE_CELLS='$(SYNTH_DONT_USE)' RECOVERY_TABLE=$(RECOVERY_REPORTS)/$(1)_$(2).tsv \
	SIGNOFF_PATHS=$(RECOVERY_SIGNOFF_$(1))/timing/func/$(word 1,$(recovery_corner_$(2)))/$(word 2,$(recovery_corner_$(2))).rpt \
	SIGNOFF_SIDE=$(word 3,$(recovery_corner_$(2))) FLOW_RULES=$(ECO_RULES) \
	OFFSET_TABLE=$(RECOVERY_REPORTS)/$(1)_$(2)_offset.tsv \
	$(PNR_RUN) scripts/recovery_candidates.tcl > $(RECOVERY_REPORTS)/$(1)_$(2).log 2>&1 \
	|| { tail -n 5 $(RECOVERY_REPORTS)/$(1)_$(2).log; exit 1; }

# $(call recovery_level,LEVEL)
define recovery_level
	@$(call need,$(call eco_dir,$(1))/final.odb $(RECOVERY_SIGNOFF_$(1))/parasitics/slow_1p08V_125C.spef \
	  $(RECOVERY_SIGNOFF_$(1))/parasitics/fast_1p32V_m40C.spef,3)
	$(call recovery_session,$(1),slow)
	$(call recovery_session,$(1),fast)
	python3 scripts/recovery_summary.py --level $(1)_eco --slow $(RECOVERY_REPORTS)/$(1)_slow.tsv \
	  --fast $(RECOVERY_REPORTS)/$(1)_fast.tsv --setup-offset $(RECOVERY_REPORTS)/$(1)_slow_offset.tsv \
	  --hold-offset $(RECOVERY_REPORTS)/$(1)_fast_offset.tsv --setup-guard $(RECOVERY_SETUP_GUARD) \
	  --hold-guard $(RECOVERY_HOLD_GUARD) --max-slew $(RECOVERY_MAX_SLEW) --max-load $(RECOVERY_MAX_LOAD) \
	  --max-fanout $(RECOVERY_MAX_FANOUT) --target $(RECOVERY_TARGET_$(1)) \
	  --report $(RECOVERY_REPORTS)/$(1)_candidates.rpt --list $(RECOVERY_REPORTS)/$(1)_candidates.tsv
endef

.PHONY: recovery-candidates
recovery-candidates:
	@mkdir -p $(RECOVERY_REPORTS)
	$(call recovery_level,vbf_slice)
	$(call recovery_level,vbf_top)

# exclusion lists of the recovery
# Each level's list takes in the changes that missed a guard on the final
# route of its last ECO run; the ECO then runs again without them.
.PHONY: recovery-exclusions
recovery-exclusions:
	@for file in $(foreach level,$(ECO_LEVELS),$(call eco_dir,$(level))/reports/recovery_failed.txt); do \
	  [ -f $$file ] || { echo "missing input: $$file"; exit 1; }; done
	$(foreach level,$(ECO_LEVELS),{ head -n 2 $(RECOVERY_EXCLUDED_$(level)); \
	  { grep -v '^#' $(RECOVERY_EXCLUDED_$(level)); cat $(call eco_dir,$(level))/reports/recovery_failed.txt; } \
	  | sort -u; } > $(RECOVERY_EXCLUDED_$(level)).new && mv $(RECOVERY_EXCLUDED_$(level)).new $(RECOVERY_EXCLUDED_$(level)) &&) true
	@wc -l $(foreach level,$(ECO_LEVELS),$(RECOVERY_EXCLUDED_$(level)))
