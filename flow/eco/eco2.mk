# Functional ECO of release 1.2 (convergent rounding), included by the project Makefile

# patched sources
# rtl/, tb/ and tests/cases/ stay as released. The patches in eco/ are
# applied, in this order, to a copy in the build folder, and make stops if
# one does not apply exactly (no fuzz, no offset search beyond patch's own).
ECO2 := $(BUILD)/vbf_top_eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := eco/rounding_rtl.patch eco/rounding_bench.patch eco/rounding_cases.patch
ECO2_BASE := $(sort $(TOP_RTL) $(wildcard tb/*.sv tb/*.f) $(wildcard tests/cases/*.hex))
ECO2_TOP_RTL := $(addprefix $(ECO2_SRC)/,$(TOP_RTL))

$(ECO2)/stamps/src: $(ECO2_BASE) $(ECO2_PATCHES) FORCE
	$(call stamp,$(ECO2_BASE) $(ECO2_PATCHES),$(ECO2_PATCHES))
$(ECO2_SRC)/.applied: $(ECO2)/stamps/src
	rm -rf $(ECO2_SRC).new
	mkdir -p $(ECO2_SRC).new
	cp --parents $(ECO2_BASE) $(ECO2_SRC).new/
	@for patch_file in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC).new -p1 -N -F 0 --dry-run --quiet < $$patch_file > /dev/null \
	    || { echo "ERROR: $$patch_file does not apply to the released sources"; exit 1; }; \
	  patch -d $(ECO2_SRC).new -p1 -N -F 0 --no-backup-if-mismatch --quiet < $$patch_file || exit 1; \
	  echo "applied: $$patch_file"; \
	done
	rm -rf $(ECO2_SRC)
	mv $(ECO2_SRC).new $(ECO2_SRC)
	touch $@

.PHONY: eco2-source
eco2-source: $(ECO2_SRC)/.applied

# patched RTL synthesized on the updated kit, with the settings of the
# kit-update ECO's synthesis
$(ECO2)/1_synth.v: CELL_LIB_SLOW := $(call eco_liberty,slow_1p08V_125C)
$(ECO2)/1_synth.v: TECH_LEF := $(ECO_TECH_LEF)
$(ECO2)/1_synth.v: CELL_LEF := $(ECO_CELL_LEF)
$(ECO2)/stamps/1_synth: $(ECO2_SRC)/.applied $(TOP_SDC) tools/synth.tcl $(KIT_ECO_FILES) FORCE
	$(call stamp,$(ECO2_TOP_RTL) $(TOP_SDC) tools/synth.tcl $(KIT_ECO_FILES) $(BANK_LIB_SLOW) $(BANK_LEF),$(SYNTH_DONT_USE) $(TOP_RTL) $(TOP_RESETS) $(TOP_PARTITIONS))
$(ECO2)/1_synth.v: $(ECO2)/stamps/1_synth
	$(call synthesize,$(notdir $(ECO2)),vbf_top,$(ECO2_TOP_RTL),$(TOP_SDC),$(TOP_RESETS),$(TOP_PARTITIONS))

.PHONY: synth-eco2
synth-eco2: $(ECO2)/1_synth.v

# changed registers and their cones
# The release's synthesis on the updated kit and the patched one are
# compared register by register; the registers whose next state differs are
# the ones to patch. Their cones are traced in the patched netlist down to
# nets that the kit-update ECO's final layout already holds: register pins,
# and nets of the same function in the cones of the output format's
# registers, found by simulation of both netlists.
ECO2_REUSE_CONES := u_accumulator.u_format.*
# the Liberty's fanout limit, which a tapped net keeps
ECO2_MAX_FANOUT := 8
ECO2_LIBERTY := $(call eco_liberty,slow_1p08V_125C)

$(ECO2)/differences.txt: $(ECO2)/1_synth.v $(TOP_ECO)/1_synth.v $(EQ_DIFFERENCES_SCRIPT)
	@mkdir -p $(ECO2)/compare
	$(EQ_NETLISTS_RUN) vbf_top $(ECO2)/compare $(TOP_ECO)/1_synth.v $(ECO2)/1_synth.v \
	  '$(ECO_EQ_LIBS) $(SLICE_ECO_ABSTRACT)/vbf_slice_slow.lib' 'core_clk host_clk' $(THREADS) $(EQ_BUDGET_S) \
	  > $(ECO2)/compare/run.log 2>&1 || true
	$(call EQ_DIFFERENCES,$(ECO2)/compare) > $@.new
	mv $@.new $@
	@echo "changed registers:"; cat $@

$(ECO2)/cone.json $(ECO2)/cone.tcl &: $(ECO2)/differences.txt $(ECO2)/1_synth.v $(TOP_ECO)/final.v scripts/eco_cone.py scripts/netlist.py $(ECO2_LIBERTY)
	python3 scripts/eco_cone.py --netlist $(ECO2)/1_synth.v --liberty $(ECO2_LIBERTY) --register-file $(ECO2)/differences.txt \
	  --reuse-netlist $(TOP_ECO)/final.v $(foreach cone,$(ECO2_REUSE_CONES),--reuse-cone '$(cone)') \
	  --max-fanout $(ECO2_MAX_FANOUT) --out $@.new --tcl $(ECO2)/cone.tcl \
	  | tee $(ECO2)/cone.txt
	mv $@.new $@

# the patch on the routed top
# New cells go into free sites beside their loads, with the fill taken out
# within 6 um and one row of each starting point.
ECO2_FILL_WINDOW_X := 6
ECO2_FILL_WINDOW_Y := 3
TOP_ECO2_ENV = $(TOP_ECO_ENV) ECO_INPUT=$(TOP_ECO)/final.odb RESULTS_DIR=$(ECO2) REPORTS_DIR=$(ECO2)/reports \
	CONE_FILE=$(ECO2)/cone.tcl MAX_FANOUT=$(ECO2_MAX_FANOUT) FILL_WINDOW_X=$(ECO2_FILL_WINDOW_X) FILL_WINDOW_Y=$(ECO2_FILL_WINDOW_Y)
TOP_ECO2_SCRIPTS := flow/eco/top_eco2.tcl flow/eco/common.tcl flow/eco/recover.tcl

$(ECO2)/stamps/eco: $(TOP_ECO)/final.odb $(ECO2)/cone.json $(ECO2)/cone.tcl $(TOP_ECO_COMMON) $(TOP_ECO2_SCRIPTS) FORCE
	$(call stamp,$(TOP_ECO)/final.odb $(ECO2)/cone.tcl $(TOP_ECO_COMMON) $(TOP_ECO2_SCRIPTS),$(TOP_ECO2_ENV))
$(ECO2)/final.odb $(ECO2)/final.def $(ECO2)/final.v $(ECO2)/eco2_record.txt &: $(ECO2)/stamps/eco
	@mkdir -p $(ECO2)/logs $(ECO2)/reports
	env $(TOP_ECO2_ENV) $(PNR_RUN) flow/eco/top_eco2.tcl 2>&1 | tee $(ECO2)/logs/eco.log
	@grep -E '^eco2:' $(ECO2)/logs/eco.log

# GDS with the ECO slice's GDS merged in
ECO2_GDS_INPUTS := $(ECO2)/final.def $(TOP_FLOW)/gds.py $(TOP_ECO_GDS_LEFS) $(TOP_GDS_LAYOUTS) $(SLICE_ECO)/final.gds $(TOP_LAYER_MAP)
$(ECO2)/stamps/gds: $(ECO2_GDS_INPUTS) FORCE
	$(call stamp,$(ECO2_GDS_INPUTS),)
$(ECO2)/final.gds: $(ECO2)/stamps/gds
	klayout -zz -r $(TOP_FLOW)/gds.py -rd design_def=$(abspath $(ECO2)/final.def) -rd top_cell=vbf_top \
	  -rd lefs='$(abspath $(TOP_ECO_GDS_LEFS))' -rd layouts='$(abspath $(TOP_GDS_LAYOUTS))' \
	  -rd blocks='$(abspath $(SLICE_ECO)/final.gds)' \
	  -rd layer_map=$(TOP_LAYER_MAP) -rd gds_out=$(abspath $(@:.gds=.new.gds)) > $(ECO2)/logs/gds.log 2>&1 \
	  || { tail -n 5 $(ECO2)/logs/gds.log; exit 1; }
	tail -n 1 $(ECO2)/logs/gds.log
	mv $(@:.gds=.new.gds) $@

# start of sign-off's frozen comparison: the kit-update ECO's final DEF with
# the LEFs it was built on
ECO2_START := $(ECO2)/start.odb
$(ECO2_START): $(TOP_ECO)/final.def flow/eco/start_db.tcl $(TOP_ECO_GDS_LEFS)
	@mkdir -p $(@D)/logs
	env START_LEFS='$(TOP_ECO_GDS_LEFS)' START_DEF=$< START_DB=$@.new \
	  openroad -no_splash -exit flow/eco/start_db.tcl > $(@D)/logs/start.log 2>&1 || { tail -n 5 $(@D)/logs/start.log; exit 1; }
	mv $@.new $@

.PHONY: eco2-top
eco2-top: $(ECO2)/final.def $(ECO2)/final.gds $(ECO2_START) $(ECO2)/1_synth.v

# except list of the frozen comparison
# The ECO's record names every cell that it added, removed, resized or moved
# and each changed register, with the reason. The list takes the changed
# registers and the start cells removed, resized or moved, but not the fill
# taken out around the new cells, which the comparison of placement leaves
# out as it does any fill.
$(ECO2)/except.txt: $(ECO2)/eco2_record.txt
	awk -F '\t' '$$2 == "changed" || ($$2 ~ /^(removed|resized|moved)$$/ && $$3 !~ /^fill /) { print $$1 }' $< | sort -u > $@.new
	@test -s $@.new || { echo "the ECO record names no change"; exit 1; }
	mv $@.new $@

eco2_except = python3 scripts/eco_except.py --points $(1) --config signoff/vbf_top_eco2.toml --target eco2-except $(2)

.PHONY: eco2-except check-eco2-except check-eco2-except-bad
eco2-except: $(ECO2)/except.txt
	$(call eco2_except,$<,--write)

check-eco2-except: $(ECO2)/except.txt
	$(call eco2_except,$<,--check)

# the record without its changed register
check-eco2-except-bad: $(ECO2)/except.txt
	@mkdir -p $(ECO2)/bad
	grep -v '^u_accumulator.u_format.round_bit$$' $< > $(ECO2)/bad/except.txt
	@if $(call eco2_except,$(ECO2)/bad/except.txt,--check) > $(ECO2)/bad/except.log 2>&1; then \
	  echo "the except check passed a list with a register too many"; exit 1; fi
	@grep -m 1 '^FAIL' $(ECO2)/bad/except.log | sed 's/^/fails as expected: /'

# guards of the patch, from the ECO stage's report on the flow's extraction:
# the bank hold budget at slow and fast, and setup and hold through every
# patched cell with the margins that the kit-update ECO kept
ECO2_BANK_HOLD := 0.3
ECO2_PATCH_SETUP := 0.5
ECO2_PATCH_HOLD := 0.05
eco2_guards = awk -v bank=$(ECO2_BANK_HOLD) -v setup=$(ECO2_PATCH_SETUP) -v hold=$(ECO2_PATCH_HOLD) \
	'{ limit = $$1 ~ /^bank_hold/ ? bank : $$1 ~ /setup/ ? setup : hold; seen++; \
	  if ($$2 !~ /^-?[0-9.]+$$/) { print "FAIL", $$1, "unread:", $$2; bad = 1; next } \
	  verdict = $$2 + 0 >= limit ? "PASS" : "FAIL"; if (verdict == "FAIL") bad = 1; \
	  printf "%s %s %s ns against %s ns\n", verdict, $$1, $$2, limit } \
	END { if (seen != 4) { print "FAIL guards report has", seen + 0, "of 4 lines"; bad = 1 } exit bad }' $(1)

.PHONY: check-eco2-guards check-eco2-guards-bad
check-eco2-guards:
	@$(call need,$(ECO2)/reports/eco2_guards.rpt,1)
	$(call eco2_guards,$(ECO2)/reports/eco2_guards.rpt)

# a bank hold of 0.25 ns at the fast corner
check-eco2-guards-bad:
	@mkdir -p $(ECO2)/bad
	sed 's/^bank_hold_fast .*/bank_hold_fast 0.25/' $(ECO2)/reports/eco2_guards.rpt > $(ECO2)/bad/eco2_guards.rpt
	@if $(call eco2_guards,$(ECO2)/bad/eco2_guards.rpt) > $(ECO2)/bad/guards.log 2>&1; then \
	  echo "the guard check passed a bank hold of 0.25 ns"; exit 1; fi
	@grep -m 1 '^FAIL' $(ECO2)/bad/guards.log | sed 's/^/fails as expected: /'

# whole sign-off of the functional ECO, after the kit-update ECO's
.PHONY: signoff-top-eco2
signoff-top-eco2: $(ECO2)/final.def $(ECO2)/final.gds $(ECO2_START) $(ECO2)/1_synth.v $(ECO2_SRC)/.applied \
	$(KIT_ECO_FILES) $(KIT_ECO_REMOVED_FILES) $(SLICE_ECO_VIEWS) $(SLICE_ECO)/final.gds
	$(SIGNOFF_RUN) signoff/vbf_top_eco2.toml

# the project's checks on the functional ECO: every check of the kit-update
# ECO, run on this layout into build/checks_eco2, with the except list of
# this configuration, and the guards of the patch
.PHONY: checks-eco2 checks-eco2-bad
checks-eco2:
	status=0; \
	$(MAKE) --no-print-directory -k checks-eco ECO_TOP=vbf_top_eco2 || status=1; \
	$(MAKE) --no-print-directory -k check-eco2-guards || status=1; \
	exit $$status

checks-eco2-bad: check-eco2-except-bad check-eco2-guards-bad check-eco2-bench-release11

# the kit's extra DRC rules on the functional ECO's top (see drc-extra-top)
.PHONY: drc-extra-top-eco2
drc-extra-top-eco2: $(ECO2)/final.def $(ECO2)/final.gds $(SLICE_ECO)/final.gds
	$(call drc_extra,vbf_top_eco2)

# The patched testbench on release 1.1's RTL, which rounds half up: the
# bench and case patches alone are applied to a copy, and sign-off's bench
# must fail there in the rounding and workload runs.
ECO2_RELEASE11 := $(ECO2)/release11

.PHONY: check-eco2-bench-release11
check-eco2-bench-release11: $(ECO2_SRC)/.applied
	rm -rf $(ECO2_RELEASE11)
	mkdir -p $(ECO2_RELEASE11)/src
	cp --parents $(ECO2_BASE) $(ECO2_RELEASE11)/src/
	for patch_file in $(filter-out eco/rounding_rtl.patch,$(ECO2_PATCHES)); do \
	  patch -d $(ECO2_RELEASE11)/src -p1 -N -F 0 --no-backup-if-mismatch --quiet < $$patch_file || exit 1; done
	sed 's#$(ECO2_SRC)/#$(ECO2_RELEASE11)/src/#g' designs/vbf_top_eco2.json > $(ECO2_RELEASE11)/design.json
	sed 's#^design = .*#design = "$(ECO2_RELEASE11)/design.json"#' signoff/vbf_top_eco2.toml > $(ECO2_RELEASE11)/vbf_top_eco2.toml
	@grep -q 'round_bit <= (shift != 4.d0) && accumulated\[{1.b0, shift} - 5.d1];' $(ECO2_RELEASE11)/src/rtl/top/vbf_output_format.sv \
	  || { echo "the copy does not hold release 1.1's output format"; exit 1; }
	@if signoff run $(ECO2_RELEASE11)/vbf_top_eco2.toml --only bench --out $(ECO2_RELEASE11)/signoff \
	  > $(ECO2_RELEASE11)/run.log 2>&1; then echo "the patched bench passed on release 1.1's RTL"; exit 1; fi
	@for run in rounding workload; do \
	  grep -h -m 1 '^BENCH FAIL' $(ECO2_RELEASE11)/signoff/bench/run.test=$$run.log | sed "s/^/fails as expected on release 1.1's RTL, $$run: /" \
	  || { echo "the $$run run did not fail on release 1.1's RTL"; tail -n 5 $(ECO2_RELEASE11)/run.log; exit 1; }; done
