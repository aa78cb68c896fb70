# The project's checks on the ECO layouts, included by the project Makefile

# checks after the kit update
# Each check is the frozen design's own rule, run in a make of its own that
# is given the ECO layouts of both levels, the updated kit, the ECO slice's
# views and the ECO sign-off reports in place of the frozen ones. Results go
# to build/checks_eco. A missing ECO layout or report fails the check that
# reads it. Reset and latency run on the ECO netlists at gate level, where
# the frozen checks run the RTL.
CHECKS_ECO ?= $(BUILD)/checks_$(patsubst vbf_top_%,%,$(ECO_TOP))
ECO_LAYOUT_vbf_slice ?= $(SLICE_ECO)
ECO_LAYOUT_vbf_top ?= $(BUILD)/$(ECO_TOP)
ECO_SIGNOFF_vbf_slice ?= $(BUILD)/signoff/$(ECO_SLICE_NAME)
ECO_SIGNOFF_vbf_top ?= $(BUILD)/signoff/$(ECO_TOP)
# what the functional ECO changes beside the layout: its except list, and
# the testbench whose workload and idle runs give the power activity
ECO_EXCEPT_CHECK_vbf_top_eco := check-eco-except
ECO_EXCEPT_CHECK_vbf_top_eco2 := check-eco2-except
ECO_BENCH_vbf_top_eco := tb/vbf_tb_pkg.sv tb/vbf_tb.sv
ECO_BENCH_vbf_top_eco2 := $(ECO2_SRC)/tb/vbf_tb_pkg.sv $(ECO2_SRC)/tb/vbf_tb.sv
ECO_BENCH_vbf_top_b = $(B_SRC)/tb/vbf_tb_pkg.sv $(B_SRC)/tb/vbf_tb.sv
ECO_CORNER_slow := slow_1p08V_125C
ECO_CORNER_typ := typ_1p20V_25C
ECO_CORNER_fast := fast_1p32V_m40C
eco_layout = $(ECO_LAYOUT_$(1))/final.$(2)
eco_spef = $(ECO_SIGNOFF_$(1))/parasitics/$(ECO_CORNER_$(2)).spef

# netlist runs
ECO_SCAN_CELLS := $(CHECKS_ECO)/scan/cells.v
ECO_MODELS := $(ECO_SCAN_CELLS) $(CELL_MODELS)/sg13g2_udp.v $(BANK_MODELS)
ECO_NETLISTS = $(call eco_layout,vbf_slice,v) $(call eco_layout,vbf_top,v)
ECO_SIM_DESIGN = rtl/vbf_pkg.sv $(ECO_NETLISTS)

# The layout functions are handed over unexpanded, so that the make below
# calls them with its own level and corner.
ECO_CHECK_SETTINGS = CHECKS=$(CHECKS_ECO) \
	'level_netlist=$$(call eco_layout,$$(1),v)' 'level_def=$$(call eco_layout,$$(1),def)' \
	'level_db=$$(call eco_layout,$$(1),odb)' 'level_spef=$$(call eco_spef,$$(1),$$(2))' \
	'slew_spef=$$(call eco_spef,$$(1),$$(2))' ROUTED=signoff \
	TECH_LEF=$(ECO_TECH_LEF) CELL_LEF=$(ECO_CELL_LEF) SLICE_VIEWS=$(SLICE_ECO_ABSTRACT) CHECK_SET_RC=$(ECO_SET_RC) \
	'LIBS_slow=$(eco_view_libs_slow)' 'LIBS_typ=$(eco_view_libs_typ)' 'LIBS_fast=$(eco_view_libs_fast)' \
	POWER_DB_vbf_slice=$(call eco_layout,vbf_slice,odb) POWER_DB_vbf_top=$(call eco_layout,vbf_top,odb) \
	POWER_RULES=$(ECO_RULES) \
	IR_SLICE_NAME=$(ECO_SLICE_NAME) IR_SLICE_REPORT=$(ECO_SIGNOFF_vbf_slice)/report.json \
	IR_TOP_NAME=$(ECO_TOP) IR_TOP_REPORT=$(ECO_SIGNOFF_vbf_top)/report.json \
	IR_SLICE_DEF=$(call eco_layout,vbf_slice,def) IR_TOP_DEF=$(call eco_layout,vbf_top,def) \
	IR_SLICE_CONFIG=signoff/$(ECO_SLICE_NAME).toml $(ECO_EXTRA_SETTINGS)
ECO_CHECKS_RUN = $(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS)

.PHONY: checks-eco checks-eco-bad check-scan-eco check-reset-eco check-latency-eco check-utilization-eco \
	check-channels-eco check-power-eco check-ir-sources-eco check-ir-sum-eco check-clock-slew-eco \
	check-latency-eco-bad check-ir-sum-eco-bad check-utilization-eco-bad ir-sources-eco ir-slice-eco eco-own-checks eco-own-checks-bad

checks-eco: check-scan-eco check-reset-eco check-latency-eco check-utilization-eco check-channels-eco \
	check-power-eco check-ir-sources-eco check-ir-sum-eco check-clock-slew-eco check-antenna-strict-eco eco-own-checks

# The scan, reset, channel, power and clock-slew rules read the ECO layouts
# with the same scripts as the frozen ones, whose bad inputs their own *-bad
# targets show. The latency run reads other probes in a netlist, the IR sum
# other report names and the utilization a rule of its own, so each has a bad
# input here.
checks-eco-bad: check-latency-eco-bad check-ir-sum-eco-bad check-utilization-eco-bad eco-own-checks-bad

# the ECO's own checks, with their results here too
eco-own-checks:
	$(MAKE) --no-print-directory -k CHECKS=$(CHECKS_ECO) check-banned-cells $(ECO_EXCEPT_CHECK_$(ECO_TOP)) check-eco-layout check-hold-eco \
	  check-flat-timing-eco check-top-share-eco

eco-own-checks-bad:
	$(MAKE) --no-print-directory -k CHECKS=$(CHECKS_ECO) check-banned-cells-bad check-eco-except-bad check-eco-layout-bad check-flat-timing-eco-bad

check-scan-eco:
	$(ECO_CHECKS_RUN) check-scan

check-reset-eco:
	@$(call need,$(ECO_NETLISTS),2)
	$(ECO_CHECKS_RUN) $(ECO_SCAN_CELLS) check-reset RESET_DESIGN='$(ECO_SIM_DESIGN)' RESET_MODELS='$(ECO_MODELS)' \
	  RESET_OPTIONS='$(SIM_NETLIST)'

ECO_LATENCY_OPTIONS = $(SIM_NETLIST) $(call sim_define,LATENCY_NETLIST)

check-latency-eco:
	@$(call need,$(ECO_NETLISTS),2)
	$(ECO_CHECKS_RUN) $(ECO_SCAN_CELLS) check-latency LATENCY_DESIGN='$(ECO_SIM_DESIGN)' LATENCY_MODELS='$(ECO_MODELS)' \
	  LATENCY_OPTIONS='$(ECO_LATENCY_OPTIONS)'

# The specification sets the utilization of placement, and the ECO does not
# place again. The ECO design is judged on the frozen placement, its cell area
# and rows taken as the frozen check takes them, plus the standard-cell area
# that the ECO adds: its final layout's less the frozen final layout's, each
# read on the LEFs it was built on, fill, decap and tap cells left out. The
# routed layouts' utilization follows as figures without a limit, as for the
# frozen design.
ECO_UTILIZATION := $(CHECKS_ECO)/utilization
# $(call eco_utilization,LEVEL,ECO_DEF,ECO_LEFS,REPORT)
eco_utilization = python3 scripts/eco_utilization.py --level $(1) --placed $(ECO_UTILIZATION)/$(1)_placed.rpt \
	--frozen-def $(BUILD)/$(1)/final.def $(foreach lef,$(call eco_frozen_lefs,$(1)),--frozen-lef $(lef)) \
	--eco-def $(2) $(foreach lef,$(3),--eco-lef $(lef)) --report $(4) \
	--target $(SLICE_UTILIZATION) --tolerance $(SLICE_UTILIZATION_TOLERANCE)
ECO_UTILIZATION_INPUTS = $(SLICE)/7_dpl.def $(TOP)/7_dpl.odb $(SLICE)/final.def $(TOP)/final.def \
	$(call eco_layout,vbf_slice,def) $(call eco_layout,vbf_top,def) $(call eco_layout,vbf_top,odb)

check-utilization-eco:
	@$(call need,$(ECO_UTILIZATION_INPUTS),7)
	@mkdir -p $(ECO_UTILIZATION)
	python3 scripts/utilization.py --lef $(ECO_CELL_LEF) --lef $(BANK_LEF) --def $(call eco_layout,vbf_slice,def) \
	  --report $(ECO_UTILIZATION)/vbf_slice_routed.rpt > /dev/null
	UTIL_DB=$(call eco_layout,vbf_top,odb) UTIL_REPORT=$(ECO_UTILIZATION)/vbf_top_routed.rpt \
	  $(PNR_RUN) scripts/top_utilization.tcl > $(ECO_UTILIZATION)/vbf_top_routed.log 2>&1
	@awk '/^utilization/ { print "FIGURE vbf_slice_routed_utilization_pct", $$2, "(no limit)" }' \
	  $(ECO_UTILIZATION)/vbf_slice_routed.rpt
	@awk '/^utilization_pct/ { print "FIGURE vbf_top_routed_utilization_pct", $$2, "(no limit)" }' \
	  $(ECO_UTILIZATION)/vbf_top_routed.rpt
	python3 scripts/utilization.py $(SLICE_LEFS) --def $(SLICE)/7_dpl.def --report $(ECO_UTILIZATION)/vbf_slice_placed.rpt > /dev/null
	UTIL_DB=$(TOP)/7_dpl.odb UTIL_REPORT=$(ECO_UTILIZATION)/vbf_top_placed.rpt \
	  $(PNR_RUN) scripts/top_utilization.tcl > $(ECO_UTILIZATION)/vbf_top_placed.log 2>&1
	status=0; \
	$(call eco_utilization,vbf_slice,$(call eco_layout,vbf_slice,def),$(call eco_final_lefs,vbf_slice),$(ECO_UTILIZATION)/vbf_slice.rpt) \
	  || status=1; \
	$(call eco_utilization,vbf_top,$(call eco_layout,vbf_top,def),$(call eco_final_lefs,vbf_top),$(ECO_UTILIZATION)/vbf_top.rpt) \
	  || status=1; \
	exit $$status

# Two mistakes on the slice, each of which must fail: the frozen layout given
# as the ECO one, whose banned cells the updated kit has no LEF for, and
# 1,500 more buffers in the ECO layout, as a second repair pass could leave,
# which add 2.2 points.
ECO_UTILIZATION_BAD := $(CHECKS_ECO)/bad/utilization
ECO_UTILIZATION_EXTRA := 1500

check-utilization-eco-bad:
	@$(call need,$(SLICE)/7_dpl.def $(SLICE)/final.def $(call eco_layout,vbf_slice,def),3)
	@mkdir -p $(ECO_UTILIZATION_BAD) $(ECO_UTILIZATION)
	python3 scripts/utilization.py $(SLICE_LEFS) --def $(SLICE)/7_dpl.def --report $(ECO_UTILIZATION)/vbf_slice_placed.rpt > /dev/null
	@if $(call eco_utilization,vbf_slice,$(SLICE)/final.def,$(call eco_final_lefs,vbf_slice),$(ECO_UTILIZATION_BAD)/frozen.rpt) \
	  > $(ECO_UTILIZATION_BAD)/frozen.log 2>&1; then \
	  echo "the ECO utilization check read the frozen layout on the updated kit"; exit 1; fi
	@grep -m 1 '^eco_utilization: no LEF master sg13g2_' $(ECO_UTILIZATION_BAD)/frozen.log | sed 's/^/fails as expected: /' \
	  || { echo "the ECO utilization check failed on something else:"; cat $(ECO_UTILIZATION_BAD)/frozen.log; exit 1; }
	awk -v extra=$(ECO_UTILIZATION_EXTRA) '$$1 == "COMPONENTS" && $$3 == ";" { print "COMPONENTS", $$2 + extra, ";"; \
	  for (cell = 0; cell < extra; cell++) printf "- extra_buffer_%d sg13g2_buf_2 + PLACED ( 20000 20000 ) N ;\n", cell; \
	  added = 1; next } { print } END { exit !added }' $(call eco_layout,vbf_slice,def) > $(ECO_UTILIZATION_BAD)/vbf_slice.def
	@if $(call eco_utilization,vbf_slice,$(ECO_UTILIZATION_BAD)/vbf_slice.def,$(call eco_final_lefs,vbf_slice),$(ECO_UTILIZATION_BAD)/buffers.rpt) \
	  > $(ECO_UTILIZATION_BAD)/buffers.log 2>&1; then \
	  echo "the ECO utilization check passed $(ECO_UTILIZATION_EXTRA) more buffers"; exit 1; fi
	@grep -m 1 '^FAIL vbf_slice ECO utilization' $(ECO_UTILIZATION_BAD)/buffers.log | sed 's/^/fails as expected: /' \
	  || { echo "the ECO utilization check failed on something else:"; cat $(ECO_UTILIZATION_BAD)/buffers.log; exit 1; }

check-channels-eco:
	$(ECO_CHECKS_RUN) check-channels

check-power-eco:
	$(ECO_CHECKS_RUN) check-power 'POWER_BENCH=$(ECO_BENCH_$(ECO_TOP))'

# The ECO slice's sign-off is fed at the ECO top's vias, as the frozen one is
# at the frozen top's.
ir-sources-eco:
	$(ECO_CHECKS_RUN) ir-sources

check-ir-sources-eco:
	$(ECO_CHECKS_RUN) check-ir-sources

check-ir-sum-eco:
	$(ECO_CHECKS_RUN) check-ir-sum

# The ECO slice's power and drop alone, in a folder of its own.
ir-slice-eco:
	@$(call need,$(SLICE_ECO)/final.def $(SLICE_ECO)/final.v,2)
	signoff run -j $(IR_THREADS) signoff/vbf_slice_eco.toml --only power,ir --out $(CHECKS_ECO)/ir/vbf_slice_eco

check-clock-slew-eco:
	$(ECO_CHECKS_RUN) check-clock-slew

# The adder's load enable passed through two more flops in the top's ECO
# netlist, which puts the load in cycle 25, as check-latency-bad does in
# the RTL.
ECO_LATENCY_BAD := $(CHECKS_ECO)/bad/latency
ECO_LATENCY_FLOP := u_accumulator.stage_valid[22]$$_DFF

check-latency-eco-bad:
	@$(call need,$(ECO_NETLISTS),2)
	@mkdir -p $(ECO_LATENCY_BAD)
	awk -v flop='$(ECO_LATENCY_FLOP)' 'index($$0, flop) && index($$0, ".Q(") { $$0 = substr($$0, 1, index($$0, ".Q(") + 2) "late_stage_0),"; \
	  inside = 1 } inside && /\.CLK\(/ { clock = $$0; sub(/.*\.CLK\(/, "", clock); sub(/\).*/, "", clock) } \
	  inside && /\.RESET_B\(/ { reset = $$0; sub(/.*\.RESET_B\(/, "", reset); sub(/\).*/, "", reset) } \
	  inside && /\);$$/ { inside = 0; moved = 1 } \
	  /^endmodule/ && moved == 1 { for (stage = 1; stage <= 2; stage++) \
	    printf " sg13g2_dfrbpq_1 late_stage_%d_reg (.Q(%s), .CLK(%s), .RESET_B(%s), .D(late_stage_%d));\n", stage, \
	      stage == 2 ? "\\u_accumulator.stage_valid[22] " : "late_stage_1", clock, reset, stage - 1; moved = 2 } \
	  { print } END { exit moved != 2 || clock == "" || reset == "" }' \
	  $(call eco_layout,vbf_top,v) > $(ECO_LATENCY_BAD)/vbf_top.v
	@test $$(grep -c 'late_stage_' $(ECO_LATENCY_BAD)/vbf_top.v) -eq 3
	@if $(ECO_CHECKS_RUN) $(ECO_SCAN_CELLS) check-latency LATENCY=$(ECO_LATENCY_BAD) \
	  LATENCY_DESIGN='rtl/vbf_pkg.sv $(call eco_layout,vbf_slice,v) $(ECO_LATENCY_BAD)/vbf_top.v' \
	  LATENCY_MODELS='$(ECO_MODELS)' LATENCY_OPTIONS='$(ECO_LATENCY_OPTIONS)' > $(ECO_LATENCY_BAD)/make.log 2>&1; then \
	  echo "the netlist latency check passed an adder loading in cycle 25"; exit 1; fi
	@grep -m 1 '^FIGURE issue_to_sum_cycles 25$$' $(ECO_LATENCY_BAD)/make.log | sed 's/^/fails as expected: /' \
	  || { echo "the netlist latency check failed on something else:"; tail -n 5 $(ECO_LATENCY_BAD)/make.log; exit 1; }

# The frozen slice's report given as the ECO slice's.
check-ir-sum-eco-bad:
	@$(call need,$(IR_SLICE_REPORT),1)
	@mkdir -p $(CHECKS_ECO)/bad/ir_sum
	@if $(ECO_CHECKS_RUN) check-ir-sum IR_SLICE_REPORT=$(IR_SLICE_REPORT) > $(CHECKS_ECO)/bad/ir_sum/run.log 2>&1; then \
	  echo "the ECO IR sum passed the frozen slice's report"; exit 1; fi
	@grep -m 1 "^FAIL .* is the report of 'vbf_slice', not of vbf_slice_eco$$" $(CHECKS_ECO)/bad/ir_sum/run.log \
	  | sed 's/^/fails as expected: /' \
	  || { echo "the ECO IR sum failed on something else:"; cat $(CHECKS_ECO)/bad/ir_sum/run.log; exit 1; }
