# Revision B, included by the project Makefile

# Both levels are built again from synthesis with the stage rules of the
# frozen design, in a make of their own that is given the revision's folders,
# the updated kit, the functional ECO's patched top and the released outline.
# The released configurations never run these settings.
SLICE_B := $(BUILD)/vbf_slice_b
TOP_B := $(BUILD)/vbf_top_b
CHECKS_B := $(BUILD)/checks_b
B_SPARES ?= 1
B_SYNTH_OPTIONS ?= $(SYNTH_HIGH_EFFORT)
B_TIE_FANOUT ?= 8
# the top's clusters that fit the utilization window (see the run record)
B_TOP_SPARE_CLUSTERS ?= 25
B_SETTINGS = B_INSIDE=1 SLICE=$(SLICE_B) TOP=$(TOP_B) PLATFORM_DIR=$(KIT_ECO) \
	CELL_LIB_SLOW=$(call eco_liberty,slow_1p08V_125C) CELL_LIB_FAST=$(call eco_liberty,fast_1p32V_m40C) \
	'TOP_FAST_LIBS=$(call eco_liberty,fast_1p32V_m40C) $(BANK_LIB_FAST) $(TOP_B)/abstract/vbf_slice_fast.lib' \
	'TOP_RTL=$(ECO2_TOP_RTL)' SLICE_OUTLINE_REPORT=$(TOP_B)/reports/outline.rpt \
	TOP_OUTLINE_KEPT=$(TOP)/reports/outline.rpt SPARES=$(B_SPARES) 'SYNTH_OPTIONS=$(B_SYNTH_OPTIONS)' \
	TIE_SHARE_FANOUT=$(B_TIE_FANOUT) TOP_PLACE_WIRELENGTH_ONLY=1 TOP_PLACE_RECOVER_MARGIN=0.45 \
	TOP_SPARE_CLUSTERS=$(B_TOP_SPARE_CLUSTERS) TOP_KEPT_PINS=$(TOP_B_KEPT_PINS) \
	TOP_TRUNK_GATES=1 TOP_TRUNK_REACH=500 TOP_HOLD_MARGIN=0.1 TOP_ROUTED_HOLD_MARGIN=0.12 \
	SLICE_SIGNOFF_DIR=$(BUILD)/signoff/vbf_slice_b
B_RUN = $(MAKE) --no-print-directory $(B_SETTINGS)

# The rules below belong to the outer make alone; the make that builds the
# revision sees only the stage rules.
B_INSIDE ?=
ifeq ($(B_INSIDE),)
TOP_B_KEPT_PINS := flow/revb/vbf_top_pins.tcl
B_INPUTS := $(ECO2_SRC)/.applied $(KIT_ECO_FILES) $(TOP)/reports/outline.rpt $(TOP_B_KEPT_PINS)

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
SLICE_B_SIGNOFF_INPUTS := $(SLICE_B)/final.def $(SLICE_B)/final.gds $(SLICE_B)/1_synth.v $(SLICE_B_START) $(ECO2_SRC)/.applied
TOP_B_SIGNOFF_INPUTS := $(TOP_B)/final.def $(TOP_B)/final.gds $(TOP_B)/1_synth.v $(TOP_B_START) $(ECO2_SRC)/.applied \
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
