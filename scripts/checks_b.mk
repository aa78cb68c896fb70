# The project's checks on revision B, included by the project Makefile

# Revision B is held to the frozen design's rules. The make of the ECO checks
# is reused with the revision's layouts, sign-off runs and slice views and
# with the frozen hold limit. Utilization is taken at the revision's own
# placement, spares counted, and the spare check and the placement checks
# of both levels come on top. Results go to build/checks_b.
B_AS_ECO = CHECKS=$(CHECKS_B) ECO_TOP=vbf_top_b ECO_SLICE_NAME=vbf_slice_b ECO_LAYOUT_vbf_slice=$(SLICE_B) ECO_LAYOUT_vbf_top=$(TOP_B) \
	CHECKS_ECO=$(CHECKS_B) SLICE_ECO_ABSTRACT=$(TOP_B)/abstract ECO_HOLD_LIMIT=$(HOLD_LIMIT) TOP_SDC=$(B_SDC) \
	'ECO_EXTRA_SETTINGS=SLICE=$(SLICE_B) TOP=$(TOP_B) TOP_SDC=$(B_SDC)'
B_CHECKS_RUN = $(MAKE) --no-print-directory $(B_AS_ECO)
B_ECO_RULES := check-scan-eco check-reset-eco check-latency-eco check-channels-eco check-power-eco \
	check-ir-sources-eco check-ir-sum-eco check-clock-slew-eco check-antenna-strict-eco check-banned-cells \
	check-hold-eco check-flat-timing-eco check-top-share-eco

.PHONY: checks-b checks-b-bad check-utilization-b check-placement-b $(B_ECO_RULES:%=b-%)
checks-b: $(B_ECO_RULES:%=b-%) check-utilization-b check-placement-b check-spares-b
checks-b-bad: check-spares-b-bad

$(B_ECO_RULES:%=b-%): b-%: $(B_SDC) $(B_SRC)/.applied
	$(B_CHECKS_RUN) $*

# utilization at placement, spares counted
check-utilization-b:
	$(MAKE) --no-print-directory CHECKS=$(CHECKS_B) PLATFORM_DIR=$(KIT_ECO) UTIL_SLICE_DEF=$(SLICE_B)/7_dpl.def \
	  UTIL_TOP_DB=$(TOP_B)/7_dpl.odb check-utilization

# the floorplan and scan checks of both placed levels, spares left out by name
check-placement-b:
	$(B_RUN) check-slice check-top

# the kit's extra DRC rules, once, on the top's GDS (see drc-extra-top)
.PHONY: drc-extra-top-b
drc-extra-top-b: $(TOP_B)/final.def $(TOP_B)/final.gds $(SLICE_B)/final.gds
	$(call drc_extra,vbf_top_b)

# the routed top with its spares marked, for the documents; generated, and
# committed under doc/images
.PHONY: picture-top-b
picture-top-b: $(TOP_B)/final.def flow/common/picture.tcl
	@mkdir -p doc/images
	env TECH_LEF=$(ECO_TECH_LEF) SC_LEF=$(ECO_CELL_LEF) ADDITIONAL_LEFS='$(BANK_LEF) $(TOP_B)/abstract/vbf_slice.lef' \
	  QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/images/vbf_top_b_spares.png PICTURE_RESOLUTION=3.0 \
	  PICTURE_MARK='spare_*' openroad -exit flow/common/picture.tcl > $(TOP_B)/logs/picture_spares.log 2>&1
	test -s doc/images/vbf_top_b_spares.png

# the slice's bank lead and bank paths on its sign-off parasitics
.PHONY: bank-paths-b
bank-paths-b:
	$(B_RUN) bank-paths-slice
