# Revision B, included by the project Makefile

# Both levels are built again from synthesis with the stage rules of the
# frozen design, in a make of their own that is given the revision's folders,
# the updated kit, the revision's patched top and constraints, and the
# released outline. The released configurations never run these settings.
SLICE_B := $(BUILD)/vbf_slice_b
TOP_B := $(BUILD)/vbf_top_b
CHECKS_B := $(BUILD)/checks_b

# patched sources
# The revision's patches in eco/ are applied, in this order, to a copy of the
# functional ECO's patched sources, and make stops if one does not apply
# exactly. The top's constraints for the revision are the released ones with
# the revision's own lines appended.
B_SRC := $(BUILD)/revb/src
B_PATCHES := eco/reset_rtl.patch eco/reset_bench.patch
B_TOP_RTL := $(addprefix $(B_SRC)/,$(TOP_RTL))
B_SDC := $(BUILD)/revb/vbf_top.sdc
B_SDC_PARTS := constraints/vbf_top.sdc constraints/vbf_top_b.sdc
B_SPARES ?= 1
B_SYNTH_OPTIONS ?= $(SYNTH_HIGH_EFFORT)
B_TIE_FANOUT ?= 8
# the top's clusters that fit the utilization window (see the run record)
B_TOP_SPARE_CLUSTERS ?= 20
# Two single-load buf_2 of the tree ahead of the bank 1 read registers
# clocked them 0.504 ns after the mean of the port registers, over sign-off's
# 0.5 ns; as buf_4 they take 0.11 ns off that branch.
B_TOP_CLOCK_RESIZE := clkbuf_6_2_0__00487_ sg13g2_buf_4 clkbuf_7_2_0__00487_ sg13g2_buf_4
B_SETTINGS = B_INSIDE=1 SLICE=$(SLICE_B) TOP=$(TOP_B) PLATFORM_DIR=$(KIT_ECO) \
	CELL_LIB_SLOW=$(call eco_liberty,slow_1p08V_125C) CELL_LIB_FAST=$(call eco_liberty,fast_1p32V_m40C) \
	'TOP_FAST_LIBS=$(call eco_liberty,fast_1p32V_m40C) $(BANK_LIB_FAST) $(TOP_B)/abstract/vbf_slice_fast.lib' \
	'TOP_RTL=$(B_TOP_RTL)' TOP_SDC=$(B_SDC) SLICE_OUTLINE_REPORT=$(TOP_B)/reports/outline.rpt \
	TOP_OUTLINE_KEPT=$(TOP)/reports/outline.rpt SPARES=$(B_SPARES) 'SYNTH_OPTIONS=$(B_SYNTH_OPTIONS)' \
	TIE_SHARE_FANOUT=$(B_TIE_FANOUT) TOP_PLACE_WIRELENGTH_ONLY=1 TOP_PLACE_RECOVER_MARGIN=0.45 \
	TOP_SPARE_CLUSTERS=$(B_TOP_SPARE_CLUSTERS) TOP_KEPT_PINS=$(TOP_B_KEPT_PINS) \
	TOP_TRUNK_GATES=1 TOP_TRUNK_REACH=500 TOP_HOLD_MARGIN=0.1 TOP_ROUTED_HOLD_MARGIN=0.12 TOP_ROUTED_SETUP_MARGIN=0.5 TOP_LEF_VIA_RESISTANCE=1 'TOP_CLOCK_RESIZE=$(B_TOP_CLOCK_RESIZE)' \
	SLICE_SIGNOFF_DIR=$(BUILD)/signoff/vbf_slice_b
B_RUN = $(MAKE) --no-print-directory $(B_SETTINGS)

# The rules below belong to the outer make alone; the make that builds the
# revision sees only the stage rules.
B_INSIDE ?=
ifeq ($(B_INSIDE),)
TOP_B_KEPT_PINS := flow/revb/vbf_top_pins.tcl
B_INPUTS := $(B_SRC)/.applied $(B_SDC) $(KIT_ECO_FILES) $(TOP)/reports/outline.rpt $(TOP_B_KEPT_PINS)

$(BUILD)/revb/stamps/src: $(ECO2_SRC)/.applied $(B_PATCHES) FORCE
	$(call stamp,$(addprefix $(ECO2_SRC)/,$(ECO2_BASE)) $(B_PATCHES),$(B_PATCHES))
$(B_SRC)/.applied: $(BUILD)/revb/stamps/src
	rm -rf $(B_SRC).new
	mkdir -p $(B_SRC).new
	cd $(ECO2_SRC) && cp --parents $(ECO2_BASE) $(abspath $(B_SRC).new)/
	@for patch_file in $(B_PATCHES); do \
	  patch -d $(B_SRC).new -p1 -N -F 0 --dry-run --quiet < $$patch_file > /dev/null \
	    || { echo "ERROR: $$patch_file does not apply to the functional ECO's sources"; exit 1; }; \
	  patch -d $(B_SRC).new -p1 -N -F 0 --no-backup-if-mismatch --quiet < $$patch_file || exit 1; \
	  echo "applied: $$patch_file"; \
	done
	rm -rf $(B_SRC)
	mv $(B_SRC).new $(B_SRC)
	touch $@

$(B_SDC): $(B_SDC_PARTS)
	@mkdir -p $(@D)
	cat $^ > $@.new
	mv $@.new $@

.PHONY: b-source
b-source: $(B_SRC)/.applied $(B_SDC)

# The revision's testbench on release 1.2's RTL, whose host ports follow a
# core reset between host_clk edges: the bench patch alone is applied to a
# copy of release 1.2's sources, and sign-off's bench must fail there in the
# cutreset run.
B_RELEASE12 := $(BUILD)/revb/release12

.PHONY: check-b-bench-release12
check-b-bench-release12: $(B_SRC)/.applied
	rm -rf $(B_RELEASE12)
	mkdir -p $(B_RELEASE12)/src
	cd $(ECO2_SRC) && cp --parents $(ECO2_BASE) $(abspath $(B_RELEASE12))/src/
	patch -d $(B_RELEASE12)/src -p1 -N -F 0 --no-backup-if-mismatch --quiet < eco/reset_bench.patch
	sed 's#$(B_SRC)/#$(B_RELEASE12)/src/#g' designs/vbf_top_b.json > $(B_RELEASE12)/design.json
	sed 's#^design = .*#design = "$(B_RELEASE12)/design.json"#' signoff/vbf_top_b.toml > $(B_RELEASE12)/vbf_top_b.toml
	@grep -q 'assign link_raw_rst_n = core_rst_n & host_rst_n;' $(B_RELEASE12)/src/rtl/top/vbf_host_link.sv \
	  && ! grep -q 'host_link_stage1' $(B_RELEASE12)/src/rtl/top/vbf_host_link.sv \
	  || { echo "the copy does not hold release 1.2's host link"; exit 1; }
	@if signoff run $(B_RELEASE12)/vbf_top_b.toml --only bench --out $(B_RELEASE12)/signoff \
	  > $(B_RELEASE12)/run.log 2>&1; then echo "the revision's bench passed on release 1.2's RTL"; exit 1; fi
	@grep -h -m 1 '^BENCH FAIL' $(B_RELEASE12)/signoff/bench/run.test=cutreset.log | sed "s/^/fails as expected on release 1.2's RTL, cutreset: /" \
	  || { echo "the cutreset run did not fail on release 1.2's RTL"; tail -n 5 $(B_RELEASE12)/run.log; exit 1; }

.PHONY: place-slice-b route-slice-b gds-slice-b place-top-b route-top-b gds-top-b check-slice-b
place-slice-b: $(B_INPUTS)
	$(B_RUN) place-slice
route-slice-b: $(B_INPUTS)
	$(B_RUN) route-slice
gds-slice-b: $(B_INPUTS)
	$(B_RUN) gds-slice
place-top-b: $(B_INPUTS)
	$(B_RUN) place-top
route-top-b: $(B_INPUTS)
	$(B_RUN) route-top
gds-top-b: $(B_INPUTS)
	$(B_RUN) gds-top

# placement checks of the revision's slice
check-slice-b:
	$(B_RUN) check-slice

# any other goal of the stage rules, on the revision: make b/GOAL
b/%: $(B_INPUTS)
	$(B_RUN) $*

# release 1.2's pins, which the top's floorplan puts back in place
# The place_pin commands are generated from release 1.2's final top and
# committed, so that revision B builds without that layout; make b-pins
# writes them again and make check-b-pins compares.
.PHONY: b-pins check-b-pins
b-pins: $(ECO2)/final.def scripts/pins_from_def.py
	python3 scripts/pins_from_def.py --def $< --out $(TOP_B_KEPT_PINS)

check-b-pins: $(ECO2)/final.def scripts/pins_from_def.py
	@mkdir -p $(CHECKS_B)
	python3 scripts/pins_from_def.py --def $< --out $(CHECKS_B)/vbf_top_pins.tcl
	cmp $(CHECKS_B)/vbf_top_pins.tcl $(TOP_B_KEPT_PINS) && echo "the committed pins are release 1.2's"

# starts of the drop-in comparison
# Release 1.2's final layouts of both levels, read with the LEFs they were
# built on, since sign-off cannot read the router's own database.
SLICE_B_START := $(SLICE_B)/start.odb
TOP_B_START := $(TOP_B)/start.odb

$(SLICE_B_START): $(SLICE_ECO)/final.def flow/eco/start_db.tcl $(SLICE_ECO_GDS_LEFS)
	@mkdir -p $(@D)/logs
	env START_LEFS='$(SLICE_ECO_GDS_LEFS)' START_DEF=$< START_DB=$@.new \
	  openroad -no_splash -exit flow/eco/start_db.tcl > $(@D)/logs/start.log 2>&1 || { tail -n 5 $(@D)/logs/start.log; exit 1; }
	mv $@.new $@

$(TOP_B_START): $(ECO2)/final.def flow/eco/start_db.tcl $(TOP_ECO_GDS_LEFS)
	@mkdir -p $(@D)/logs
	env START_LEFS='$(TOP_ECO_GDS_LEFS)' START_DEF=$< START_DB=$@.new \
	  openroad -no_splash -exit flow/eco/start_db.tcl > $(@D)/logs/start.log 2>&1 || { tail -n 5 $(@D)/logs/start.log; exit 1; }
	mv $@.new $@

# everything that sign-off of the revision reads
SLICE_B_SIGNOFF_INPUTS := $(SLICE_B)/final.def $(SLICE_B)/final.gds $(SLICE_B)/1_synth.v $(SLICE_B_START) $(B_SRC)/.applied
TOP_B_SIGNOFF_INPUTS := $(TOP_B)/final.def $(TOP_B)/final.gds $(TOP_B)/1_synth.v $(TOP_B_START) $(B_SRC)/.applied \
	$(TOP_B)/abstract/vbf_slice.lef

.PHONY: b-layouts signoff-slice-b signoff-top-b
b-layouts: $(B_INPUTS)
	$(B_RUN) gds-slice gds-top
$(SLICE_B)/final.def $(SLICE_B)/final.gds $(SLICE_B)/1_synth.v $(TOP_B)/final.def $(TOP_B)/final.gds $(TOP_B)/1_synth.v \
	$(TOP_B)/abstract/vbf_slice.lef: b-layouts

signoff-slice-b: $(SLICE_B_SIGNOFF_INPUTS)
	$(SIGNOFF_RUN) signoff/vbf_slice_b.toml

signoff-top-b: $(TOP_B_SIGNOFF_INPUTS)
	$(SIGNOFF_RUN) signoff/vbf_top_b.toml


# the spare check on both levels, the top's band spares with its clusters
SPARES_B_SLICE = SPARES_LEVEL=vbf_slice_b SPARES_DEF=$(SLICE_B)/final.def SPARES_RECORD=$(SLICE_B)/spares.tsv \
	'SPARES_LEFS=$(ECO_CELL_LEF) $(BANK_LEF)' SPARES_OUT=$(CHECKS_B)/spares
SPARES_B_TOP = SPARES_LEVEL=vbf_top_b SPARES_DEF=$(TOP_B)/final.def SPARES_RECORD=$(CHECKS_B)/spares/vbf_top_b_record.tsv \
	'SPARES_LEFS=$(ECO_CELL_LEF) $(BANK_LEF) $(TOP_B)/abstract/vbf_slice.lef' SPARES_OUT=$(CHECKS_B)/spares

.PHONY: check-spares-b check-spares-slice-b check-spares-top-b check-spares-b-bad spares-b-record
spares-b-record:
	@$(call need,$(TOP_B)/spares.tsv $(TOP_B)/spares_band.tsv,2)
	@mkdir -p $(CHECKS_B)/spares
	{ cat $(TOP_B)/spares.tsv; tail -n +2 $(TOP_B)/spares_band.tsv; } > $(CHECKS_B)/spares/vbf_top_b_record.tsv

check-spares-b: check-spares-slice-b check-spares-top-b
check-spares-slice-b:
	$(MAKE) --no-print-directory check-spares $(SPARES_B_SLICE)
check-spares-top-b: spares-b-record
	$(MAKE) --no-print-directory check-spares $(SPARES_B_TOP)

check-spares-b-bad: spares-b-record
	$(MAKE) --no-print-directory check-spares-bad $(SPARES_B_SLICE)
	$(MAKE) --no-print-directory check-spares-bad $(SPARES_B_TOP)

endif
