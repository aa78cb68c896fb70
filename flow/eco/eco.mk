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
KIT_ECO_FILES := $(foreach corner,$(KIT_ECO_CORNERS),$(call eco_liberty,$(corner))) \
	$(ECO_CELL_LEF) $(ECO_TECH_LEF) $(ECO_RULES) $(ECO_SIGNOFF_RULES) $(ECO_SET_RC)

# $(call kit_update,LIBERTY_IN,OUT_DIR,REPORT)
kit_update = python3 scripts/kit_update.py \
	$(foreach corner,$(KIT_ECO_CORNERS),--liberty $(1)/sg13g2_stdcell_$(corner).lib $(2)/lib/sg13g2_stdcell_$(corner).lib) \
	--cell-lef $(PLATFORM_SOURCE)/lef/sg13g2_stdcell.lef $(2)/lef/sg13g2_stdcell.lef \
	--tech-lef $(PLATFORM_SOURCE)/lef/sg13g2_tech.lef $(2)/lef/sg13g2_tech.lef \
	--rules $(KIT_RULES) $(2)/IHP_rcx_patterns.rules \
	--rules $(PLATFORM_SOURCE)/rcx_patterns.rules $(2)/rcx_patterns.rules \
	--set-rc $(PLATFORM_SOURCE)/setRC.tcl $(2)/setRC.tcl \
	$(foreach cell,$(KIT_ECO_BANNED),--ban $(cell)) $(foreach scale,$(KIT_ECO_SCALES),--scale $(scale)) \
	--wire-scale $(KIT_ECO_WIRE_SCALE) --report $(3)

$(KIT_ECO)/stamps/kit: $(KIT_ECO_INPUTS) scripts/kit_update.py FORCE
	$(call stamp,$(KIT_ECO_INPUTS) scripts/kit_update.py,$(KIT_ECO_BANNED) $(KIT_ECO_SCALES) $(KIT_ECO_WIRE_SCALE))
$(KIT_ECO_FILES) &: $(KIT_ECO)/stamps/kit
	$(call kit_update,$(KIT)/sg13g2_stdcell/lib,$(KIT_ECO),$(KIT_ECO)/kit_update.rpt)

.PHONY: kit-eco kit-eco-bad
kit-eco: $(KIT_ECO_FILES)

# The updated kit given as the installed one: no banned cell is left to remove.
kit-eco-bad: $(KIT_ECO_FILES)
	@mkdir -p $(KIT_ECO)/bad
	@if $(call kit_update,$(KIT_ECO)/lib,$(KIT_ECO)/bad,$(KIT_ECO)/bad/kit_update.rpt) > $(KIT_ECO)/bad/run.log 2>&1; then \
	  echo "the kit update passed a kit without the banned cells"; exit 1; fi
	@grep -m 1 'not found' $(KIT_ECO)/bad/run.log | sed 's/^/fails as expected: /'
