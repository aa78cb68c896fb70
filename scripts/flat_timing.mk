# Flat timing across the hierarchy and the capacitance preview, included by the project Makefile

# flat timing across the hierarchy
# The flat design is read as sign-off left each level: its netlist and its
# own extraction, at max RC for the slow corner and min RC for the fast one,
# with the kit's Liberty that sign-off reads too.
FLAT := $(CHECKS)/flat_timing
FLAT_SIGNOFF := $(BUILD)/signoff
FLAT_VIEWS := flat slice top
FLAT_MODES := func idle shift
FLAT_CORNERS := slow fast
FLAT_THREADS := 2
FLAT_WORST := 10
FLAT_CORNER_slow := slow_1p08V_125C
FLAT_CORNER_fast := fast_1p32V_m40C
FLAT_LIBS_slow := $(LIBS_slow)
FLAT_LIBS_fast := $(LIBS_fast)

# least flat hold slack of each boundary class, in ns (specification, Budgets)
FLAT_HOLD_MARGIN_FE ?= 0.05
FLAT_HOLD_MARGIN_BROADCAST ?= 0.05
FLAT_HOLD_MARGIN_SUM ?= 0.05
FLAT_MARGINS = --margin fe=$(FLAT_HOLD_MARGIN_FE) --margin broadcast=$(FLAT_HOLD_MARGIN_BROADCAST) \
	--margin sum=$(FLAT_HOLD_MARGIN_SUM)

signoff_netlist = $(FLAT_SIGNOFF)/$(1)/layout/final.v
signoff_spef = $(FLAT_SIGNOFF)/$(1)/parasitics/$(FLAT_CORNER_$(2)).spef
FLAT_SIGNOFF_FILES := $(foreach level,vbf_slice vbf_top,$(FLAT_SIGNOFF)/$(level)/report.json $(call signoff_netlist,$(level)) \
	$(foreach corner,$(FLAT_CORNERS),$(call signoff_spef,$(level),$(corner))))
FLAT_VIEW_LIBS := $(foreach corner,$(FLAT_CORNERS),$(TOP)/abstract/vbf_slice_$(corner).lib)

$(FLAT_SIGNOFF_FILES):
	@echo "missing input: $@ (make signoff runs the whole sign-off of both levels first)"; exit 1

# the sign-off runs read, and the slice views for the top alone
FLAT_SLICE_LEVEL = vbf_slice
FLAT_TOP_LEVEL = vbf_top
FLAT_VIEW_DIR = $(TOP)/abstract

flat_netlists_flat = $(call signoff_netlist,$(FLAT_SLICE_LEVEL)) $(call signoff_netlist,$(FLAT_TOP_LEVEL))
flat_netlists_slice = $(call signoff_netlist,$(FLAT_SLICE_LEVEL))
flat_netlists_top = $(call signoff_netlist,$(FLAT_TOP_LEVEL))
flat_level = $(if $(filter slice,$(1)),$(FLAT_SLICE_LEVEL),$(FLAT_TOP_LEVEL))

# $(call flat_run,VIEW,MODE,CORNER,FOLDER,TOP_SDC,SPEF_FUNCTION)
flat_run = env CHECK_THREADS=$(FLAT_THREADS) CHECK_WORST=$(FLAT_WORST) CHECK_VIEW=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) \
	CHECK_LIBS='$(FLAT_LIBS_$(3)) $(if $(filter top,$(1)),$(FLAT_VIEW_DIR)/vbf_slice_$(3).lib)' \
	CHECK_NETLISTS='$(flat_netlists_$(1))' CHECK_SDC=$(if $(filter slice,$(1)),$(SLICE_SDC),$(5)) \
	CHECK_SPEF=$(call $(6),$(call flat_level,$(1)),$(3)) CHECK_SLICE_SPEF=$(call $(6),$(FLAT_SLICE_LEVEL),$(3)) \
	CHECK_TABLE=$(4)/$(1)_$(2)_$(3).tsv $(PNR_RUN) scripts/flat_timing.tcl > $(4)/$(1)_$(2)_$(3).log 2>&1 \
	|| { tail -n 20 $(4)/$(1)_$(2)_$(3).log; exit 1; }

FLAT_BASIS = sign-off netlists and parasitics (max RC slow, min RC fast) of $(FLAT_SIGNOFF)/vbf_slice and \
	$(FLAT_SIGNOFF)/vbf_top, the Liberty of the kit, and the slice views in $(TOP)/abstract for the top alone

.PHONY: check-flat-timing check-flat-timing-bad
check-flat-timing: $(FLAT_SIGNOFF_FILES)
	@$(call need,$(FLAT_VIEW_LIBS) $(FLAT_LIBS_slow) $(FLAT_LIBS_fast),6)
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/*.tsv
	@echo "flat timing: $(strip $(FLAT_BASIS))"
	@$(foreach view,$(FLAT_VIEWS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_run,$(view),$(mode),$(corner),$(FLAT),$(TOP_SDC),signoff_spef);)))
	python3 scripts/flat_timing_summary.py $(FLAT)/*.tsv --views '$(FLAT_VIEWS)' --modes '$(FLAT_MODES)' \
	  --corners '$(FLAT_CORNERS)' $(FLAT_MARGINS) --signoff $(FLAT_SIGNOFF) --basis '$(strip $(FLAT_BASIS))' \
	  --json $(FLAT)/summary.json --rst $(FLAT)/summary.rst

# Every fe_ input arriving 3 ns before the clock edge, which no register
# holds. The check's own margins are then tried on the good runs with an fe_
# margin of 1 ns, which no flat run meets.
check-flat-timing-bad: $(FLAT_SIGNOFF_FILES)
	@mkdir -p $(CHECKS_BAD)/flat_timing
	@rm -f $(CHECKS_BAD)/flat_timing/*.tsv
	{ cat $(TOP_SDC); echo 'set_input_delay {*}$$core_outside -min -3.0 [get_ports {fe_data[*] fe_strobe[*]}]'; } \
	  > $(CHECKS_BAD)/flat_timing/vbf_top.sdc
	@$(call flat_run,flat,func,fast,$(CHECKS_BAD)/flat_timing,$(CHECKS_BAD)/flat_timing/vbf_top.sdc,signoff_spef)
	@if python3 scripts/flat_timing_summary.py $(CHECKS_BAD)/flat_timing/flat_func_fast.tsv --views flat --modes func \
	  --corners fast $(FLAT_MARGINS) --basis 'bad input' > $(CHECKS_BAD)/flat_timing/summary.log 2>&1; then \
	  echo "flat timing passed fe_ inputs 3 ns early"; exit 1; fi
	@grep -m 1 '^FAIL flat func fast fe' $(CHECKS_BAD)/flat_timing/summary.log | sed 's/^/fails as expected: /'
	@test -s $(FLAT)/flat_func_fast.tsv || { echo "missing input: $(FLAT)/flat_func_fast.tsv (make check-flat-timing)"; exit 1; }
	@if python3 scripts/flat_timing_summary.py $(FLAT)/flat_func_fast.tsv --views flat --modes func --corners fast \
	  $(FLAT_MARGINS) --margin fe=1.0 --basis 'margin of 1 ns' > $(CHECKS_BAD)/flat_timing/margin.log 2>&1; then \
	  echo "flat timing passed an fe_ hold margin of 1 ns"; exit 1; fi
	@grep -m 1 '^FAIL flat func fast fe' $(CHECKS_BAD)/flat_timing/margin.log | sed 's/^/fails as expected: /'
	{ cat $(TOP_SDC); echo 'set_false_path -from [get_ports {fe_data[0]}]'; } > $(CHECKS_BAD)/flat_timing/vbf_top_cut.sdc
	@mkdir -p $(CHECKS_BAD)/flat_timing/cut
	@$(call flat_run,flat,func,fast,$(CHECKS_BAD)/flat_timing/cut,$(CHECKS_BAD)/flat_timing/vbf_top_cut.sdc,signoff_spef)
	@if python3 scripts/flat_timing_summary.py $(CHECKS_BAD)/flat_timing/cut/flat_func_fast.tsv --views flat --modes func \
	  --corners fast $(FLAT_MARGINS) --basis 'one fe_ port cut' > $(CHECKS_BAD)/flat_timing/cut.log 2>&1; then \
	  echo "flat timing passed an fe_ port that reaches no register"; exit 1; fi
	@grep -m 1 'fe_ ports reach a register' $(CHECKS_BAD)/flat_timing/cut.log | sed 's/^/fails as expected: /'

# the top's share of the slice budgets
# The slice is signed off with its inputs arriving 6.0 ns after the mean
# register arrival, and the specification keeps 0.4 ns of that in reserve, so
# the top may take 5.6 ns up to each slice input pin, at slow in func and
# idle. Each level's sign-off netlist and parasitics are read with the
# slice's views.
TOP_SHARE_LIMIT := 5.6
TOP_SHARE_MODES := func idle
# $(call top_share,TOP_LEVEL,LIBS,MODE,LIMIT,LOG)
top_share = env CHECK_LIBS='$(2)' CHECK_NETLIST=$(call signoff_netlist,$(1)) CHECK_SPEF=$(call signoff_spef,$(1),slow) \
	CHECK_MODE=$(3) CHECK_SDC=$(TOP_SDC) CHECK_LIMIT=$(4) $(PNR_RUN) scripts/top_share.tcl > $(5) 2>&1

.PHONY: check-top-share check-top-share-eco check-top-share-bad
check-top-share check-top-share-eco: check-top-share%:
	@mkdir -p $(CHECKS)/top_share
	@status=0; for mode in $(TOP_SHARE_MODES); do \
	  log=$(CHECKS)/top_share/$(if $*,$(ECO_TOP),vbf_top)_$$mode.log; \
	  $(call top_share,$(if $*,$(ECO_TOP),vbf_top),$(if $*,$(FLAT_ECO_LIBS_slow) $(SLICE_ECO_ABSTRACT),$(FLAT_LIBS_slow) $(TOP)/abstract)/vbf_slice_slow.lib,$$mode,$(TOP_SHARE_LIMIT),$$log) \
	    || status=1; \
	  grep -E '^(broadcast|reset|return|RESULT)' $$log | sed "s/^/$$mode /"; \
	done; exit $$status

# a limit of 1 ns, which no broadcast path meets, and the sum_ returns
# alone against a limit of 1 ns
check-top-share-bad:
	@mkdir -p $(CHECKS_BAD)/top_share
	@if $(call top_share,vbf_top,$(FLAT_LIBS_slow) $(TOP)/abstract/vbf_slice_slow.lib,func,1.0,$(CHECKS_BAD)/top_share/run.log); then \
	  echo "the share check passed a limit of 1 ns"; exit 1; fi
	@grep -m 1 '^RESULT fail' $(CHECKS_BAD)/top_share/run.log | sed 's/^/fails as expected: /'
	@if CHECK_ONLY=return $(call top_share,vbf_top,$(FLAT_LIBS_slow) $(TOP)/abstract/vbf_slice_slow.lib,func,1.0,$(CHECKS_BAD)/top_share/return.log); then \
	  echo "the share check passed the sum_ returns at a limit of 1 ns"; exit 1; fi
	@grep -q '^return: ' $(CHECKS_BAD)/top_share/return.log || { echo "the sum_ returns were not judged"; exit 1; }
	@grep -m 1 '^RESULT fail' $(CHECKS_BAD)/top_share/return.log | sed 's/^/fails as expected (sum_ returns alone): /'

# flat timing after the kit-update ECO
# The same runs on the ECO levels' sign-off netlists and parasitics, with the
# updated kit's Liberty and, for the top alone, the ECO slice's views.
FLAT_ECO := $(CHECKS)/flat_timing_eco
FLAT_ECO_LEVELS := $(ECO_SLICE_NAME) $(ECO_TOP)
FLAT_ECO_LIBS_slow := $(call eco_liberty,slow_1p08V_125C) $(BANK_LIB_SLOW)
FLAT_ECO_LIBS_fast := $(call eco_liberty,fast_1p32V_m40C) $(BANK_LIB_FAST)
FLAT_ECO_SIGNOFF_FILES := $(foreach level,$(FLAT_ECO_LEVELS),$(FLAT_SIGNOFF)/$(level)/report.json $(call signoff_netlist,$(level)) \
	$(foreach corner,$(FLAT_CORNERS),$(call signoff_spef,$(level),$(corner))))
FLAT_ECO_VIEW_LIBS := $(foreach corner,$(FLAT_CORNERS),$(SLICE_ECO_ABSTRACT)/vbf_slice_$(corner).lib)
FLAT_ECO_BASIS = sign-off netlists and parasitics (max RC slow, min RC fast) of $(FLAT_SIGNOFF)/$(ECO_SLICE_NAME) and \
	$(FLAT_SIGNOFF)/$(ECO_TOP), extracted with the updated rules, the Liberty of the updated kit, and the views of the \
	ECO slice in $(SLICE_ECO_ABSTRACT) for the top alone

$(FLAT_ECO_SIGNOFF_FILES):
	@echo "missing input: $@ (make signoff-slice-eco signoff-top-eco runs the whole sign-off of both ECO levels)"; exit 1

check-flat-timing-eco check-flat-timing-eco-bad: FLAT_SLICE_LEVEL := $(ECO_SLICE_NAME)
check-flat-timing-eco check-flat-timing-eco-bad: FLAT_TOP_LEVEL := $(ECO_TOP)
check-flat-timing-eco check-flat-timing-eco-bad: FLAT_VIEW_DIR := $(SLICE_ECO_ABSTRACT)
check-flat-timing-eco check-flat-timing-eco-bad: FLAT_LIBS_slow := $(FLAT_ECO_LIBS_slow)
check-flat-timing-eco check-flat-timing-eco-bad: FLAT_LIBS_fast := $(FLAT_ECO_LIBS_fast)

.PHONY: check-flat-timing-eco check-flat-timing-eco-bad
check-flat-timing-eco: $(FLAT_ECO_SIGNOFF_FILES)
	@$(call need,$(FLAT_ECO_VIEW_LIBS) $(FLAT_ECO_LIBS_slow) $(FLAT_ECO_LIBS_fast),6)
	@mkdir -p $(FLAT_ECO)
	@rm -f $(FLAT_ECO)/*.tsv
	@echo "flat timing: $(strip $(FLAT_ECO_BASIS))"
	@$(foreach view,$(FLAT_VIEWS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_run,$(view),$(mode),$(corner),$(FLAT_ECO),$(TOP_SDC),signoff_spef);)))
	python3 scripts/flat_timing_summary.py $(FLAT_ECO)/*.tsv --views '$(FLAT_VIEWS)' --modes '$(FLAT_MODES)' \
	  --corners '$(FLAT_CORNERS)' $(FLAT_MARGINS) --signoff $(FLAT_SIGNOFF) --levels '$(FLAT_ECO_LEVELS)' \
	  --basis '$(strip $(FLAT_ECO_BASIS))' --json $(FLAT_ECO)/summary.json --rst $(FLAT_ECO)/summary.rst

# On the ECO layouts: every fe_ input 3 ns early, and an fe_ margin of 1 ns
# on the good runs.
check-flat-timing-eco-bad: $(FLAT_ECO_SIGNOFF_FILES)
	@mkdir -p $(CHECKS_BAD)/flat_timing_eco
	@rm -f $(CHECKS_BAD)/flat_timing_eco/*.tsv
	{ cat $(TOP_SDC); echo 'set_input_delay {*}$$core_outside -min -3.0 [get_ports {fe_data[*] fe_strobe[*]}]'; } \
	  > $(CHECKS_BAD)/flat_timing_eco/vbf_top.sdc
	@$(call flat_run,flat,func,fast,$(CHECKS_BAD)/flat_timing_eco,$(CHECKS_BAD)/flat_timing_eco/vbf_top.sdc,signoff_spef)
	@if python3 scripts/flat_timing_summary.py $(CHECKS_BAD)/flat_timing_eco/flat_func_fast.tsv --views flat --modes func \
	  --corners fast $(FLAT_MARGINS) --basis 'bad input' > $(CHECKS_BAD)/flat_timing_eco/summary.log 2>&1; then \
	  echo "flat timing passed fe_ inputs 3 ns early"; exit 1; fi
	@grep -m 1 '^FAIL flat func fast fe' $(CHECKS_BAD)/flat_timing_eco/summary.log | sed 's/^/fails as expected: /'
	@test -s $(FLAT_ECO)/flat_func_fast.tsv || { echo "missing input: $(FLAT_ECO)/flat_func_fast.tsv (make check-flat-timing-eco)"; exit 1; }
	@if python3 scripts/flat_timing_summary.py $(FLAT_ECO)/flat_func_fast.tsv --views flat --modes func --corners fast \
	  $(FLAT_MARGINS) --margin fe=1.0 --basis 'margin of 1 ns' > $(CHECKS_BAD)/flat_timing_eco/margin.log 2>&1; then \
	  echo "flat timing passed an fe_ hold margin of 1 ns"; exit 1; fi
	@grep -m 1 '^FAIL flat func fast fe' $(CHECKS_BAD)/flat_timing_eco/margin.log | sed 's/^/fails as expected: /'

# capacitance preview
# The frozen layouts as sign-off read them, extracted again with the kit
# update's rules. Sign-off's max and min RC differ from its nominal SPEF in
# the C_UNIT line alone, so the preview scales its own nominal SPEF by the
# factors read from sign-off's files.
PREVIEW := $(BUILD)/flat_preview
PREVIEW_LEFS := $(PLATFORM_SOURCE)/lef/sg13g2_tech.lef $(PLATFORM_SOURCE)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_SOURCE)/lef/$(BANK_MASTER).lef
preview_spef = $(PREVIEW)/$(1)_$(2).spef
signoff_c_unit = $$(awk '$$1 == "*C_UNIT" && $$3 == "PF" { print $$2; exit }' $(call signoff_spef,$(1),$(2)))

# $(call preview_extract,LEVEL,EXTRA_LEF)
define preview_extract
	@$(call need,$(FLAT_SIGNOFF)/$(1)/layout/final.def $(ECO_SIGNOFF_RULES) $(2),$(words _ _ $(2)))
	env CHECK_LEFS='$(PREVIEW_LEFS) $(2)' CHECK_DEF=$(FLAT_SIGNOFF)/$(1)/layout/final.def CHECK_RULES=$(ECO_SIGNOFF_RULES) \
	  CHECK_SPEF=$(PREVIEW)/$(1)_nominal.spef openroad -no_splash -threads $(FLAT_THREADS) -exit scripts/preview_extract.tcl \
	  > $(PREVIEW)/$(1)_extract.log 2>&1 || { tail -n 20 $(PREVIEW)/$(1)_extract.log; exit 1; }
	$(foreach corner,$(FLAT_CORNERS),scale=$(call signoff_c_unit,$(1),$(corner)); \
	  [ -n "$$scale" ] || { echo "no C_UNIT in $(call signoff_spef,$(1),$(corner))"; exit 1; }; \
	  sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $$scale PF/" $(PREVIEW)/$(1)_nominal.spef > $(call preview_spef,$(1),$(corner)); \
	  grep -q "^\*C_UNIT $$scale PF$$" $(call preview_spef,$(1),$(corner)) || { echo "C_UNIT of $(1) not scaled"; exit 1; };)
endef

PREVIEW_BASIS = frozen layouts of $(FLAT_SIGNOFF) extracted with $(ECO_SIGNOFF_RULES) (max RC slow, min RC fast), \
	the Liberty of the kit, and the frozen slice views for the top alone

.PHONY: cap-preview
cap-preview: $(FLAT_SIGNOFF_FILES) $(ECO_SIGNOFF_RULES)
	@$(call need,$(FLAT_VIEW_LIBS) $(TOP)/abstract/vbf_slice.lef,3)
	@test -s $(FLAT)/summary.json || { echo "missing input: $(FLAT)/summary.json (make check-flat-timing)"; exit 1; }
	@mkdir -p $(PREVIEW)
	@rm -f $(PREVIEW)/*.tsv
	$(call preview_extract,vbf_slice,)
	$(call preview_extract,vbf_top,$(TOP)/abstract/vbf_slice.lef)
	@$(foreach view,$(FLAT_VIEWS),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_run,$(view),func,$(corner),$(PREVIEW),$(TOP_SDC),preview_spef);))
	python3 scripts/cap_preview.py --frozen $(FLAT) --preview $(PREVIEW) --signoff $(FLAT_SIGNOFF) --basis '$(strip $(PREVIEW_BASIS))' \
	  --json $(PREVIEW)/summary.json --rst $(PREVIEW)/summary.rst
